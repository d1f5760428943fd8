# Clock tree figures of one mode at one corner: skew, insertion, slew and pulse widths
#
# Latency is the late rise arrival of the clock at a pin, so the derates of
# the SDC count in every figure. Times are in the SDC's units (ps).

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set result_file $::env(CLOCK_RESULT)
set skew_limit [env_or CLOCK_SKEW_LIMIT 80]
set controller_limit [env_or CLOCK_CONTROLLER_INSERTION_LIMIT 350]
set port_limit [env_or CLOCK_PORT_INSERTION_LIMIT 420]
set pulse_limit [env_or CLOCK_PULSE_LIMIT 450]

# Design, views and parasitics
foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} {
    stop "no Liberty view $lib"
  }
  read_liberty $lib
}
set design $::env(CLOCK_DB)
if {![file exists $design]} {
  stop "no database $design"
}
if {[string match *.v $design]} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_verilog $design
  link_design [env_or CLOCK_TOP barasat_flc]
} else {
  read_db $design
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set parasitics [env_or CLOCK_SPEF ""]
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$parasitics eq "none"} {
  puts "note: no parasitics, pin loads only"
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  stop "no parasitics ($parasitics)"
}

# SDC clock slew limit, if any
set slew_limit ""
set handle [open $::env(CLOCK_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> slew_limit]} {
      stop "cannot read the limit of: $line"
    }
  }
}
close $handle

proc name_of {pin} {
  return [get_full_name $pin]
}

proc property {pin name} {
  set value [get_property $pin $name]
  if {$value eq "" || [string match *INF* $value] || [string match *inf* $value]} {
    return ""
  }
  return $value
}

