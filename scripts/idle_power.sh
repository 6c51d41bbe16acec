#!/usr/bin/env bash
# ------------------------------------------------------------------
# idle_power.sh : idle against full-load standard-cell power
# ------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

RESULTS=build/flow/results/sky130hd/cluster_splitter/base
DATABASE=$RESULTS/6_final.odb
SPEF=
CORNER=tt_025C_1v80
BROKEN=0

usage() {
    echo "usage: $0 [--db FILE] [--spef FILE] [--corner NAME] [--broken]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --db)     DATABASE=${2:?}; shift ;;
        --spef)   SPEF=${2:?}; shift ;;
        --corner) CORNER=${2:?}; shift ;;
        --broken) BROKEN=1 ;;
        *)        usage ;;
    esac
    shift
done

fail() {
    echo "IDLE POWER FAIL: $*"
    exit 1
}

# The SPEF beside the database is taken unless one is named
if [ -z "$SPEF" ] && [ -f "${DATABASE%.odb}.spef" ]; then
    SPEF=${DATABASE%.odb}.spef
fi
for file in "$DATABASE" ${SPEF:+"$SPEF"}; do
    [ -f "$file" ] || fail "$file not found"
done

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIBERTY=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$CORNER.lib
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
[ -f "$LIBERTY" ] || fail "no Liberty for corner $CORNER"

SIM=build/power/sim
OUT=build/power
[ $BROKEN -eq 1 ] && OUT=build/power/broken
mkdir -p "$SIM/models" "$OUT"
rm -f "$OUT"/*.saif "$OUT"/*.log "$OUT"/*.report*

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

POWER_STEP=netlist POWER_DB=$DATABASE POWER_NETLIST=$SIM/netlist.v \
    openroad -exit -no_init scripts/idle_power.tcl > "$OUT/netlist.log" 2>&1 \
    || { tail -5 "$OUT/netlist.log"; fail "the netlist was not written"; }
grep '^netlist:' "$OUT/netlist.log"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Cells are modelled from their Liberty functions, with no delay, as the
# sign-off gate simulation models them, rather than from the kit's UDP
# models. Only cell ports are traced, because OpenSTA reads SAIF pin by pin.
yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $SIM/models/liberty_cells.v" \
    > "$OUT/models.log" 2>&1 || fail "Yosys did not read $LIBERTY"
awk '
    /^module /                 { split("", ports); hidden = 0 }
    /^  (input|output|inout) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
    /^  (wire|reg) /           { name = $NF; sub(/;$/, "", name)
                                 if (!(name in ports) && !hidden) { print "  /* verilator tracing_off */"; hidden = 1 } }
    /^endmodule/               { if (hidden) print "  /* verilator tracing_on */" }
    { print }
' "$SIM/models/liberty_cells.v" > "$SIM/models/cells.v"

# Yosys leaves out the integrated clock gates, which Liberty gives as a
# state table, so they are written here as a latch open while CLK is low
{
    for drive in 1 2 4; do
        cat <<EOF
module sky130_fd_sc_hd__sdlclkp_$drive (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always_latch
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_$drive (input CLK, input GATE, output GCLK);
    reg enable;
    always_latch
        if (!CLK)
            enable = GATE;
    assign GCLK = CLK & enable;
endmodule

EOF
    done
} > "$SIM/models/clock_gates.v"

# Run-time copies of the OpenRAM models. The memory array is declared
# ahead of its first use, reads are not logged, and the read data holds
# between reads: a two-state simulator turns the model's unknown into 0,
# which would add two toggles on every data pin at every read.
SRAMS="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
for macro in $SRAMS; do
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/^  reg  csb0_reg;/i /* verilator tracing_off */' \
        -e '/^  reg  csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
        -e '/#(T_HOLD) dout[01] = 32.bx;/d' \
        "$SRAM_MODELS/$macro.v" > "$SIM/models/$macro.v"
    if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];\|VERBOSE = 0 ;\|tracing_off' "$SIM/models/$macro.v")" -ne 3 ] \
        || grep -q 'T_HOLD) dout' "$SIM/models/$macro.v"; then
        fail "the $macro model did not take its edits"
    fi
done

# ------------------------------------------------------------------
# Simulation main
# ------------------------------------------------------------------

