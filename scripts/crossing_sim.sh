#!/bin/sh
# Gate-level simulation of the host crossing with split reset arrival
set -u
work=${1:-build/crossing_sim}

fail() {
    echo "CROSSING SIM FAIL: $1"
    exit 1
}

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in flow/synth.tcl flow/ces_top/setup.tcl tb/reset_crossing_tb.v scripts/crossing_sinks.py \
    rtl/ces_sync.v rtl/ces_icg.v rtl/ahb_regs.v rtl/cfg_link.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    test -f "$file" || fail "missing file $file"
done
rm -rf "$work"
mkdir -p "$work"

# Each module is synthesized by the project's script, with its own top and build folder
cat > "$work/setup.tcl" <<SETUP
source flow/ces_top/setup.tcl
set top_module \$::env(CROSSING_TOP)
set build_dir $work/\$top_module
set report_dir \$build_dir/reports
SETUP
sed "s|source flow/\$::env(DESIGN)/setup.tcl|source $work/setup.tcl|" flow/synth.tcl > "$work/synth.tcl"
grep -q "source $work/setup.tcl" "$work/synth.tcl" || fail "setup line of flow/synth.tcl not found"

for top in ahb_regs cfg_link; do
    mkdir -p "$work/$top"
    DESIGN=ces_top CROSSING_TOP=$top RTL_FILES="rtl/ces_sync.v rtl/ces_icg.v rtl/$top.v" \
        yosys -c "$work/synth.tcl" -l "$work/$top/synth.log" > /dev/null 2>&1 \
        || { tail -20 "$work/$top/synth.log"; fail "synthesis of $top"; }
    test -s "$work/$top/1_synth.v" || fail "no netlist of $top"
done

# Every sink of the core reset view in ahb_regs and of the hresetn view in cfg_link
python3 scripts/crossing_sinks.py "$work/ahb_regs/1_synth.v" "$work/ahb_regs.v" core_rst_h_n \
    reset_crossing_tb.late_h late_h_name "$work/crossing_sinks_h.vh" || fail "sinks of core_rst_h_n"
python3 scripts/crossing_sinks.py "$work/cfg_link/1_synth.v" "$work/cfg_link.v" h_rst_core_n \
    reset_crossing_tb.late_c late_c_name "$work/crossing_sinks_c.vh" || fail "sinks of h_rst_core_n"

# Flops and latches switch one unit after their clock
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$work" -s reset_crossing_tb -o "$work/crossing_sim.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/ahb_regs.v" "$work/cfg_link.v" tb/reset_crossing_tb.v \
    > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "bench does not compile"; }

timeout 600 vvp -n "$work/crossing_sim.vvp" > "$work/crossing_sim.log" 2>&1
status=$?
grep '^crossing_sim:' "$work/crossing_sim.log"
verdict=$(grep '^CROSSING SIM ' "$work/crossing_sim.log" | tail -1)
test -n "$verdict" || fail "simulation ended without a result (exit $status), see $work/crossing_sim.log"
echo "$verdict"
test "$verdict" = "CROSSING SIM PASS" && test "$status" -eq 0
