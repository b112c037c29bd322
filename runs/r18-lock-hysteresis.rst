===================================================
r18: lock hysteresis ECO on release 1.0's database
===================================================

The first run of the release 1.1 ECO, on the final database of run r17
(release 1.0 rebuilt, record r17). It inserts the lock hysteresis as new
logic alone, routes the changed nets and repairs them on their extracted
wires, then signs off with ``signoff/ces_top_lock_hysteresis.toml``. New
cells are marked black in the picture.

.. image:: r18-lock-hysteresis.png

How the run was made
====================

The ECO steps ran from the working tree before the landing commit, one make
at a time, and several were restarted after a fix: the filler windows of
the legalizer, diodes placed by the project instead of ``repair_antennas``
(which cannot place into a filled database), the port budgets of the SDC
(``clock_tree_built`` before the constraints are read) and the start cells
left free for repair. Between restarts the step stamps were set by hand so
that finished steps did not run again. The insertion and shift steps were
then run again on their own and gave the same record, the same 16 shift
hold buffers by name and the same filler counts. Two edits came after the
rounds: the finishing stage's refill of vacated sites (below) and the ECO
report's list of refilled filler names. The run is therefore a development
run; the release run must rebuild the ECO from the landed commit.

The ECO netlist
===============

``eco/lock_hysteresis/eco_logic.v`` holds three modules whose ports are
release 1.0 nets and registers. Yosys maps them with the full synthesis's
Liberty, ABC script and cell list, and ``logic_list.py`` turns the mapping
into a list that the insertion reads.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
     - Ports on release 1.0
   * - ``lh_ahb_regs``
     - 54 (16 flops)
     - 609.3
     - ``hwdata[31:16]``, ``phase_word``, ``phase[5]`` (PHASE_CORE_WAIT of the
       one-hot phase), the D nets of ``hrdata[31:16]``, ``hresetn``
   * - ``lh_cfg_link``
     - 16 (16 flops)
     - 400.4
     - the new ``cfg_bus[462:447]``, the core's configuration reset
   * - ``lh_dpll``
     - 212 (3 flops)
     - 1,039.7
     - ``filter_input[15:0]``, ``lock_high_zero``, ``lock_high_ones``,
       ``cfg_word[446:431]``, the 16 ``locked`` flops, ``comb_circuit``,
       ``lock_next``

