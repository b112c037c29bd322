#!/bin/sh
# Four-state reset simulation of a ces_top netlist in Icarus
set -u
netlist=$1
work=$2

fail() {
    echo "RESET SIM FAIL: $1"
    exit 1
}

test -f "$netlist" || fail "no netlist $netlist"
mkdir -p "$work"

# Kit models; the SRAM masters are the ones that the netlist instantiates
masters=$(grep -o '^ *sky130_sram_[A-Za-z0-9_]*' "$netlist" | tr -d ' ' | sort -u)
test -n "$masters" || fail "no SRAM macro in $netlist"
scripts/sram_sim_models.sh "$work/sram" $masters || fail "SRAM models not written"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Flops and latches switch one unit after their clock, so that a clock tree
# without delays cannot race their data
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_sim_tb -o "$work/reset_sim.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work"/sram/*.v "$netlist" tb/reset_sim_tb.v \
    > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "netlist does not compile"; }

timeout 900 vvp -n "$work/reset_sim.vvp" > "$work/reset_sim.log" 2>&1
status=$?
grep '^reset_sim:' "$work/reset_sim.log"
verdict=$(grep '^RESET SIM ' "$work/reset_sim.log" | tail -1)
test -n "$verdict" || fail "simulation ended without a result (exit $status), see $work/reset_sim.log"
echo "$verdict"
test "$verdict" = "RESET SIM PASS" && test "$status" -eq 0
