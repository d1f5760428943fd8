# Try A of run R15H (runs/r15h_route_repair.rst), kept with its record and not part of the flow
# ECO 1 route in a scratch session
# Only the ECO's nets are routed, in a session that reads the edited DEF
# (making nets special on a database read from the .odb crashes). Every other
# signal net is held in one of two ways:
# - far from the ECO's global routes, as special wiring: its shapes are copied
#   into special wires, so that the detailed router takes them as fixed metal
#   and never rips them up or reroutes near them;
# - within the halo of the ECO's guides, as a regular net that keeps its wires
#   and gets guides drawn from them. The router applies no corner spacing
#   against special shapes (run R15K: 109 corner spacings, each between an ECO
#   net and a held one), but it does between regular nets, and it keeps the
#   wires of a routed net unless they break a rule.
# A halo net whose wires the router changed is routed as far as the
# ECO is concerned: it is listed with the ECO's nets, whose wires are then
# encoded into the edited database (eco/final.tcl).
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

# Held nets, first all as special wiring
# The regular wire is kept beside the special one until the halo is known.
odb::dbWirePathItr paths
odb::dbWirePath path
odb::dbWirePathShape path_shape
set held {}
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
    if {$over} {
      odb::dbWire_destroy $wire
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
  lappend held $net
}
utl::info FLW 1014 "Nets with wires on M1 to M2 over a new cell, routed again: [llength $over_cells]."

if {$routed != [dict size $route]} {
  utl::error FLW 1011 "[dict size $route] nets listed to route, $routed found in the edited design."
}

# Global route of the ECO's nets
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

# Halo of the ECO's guides
# Every guide box of an ECO net, grown by the margin (DBU) on every side and
# binned by 2 um. A held net with a shape on any layer within it keeps its
# regular wires.
set halo_margin [expr {[info exists ::env(ECO_HALO)] ? $::env(ECO_HALO) : 200}]
set halo [dict create]
set guides 0
dict for {name flag} $route {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {[$box xMin] - $halo_margin}]
    set y0 [expr {[$box yMin] - $halo_margin}]
    set x1 [expr {[$box xMax] + $halo_margin}]
    set y1 [expr {[$box yMax] + $halo_margin}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend halo "$bx $by" [list $x0 $y0 $x1 $y1]
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  utl::error FLW 1015 "The global route gave the ECO's nets no guides."
}

proc in_halo {x0 y0 x1 y1} {
  global bin halo
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $halo "$bx $by"]} {
        continue
      }
      foreach area [dict get $halo "$bx $by"] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}

# The shapes of a regular wire, one sorted list, to tell whether the router
# changed it
proc wire_shapes {net} {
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

# Guides of a halo net, drawn from its wires: each shape's box snapped out to
# the gcells it touches, on its layer (both layers for a via)
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc gcell_span {coords lo hi limit} {
  set i0 [expr {max(0, [lsearch -integer -sorted -bisect $coords $lo])}]
  set i1 [expr {max(0, [lsearch -integer -sorted -bisect $coords $hi])}]
  set next [expr {$i1 + 1 < [llength $coords] ? [lindex $coords [expr {$i1 + 1}]] : $limit}]
  return [list [lindex $coords $i0] $next]
}
proc wire_guides {net} {
  global grid_x grid_y die tech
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
      lassign [gcell_span $grid_x [$shape xMin] [$shape xMax] [$die xMax]] x0 x1
      lassign [gcell_span $grid_y [$shape yMin] [$shape yMax] [$die yMax]] y0 y1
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
  return [dict size $boxes]
}

set tech [ord::get_db_tech]
set halo_nets {}
set before [dict create]
set far 0
foreach net $held {
  set special_wire [lindex [$net getSWires] 0]
  if {$special_wire eq ""} {
    continue
  }
  set near 0
  foreach sbox [$special_wire getWires] {
    if {[in_halo [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
      set near 1
      break
    }
  }
  if {$near} {
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    dict set before [$net getName] [wire_shapes $net]
    wire_guides $net
    lappend halo_nets $net
  } else {
    odb::dbWire_destroy [$net getWire]
    incr far
  }
}
utl::info FLW 1012 "[expr {[llength $held] - [llength $halo_nets]}] nets held as special wiring,\
  [llength $halo_nets] regular nets with their wires in the halo of [format %.2f [expr {$halo_margin / 1000.0}]] um,\
  $routed nets to route."

# Detailed route
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $::env(ECO_WORK)/route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
utl::info FLW 1013 "Detailed route ended with $violations violations."

# Halo nets that the router changed join the routed nets
set changed {}
foreach net $halo_nets {
  if {[wire_shapes $net] ne [dict get $before [$net getName]]} {
    dict set route [$net getName] 1
    lappend changed [$net getName]
  }
}
utl::info FLW 1016 "Halo nets whose wires the router changed: [llength $changed] of [llength $halo_nets]."
set channel [open $::env(ECO_WORK)/routed_nets.txt w]
puts $channel [join [lsort [dict keys $route]] "\n"]
close $channel
write_def $::env(ECO_WORK)/routed_scratch.def
