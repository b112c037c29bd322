=====================================
r12: clock trees without a leaf stage
=====================================

The flow ran as ``make signoff`` on a clean checkout of commit 66ffb48 with
eight threads. Synthesis, the floorplan, placement and scan stitching were
not run again: their stamps match run r11's (no input of those stages has
changed since commit 2c8cffb), so their databases were copied from r11's
build and make started at the clock stage. The sign-off command, the clock
report, the own checks and the hand-off then ran on the final database.

.. image:: r12-leafless-trees.png

Cells are coloured by unit as in the earlier records, on r12's final
database.

Commit adb6d8a, which only sets ``HANDOFF_RUN`` to r12, and commit 2bf5be6,
which only changes the specification, followed before the hand-off was
built.

The trees
=========

Commit ac4854e dropped the leaf stage: every clock gate, copied for each
group of up to six flops within 120 um, and every matching cell drive their
flops directly. The first clock stage on r11's placement met the insertion
and skew with margin but put OFS-1 far under plan::

   OFS-1  st_a port 1 clock            slow       2.334     1.000     0.650    -0.350    FAIL
   OFS-1  st_b port 1 clock            slow       2.376     1.000     0.608    -0.392    FAIL

The mean flop had come 0.16 ns earlier, but the early taps still hung behind
the trunk driver, whose 0.97 mm trunk takes 0.46 ns at ss (tap input at
0.780 ns against the drive input at 0.320 ns). The run was stopped in
global routing. Commit 66ffb48 lets the early tap hang on the root mux's own
output, ahead of the trunk driver, and marks the clock nets from there. The
clock stage then picked the mux output for both taps, and the ECO stage
sized them again on the extracted wires (st_a clkbuf_8 and
clkdlybuf4s18_2, +0.042 ns; st_b clkbuf_16 and clkdlybuf4s25_2, +0.050 ns).

The clock report (ss unless noted):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock stage (estimates)
     - Routed, before the ECO stage (extracted)
     - Final (extracted)
     - Limit
   * - core_clk mean and latest flop
     - 3.007, 3.319
     - 3.155, 3.538
     - 3.170, 3.558
     - 3.5
   * - latest SRAM clock pin
     - 3.185
     - 3.395
     - 3.411
     - 3.5
   * - core_clk flop skew, ss and ff
     - 0.540, 0.180
     - 0.629, 0.218
     - 0.638, 0.220
     - 0.7
   * - OFS-1 at ss (plan 1.0)
     - 0.757 to 0.822
     - 0.850 to 1.049
     - 0.945 to 1.018
     - within 0.15
   * - OFS-1 at ff (plan 0.382)
     - 0.349 to 0.374
     - 0.384 to 0.454
     - 0.412 to 0.437
     - within 0.15
   * - tdm_ref latest flop and skew
     - 3.081, 0.348
     - 3.223, 0.402
     - 3.191, 0.389
     - 4.0, 0.6
   * - hclk latest flop
     - 2.404
     - 2.577
     - 2.568
     - none

The core_clk skew is met for the first time (0.638 ns against 0.885 ns in
r11). The latest flop is 0.157 ns earlier than r11's, but still 0.058 ns
over the cap, so the clock-insertion row stays open. The final figures are
0.24 ns (latest) and 0.10 ns (skew) above the clock-stage estimates, close
to r10's 0.22 and 0.15 ns.

The latest flops hang under gates in the north-east quadrant. On the routed
database the level-3 inputs there arrive at 2.51 to 2.64 ns (late derated)
against 2.40 to 2.44 ns elsewhere, because that quadrant's level-2 net spans
978 um and its last level-3 net 934 um, against 528 to 732 um and 258 to
527 um in the other quadrants. Each bottom node drives 40 gates and
matching cells over a net of 200 to 1,100 um, and the gate copy above the
latest flops (``u_dpll.u_sum_gate.u_gate_copy_3``, an sdlclkp_4 whose clock
pin sees 3.008 ns) takes 0.53 ns to its five flops.

One fix was tried at the clock stage beside the run, on r12's placement:
doubling every node whose loads span more than 600 um, each copy driving
the loads on its side. It raised the stage's own mean flop estimate from
3.063 to 3.447 ns and the spread from 0.536 to 0.732 ns, probably because
each level then drives twice as many clkinv_16 inputs (not measured). It
was dropped.

Routing and the ECO stage
=========================

