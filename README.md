# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after global routing, cells coloured by unit, macros dark](runs/r04-edge-rows.png)

The design is **not signed off**. Run r04 took it through routing to a GDS
with no detailed-routing violation, and the full sign-off ran on that
database in both modes. Function, logic, crossings, placement, grid, power,
IR drop, routing, DRC and LVS pass there. Timing, slew and the antenna rule
do not: the flow's wire estimates took the technology LEF's capacitance,
about half of the extracted figure, so repair and the clock tree were built
against light wires, and 149 nets break the antenna rule after routing. With
the fitted figures now in the flow, the core_clk tree lands well past its
3.5 ns cap, and a shallower tree is the next work. Each miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check |
| core_clk setup at ss | 12.0 ns, 0.35 ns uncertainty | WNS -3.352 ns, 779 endpoints (sign-off, extracted); +0.426 ns after global routing on the LEF's wire capacitance | r04 |
| tdm_ref setup at ss | 15.258 ns, 0.45 ns | WNS +6.025 ns (finishing stage, extracted) | r04 |
| hclk setup at ss | 20.0 ns, 0.6 ns | WNS +4.559 ns (finishing stage, extracted) | r04 |
| Half-cycle state read | met with OFS-1 | +1.41 ns with OFS-1 after global routing (estimate, typical SRAM view) | r04 |
| Hold at ss and ff, 50 ps | met | func: -0.080 ns at ff on 69 endpoints, -0.065 ns at tt on 15; shift: -1.221 ns at ss on 444 endpoints (sign-off) | r04 |
| core_clk insertion | 3.5 ns at most | latest flop 4.340 ns, latest macro pin 4.323 ns at ss on the final database (extracted); 3.309 and 3.183 ns after the clock stage on the LEF's wire capacitance | r04 |
| core_clk skew | 0.7 ns, offsets within 0.15 ns of plan | 0.937 ns at ss on the final database; OFS-1 within 0.120 ns of plan at ss and 0.024 ns at ff | r04 |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | latest 3.261 ns, skew 0.467 ns at ss on the final database | r04 |
| Clock slew (sign-off) | 150 ps at tt | 617.6 ps, 827 of 10,380 clock pins over | r04 |
| Slew and capacitance (sign-off) | Liberty and SDC limits | 4,141 pins over the 1.5 ns slew limit at ss (worst 8.59 ns), 670 over their capacitance limit | r04 |
| Hold buffers | under 8% of cell area | 203 cells, 2,031.9 um2, 0.37% (own check on the final database) | r04 |
| Outline | 1.4:1 at 46% starting utilization | die 2635.3 x 1882.2 um (1.4001), 46.3% at the floorplan, 46.41% after scan replacement (own check) | r04 |
| Layers | met1 to met5, grid on met4 and met5 | routed on met1 to met5, grid check passes | r04 |
| Static IR drop | 3% per rail, macros at 3 mW | passes (sign-off ir check, macro power an estimate) | r04 |
| Antennas | none | 149 nets after detailed routing | r04 |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | r04 |
| Size | about 37,000 instances | 45,329 synthesized cells at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r04 |
| Coverage | 90% of lines and branches | 98.8% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control (100%) | sign-off mutants check |

Clock figures are from the project's clock report on the final database with
extracted parasitics. Figures that rest on the SRAMs' typical-only view are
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
database. It takes about 19 minutes.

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
