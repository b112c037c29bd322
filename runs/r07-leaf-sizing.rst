=====================================================
r07: clock leaves sized on extracted wires, pin diodes
=====================================================

``make signoff`` on a clean checkout of commit f45732e with eight threads.
The build folder of r06 was kept, so every stage up to detailed routing,
whose inputs had not changed, was taken from it by content, and the ECO
stage, the finishing stage, sign-off, the clock report, the own checks and
the hand-off ran again. The tree, the placement and the routes before the
ECO are r06's. The checkout stood outside the project folder, where the
sign-off command finds no lock to compare (``lock`` N/A); ``signoff lock``
in the working copy of the same commit gave LOCK PASS.

.. image:: r07-leaf-sizing.png

Cells are coloured by unit as in the earlier records, on the final database.

What changed
============

- Clock leaves (ECO repair session, commit 0cb41a8). Every leaf buffer that
  drives a clock pin with more than 0.22 ns of slew at ss on the extracted
  wires takes the next size of clkbuf_4, clkbuf_8 and clkbuf_16. It upsized
  120 leaves: 114 from clkbuf_4 to clkbuf_8 and 6 from clkbuf_8 to
  clkbuf_16, the two early leaves among them.
- OFS-1 trim. The tap and trim cells were sized again after that, with one
  slower trim cell (clkdlybuf4s50_2) added to the choices:

  .. code-block:: text

     eco: st_a early tap and trim from sky130_fd_sc_hd__clkbuf_4/sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__buf_12/sky130_fd_sc_hd__clkdlybuf4s50_2, offset error -0.189 to +0.075 ns
     eco: st_b early tap and trim from sky130_fd_sc_hd__clkbuf_8/sky130_fd_sc_hd__clkdlybuf4s25_2 to sky130_fd_sc_hd__buf_12/sky130_fd_sc_hd__clkdlybuf4s50_2, offset error +0.112 to +0.027 ns

- Antenna rounds (commit f45732e). A pin that still breaks the rule on a
  net that already has a diode, which ``repair_antennas`` skips (GRT-0243),
  gets a diode of its own beside its cell, and the net is routed again.

A first run on commit 8432510 took the other way: it removed the diodes of
such nets ahead of each round, so that ``repair_antennas`` would place them
again. In its first round that raised the violations that
``repair_antennas`` counts from about 180 to 272, and the command then
stopped with a segmentation fault in ``RepairAntennas::setDiodeLoc``
(``dbInst::getBBox``), after the ECO's repair and shift sessions and the
repair route. That commit was replaced by f45732e before this run.

The ECO stage
=============

- Repair session: 36 slew and 5 capacitance violations with the 15%
  margin (7 buffers, 25 cells resized) and 47 hold buffers. Recovery from
  ``hresetn`` into ``u_rst_h_core`` read -0.415 ns on the extracted wires
  and -0.056 ns after repair, on estimates for the new nets; sign-off's own
  extraction passes it, as in r06.
- Shift-mode session: 859 hold buffers (875 in r06).
- Two route sessions stopped on DRT-1231 at the same reset pins as in r06,
  on nets that the ECO had not touched; the third routed the repair with no
  violation in 7.7 minutes.
- Antenna rounds:

.. list-table:: ECO antenna rounds, nets over the rule after each route (check_antennas)
   :header-rows: 1

   * - Round
     - Diodes by repair_antennas
     - Diodes at pins (own)
     - Route
     - Nets over the rule
   * - repair route
     - -
     - -
     - 7.7 min, 0 violations
     - 178
   * - 1
     - 784
     - 24
     - 14.4 min, 0 violations
     - 26
   * - 2
     - 60
     - 23
     - 7.6 min, 0 violations
     - 5
   * - 3
     - 13
     - 4
     - 5.6 min, 0 violations
     - 1

The diodes at pins did what they were built for: the clock branch nets
whose diode sat away from the failing leaf input (the kind that stayed in
r05 and r06) were all cleared, four of them in the third round. The one net
left is new. ``net4944``, from an input buffer to ``_56950_/A3``
(a31oi_1), was under the rule in every report up to the second round, and
the third round's routes put it on met5 with a side-area ratio of 5847.66
against 2778.20. The stage had three rounds, so no round was left to
treat it. The stage now has up to five (commit 1efbd68, not yet run). Run
r08, whose ECO differs only in one leaf cell, ended its third round with no
net over the rule.

.. code-block:: text

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      165    -0.415       66     0.068        0
   repair                        0      178         -        -         -        -
   antenna_1                     0       26         -        -         -        -
   antenna_2                     0        5         -        -         -        -
   antenna_3                     0        1         -        -         -        -
   final                         0        1    -0.071       66     0.078        0

As in r06, the failing count includes the 64 state-read latches, which
borrow and show 0.000 ns, and the -0.071 ns is the recovery path of
``u_rst_h_core`` on the ECO stage's extraction.

Sign-off
========

``make signoff`` ran the command with ``--record``. The verdict was SIGNOFF
FAIL with 26 checks passed, DRC (density not checked) and LVS among them.
``antenna`` was open on its row (1 net), and ``clocks`` failed only because
its pending row for the clock-pin slew matched nothing any more: the worst
clock pin is at 141.75 ps at tt, under the 150 ps limit, where r06 had
222.35 ps and 112 pins over. The row came out (commit d35d508).

