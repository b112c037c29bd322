# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![ces_top after routing, cells coloured by unit, macros dark](runs/r23-antenna-view.png)

Release 1.2 is the design in this tree: release 1.0 with hysteresis on each
circuit's lock bit (`LOCK_THRESH[31:16]` is the unlock threshold) and five
repairs of the RTL, laid out again from RTL (see `doc/release.rst`). Its
layout is that of run r23 (record `runs/r23-antenna-view.rst`), which
ended in **SIGNOFF PASS** with all 29 checks. The project's clock report, its own checks
(scan shift, reset simulation, hold-buffer area, outline) and the hand-off
check passed in the same make.

Runs r21 and r22 had laid out the same RTL and ended in SIGNOFF PASS (records
`runs/r21-release.rst` and `runs/r22-rebuild.rst`), but their GDS breaks the
antenna rule on nets that the antenna checks passed. The kit's cell LEF
gives the antenna diode a gate area, and check_antennas divides a net's
metal by it too, so each diode that repair added hid part of the net's
ratio. By a copy of the LEF without that gate area, check_antennas finds 73
nets over the rule on r22's final database. The flow now reads that copy
(`scripts/cell_views.sh`), and so do the databases that the sign-off command
judges. Run r23 built release 1.2 with it from an empty build folder.

Release 1.0 is signed off. It is the design and flow of commit ce6bb38, and
commit 7a91daa (tag `v1.0`) rebuilds it: run r16 signed it off, and runs r17
and r19 rebuilt it with equal databases. Release 1.1, the lock hysteresis as
a functional ECO on release 1.0's final database, was not signed off (one goal
of its own missed in run r19). Its patches and scripts stay in
`eco/lock_hysteresis/` and `flow/ces_top_lock_hysteresis/`, outside the build
and CI, and run at commit 4ef648d (`make eco-lock-hysteresis` and `make
signoff` there).

## Targets and results

Release 1.2 figures are from run r23 (record `runs/r23-antenna-view.rst`,
which also gives those of r21 and r22), release 1.0 figures from
runs r17 and r19 (equal databases, and equal to r16's figures).

| Target | Specification | Release 1.0 (r17, r19) | Release 1.2 (r23) |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 (bench `workload`) | 1000 (bench `workload`) |
| Setup, registers (sign-off timing report) | met at ss, tt, ff in func and shift | worst core_clk register 0.020 ns at ss (clock-gating check at `u_tdu.u_push_icg`), hclk 3.942, tdm_ref 5.524; shift (scan_clk) 14.006; every corner in `runs/r17-rebuild.rst` | worst core_clk register 0.196 ns at ss (`u_dpll.integrator_sum[29]`), hclk 5.532, tdm_ref 5.667; shift (scan_clk) 13.945; every corner in `runs/r23-antenna-view.rst` |
| Setup, ports | met | core_clk 3.456 ns (`gem_ready`), hclk 6.775, tdm_ref 9.146 at ss | core_clk 4.264 ns (`gem_ready`), hclk 5.903, tdm_ref 9.191 at ss |
| Half-cycle state read (OFS-1) | met with OFS-1 | latch borrow up to 0.967 ns, read slack 0.155 ns at ss (estimate, typical SRAM view) | latch borrow up to 0.987 ns, read slack 0.196 ns at ss (estimate, typical SRAM view) |
| Hold at ss, tt and ff | met in both modes | func +0.295/+0.186/+0.087 ns, shift +0.271/+0.088/+0.059 ns | func +0.411/+0.189/+0.090 ns, shift +0.279/+0.097/+0.090 ns |
| Recovery and removal | met | met | met |
| core_clk insertion | 3.5 ns at most | latest flop 3.477 ns, SRAM pin 3.243 ns, mean 3.209 ns at ss | latest flop 3.408 ns, SRAM pin 3.141 ns, mean 3.151 ns at ss |
| core_clk skew | 0.7 ns | 0.652 ns at ss, 0.228 ns at ff | 0.643 ns at ss, 0.223 ns at ff |
| Scheduled offsets | within 0.15 ns of plan | OFS-1 within 0.093 ns at ss, 0.077 ns at ff | OFS-1 within 0.055 ns at ss, 0.067 ns at ff |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | 3.257 ns, 0.284 ns at ss | 3.198 ns, 0.238 ns at ss |
| hclk insertion (no limit) | reported | latest 2.497 ns, skew 0.226 ns at ss | latest 2.337 ns, skew 0.199 ns at ss |
| Clock slew (sign-off) | 150 ps at tt | met, 141.3 ps worst | met, 145.4 ps worst (`st_b.hold[0].u_latch/GATE_N`) |
| Slew and capacitance (sign-off) | Liberty and SDC limits | met | met (worst SRAM address pin 1.449 ns against 1.5 ns at ss) |
| Hold buffers | under 8% of cell area | 1,413 cells, 2.22% | 1,457 cells, 2.26% |
| Outline | 1.4:1 at 46%, die at most 4,965,000 um2 | 46.82% at the floorplan, 49.27% final | 46.81% at the floorplan, 49.46% final |
| Static IR drop | 3% per rail | 0.812 mV (estimate) | 0.812 mV (estimate) |
| Antennas | none | met by the kit's cell LEF; not judged with the diode's gate area left out | met, with the diode's gate area left out (r22's layout: 73 nets over by that view) |
| DRC and LVS | clean | DRC passes (density not checked), LVS passes | DRC passes (density not checked), LVS passes |
| Power | reported | 82.58 mW (estimate) | 83.20 mW (estimate) |
| Cells and wire | reported | 636,297 um2, 3.572 m | 645,432 um2, 3.632 m |
| Coverage | 90% of lines and branches | 98.84% / 98.47% | 98.93% / 98.46% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Scan chains | one domain a chain | 16 chains, 10,800 flops, longest 786 | 16 chains, 10,882 flops, longest 787; scan shift passes |
| Hand-off check (own) | Liberty models against flat timing | passes (+9.5, +5.2 and +5.7 ps at ss, ff and tt) | passes (+6.6, -5.3 and +7.9 ps) |

