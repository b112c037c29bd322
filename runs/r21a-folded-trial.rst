=====================================================
r21a: trial of the RTL with lock hysteresis folded in
=====================================================

``make signoff`` on a clean clone of commit 0ebe78f from an empty build
folder, with eight threads. That commit folds the lock hysteresis patches of
release 1.1 into ``rtl/``, ``model/`` and ``tb/`` and takes the ECO out of
the build, and has none of the five RTL repairs of release 1.2. The run was
started to find what the flow of release 1.0 does with a changed RTL before
the repairs were ready. The picture is the final database.

.. image:: r21a-folded-trial.png

Result
======

The flow ran to the GDS without a change: detailed routing at 47 minutes,
the ECO stage at 1 h 44 min and the GDS at 1 h 47 min. The sign-off command
passed 28 checks and failed one::

    FAIL  electrical   17 of 19 items passed, 416 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst jb1.u_sram/din0[6] 1.516 ns (at most 1.5)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst jb1.u_sram/din0[6] 1.516 ns (at most 1.5)
    SIGNOFF FAIL ces_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The clock report, the own checks (scan shift through 16 chains and 10,835
flops, reset simulation, 1,065 hold buffers at 1.67%, outline 46.85% at the
floorplan and 49.29% final) and the hand-off check (+6.7, +5.0 and -7.2 ps)
passed.

============================  ==========================  ==========================
Figure                        Release 1.0 (r17)           r21a
============================  ==========================  ==========================
Worst core_clk register, ss   0.020 ns                    0.175 ns
Hold func ss / tt / ff        +0.295 / +0.186 / +0.087    +0.454 / +0.161 / +0.075
Hold shift ss / tt / ff       +0.271 / +0.088 / +0.059    +0.282 / +0.093 / +0.053
Latest core_clk flop, ss      3.477 ns                    3.410 ns
core_clk skew ss / ff         0.652 / 0.228 ns            0.658 / 0.226 ns
OFS-1 error at ss             within 0.093 ns             within 0.049 ns
Clock slew, tt                141.3 ps                    144.0 ps
Cells, wire                   636,297 um2, 3.572 m        637,307 um2, 3.604 m
Power (estimate)              82.58 mW                    82.80 mW
============================  ==========================  ==========================

Diagnosis and fix
=================

The pin over the limit is a payload write data input of ``jb1``. Its net
runs about 400 um from ``buf_2`` ``place6497``, and the extracted wire puts
0.150 pF on that buffer. The ECO stage's repair and both electrical rounds
saw it::

    eco: before electrical round 2, 1 pins over the slew limit and 0 over the capacitance limit, setup 0.000 ns at ss, hold 0.075 ns at ff
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 19 slew violations.
    eco: electrical round 2, wires removed from 0 nets

``repair_design`` times the nets that it changes without wire and changed
nothing on this one. On the same database, ``buf_4`` in place of ``buf_2``
takes the pin to 0.86 ns. Commit 10e9bf1 makes each electrical round size up
the buffer or inverter that drives a pin still over a slew limit after
``repair_design``, to at least twice its drive. Tried on this run's ECO
database, it sized ``place6497`` to ``buf_4`` and left no pin over a limit.
The release run r21 has the fix.
