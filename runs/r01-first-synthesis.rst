=================================
r01: first synthesis at full size
=================================

The first synthesis of the whole RTL ran with ``PERF_COUNTERS`` = 6, the value
the plan expected to come nearest 37,000 instances. Yosys mapped for delay at
ss with the flow's own ABC script (``make synth``).

::

   51732 4.61E+05 cells            (stat, the seven macros included)
   Chip area for module '\ces_top': 460500.406400

That is 51,732 instances and 0.46 mm2 of cells, 40% more than the plan's
37,000. The run used the RTL as it stood just before its first commit
(88eedd7). The design is register-heavy: 11,371 flops, of which the tributary crossings (16 mailboxes and frequency words on
each side), the engine and the configuration copies hold the most beyond the
plan's estimates. The counter index alone measured about 1,560 cells in its
unit synthesis.

Decision: no allowed value reaches 37,000, and 3 comes nearest, so
``PERF_COUNTERS`` became 3. The same flow then gave 45,336 instances and
0.409 mm2 (run r02). Nothing was padded or cut to reach a size.

Not checked here: timing. The unit syntheses showed that Yosys's plain
``abc -D`` builds every carry chain as a ripple of about 0.95 ns a bit at ss,
which is why the flow's script maps with ``dch`` and buffering and why the
engine's 40-bit adder is built from kit cells.
