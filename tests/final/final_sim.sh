#!/usr/bin/env bash
# ============================================================================
# final_sim.sh
# Gate-level simulations of the final netlists
# ============================================================================

set -euo pipefail

test=${1:?usage: final_sim.sh scan|reset|bist [selftest]}
selftest=${2:-}
out=${FINAL_OUT:-build/final_sims}
slice_netlist=${FINAL_SLICE_NETLIST:-build/nav_slice/6_final.v}
top_netlist=${FINAL_TOP_NETLIST:-build/milvus_nav/6_final.v}
slice_chains=${FINAL_SLICE_CHAINS:-build/nav_slice/scan_chains.rpt}
top_chains=${FINAL_TOP_CHAINS:-build/milvus_nav/scan_chains.rpt}
models=${FINAL_MODELS:-$out/models/asap7_cells.v}
jobs=${FINAL_JOBS:-2}
time_limit=${FINAL_TIME_LIMIT:-10800}
here=$(dirname "$0")

case $test in
    scan | reset | bist) ;;
    *)
        echo "usage: final_sim.sh scan|reset|bist [selftest]"
        exit 2
        ;;
esac
if [[ -n $selftest && $selftest != selftest ]]; then
    echo "usage: final_sim.sh scan|reset|bist [selftest]"
    exit 2
fi

target=$test-sim-final${selftest:+-selftest}
figures=$out/$target.txt
step="setup"
verdict=""
started=$(date +%s)

mkdir -p "$out"
: > "$figures.new"

# ----------------------------------------------------------------------------
# Verdict and figures
# ----------------------------------------------------------------------------

figure() {
    echo "FIGURE $1 $2" >> "$figures.new"
}

finish() {
    local status=$?
    figure wall_s $(($(date +%s) - started))
    if [[ $status -eq 0 ]]; then
        figure verdict PASS
        echo "$target PASS  $verdict"
    else
        figure verdict FAIL
        echo "$target FAIL  ${verdict:-at $step}"
    fi
    mv "$figures.new" "$figures"
}
trap finish EXIT

# A time-out reads as a failure with its own verdict.
run_logged() {
    local log=$1
    shift
    local status=0
    timeout --kill-after=60 "$time_limit" "$@" > "$log" 2>&1 || status=$?
    if [[ $status -eq 124 || $status -eq 137 ]]; then
        verdict="time-out after $time_limit s at $step, log in $log"
    fi
    return $status
}

