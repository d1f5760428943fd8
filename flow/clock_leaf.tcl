# Clock net split on the routed design, the first step of the ECO stage
# The tree builder clusters a clock gate's registers by location, and the
# flow hangs each SRAM's clock buffer on the net above the nearest leaf
# buffer (flow/cts_post.tcl). When the sinks of such a net lie far apart,
# its driver reaches them over long wires: on the routed design of f55f394
# (run R19) three leaves of the message queue's staging gate spanned 34 x 18
# um, and sign-off read a clock slew of 150.8 ps at TT (limit 60) and 424.7
# ps from the clk_fl port at SS (limit 420) at their registers; and the net
# that fed five link leaf buffers and four retry SRAM clock buffers ran 200
# um, with 262 ps at two SRAM buffers' inputs, which then drew 23 uW of
# internal power each against 9 uW (sign-off's power check) beside the worst
# VDD drop, 2.66% (limit 2.5%). Each clock net driven by a buffer is split
# where a register clock pin's slew at the slow corner exceeds
# CLOCK_LEAF_SLEW (ps), sign-off's limit being 60 ps at TT, or another
# sink's exceeds CLOCK_NET_SLEW (ps). The second bound is loose, since the
# tree's trunks run 55 to 160 ps into buffers by design, and only a net far
# off its build is split (R19: one, at 272.7 ps). Such a net is split:
# its sinks are parted in two groups by location, and the group that holds
# the worst sink moves to a copy of the driver, placed at the group's centre
# and driven by the same net. The copy adds no stage, so the sinks' arrival
# only loses wire delay and slew. The copies and the split drivers are
# written to ECO_TOUCHED, whose nets the ECO route routes again.
source $::env(SCRIPTS_DIR)/load.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set copy [file join $::env(HOLD_GATE_VIEWS) [file tail $file]]
    read_liberty -corner $corner [expr {[file exists $copy] ? $copy : $file}]
  }
}
read_db $::env(CLOCK_LEAF_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOCK_LEAF_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]
set limit $::env(CLOCK_LEAF_SLEW)
set net_limit $::env(CLOCK_NET_SLEW)

# Clock nets over the limit
set leaves [dict create]
set unmatched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    incr unmatched
    continue
  }
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set register [expr {[get_property $pin lib_pin_name] eq "CLK"
      && [string match {*DF*} [get_property [get_cells -of_objects $pin] ref_name]]}]
    if {$slew > ($register ? $limit : $net_limit)} {
      set over 1
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$over} {
    dict set leaves [$net getName] [list $worst $worst_pin]
  }
}
if {$unmatched > 0} {
  utl::error FLW 986 "$unmatched clock nets of the database are not found in the timing network."
}
utl::info FLW 980 "Clock nets with a register clock pin over $limit ps or another sink over $net_limit ps at the slow corner: [dict size $leaves]."

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}
proc iterm_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set split {}
set index 0
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "Clock net $name is not found in the database."
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    utl::warn FLW 982 "Clock net $name has no driver or under two sinks; left as it is."
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "" || ![string match BUF* [$master getName]]} {
    utl::warn FLW 982 "Clock net $name is not driven by a buffer; left as it is."
    continue
  }

  # Two groups: seeded with the two sinks farthest apart, then each sink to
  # the nearer group centre, three rounds.
  set far 0
  set seeds [lrange $sinks 0 1]
  foreach a $sinks {
    foreach b $sinks {
      set d [distance [[$a getInst] getLocation] [[$b getInst] getLocation]]
      if {$d > $far} {
        set far $d
        set seeds [list $a $b]
      }
    }
  }
  set centres [list [centre [lrange $seeds 0 0]] [centre [lrange $seeds 1 1]]]
  for {set round 0} {$round < 3} {incr round} {
    set groups [list {} {}]
    foreach iterm $sinks {
      set location [[$iterm getInst] getLocation]
      set side [expr {[distance $location [lindex $centres 0]] <= [distance $location [lindex $centres 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $iterm]]
    }
    if {[lindex $groups 0] eq {} || [lindex $groups 1] eq {}} {
      break
    }
    set centres [list [centre [lindex $groups 0]] [centre [lindex $groups 1]]]
  }
  if {[lindex $groups 0] eq {} || [lindex $groups 1] eq {}} {
    utl::warn FLW 982 "Clock net $name has its sinks in one place; left as it is."
    continue
  }
  lassign [dict get $leaves $name] worst worst_pin
  set moved [expr {[lsearch -exact [lmap iterm [lindex $groups 0] {iterm_name $iterm}] $worst_pin] >= 0 ? 0 : 1}]
  if {$moved == 1 && [lsearch -exact [lmap iterm [lindex $groups 1] {iterm_name $iterm}] $worst_pin] < 0} {
    utl::error FLW 987 "Clock net $name: its worst sink $worst_pin is in neither group."
  }

  set copy_name "clkleaf_${index}_$name"
  set copy [odb::dbInst_create $block $master $copy_name]
  set new_net [odb::dbNet_create $block "clkleaf_net_${index}_$name"]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$copy getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $new_net
    }
  }
  foreach iterm [lindex $groups $moved] {
    $iterm disconnect
    $iterm connect $new_net
  }
  lassign [lindex $centres $moved] cx cy
  $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  utl::info FLW 983 [format "Clock net %s (%.1f ps at %s): %d of %d sinks to %s at (%.1f, %.1f) um, %.1f um from %s." \
    $name $worst $worst_pin \
    [llength [lindex $groups $moved]] [llength $sinks] $copy_name \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {[distance [$buffer getLocation] [lindex $centres $moved]] / 1000.0}] [$buffer getName]]
  lappend split [$buffer getName]
  incr index
}

# Only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched $split
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
utl::info FLW 984 "Clock net split: [llength $split] nets, [llength $touched] cells new, split or moved."
set channel [open $::env(ECO_TOUCHED) a]
puts -nonewline $channel [join [lmap name $touched {string cat $name "\n"}] ""]
close $channel
odb::write_db [ord::get_db] $::env(CLOCK_LEAF_OUTPUT)
