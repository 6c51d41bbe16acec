#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift_sim.sh : gate-level shift through the eight scan chains
# ------------------------------------------------------------------

set -uo pipefail

usage() {
    echo "usage: $0 [--broken[=swap|cut|enable]] [DATABASE]" >&2
    exit 2
}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

BROKEN=""
DATABASE=""
for argument in "$@"; do
    case "$argument" in
        --broken)      BROKEN=swap ;;
        --broken=swap) BROKEN=swap ;;
        --broken=cut)  BROKEN=cut ;;
        --broken=enable) BROKEN=enable ;;
        -*)            usage ;;
        *)             DATABASE=$(realpath -m "$argument") ;;
    esac
done

cd "$(dirname "$0")/.."
DATABASE=${DATABASE:-$PWD/build/flow/results/sky130hd/cluster_splitter/base/6_final.odb}

OUT=build/scan
[ -n "$BROKEN" ] && OUT=build/scan/broken_$BROKEN
rm -rf "$OUT/work"
mkdir -p "$OUT/work"
WORK=$(cd "$OUT/work" && pwd)
START=$(date +%s)

[ -f "$DATABASE" ] || fail "database $DATABASE not found"

# ==================================================================
# Chains and netlist from the database
# ==================================================================

SCAN_DB=$DATABASE SCAN_WORK=$WORK SCAN_BROKEN=$BROKEN \
    openroad -exit -no_init scripts/scan_chain_trace.tcl > "$WORK/trace.log" 2>&1
TRACE_STATUS=$?

if ! grep -q '^TRACE chained ' "$WORK/trace.log" || [ "$TRACE_STATUS" -gt 1 ] ||
   { [ -n "$BROKEN" ] && ! grep -q '^TRACE BROKEN ' "$WORK/trace.log"; }; then
    tail -20 "$WORK/trace.log"
    fail "the chain trace did not complete (see $WORK/trace.log)"
fi
for file in cluster_splitter.v chains.txt scan_shift_chains.svh; do
    [ -s "$WORK/$file" ] || fail "the chain trace wrote no $file"
done

# ==================================================================
# Simulation
# ==================================================================

# In the kit's functional models UNIT_DELAY delays only the flip-flop
# outputs, while gates, clock buffers and clock gates switch in zero time.
# At 1 ns every register samples before any neighbour changes. Without it,
# registers behind a deeper clock tree took their neighbour's new value.
# The SRAM macros are empty stubs, because shift never passes through them.
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -I "$WORK" \
    -s scan_shift_tb -o "$WORK/scan_shift.vvp" \
    tb/scan_shift_tb.sv \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
    tests/scan/sram_stubs.v \
    "$WORK/cluster_splitter.v" > "$WORK/compile.log" 2>&1 || {
    tail -20 "$WORK/compile.log"
    fail "the simulation did not build (see $WORK/compile.log)"
}

timeout 900 vvp -n "$WORK/scan_shift.vvp" > "$WORK/run.log" 2>&1
SIM_STATUS=$?
[ "$SIM_STATUS" -eq 0 ] || {
    tail -20 "$WORK/run.log"
    fail "the simulation stopped with status $SIM_STATUS (see $WORK/run.log)"
}
grep -q '^SIM \(PASS\|FAIL\)' "$WORK/run.log" || fail "the simulation ended without a verdict"
[ "$(grep -c '^SIM chain ' "$WORK/run.log")" -eq 8 ] || fail "the simulation reported $(grep -c '^SIM chain ' "$WORK/run.log") of 8 chains"

# ==================================================================
# Summary
# ==================================================================

grep '^TRACE BROKEN ' "$WORK/trace.log" | sed 's/^TRACE //'
grep '^TRACE NOTE ' "$WORK/trace.log" | sed -e 's/^TRACE NOTE /note: /' -e 's/\\//g'
grep '^TRACE PROBLEM ' "$WORK/trace.log" | sed -e 's/^TRACE PROBLEM /problem: /' -e 's/\\//g'

failed=()
printf '%-6s %-8s %10s %6s %6s %7s %8s  %s\n' chain clock registers seen bits errors content result
for chain in 0 1 2 3 4 5 6 7; do
    read -r clock complete < <(awk -v chain="$chain" '$1 == "TRACE" && $2 == "chain" && $3 == chain {print $5, $8}' "$WORK/trace.log")
    read -r registers seen bits errors first_bit content first_position < <(awk -v chain="$chain" \
        '$1 == "SIM" && $2 == "chain" && $3 == chain {print $5, $7, $9, $11, $13, $15, $17}' "$WORK/run.log")
    [ -n "${registers:-}" ] && [ -n "${clock:-}" ] || fail "chain $chain could not be parsed"
    [ "$seen" = -1 ] && seen=none

    reasons=()
    [ "$complete" = complete ] || reasons+=("trace incomplete")
    grep -q "^TRACE PROBLEM chain $chain " "$WORK/trace.log" && reasons+=("trace problem")
    [ "$registers" -gt 0 ] || reasons+=("no registers")
    [ "$seen" = "$registers" ] || reasons+=("length seen $seen")
    [ "$errors" -eq 0 ] || reasons+=("$errors output bits wrong from cycle $first_bit")
    if [ "$content" -ne 0 ]; then
        name=$(awk -v chain="$chain" -v position="$first_position" \
            '$1 == chain && $2 == position {gsub(/\\/, "", $3); print $3}' "$WORK/chains.txt")
        reasons+=("$content register samples wrong from position $first_position ($name)")
    fi

    if [ ${#reasons[@]} -eq 0 ]; then
        result=pass
    else
        result="FAIL: ${reasons[0]}"
        for reason in "${reasons[@]:1}"; do
            result="$result, $reason"
        done
        failed+=("$chain")
    fi
    printf '%-6s %-8s %10s %6s %6s %7s %8s  %s\n' "$chain" "$clock" "$registers" "$seen" "$bits" "$errors" "$content" "$result"
done

echo "$(grep '^TRACE chained ' "$WORK/trace.log" | sed 's/^TRACE chained /scan registers on a chain: /'), $(( $(date +%s) - START )) s"

outside=$(grep '^TRACE PROBLEM ' "$WORK/trace.log" | grep -vc '^TRACE PROBLEM chain ')
verdict=()
[ ${#failed[@]} -gt 0 ] && verdict+=("chains ${failed[*]}")
[ "$outside" -gt 0 ] && verdict+=("$outside trace problems outside the chains")
if [ ${#verdict[@]} -gt 0 ]; then
    echo "SCAN SHIFT FAIL: ${verdict[*]}"
    exit 1
fi
[ "$TRACE_STATUS" -eq 0 ] || fail "the chain trace ended with status $TRACE_STATUS"
grep -q '^SIM PASS' "$WORK/run.log" || fail "the bench failed without a failing chain"
echo "SCAN SHIFT PASS"