# Register clock pins of a clock, the clock controllers' own counters aside
proc tree_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [name_of $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_occ_* $name] || [string match ICG* $cell]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc shown {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set rows {}
set failures {}
set period_of [dict create]
foreach clock [all_clocks] {
  dict set period_of [get_property $clock name] [get_property $clock period]
}

foreach clock [dict keys $period_of] {
  set period [dict get $period_of $clock]
  set registers [tree_registers $clock]
  set count [llength $registers]

  # Latency and pulse widths at the register clock pins
  set latest ""
  set earliest ""
  set latest_pin ""
  set earliest_pin ""
  set high ""
  set low ""
  set missing 0
  foreach pin $registers {
    set rise_late [property $pin arrival_max_rise]
    set rise_early [property $pin arrival_min_rise]
    set fall_late [property $pin arrival_max_fall]
    set fall_early [property $pin arrival_min_fall]
    if {$rise_late eq "" || $fall_early eq "" || $rise_early eq "" || $fall_late eq ""} {
      incr missing
      continue
    }
    if {$latest eq "" || $rise_late > $latest} {
      set latest $rise_late
      set latest_pin [name_of $pin]
    }
    if {$earliest eq "" || $rise_late < $earliest} {
      set earliest $rise_late
      set earliest_pin [name_of $pin]
    }
    # Both edges of a pulse take the same path to the pin, so, as in the
    # timer's own pulse-width check, the path's derate counts once: both
    # edges late or both early, whichever leaves the narrower pulse. Only
    # the edges' rise and fall difference narrows it.
    set high_here [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
    set low_here [expr {$period + min($rise_late - $fall_late, $rise_early - $fall_early)}]
    if {$high eq "" || $high_here < $high} {
      set high $high_here
    }
    if {$low eq "" || $low_here < $low} {
      set low $low_here
    }
  }
  # In shift the SDC holds scan_en, and so every functional clock gate's test
  # enable, at 1, and OpenSTA passes no clock edge through an ASAP7 gate held
  # open. Those registers have no arrival here; shift has no skew or
  # insertion target, and sign-off's clocks check times them. Any other
  # register without an arrival fails.
  set gated_open 0
  if {$mode eq "shift" && $missing > 0} {
    foreach pin $registers {
      if {[property $pin arrival_max_rise] eq ""} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set through_gate 0
        for {set depth 0} {$depth < 32 && [llength $driver] == 1} {incr depth} {
          set cell [get_cells -of_objects $driver]
          if {[string match ICG* [get_property $cell ref_name]]} {
            set through_gate 1
            break
          }
          set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
          if {[llength $input] != 1} {
            break
          }
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        }
        incr gated_open $through_gate
      }
    }
    puts "note: $mode $corner $clock: $gated_open register clock pins behind clock gates held open by scan_en have no arrival in OpenSTA, and are left to sign-off's clocks check"
  }
  if {$missing > $gated_open} {
    lappend failures "$mode $corner $clock: [expr {$missing - $gated_open}] register clock pins have no clock arrival"
  }

  # Insertion from the clock controller output
  set controller ""
  set controller_arrival ""
  if {[regexp {^clk_(fl|lk)$} $clock -> side]} {
    set output [get_pins -quiet u_occ_$side.u_clock_out/Y]
    if {[llength $output] == 0} {
      set output [get_pins -quiet u_occ_$side/u_clock_out/Y]
    }
    if {[llength $output] == 0} {
      lappend failures "$mode $corner $clock: no controller output pin u_occ_$side.u_clock_out/Y"
    } else {
      set controller [name_of $output]
      set controller_arrival [property $output arrival_max_rise]
    }
  }

  # Slew over every pin of the clock's nets
  set worst_slew ""
  set worst_slew_pin ""
  set tree_pins 0
  set unmatched 0
  foreach db_net [sta::find_clk_nets [get_clocks $clock]] {
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] == 0} {
      incr unmatched
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [property $pin slew_max]
      incr tree_pins
      if {$slew ne "" && ($worst_slew eq "" || $slew > $worst_slew)} {
        set worst_slew $slew
        set worst_slew_pin [name_of $pin]
      }
    }
  }

  # Verdicts
  set tree_clock [expr {[regexp {^clk_(fl|lk)$} $clock] && $count > 0}]
  set skew [expr {$count > 0 && $latest ne "" ? $latest - $earliest : ""}]
  set from_controller [expr {$controller_arrival ne "" && $latest ne "" ? $latest - $controller_arrival : ""}]
  set verdict {}
  if {$tree_clock} {
    if {$skew ne "" && $skew > $skew_limit} {
      lappend verdict skew
      lappend failures [format "%s %s %s: skew %.1f ps over %s (earliest %s, latest %s)" \
        $mode $corner $clock $skew $skew_limit $earliest_pin $latest_pin]
    }
    if {$from_controller eq ""} {
      lappend verdict controller
      lappend failures "$mode $corner $clock: no insertion delay from the controller output"
    } elseif {$from_controller > $controller_limit} {
      lappend verdict controller
      lappend failures [format "%s %s %s: %.1f ps from %s to %s, over %s" \
        $mode $corner $clock $from_controller $controller $latest_pin $controller_limit]
    }
    if {$latest > $port_limit} {
      lappend verdict port
      lappend failures [format "%s %s %s: %.1f ps from the port to %s, over %s" \
        $mode $corner $clock $latest $latest_pin $port_limit]
    }
    # The SDC sets the 450 ps minimum on clk_fl and clk_lk in every mode;
    # in capture it is the width of the controllers' pulses.
    if {$mode in {func capture} && ($high < $pulse_limit || $low < $pulse_limit)} {
      lappend verdict pulse
      lappend failures [format "%s %s %s: pulse %.1f ps high, %.1f ps low, under %s" \
        $mode $corner $clock $high $low $pulse_limit]
    }
  }
  if {$slew_limit ne "" && $worst_slew ne "" && $worst_slew > $slew_limit} {
    lappend verdict slew
    lappend failures [format "%s %s %s: clock slew %.1f ps at %s, over %s" \
      $mode $corner $clock $worst_slew $worst_slew_pin $slew_limit]
  }
  if {$unmatched > 0} {
    lappend verdict tree
    lappend failures "$mode $corner $clock: $unmatched clock nets not found by name, so their slew is unread"
  }
  if {$count > 0 && $tree_pins == 0} {
    lappend verdict tree
    lappend failures "$mode $corner $clock: no clock network found"
  }

  lappend rows [join [list $mode $corner $clock $count [shown $earliest] [shown $latest] [shown $skew] \
    [shown $from_controller] [shown $latest] [shown $worst_slew] \
    [expr {$slew_limit eq "" ? "none" : $slew_limit}] [shown $high] [shown $low] \
    [expr {[llength $verdict] ? [join $verdict ,] : ($tree_clock || $slew_limit ne "" ? "pass" : "info")}]] "\t"]
}

set handle [open $result_file w]
puts $handle [join $rows "\n"]
foreach failure $failures {
  puts $handle "FAIL\t$failure"
}
close $handle
exit 0
