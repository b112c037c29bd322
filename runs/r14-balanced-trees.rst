==============================================
r14: clock trees cut into halves of equal load
==============================================

The flow ran as ``make signoff`` on a clean checkout of commit 620bda6 with
eight threads. The databases up to placement were copied from r13's build,
whose stamps match. To show that such copies stand for a rebuild, the same
commit was also built from an empty build folder up to placement beside the
run: ``1_synth.v``, ``2_floorplan.odb``, ``3_1_global_place.odb``,
``3_2_scan.odb`` and ``3_place.odb`` came out byte for byte the same
(same MD5 sums). Make started at the clock stage.

Three commits were fast-forwarded into the checkout while detailed routing
ran, before any stage that reads them: ebdf54a (the electrical rounds also
repair setup and hold, from r13's miss), e0ce28a (``HANDOFF_RUN`` r14) and
e346767 (the pending list without the clock slew row). The ECO stage and
everything after it therefore ran on e346767, whose flow inputs up to
detailed routing equal 620bda6's.

A ``pkill`` aimed at r13's sign-off command also ended this run's make
during detailed routing. The router itself ran on to its end and wrote
``5_2_route.odb``. The steps of ``make signoff`` then ran from a short
script in the same order, except that the clock report, the own checks and
the hand-off ran beside the sign-off command instead of after it.

.. image:: r14-balanced-trees.png

The trees
=========

Commit 620bda6 places each cut of the tree levels so that both halves carry
about the same clock load: 23 um of wire for each sink pin, a Steiner
estimate of 0.7 sqrt(n A) for the wire among n sinks over an area A, and the
half's width plus height. In r12 and r13, halves of equal count gave the
sparse north-east part of the die a level-2 net of 978 um and a level-3 net
of 934 um, and its flops came about 0.2 ns after the rest. Two other
changes were tried at the clock stage on the same placement first and
dropped:

- the top level split into two inverters, one for each half of the die,
  both on the trunk: the stage's own mean flop estimate rose from 3.063 to
  3.265 ns, because the trunk then has to reach both halves;
- a lower weight for the sink pins (11.5 um): mean 3.102 ns and spread
  0.539 ns, against 3.081 and 0.505 ns at 23 um.

At the clock stage, with the new cuts, the bottom nodes of the north-east
part drive 20 to 34 gates and matching cells instead of 40, and their nets
span 421 to 548 um instead of 451 to 948 um.

.. list-table::
   :header-rows: 1

   * - Figure (ss unless noted)
     - Clock stage (estimates)
     - Routed, before the ECO stage (extracted)
     - Final (extracted)
     - r13 final
     - Limit
   * - core_clk mean and latest flop
     - 3.033, 3.207
     - 3.121, 3.377
     - 3.166, 3.434
     - 3.155, 3.543
     - 3.5
   * - latest SRAM clock pin
     - 2.990
     - 3.145
     - 3.199
     - 3.398
     - 3.5
   * - core_clk flop skew, ss and ff
     - 0.505, 0.177
     - 0.644, 0.225
     - 0.652, 0.228
     - 0.640, 0.223
     - 0.7
   * - OFS-1 st_a at ss (plan 1.0)
     - 0.838 to 0.849
     - 0.942 to 0.955
     - 0.828 to 0.840
     - 1.032 to 1.044
     - within 0.15
   * - OFS-1 st_b at ss (plan 1.0)
     - 0.783 to 0.794
     - 0.814 to 0.826
     - 1.058 to 1.070
     - 0.936 to 0.951
     - within 0.15
   * - OFS-1 at ff (plan 0.38)
     - 0.360 to 0.384
     - 0.368 to 0.411
     - 0.381 to 0.447
     - 0.405 to 0.448
     - within 0.15
   * - tdm_ref latest flop and skew
     - 2.984, 0.244
     - 3.263, 0.286
     - 3.257, 0.284
     - 3.200, 0.400
     - 4.0, 0.6
   * - hclk earliest and latest flop
     - 2.164, 2.359
     - 2.294, 2.522
     - 2.271, 2.497
     - 2.294, 2.572
     - none

The latest core_clk flop is under the cap for the first time, 66 ps inside
it, and the latest SRAM clock pin moves 0.2 ns earlier. The final figures
are 0.23 ns (latest) and 0.15 ns (skew) above the clock-stage estimates, as
in r12. The clock stage chose clkbuf_4 as the matching cell of all three
clocks. The OFS-1 offsets at the clock stage are set again by the ECO
stage.

Routing and the ECO stage
=========================

Global routing left no overflow, with core_clk at 0.000 ns, hclk at
+3.270 ns and tdm_ref at +4.600 ns at ss. Detailed routing ended with no
violation in 44.4 minutes.

::

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      116    -0.078       70     0.051        0
   repair                        0      121         -        -         -        -
   antenna_1                     0       11         -        -         -        -
   antenna_2                     0        2         -        -         -        -
   antenna_3                     0        1         -        -         -        -
   antenna_4                     0        0         -        -         -        -
   final                         0        0     0.000       64     0.088        0
   electrical_1                  0        0     0.000       64     0.089        0

The repair found 51 slew and 3 capacitance misses (22 cells resized, 10
buffers), swapped pins on one cell for setup and added 7 hold buffers; the
64 endpoints left at 0.000 ns are the borrowing latches. It sized st_a's
early tap and trim cell to clkbuf_8 and clkbuf_8 (estimated offset error
+0.042 ns) and st_b's to clkbuf_16 and clkdlybuf4s25_2 (-0.052 ns). The
shift-mode step added 1,279 hold buffers, against 596 in r12 and 633 in
r13, with hold then at +0.090 ns at ff; why the new trees need twice as
many has not been looked into. The first two route sessions stopped on
DRT-1231 (``core_clk_tree_2_1_2_net``, then two reset pins) and the third
routed clean in 8.1 minutes. The electrical round found 7 slew and 3
capacitance misses, resized 10 cells and added 2 buffers; its first session
stopped on DRT-1231 and its second routed clean in 8.1 minutes.

The repair's routes and antenna rounds put nine diodes on st_a's 2 mm tap
net, and that net was routed again. On the final extraction the slew at the
trim cell's input is 1.09 ns against 0.88 ns before, and st_a's port 1
clock arrives at 2.338 ns, so OFS-1 is 0.172 ns late at ss, over the
0.15 ns tolerance. The repair had estimated +0.042 ns on the wires of the
routed database before the ECO stage.

Commit 6345299 lets the electrical rounds size an early group's tap and
trim cell again where its offset is more than 0.1 ns off plan on the
round's own extraction. Run beside this record on a copy of r14's final
ECO database (not a make run), its first round chose clkbuf_16 and
clkdlybuf4s25_2 for st_a (estimated +0.041 ns), rerouted 3 nets in 7.9
minutes with no violation and no antenna miss, and the next extraction put
st_a at +0.068 ns and st_b at +0.093 ns, with setup met and hold at
+0.089 ns. Run r15 repeats the ECO stage with that commit.

Results
=======

The own checks pass: 16 chains with 10,800 scan flops, the four-state reset
simulation, hold buffers 1,413 cells and 14,143.6 um2 (2.22% of
636,289.0 um2 of standard cells, against 8%), and the outline (49.27% final
utilization). The clock report fails on the OFS-1 st_a offset at ss only.

The sign-off command passes every check::

   PASS  slack        42 of 42 items passed, 671 s
   PASS  clocks       16 of 16 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 2612 s
   PASS  lvs          11 of 11 items passed, 1729 s
   SIGNOFF PASS ces_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met at ss in both modes (the state-read latches borrow), hold is
+0.056 ns at worst, power is 82.58 mW on the ``workload`` run (an estimate,
typical SRAM view; 84.63 mW in r12), the cells take 636,289 um2, the wires
3.572 m, and the IR drop is 0.812 mV on VPWR and 0.794 mV on VGND (an
estimate, macros at 3 mW). DRC passed with density not checked.
``runs/signoff.csv`` holds this run's figures.

The hand-off views were written from this database (``HANDOFF_RUN`` r14)
and the hand-off check passes. With the output tables looked up at the
constraints' load plus the model pin's own capacitance (commit 10b8cee), the
largest model-against-flat difference is +9.5 ps at ss, +5.2 ps at ff and
+5.7 ps at tt, all on ``hwdata`` setup arcs, and every output arc is within
1 ps. On r12's views the same check had found ``gem_ready`` 20.7 ps under
flat timing at ss, because it looked the table up at 10 fF while ``sta``,
instantiating the model, adds the pin's 6 fF (``report_dcalc`` on the ss
model: 16 fF, 5.7138 ns, flat 5.714 ns). The check fails on a copy of
r12's views with the ss ``gem_ready`` table raised by 30 ps and one output
pin's capacitance removed, with both failures named.

The design is therefore not signed off on this run only because of the
OFS-1 offset of ``st_a``.
