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
