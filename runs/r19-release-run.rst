=====================================================
r19: release run, release 1.0 rebuilt and the ECO
=====================================================

``make signoff HANDOFF_RUN=r19`` on a clean clone from an empty build
folder, with eight threads: release 1.0's flow to the GDS, its sign-off,
clock report, own checks and hand-off, then the lock hysteresis ECO on that
final database with its sign-off and checks. The picture is the ECO's final
database with the new cells marked black.

.. image:: r19-release-run.png

How the run was made
====================

The clone was of 2f36f67. While release 1.0's ECO stage ran (before its
hand-off views and before any step of the lock hysteresis ECO), the clone
was moved to 9aa17a7 with ``git pull``. The two commits between change the
hand-off views (``flow/views.tcl``, ``flow/handoff.mk``: the ECO's hand-off
constraints keep release 1.0's reference pins), the ECO's makefile and the
ECO's repair rounds (setup buffers, below). None of them is an input of a
release 1.0 stage; release 1.0's hand-off views and the whole ECO ran from
9aa17a7's files. Release 1.0's stages up to the GDS took 1 h 26 min, its
sign-off 24 min and its checks 14 min; the ECO's steps took about 1 h
15 min and its sign-off 26 min.

Two faults of the run itself:

- The ECO's own checks started release 1.0's synthesis in the ECO folder:
  make passes no ``-o`` to a sub-make, so ``scan-sim`` and ``hold-area``
  saw the ECO's final database as out of date and began to remake it from
  synthesis. Both were stopped by hand before anything was written (the
  ECO's ``1_synth.v`` and ``6_final.odb`` kept their times and sizes), and
  ``reset-sim`` passed in between. The own checks of the ECO were then run
  again on their own (below). The fix, ``OWN_CHECK_FLAGS`` with the ECO's
  ``-o`` flags, is in bd758cc.
- ``signoff/pending`` still held the three rows of run r18, whose misses are
  gone, so ``electrical`` and ``clocks`` fail on rows with nothing under
  them. The rows are removed in 021c561.

Release 1.0 rebuilt
===================

Every database equals run r17's (and r17 gave every figure of r16):

.. list-table::
   :header-rows: 1

   * - Database
     - MD5, r17 and r19
   * - ``1_synth.v``
     - 7bf0708e33022966bfbdb76540c3ac94
   * - ``2_floorplan.odb``
     - bc9fc534a0f1bf0b3c7d130145a2418b
   * - ``3_place.odb``
     - 864b3c09584bc52bab95e84b6d68a26e
   * - ``4_cts.odb``
     - e3be905a9da909362f4b6dc51dbd77d3
   * - ``5_1_grt.odb``
     - e47bae7a98e94eb71d9bc67d555b327c
   * - ``5_2_route.odb``
     - 696b48064cb438e3f575645d18b1e905
   * - ``5_3_eco.odb``
     - 5e76125d9fce40befe1f8960b4cd2aab
   * - ``6_final.odb``
     - a19741b7507c619fb3ac05ec9a6d6dca
   * - ``6_final.v``
     - 2795943eb11983ddec1cc7e974fbe3fe
   * - ``6_final.def``
     - a955973f878358a5591f73e53bac074c

The GDS and SPEF files differ only in their time stamps.
``scripts/layout_digest.py`` hashes a GDS with the dates of its BGNLIB and
BGNSTR records zeroed and a SPEF without its ``*DATE`` line, and stops on a
cut GDS or a SPEF without a date (each tried once). Both runs give
91959ef55321a82df6693f56f28b8c49 for ``6_final.gds``,
ec37c5548ceabb47a788b938bdde0c4b for ``6_final_slow.spef`` and
c77ff0a13fe88394035670e60422777d for ``6_final_fast.spef``.

SIGNOFF PASS with 29 checks, CLOCK REPORT PASS, OWN CHECKS PASS and HANDOFF
CHECK PASS (+9.5, +5.2 and +5.7 ps at ss, ff and tt). ``--record`` left
``runs/signoff.csv`` unchanged for ``ces_top``, and ``scripts/setup_margin.py``
gives r17's table line for line.

The ECO
=======

The ECO netlist is the one of run r18: 282 cells of new logic (35 flops) in
three modules on release 1.0's nets (``lh_ahb_regs`` 54 cells, ``lh_cfg_link``
16, ``lh_dpll`` 212), and the clock cells that the insertion adds.

Where the cells went
--------------------

Each new cell was placed at the mean of its pins' cells with every start
cell fixed, and legalized into the sites of removed filler. A filler window
of 15 um and two rows left no room for all of them; 35 um and three rows
legalized them with the farthest cell 170.5 um from its place, so the window
was widened while a cell landed over 40 um away, up to 160 um and eight rows
(15,813 fillers removed, 15,349 put back where no cell took their sites, 412
fill cells in the rest). The 289 cells then lie a median 2.3 um and at most
55.1 um from their mean places; the farthest are the matching cell
``core_clk_free_match_lh_1`` (55.1 um) and AHB flops of ``lock_thresh``
(up to 43.3 um), in the dense AHB rows.

Clock connections
-----------------

The gate copies were formed again from the flops' legal places, at most six
flops within 120 um a copy, moved to the middle of their flops and hung on
the nearest bottom-level tree node. From the ECO's report on the final
database, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock cell
     - Node (sinks)
     - Flops
     - Arrival at ss / ff (ns)
     - Clock-pin slew at ss (ns)
   * - ``u_lock_thresh_gate.u_gate_copy_lh_1`` to ``_lh_4``
     - ``hclk_tree_2_3_net`` (15)
     - ``lock_thresh[31:16]``, four each
     - 2.487 to 2.511 / 0.908 to 0.916
     - 0.120 to 0.145
   * - ``u_cfg_gate.u_gate_copy_lh_1`` to ``_lh_4``
     - ``core_clk_tree_4_3_4_net`` (40)
     - ``cfg_word[462:447]``, four each
     - 3.226 to 3.243 / 1.219 to 1.228
     - 0.123 to 0.132
   * - ``core_clk_free_match_lh_1`` (clkbuf_4)
     - ``core_clk_tree_4_3_4_net``
     - ``unlock_next``, ``unlock_low_within``, ``unlock_low_carry``
     - 3.279 / 1.263
     - 0.242

In run r18 three copies of each gate drove spread groups (clock-pin slew up
to 0.360 ns at ss). The worst clock pin at tt is now
``u_dpll.unlock_next`` on the matching cell, 148.31 ps against 150 ps; the
worst of release 1.0 is 141.26 ps.

Scan: the 16 AHB flops went into chain 12 ahead of ``lock_thresh[8]`` (614
to 630 flops), the 16 configuration flops and the three engine flops into
chain 11 (647 to 666), as in r18.

Routes and repair
-----------------

Shift mode added 16 hold buffers. The route of the changed nets ended with 0
violations in 8.6 min, and the antenna check found 39 nets over the rule;
four more route sessions with diodes cleared them (one pin, on
``hwdata[26]``'s buffer net, needed a diode in each of three sessions).

.. list-table::
   :header-rows: 1

   * - Extraction
     - Pins over slew / capacitance at ss
     - Setup at ss, hold at ff (ns)
   * - after routing
     - 232 / 61
     - -0.181, +0.092
   * - after round 1
     - 74 / 19
     - 0.000 (latch borrow), +0.093
   * - after round 2
     - 0 / 0
     - 0.000, +0.093

Round 1 sized five start cells, put each back and placed a buffer beside it
ahead of its new loads (16 loads of ``place7979``, one each of ``_54863_``,
``_54995_``, ``_55092_`` and ``_55148_``); setup repair sized a sixth,
``_50103_``, which went back as well. Two setup paths were still under
0 ns on the routed wires: to ``u_dpll.core_event[14]`` (-0.181 ns) and the
clock-gating check of ``u_tdu.u_push_icg`` (-0.003 ns), release 1.0's
tightest path (0.020 ns), whose launch clock net ``core_clk_tree_2_4_3_net``
takes 9 fF of coupling from new AHB wires beside it (in a trial on the same
steps, 0.2298 to 0.2391 pF of wire, its own wire unchanged). A start cell is
never sized, so a buffer went beside the start cell on each path that drives
the most wire with the least drive: ``lh_setup_111066`` at ``_63697_/Y``
(64.0 fF) and ``lh_setup_211067`` at
``u_cfg_link.enable_applied[15]$_DFF_PN0_/Q`` (40.9 fF). Round 2 resized 24
new cells and added one buffer for 26 slew misses; rounds 3 and 4 found
nothing to do. In all, the ECO added 35 flops, 247 logic cells, 9 clock
cells, 47 buffers, 89 diodes and 664 fill cells, and removed 697 filler
cells; no start cell moved or kept another master.

Results
=======

The sign-off command on ``signoff/ces_top_lock_hysteresis.toml`` passed 27
checks, among them ``equiv`` (6 of 6) and ``rtl`` (7 of 7) on the ECO
netlist, ``frozen`` (5 of 5), ``slack`` (42 of 42), ``crossings``,
``antenna``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``lvs`` and
``drc``. It failed three:

::

   FAIL  electrical   19 of 21 items passed
         fail pending/slew/*: nothing fails under the pending row ces_top_lock_hysteresis:electrical:slew/*: remove the row
         fail pending/capacitance/*: nothing fails under the pending row ces_top_lock_hysteresis:electrical:capacitance/*: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*: nothing fails under the pending row ces_top_lock_hysteresis:clocks:slew/*: remove the row
   FAIL  goals        5 of 6 items passed
         fail nets_rerouted: 1008 (at most 1000)

The first two fail only on the stale rows. The goal miss is real: 1,008 nets
rerouted against 1,000. The wires of every net in the start, the routed and
the final database, compared net by net with a one-off OpenROAD Python
script that is not committed, give 854 nets new or changed by the route
step (307 new nets and 547 start nets with other wires, the rewired ones
among them) and 174 more by the two repair rounds with their antenna
sessions. A second one-off script on the frozen check's DEF files finds 338
new nets, 122 start nets rewired and 567 start nets rerouted beside them (14
of those are clock nets). The allowance in the goal assumed about 400 new
and changed nets twice over; the ECO has 460, and the rerouted count is 2.2
times that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r19, equal to r17)
     - ECO (r19)
   * - Hold, func ss / tt / ff (ns)
     - +0.295 / +0.186 / +0.087
     - +0.321 / +0.191 / +0.093
   * - Hold, shift ss / tt / ff (ns)
     - +0.271 / +0.088 / +0.059
     - +0.257 / +0.103 / +0.059
   * - Worst core_clk register setup at ss (ns)
     - 0.020 (``u_tdu.u_push_icg`` gating check)
     - 0.154 (``u_dpll.integrator_sum[26]``)
   * - Half-cycle read at ss, latch borrow (ns)
     - 0.155, 0.967
     - 0.154, 0.967
   * - core_clk latest flop, SRAM pin, mean at ss (ns)
     - 3.477, 3.243, 3.209
     - 3.476, 3.247, 3.211
   * - core_clk skew at ss / ff (ns)
     - 0.652 / 0.228
     - 0.651 / 0.227
   * - OFS-1 largest error at ss / ff (ns)
     - +0.093 / +0.077
     - +0.095 / +0.078
   * - tdm_ref latest, skew at ss (ns)
     - 3.257, 0.284
     - 3.257, 0.275
   * - hclk latest, skew at ss (ns)
     - 2.497, 0.226
     - 2.537, 0.228
   * - Clock-pin slew at tt, worst (ps)
     - 141.26
     - 148.31
   * - Pins over slew / capacitance (sign-off)
     - 0 / 0
     - 0 / 0
   * - Cell area (um2), wire (m)
     - 636,297, 3.572
     - 639,526, 3.637
   * - Power (mW, estimate)
     - 82.58
     - 82.67
   * - Static IR drop (mV, estimate)
     - 0.812
     - 0.812
   * - Coverage, lines / branches
     - 98.84% / 98.47%
     - 98.85% / 98.48% (patched copy)
   * - Mutants, all / control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20 (four patched modules)
   * - Scan flops, chains 11 and 12
     - 10,800; 647, 614
     - 10,835; 666, 630

The clock report on the ECO database passes (CLOCK REPORT PASS, figures
above). Setup margin of the ECO database from its sign-off timing folder
(``scripts/setup_margin.py``), worst slack in ns:

::

   mode   corner  clock     register  port
   func   ss      core_clk  0.154     3.458  (gem_ready)
   func   ss      hclk      3.944     6.776
   func   ss      tdm_ref   5.505     9.132
   func   tt      core_clk  2.755     4.788
   func   ff      core_clk  3.839     5.341
   shift  ss      scan_clk  14.005    28.144
   OFS-1 latches at ss: 0.967 ns borrowed, half-cycle read 0.154 ns

The setup buffer at ``enable_applied[15]`` took release 1.0's tightest path
(0.020 ns) off the top of the list.

Own checks, run again by hand on the ECO database with the ECO's ``-o``
flags on each check (``scan-sim``, ``reset-sim``, ``hold-area``,
``outline``), all pass: scan shift through all 16 chains (10,835 flops, as
many as the database's scan flops), the reset simulation, 1,429 hold buffers
of 14,228.6 um2 (2.22% of 639,525.9 um2 against 8%) and the outline (die
unchanged, 49.34% final). The hand-off check passes on the ECO's views
(model against flat timing +8.5, -5.3 and -7.3 ps at ss, ff and tt; release
1.0's +9.5, +5.2 and +5.7 ps). The make ended with an error only because the
ECO's sign-off command and its first own-checks run had failed; it took
3 h 58 min in all.

The ECO's hand-off SDC keeps release 1.0's reference pins. Their arrivals on
the ECO database (``scripts/reference_pins.tcl``): ``core_clk``
``u_perf_counters.index[1].built.circuit[8].count[4]$_DFF_PN0_/CLK`` 3.201
and 1.212 ns, ``tdm_ref`` ``g_trib[2].u_nco.shift[5]$_DFF_P_/CLK`` 3.139
and 1.145 ns, both as in release 1.0, and ``hclk``
``u_ahb_regs.circuit[5].fields[7]$_DFF_PN0_/CLK`` 2.443 and 0.891 ns, 40
and 13 ps later than in release 1.0 with the whole ``hclk`` tree.

Run r20: a first attempt at the rerouted nets
=============================================

Commits 021c561 and bd758cc changed two things that route nets again: the
buffers that a round places beside start cells are repaired in that round
(a second ``repair_design`` after them), and a pin still over the antenna
rule after its diode gets one diode more in each further session. Run r20
was ``make eco-lock-hysteresis-signoff HANDOFF_RUN=r20`` on a clean clone of
bd758cc, in a copy of r19's build folder: the ECO reran from its shift step
(its step script had changed), release 1.0's stages and the ECO's insertion
stayed as built, by their content stamps.

Neither change cut the count. The second repair in round 1 found 17 slew
and 13 capacitance misses by placement estimate and
resized four cells, but the routed wires still left 76 pins over slew and 21
over capacitance, so round 2 ran as in r19: round 1's repair judges new nets
by estimate, and the routes in the dense AHB and configuration rows are
longer. The route step needed one antenna session less (the pin on
``hwdata[26]``'s buffer net took one, two and three diodes), and round 1 one
more. By the one-off wire comparison, r20's final database has 338 new nets
and 689 start nets with other wires, the same counts as r19's.

Its sign-off passed 28 checks and failed two. ``goals``: 1,005 nets
rerouted. ``clocks``: the three engine flops on the new matching cell
``core_clk_free_match_lh_1`` reached 156.12 ps of clock slew at tt
(``u_dpll.unlock_next``, 3 pins over 150 ps), against 148.31 ps on the same
pins in r19. Legalization put that cell 55.1 um from its place and the
flops up to 43 um from theirs, so its net is long and its slew rests on how
the router draws it. ``electrical`` and ``slack`` passed, as in r19.
Its clock report passed, and so did the own checks, this time through make
with the ECO's ``-o`` flags (``OWN_CHECK_FLAGS``), which remade nothing. Both changes were taken back afterwards, so that the
committed flow rebuilds r19's ECO database; the matching cell's place is an
open weakness (design-review row E-2).

With both changes taken back, ``make eco-lock-hysteresis`` on a67950b in
r19's build folder found every ECO step up to date. It ran the patched
copy's full synthesis once more, to the same MD5 as r20's, because the
stopped own check of r19 had rewritten that step's stamp with release
1.0's inputs.
