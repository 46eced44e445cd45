#!/usr/bin/env bash
# ============================================================================
# gds.sh
# GDS of a routed block from its DEF
# ============================================================================

set -euo pipefail

design=${1:?usage: gds.sh DESIGN DEF OUT.gds [LEF...] -- [GDS...]}
def=$2
out=$3
shift 3

lefs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    lefs+=("$1")
    shift
done
[[ ${1:-} == -- ]] && shift
gds_files=("$@")

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
work=$(dirname "$out")/gds_work
mkdir -p "$work"

for file in "$def" "${lefs[@]}" "${gds_files[@]}"; do
    [[ -s $file ]] || { echo "gds.sh: missing $file" >&2; exit 1; }
done

# The DEF ends some wires short of the database's shapes, at stubs without
# extension, so it is streamed from a copy without the stubs. The copy stays
# beside the original, since KLayout reads the LEFs relative to the DEF's
# folder.
stubless="${def%.def}.stubless.def"
python3 "$(dirname "$0")/def_stubs.py" "$def" "$stubless"
def=$stubless

# The technology file is written with the DEF's folder as its reference.
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/klayout_tech.lef"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$work/klayout.lyt" \
    --lef-files "$(realpath "$work/klayout_tech.lef")" $(realpath "${lefs[@]}") \
    --reference-dir "$(dirname "$(realpath "$def")")"

# The kit's macros are abstracts with no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="${gds_files[*]}" \
    -rd seal_file="" \
    -rd out_file="${out%.gds}.partial.gds" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
mv "${out%.gds}.partial.gds" "$out"