Clock figures are from the project's clock report on each final database
with extracted parasitics. Figures that rest on the SRAMs' typical-only view
are estimates. `runs/` holds the table of runs and a record of each.

Known weaknesses:

- The testbench's 12 runs take 49 to 61 s in all (by the sign-off
  command's note, depending on the machine's load), over the plan's 40 s. The
  `errors` run carries the restart sweep at a word launch and the slip sweep
  across a head read (2.5 ms of simulated time), and the sign-off command
  notes that gatesim and mutants run slower for it.
- The restart test (run `errors`) meets the failing window of release 1.0
  only at about 8% of clock phases, so it needs its 56 aimed restarts to hit
  it; a change of latency in the configuration path could move the window
  off the tried phases. A word that the core serves in the last cycles
  before a disable, or as a tributary reset asserts, can reach the tributary
  after its disable and is dropped, though counted as served.
- The ring-flush test never puts the flush exactly one cycle after the play
  report (its timing steps from one cycle before to two after). The model
  cannot judge a `TEQD` or `TOD_NS` transfer near a frame sync, so the bench
  judges those reads itself.
- The crossing benches split reset arrivals by whole clock edges. A clear
  that lands inside one flop's setup window, and metastability, are not
  modelled. A core read whose reply reaches hclk before the synchronized
  core-reset status ends OKAY with the register's value (as the interface
  says). The RTL-level check of a core read meeting a core reset in run
  `resets` passes on release 1.0's RTL as well.
- `hresetn` must span two rising hclk edges to clear the configuration, at
  power-up too, and a configuration write in a core reset can take one wait
  state (design review rows F-2 and F-3).
- `FILL[c]` can keep a value after its circuit is disabled, when a fragment
  commits in the circuit's last enabled cycle while a word request of the
  circuit is served (stated in the interface). The model makes a slip and
  filler for a control word with `gem_eof` and a valid length, where the
  RTL drops it at once; no run reaches that case. The model also reads the
  AIS register loosely for a circuit that is ready to play in the last word
  periods before a core reset.
- In the testbench, the `resets` and `ahb` runs fill the AHB master's
  transfer list outside its bus lock, which is safe only because no other
  process uses the bus then.
