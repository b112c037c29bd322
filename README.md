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

Release 1.0 is **signed off** (see `doc/release.rst`). Run r16, `make
signoff` on a clean checkout of commit ce6bb38 from an empty build folder
with eight threads, ended in SIGNOFF PASS with all 29 checks of the sign-off
command, and the project's clock report, its own checks (scan shift, reset
simulation, hold-buffer area, outline) and the hand-off check passed. Run
r17 rebuilt it on a new machine from a clean clone of the tag with the same
figures (record r17), and run r19 rebuilt it again with every database equal
to r17's (record r19).

Release 1.1 adds hysteresis to each circuit's lock bit (`LOCK_THRESH[31:16]`
is the unlock threshold), built as a functional ECO on release 1.0's final
database from the patches in `eco/lock_hysteresis/`. It is **not signed off
yet**. Run r19, `make signoff` on a clean clone from an empty build folder,
rebuilt release 1.0 with every database equal to r17's and built the ECO on
it in the same make (record r19). The ECO's sign-off on
`signoff/ces_top_lock_hysteresis.toml` passed 27 checks, among them `equiv`
and `rtl` on the ECO netlist, `frozen`, slack at every corner in both modes,
DRC, LVS and antennas; the clock report, the own checks and the hand-off
check pass on the ECO database. It failed one goal of its own, 1,008 nets
rerouted against 1,000 (listed in `signoff/pending`). `electrical` and
`clocks` failed only on the pending rows of r18, which had nothing left
under them: no pin is over a slew or capacitance limit, and no clock pin over
150 ps. A first attempt at the goal, run r20,
left the count at 1,005 and put three clock pins of the new engine flops
over the clock-slew limit, and was taken back (record r19).

## Targets and results

Release 1.0 figures are from runs r17 and r19 (equal databases, and equal to
r16's figures), release 1.1 figures from run r19 (`make signoff` on commit
9aa17a7's files; record `runs/r19-release-run.rst`).

| Target | Specification | Release 1.0 (r17, r19) | Release 1.1 ECO (r19) |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 (bench `workload`) | 1000 |
| Setup, registers (sign-off timing report) | met at ss, tt, ff in func and shift | worst core_clk register 0.020 ns at ss (clock-gating check at `u_tdu.u_push_icg`), hclk 3.942, tdm_ref 5.524; shift (scan_clk) 14.006; every corner in `runs/r17-rebuild.rst` | core_clk 0.154 ns at ss (`u_dpll.integrator_sum[26]`; the gating check has a setup buffer), hclk 3.944, tdm_ref 5.505; shift 14.005; table in `runs/r19-release-run.rst` |
| Setup, ports | met | core_clk 3.456 ns (`gem_ready`), hclk 6.775, tdm_ref 9.146 at ss | core_clk 3.458, hclk 6.776, tdm_ref 9.132 |
| Half-cycle state read (OFS-1) | met with OFS-1 | latch borrow up to 0.967 ns, read slack 0.155 ns at ss (estimate, typical SRAM view) | borrow up to 0.967 ns, read slack 0.154 ns (estimate) |
| Hold at ss, tt and ff | met in both modes | func +0.295/+0.186/+0.087 ns, shift +0.271/+0.088/+0.059 ns | func +0.321/+0.191/+0.093 ns, shift +0.257/+0.103/+0.059 ns |
| Recovery and removal | met | met | met |
| core_clk insertion | 3.5 ns at most | latest flop 3.477 ns, SRAM pin 3.243 ns, mean 3.209 ns at ss | latest flop 3.476 ns, SRAM pin 3.247 ns, mean 3.211 ns; new flops 3.226 to 3.279 ns |
| core_clk skew | 0.7 ns | 0.652 ns at ss, 0.228 ns at ff | 0.651 ns, 0.227 ns |
| Scheduled offsets | within 0.15 ns of plan | OFS-1 within 0.093 ns at ss, 0.077 ns at ff | within 0.095 ns at ss, 0.078 ns at ff |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | 3.257 ns, 0.284 ns at ss | 3.257 ns, 0.275 ns |
| hclk insertion (no limit) | reported | latest 2.497 ns, skew 0.226 ns at ss | latest 2.537 ns, skew 0.228 ns |
| Clock slew (sign-off) | 150 ps at tt | met, 141.3 ps worst | met, 148.3 ps worst (`u_dpll.unlock_next`, on the new matching cell) |
| Slew and capacitance (sign-off) | Liberty and SDC limits | met | met |
| ECO netlist | new logic alone | - | 282 logic cells (35 flops) and 9 clock cells; `equiv` and `rtl` pass |
| ECO changes (sign-off `frozen`) | goals of `signoff/ces_top_lock_hysteresis.toml` | - | 338 cells added (1,589 allowed), 0 removed, moved or resized; **missed**: 1,008 nets rerouted (1,000 allowed); ports, pins, pin order, outline and placement kept |
| Hold buffers | under 8% of cell area | 1,413 cells, 2.22% | 1,429 cells, 2.22% (own check passes) |
| Outline | 1.4:1 at 46%, die at most 4,965,000 um2 | 46.82% at the floorplan, 49.27% final | same die, 49.34% final (own check passes) |
| Static IR drop | 3% per rail | 0.812 mV (estimate) | 0.812 mV (estimate) |
| Antennas | none | met | met (89 diodes added, none on a clock net) |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | same |
| Power | reported | 82.58 mW (estimate) | 82.67 mW (estimate) |
| Cells and wire | reported | 636,297 um2, 3.572 m | 639,526 um2, 3.637 m |
| Coverage | 90% of lines and branches | 98.84% / 98.47% | 98.85% / 98.48% (patched copy) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 29 of 30, 19 of 20, drawn from the four patched modules |
| Scan chains | one domain a chain | 16 chains, 10,800 flops, longest 786 | chain 11 647 to 666, chain 12 614 to 630, 10,835 flops; scan shift passes |

Clock figures are from the project's clock report on each final database
with extracted parasitics. Figures that rest on the SRAMs' typical-only view
are estimates. `runs/` holds the table of runs and a record of each.

Known weaknesses:

- In the testbench, the `resets` and `ahb` runs fill the AHB master's
  transfer list outside its bus lock, which is safe only because no other
  process uses the bus then. The 1.0 `resets` run's access "in the first
  cycle after hresetn" takes its address phase at the third hclk edge.
- The latest core_clk flop is 23 ps inside the 3.5 ns cap in both releases.
  The ECO stage sized `st_a`'s early tap up to clkbuf_16 for its offset, and
  that tap shares the root mux output with the trunk (record r15).
- The worst core_clk register setup slack at ss is 20 ps in release 1.0, at
  the clock-gating check of `u_tdu.u_push_icg` from
  `u_cfg_link.enable_applied[15]`; the sign-off figure shows 0.0 because the
  OFS-1 latches borrow to zero slack. New wires beside that path add
  coupling to its launch clock net, so the ECO puts a buffer at
  `enable_applied[15]` (worst 154 ps in r19).
- The ECO shift-mode hold repair of release 1.0 adds 1,279 buffers, twice
  r12's 596, on clock crossings that are one-clock paths only in test mode.
- DRC did not check density, and the SRAM macros are checked as the kit's
  black boxes in DRC and LVS.
- Release 1.1: the mutants are drawn from the four patched modules only; two
  survive (`lock_high_zero` stuck at 1, reachable only in differential mode,
  and an `arriving_count` inversion that is probably equivalent). Run
  `lock_word` catches a mixed threshold word statistically.
- Release 1.1: the ECO's route and repair rounds reroute 567 start nets
  beside its 460 new and rewired ones (1,008 rerouted by the sign-off count
  in r19, goal 1,000), 14 clock nets among them, and the worst clock pin at tt is 148.3 ps against 150 ps, on the
  matching cell that legalization put 55 um from its place. Run r20, with
  other routes, put those three pins at 156.1 ps.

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
coverage, mutants) of release 1.0 and of the release 1.1 patched copy
(`signoff/ces_top_lock_hysteresis.toml`) beside the flow through global
placement and scan stitching, then the project's floorplan check and the
early sign-off on that database. A dry run on a clean clone with an empty
HOME took 8.4 minutes on this machine (5 passed, 0 failed, commit a67950b,
with the hand-off views of run r20 beside it; 11.6 and 11.9 minutes on
397c741 and 9aa17a7 beside ECO runs); release 1.0's two dry runs on the
previous machine took 19.0 and 20.0 minutes.

