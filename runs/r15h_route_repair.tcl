# Try E of run R15H (runs/r15h_route_repair.rst), kept with its record and not part of the flow
# ECO 1 route repair in a scratch session
# The router applies no corner spacing between its new wires and wires that
# it did not route in the same run, special or regular (run R15K: 109 corner
# spacings against held nets; run R15H: with both nets of each marker kept as
# regular wires it changed 4 nets and left 99 of 124 markers). So the ECO
# nets that the router's check names are routed again, with each marker's
# box blocked on its layer, unless the block would cover a pin of the net.
# The held nets named beside them become regular nets with their wires, so
# that the router may rip them up where the new route cannot pass. Every
# other net is special, and blocks of earlier rounds stay. Only the scratch
# session sees the blocks.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_WORK)/edited.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source $::env(ECO_WORK)/routed_wires.tcl

# Routed nets, and those that the check names
set routed [dict create]
set channel [open $::env(ECO_NETS) r]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $channel
set reroute [dict create]
set neighbours [dict create]
set channel [open $::env(ECO_WORK)/drc_gate.txt r]
set markers [split [read $channel] "\n"]
close $channel
set channel [open $::env(ECO_WORK)/repair_blocks.txt a]
foreach line $markers {
  if {![regexp { on (\S+) at \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\): (.*)$} $line -> \
      layer x0 y0 x1 y1 names]} {
    continue
  }
  set names [split [string map {" and " " "} $names]]
  puts $channel [concat $layer $x0 $y0 $x1 $y1 $names]
  foreach name $names {
    if {[dict exists $routed $name]} {
      dict set reroute $name 1
    } elseif {$name ne ""} {
      dict set neighbours $name 1
    }
  }
}
close $channel
if {[dict size $reroute] == 0} {
  utl::error FLW 1051 "The router's check names no routed net."
}

odb::dbWirePathItr paths
odb::dbWirePath path
odb::dbWirePathShape path_shape

# Shapes of a regular wire, sorted, to tell whether the router changed it
proc wire_shapes {net} {
  global paths path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  paths begin $wire
  while {[paths getNextPath path]} {
    while {[paths getNextShape path_shape]} {
      set shape [odb::dbWirePathShape_shape_get path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend items [concat [$via getName] [$shape getViaXY]]
      } else {
        lappend items [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $items]
}

# Guides drawn from a net's wires
# Each shape's box is snapped out to the gcells it touches, on its layer, or
# on both layers for a via, so that the router keeps the net where it is.
set die [$block getDieArea]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

proc span {low high origin limit} {
  global gcell
  set first [expr {$origin + (($low - $origin) / $gcell) * $gcell}]
  set last [expr {min($limit, $origin + (($high - $origin) / $gcell + 1) * $gcell)}]
  return [list $first $last]
}
proc wire_guides {net} {
  global paths path path_shape die
  set boxes [dict create]
  paths begin [$net getWire]
  while {[paths getNextPath path]} {
    while {[paths getNextShape path_shape]} {
      set shape [odb::dbWirePathShape_shape_get path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      lassign [span [$shape xMin] [$shape xMax] [$die xMin] [$die xMax]] x0 x1
      lassign [span [$shape yMin] [$shape yMax] [$die yMin] [$die yMax]] y0 y1
      foreach layer $layers {
        if {[$layer getRoutingLevel] > 0} {
          dict set boxes "[$layer getName] $x0 $y0 $x1 $y1" $layer
        }
      }
    }
  }
  $net clearGuides
  dict for {key layer} $boxes {
    lassign $key name x0 y0 x1 y1
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}

# Nets to route again lose their wires, neighbours keep theirs
set held 0
set kept {}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $reroute [$net getName]]} {
    odb::dbWire_destroy $wire
    continue
  }
  if {[dict exists $neighbours [$net getName]] && $wire ne "NULL"} {
    dict set before [$net getName] [wire_shapes $net]
    lappend kept $net
    continue
  }
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    paths begin $wire
    while {[paths getNextPath path]} {
      while {[paths getNextShape path_shape]} {
        set shape [odb::dbWirePathShape_shape_get path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}

# Blocks over the markers
# A block that covers a pin of a net to route again is left out, since it
# can take the pin's last access.
set grow 5
set blocks 0
set skipped 0
set channel [open $::env(ECO_WORK)/repair_blocks.txt r]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  set names [lassign $line name x0 y0 x1 y1]
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 1052 "No layer $name for a block."
  }
  set x0 [expr {round($x0 * 1000) - $grow}]
  set y0 [expr {round($y0 * 1000) - $grow}]
  set x1 [expr {round($x1 * 1000) + $grow}]
  set y1 [expr {round($y1 * 1000) + $grow}]
  set covers 0
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![dict exists $reroute $net_name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        set covers 1
      }
    }
  }
  if {$covers} {
    incr skipped
    continue
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  incr blocks
}
close $channel
utl::info FLW 1053 "[dict size $reroute] nets routed again, [llength $kept] neighbours kept as regular wires,\
  $held held as special wiring, $blocks blocks ($skipped left out over pins)."

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
foreach net $kept {
  wire_guides $net
}
detailed_route -output_drc $::env(ECO_WORK)/repair_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

set channel [open $::env(ECO_WORK)/repair_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
utl::info FLW 1054 "Repair route ended with $violations violations."

set changed 0
foreach net $kept {
  if {[wire_shapes $net] ne [dict get $before [$net getName]]} {
    dict set routed [$net getName] 1
    incr changed
  }
}
utl::info FLW 1055 "Neighbours whose wires the router changed: $changed of [llength $kept]."
set channel [open $::env(ECO_WORK)/repair_nets.txt w]
puts $channel [join [lsort [dict keys $routed]] "\n"]
close $channel
write_def $::env(ECO_WORK)/repair_scratch.def
