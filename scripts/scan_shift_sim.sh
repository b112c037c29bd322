#!/bin/sh
# Scan shift simulation of a ces_top netlist, against chains traced in its database
set -u
netlist=$1
odb=$2
work=$3

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

test -f "$netlist" || fail "no netlist $netlist"
test -f "$odb" || fail "no database $odb"
mkdir -p "$work"

# Expected chains
ODB=$odb CHAINS=$work/chains.txt openroad -no_init -exit -log "$work/chains.log" \
    scripts/scan_chain_lengths.tcl > /dev/null 2>&1
grep -E '^chain' "$work/chains.log"
tail -1 "$work/chains.log" | grep -q '^SCAN CHAINS PASS$' \
    || fail "chains not traced: $(grep -E 'FAIL|ERROR|Error' "$work/chains.log" | head -1)"

# Kit models; the SRAM masters are the ones that the netlist instantiates
masters=$(grep -o '^ *sky130_sram_[A-Za-z0-9_]*' "$netlist" | tr -d ' ' | sort -u)
test -n "$masters" || fail "no SRAM macro in $netlist"
scripts/sram_sim_models.sh "$work/sram" $masters || fail "SRAM models not written"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Flops switch one unit after their clock, so that a clock tree without
# delays cannot race their data
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work"/sram/*.v "$netlist" tb/scan_shift_tb.v \
    > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "netlist does not compile"; }

timeout 900 vvp -n "$work/scan_shift.vvp" "+chains=$work/chains.txt" > "$work/scan_shift.log" 2>&1
status=$?
grep '^scan_shift:' "$work/scan_shift.log"
verdict=$(grep '^SCAN SHIFT ' "$work/scan_shift.log" | tail -1)
test -n "$verdict" || fail "simulation ended without a result (exit $status), see $work/scan_shift.log"
echo "$verdict"
test "$verdict" = "SCAN SHIFT PASS" && test "$status" -eq 0
