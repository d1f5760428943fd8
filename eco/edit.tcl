# ECO 1 netlist and placement edit on release 1.2's routed database
# Each event counter gets an all-ones detector over its 32 flops and a gate
# that holds its event off while the detector is high. The new cells go on
# fill sites next to the counter's flops, and no start cell moves.
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(ECO_WORK)
file mkdir $work

# Start cells locked
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Registers of the patched synthesis
# The patch adds, renames and removes no flop, so the flops of the patched
# synthesis and of the start database must be the same by name. Lockup
# latches and clock gates are left out, since the flow adds latches.
set channel [open $::env(ECO_SYNTH) r]
set synth_text [read $channel]
close $channel
set synth_flops [dict create]
foreach {match name} [regexp -all -inline {\n\s*(?:DFF|SDF)\w*\s+(\S+)\s*\(} $synth_text] {
  dict set synth_flops [string map {\\ ""} $name] 1
}
set start_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set start_flops [string map {\\ ""} [$inst getName]] 1
  }
}
set missing {}
dict for {name dummy} $synth_flops {
  if {![dict exists $start_flops $name]} {
    lappend missing $name
  }
}
set extra {}
dict for {name dummy} $start_flops {
  if {![dict exists $synth_flops $name]} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  utl::error FLW 1001 "Flops differ from the patched synthesis: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])."
}
utl::info FLW 1002 "[dict size $synth_flops] flops, equal by name in the patched synthesis and the start database."

# Counter flops by name
set counter_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_counters_(?:fl|lk))\.count\\?\[(\d+)\\?\]} [$inst getName] -> bank bit]} {
    dict lappend counter_flops "$bank [expr {$bit / 32}]" $inst
  }
}
if {[dict size $counter_flops] != 10} {
  utl::error FLW 1003 "Expected 10 counters of 32 flops, found [dict size $counter_flops]."
}

# Fan-in of a counter
# Walks back from the D pins of the flops through combinational cells and
# returns the cells passed and the registers reached.
proc fan_in {flops} {
  set cone [dict create]
  set registers [dict create]
  set pending [lmap flop $flops {$flop findITerm D}]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $cone [$inst getName]] || [dict exists $registers [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [list $cone $registers]
}

# Fill runs of each row
# Fill and decap cells have no signal pin, so a run of abutting ones is free
# space. Each run is a list of its cells from left to right.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [$master getWidth]}] $inst]
}
set fill_runs {}
dict for {y cells} $fill_by_row {
  set run {}
  set run_end ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {$run_end ne "" && $x0 != $run_end} {
      lappend fill_runs [list $y $run]
      set run {}
    }
    lappend run $cell
    set run_end $x1
  }
  if {[llength $run]} {
    lappend fill_runs [list $y $run]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Site search
# Takes the place nearest to x y whose fill cells cover the width exactly,
# else the nearest with the fewest sites left over. The cells under it are
# removed and a leftover is refilled with one-site fill.
proc place_on_fill {inst x y} {
  global fill_runs row_orient site_width block db
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost ""
  set index 0
  foreach entry $fill_runs {
    lassign $entry row_y cells
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 20000} {
      incr index
      continue
    }
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set x0 [lindex $cells $first 0]
      for {set last $first} {$last < [llength $cells]} {incr last} {
        set covered [expr {[lindex $cells $last 1] - $x0}]
        if {$covered >= $width} {
          break
        }
      }
      if {$last == [llength $cells]} {
        break
      }
      set leftover [expr {($covered - $width) / $site_width}]
      set cost [expr {abs($x0 - $x) + $dy + 2000 * $leftover}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $first $last $leftover]
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 1004 "No fill run near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]."
  }
  lassign $best index first last leftover
  lassign [lindex $fill_runs $index] row_y cells
  set x0 [lindex $cells $first 0]
  set x1 [lindex $cells $last 1]
  foreach cell [lrange $cells $first $last] {
    odb::dbInst_destroy [lindex $cell 2]
  }
  set orient [expr {[dict get $row_orient $row_y] eq "MX" ? "MX" : "R0"}]
  $inst setOrient $orient
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus PLACED
  set added {}
  set fill_master [$db findMaster FILLERxp5_ASAP7_75t_R]
  for {set fill_x [expr {$x0 + $width}]} {$fill_x < $x1} {incr fill_x $site_width} {
    set fill [odb::dbInst_create $block $fill_master "eco1_fill_[$inst getName]_[expr {($fill_x - $x0) / $site_width}]"]
    $fill setOrient $orient
    $fill setLocation $fill_x $row_y
    $fill setPlacementStatus PLACED
    lappend added [list $fill_x $row_y]
  }
  set remaining [lrange $cells $last+1 end]
  set before [lrange $cells 0 $first-1]
  set fill_runs [lreplace $fill_runs $index $index [list $row_y $before] [list $row_y $remaining]]
  return [list $x0 $row_y $leftover]
}

