# ECO 1 design: the edited database with the scratch route's wires
# Only the routed nets get new wires, encoded from the scratch route's DEF
# (eco/wires.py), so every other wire stays exactly as the start database
# has it. A DEF read of the whole design would encode every wire anew.
read_db $::env(ECO_WORK)/edited.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source $::env(ECO_WORK)/routed_wires.tcl
utl::info FLW 1033 "Wires of the routed nets encoded from the scratch route."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
