=============================================
r22: release 1.2 rebuilt in one make
=============================================

``make signoff HANDOFF_RUN=r22`` on a clean clone of commit 377c8e0 into an
empty build folder, with eight threads, as one make that was not stopped or
resumed. Run r21 had built the same design and flow, but its make stopped
once at placement and its sign-off command ran on a configuration that
commit 3d85016 later corrected. This run checks the landing commit as it
stands. The picture is the final database, and equals r21's pixel for pixel.

.. image:: r22-rebuild.png

Reproduction
============

Every database and output of the flow is identical to r21's. GDS and SPEF
carry time stamps, so they are compared by ``scripts/layout_digest.py``,
which leaves those out:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 in r21 and r22
   * - ``1_synth.v``
     - c2d4fcb0cb9be97efb7f9870d050c9bd
   * - ``2_floorplan.odb``
     - 8376a2ec80651415da8373a0e466db28
   * - ``3_2_scan.odb``
     - 4f7e5d2f9cb857ef22009ee2f05ce05d
   * - ``3_place.odb``
     - acc968695ea90d36d19864ff7f79e5e8
   * - ``4_cts.odb``
     - 0b852d325fbe793e326e7580f8a9a572
   * - ``5_1_grt.odb``
     - d34dbe59880800fd4600594b4caa37f8
   * - ``5_2_route.odb``
     - 421ad25ec7c70d1e49e11704fcaf8366
   * - ``5_3_eco.odb``
     - a65023a8f6e34e9aa1663df3af8a75f0
   * - ``6_final.odb``
     - 89813e6ecb4e35ff7726ec188cee1964
   * - ``6_final.v``
     - 523a5ea3696274b0b9c7975d366baf0d
   * - ``6_final.gds`` (digest)
     - 0206217c862a474215a6343120529979
   * - ``6_final_slow.spef`` (digest)
     - 2ba0ffc6b6ab952a352a096ec5dc2df7
   * - ``6_final_fast.spef`` (digest)
     - 819e7719d3d585e7f57f367b5db14dd2

The ECO stage's lines differ from r21's only in the route times. Its repair
route stopped on DRT-1231 twice at flop reset pins and routed in the third
session, as in r21, and the electrical rounds sized the same driver::

    eco: slew at st_a.u_sram/din0[5], driver wire11305 from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4

The clock report, the own checks' output and the pin table are r21's line
for line, and the offset table differs only in the run name. The sign-off
command's figures equal those of its r21 run with 3d85016's configuration
in every field but the RTL simulation time (57.6 s against 53.2 s), and
``--record`` left ``runs/signoff.csv`` unchanged.

Stage times from the start: placement 8 min, clock tree 17, global route
20, detailed route 41, the ECO stage 1 h 25 min, the GDS 1 h 28 min. The
sign-off command took 25 min (DRC 1,490 s of it), and the clock report, own
checks and hand-off views 14 min more: 2 h 7 min in all. This machine ran
r22 faster than r21 (GDS at 1 h 55 min), with no other run beside it.

Results
=======

::

    PASS  crossings    8 of 8 items passed, 86 s
    PASS  slack        42 of 42 items passed, 385 s
    PASS  bench        18 of 18 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1490 s
    SIGNOFF PASS ces_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CLOCK REPORT PASS
    chains: 16, 10882 flops on them, 10882 scan flops in the database
    hold buffers: 1469 cells, 14704.1 um2, standard cells 640518.1 um2, 2.30% against 8%
    OWN CHECKS PASS
    HANDOFF CHECK PASS

The figures are those of r21 (record ``r21-release.rst``): worst core_clk
register setup 0.133 ns at ss, hold +0.091 ns (func) and +0.086 ns (shift)
at ff, latest core_clk flop 3.395 ns, skew 0.641 ns at ss, OFS-1 within
0.058 ns, tdm_ref 3.197 ns and 0.230 ns, 1,469 hold buffers (2.30%),
46.81% at the floorplan, and hand-off differences of +6.1, +4.9 and
+5.8 ps. Mutants caught 30 of 30, and 20 of 20 in control.

Not checked: DRC density, and the inside of the SRAM macros in DRC and LVS
(the kit's black boxes). Power, IR drop and the paths through the macros
rest on their typical-only view and are estimates.