# Cell and net makers
# A net never takes the name of a cell, since an extracted node such as
# NAME:16 would then read as a pin of that cell.
set added_cells {}
set new_nets {}
proc make_cell {master_name name} {
  global block db added_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1005 "No master $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_cells $inst
  return $inst
}
proc make_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Detector and event gate of each counter
# The flops have only QN, so the detector ORs the QN outputs (OR5 and OR4,
# since the NAND4 and NOR4 of the kit are barred) and a NOR2 gives
# "all ones". The event register's QN then passes an OR2 with it, so the
# counter's logic sees no event while the count is all ones.
set changed_nets [dict create]
set report {}
foreach key [lsort [dict keys $counter_flops]] {
  lassign $key bank counter
  set flops [dict get $counter_flops $key]
  if {[llength $flops] != 32} {
    utl::error FLW 1006 "$bank counter $counter has [llength $flops] flops."
  }
  set stem "eco1_[string range $bank 2 end]_$counter"

  lassign [fan_in $flops] cone registers
  set events {}
  foreach name [dict keys $registers] {
    if {[string match *.ev_* $name]} {
      lappend events $name
    }
  }
  if {[llength $events] != 1} {
    utl::error FLW 1007 "$bank counter $counter reads [llength $events] event registers ($events)."
  }
  set event_flop [dict get $registers [lindex $events 0]]
  set event_net [[$event_flop findITerm QN] getNet]
  set event_loads {}
  foreach iterm [$event_net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
      lappend event_loads $iterm
    }
  }
  if {[llength $event_loads] == 0} {
    utl::error FLW 1008 "The event of $bank counter $counter reaches no cell of its counter."
  }

  # QN outputs, sorted by place so that each OR5 takes near flops
  set outputs {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend outputs [list $y $x [$flop findITerm QN]]
  }
  set outputs [lsort -integer -index 1 [lsort -integer -index 0 $outputs]]
  set outputs [lmap entry $outputs {lindex $entry 2}]

  # First level: six OR5 over 30 outputs
  set level {}
  for {set group 0} {$group < 6} {incr group} {
    set inst [make_cell OR5x1_ASAP7_75t_R ${stem}_detector_$group]
    set inputs [lrange $outputs [expr {$group * 5}] [expr {$group * 5 + 4}]]
    foreach pin {A B C D E} iterm $inputs {
      [$inst findITerm $pin] connect [$iterm getNet]
      dict set changed_nets [[$iterm getNet] getName] 1
    }
    set net [make_net ${stem}_any_zero_$group]
    [$inst findITerm Y] connect $net
    lassign [centre $inputs] x y
    lappend level [list $inst $x $y $net]
  }
  foreach iterm [lrange $outputs 30 31] {
    dict set changed_nets [[$iterm getNet] getName] 1
  }

  # Second level: two OR4 over the six OR5 and the last two outputs
  set second {}
  foreach group {0 1} inputs [list [lrange $level 0 3] [lrange $level 4 5]] {
    set inst [make_cell OR4x1_ASAP7_75t_R ${stem}_detector_[expr {6 + $group}]]
    set nets [lmap entry $inputs {lindex $entry 3}]
    if {$group == 1} {
      lappend nets {*}[lmap iterm [lrange $outputs 30 31] {$iterm getNet}]
    }
    foreach pin {A B C D} net $nets {
      [$inst findITerm $pin] connect $net
    }
    set out [make_net ${stem}_any_zero_[expr {6 + $group}]]
    [$inst findITerm Y] connect $out
    lappend second [list $inst $out $inputs]
  }

  # All ones, and the event gate
  set saturated [make_cell NOR2x1_ASAP7_75t_R ${stem}_saturated]
  [$saturated findITerm A] connect [lindex $second 0 1]
  [$saturated findITerm B] connect [lindex $second 1 1]
  set saturated_net [make_net ${stem}_all_ones]
  [$saturated findITerm Y] connect $saturated_net

  set gate [make_cell OR2x2_ASAP7_75t_R ${stem}_event_gate]
  [$gate findITerm A] connect $event_net
  [$gate findITerm B] connect $saturated_net
  set gated_net [make_net ${stem}_event]
  [$gate findITerm Y] connect $gated_net
  foreach iterm $event_loads {
    $iterm disconnect
    $iterm connect $gated_net
  }
  dict set changed_nets [$event_net getName] 1

  # Placement, next to what each cell reads and drives
  set leftover 0
  foreach entry $level {
    lassign $entry inst x y
    incr leftover [lindex [place_on_fill $inst $x $y] 2]
  }
  set places {}
  foreach entry $second {
    lassign $entry inst out inputs
    set xs [lmap input $inputs {lindex [[lindex $input 0] getLocation] 0}]
    set ys [lmap input $inputs {lindex [[lindex $input 0] getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set place [place_on_fill $inst $x $y]
    incr leftover [lindex $place 2]
    lappend places $place
  }
  lassign [centre $event_loads] load_x load_y
  set x [expr {([lindex $places 0 0] + [lindex $places 1 0] + $load_x) / 3}]
  set y [expr {([lindex $places 0 1] + [lindex $places 1 1] + $load_y) / 3}]
  incr leftover [lindex [place_on_fill $saturated $x $y] 2]
  incr leftover [lindex [place_on_fill $gate $load_x $load_y] 2]

  lappend report [format "%-14s %d  event %s, %d loads moved, %d sites refilled" \
    $bank $counter [$event_flop getName] [llength $event_loads] $leftover]
}
foreach line $report {
  puts $line
}

# Supplies and legality
global_connect
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1009 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply."
    }
  }
}
check_placement -verbose