# SAIF from time 0 up to the first step at or after +saif_to_ns
cat > "$SIM/main.cpp" <<'EOF'
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vcluster_splitter_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    return match.empty() ? "" : match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vcluster_splitter_tb>(context.get(), "");

    const std::string saif = plusarg(*context, "saif=");
    const std::string to   = plusarg(*context, "saif_to_ns=");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t end = to.empty() ? UINT64_MAX : uint64_t(std::atof(to.c_str()) * ticks_per_ns);

    VerilatedSaifC trace;
    if (!saif.empty()) {
        top->trace(&trace, 99);
        trace.dumpvars(2, "cluster_splitter_tb.dut");
        trace.open(saif.c_str());
    }

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (trace.isOpen()) {
            trace.dump(now);
            if (now >= end)
                trace.close();
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    if (trace.isOpen())
        trace.close();
    top->final();
    return 0;
}
EOF

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

mapfile -t BENCH < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
SOURCES=("$SIM/models/cells.v" "$SIM/models/clock_gates.v")
for macro in $SRAMS; do
    SOURCES+=("$SIM/models/$macro.v")
done
SOURCES+=("$SIM/netlist.v" "${BENCH[@]}")

# The build takes minutes, so it is skipped when no input has changed
sha256sum "$SIM/main.cpp" "${SOURCES[@]}" > "$SIM/inputs.sha.new"
if [ -x "$SIM/obj/sim" ] && cmp -s "$SIM/inputs.sha.new" "$SIM/inputs.sha"; then
    echo "simulation: inputs unchanged, build kept"
else
    rm -rf "$SIM/obj" "$SIM/inputs.sha"
    start=$SECONDS
    verilator --cc --exe --build -j 4 --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --Mdir "$SIM/obj" --prefix Vcluster_splitter_tb --top-module cluster_splitter_tb -o sim \
        --output-split 20000 --output-split-cfuncs 2000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$SIM/main.cpp" "${SOURCES[@]}" > "$OUT/build.log" 2>&1 \
        || { grep -m 10 '%Error' "$OUT/build.log"; fail "the netlist simulation did not build"; }
    mv "$SIM/inputs.sha.new" "$SIM/inputs.sha"
    echo "simulation: built in $((SECONDS - start)) s"
fi

# ------------------------------------------------------------------
# Bench runs on the netlist
# ------------------------------------------------------------------

run_bench() {
    local name=$1 log=$2
    shift 2
    "$SIM/obj/sim" +test=$name "$@" +period_ns=12.475 > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" \
        || [ "$(grep -v '^- \|^$' "$log" | tail -1)" != "BENCH PASS" ]; then
        grep -m 5 'BENCH FAIL\|%Error\|Assertion' "$log"
        fail "the $name run did not pass on the netlist (see $log)"
    fi
}

run_bench workload "$OUT/workload.log" +saif="$OUT/workload.saif"
echo "workload: BENCH PASS, whole run"

if [ $BROKEN -eq 1 ]; then
    # The workload's activity stands in for the idle run's, which must fail
    cp "$OUT/workload.saif" "$OUT/idle.saif"
    echo "idle: the workload activity stands in (broken pairing)"
else
    run_bench idle "$OUT/idle_window.log"
    from=$(awk '/^FIGURE idle_start_ns/ { print $3 }' "$OUT/idle_window.log")
    to=$(awk '/^FIGURE idle_end_ns/ { print $3 }' "$OUT/idle_window.log")
    [ -n "$from" ] && [ -n "$to" ] || fail "the idle run printed no idle window"
    # The SAIF writer counts from time 0 and takes every bit as 0 when it
    # opens, so the window is the difference of two traces from time 0
    run_bench idle "$OUT/idle_lead.log" +saif="$OUT/idle_lead.saif" +saif_to_ns=$from
    run_bench idle "$OUT/idle.log" +saif="$OUT/idle_full.saif" +saif_to_ns=$to
    python3 scripts/idle_power.py window "$OUT/idle_lead.saif" "$OUT/idle_full.saif" "$OUT/idle.saif" \
        || fail "the idle window was not cut"
    echo "idle: BENCH PASS, window $from to $to ns"
fi

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

for run in idle workload; do
    POWER_STEP=report POWER_DB=$DATABASE POWER_SPEF=$SPEF POWER_CORNER=$CORNER \
        POWER_SAIF=$OUT/$run.saif POWER_REPORT=$OUT/$run.report \
        openroad -exit -no_init scripts/idle_power.tcl > "$OUT/power_$run.log" 2>&1 \
        || { grep -m 5 'ERROR\|Error' "$OUT/power_$run.log"; fail "power of the $run run was not reported"; }
done
grep -m 1 '^parasitics:' "$OUT/power_workload.log"

python3 scripts/idle_power.py check --limit 0.15 \
    --saif "$OUT/idle.saif" "$OUT/workload.saif" \
    --report "$OUT/idle.report" "$OUT/workload.report"
