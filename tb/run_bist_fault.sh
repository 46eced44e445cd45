#!/usr/bin/env bash
# ============================================================================
# run_bist_fault.sh
# Bench bist run with a stuck macro read bit
# ============================================================================

set -euo pipefail

work=${BIST_FAULT_WORK:-build/bist_fault}
rtl_dir=${BIST_FAULT_RTL:-rtl}
jobs=${BIST_FAULT_JOBS:-4}
here=$(dirname "$0")

mkdir -p "$work"
started=$(date +%s)

# The clock gate is an always_latch here, because Verilator runs the event
# model of tests/scan about three times slower.
cat > "$work/icg_cell.v" << 'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    logic enable_latch;
    always_latch if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
EOF

# The bench forces the fault only when BENCH_BIST_FAULT is defined, so the
# sign-off build never reaches inside the design.
sources=("$work/icg_cell.v" "$rtl_dir"/models/*.v "$rtl_dir"/common/*.sv
         "$rtl_dir"/slice/*.sv "$rtl_dir"/top/*.sv "$here/milvus_nav_tb.sv")
options=(--binary --timing --timescale 1ns/1ps -j "$jobs" --build-jobs "$jobs"
         --top-module milvus_nav_tb --Mdir "$work/obj" -o bench
         --x-initial unique --x-assign unique -DBENCH_BIST_FAULT
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
         -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY)

verilator "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }
built=$(date +%s)

"$work/obj/bench" +test=bist +period_ns=1.024 > "$work/bist.log" 2>&1 || true
finished=$(date +%s)
grep -E "^(NOTE|ERROR|BENCH)" "$work/bist.log"

echo "build $((built - started)) s, run $((finished - built)) s"
if [[ $(grep -E "BENCH (PASS|FAIL)" "$work/bist.log" | tail -1) != "BENCH PASS" ]]; then
    echo "bist run with a stuck macro bit FAILED"
    exit 1
fi