- The worst clock pin at tt is 145.4 ps against 150 ps, on an OFS-1 latch
  of `st_b`, and the worst SRAM address pin 1.449 ns against 1.5 ns at ss
  (run r23).
- The antenna checks give each SRAM input the gate area of 0.06 um2 that
  the flow's copy of its LEF states, and see neither the macro's own gates
  nor the metal inside it. No check of the project's measures antennas on
  the GDS. After detailed routing only diodes repair the rule: run r23
  carries 4,074 of them (r22 2,109) on 547 nets, 58 of those nets with 20
  or more and one with 77, and its ECO reached no net over the rule only
  in its second electrical round. One pin, `hclk_scan_leg_1/A`, passes with
  a met4 ratio of 13,422 against 16,913, a limit that check_antennas draws
  by extending the LEF's last point (11,600 at 22.5 um2 of diffusion) along
  its line. Where the rule stops rising at that point, this pin is over it.
- Most hold buffers serve shift mode on clock crossings that are one-clock
  paths only in test mode, as classified for release 1.0 in record r16. On
  run r21's database `scripts/hold_classes.tcl` stops at a buffer chain that
  ends on an antenna diode (`no path to or through ANTENNA_2039/DIODE`), so
  its 1,469 buffers are not classified by a committed script.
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
built from that RTL. Release 1.2 changes the RTL again (the lock hysteresis and the
repairs), and with the same core its starting utilization is 46.81% (run
r21).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) beside the flow through global placement and scan
stitching and the gate-level crossing benches (`make crossing-sim`), then the
project's floorplan check and the early sign-off on the placed database.
A dry run on a clean clone with an empty HOME took 13.5 minutes on this
machine (5 passed, 0 failed, commit 58d1796); one on 6ffdfa7, beside the
sign-off command of run r23, took 15.1 minutes.

`make crossing-sim` synthesizes `ahb_regs`, `cfg_link`, `trib_link` and
`nco_serializer` alone with the project's synthesis script and simulates them
in Icarus with the kit's cell models, with every sink of a reset view of
another domain given its own arrival, so that a reset reaches the flops one
clock edge apart. It covers a core reset during a core read, `hresetn`
during and around a configuration transfer and at both toggle parities,
short `hresetn` pulses, and tributary and core resets against word requests.
RTL simulation cannot show these faults, because it asserts a reset view at
every sink at once.

`make signoff` rebuilds from a clean checkout to the GDS, then runs the
sign-off command on the final database, the clock report, the project's own
checks (`make own-checks`: scan shift through every chain on the final
netlist, the four-state reset simulation in Icarus, the hold-buffer area and
the outline) and the hand-off views with their check (`make handoff`). Run r22
took 1 h 28 min to the GDS with eight threads on this machine, and 39
minutes more for the sign-off command, clock report, own checks and hand-off
views (2 h 7 min in all). Run r21, which shared the machine with a CI dry
run, took 1 h 55 min to the GDS, and release 1.0's run r19 2 h 4 min in all.
Run r23, beside trial runs for most of its time, took 3 h 6 min to the GDS,
2 h 11 min of it in the ECO stage, whose antenna rounds route again.
It runs outside CI. Stage targets: `synth`, `floorplan`,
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
| `model/`, `tb/` | reference model, self-checking testbench, and the gate-level crossing benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: shared procedures, stage scripts, `flow/ces_top/` settings; `flow/ces_top_lock_hysteresis/` belongs to the release 1.1 ECO (commit 4ef648d) |
| `eco/lock_hysteresis/` | release 1.1, run at commit 4ef648d: RTL, model and testbench patches, the design file and sign-off configuration of the patched copy, the new logic alone, and the ECO's scripts |
| `scripts/` | floorplan and flow checks, clock report, own sign-off checks, crossing benches' runner, hand-off checks and tables, hold-buffer classes (`hold_classes.tcl`), setup margin from a sign-off run (`setup_margin.py`), hand-off reference pins (`reference_pins.tcl`), GDS and SPEF digests without time stamps (`layout_digest.py`), wire correlation, GDS stream, timing summary, layout picture |
| `signoff/` | sign-off configuration, its shared part, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, offset table, release note |
| `runs/` | run table and records |
