# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after global routing, cells coloured by unit, macros dark, routing overflow in red](runs/r03-first-full-pass.png)

The design is **not signed off**. It has been taken through the clock trees
and global routing with repair (run r03), and timing closes there at both
corners. Global routing overflows where nets leave the channel between the
jitter-buffer rows across the macros, and the clock tree misses its insertion
cap at ss on the spread placement. The full sign-off on a routed database has
not run yet. Each known miss stands in `signoff/pending` with its figure and
cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check |
| core_clk setup at ss | 12.0 ns, 0.35 ns uncertainty | WNS +0.072 ns after global routing and repair (global-route parasitics) | r03 |
| tdm_ref setup at ss | 15.258 ns, 0.45 ns | WNS +6.070 ns after global routing | r03 |
| hclk setup at ss | 20.0 ns, 0.6 ns | WNS +4.972 ns after global routing | r03 |
| Half-cycle state read | met with OFS-1 | +1.08 ns with OFS-1 after global routing; +1.37 ns without it at placement (estimates, typical SRAM view) | r03, r02 |
| Hold at ss and ff, 50 ps | met | +0.050 ns at ff, +0.306 ns at ss on core_clk after global routing | r03 |
| core_clk insertion | 3.5 ns at most | latest flop 3.690 ns, latest macro pin 3.622 ns at ss (3.46 and 3.34 ns on the denser placement) | r03 |
| core_clk skew | 0.7 ns, offsets within 0.15 ns of plan | 0.626 ns; OFS-1 0.963 to 0.984 ns early at ss (plan 1.0), 0.349 to 0.360 ns at ff (plan 0.380) | r03 |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | 2.641 ns latest, skew 0.670 ns at ss | r03 |
| Hold buffers | under 8% of cell area | see the sign-off section | r03 |
| Outline | 1.4:1 at 46% starting utilization | die 2635.3 x 1882.2 um (1.400), 46.3% | r02, r03 |
| Layers | met1 to met5, grid on met4 and met5 | flow settings, flow check passes | r03 |
| Static IR drop | 3% per rail, macros at 3 mW | see the sign-off section | r03 |
| Size | about 37,000 instances | 45,329 synthesized cells at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r03 |
| Coverage | 90% of lines and branches | 98.8% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control (100%) | sign-off mutants check |

Clock figures are from the project's clock report at placement parasitics
after the clock stage. Figures that rest on the SRAMs' typical-only view are
estimates. `runs/` holds the table of runs and a record of each.

## RTL freeze

The RTL is frozen at commit e85787c. Its scan-mapped cell area is
473,661 um2, which with 0.05 mm2 of taps and 1,710,292 um2 of macros at 46%
starting utilization and 1.4:1 gives a core of 2615.1 x 1860.5 um and a die
of 2635.3 x 1882.2 um. From here on an RTL change needs a reason from a
report, the review or a failing test.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) beside the flow through global placement and scan
stitching, then the project's floorplan check and the early sign-off on that
database. It takes about 17 minutes.

`make signoff` rebuilds from a clean checkout to the GDS and the hand-off
views, then runs the sign-off command on the final database, the clock report
and the project's own checks (`make own-checks`: scan shift through every
chain on the final netlist, the four-state reset simulation in Icarus, the
hold-buffer area and the outline). It takes hours and runs outside CI. Stage
targets: `synth`, `floorplan`, `global_place`, `scan`, `place`, `cts`,
`global_route`, `detail_route`, `finish`, `gds`, `handoff`, and `picture`,
`clock-report`, `check-floorplan`. A stage reruns only when the content of its
inputs changes. Build results go to `build/`.

Tools the project needs, all on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3, and the sky130A kit under `$PDK_ROOT` with its SRAM
macros.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: shared procedures, stage scripts, `flow/ces_top/` settings |
| `scripts/` | floorplan and flow checks, clock report, own sign-off checks, GDS stream, timing summary, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
