#!/bin/sh
# Gate-level simulation of the host and tributary crossings with split reset arrival
# usage: scripts/crossing_sim.sh [WORK_FOLDER [RTL_FOLDER]]
set -u
work=${1:-build/crossing_sim}
rtl=${2:-rtl}

fail() {
    echo "CROSSING SIM FAIL: $1"
    exit 1
}

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in flow/synth.tcl flow/ces_top/setup.tcl tb/reset_crossing_tb.v tb/trib_crossing_tb.v scripts/crossing_sinks.py \
    $rtl/ces_sync.v $rtl/ces_icg.v $rtl/ahb_regs.v $rtl/cfg_link.v $rtl/trib_link.v $rtl/nco_serializer.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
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

for top in ahb_regs cfg_link trib_link nco_serializer; do
    mkdir -p "$work/$top"
    DESIGN=ces_top CROSSING_TOP=$top RTL_FILES="$rtl/ces_sync.v $rtl/ces_icg.v $rtl/$top.v" \
        yosys -c "$work/synth.tcl" -l "$work/$top/synth.log" > /dev/null 2>&1 \
        || { tail -20 "$work/$top/synth.log"; fail "synthesis of $top"; }
    test -s "$work/$top/1_synth.v" || fail "no netlist of $top"
done

# Every sink of the core reset view in ahb_regs and of the hresetn view in cfg_link
python3 scripts/crossing_sinks.py "$work/ahb_regs/1_synth.v" "$work/ahb_regs.v" core_rst_h_n \
    reset_crossing_tb.late_h late_h_name "$work/crossing_sinks_h.vh" || fail "sinks of core_rst_h_n"
python3 scripts/crossing_sinks.py "$work/cfg_link/1_synth.v" "$work/cfg_link.v" h_rst_core_n \
    reset_crossing_tb.late_c late_c_name "$work/crossing_sinks_c.vh" || fail "sinks of h_rst_core_n"

# Every sink of the tributary reset view in trib_link, and of the core reset view in
# nco_serializer where that module takes one
python3 scripts/crossing_sinks.py "$work/trib_link/1_synth.v" "$work/trib_link.v" tdm_rst_core_n \
    trib_crossing_tb.late_t late_t_name "$work/crossing_sinks_t.vh" || fail "sinks of tdm_rst_core_n"
far_view=""
if grep -q "input far_rst_n;" "$work/nco_serializer/1_synth.v"; then
    far_view="-DFAR_VIEW"
    python3 scripts/crossing_sinks.py "$work/nco_serializer/1_synth.v" "$work/nco_serializer.v" far_rst_n \
        trib_crossing_tb.late_f late_f_name "$work/crossing_sinks_f.vh" || fail "sinks of far_rst_n"
else
    grep -q "input link_rst_n;" "$work/nco_serializer/1_synth.v" || fail "nco_serializer takes neither reset view nor link reset"
    cp "$work/nco_serializer/1_synth.v" "$work/nco_serializer.v"
    printf 'localparam integer LATE_F_NAME_COUNT = 0;\nfunction automatic string late_f_name(input integer number);\n    late_f_name = "none";\nendfunction\n' \
        > "$work/crossing_sinks_f.vh"
fi

# Flops and latches switch one unit after their clock
run_bench() {
    name=$1
    shift
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$work" -s ${name}_tb -o "$work/$name.vvp" "$@" \
        > "$work/$name.compile.log" 2>&1 || { grep -i error "$work/$name.compile.log" | head -20; fail "bench $name does not compile"; }
    timeout 600 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    status=$?
    grep '^crossing_sim:' "$work/$name.log"
    verdict=$(grep '^CROSSING SIM ' "$work/$name.log" | tail -1)
    test -n "$verdict" || fail "$name ended without a result (exit $status), see $work/$name.log"
    echo "$name: $verdict"
    test "$verdict" = "CROSSING SIM PASS" && test "$status" -eq 0
}

host=0
run_bench reset_crossing "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/ahb_regs.v" "$work/cfg_link.v" \
    tb/reset_crossing_tb.v || host=1
trib=0
run_bench trib_crossing $far_view "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/trib_link.v" \
    "$work/nco_serializer.v" tb/trib_crossing_tb.v || trib=1
test $host -eq 0 || fail "host crossing"
test $trib -eq 0 || fail "tributary crossing"
echo "CROSSING SIM PASS"
