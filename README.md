# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after routing, cells coloured by unit, macros dark](runs/r14-balanced-trees.png)

The design is **not signed off**. The last full run, r14 (`make signoff`
on a clean checkout of commit 620bda6, the ECO stage and everything after
it on e346767, with the stages up to placement taken from the previous
build, whose input stamps match and which a rebuild from an empty folder
reproduced byte for byte), routes clean and ends in SIGNOFF PASS: all 29
checks of the sign-off command pass. Its clock tree levels cut the sinks
into halves of equal clock load, and the latest core_clk flop meets the
3.5 ns insertion cap for the first time (3.434 ns). The project's own clock
report still fails on one target, and it stands in `signoff/pending`:

- The OFS-1 offset of `st_a` is 0.172 ns late at ss against a tolerance of
  0.15 ns, because the ECO stage's routes and antenna repair put nine
  diodes on its 2 mm tap net after the tap had been sized. Commit 6345299
  sizes the tap again in the ECO stage's electrical rounds. Tried on a copy
  of r14's database, it put the offset at +0.068 ns. Run r15 repeats the
  ECO stage with it on r14's routed database and had not finished when this
  was written.

The own checks and the hand-off check pass on r14. Release 1.0 is not cut,
since the offset miss has a fix that has not yet run through sign-off.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check |
| Setup at ss, func and shift | core_clk 12.0 ns, tdm_ref 15.258 ns, hclk 20.0 ns | met (sign-off slack check, extracted) | r14 |
| Half-cycle state read | met with OFS-1 | met within sign-off setup (estimate, typical SRAM view), with the `st_a` offset 0.172 ns short | r14 |
| Hold at ss, tt and ff, 50 ps | met in both modes | met (sign-off), +0.056 ns at worst | r14 |
| Recovery and removal | met | met (sign-off) | r14 |
| core_clk insertion | 3.5 ns at most | met: latest flop 3.434 ns, latest SRAM pin 3.199 ns, offset pins 2.338 ns, mean 3.166 ns at ss (extracted; r12: 3.558 ns) | r14 |
| core_clk skew | 0.7 ns | met: 0.652 ns at ss, 0.228 ns at ff | r14 |
| Scheduled offsets | within 0.15 ns of plan | missed on `st_a` at ss: 0.828 to 0.840 ns against 1.0 ns; `st_b` 1.058 to 1.070 ns; at ff 0.381 to 0.447 ns against 0.379 ns | r14 |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | latest 3.257 ns, skew 0.284 ns at ss | r14 |
| Clock slew (sign-off) | 150 ps at tt | met, no pin over (r12: 6 `hclk` pins at 152.04 ps) | r14 |
| Slew and capacitance (sign-off) | Liberty and SDC limits | met, no pin over | r14 |
| Hold buffers | under 8% of cell area | 1,413 cells, 14,143.6 um2, 2.22% of 636,289.0 um2 (own check on the final database) | r14 |
| Outline | 1.4:1 at 46% starting utilization, die at most 4,965,000 um2 | die 2635.3 x 1882.2 um (1.4001, 4,960,300 um2), 46.82% at the floorplan, 49.27% final (own check) | r14 |
| Layers | met1 to met5, grid on met4 and met5 | routed on met1 to met5, grid check passes | r14 |
| Static IR drop | 3% per rail, macros at 3 mW | passes, 0.812 mV on VPWR and 0.794 mV on VGND (sign-off ir check, macro power an estimate) | r14 |
| Antennas | none | met, no net over the rule (sign-off antenna check) | r14 |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | r14 |
| Power | reported | 82.58 mW (estimate, typical SRAM view) | r14 |
| Size | about 37,000 instances | 48,071 synthesized cells at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r14 |
| Coverage | 90% of lines and branches | 98.84% of lines, 98.47% of branches (sign-off coverage check) | r14 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught, two set aside by the command's rule (sign-off mutants check); the two that survived on the first live-flag RTL are caught by run `queue_entries` | r14 |

Clock figures are from the project's clock report on r14's final database
with extracted parasitics. Figures that rest on the SRAMs' typical-only view
are estimates. `runs/` holds the table of runs and a record of each.

Known weaknesses: in the testbench, the `resets` and `ahb` runs fill the AHB
master's transfer list outside its bus lock, which is safe only because no
other process uses the bus then. Run r14's ECO stage added 1,279 hold
buffers for scan shift, twice r12's 596, and the cause has not been looked
into.

## RTL freeze

The RTL was frozen at commit e85787c. Its scan-mapped cell area of
473,661 um2, with 0.05 mm2 of taps and 1,710,292 um2 of macros at 46%
starting utilization and 1.4:1, gave a core of 2615.1 x 1860.5 um and a die
of 2635.3 x 1882.2 um, which the specification's die-area limit now holds.

One change followed, with its reason from a failing test and a review. The
testbench run `queue_burst` dropped two samples, because a decimating sample
holds the loop engine's comb and PI datapath for 11 cycles and the 16-entry
sample queue overflowed behind such a burst. The queue now has 32 entries
(commit dfd1dee), and the review of that change (rows R4 of the design
review) found that samples queued before a short restart of their circuit
entered the new run's loop, so each entry carries a live flag (commit
484acf9, tested by run `queue_restart`). The core keeps the frozen size, and
the starting utilization rises from 46.34% to 46.82% (the floorplan
database's scan flops, taps and macros over the core). Runs r09 and r10 are
built from that RTL.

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
incremental routes on the routed database, then rounds that repair what each
new extraction shows over a slew or capacitance limit, short of setup or
hold, or off an offset's plan), `finish`, `gds`, `handoff`, and
`picture`, `clock-report`, `check-floorplan`, `correlation` (global-route
estimate against extraction). A stage reruns only when the content of its
inputs changes. Build results go to `build/`.

Testbench runs too long for CI have targets of their own:
`make long-differential` (one decimation at R = 32 and 64 in differential
mode, 12 and 24 ms of frames), `make engine-spacing` (integrator jobs of one
circuit exactly five cycles apart), `make queue-burst` (a decimating playout
burst of 15 circuits with line-rate samples behind it) and `make
queue-restart` (the same with a restart of the line-rate circuit, also a CI
run).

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
