===========================================
r11: electrical rounds on the routed wires
===========================================

The flow ran as ``make signoff`` from synthesis on a clean checkout of
commit 2c8cffb with eight threads. Its ECO stage stopped in the first
electrical round (below). The stage was fixed in commit 25961ea, which
changes only ``flow/eco.mk`` and ``flow/eco.tcl``, and ``make signoff`` on
that commit went on from the ECO stage, since every earlier stamp was
unchanged. The sign-off command, the clock report, the own checks and the
hand-off then ran on the final database.

.. image:: r11-electrical-rounds.png

Cells are coloured by unit as in the earlier records, on r11's final
database.

Up to the routed database
=========================

The stages before the ECO ran on the same inputs as r10. The global route
left core_clk at 0.000 ns (the state-read latches borrow), hclk at
+4.601 ns and tdm_ref at +4.556 ns at ss, and detailed routing ended with
no violation. On the extracted routed database the ECO stage found
-0.205 ns on 66 endpoints at ss and 147 nets over the antenna rule. Its
route sessions stopped twice on DRT-1231 (reset pins of
``u_jbuf.overrun_circuit[3]``, ``u_cfg_link.cfg_word[360]``,
``u_ahb_regs.tod_ns[1]`` and ``u_dpll.circuit[1].frequency[19]``) and the
third routed the repair. Four antenna rounds took the nets over the rule from
147 to none::

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      147    -0.205       66     0.058        0
   repair                        0      147         -        -         -        -
   antenna_1                     0       19         -        -         -        -
   antenna_2                     0        2         -        -         -        -
   antenna_3                     0        1         -        -         -        -
   antenna_4                     0        0         -        -         -        -
   final                         0        0     0.000       64     0.086        0

The 64 endpoints at 0.000 ns are the state-read latches, which borrow.

The electrical rounds
=====================

Run r10 left one clkbuf_1 (``wire9618``) at 128.4 fF and 2.36 ns of slew at
ss, because the ECO repair step times the nets that it creates without wire.
Commit 2c8cffb added up to two electrical rounds after the route sessions.
Each loads the ECO database with its extracted parasitics and, if any pin is
over a slew or capacitance limit, repairs on those wires, legalizes the
changed cells, removes their wires, routes incrementally and extracts again.

In the first attempt the round's route stopped on a pin without an access
point::

   [ERROR DRT-1231] Pin g_trib\[13\].u_nco.u_freq_sync.meta$_DFF_PN0_/RESET_B does not have access point

The round wrote over the ECO database in place, so make deleted it with the
failed recipe, and the route sessions had to run again. The rounds now work
on a copy (``5_3_eco.odb`` is copied from ``5_3_eco_routed.odb``), and a
round that stops on DRT-1231 is run again with the named nets' wires
removed, as the route sessions are.

In the second attempt the rounds did what they were meant to do:

.. list-table::
   :header-rows: 1

   * - Round
     - Before, pins over slew / capacitance
     - Repair (15% margin)
     - Route
     - After
   * - 1
     - 2 / 1
     - 37 slew and 1 capacitance misses found, 8 cells resized, 1 buffer
     - two sessions stopped on DRT-1231 (the reset pins of
       ``g_trib[13].u_nco.u_freq_sync.meta`` and ``u_ahb_regs.tod_ns[1]``),
       the third routed 22 nets with no violation in 6.9 min
     - 3 / 1
   * - 2
     - 3 / 1
     - 29 slew and 1 capacitance misses found, 1 cell resized
     - 2 nets, no violation, 6.4 min
     - 0 / 0

After round 1 the misses sat on the round's own new buffer,
``load_slew10571``, at 1.73 ns and 90 fF against 1.5 ns and 81 fF at ss,
driving ``place7033`` and ``place7034``. As in r10, the repair had timed the
new net without wire. Round 2 resized it on the extracted wire, and the
sign-off electrical check found nothing over a limit.

The rounds ran no antenna check of their own, and round 1's route left two
nets over the antenna rule, which the ECO summary shows (the ``antenna``
column)::

   electrical_1                  0        2     0.000       64     0.086        0
   electrical_2                  0        2     0.000       64     0.086        0

The rounds now end with the antenna rounds of the route step (commit
60627b0). In a session of its own on a copy of r11's final ECO database, the
first antenna round put 22 diodes on the two nets, routed them with no
violation in 12.2 min and left no net over the rule. That change has not yet
run through sign-off.

