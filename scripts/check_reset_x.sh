#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:?give a work folder}
netlist=${2:-}
mkdir -p "$work"
export WORK=$work

# Elaborate the RTL without optimization, or take a netlist with cell models from Liberty
if [ -z "$netlist" ]; then
    echo "reset_x: elaborating the RTL"
    if ! yosys -q -l "$work/elaborate.log" -c scripts/rtl_elaborate.tcl > /dev/null; then
        echo "reset_x: FAIL, Yosys could not elaborate the RTL (see $work/elaborate.log)"
        exit 1
    fi
    design=("$work/rtl_elaborated.v")
else
    echo "reset_x: reading $netlist with cell models from Liberty"
    if ! yosys -q -l "$work/cells.log" -c scripts/liberty_models.tcl > /dev/null; then
        echo "reset_x: FAIL, Yosys wrote no cell models (see $work/cells.log)"
        exit 1
    fi
    design=("$netlist" "$work/cells.v")
fi

# Simulate with the project's macro and clock gate models
echo "reset_x: simulating with Icarus"
if ! iverilog -g2012 -o "$work/reset_x" -s reset_x_tb scripts/reset_x_tb.sv "${design[@]}" models/*.sv; then
    echo "reset_x: FAIL, Icarus could not compile the design"
    exit 1
fi
if ! timeout 1800 vvp -n "$work/reset_x" | tee "$work/simulation.log"; then
    echo "reset_x: FAIL, the simulation stopped with an error or ran past 1800 s"
    exit 1
fi

if ! grep -q "^reset_x: 0 checks failed" "$work/simulation.log"; then
    echo "reset_x: FAIL"
    exit 1
fi
echo "reset_x: PASS"
