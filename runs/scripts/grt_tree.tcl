# Clock branches on the global route: make orfs-run RUN_SCRIPT=runs/scripts/grt_tree.tcl with TREE_OUT set; global route, the balancing rounds of grt_post.tcl, then each branch's arrivals and its drivers (name, place, loads, span in um)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/clock_branches.tcl
set ::clock_delay_prefix clkdelay_grt
set block [ord::get_db_block]
set roots {fabric_clk link_clk register_clk}
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set changes [balance_round $block $roots $round global_routing 30 385]
  detailed_placement
  global_route -end_incremental
  if {$changes == 0} break
}
odb::write_db [ord::get_db] $::env(TREE_OUT)
set units [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
lassign [clock_branches $block $roots] branches users
set rows {}
dict for {key flops} $branches {
  lassign [arrivals $flops] first mean last
  set inst [lindex $flops 0]
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for {set d 0} {$d < 30 && $net ne "NULL" && [$net getName] ni $roots} {incr d} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set di [$drv getInst]
    lassign [$di getLocation] x y
    set n 0; set xs {}; set ys {}
    foreach it [$net getITerms] { if {[$it isInputSignal]} { incr n; lassign [[$it getInst] getLocation] a b; lappend xs $a; lappend ys $b } }
    set span [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/double($units)}]
    set wl 0
    foreach g [$net getGuides] { set b [$g getBox]; set wl [expr {$wl + ([$b xMax]-[$b xMin]) + ([$b yMax]-[$b yMin])}] }
    lappend path [format "%s(%.0f,%.0f;%d;%.0f)" [$di getName] [expr $x/double($units)] [expr $y/double($units)] $n $span]
    set pin [expr {[string match ICG* [[$di getMaster] getName]] ? "CLK" : "A"}]
    set net [[$di findITerm $pin] getNet]
  }
  lappend rows [list $mean $first $last [llength $flops] $key [join $path " < "]]
}
foreach r [lsort -real -decreasing -index 0 $rows] { puts [format "BR %.1f %.1f %.1f %d %s | %s" {*}$r] }
