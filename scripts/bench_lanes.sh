#!/usr/bin/env bash
# Every run of the testbench on the slice built at another LANES than the built one
#
# Sign-off's bench check builds the slice at its built LANES (1), where the two-lane
# crossbar, lane split and second filter and blend lanes are not elaborated. This check
# builds the same bench with ROP_TB_LANES set, so that its dut has that many lanes, and
# runs every plusargs entry of design.json with the first clock's period, judging each
# run as sign-off's bench check states it: the last line that the bench prints is BENCH
# PASS, and no line says BENCH FAIL, %Error or a failed assertion, within the time-out.
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:?give a work folder}
lanes=${2:-2}
jobs=${BENCH_JOBS:-8}
run_timeout=${BENCH_RUN_TIMEOUT:-120}

for tool in verilator python3 make; do
    if ! command -v "$tool" >/dev/null; then
        echo "bench_lanes: FAIL, $tool is not installed"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work/runs"

# Sources, runs and the first clock's period from design.json
python3 - "$work" <<'PY'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
with open(f"{work}/files.txt", "w") as out:
    for name in design["files"] + bench["files"]:
        out.write(name + "\n")
with open(f"{work}/incs.txt", "w") as out:
    for name in design["inc"] + bench["inc"]:
        out.write(name + "\n")
with open(f"{work}/plusargs.txt", "w") as out:
    for entry in bench["plusargs"]:
        out.write(entry + "\n")
with open(f"{work}/period.txt", "w") as out:
    out.write(f"{design['clocks'][0]['period_ns']}\n")
PY
mapfile -t files < "$work/files.txt"
mapfile -t incs < "$work/incs.txt"
mapfile -t runs < "$work/plusargs.txt"
period=$(cat "$work/period.txt")
if [ ${#files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
    echo "bench_lanes: FAIL, design.json names no sources or no runs"
    exit 1
fi

# Build the bench with the project's cell and macro models
echo "bench_lanes: building the bench at LANES=$lanes"
if ! verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
        -DROP_TB_LANES="$lanes" --top-module rop_slice_tb -o bench \
        --Mdir "$work/obj" --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        "${incs[@]/#/-I}" models/*.sv "${files[@]}" > "$work/build.log" 2>&1; then
    echo "bench_lanes: FAIL, Verilator could not build the bench (see $work/build.log)"
    exit 1
fi

# One run: its log, and its verdict with the run's plusargs in a file of its own
run_one() {
    local index=$1 args=$2 work=$3 period=$4 run_timeout=$5 lanes=$6
    local log="$work/runs/$index.log" status=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$work/obj/bench" +verilator+seed+1 $args +period_ns="$period" \
        > "$log" 2>&1 || status=$?
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    local verdict=PASS reason=""
    if [ "$status" -eq 124 ]; then
        verdict=FAIL reason="ran past ${run_timeout} s"
    elif [ "$status" -ne 0 ]; then
        verdict=FAIL reason="exit status $status"
    elif grep -qE 'BENCH FAIL|^%Error|Assertion failed' "$log"; then
        verdict=FAIL reason="$(grep -m 1 -E 'BENCH FAIL|^%Error|Assertion failed' "$log")"
    elif ! grep -q "^bench: the slice is built with LANES=$lanes\$" "$log"; then
        verdict=FAIL reason="the bench does not say that its slice has $lanes lanes"
    elif [ "$last" != "BENCH PASS" ]; then
        verdict=FAIL reason="last line is not BENCH PASS: ${last:-none}"
    fi
    echo "$verdict $args${reason:+ ($reason)}" > "$work/runs/$index.verdict"
}
echo "bench_lanes: running ${#runs[@]} runs, $jobs at a time"
for index in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_one "$index" "${runs[$index]}" "$work" "$period" "$run_timeout" "$lanes" &
done
wait

# Verdicts in the order of design.json; a run without one failed to start
failed=0
for index in "${!runs[@]}"; do
    verdict_file="$work/runs/$index.verdict"
    if [ -f "$verdict_file" ]; then
        line=$(cat "$verdict_file")
    else
        line="FAIL ${runs[$index]} (no verdict: the run did not start)"
    fi
    echo "bench_lanes: $line"
    case $line in PASS*) ;; *) failed=$((failed + 1)) ;; esac
done
if [ "$failed" -ne 0 ]; then
    echo "bench_lanes: FAIL, $failed of ${#runs[@]} runs at LANES=$lanes failed (logs in $work/runs)"
    exit 1
fi
echo "bench_lanes: PASS, ${#runs[@]} of ${#runs[@]} runs at LANES=$lanes"
