#!/bin/sh
# Deliberate test bug for the ECO 1 faults: one counter bank of build/eco1
# (u_counters_fl or u_counters_lk) wraps again. The frozen module is copied
# in under a name of its own, so the other bank keeps the saturating one.
set -e
instance=$1
top=build/eco1/rtl/barasat_flc.sv

test -f "$top" || { echo "FAIL: $top is missing, run make eco1-sources first"; exit 1; }

sed 's/^module flc_counter_bank /module flc_counter_bank_wrap /' rtl/flc_counter_bank.sv > build/eco1/rtl/flc_counter_bank_wrap.sv
grep -q '^module flc_counter_bank_wrap ' build/eco1/rtl/flc_counter_bank_wrap.sv

# The module name stands two lines above the instance name
line=$(grep -n ") $instance (" "$top" | cut -d: -f1)
test -n "$line" || { echo "FAIL: no instance $instance in $top"; exit 1; }
sed -i "$((line - 2))s/flc_counter_bank #(/flc_counter_bank_wrap #(/" "$top"
test "$(grep -c 'flc_counter_bank_wrap #(' "$top")" = 1 || { echo "FAIL: $instance was not switched to the wrapping module"; exit 1; }
echo "$instance now wraps"
