=====================================================
r21: release 1.2, laid out from RTL
=====================================================

``make signoff HANDOFF_RUN=r21`` on a clean clone of commit 78b28d0 from an
empty build folder, with eight threads. The placement stage stopped (see
below), and the clone was moved to commit 15d7d36, which changes only
``flow/place.tcl``, and the same make resumed from placement in the same
build folder. Synthesis, floorplan, global placement and scan stitching were
not run again, because their inputs are the same in both commits. The
picture is the final database.

.. image:: r21-release.png

What changed against release 1.0
================================

The RTL holds the lock hysteresis of release 1.1 (folded in by commit
0ebe78f) and five repairs. Each repair has a test that failed before it and
passes after it:

============================================  =====================================  ==============================================================
Defect                                        Test                                   Before the repair
============================================  =====================================  ==============================================================
EqD load at or after a frame sync torn        bench run ``ahb``: EqD loads at -1     14 errors, e.g. ``TOD_NOW 35670cb0 after a ToD load, not
(``tdu``)                                     to +4 cycles, TEQD and TOD_NS           30000000 or 356709ab plus whole cycles``
                                              transfers near the sync
Ring flush after a head read loses the        bench run ``errors``: overrunning       ``SAT_COUNT from 0 to 1`` in 8 trials (4 after)
sample (``tdu``)                              fragments across a head read
Restart drops its first flagged word          bench run ``errors``: 56 restarts       ``80 restarts, 3 without a frame pulse on the first bit``
(``trib_link``)                               aimed at a word launch
Core reset during a core read hangs the       ``make crossing-sim`` (gate level,      ``hreadyout low for 200 cycles``, ``OKAY with 0xce510001``
bus (``ahb_regs``)                            split reset arrival)
``hresetn`` makes the core take a             ``make crossing-sim``                   ``core took a configuration that was never sent``; 407 of
half-cleared configuration (``ahb_regs``,                                             1,994 trials failed on the RTL of 0ebe78f
``cfg_link``)
Same cause in the tributary crossing          ``make crossing-sim``                   40 of 768 trials, e.g. ``tributary 1 played word 8694 after
(``trib_link``, ``jbuf``,                                                             word 8694``
``nco_serializer``)
============================================  =====================================  ==============================================================