.. list-table:: Sign-off figures of the final database
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - slack (setup, hold, recovery, removal, both modes, ss, tt, ff)
     - pass, hold +0.057 ns at worst
     - pass (42 of 42), hold +0.059 ns at worst (shift, ff)
   * - clock-pin slew at tt
     - 222.35 ps, 112 pins over 150 ps
     - 141.75 ps, none over
   * - electrical (slew, capacitance, fanout)
     - pass
     - pass (19 of 19)
   * - antenna
     - 1 net (559.89 against 400, met3)
     - 1 net (5847.66 against 2778.20, met5)
   * - cell area
     - 576,915 um2
     - 577,923 um2
   * - wire
     - 3.39 m
     - 3.40 m
   * - power (estimate, typical SRAM view)
     - 73.25 mW
     - 73.32 mW
   * - static IR drop
     - 0.045%
     - 0.045%

``runs/signoff.csv`` holds these figures from the ``--record`` run.

Clock report
============

On the final database with extracted parasitics, at ss (ff in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
     - Limit
   * - core_clk mean flop
     - 3.988
     - 3.999 (1.444)
     -
   * - core_clk earliest and latest flop
     - 3.482, 4.532
     - 3.494, 4.544 (1.259, 1.630)
     - 3.5
   * - core_clk latest SRAM clock pin
     - 4.125
     - 4.136 (1.497)
     - 3.5
   * - core_clk offset pins
     - 2.900 to 2.964
     - 2.943 to 2.968 (1.070 to 1.083)
     - 3.5
   * - core_clk flop skew
     - 1.050
     - 1.050 (0.371)
     - 0.7
   * - tdm_ref latest flop and skew
     - 3.306, 0.361
     - 3.306, 0.370 (1.208, 0.141)
     - 4.0, 0.6
   * - hclk mean flop and skew
     - 2.741, 0.310
     - 2.737, 0.310 (0.999, 0.097)
     -
   * - OFS-1, achieved against plan (1.0 ns at ss, 0.361 ns at ff)
     - +0.024 to +0.088 (+0.024 to +0.044)
     - +0.030 to +0.056 (-0.000 to +0.013)
     - 0.15
   * - ``pts`` read-data capture after the macro pin
     - +0.526 to +0.548 (+0.171 to +0.186)
     - +0.527 to +0.549 (+0.171 to +0.186)
     - 0.5

The larger leaves moved the latest flop by 12 ps. The insertion, the skew
and the ``pts`` capture are r06's tree, and their rows stay as they were.
The ``pts`` step of the ECO stage (commit 95967a1) came after this run;
run r08 has it.

Own checks and hand-off
=======================

The own checks pass on the final netlist and database: scan shift through
all 16 chains (573 to 679 flops), the four-state reset simulation, the
hold-buffer area (1,476 cells, 14,774.2 um2, 2.56% of 577,923.0 um2 of
standard cells, limit 8%) and the outline (1.4001; 46.64% after scan
replacement, 48.07% final). The hold-buffer count equals r06's by
coincidence: the clock and global-routing stages are r06's (570 buffers),
and this ECO added 47 and 859 where r06's added 31 and 875, all of them
dlygate4sd3_1.

The hand-off step of ``make signoff`` wrote every view and its check passed
(HANDOFF CHECK PASS). Each Liberty model agrees with flat timing of the
hand-off netlist within -13.6 ps at ss, -5.5 ps at ff and -7.9 ps at tt
(tolerance 20 ps). The headers of its constraint files and tables name run
r06, the Makefile's default run name at that commit; the figures in them are
this run's. The shift constraints give ``scan_clk`` an insertion of
4.957 ns at ss and 1.792 ns at ff (sign-off figures). With the pending list
of commit d35d508, ``signoff run --only clocks,antenna`` on the same
database gave ``clocks`` PASS (16 of 16) and ``antenna`` OPEN on its row.

Clock tree trials after this run
================================

The tree is four attempts past the insertion cap. The stage delays of r06
showed each clkbuf_16 level above the gates at 0.7 to 0.8 ns at ss with
0.27 to 0.47 pF of load, where a clkinv_16 takes about half a clkbuf_16's
delay at the same load. The clock stage can now build the upper tree of
inverters (commit 6361544; the settings stay on clkbuf_16, and with them the
stage gives a database identical to r06's, checked by comparing the two
files). Trials on r06's placement, with the clock report on placement
estimates at ss:

.. list-table:: core_clk at ss after the clock stage, placement estimates
   :header-rows: 1

   * - Tree
     - Mean flop
     - Latest flop
     - Latest SRAM pin
     - Flop skew
   * - r06: three clkbuf_16 levels, after repair
     - 3.852
     - 4.318
     - 3.914
     - 0.913
   * - four clkinv_16 levels, branch trees on clkbuf_16, after repair
     - 3.410
     - 4.266
     - 3.395
     - 1.177
   * - four clkinv_16 levels, deeper branch levels on clkinv_16, before repair
     - 3.401
     - 4.127
     - 3.398
     - 1.039
   * - the same, each lifted gate at the depth (0, 2 or 4) that brings its
       flops nearest the mean (commit 476c589, six threads), before repair
     - 3.577
     - 4.085
     - 3.640
     - 1.236

The inverters take 0.45 ns off the mean and 0.5 ns off the SRAM pins, and
the OFS-1 taps would then need to be earlier (0.31 to 0.49 ns late against
plan at ss in these trials, before the ECO stage's trim). The latest flops
are those of the lifted gates, above all the configuration gate
``u_cfg_link.u_cfg_gate`` with three branch levels (4.13 ns). In an
inverter tree a gate can only move by two levels, and the measured choice
shows why that fails: the configuration gate's flops are 0.38 ns late at
depth 2 and 0.34 ns early at depth 0. None of the trials meets the cap or
the skew, so the settings stay on buffers. A tree that meets them needs the
lifted gates balanced by finer steps (a trim cell below a lifted gate, or
the large gates split), and fewer stages for the gated flops.
