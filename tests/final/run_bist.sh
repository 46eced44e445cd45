#!/usr/bin/env bash
# ============================================================================
# run_bist.sh
# Builds and runs the gate-level MBIST test
# ============================================================================

set -euo pipefail

top_netlist=${BIST_TOP_NETLIST:-build/milvus_nav/6_final.v}
slice_netlist=${BIST_SLICE_NETLIST:-build/nav_slice/6_final.v}
models=${BIST_MODELS:-build/final_sims/models/asap7_cells.v}
work=${BIST_WORK:-build/final_sims/bist}
log=${BIST_LOG:-$work/bist.log}
jobs=${BIST_JOBS:-2}
here=$(dirname "$0")

for file in "$top_netlist" "$slice_netlist" "$models"; do
    if [[ ! -s $file ]]; then
        echo "missing $file"
        exit 1
    fi
done

mkdir -p "$work"
started=$(date +%s)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no pins and get empty modules.
sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$top_netlist" "$slice_netlist" | sort -u \
    | sed 's/.*/module &;\nendmodule/' > "$work/physical_cells.v"

sources=("$here/bist_tb.sv" "$models" "$here/../scan/icg_cells.v" "$work/physical_cells.v"
         rtl/models/*.v "$slice_netlist" "$top_netlist")

# The stuck bit is forced from the bench at run time, so the passing run
# and the selftest share one build of about half an hour.
options=(--binary --timing -j "$jobs" --build-jobs "$jobs"
         --top-module bist_tb --Mdir "$work/obj"
         -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING
         -Wno-TIMESCALEMOD -Wno-LATCH -Wno-COMBDLY)
{ sha256sum "${sources[@]}"; echo "${options[@]}"; } > "$work/build.sha.new"
if [[ -x $work/obj/Vbist_tb ]] && cmp -s "$work/build.sha.new" "$work/build.sha"; then
    echo "sources unchanged, build kept"
else
    rm -f "$work/build.sha"
    verilator "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
        || { tail -30 "$work/build.log"; exit 1; }
    mv "$work/build.sha.new" "$work/build.sha"
fi
built=$(date +%s)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set +e
"$work/obj/Vbist_tb" "$@" > "$log" 2>&1
status=$?
set -e
finished=$(date +%s)
cat "$log"

echo "build $((built - started)) s, run $((finished - built)) s"
if [[ $status -ne 0 ]] || ! grep -q "^MBIST PASS" "$log"; then
    echo "MBIST test FAILED"
    exit 1
fi
