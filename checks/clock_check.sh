#!/usr/bin/env bash
# Clock tree check of a routed database over every mode and corner
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
: "${CLOCK_DB:?}" "${CLOCK_WORK:?}" "${PLATFORM_DIR:?}"
modes=${CLOCK_MODES:-"func shift capture"}
corners=${CLOCK_CORNERS:-"slow fast"}
flavours=${CLOCK_FLAVOURS:-"L R SL"}
macro_views=${CLOCK_MACRO_VIEWS:-}
threads=${NUM_CORES:-4}
openroad_run="openroad -exit -no_init -threads $threads"

command -v openroad >/dev/null || { echo "FAIL: openroad is not installed"; exit 1; }
[ -f "$CLOCK_DB" ] || { echo "FAIL: no routed database $CLOCK_DB"; exit 1; }
[ "${CLOCK_SPEF:-}" = none ] && echo "note: no parasitics, for netlist cases only"
rm -rf "$CLOCK_WORK"
mkdir -p "$CLOCK_WORK"

# Liberty of one corner: the kit's flavours in use, and the macro views
libraries() {
    local process=$1
    local list=""
    for flavour in $flavours; do
        for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
            list="$list $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group%_*}_${flavour}VT_${process}_nldm_${group#*_}.lib.gz"
        done
        list="$list $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib"
    done
    echo "$list $macro_views"
}

# Sign-off names its parasitics by the kit's corner: SS for slow, FF for fast
signoff_corner() {
    case $1 in
        slow) echo SS ;;
        fast) echo FF ;;
        *) echo "$1" ;;
    esac
}

# Parasitics of one corner: sign-off's, then an explicit file, then the check's own extraction
spef_for() {
    local corner=$1
    if [ "${CLOCK_ESTIMATE:-0}" = 1 ] || [ "${CLOCK_ESTIMATE:-0}" = placement ]; then
        echo placement
    elif [ "${CLOCK_ESTIMATE:-0}" = global_routing ]; then
        echo global_routing
    elif [ "${CLOCK_SPEF:-}" = none ]; then
        echo none
    elif [ -n "${CLOCK_SPEF_DIR:-}" ] && [ -f "$CLOCK_SPEF_DIR/$(signoff_corner "$corner").spef" ]; then
        echo "$CLOCK_SPEF_DIR/$(signoff_corner "$corner").spef"
    elif [ -n "${CLOCK_SPEF:-}" ] && [ -f "$CLOCK_SPEF" ]; then
        echo "$CLOCK_SPEF"
    else
        echo "$CLOCK_WORK/extracted.spef"
    fi
}

needs_extraction=0
for corner in $corners; do
    [ "$(spef_for "$corner")" = "$CLOCK_WORK/extracted.spef" ] && needs_extraction=1
done
if [ $needs_extraction = 1 ]; then
    echo "Extracting $CLOCK_DB with $PLATFORM_DIR/rcx_patterns.rules"
    if ! CLOCK_DB=$CLOCK_DB CLOCK_RCX_RULES=$PLATFORM_DIR/rcx_patterns.rules CLOCK_SPEF=$CLOCK_WORK/extracted.spef \
            timeout 3600 $openroad_run "$here/clock_extract.tcl" > "$CLOCK_WORK/extract.log" 2>&1; then
        grep -E "^FAIL|ERROR" "$CLOCK_WORK/extract.log" | head -5
        echo "FAIL: extraction did not finish, see $CLOCK_WORK/extract.log"
        exit 1
    fi
fi

# One openroad session for each corner and mode
failures=0
for corner in $corners; do
    case $corner in
        slow) process=SS ;;
        fast) process=FF ;;
        *) echo "FAIL: unknown corner $corner"; exit 1 ;;
    esac
    spef=$(spef_for "$corner")
    [ "$spef" = placement ] && echo "note: $corner corner on placement estimates, not extracted parasitics"
    [ "$spef" = global_routing ] && echo "note: $corner corner on global-route estimates, not extracted parasitics"
    for mode in $modes; do
        sdc=${CLOCK_SDC_FILE:-${CLOCK_SDC_DIR:?}/$mode.sdc}
        result=$CLOCK_WORK/$mode.$corner.tsv
        log=$CLOCK_WORK/$mode.$corner.log
        if ! CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SDC=$sdc CLOCK_RESULT=$result \
                CLOCK_LIBS="$(libraries $process)" CLOCK_SPEF=$spef CLOCK_DB=$CLOCK_DB PLATFORM_DIR=$PLATFORM_DIR \
                timeout 3600 $openroad_run "$here/clock_check.tcl" > "$log" 2>&1 || [ ! -s "$result" ]; then
            grep -E "^FAIL|ERROR" "$log" | head -5
            echo "FAIL: $mode $corner session did not finish, see $log"
            failures=$((failures + 1))
        fi
    done
done

# Table
printf '%-8s %-5s %-9s %6s %8s %8s %6s %9s %9s %9s %6s %8s %8s  %s\n' \
    mode corner clock regs lat_min lat_max skew from_occ from_port slew_max limit high_min low_min result
for corner in $corners; do
    for mode in $modes; do
        result=$CLOCK_WORK/$mode.$corner.tsv
        [ -f "$result" ] || continue
        grep -v "^FAIL" "$result" | while IFS=$'\t' read -r m c clock regs low high skew occ port slew limit pulse_high pulse_low verdict; do
            printf '%-8s %-5s %-9s %6s %8s %8s %6s %9s %9s %9s %6s %8s %8s  %s\n' \
                "$m" "$c" "$clock" "$regs" "$low" "$high" "$skew" "$occ" "$port" "$slew" "$limit" "$pulse_high" "$pulse_low" "$verdict"
        done
    done
done
for corner in $corners; do
    for mode in $modes; do
        log=$CLOCK_WORK/$mode.$corner.log
        [ -f "$log" ] && grep "^note:" "$log"
    done
done
echo "Limits: skew ${CLOCK_SKEW_LIMIT:-80} ps, controller to registers ${CLOCK_CONTROLLER_INSERTION_LIMIT:-350} ps, port to registers ${CLOCK_PORT_INSERTION_LIMIT:-420} ps, pulse widths ${CLOCK_PULSE_LIMIT:-450} ps (func and capture), clock slew the SDC's -clock_path limit."
for corner in $corners; do
    for mode in $modes; do
        result=$CLOCK_WORK/$mode.$corner.tsv
        [ -f "$result" ] || continue
        while IFS=$'\t' read -r tag message; do
            echo "FAIL: $message"
            failures=$((failures + 1))
        done < <(grep "^FAIL" "$result")
    done
done

if [ $failures -ne 0 ]; then
    echo "clock-check: FAIL ($failures)"
    exit 1
fi
echo "clock-check: PASS"
