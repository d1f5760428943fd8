# ECO 1 route in a scratch session
# Only the ECO's nets are routed. Every other signal net is held as special
# wiring, its shapes copied into special wires, so that the detailed router
# sees them as fixed metal and never rips them up or reroutes near them. The
# session reads the edited DEF, since making nets special on a database read
# from the .odb crashes. Its wires are then encoded into the edited
# database (eco/final.tcl).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_WORK)/edited.def
set block [ord::get_db_block]

set route [dict create]
set channel [open $::env(ECO_WORK)/route_nets.txt r]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set route $name 1
  }
}
close $channel

# Space over the new cells
# The new cells sit where fill was, often under wires of other nets on M1 to
# M2. Held there, those wires can cover every access point of a new pin, so
# their nets are routed again as well. Boxes are binned by 2 um.
set bin 2000
set margin 100
set cell_boxes [dict create]
set channel [open $::env(ECO_WORK)/added_cells.txt r]
foreach line [split [read $channel] "\n"] {
  set name [lindex $line 0]
  if {$name eq ""} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend cell_boxes "$bx $by" $area
    }
  }
}
close $channel
set near_layers {M1 V1 M2 V2}

proc over_new_cell {x0 y0 x1 y1} {
  global bin cell_boxes
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $cell_boxes "$bx $by"]} {
        continue
      }
      foreach area [dict get $cell_boxes "$bx $by"] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Held nets
odb::dbWirePathItr paths
odb::dbWirePath path
odb::dbWirePathShape path_shape
set held 0
set boxes 0
set routed 0
set over_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $route [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr routed
    continue
  }
  if {$wire ne "NULL"} {
    set shapes {}
    set over 0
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
          lappend shapes [list via $via $x $y]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layer [$shape getTechLayer]
          lappend shapes [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set layers [list [$layer getName]]
        }
        if {!$over && [lindex $layers 0] in $near_layers \
            && [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set over 1
        }
      }
    }
    odb::dbWire_destroy $wire
    if {$over} {
      dict set route [$net getName] 1
      lappend over_cells [$net getName]
      incr routed
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $special_wire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr boxes
    }
  }
  $net setSpecial
  incr held
}
utl::info FLW 1014 "Nets with wires on M1 to M2 over a new cell, routed again: [llength $over_cells]."
set channel [open $::env(ECO_WORK)/routed_nets.txt w]
puts $channel [join [lsort [dict keys $route]] "\n"]
close $channel

if {$routed != [dict size $route]} {
  utl::error FLW 1011 "[dict size $route] nets listed to route, $routed found in the edited design."
}
utl::info FLW 1012 "$held nets held as special wiring ($boxes shapes), $routed nets to route."

# Routing
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $::env(ECO_WORK)/route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
utl::info FLW 1013 "Detailed route ended with $violations violations."
write_def $::env(ECO_WORK)/routed_scratch.def