Sign-off
========

The sign-off command passed 27 checks and failed two::

   fail nets: 2 nets break an antenna rule: net6000 on met3 at place5999/A (ratio 4249.26, at most 2956.40), net7818 on met3 at u_cfg_link.cfg_word[432]$_DFF_PN0_/D (ratio 3700.22, at most 2778.20)
   fail pending/slew/*: nothing fails under the pending row ces_top:electrical:slew/*: remove the row
   fail pending/capacitance/*: nothing fails under the pending row ces_top:electrical:capacitance/*: remove the row

The electrical check found no pin over a limit and failed only on the two
rows of the pending list that r10 had needed, which are now removed. The
antenna row is new (above). Setup passes at ss and hold at every corner
(+0.058 ns at worst), and so do DRC (density not checked), LVS, IR drop, the
clock checks and the function checks. Power is 75.76 mW on the ``workload``
run (an estimate, typical SRAM view), and the cells take 602,624 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - Limit
   * - Pins over the slew limit at ss
     - 2 (2.362 ns)
     - 0
     - 1.5 ns
   * - Pins over the capacitance limit at ss
     - 1 (128.4 fF)
     - 0
     - Liberty
   * - Nets over the antenna rule
     - 0
     - 2
     - 0
   * - core_clk mean and latest flop at ss
     - 3.251, 3.716
     - 3.251, 3.715
     - 3.5
   * - latest SRAM clock pin at ss
     - 3.407
     - 3.407
     - 3.5
   * - core_clk flop skew at ss
     - 0.886
     - 0.885
     - 0.7
   * - tdm_ref latest flop and skew at ss
     - 3.351, 0.390
     - 3.351, 0.390
     - 4.0, 0.6
   * - OFS-1 at ss and ff
     - 0.933 to 1.011, 0.375 to 0.407
     - 0.933 to 1.011, 0.375 to 0.407
     - plan within 0.15
   * - Hold buffers (own check)
     - 1,128 cells, 1.87%
     - 1,128 cells, 11,290.8 um2, 1.87%
     - 8%

The clock trees are r10's, and so are their figures. The own checks pass
(16 chains with 10,800 scan flops, the reset simulation, the hold-buffer area
and the outline at 46.82% after scan replacement and 48.58% final). The
clock report fails on the core_clk insertion and skew only. The hand-off
check passes, with the Liberty models within 13.8 ps of flat timing at ss,
5.6 ps at ff and 8.4 ps at tt. Its generated tables still name run r10
(the committed ``HANDOFF_RUN``) and were not copied into ``doc/``, because
the head's clock stage no longer builds r11's trees.

Clock trees without a leaf stage, at the clock stage
====================================================

Beside the run, the clock stage was run again on r11's placement database
with a tree whose clock gates and matching cells drive their flops directly
(commit ac4854e). Every gate is copied for each group of flops, so
one stage of about 0.4 ns at ss drops out of every flop's path. The clock
report on each clock stage's database (placement estimates, ss):

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk mean flop
     - Latest flop
     - Latest SRAM pin
     - Flop skew
     - Clock pins over 0.22 ns
     - Hold cells
   * - r10 and r11 (gate, leaf of up to 16 flops)
     - 3.139
     - 3.495
     - 3.203
     - 0.735
     - 135
     - 179
   * - gates drive up to 8 flops within 150 um
     - 2.954
     - 3.267
     - 3.015
     - 0.557
     - 417
     - 115
   * - gates drive up to 6 flops within 120 um
     - 2.984
     - 3.296
     - 3.162
     - 0.540
     - 72
     - 113

With eight flops, 291 of the pins over 0.22 ns of slew hang under gates,
which the ECO stage cannot upsize, so six flops within 120 um is the
setting. In r10 the final database put the latest flop 0.22 ns and the skew
0.15 ns above these clock-stage estimates, so the new trees would land near
3.5 ns and 0.7 ns. The levels above the gates still take about 1.9 ns of the
latest path (drive 0.49 ns into a 0.97 mm trunk, then four clkinv_16 levels
on nets of 1.6, 1.0, 0.9 and 0.6 mm). Splitting the bottom level into
groups of 12 sinks raised the clock stage's own estimate of the mean flop
from 3.03 to 3.50 ns, because the level above then drives twice as many
inverters. None of these trees has been routed.