`make signoff` rebuilds from a clean checkout to the GDS, then runs the
sign-off command on the final database, the clock report, the project's own
checks (`make own-checks`: scan shift through every chain on the final
netlist, the four-state reset simulation in Icarus, the hold-buffer area and
the outline) and the hand-off views with their check (`make handoff`), and
then the same for the release 1.1 ECO. Release 1.0's part took 2 h 4 min
with eight threads on this machine (run r19, from an empty build folder; r17
took 2 h 13 min) and 4 h 3 min on the previous one (r16); the ECO's part
took about 1 h 15 min for its steps and 26 min for its sign-off in r19. It
runs outside CI. Stage targets: `synth`, `floorplan`,
`global_place`, `scan`, `place`, `cts`, `global_route`, `detail_route`,
`eco` (repair on extracted parasitics, shift-mode hold, antenna diodes and
incremental routes on the routed database, then rounds that repair what each
new extraction shows over a slew or capacitance limit, short of setup or
hold, or off an offset's plan), `finish`, `gds`, `handoff`, and
`picture`, `clock-report`, `check-floorplan`, `correlation` (global-route
estimate against extraction). A stage reruns only when the content of its
inputs changes. Build results go to `build/`.

Release 1.1 is built on release 1.0's final database by `make
eco-lock-hysteresis` (folder `build/ces_top_lock_hysteresis`): the patched
copy of the released tree (`make eco-tree`), its full synthesis, which the
sign-off proves the ECO netlist against, the new logic synthesized alone,
its insertion with repair and legalization, shift-mode hold, routes of the
changed nets with antenna repair, repair rounds on each new extraction, fill,
GDS, the ECO's cell report and its layout picture. Each step saves its
database and reruns only when the content of its inputs changes. `make
signoff` ends with `make eco-lock-hysteresis-signoff`: the sign-off command
on `signoff/ces_top_lock_hysteresis.toml`, the clock report, the own checks
and the hand-off views of the ECO database.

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
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/lock_hysteresis/` | release 1.1: RTL, model and testbench patches, the design file of the patched copy, the new logic alone, and the ECO's scripts |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: shared procedures, stage scripts, `flow/ces_top/` settings, `flow/ces_top_lock_hysteresis/` the ECO's build folder and hold margin |
| `scripts/` | floorplan and flow checks, clock report, own sign-off checks, hand-off checks and tables, hold-buffer classes (`hold_classes.tcl`), setup margin from a sign-off run (`setup_margin.py`), hand-off reference pins (`reference_pins.tcl`), GDS and SPEF digests without time stamps (`layout_digest.py`), wire correlation, GDS stream, timing summary, layout picture |
| `signoff/` | sign-off configurations of release 1.0 and 1.1, their shared part, the ECO's frozen table (generated) and the specification's limits |
| `doc/` | specification, interface, design review, integration notes, offset table, release note |
| `runs/` | run table and records |
