# Liberty timing model of barasat_flc for one mode at one corner
#
# One session loads one corner only. With several corners loaded, the fast
# model takes its clock-to-output from the slow corner, which hides hold
# misses at the top.

foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_LIBS VIEWS_MODEL VIEWS_LIBRARY VIEWS_ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# Corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  if {![file exists $lib]} {
    puts "FAIL: no Liberty file $lib"
    exit 1
  }
  read_liberty $lib
}

# Routed design, constraints, parasitics
# The SPEF is read after the SDC because a port load set later is not
# timed until the parasitics are read again.
foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL: no file $::env($name) ($name)"
    exit 1
  }
}
read_db $::env(VIEWS_DB)
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# Model body
set model $::env(VIEWS_MODEL)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name barasat_flc $model.body
set channel [open $model.body]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $model.body

# Mean clock arrival at the registers, the reference of the port budgets
set channel [open $::env(VIEWS_ARRIVALS) w]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
foreach clock [lsort $clocks] {
  puts $channel [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
}
close $channel

# Clock-to-output tables from the flat design
# write_timing_model takes an output's load dependence from its driver cell's
# table alone, as if the load sat on the driver pin, and so misses the
# resistance of a long port net. The clocked outputs are timed again here at
# added port loads, and each table's index becomes the port's own capacitance
# plus the added load.
set output_loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
set tables {cell_rise cell_fall rise_transition fall_transition}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc table_numbers {line keyword} {
  if {![regexp "^\\s*$keyword\\(\"(\[^\"\]*)\"\\);\$" $line -> text]} {
    fail "model line is not $keyword: [string trim $line]"
  }
  set numbers {}
  foreach field [split $text ,] {
    lappend numbers [string trim $field]
  }
  return $numbers
}

proc old_table {lines number} {
  set index [table_numbers [lindex $lines $number] index_1]
  set values [table_numbers [lindex $lines [expr {$number + 1}]] values]
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    fail "table at model line $number has [llength $index] loads and [llength $values] values"
  }
  return [list $index $values]
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Clocked output arcs and the lines of their tables
set arcs [dict create]
set pin ""
set capacitance ""
set related ""
set type ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [string trim [lindex $lines $number]]
  if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
    set capacitance ""
    set related ""
    set type ""
  } elseif {[regexp {^capacitance : ([-0-9.eE+]+);$} $line -> capacitance]} {
  } elseif {$line eq "timing() \{"} {
    set related ""
    set type ""
  } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^timing_type : (\w+);$} $line -> type]} {
  } elseif {[regexp {^(\w+)\(\w+\) \{$} $line -> table] && $table in $tables
            && $type in {rising_edge falling_edge}} {
    if {$type eq "falling_edge"} {
      fail "$pin has a falling_edge arc from $related, which is not timed here"
    }
    if {$capacitance eq ""} {
      fail "$pin has no capacitance before its $table table"
    }
    set key [list $pin $related]
    if {[dict exists $arcs $key $table]} {
      fail "$pin has two $table tables from $related"
    }
    dict set arcs $key capacitance $capacitance
    dict set arcs $key $table [expr {$number + 1}]
  }
}
if {[dict size $arcs] == 0} {
  fail "the model has no clock-to-output arcs"
}
dict for {key arc} $arcs {
  foreach table $tables {
    if {![dict exists $arc $table]} {
      fail "[lindex $key 0] has no $table table from [lindex $key 1]"
    }
  }
}

# The clock of each clock pin
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[dict exists $port_clocks $name]} {
      fail "port $name has more than one clock"
    }
    dict set port_clocks $name $clock
  }
}

# Flat timing at each added load
# A port load set after the parasitics is timed only once they are read
# again, so the SPEF is read anew for every load. Derates stay off, as in
# write_timing_model.
unset_timing_derate
set flat [dict create]
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef $::env(VIEWS_SPEF)
  dict for {key arc} $arcs {
    lassign $key pin related
    if {![dict exists $port_clocks $related]} {
      fail "$related of $pin is not a clock pin"
    }
    set clock [dict get $port_clocks $related]
    set port [get_ports $pin]
    foreach rise_fall {rise fall} {
      set arrival ""
      foreach path [find_timing_paths -rise_from $clock -${rise_fall}_to $port -path_delay max -unconstrained] {
        set end [get_property [lindex [get_property $path points] end] arrival]
        if {$arrival eq "" || $end > $arrival} {
          set arrival $end
        }
      }
      if {$arrival eq ""} {
        fail "no $rise_fall path from [get_property $clock name] to $pin in the flat design"
      }
      dict lappend flat [list $pin $related cell_$rise_fall] $arrival
      dict lappend flat [list $pin $related ${rise_fall}_transition] [get_property $port slew_max_$rise_fall]
    }
  }

  # With no load added the flat arrival must be the one write_timing_model
  # took, or the two time different paths.
  if {$load == [lindex $output_loads 0]} {
    set worst_base 0
    dict for {key arc} $arcs {
      foreach table {cell_rise cell_fall} {
        lassign [old_table $lines [dict get $arc $table]] old_index old_values
        set tool [interpolate $old_index $old_values [dict get $arc capacitance]]
        set measured [lindex [dict get $flat [list {*}$key $table]] 0]
        if {abs($measured - $tool) > abs($worst_base)} {
          set worst_base [expr {$measured - $tool}]
        }
        if {abs($measured - $tool) > 0.5} {
          fail "[lindex $key 0] $table at no added load: flat [format %.2f $measured] ps,\
            write_timing_model [format %.2f $tool] ps"
        }
      }
    }
  }
}

# Tables
set worst_change {0 "" ""}
set replaced [dict create]
dict for {key arc} $arcs {
  set capacitance [dict get $arc capacitance]
  set index {}
  foreach load $output_loads {
    lappend index [format %.5f [expr {$capacitance + $load}]]
  }
  foreach table $tables {
    set number [dict get $arc $table]
    lassign [old_table $lines $number] old_index old_values
    set values [dict get $flat [list {*}$key $table]]
    if {[string match cell_* $table]} {
      set change [expr {[lindex $values 2] - [interpolate $old_index $old_values [lindex $index 2]]}]
      if {abs($change) > abs([lindex $worst_change 0])} {
        set worst_change [list $change [lindex $key 0] $table]
      }
    }
    set text {}
    foreach value $values {
      lappend text [format %.5f $value]
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $number]] 0]
    dict set replaced $number "${indent}index_1(\"[join $index {,  }]\");"
    dict set replaced [expr {$number + 1}] "${indent}values(\"[join $text ,]\");"
  }
}
puts [format "Clock-to-output tables of %d outputs timed flat at %s fF added; largest difference at no\
  added load %.2f ps, at %s fF %+.2f ps (%s %s)" [dict size $arcs] [join $output_loads {, }] $worst_base \
  [lindex $output_loads 2] {*}$worst_change]

# Model, with a title line
set channel [open $model w]
puts $channel "/* Generated by views/model.tcl from the routed database of barasat_flc: library $::env(VIEWS_LIBRARY) */"
for {set number 0} {$number < [llength $lines]} {incr number} {
  if {[dict exists $replaced $number]} {
    puts $channel [dict get $replaced $number]
  } else {
    puts $channel [lindex $lines $number]
  }
}
close $channel
puts "Model $::env(VIEWS_LIBRARY) written to $model"