# Start cells back to their own status
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# Nets to route
# The new nets, the nets whose loads changed, and those that the ECO stage's
# contact and access scans name: each of the latter stopped an earlier ECO
# route with DRT-1231 when left out.
set route [dict create]
foreach net $new_nets {
  dict set route [$net getName] $net
}
foreach name [dict keys $changed_nets] {
  dict set route $name [$block findNet $name]
}
set edit_count [dict size $route]

source $::env(FLOW_DIR)/eco_contacts.tcl
set contacts [eco_contacts $block $route]
foreach contact $contacts {
  set net [lindex $contact 1]
  dict set route [$net getName] $net
}
set contact_count [expr {[dict size $route] - $edit_count}]

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
pin_access
set unreachable {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend unreachable "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set route [$net getName] $net
      break
    }
  }
}
utl::info FLW 1010 "Nets to route: [dict size $route] ($edit_count new or changed, $contact_count from the contact scan, [llength $unreachable] from the access scan)."

# Outputs
set channel [open $work/route_nets.txt w]
puts $channel [join [lsort [dict keys $route]] "\n"]
close $channel
set channel [open $work/added_cells.txt w]
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
close $channel
set channel [open $work/edit_report.txt w]
puts $channel [join $report "\n"]
puts $channel "cells added: [llength $added_cells] logic, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco1_fill_*]] one-site fill"
puts $channel "nets: [llength $new_nets] new, [dict size $changed_nets] changed, $contact_count contact scan, [llength $unreachable] access scan, [dict size $route] to route"
close $channel
write_db $work/edited.odb
write_def $work/edited.def
