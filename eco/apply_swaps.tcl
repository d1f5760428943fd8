# SLVT swaps of eco/setup_swap.tcl on the unextracted design
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(ECO_WORK)/swapped_cells.txt r]
set count 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]]
  if {$inst eq "NULL" || $twin eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 1024 "Swap of $name from $master cannot be made."
  }
  $inst swapMaster $twin
  incr count
}
close $channel
utl::info FLW 1025 "$count cells swapped to SLVT."
write_db $::env(ECO_DESIGN)