Flops are named as in the patched RTL's full synthesis
(``u_ahb_regs.lock_thresh[16]$_DFF_PN0_``, ``u_cfg_link.cfg_word[447]$_DFF_PN0_``,
``u_dpll.unlock_next$_DFF_P_``) and take the scan flop of their kind
(``sdfrbp_1``, ``sdfxtp_1``). Seven clock cells come with them: three copies
of ``u_ahb_regs.u_lock_thresh_gate.u_gate``, three of
``u_cfg_link.u_cfg_gate.u_gate`` (a group of at most six flops each, the
gate's own enable and test enable) and one matching cell
``core_clk_free_match_lh_1`` (clkbuf_4, as ``core_clk_free_match_1``) for
the three free-running engine flops. Rewired pins of release 1.0: the D pins
of ``hrdata[31:16]`` take the OR with the new read term, and the one
functional load of ``lock_next`` (``place8276/A``) takes ``lock_result``;
its scan load stays on ``lock_next``.

Where the cells went
====================

Each cell was first placed at the mean of its pins' cells, by relaxation
with every start cell fixed, and each input on a release 1.0 signal took the
net of that signal's buffer tree whose driver is nearest (62 inputs). Filler
cells within 15 um and two rows of each cell were removed and the cells
legalized with every other cell locked. That failed on nine AHB flops, and
the second window of 35 um and three rows passed: 4,178 fillers removed,
3,711 put back where no cell took their sites and 408 fill cells in the
rest. Median distance from the mean place is 2.4 um; the 16 flops of
``cfg_word`` landed 147 to 171 um away and the AHB flops up to 139 um away,
where the dense rows had no free run of a flop's width nearer. The clock
cells were then moved to the middle of their legalized flops (0.3 to
38.5 um from it) and each hung on the nearest bottom-level tree node:

.. list-table::
   :header-rows: 1

   * - Clock cell
     - Node (sinks after the ECO)
     - Flops, arrival at ss / ff (ns)
     - Clock-pin slew at ss (ns)
   * - ``u_lock_thresh_gate.u_gate_copy_lh_1``
     - ``hclk_tree_2_3_net`` (14)
     - ``lock_thresh[21:16]``, 2.663 to 2.670 / 0.970 to 0.974
     - 0.360
   * - ``u_lock_thresh_gate.u_gate_copy_lh_2``
     - ``hclk_tree_2_3_net``
     - ``lock_thresh[27:22]``, 2.611 to 2.619 / 0.951 to 0.955
     - 0.295
   * - ``u_lock_thresh_gate.u_gate_copy_lh_3``
     - ``hclk_tree_2_3_net``
     - ``lock_thresh[31:28]``, 2.587 to 2.590 / 0.941 to 0.942
     - 0.260
   * - ``u_cfg_gate.u_gate_copy_lh_1``
     - ``core_clk_tree_4_3_4_net`` (39)
     - ``cfg_word[452:447]``, 3.343 to 3.344 / 1.264
     - 0.281
   * - ``u_cfg_gate.u_gate_copy_lh_2``
     - ``core_clk_tree_4_3_4_net``
     - ``cfg_word[458:453]``, 3.309 to 3.310 / 1.250 to 1.251
     - 0.235
   * - ``u_cfg_gate.u_gate_copy_lh_3``
     - ``core_clk_tree_4_3_4_net``
     - ``cfg_word[462:459]``, 3.331 / 1.257
     - 0.265
   * - ``core_clk_free_match_lh_1``
     - ``core_clk_tree_4_3_4_net``
     - ``unlock_low_within``, ``unlock_low_carry``, ``unlock_next``, 3.274 / 1.263 to 1.264
     - 0.247

Scan: the 16 AHB flops went into chain 12 ahead of ``lock_thresh[8]``
(614 to 630 flops), and the 16 configuration flops and the three engine
flops into chain 11, ahead of ``u_trib_link.g_circuit[5].freq_value[14]``
and ``u_dpll.gain[11]`` (647 to 666 flops). Every chain stays within the
longest, chain 14 of 786.

Routes and repair
=================

Repair on the start database found no slew, capacitance or hold work for
the new nets, since they had no wire yet. Shift mode added 16 hold buffers
on the new scan links. The route of the 118 changed nets and their
neighbours ended with 0 violations in 6.8 min, and the antenna check found
44 nets over the rule, which two rounds of diodes cleared (the router's
``repair_antennas`` cannot place a diode into a filled database, so each
pin that breaks the rule gets a diode of its own, legalized like the new
cells). The repair rounds on each extraction:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Pins over slew / capacitance
     - Setup at ss, hold at ff (ns)
   * - after routing
     - 264 / 61
     - 0.000 (latch borrow), +0.093
   * - after round 1
     - 156 / 38
     - 0.000, +0.093
   * - after round 2
     - 50 / 5
     - 0.000, +0.093

Round 1 stopped once on DRT-1231 (``net7998``) and ran again. Each round
needed one or two antenna rounds after its route (24 and 4 nets). In all,
the ECO added 35 flops, 247 logic cells, 7 clock cells, 51 buffers (35 of
repair, 16 of hold), 86 diodes and 658 fill cells, and removed 672 filler
cells; no start cell moved.

Open: what repair could not buffer
==================================

The 50 pins over the slew limit at ss are on nets that a start cell drives
to a new load far away, mostly the D nets of ``hrdata[31:16]`` (for example
``_54863_/Y``, 3.365 ns against 1.491 ns, to ``u_ahb_regs.lh_cell_22``) and
the wire buffers of ``cfg_bus[462:447]``. Repair sized those start cells,
and the ECO put each back to its own master (17 times), so the nets kept
their slew. The fix, committed but not run, is a buffer beside such a start
cell ahead of its new loads, in every round, with four rounds in place of
two.

A second weakness, also fixed after the run: a new cell that repair sized
and the legalizer moved left its old sites empty, and the finishing stage's
fill put 7 fill cells there under the names of removed start fillers
(``FILLER_493_922`` and six more). Legalization now refills such sites
itself.

Results
=======

The sign-off command on ``signoff/ces_top_lock_hysteresis.toml`` (without
``--record``) passed 27 checks, among them ``equiv`` (6 of 6) and ``rtl``
(7 of 7) on the ECO netlist against the patched copy's full synthesis,
``crossings``, ``slack`` (42 of 42), ``antenna``, ``bench`` (18 of 18),
``coverage``, ``mutants``, ``gatesim``, ``lvs`` and ``drc``, and the goals
(6 of 6). It failed:

::

   FAIL  frozen       5 of 6 items passed
         fail listed: 679 frozen.except names that match no change: FILLER_2_592, ...
   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 50 pins over; worst _54863_/Y 3.365 ns (at most 1.491)
         fail capacitance/func/ss_100C_1v60: 5 pins over; worst _54863_/Y 62.91 fF (at most 26.56)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 209.66 ps (at most 150), u_ahb_regs.lock_thresh[20]$_DFF_PN0_/CLK; 29 of 10899 pins over
   ERROR record       runs/signoff.csv has no row for ces_top_lock_hysteresis

The placement keep does not judge filler cells, so the ``except`` list of
removed fillers matched nothing. With the list removed, a second sign-off
run with ``--record`` passed 28 checks, ``frozen`` (5 of 5) among them, and
failed only ``electrical`` and ``clocks`` with the same items; it wrote the
ECO's 17 figures to ``runs/signoff.csv``. The
ECO's sign-off target now runs with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r17)
     - ECO (r18)
   * - Hold, func ss / tt / ff (ns)
     - +0.295 / +0.186 / +0.087
     - +0.313 / +0.191 / +0.094
   * - Hold, shift ss / tt / ff (ns)
     - +0.271 / +0.088 / +0.059
     - +0.254 / +0.097 / +0.059
   * - Worst core_clk register setup at ss (ns)
     - 0.020
     - 0.011
   * - Half-cycle read at ss, latch borrow (ns)
     - 0.155, 0.967
     - 0.154, 0.967
   * - core_clk latest flop, SRAM pin, mean at ss (ns)
     - 3.477, 3.243, 3.209
     - 3.476, 3.249, 3.211
   * - core_clk skew at ss / ff (ns)
     - 0.652 / 0.228
     - 0.651 / 0.227
   * - OFS-1 largest error at ss / ff (ns)
     - +0.093 / +0.077
     - +0.095 / +0.078
   * - tdm_ref latest, skew at ss (ns)
     - 3.257, 0.284
     - 3.258, 0.280
   * - hclk latest, skew at ss (ns)
     - 2.497, 0.226
     - 2.670, 0.356
   * - Clock-pin slew at tt, worst (ps)
     - 141.3
     - 209.7
   * - Cell area (um2), wire (m)
     - 636,297, 3.572
     - 639,511, 3.640
   * - Power (mW, estimate)
     - 82.58
     - 82.66
   * - Hold buffers
     - 1,413
     - 1,429
   * - Scan flops, chains 11 and 12
     - 10,800; 647, 614
     - 10,835; 666, 630

The clock report passes on the ECO database (CLOCK REPORT PASS), and so do
the own checks (scan shift through all 16 chains, reset simulation, hold
area, outline) and the hand-off check (+8.2, +5.4 and +6.7 ps at ss, ff and
tt). The ECO's hand-off SDC names other reference registers than release
1.0's, because the new flops move each clock's mean (``core_clk`` 3.201 to
3.203 ns, ``hclk`` 2.403 to 2.453 ns at ss); the integration notes list
both.

Setup margin of the ECO database from its sign-off timing folder
(``scripts/setup_margin.py``, which stops on a folder without ``sta.tsv``
and on an unread line), worst slack in ns:

::

   mode   corner  clock     register  port
   func   ss      core_clk  0.011     3.457
   func   ss      hclk      3.943     6.779
   func   ss      tdm_ref   5.500     9.135
   func   tt      core_clk  2.755     4.788
   func   ff      core_clk  3.839     5.341
   shift  ss      scan_clk  14.005    28.142
   OFS-1 latches at ss: 0.967 ns borrowed, half-cycle read 0.154 ns

A third repair round with the committed fix for the electrical misses ran on
a copy of r18's database, with four threads as a trial: repair sized the same
five start cells, the ECO put them back and placed a buffer beside each
ahead of its new loads, and the extraction after that round's route showed
0 pins over the slew or capacitance limit. It was not signed off.

A fix for the clock-slew miss, also committed and not signed off: the gate
copies are formed again after legalization from the flops' legal places (at
most six within 120 um), and legalization takes a wider filler window while
any new cell lands more than 40 um from its place. Its insertion step alone,
as a trial with four threads on r17's database, gave five ``hclk`` and four
configuration copies, the farthest cell 69.8 um from its place in place of
170.5 um, and a clock-pin slew of the 32 new gated flops of 0.124 ns worst
and 0.117 ns mean at ss by placement estimate, against 0.243 and 0.219 ns
for r18's insertion by the same estimate.