The table lists the benches as they ran at each repair's commit. The
tributary crossing had the same cause as the host crossing (a reset view, or
a flop that it clears, sampled as data by another clock) and was mended with
it. The first fix of the ``hresetn`` case, a 463-bit transfer copy, would
have taken the starting utilization over 47%, so the configuration registers
are instead cleared synchronously two hclk edges after ``hresetn`` falls
(commit d3733e2, with the bench's short-pulse trials). Run r21a had shown
that the flow of release 1.0 builds the changed RTL, with one pin over a
slew limit that commit 10e9bf1 fixes.

Run
===

The placement stage stopped on the hresetn synchronizer's gate copy::

    Error: place.tcl, 72 hresetn reaches the gate _49674_ through no single cell

With ``hresetn`` now also sampled as data in hclk, synthesis gates the AHB
reset with an ``or2`` straight from the pin, where the placement script had
looked for an inverter ahead of the gate. Commit 15d7d36 copies the gate
alone in that case, and placement went on::

    u_rst_h_core: u_rst_h_core.meta$_DFF_PN0_ u_rst_h_core.sync$_DFF_PN0_ behind hresetn_core_sync_gate

Stage times from the start: scan stitching 9 min, placement 17 min (after
the stop), clock tree 27, global route 31 (no overflow), detailed route
1 h 2 min, the ECO stage 1 h 53 min and the GDS 1 h 55 min. The ECO route
stopped twice on DRT-1231 at flop reset pins and routed in its third
session. Electrical round 1 started from 33 pins over a slew limit and left
2; round 2 sized one driver up (``wire11305``, ``buf_2`` to ``buf_4``, at
``st_a``'s ``din0[5]``) and left none::

    eco: slew at st_a.u_sram/din0[5], driver wire11305 from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
    eco: after electrical round 2, 0 pins over the slew limit and 0 over the capacitance limit, setup 0.000 ns at ss, hold 0.091 ns at ff

The sign-off command in the make failed one check::

    FAIL  crossings    7 of 8 items passed, 84 s
            fail unlisted/func: 161 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_ahb_regs.u_rd_ack_sync.sync (hclk).
    SIGNOFF FAIL ces_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

The configuration had listed the two hclk flops of the configuration clear
under ``hresetn``'s reset crossing, and the command then took ``hresetn`` as
asynchronous in hclk. They sample it as a timed north input, as every hclk
use of ``hresetn`` is timed. Commit 3d85016 takes them out of that entry.
The make's own checks, clock report and hand-off ran on as usual. The
sign-off command was then run again, with ``--record``, on the same final
database from a clone of 3d85016, whose testbench also holds the check that
kills the one surviving mutant of the make's run (``event_seen`` never
reset; the make's run had 29 of 30) and the model's reading of the AIS
register before a core reset::

    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS ces_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 22 checks passed as well. Mutants caught 30 of 30, and 20 of 20 in
control. ``runs/signoff.csv`` holds this run's figures (``--record``).

Results
=======

======================================  ==========================  ==========================  ==========================
Figure                                  Release 1.0 (r17, r19)      r21a                        r21 (release 1.2)
======================================  ==========================  ==========================  ==========================
Worst core_clk register setup, ss       0.020 ns                    0.175 ns                    0.133 ns (``u_dpll.integrator_sum[26]``)
hclk, tdm_ref register setup, ss        3.942, 5.524 ns             3.990, 5.698 ns             5.756, 5.644 ns
Half-cycle read slack, OFS-1 borrow     0.155, 0.967 ns             0.191, 0.970 ns             0.133, 0.989 ns (estimates)
Hold func ss / tt / ff                  +0.295 / +0.186 / +0.087    +0.454 / +0.161 / +0.075    +0.406 / +0.190 / +0.091
Hold shift ss / tt / ff                 +0.271 / +0.088 / +0.059    +0.282 / +0.093 / +0.053    +0.285 / +0.099 / +0.086
Latest core_clk flop, SRAM pin, ss      3.477, 3.243 ns             3.410, 3.149 ns             3.395, 3.124 ns
core_clk mean flop, skew ss / ff        3.209, 0.652 / 0.228 ns     3.132, 0.658 / 0.226 ns     3.142, 0.641 / 0.218 ns
OFS-1 error at ss, ff                   within 0.093, 0.077 ns      within 0.049, 0.042 ns      within 0.058, 0.050 ns
tdm_ref latest flop, skew, ss           3.257, 0.284 ns             3.147, 0.323 ns             3.197, 0.230 ns
Clock slew, tt                          141.3 ps                    144.0 ps                    148.3 ps
Hold buffers                            1,413 cells, 2.22%          1,065 cells, 1.67%          1,469 cells, 2.30%
Utilization at floorplan, final         46.82%, 49.27%              46.85%, 49.29%              46.81%, 49.36%
Scan flops, longest chain               10,800, 786                 10,835, not read            10,882, 787
Cells, wire                             636,297 um2, 3.572 m        637,307 um2, 3.604 m        640,518 um2, 3.628 m
Power, IR drop (estimates)              82.58 mW, 0.812 mV          82.80 mW, 0.812 mV          83.17 mW, 0.812 mV
Coverage lines / branches               98.84% / 98.47%             98.85% / 98.48%             98.93% / 98.46%
Hand-off check ss / ff / tt             +9.5 / +5.2 / +5.7 ps       +6.7 / +5.0 / -7.2 ps       +6.1 / +4.9 / +5.8 ps
======================================  ==========================  ==========================  ==========================

The clock figures are from the project's clock report on the final database
with extracted parasitics, the setup figures from ``scripts/setup_margin.py``
on the sign-off timing reports. Own checks::

    chains: 16, 10882 flops on them, 10882 scan flops in the database
    hold buffers: 1469 cells, 14704.1 um2, standard cells 640518.1 um2, 2.30% against 8%
    after scan replacement: utilization 46.81% (cells 516569, taps 50594, macros 1710292 of 4865341 um2 core)
    final: utilization 49.36% (cells 640518, taps 50594, macros 1710292 of 4865341 um2 core)
    OWN CHECKS PASS
    HANDOFF CHECK PASS

Not checked: DRC density, and the inside of the SRAM macros in DRC and LVS
(the kit's black boxes). Power, IR drop and the paths through the macros
rest on their typical-only view and are estimates.

