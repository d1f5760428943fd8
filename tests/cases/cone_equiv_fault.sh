#!/bin/sh
# Deliberate fault for cone_equiv, one CRC XOR2 made an XNOR2: cone_equiv_fault.sh WORK [GOLD GATE]
set -e
work=$1
project=$(cd "$(dirname "$0")/../.." && pwd)
results=$project/build/flow/results/asap7/barasat_flc/eco1
gold=${2:-$results/1_2_yosys.v}
gate=${3:-$results/6_eco.v}
nldm=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM

# _79288_ feeds stage2_crc[3] and no other CRC bit, so the check must name that register
instance=_79288_

test -f "$gate" || { echo "FAIL: $gate is missing"; exit 1; }
mkdir -p "$work"
sed -E "s/^( *)XOR2x2_ASAP7_75t_(R|L|SL) $instance /\1XNOR2x2_ASAP7_75t_\2 $instance /" "$gate" > "$work/gate_xnor.v"
test "$(grep -c -E "^ *XNOR2x2_ASAP7_75t_(R|L|SL) $instance " "$work/gate_xnor.v")" = 1 \
  || { echo "FAIL: no XOR2x2 $instance in $gate"; exit 1; }
echo "$instance is now an XNOR2x2"

exec "$project/checks/expect_failure.sh" "$work/cone_equiv_fault.log" \
  'u_ds_fabric\.u_ds_crc68_gen\.stage2_crc\[3\]: mismatch' \
  python3 "$project/checks/cone_equiv.py" --gold "$gold" --gate "$work/gate_xnor.v" \
  --liberty "$nldm"/asap7sc7p5t_*_RVT_TT_nldm_2*.lib* "$project"/build/views/*.lib \
  --register 'u_ds_fabric.u_ds_crc68_gen.stage2_crc*' --hold scan_en=0 --hold scan_mode=0
