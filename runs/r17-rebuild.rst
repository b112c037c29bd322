==========================================
r17: release 1.0 rebuilt on a new machine
==========================================

The build cache of run r16 was gone, so release 1.0 was built again as
``make signoff HANDOFF_RUN=r17`` on a clean clone of commit 7a91daa (tag
v1.0) into an empty build folder, with eight threads, as one make. Its final
database is the start of the release 1.1 ECO (record r18).

.. image:: r17-rebuild.png

Reproduction
============

The sign-off command's ``--record`` rewrote ``runs/signoff.csv`` with
exactly the figures of r16, and the clock report, the hold-buffer list
(1,413 names), the outline figures and the hand-off differences are those
of r16 line for line. The generated offset table differs from
``doc/offsets.rst`` only in the run name. MD5 sums of r16's databases were
not kept, so the databases themselves cannot be compared with r16. Those of
r17 are kept here for the next rebuild:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5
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

Stage times on this machine: synthesis to the GDS 1 h 36 min (the ECO
stage's route sessions stopped on DRT-1231 twice, as in r15 and r16),
sign-off command 25 min, clock report, own checks and hand-off 13 min:
2 h 13 min in all.

Results
=======

SIGNOFF PASS with 29 checks (``lock`` 2 of 2, DRC 1477 s, LVS 880 s),
CLOCK REPORT PASS, OWN CHECKS PASS and HANDOFF CHECK PASS (+9.5, +5.2 and
+5.7 ps at ss, ff and tt), with every figure of r16.

Setup margin
============

The sign-off figure ``setup_slack_ns`` is 0.0 in every mode and corner,
because the OFS-1 read latches end their borrowing paths at zero slack.
``scripts/setup_margin.py`` reads the sign-off command's timing folder
(``sta.tsv`` and ``setup.rpt`` of each mode and corner) and gives the worst
setup slack of register and port endpoints by clock, the largest borrow of
the latch paths that ``setup.rpt`` lists, and the slack of the half-cycle
read from the latches into the row sum registers (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk registers
     - core_clk ports
     - hclk registers
     - hclk ports
     - tdm_ref registers
     - tdm_ref ports
     - OFS-1 borrow
     - Half-cycle read
   * - func, ss
     - 0.020
     - 3.456
     - 3.942
     - 6.775
     - 5.524
     - 9.146
     - 0.967
     - 0.155
   * - func, tt
     - 2.757
     - 4.787
     - 7.189
     - 8.046
     - 10.224
     - 10.418
     - 0.866
     - 2.757
   * - func, ff
     - 3.840
     - 5.341
     - 8.394
     - 8.541
     - 11.094
     - 10.956
     - 0.823
     - 3.840
   * - shift, ss
     - 14.006 (scan_clk)
     - 28.145 (scan_clk)
     -
     -
     -
     -
     - 1.217
     - 14.006
   * - shift, tt
     - 16.493 (scan_clk)
     - 29.619 (scan_clk)
     -
     -
     -
     -
     - 1.116
     - 16.493
   * - shift, ff
     - 17.527 (scan_clk)
     - 30.231 (scan_clk)
     -
     -
     -
     -
     - 1.073
     - 17.527

In func at ss the worst core_clk register endpoint is the clock-gating
check at ``u_tdu.u_push_icg.u_gate_copy_1/GATE`` from
``u_cfg_link.enable_applied[15]``, 20 ps. The half-cycle read keeps
0.155 ns at ss. Port endpoints are grouped by the clock of the register
that launches them (an output) or takes them (an input). In shift every
register is on ``scan_clk``. The borrow is the largest of the five latch
paths that ``setup.rpt`` lists in each corner, not of all 64 latches.