# Seconds of build and run from a script's closing line
log_times() {
    local log=$1
    local prefix=$2
    local times
    times=$(sed -n 's/^build \([0-9]*\) s, run \([0-9]*\) s$/\1 \2/p' "$log" | tail -1)
    if [[ -z $times ]]; then
        verdict="no build and run times in $log"
        return 1
    fi
    figure "${prefix}build_s" "${times% *}"
    figure "${prefix}run_s" "${times#* }"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

step="input check"
for file in "$slice_netlist" "$top_netlist" "$models"; do
    if [[ ! -s $file ]]; then
        verdict="missing $file"
        exit 1
    fi
done
if [[ $test == scan ]]; then
    for file in "$slice_chains" "$top_chains"; do
        if [[ ! -s $file ]]; then
            verdict="missing $file"
            exit 1
        fi
    done
fi

# ----------------------------------------------------------------------------
# Model cover
# ----------------------------------------------------------------------------

# Every master with pins needs a model. Masters whose instances have no pins
# (taps, fillers, decaps) get empty modules from the test scripts, so they
# must have no model of their own.
step="model cover"
sed -n 's/^ *module \([A-Za-z0-9_]*\).*/\1/p' "$models" "$here/../scan/icg_cells.v" rtl/models/*.v \
    "$slice_netlist" "$top_netlist" | sort -u > "$out/$target.modules"
cover=$(awk -v modules_file="$out/$target.modules" '
    BEGIN {
        while ((getline name < modules_file) > 0) {
            defined[name] = 1
        }
    }
    $1 ~ /^(module|endmodule|input|output|inout|wire|reg|assign|supply0|supply1)$/ { next }
    /^ *[A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) +\(/ {
        if ($0 ~ /\( *\) *;/) {
            physical[$1] = 1
        } else {
            used[$1] = 1
        }
    }
    END {
        for (master in used) {
            masters++
            if (!(master in defined)) {
                print "no model for " master > "/dev/stderr"
                bad++
            }
        }
        for (master in physical) {
            physical_masters++
            if (master in defined) {
                print "instances without pins of the modelled " master > "/dev/stderr"
                bad++
            }
        }
        if (masters == 0) {
            print "no cell instances found" > "/dev/stderr"
            bad++
        }
        print masters + 0, physical_masters + 0
        exit bad > 0
    }' "$slice_netlist" "$top_netlist") || {
    verdict="cell models do not cover the netlists"
    exit 1
}
figure cell_masters "${cover% *}"
figure physical_masters "${cover#* }"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# 16 chains a slice, and 24 channels at the top (16 through the slices, 8 of
# the top's own flops)
if [[ $test == scan && -z $selftest ]]; then
    for level in nav_slice milvus_nav; do
        step="shift test of $level"
        netlist=$slice_netlist
        report=$slice_chains
        expected=16
        if [[ $level == milvus_nav ]]; then
            netlist=$top_netlist
            report=$top_chains
            expected=24
        fi
        log=$out/shift_$level.log
        run_logged "$log" env SCAN_NETLIST="$netlist" SCAN_REPORT="$report" \
            SCAN_SLICE_NETLIST="$slice_netlist" SCAN_WORK="$out/shift_$level" \
            SCAN_MODELS="$models" SCAN_JOBS="$jobs" "$here/../scan/run_shift.sh" "$level" || {
            grep -E "FAIL|rror" "$log" | head -20 || true
            verdict=${verdict:-"shift test of $level failed, log in $log"}
            exit 1
        }
        result=$(sed -n 's/^SCAN SHIFT PASS  \([0-9]*\) chains, \([0-9]*\) cycles$/\1 \2/p' "$log")
        if [[ -z $result ]]; then
            verdict="no pass line in $log"
            exit 1
        fi
        echo "$level: $(grep "^SCAN SHIFT PASS" "$log")"
        if [[ ${result% *} -ne $expected ]]; then
            verdict="$level shifted ${result% *} chains, expected $expected"
            exit 1
        fi
        figure "${level}_chains" "${result% *}"
        figure "${level}_cycles" "${result#* }"
        log_times "$log" "${level}_"
    done
    verdict="every chain of both levels shifts, log in $out/shift_*.log"
fi

# The selftest swaps scan_in[0] and scan_in[1] of the slice, which the shift
# test must see as chains 0 and 1 each shifting the other's input.
if [[ $test == scan && -n $selftest ]]; then
    step="swapped slice netlist"
    mkdir -p "$out/selftest"
    bad_netlist=$out/selftest/nav_slice_swapped.v
    sed -e 's/(\(\\\?\)scan_in\[0\]\( \?\))/(\1scan_in_swap\2)/' \
        -e 's/(\(\\\?\)scan_in\[1\]\( \?\))/(\1scan_in[0]\2)/' \
        -e 's/(\(\\\?\)scan_in_swap\( \?\))/(\1scan_in[1]\2)/' "$slice_netlist" > "$bad_netlist"
    changed=$(diff "$slice_netlist" "$bad_netlist" | grep -c '^>' || true)
    if [[ $changed -lt 2 ]]; then
        verdict="scan_in[0] and scan_in[1] have no pin connections to swap in $slice_netlist"
        exit 1
    fi

    step="shift test of the swapped slice"
    log=$out/selftest/shift_nav_slice.log
    status=0
    run_logged "$log" env SCAN_NETLIST="$bad_netlist" SCAN_REPORT="$slice_chains" \
        SCAN_WORK="$out/selftest/shift_nav_slice" SCAN_MODELS="$models" SCAN_JOBS="$jobs" \
        "$here/../scan/run_shift.sh" nav_slice || status=$?
    if [[ $status -eq 0 ]]; then
        verdict="the shift test passed the swapped netlist"
        exit 1
    fi
    if [[ $status -eq 124 || $status -eq 137 ]]; then
        exit 1
    fi
    if ! grep -Eq "^chain  0 .*FAIL .*input of chain 1 " "$log" \
        || ! grep -Eq "^chain  1 .*FAIL .*input of chain 0 " "$log" \
        || ! grep -q "^SCAN SHIFT FAIL  2 of 16 chains" "$log"; then
        verdict="the swapped netlist did not fail as chains 0 and 1 crossed, log in $log"
        exit 1
    fi
    grep -E "^chain  [01] " "$log"
    figure failing_chains 2
    verdict="swapped scan inputs found: chains 0 and 1 shift each other's input"
fi

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

if [[ $test == reset && -z $selftest ]]; then
    step="reset test"
    log=$out/reset_netlist.log
    run_logged "$log" env RESET_TOP_NETLIST="$top_netlist" RESET_SLICE_NETLIST="$slice_netlist" \
        RESET_WORK="$out/reset_netlist" SCAN_MODELS="$models" "$here/../reset/run_reset.sh" netlist || {
        grep -E "after reset|FAIL|no answer|rror" "$log" | head -20 || true
        verdict=${verdict:-"reset test failed, log in $log"}
        exit 1
    }
    simulated=$(sed -n 's/.*\$finish called at \([0-9]*\) (1ps)$/\1/p' "$log")
    if ! grep -q "^RESET PASS" "$log" || [[ -z $simulated ]]; then
        verdict="no pass line or finish time in $log"
        exit 1
    fi
    figure unknown_outputs 0
    figure simulated_ns $((simulated / 1000))
    log_times "$log" ""
    verdict="no control output unknown after reset, $((simulated / 1000)) ns simulated, log in $log"
fi

# The selftest cuts presetn inside a copy of the top's netlist, so the APB
# side never leaves the unknown state. The slices stay RTL to keep it short.
if [[ $test == reset && -n $selftest ]]; then
    step="top netlist without presetn"
    mkdir -p "$out/selftest"
    bad_netlist=$out/selftest/milvus_nav_no_presetn.v
    sed "s/(presetn)/(1'bx)/" "$top_netlist" > "$bad_netlist"
    changed=$(diff "$top_netlist" "$bad_netlist" | grep -c '^>' || true)
    if [[ $changed -lt 1 ]]; then
        verdict="presetn has no pin connection to cut in $top_netlist"
        exit 1
    fi

    step="reset test without presetn"
    log=$out/selftest/reset_no_presetn.log
    status=0
    run_logged "$log" env RESET_TOP_NETLIST="$bad_netlist" RESET_WORK="$out/selftest/reset_no_presetn" \
        SCAN_MODELS="$models" "$here/../reset/run_reset.sh" top-netlist || status=$?
    if [[ $status -eq 0 ]]; then
        verdict="the reset test passed with presetn cut"
        exit 1
    fi
    if [[ $status -eq 124 || $status -eq 137 ]]; then
        exit 1
    fi
    if ! grep -q "^RESET FAIL" "$log" || ! grep -Eq "apb_pready is 0*x after reset" "$log"; then
        verdict="the reset test did not report apb_pready unknown, log in $log"
        exit 1
    fi
    unknowns=$(sed -n 's/^RESET FAIL  \([0-9]*\) unknown control outputs.*/\1/p' "$log")
    if [[ -z $unknowns ]]; then
        verdict="no count of unknown outputs in $log"
        exit 1
    fi
    grep "^RESET FAIL" "$log"
    figure unknown_outputs "$unknowns"
    verdict="presetn cut found: apb_pready unknown after reset"
fi

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

if [[ $test == bist ]]; then
    step="MBIST test"
    log=$out/$target.log
    plusargs=()
    if [[ -n $selftest ]]; then
        plusargs=(+stuck)
    fi
    status=0
    run_logged "$log" env BIST_TOP_NETLIST="$top_netlist" BIST_SLICE_NETLIST="$slice_netlist" \
        BIST_MODELS="$models" BIST_WORK="$out/bist" BIST_LOG="$out/$target.run.log" BIST_JOBS="$jobs" \
        "$here/run_bist.sh" "${plusargs[@]}" || status=$?
    if [[ $status -eq 124 || $status -eq 137 ]]; then
        exit 1
    fi
    grep "^FIGURE " "$log" | sed 's/^FIGURE //' | while read -r name value; do
        figure "$name" "$value"
    done
    grep -E "^ *[0-9.]+ ns  |^FAILING|^MBIST|^fault" "$log" || true

    if [[ -z $selftest ]]; then
        if [[ $status -ne 0 ]] || ! grep -q "^MBIST PASS" "$log"; then
            verdict=${verdict:-"MBIST test failed, log in $log"}
            exit 1
        fi
        log_times "$log" ""
        verdict=$(sed -n 's/^MBIST PASS  //p' "$log")
    else
        # Exactly the faulty macro must fail, after a done seen in time.
        if [[ $status -eq 0 ]]; then
            verdict="the MBIST test passed with a stuck data bit"
            exit 1
        fi
        failing=$(grep "^FAILING" "$log" | awk '{ print $3 "/" $5 "/" $6 }' | tr '\n' ' ')
        if ! grep -q "^MBIST FAIL  1 of 72 macros failing, 0 other errors" "$log" \
            || [[ $failing != "5/2/u_member1 " ]]; then
            verdict="the stuck bit was not reported as slice 5 u_member1 alone (failing: ${failing:-none}), log in $log"
            exit 1
        fi
        log_times "$log" ""
        verdict="stuck bit found: slice 5 u_member1 alone fails, $(sed -n 's/.*failing, 0 other errors, //p' "$log")"
    fi
fi
