# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after routing, cells coloured by unit, macros dark](runs/r12-leafless-trees.png)

The design is **not signed off**. The last full run, r12 (`make signoff` on
a clean checkout of commit 66ffb48, with the stages up to placement taken
from run r11's build, whose input stamps match), routes clean and meets
setup, hold, slew, capacitance, antennas, DRC and LVS. Its clock trees drive
the flops from the clock gates and matching cells, without a leaf stage, and
meet the core_clk skew for the first time (0.638 ns against 0.7 ns). Two
targets are still missed, and both stand in `signoff/pending`:

- The latest core_clk flop arrives at 3.558 ns against the 3.5 ns cap, the
  best figure of five tree designs.
- Six `hclk` clock pins reach 152.04 ps of slew at tt against 150 ps,
  because the clock stage chose a clock delay cell as the matching cell of
  `hclk`'s free flops. The clock stage now chooses only clkbuf_8 or
  clkbuf_4 (commit b8b5cec), which has not been routed yet.

The sign-off command, run again on r12's database with the pending list of
this commit, ends in SIGNOFF OPEN: 28 checks pass and the clocks check is
open on its listed row. The hand-off check fails on one arc of the ss
Liberty model (20.7 ps against its 20 ps tolerance), which the integration
notes list. Release 1.0 is not cut.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check |
| Setup at ss, func and shift | core_clk 12.0 ns, tdm_ref 15.258 ns, hclk 20.0 ns | met (sign-off slack check, extracted) | r12 |
| Half-cycle state read | met with OFS-1 | met within sign-off setup (estimate, typical SRAM view) | r12 |
| Hold at ss, tt and ff, 50 ps | met in both modes | met (sign-off), +0.070 ns at worst | r12 |
| Recovery and removal | met | met (sign-off) | r12 |
| core_clk insertion | 3.5 ns at most | missed: latest flop 3.558 ns, latest SRAM pin 3.411 ns, offset pins 2.225 ns, mean 3.170 ns at ss (extracted; r11: 3.715 ns) | r12 |
| core_clk skew | 0.7 ns | met: 0.638 ns at ss, 0.220 ns at ff (r11: 0.885 ns) | r12 |
| Scheduled offsets | within 0.15 ns of plan | OFS-1 0.945 to 1.018 ns at ss against 1.0 ns, 0.412 to 0.437 ns at ff against 0.382 ns | r12 |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | latest 3.191 ns, skew 0.389 ns at ss | r12 |
| Clock slew (sign-off) | 150 ps at tt | missed on 6 `hclk` clock pins, 152.04 ps (r11 with leaf buffers: no pin over) | r12 |
| Slew and capacitance (sign-off) | Liberty and SDC limits | met, no pin over | r12 |
| Hold buffers | under 8% of cell area | 720 cells, 7,206.9 um2, 1.14% of 632,825.7 um2 (own check on the final database) | r12 |
| Outline | 1.4:1 at 46% starting utilization, die at most 4,965,000 um2 | die 2635.3 x 1882.2 um (1.4001, 4,960,300 um2), 46.82% at the floorplan, 49.20% final (own check) | r12 |
| Layers | met1 to met5, grid on met4 and met5 | routed on met1 to met5, grid check passes | r12 |
| Static IR drop | 3% per rail, macros at 3 mW | passes, 0.812 mV on VPWR and 0.794 mV on VGND (sign-off ir check, macro power an estimate) | r12 |
| Antennas | none | met, no net over the rule (sign-off antenna check; r11: 2 nets) | r12 |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | r12 |
| Power | reported | 84.63 mW (estimate, typical SRAM view) | r12 |
| Size | about 37,000 instances | 48,071 synthesized cells at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r12 |
| Coverage | 90% of lines and branches | passes (sign-off coverage check) | r12 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught, two set aside by the command's rule (sign-off mutants check); the two that survived on the first live-flag RTL are caught by run `queue_entries` | r12 |

Run r12 ran on commit 66ffb48. Clock figures are from the project's clock
report on its final database with extracted parasitics. Figures that rest on the SRAMs'
typical-only view are estimates. `runs/` holds the table of runs and a
record of each.

Known weaknesses: in the testbench, the `resets` and `ahb` runs fill the AHB
master's transfer list outside its bus lock, which is safe only because no
other process uses the bus then.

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
incremental routes on the routed database), `finish`, `gds`, `handoff`, and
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
