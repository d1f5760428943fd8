# ECO 1 design from the spliced DEF
# The DEF carries placement, pins, supplies and every wire, and the GDS is
# streamed from the DEF that the final report writes from this database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_WORK)/spliced.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