Global routing left no overflow and core_clk at 0.000 ns (the state-read
latches borrow), hclk at +3.441 ns and tdm_ref at +4.521 ns at ss. Detailed
routing ended with no violation in 34.5 minutes (CI ran beside it). On the
extracted routed database setup was met at ss and hold at +0.061 ns at ff,
with 124 nets over the antenna rule::

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      124     0.000       64     0.061        0
   repair                        0      123         -        -         -        -
   antenna_1                     0        9         -        -         -        -
   antenna_2                     0        1         -        -         -        -
   antenna_3                     0        0         -        -         -        -
   final                         0        0     0.000       64     0.088        0
   electrical_1_antenna_1        0        1         -        -         -        -
   electrical_1_antenna_2        0        1         -        -         -        -
   electrical_1_antenna_3        0        0         -        -         -        -
   electrical_1                  0        0     0.000       64     0.088        0

The repair resized 17 cells and added 11 buffers for 45 slew and 1
capacitance misses, swapped pins on one cell for setup (the 64 endpoints
left at 0.000 ns are the borrowing latches) and added 5 hold buffers. The first two
route sessions stopped on DRT-1231 (reset pins of
``u_cfg_link.cfg_word[220]`` and ``u_tdu.differential[11]``), and the third
routed clean.

The first electrical round found 7 pins over the slew limit and 3 over
capacitance, resized 7 cells and added 3 buffers. Its first session stopped
on DRT-1231 (``u_ahb_regs.hrdata[12]``, ``u_cfg_link.cfg_word[220]``), the
second routed clean in 7.8 minutes. That route left 3 nets over the antenna
rule, as in r11, and the round's antenna rounds (commit 60627b0, run here
for the first time) took them to none with 27, 6 and 6 diodes. The second
electrical round found nothing to repair.

Sign-off
========

The sign-off command ran with the pending list of commit 66ffb48, which
still held r11's antenna row and the clock-skew row. It failed two checks::

   FAIL  antenna      1 of 2 items passed, 439 s
           fail pending/nets: nothing fails under the pending row ces_top:antenna:nets: remove the row
   FAIL  clocks       14 of 16 items passed, 1099 s
           fail slew/func/tt_025C_1v80: 152.04 ps (at most 150), u_ahb_regs.event_seen[19]$_DFF_PN0_/CLK; 6 of 10864 pins over
           fail slew/shift/tt_025C_1v80: 152.04 ps (at most 150), u_ahb_regs.event_seen[19]$_DFF_PN0_/CLK; 6 of 10864 pins over

The antenna check found no net over the rule, so its row is removed. The
six clock pins over the slew limit all hang on ``hclk_free_match_12``, a
clkdlybuf4s18_2. The clock stage chooses the matching cell of each clock's
free flops as the one that brings their mean nearest the gated flops, and
for hclk that was a delay cell (+0.038 ns, against -0.092 ns with
clkbuf_4). Without the leaf stage that cell drives six flops directly, and
the ECO stage's leaf upsizing has no larger delay cell. That breaks the
rule that no flop group hangs on a delay cell. The miss stands in the
pending list, and the next clock stage chooses matching cells from clkbuf_8
and clkbuf_4 only.

With the pending list of this landing (the antenna and clock-skew rows
removed, the clock slew row added), the sign-off command ran again on the
same final database::

   OPEN  clocks       14 of 16 items passed, 1951 s
   SIGNOFF OPEN ces_top (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds that run's figures.

Every other check passes: setup at ss and hold at every corner in both
modes, electrical, DRC (density not checked), LVS, IR drop, the function
checks, crossings and equivalence. Hold is +0.070 ns at worst. Power is
84.63 mW on the ``workload`` run (an estimate, typical SRAM view; 75.76 mW
in r11), and the cells take 632,826 um2 (602,624 um2 in r11), since the
gate copies replace the smaller leaf buffers.

The own checks pass: 16 chains with 10,800 scan flops, the four-state reset
simulation, hold buffers 720 cells and 7,206.9 um2 (1.14% of 632,825.7 um2
of standard cells, against 1,128 cells in r11) and the outline. The clock
report fails on the core_clk insertion only.

The hand-off views were written from this database (``HANDOFF_RUN`` r12),
and the hand-off check fails on one arc::

   FAIL Liberty slow against flat: gem_ready rising_edge rise against core_clk: model 5.693 ns, flat 5.714 ns

The ss model's ``gem_ready`` clock-to-output is 20.7 ps under flat timing,
over the check's 20 ps tolerance (13.8 ps in r11). Output arcs are read by
linear lookup at 10 fF between table points at 6.7 and 24.4 fF. Why this
arc's error grew from r11 has not been looked into. The ff and tt models are within 7.8 and 11.6 ps. The miss is listed in the
integration notes and not yet fixed. The integration notes and the offset
table in ``doc/`` now quote this run.
