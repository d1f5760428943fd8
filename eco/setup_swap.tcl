# Setup of the counters after the edit
# The event enters each counter at the start of the incrementer's carry
# chain, a string of a dozen OR gates, so the detector ahead of it costs the
# top bits about 150 ps at SS. Every cell on a path below the margin is
# swapped to its SLVT twin, which has the same footprint and pins, so no
# cell moves and no wire changes. eco/apply_swaps.tcl saves them.
source $::env(SCRIPTS_DIR)/load.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set copy [file join $::env(HOLD_GATE_VIEWS) [file tail $file]]
    read_liberty -corner $corner [expr {[file exists $copy] ? $copy : $file}]
  }
}
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction as in the final report
set spef $::env(ECO_WORK)/setup_swap.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]

# Swaps, worst path first
set margin $::env(ECO_SETUP_MARGIN)
set swapped {}
for {set round 1} {$round <= 200} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $margin} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set changed 0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
      continue
    }
    set master [[$db_inst getMaster] getName]
    if {[[$db_inst getMaster] isSequential] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
      continue
    }
    set twin ${base}_ASAP7_75t_SL
    if {[get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    replace_cell [$db_inst getName] $twin
    lappend swapped "[$db_inst getName] $master"
    incr changed
  }
  utl::info FLW 1021 [format "Round %d: worst setup %.1f ps at %s, %d cells swapped to SLVT." \
    $round $worst [get_full_name [$path_end pin]] $changed]
  if {$changed == 0} {
    utl::error FLW 1022 [format "Setup %.1f ps at %s, below the %s ps margin, with no cell left to swap." \
      $worst [get_full_name [$path_end pin]] $margin]
  }
}
utl::info FLW 1023 [format "Setup after the swaps: %.1f ps at slow, %.1f ps at fast; %d cells swapped." \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] [llength $swapped]]

# The swaps are listed, not saved here: extraction has put every wire in
# order, which moves default extensions off points inside a path, and the
# GDS streamed from such a DEF loses those ends (LVS gds/wires, run R15K).
set channel [open $::env(ECO_WORK)/swapped_cells.txt w]
puts $channel [join $swapped "\n"]
close $channel
