#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_xcheck.sh : four-state reset simulation in Icarus Verilog
# ------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

BROKEN=0
case "${1:-}" in
    "")       ;;
    --broken) BROKEN=1 ;;
    *)        echo "usage: $0 [--broken]" >&2; exit 2 ;;
esac

OUT=build/xcheck
[ $BROKEN -eq 1 ] && OUT=build/xcheck/broken
rm -rf "$OUT/rtl" "$OUT/models"
mkdir -p "$OUT/rtl" "$OUT/models"

KIT=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
CELLS=$KIT/sky130_fd_sc_hd/verilog
SRAMS=$KIT/sky130_sram_macros/verilog

# ------------------------------------------------------------------
# SRAM models
# ------------------------------------------------------------------

# The OpenRAM models use their memory array in $display calls above its
# declaration, which Icarus rejects, so run-time copies declare it first.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/^  reg  csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        "$SRAMS/$macro.v" > "$OUT/models/$macro.v"
    if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$OUT/models/$macro.v")" -ne 1 ]; then
        echo "XCHECK ERROR: $macro model did not take the declaration fix" >&2
        exit 2
    fi
done

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

mapfile -t FILES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
cp "${FILES[@]}" "$OUT/rtl/"

# The broken copy loses the reset of the seed queue write pointer, so that
# sd_ready must come out unknown and the check must fail
if [ $BROKEN -eq 1 ]; then
    target=$OUT/rtl/seed_queue.sv
    pattern="^ *write_pointer <= 10'd0;"
    if [ "$(grep -c "$pattern" "$target")" -ne 1 ]; then
        echo "XCHECK ERROR: broken copy not made, the reset of write_pointer was not found once" >&2
        exit 2
    fi
    sed -i "/$pattern/d" "$target"
fi

SOURCES=()
for file in "${FILES[@]}"; do
    SOURCES+=("$OUT/rtl/$(basename "$file")")
done

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

# The bench goes first, so that its timescale covers the files without one
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= \
    -s reset_xcheck_tb -o "$OUT/reset_xcheck.vvp" \
    tests/xcheck/reset_xcheck_tb.sv \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
    "$OUT/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$OUT/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "${SOURCES[@]}" > "$OUT/compile.log" 2>&1 || {
    tail -20 "$OUT/compile.log"
    echo "XCHECK FAIL: the simulation did not build"
    exit 1
}

vvp -n "$OUT/reset_xcheck.vvp" > "$OUT/run.log" 2>&1 || true
grep '^XCHECK ' "$OUT/run.log" | head -12

if grep -q '^XCHECK PASS' "$OUT/run.log"; then
    exit 0
fi
grep -q '^XCHECK FAIL' "$OUT/run.log" || echo "XCHECK FAIL: the simulation ended without a verdict"
exit 1
