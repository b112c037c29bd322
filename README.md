# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after routing, cells coloured by unit, macros dark](runs/r16-release.png)

The design is **signed off** as release 1.0 (see `doc/release.rst`). Run
r16, `make signoff` on a clean checkout of commit ce6bb38 from an empty
build folder with eight threads, ends in SIGNOFF PASS: all 29 checks of the
sign-off command pass, and so do the project's clock report, its own checks
(scan shift, reset simulation, hold-buffer area, outline) and the hand-off
check. `signoff/pending` is empty. Run r16 rebuilt every database of run
r15 byte for byte; r15 was the first run with the ECO stage's electrical
rounds sizing an early clock group again (commit 6345299), which put the
OFS-1 offsets within 0.093 ns of plan.

## Targets and results

Every figure is from run r16 (commit ce6bb38) unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check, r16 |
| Setup at ss, func and shift | core_clk 12.0 ns, tdm_ref 15.258 ns, hclk 20.0 ns | met at ss, tt and ff in both modes (sign-off slack check, extracted) | r16 |
| Half-cycle state read | met with OFS-1 | met within sign-off setup (estimate, typical SRAM view) | r16 |
| Hold at ss, tt and ff, 50 ps | met in both modes | met (sign-off): func +0.295/+0.186/+0.087 ns, shift +0.271/+0.088/+0.059 ns at ss/tt/ff | r16 |
| Recovery and removal | met | met (sign-off) | r16 |
| core_clk insertion | 3.5 ns at most | met: latest flop 3.477 ns, latest SRAM pin 3.243 ns, mean 3.209 ns at ss (extracted) | r16 |
| core_clk skew | 0.7 ns | met: 0.652 ns at ss, 0.228 ns at ff | r16 |
| Scheduled offsets | within 0.15 ns of plan | met: OFS-1 `st_a` 1.043 to 1.055 ns and `st_b` 1.081 to 1.093 ns against 1.0 ns at ss; 0.440 to 0.456 ns against 0.379 ns at ff (`doc/offsets.rst`) | r16 |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | latest 3.257 ns, skew 0.284 ns at ss | r16 |
| Clock slew (sign-off) | 150 ps at tt | met, no pin over | r16 |
| Slew and capacitance (sign-off) | Liberty and SDC limits | met, no pin over | r16 |
| Hold buffers | under 8% of cell area | 1,413 cells, 14,143.6 um2, 2.22% of 636,296.5 um2 (own check on the final database) | r16 |
| Outline | 1.4:1 at 46% starting utilization, die at most 4,965,000 um2 | die 2635.3 x 1882.2 um (1.4001, 4,960,300 um2), 46.82% at the floorplan, 49.27% final (own check) | r16 |
| Layers | met1 to met5, grid on met4 and met5 | routed on met1 to met5, grid check passes | r16 |
| Static IR drop | 3% per rail, macros at 3 mW | passes, 0.812 mV on VPWR and 0.794 mV on VGND (sign-off ir check, macro power an estimate) | r16 |
| Antennas | none | met, no net over the rule (sign-off antenna check) | r16 |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | r16 |
| Power | reported | 82.58 mW (estimate, typical SRAM view; macros 49.11 mW, clock 21.06 mW) | r16 |
| Size | about 37,000 instances | 48,071 synthesized cells at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r16 |
| Coverage | 90% of lines and branches | 98.84% of lines, 98.47% of branches (sign-off coverage check) | r16 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught, two set aside by the command's rule (sign-off mutants check); the two that survived on the first live-flag RTL are caught by run `queue_entries` | r16 |

Clock figures are from the project's clock report on r16's final database
with extracted parasitics. Figures that rest on the SRAMs' typical-only view
are estimates. `runs/` holds the table of runs and a record of each.

Known weaknesses:

- In the testbench, the `resets` and `ahb` runs fill the AHB master's
  transfer list outside its bus lock, which is safe only because no other
  process uses the bus then.
- The latest core_clk flop is 23 ps inside the 3.5 ns cap. The ECO stage
  sized `st_a`'s early tap up to clkbuf_16 for its offset, and that tap
  shares the root mux output with the trunk: every core_clk sink came 43 ps
  later than in r14 (record r15). The tap's choice does not weigh the cap.
- The ECO stage's shift-mode hold repair adds 1,279 buffers, twice r12's
  596. Their chains end on 1,280 pins, 1,272 of them on clock crossings,
  which are paths of one clock only in test mode, where `scan_clk` drives
  every tree (record r16).
- DRC did not check density, and the SRAM macros are checked as the kit's
  black boxes in DRC and LVS.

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
takes about four hours with eight threads (run r16: 4 h 3 min from an empty
build folder) and runs outside CI. Stage targets: `synth`, `floorplan`,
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
| `scripts/` | floorplan and flow checks, clock report, own sign-off checks, hand-off checks and tables, hold-buffer classes (`hold_classes.tcl`), wire correlation, GDS stream, timing summary, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes, offset table, release note |
| `runs/` | run table and records |
