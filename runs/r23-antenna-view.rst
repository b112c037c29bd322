==========================================================
r23: release 1.2 laid out without the diode's gate area
==========================================================

The GDS of runs r21 and r22 breaks the antenna rule on nets that
check_antennas passed. The kit's cell LEF gives the pin of
``sky130_fd_sc_hd__diode_2`` a gate area of 0.4347 um2, equal to its
diffusion, and check_antennas divides a net's metal by all the gate area on
the net. So every diode that repair added lowered the ratio that the check
reports, besides raising the limit. A diode has no gate. On
``hclk_scan_drive_net``, eleven diodes and one 0.213 um2 gate gave
check_antennas 582.7 on met4 against a limit of 5,785, where the gate alone
sees 13,664.

Commit 6ffdfa7 gives the flow a run-time copy of the cell LEF
(``scripts/cell_views.sh``) without the gate area of antenna cells, and any
input pin without a gate area would get 0.06 um2, as the SRAM copies do (no
kit cell lacks one). The floorplan reads the copy, so every database carries
it, and the flow's antenna repair and the sign-off command's ``antenna``
check judge by it.

r23 is ``make gds`` on a clone of 6fc50aa that carried the files of
6ffdfa7, from an empty build folder with eight threads, followed by ``make
signoff HANDOFF_RUN=r23`` in the same folder, which rebuilt nothing. That
make had read ``flow/finish.mk`` before its change, so the GDS was streamed
with the kit's cell LEF. The copy differs only in one antenna figure: the
GDS of r22's database streamed with either gives the same digest
(0206217c862a474215a6343120529979, by ``scripts/layout_digest.py``).

.. image:: r23-antenna-view.png

Before and after
================

Nets over the rule by check_antennas. The r22 column is by the kit's view,
except the figures in parentheses, which read r22's final DEF with the
copy.

.. list-table::
   :header-rows: 1

   * - Step
     - r22 (kit's view)
     - r23 (copy)
   * - Global routing repair
     - 1,474 + 89 jumpers, 1,296 diodes, 16 violations left
     - 1,474 + 134 + 13 + 2 + 2 jumpers, 2,346 diodes
   * - After detailed routing
     - 130
     - 139
   * - ECO route, then antenna rounds 1 to 5
     - 143, 13, 2, 0
     - 151, 32, 11, 8, 5, 3
   * - ECO electrical rounds 1 and 2 (antenna rounds)
     - 0, 0
     - 3, 2, 2, 2, 2; 4, 1, 2, 0
   * - Final database
     - 0 (73 by the copy, 77 pins)
     - 0
   * - Diodes in the final database
     - 2,109
     - 4,074

The r22 column was measured on a rebuild of 6fc50aa made before the change,
whose ECO and final databases have r22's MD5 sums and whose GDS has r22's
digest. The 73 nets on r22's database are 49 on met3, 27 on met4 and 4 on
met5 (by pin). The worst at a cell are ``hclk_scan_leg_1/A`` (13,664 on met4 against
5,785), ``_54303_/B`` (9,313 on met3 against 4,199) and
``g_trib[4].u_nco.trib_data`` SCD (8,213 on met3 against 3,296). The SRAM
inputs, whose gate area is the copy's 0.06 um2, reach 17,708 (``jb2``
``addr0[2]``, met3, against 4,199).

Trials
======

Two changes were tried on r23's databases and taken back.

- Jumpers alone first, at a margin of 50%, then the usual repair: 2,601
  jumpers and 2,257 diodes at global routing, and 127 nets over the rule
  after detailed routing against r23's 139. The trial ran global and
  detailed routing with seven threads, so its databases would not rebuild
  at the flow's eight. Too small a gain to change the flow for.
- The ECO's rounds putting beside each pin as many diodes as its ratio
  needs (up to 12 a round) instead of one: rounds 1 and 2 left 34 and 15
  nets against r23's 32 and 11, since each new group of diodes reroutes its
  net. Stopped after round 2.

Most nets left after detailed routing (94 of 136 pins in the first trial)
are over the plain limit of 400 on met1 to met3, where the driver joins the
net only on a higher metal, and one diode clears them. The rest are long
met3 and met4 runs to one small gate, many of them SRAM inputs, which the
global route's repair had not cleared as detailed routing drew them. A
diode raises the limit by 174 and leaves the ratio as it is, so r23 gives
such nets many diodes each, and its ECO needed both electrical rounds to
reach no net over the rule.

