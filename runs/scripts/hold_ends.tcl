# Hold slack of the worst endpoints of one mode: openroad -exit -no_init hold_ends.tcl, with DB, PARA (global_routing or a SPEF), MODE, GATES, VIEWS, FLOW_DIR, OUT
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    foreach flavour {L R SL} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[lindex [split $group _] 0]_${flavour}VT_${process}_nldm_[lindex [split $group _] 1].lib.gz
    }
  }
  foreach flavour {L R SL} {
    read_liberty -corner $corner $::env(GATES)/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
  foreach view [glob $::env(VIEWS)/*.lib] {
    read_liberty -corner $corner $view
  }
}
read_db $::env(DB)
source $platform/setRC.tcl
if {$::env(PARA) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} { read_spef -corner $corner $::env(PARA) }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/$::env(MODE).sdc
set_propagated_clock [all_clocks]
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end -slack_max 30 > $::env(OUT)
