# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after routing, cells coloured by unit, macros dark](runs/r08-read-leaf.png)

The sign-off command gives **SIGNOFF PASS** on run r08, but the design is
**not signed off as a whole**: three of the project's own rows stay open in
`signoff/pending`. Run r08 took r06's routed database through the ECO stage
again (clock leaves upsized where their pins were slow on the extracted
wires, a diode at each pin that still broke the antenna rule, and a slower
port 1 clock leaf for `pts`), then to the GDS, sign-off (`make signoff`,
commits d35d508 and f4b0604) and the hand-off views. On its final database
the command passes all 28 of its checks: setup, hold, recovery and removal in
both modes at ss, tt and ff, clock-pin slew, slew, capacitance and fanout,
antennas, routing, the grid, IR drop, DRC and LVS, function, logic and
crossings. The OFS-1 offset, the read-data capture clocking and the
project's scan shift, reset, hold-area and outline checks pass as well.
Still open, each with its figure and cause: the core_clk insertion (latest
flop 4.544 ns against 3.5 ns) and skew (1.050 ns against 0.7 ns), which
four tree structures and a set of inverter-tree trials have missed, and a
testbench run that bursts decimations against line-rate traffic and drops
two samples on the frozen RTL. Release 1.0 is not cut.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check |
| Setup at ss, func and shift | core_clk 12.0 ns, tdm_ref 15.258 ns, hclk 20.0 ns | met (sign-off slack check, extracted) | r08 |
| Half-cycle state read | met with OFS-1 | met within sign-off setup (estimate, typical SRAM view) | r08 |
| Hold at ss, tt and ff, 50 ps | met in both modes | met (sign-off), +0.057 ns at worst | r08 |
| Recovery and removal | met | met, `hresetn` into `u_rst_h_core` included (sign-off) | r08 |
| core_clk insertion | 3.5 ns at most | latest flop 4.544 ns, latest SRAM pin 4.136 ns, offset pins 2.968 ns, mean 3.998 ns at ss (extracted) | r08 |
| core_clk skew | 0.7 ns | 1.050 ns at ss, 0.375 ns at ff | r08 |
| Scheduled offsets | within 0.15 ns of plan | OFS-1 1.030 to 1.055 ns at ss against 1.0 ns, 0.361 to 0.374 ns at ff against 0.361 ns | r08 |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | latest 3.305 ns, skew 0.369 ns at ss | r08 |
| Clock slew (sign-off) | 150 ps at tt | 141.75 ps at tt, no clock pin over | r08 |
| Slew and capacitance (sign-off) | Liberty and SDC limits | met at every corner | r08 |
| Hold buffers | under 8% of cell area | 1,476 cells, 14,774.2 um2, 2.56% (own check on the final database) | r08 |
| Outline | 1.4:1 at 46% starting utilization, die at most 4,965,000 um2 | die 2635.3 x 1882.2 um (1.4001, 4,960,300 um2), 46.64% after scan replacement, 48.07% final (own check) | r08 |
| Layers | met1 to met5, grid on met4 and met5 | routed on met1 to met5, grid check passes | r08 |
| Static IR drop | 3% per rail, macros at 3 mW | passes, 0.045% (sign-off ir check, macro power an estimate) | r08 |
| Antennas | none | none (sign-off antenna check) | r08 |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | r08 |
| Power | reported | 73.32 mW (estimate, typical SRAM view) | r08 |
| Size | about 37,000 instances | 45,329 synthesized cells at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r08 |
| Coverage | 90% of lines and branches | 98.8% lines, 98.5% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control (100%); the survivor, the lost reset of `u_gem_ingress.frag_length`, reaches no port: by the RTL, its only reader is the length event at a fragment's commit, which needs `active`, and only a fragment start sets `active`, in the same edge that writes `frag_length`. The command's proof of that did not finish, and no bench run can show it | sign-off mutants check |

Run r08 is commit d35d508 for the flow to the GDS and commit f4b0604 (which
changes only the pending list and the hand-off run name) for the sign-off,
the clock report, the own checks and the hand-off. The later commits add
clock-stage options that stay off (with them off, the clock stage gives a
database identical to r06's, compared file to file) and allow the ECO stage
up to five antenna rounds where r08 needed three; `make signoff` on them
reruns the flow from the clock stage, which has not been done. Clock figures are from the
project's clock report on the final database with extracted parasitics. Figures that rest on the SRAMs' typical-only view are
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
database. It takes about 16 minutes.

`make signoff` rebuilds from a clean checkout to the GDS, then runs the
sign-off command on the final database, the clock report, the project's own
checks (`make own-checks`: scan shift through every chain on the final
netlist, the four-state reset simulation in Icarus, the hold-buffer area and
the outline) and the hand-off views with their check (`make handoff`). It
takes hours and runs outside CI. Stage targets: `synth`, `floorplan`,
`global_place`, `scan`, `place`, `cts`, `global_route`, `detail_route`,
`eco` (repair on extracted parasitics, shift-mode hold, antenna diodes and
incremental routes on the routed database), `finish`, `gds`, `handoff`, and
`picture`, `clock-report`, `check-floorplan`, `correlation` (global-route
estimate against extraction). A stage reruns only when the content of its
inputs changes. Build results go to `build/`.

Testbench runs too long for CI have targets of their own:
`make long-differential` (one decimation at R = 32 and 64 in differential
mode, 12 and 24 ms of frames), `make engine-spacing` (integrator jobs of one
circuit exactly five cycles apart) and `make queue-burst`, which fails and is
listed in `signoff/pending`.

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
| `scripts/` | floorplan and flow checks, clock report, own sign-off checks, hand-off checks and tables, wire correlation, GDS stream, timing summary, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes, offset table |
| `runs/` | run table and records |