Results
=======

::

    PASS  antenna      1 of 1 items passed, 636 s
    PASS  slack        42 of 42 items passed, 251 s
    PASS  drc          3 of 3 items passed, 1768 s
    PASS  lvs          11 of 11 items passed, 1306 s
    SIGNOFF PASS ces_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CLOCK REPORT PASS
    chains: 16, 10882 flops on them, 10882 scan flops in the database
    hold buffers: 1457 cells, 14584.0 um2, standard cells 645431.5 um2, 2.26% against 8%
    final: utilization 49.46% (cells 645432, taps 50594, macros 1710292 of 4865341 um2 core)
    OWN CHECKS PASS
    HANDOFF CHECK PASS

The ECO's second electrical round left no pin over a slew or capacitance
limit. Before its first round 95 pins were over the slew limit (r22: 33),
most of them on nets that the antenna rounds had given diodes.

====================================  ============================  ========================================
Figure                                r21, r22                      r23
====================================  ============================  ========================================
Worst core_clk register setup, ss     0.133 ns                      0.196 ns (``u_dpll.integrator_sum[29]``)
hclk, tdm_ref register setup, ss      5.756, 5.644 ns               5.532, 5.667 ns
Ports at ss: core_clk, hclk, tdm_ref  4.258, 6.102, 9.204 ns        4.264, 5.903, 9.191 ns
Half-cycle read slack, OFS-1 borrow   0.133, 0.989 ns               0.196, 0.987 ns (estimates)
Shift setup (scan_clk), ss            13.883 ns                     13.945 ns
Hold func ss / tt / ff                +0.406 / +0.190 / +0.091      +0.411 / +0.189 / +0.090
Hold shift ss / tt / ff               +0.285 / +0.099 / +0.086      +0.279 / +0.097 / +0.090
Latest core_clk flop, SRAM pin, ss    3.395, 3.124 ns               3.408, 3.141 ns
core_clk mean flop, skew ss / ff      3.142, 0.641 / 0.218 ns       3.151, 0.643 / 0.223 ns
OFS-1 error at ss, ff                 within 0.058, 0.050 ns        within 0.055, 0.067 ns
tdm_ref latest flop, skew, ss         3.197, 0.230 ns               3.198, 0.238 ns
hclk latest flop, skew, ss            2.345, 0.205 ns               2.337, 0.199 ns
Clock slew, tt                        148.3 ps                      145.4 ps
Hold buffers                          1,469 cells, 2.30%            1,457 cells, 2.26%
Utilization at floorplan, final       46.81%, 49.36%                46.81%, 49.46%
Placed cells, cell area, wire         57,771, 640,518 um2, 3.628 m  59,731, 645,432 um2, 3.632 m
Power, IR drop (estimates)            83.17 mW, 0.812 mV            83.20 mW, 0.812 mV
Hand-off check ss / ff / tt           +6.1 / +4.9 / +5.8 ps         +6.6 / -5.3 / +7.9 ps
====================================  ============================  ========================================

The clock figures are from the project's clock report on the final database
with extracted parasitics, the setup figures from ``scripts/setup_margin.py``
on the sign-off timing reports, the rest from the sign-off command's
figures. Coverage (98.93% and 98.46%) and mutants (30 of 30, 20 of 20) are
RTL figures and did not change. ``--record`` wrote r23's figures to
``runs/signoff.csv``.

Stage times from the start: placement 11 min, clock tree 21, global route
25, detailed route 52, the ECO stage 3 h 3 min, the GDS 3 h 6 min. The
machine ran the rebuild of r22 and the two trials beside it for most of
that time. The sign-off command took 24 min (DRC 1,768 s of it).

The 4,074 diodes sit on 547 nets, 58 of them with 20 or more and one with
77. On those 58 nets one pin has a metal ratio above 11,600, the limit at
the LEF's last point (22.5 um2 of diffusion): ``hclk_scan_leg_1/A`` at
13,422 on met4, against a limit of 16,913 that check_antennas draws by
extending the line past that point. Where the rule stops rising there, this
pin is over it.

Not checked: DRC density, the inside of the SRAM macros in DRC and LVS (the
kit's black boxes), and antennas on the GDS, where the SRAMs' own gates and
inner metal would count. Power, IR drop and the paths through the macros
rest on their typical-only view and are estimates.
