=============
Design review
=============

The plan was reviewed against the requirements before design work started,
and a second review of the plan followed. The floorplan was reviewed again
after the jitter buffers moved to the core edges (rows R3), and the change of
the sample queue from 16 to 32 entries was reviewed before its layout run
(rows R4). The plan of release 1.1, lock hysteresis as a functional ECO on
release 1.0's final database, was reviewed in the same way against the
released design (rows E). The RTL repairs of release 1.2 changed the reset
rules of both handshake crossings and were reviewed against the changed
design (rows F). Each review worked
concrete cases through the plan and recomputed its budgets. Every case below failed on the plan as it
stood, and its fix is now part of ``spec.rst`` and ``interface.rst``, or for
rows E part of the ECO's patch, scripts and sign-off configuration. A fix
that only corrects a figure of the plan is closed, and every other row stays
open until its test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 24 23 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - A read right after an IDLE. With every AHB input registered before any
       decode, the slave cannot lower ``hreadyout`` in the read's first data
       cycle. The master then takes stale data, or else every IDLE costs a wait
       state.
     - serious
     - The address-phase decode comes before the first register. Reads take
       one wait state and IDLE gets a zero-wait OKAY.
     - AHB-Lite protocol monitor in the testbench, with IDLE responses and
       back-to-back reads of registers that hold different values.
     - closed: bench run ``ahb`` passes
   * - DR-2
     - A difference of 2^28 ns through two 40-bit integrators at R = 64
       grows by 2^12 and wraps. Circuit number and sample also need 36 bits
       in a 32-bit queue word.
     - serious
     - Subtract a reference taken from the circuit's first sample, saturate
       (now to 24 bits, see R2-1) and count saturations. The queue entry is
       ``{circuit[3:0], sample[27:0]}``.
     - Differential run with timestamps near 0x6000_0000 and a ToD load
       before enable, at R = 32 and 64, against the model. A 10 ms step in
       circuit 15's timestamps checks the saturation, its count and the
       queue entry.
     - closed: bench run ``playout`` passes (ToD load before enable, timestamps near 0x6000_0000, and on circuit 15 differences near 2^30 that wrap modulo 2^25 and saturate at both ends, with each saturation counted and the saturated samples checked through the frequency word). The long runs ``differential`` at R = 32 and at R = 64 (``make long-differential``, outside CI) pass against the model (frequency words within its read-time tolerance) with three decimations on each of the 16 differential circuits, after a ToD load before enable and with timestamps near 0x6000_0000. Circuit 15 saturates in both (12 and 109 saturations counted). They play 12.1 ms and 24.1 ms of frames in about 1.5 and 3 minutes
   * - DR-3
     - Every circuit at R = 8 with shortest fragments. The comb and PI rows
       need port slots after E4. Either a sample then takes 8 cycles and the
       queue overflows within about 0.2 ms, or overlapping samples collide on
       port 0.
     - serious
     - One job issued every two cycles at most, each reading at E1 and E2 and
       writing at E3 and E4. Comb and PI are jobs of their own with their own
       requests, under the same five-cycle guard.
     - Line-rate run of at least 50,000 cycles with no queue drop, printing
       the queue high-water mark. Wrapper assertions for one request per port
       per cycle and no read meeting a write on one address.
     - closed: bench run ``workload`` passes with no pending-queue drop over a 50,000-cycle window and prints the high-water mark (3). The wrapper assertions are live in every run. The five-cycle case is closed by run ``spacing`` (``make engine-spacing``, outside CI). A check bound into the engine sees 9 pairs of integrator jobs of one circuit issued exactly five cycles apart, and each of their 18 row reads returns the value that the earlier job wrote. Run ``queue_burst`` (``make queue-burst``), in which fifteen differential E1 circuits decimate in one playout burst while a T1 circuit sends shortest fragments at line rate, dropped two samples with the 16-entry queue, because decimating samples issue at least 11 cycles apart. With the 32-entry queue (rows R4) it passes with a high-water mark of 18 and 1,182 five-cycle pairs, all read correctly
   * - DR-4
     - The nominal T1 word was given as 101,187,585. 1.544 / 65.536 x 2^32 is
       exactly 193 x 2^19 = 101,187,584. The old word ran the T1 clock fast by
       one part in 10^8.
     - moderate
     - Word corrected.
     - Testbench assertion that the accumulator returns exactly to its start
       after 8,192 ``tdm_ref`` cycles at the nominal T1 word.
     - closed: bench run ``playout`` passes (accumulator period of 8,192 cycles, three times over)
   * - DR-5
     - ``tdm_rst_n`` alone while the toggles of the 16 circuits have mixed
       parities. Circuits whose toggle was 1 take a new word and the others
       keep the reset word, so some tributaries stop or run at the wrong
       rate. A request raised by the reset makes ``jbuf`` send a word into a
       domain in reset. After ``hresetn`` alone the core is reconfigured or
       not, by parity.
     - serious
     - Both ends of every handshake are reset by either domain's reset. The
       sender sends everything again when the far side leaves reset. After
       ``hresetn`` alone the core runs the reset configuration. No playout
       read for a tributary in reset.
     - A run for each reset alone in mid-traffic, with circuit ``n`` having
       made ``n`` frequency updates. It checks that no read goes to a
       tributary in reset, that every NCO word equals the core's within 5 us
       of release, the configuration after ``hresetn`` and the first counter
       read.
     - closed: bench run ``resets`` passes
   * - DR-6
     - A write in the first ``hclk`` cycle after ``hresetn`` rises. A two-stage
       reset synchronizer keeps the slave in reset while ``hreadyout`` is
       already high. The write completes with OKAY and is lost.
     - serious
     - ``hresetn`` is released synchronously by the fabric and used directly.
       Its release is timed as a north input.
     - Testbench write in the first cycle after ``hresetn`` ends, then a read
       back. Recovery and removal on ``hresetn`` in sign-off timing.
     - closed: bench run ``resets`` passes, and the sign-off timing of run r05 has recovery and removal from ``hresetn`` passing at every corner, into the core-side reset synchronizer ``u_rst_h_core`` too
   * - DR-7
     - A T1 re-centre by 64 words moves 2,048 bits, which is 10.61 frames of
       193 bits. AIS of any length after an underrun also leaves the data off
       the frame pulse, and every time slot is misrouted.
     - serious
     - Payload is whole frames (E1 8 words, T1 6 words with the F bit added
       by the serializer). Slips and re-centring move whole frames, with
       centres of 64 and 60 words. AIS comes in whole frames and data resume
       on a frame start.
     - Runs with a T1 overrun (source 10% fast) and an E1 underrun. The
       model checks that every ``trib_frame`` pulse afterwards marks the first
       bit of a payload frame.
     - closed: bench run ``playout`` passes
   * - DR-8
     - Circuit 9 switched from E1 to T1 while running. Nothing carries the
       type into ``tdm_ref``, so ``trib_frame`` keeps a 256-bit period.
     - moderate
     - Type and enable travel with the frequency word under one toggle. A
       type change restarts the circuit.
     - Switch a running circuit and check that the frame spacing becomes 193
       bits. The sign-off crossing check shows the bits qualified by that
       toggle.
     - closed: bench run ``playout`` passes (193-bit frames after the switch)
   * - DR-9
     - The 512x32 macros have vertical met4 supply bars. Turned by 90
       degrees, the bars run parallel to the met5 straps and stay
       unconnected. Unturned, four of them side by side need 2,732 um
       (4 x 683.1 um) of a centre about 2,095 um wide.
     - serious
     - No macro is turned. The jitter buffers form two rows (lower R0, upper
       MX, port 1 edges facing the inner channel) and ``pts``, ``st_a`` and
       ``st_b`` one column on the east side.
     - Flow through placement with the power grid, with no unconnected supply
       and no illegal macro. The floorplan check in CI holds orientations and
       channel widths.
     - closed: flow check and floorplan check pass on the placed trial
   * - DR-10
     - The core was sized without taps or scan flops. About 0.05 mm2 of taps
       and 0.03 mm2 of scan growth put the starting utilization near 48%
       instead of 46%.
     - moderate
     - The core is sized from the scan-mapped cell area plus taps plus
       macros, about 2,625 x 1,875 um, recomputed from the first synthesis.
     - The floorplan check reads the utilization after taps and scan
       replacement.
     - closed: the floorplan check reads 46.3% after taps and scan replacement
   * - DR-11
     - The plan held the mean insertion plus a late offset to 3.5 ns, but the
       cap binds every sink. A 3.05 ns mean with 0.5 ns of spread puts flops
       at 3.55 ns, and a root mux, five clkbuf_16 levels and a clock gate
       already come to about 2.9 ns at ss.
     - moderate
     - The latest sink of any kind must arrive by 3.5 ns at ss. The plan is a
       2.8 ns mean and a 3.3 ns latest sink, and OFS-2 is used only if that
       still holds.
     - The clock script reports the latest arrival of each kind of sink at ss
       and ff, after the tree is built and at sign-off.
     - closed: the clock script reports the latest sink of each kind at ss and ff, after the clock stage and on the final database. In run r04 the latest flop is at 4.340 ns at ss on the final database with extracted parasitics (macros 4.323 ns), in run r05, with trees of fixed depth on the fitted wires, at 4.407 ns (macros 3.774 ns, mean flop 3.732 ns), in run r06, with a branch buffer under every gate, at 4.532 ns (macros 4.125 ns, offset pins 2.964 ns, mean flop 3.988 ns), and in run r08, on r06's tree with larger leaves, at 4.544 ns (macros 4.136 ns, offset pins 2.968 ns, mean flop 3.998 ns). Inverter trees tried at the clock stage after run r07 brought the mean flop to 3.40 ns on placement estimates but the latest flop only to 4.09 to 4.27 ns. Run r10, with gate copies and four clkinv_16 levels, put the latest flop at 3.716 ns (macros 3.407 ns, mean flop 3.251 ns), and run r11 on the same trees at 3.715 ns. Run r12, with gates and matching cells that drive their flops directly, put it at 3.558 ns (macros 3.411 ns, mean flop 3.170 ns, flop skew 0.638 ns), and run r13 at 3.543 ns. Run r14, whose tree levels cut the sinks into halves of equal clock load, put it at 3.434 ns (macros 3.199 ns, mean flop 3.166 ns, flop skew 0.652 ns), under the cap. Closed by run r14
   * - R2-1
     - An E1 source at +50 ppm with a constant 200 us transit, in
       differential mode. Arrival time less timestamp is always 200 us, so
       every sample is 0 once the reference is taken off. The NCO stays at
       2^27 while the buffer gains 102 bit/s, and the circuit slips about
       every 20 s. An extra 1 us on the first fragment makes every later
       sample -1 us and the PI integral ramps without end, because no NCO
       change can move the sample.
     - serious
     - The differential sample is taken at playout. Pending timestamps wait
       in ``pts`` until ``jbuf`` plays the fragment's first word, and the
       sample is the time base at that moment less the timestamp, less the
       reference. It is saturated to 24 bits, and the queue entry stays
       ``{circuit[3:0], sample[27:0]}``.
     - Differential runs with the far end offset in frequency (for example
       +50 and -50 ppm) and a constant transit. The frequency word converges
       to the model's and the sample returns to zero.
     - partly closed: bench run ``playout`` passes with the far end offset by +5% and -5% in its timestamps (scaled from 50 ppm so that the slope shows within one decimation). Differential frequency words are compared within the read-time tolerance of the model, not bit for bit
   * - R2-2
     - The state macros hold read data only until their next rising port 1
       clock, and the macro model drives them invalid about 1 ns after it.
       With OFS-1 that edge comes 1.0 ns before the sum registers capture
       (1.4 ns with OFS-2), so short paths such as adder bit 0 store expired
       data. STA shows about 5 ns of hold slack, because the Liberty arc
       starts at the falling edge, and RTL simulation has no skew.
     - serious
     - The port 1 read data of ``st_a`` and ``st_b`` pass a latch gated by
       the macro's own port 1 clock, which holds them however early that
       clock is. The latches are clocked from the macro pin's branch.
     - The clock script reports the skew between each state macro's port 1
       clock pin and its latch gates, and for ``jb0`` to ``jb3`` and ``pts``
       between the macro clock pin and the registers capturing its read
       data, at ss and ff after the tree is built and at sign-off.
     - closed: run r04's clock report on the routed database with extracted parasitics has the ``st_a`` and ``st_b`` latches within 12 ps of their macro pin, and the registers that capture ``jb0`` to ``jb3`` and ``pts`` read data 0.12 to 0.70 ns before it, at ss and ff
   * - R2-3
     - An E1 circuit has played words 0 to 3 of a frame when ``tdm_rst_n``
       alone is asserted. The tributary restarts at the start of a frame while
       the read pointer is at word 4, so the frame pulse would mark time slot
       16 as time slot 0, and whole-frame slips would keep the error. A core
       reset alone gives the reverse case.
     - serious
     - None needed in the design as specified. Every mailbox word carries its
       frame-start flag from ``jbuf``, and the serializer raises the frame
       pulse (and inserts the T1 F bit) only at a flagged word, so the pulse
       follows the data whatever either side's reset did.
     - Bench runs with each reset alone in mid-traffic. The model checks that
       every frame pulse marks the first bit of a payload frame afterwards.
     - closed: bench run ``resets`` passes, with every frame pulse checked after each reset
   * - R2-4
     - An E1 circuit with one-frame fragments sits at its centre and one
       fragment is lost. Nothing takes its place, so the next frame plays
       125 us early, the fill drops by 8 words for good and, in adaptive
       mode, the loss enters the loop as an 8-word phase step. Eight isolated
       losses later the buffer underruns.
     - serious
     - A sequence gap of ``diff`` fragments inserts ``diff x length`` words of
       all ones ahead of the next payload (whole frames, at most 128 words
       with the payload), with ``gem_ready`` low while they are written. The
       adaptive sample counts the filler. A dropped fragment leaves the
       sequence unchanged, so the next good fragment fills its place too.
     - Bench run with lost and dropped fragments: fill and frame positions
       unchanged by the loss, filler played as all ones, counters as the
       model's.
     - closed: bench runs ``errors`` and ``playout`` pass (gaps with filler, the filler dropped with its fragment)
   * - R3-1
     - The AHB pins and ``ahb_regs`` in the north-east corner reach
       ``cfg_link`` in the centre band only through the 159 um between
       ``jb3`` and ``st_b``. That is about 515 vertical met2 and met4 tracks
       against 516 crossing nets (447 configuration bits, read address and
       data, events and toggles) plus the port pins of ``st_b`` and ``jb3``
       beside it.
     - serious
     - The AHB pins and ``hclk`` moved to the north edge west of ``jb2``,
       above the west band, which is open to the centre band over its whole
       height. The 88 pins need 81 um of the 290 um span.
     - Global routing of the full design without overflow at the corridor;
       the floorplan check holds the pin spans.
     - closed: global routing of run r04 left no overflow, and the floorplan check passes
   * - R3-2
     - The plan had ``pts`` facing the centre band. In the south row it lies
       under ``st_a``, so its port 1 edge faces the port 0 edge of ``st_a``
       across the 60 um gap.
     - minor
     - Table corrected. The gap carries the port 0 nets of ``st_a`` and the
       port 1 nets of ``pts``, about 76 against 88 met3 tracks and met5.
     - None needed.
     - closed
   * - R3-3
     - ``pts`` is read by ``tdu``, whose units sit up to 1.6 mm away in the
       west band. The read has half a cycle, and its capture register must be
       clocked within 0.5 ns after the ``pts`` port 1 clock.
     - moderate
     - None in the plan. The read data go into one register stage, which the
       timing-driven placer keeps beside the macro. The clock stage hangs the
       ``pts`` clock pin on the leaf net whose flops arrive nearest those
       registers.
     - Sign-off setup at ss on the read path, and the clock report's
       read-expiry rows for ``pts`` at ss and ff on the routed database.
     - closed by run r08: the ECO stage gives the ``pts`` port 1 clock leaf a slower cell where the capture registers are clocked later than the allowance less 0.1 ns at ss on the extracted wires (clkdlybuf4s25_2 in place of clkbuf_4), and the clock report on r08's final database has them 0.259 to 0.280 ns after the macro pin at ss and 0.079 to 0.094 ns at ff, within the 0.5 ns allowance; sign-off setup and hold pass. Runs r06 and r07 had 0.526 to 0.549 ns at ss, and run r05 0.13 ns before to 0.01 ns after
   * - R3-4
     - With the rows 943 um apart, the playout registers cannot sit near all
       four read ports at once, and a macro whose read data are captured far
       away may not share a leaf cluster (at most 120 um) with the capture
       registers.
     - moderate
     - None in the plan. The four read buses pass one 4:1 select into the
       32 mailbox data registers, which the timing-driven placer puts between
       the rows. The clock stage hangs each port 1 clock pin on the nearby
       leaf whose flops arrive nearest those registers, so the match is in
       time, not in place.
     - The clock report's read-expiry rows for ``jb0`` to ``jb3`` at ss and
       ff on the routed database.
     - closed: run r04's clock report on the routed database has the capture registers of ``jb0`` to ``jb3`` 0.12 to 0.70 ns before their macro pins at ss and ff
   * - R3-5
     - The taps were given as one every 14 um of row, which would put
       starting utilization at 46.9%. The tap cells stand 14 um apart
       staggered between rows, one in every 28 um of each row.
     - minor
     - Wording corrected.
     - None needed.
     - closed
   * - R4-1
     - The engine-load text derived the queue's peak from rules that no longer
       matched the engine. The issue rules still described comb and PI
       holding registers, which give one decimating sample every 9 cycles,
       while the text counted 11, and it put every adaptive sample behind the
       burst with one decimation among them. Worked cycle by cycle over every
       commit and decimation phase, the worst burst peaks at 16 entries by
       those rules and at 20 with an 11-cycle hold.
     - minor
     - The issue rules now describe the engine's slot table (decimating
       samples at least 11 cycles apart), and the load text gives the peak
       of 20 and the measured 18.
     - None needed.
     - closed
   * - R4-2
     - The outline and size figures were left at the frozen RTL's (0.474 mm2
       and 46.3%, 45,336 instances), and the change's area was undercounted
       (512 flops, not about 450).
     - minor
     - Figures updated. The core keeps the frozen size, and the floorplan
       database reads 46.8% with the new queue.
     - The outline check on the final run.
     - closed: run r10's outline check reads 46.82% at the floorplan database
   * - R4-3
     - Circuit 0 restarts (a change to its ``CIRCUIT_CFG``) while its samples
       wait behind a decimating burst. It is disabled for only eight cycles
       and enabled again before they reach the head, so samples of the old
       run enter the new run's integrators, in nanoseconds if the restart
       made an adaptive circuit differential or the reverse.
     - moderate
     - Each queue entry has a live flag. An entry dies while its circuit is
       disabled or its mode or type changes, and ``tdu`` pops and drops a
       dead head itself. Comb and PI steps of a restarted circuit already
       leave its frequency word and lock bit alone.
     - Bench run ``queue_restart``: circuit 0 restarted with samples queued,
       its frequency word nominal until the new run's first decimation and
       equal to the model's after it.
     - closed: run ``queue_restart`` passes in CI and in run r10's sign-off bench, and fails on the queue without the flags (49 errors)
   * - E-1
     - The ECO netlist taken as the difference between a synthesis of the
       whole patched design and that of release 1.0. One flat ABC run
       renumbers and remaps every combinational cell (``_56950_`` in run
       r07, ``_49549_`` in run r10), so the difference lists nearly all of
       the 48,000 cells, and the ECO would replace placed, hold-buffered and
       routed logic all over the die.
     - serious
     - Only the new logic is synthesized, as small modules whose ports are
       existing nets and registers of release 1.0 (the engine's
       ``filter_input`` and lock flops, the configuration capture,
       ``hwdata[31:16]`` and the read-mux term), and inserted into the
       database. The equivalence check against the full synthesis of the
       patched RTL proves the result.
     - The ECO record lists every cell and net added, removed or rewired.
       Sign-off ``equiv`` and ``rtl`` pass on the ECO netlist, and the
       ``frozen`` figures lie inside the ECO's targets.
     - closed by run r18, and again by the release run r19: the ECO netlist
       is 282 logic cells and, in r19, 9 clock cells (records r18 and r19);
       ``equiv`` and ``rtl`` pass on the ECO netlist against the patched
       copy's full synthesis. In r19 the ``frozen`` goal on rerouted nets is
       missed (1,008 against 1,000; see E-3)
   * - E-2
     - The new flops hung on a neighbour's clock cell. On a free-running
       cell the core copy of ``U`` follows the hclk bus in every core cycle,
       so a write of 0x0040_0010 changes ``U`` before ``L``. Five or six
       more sinks on an ``sdlclkp_4`` copy that already drives six flops
       add about 13 ps each, more than the 23 ps by which the latest
       ``core_clk`` flop is inside the cap, and break the 0.22 ns bound on
       clock-pin slew.
     - serious
     - Every new group of at most six flops with one enable gets its own
       gate copy, and the 16 configuration bits hang on copies of the gate
       that takes the rest of the configuration word, so ``L`` and ``U``
       change together. Every free-running group gets its own matching
       cell. No antenna diode goes on a clock net. The clock report on the
       ECO database is one of the ECO's targets.
     - Clock report on the ECO database at ss and ff (latest flop and SRAM
       pin, skew, OFS-1). Sign-off crossing check on the ECO netlist. A
       bench write of ``LOCK_THRESH`` that changes both halves, read back
       and applied at one decimation.
     - open: in run r18 29 clock pins of the new flops were
       over 150 ps at tt (209.7 ps), because their groups were legalized
       spread out. The gate copies are now formed again from the flops'
       legal places (four ``hclk`` and four ``core_clk`` copies of four flops
       each), and in r19 the sign-off clock-slew items pass (148.3 ps worst,
       on the matching cell of the three engine flops), the clock report
       passes on the ECO database (latest core_clk flop 3.476 ns, SRAM pin
       3.247 ns, skew 0.651 ns at ss, OFS-1 within 0.095 ns), the crossing
       check passes and bench run ``lock_word`` passes. Run r20, with
       the same insertion and other routes, put the three engine flops on
       the matching cell at 156.1 ps: legalization placed that cell 55 um
       from its place, so its slew rests on the router
   * - E-3
     - The keep list of the ECO's ``frozen`` check. ``logic``,
       ``clock_tree``, ``netlist`` and ``base_layers`` fail by definition
       once flops are added. Release 1.0's final database is filled, so
       placing a cell removes filler and ``placement`` fails. Start cells
       that repair resizes are legalized and move. The ECO route of run r15
       stopped on DRT-1231 at a reset pin of ``u_cfg_link.cfg_word[360]``,
       beside the configuration capture, so a ``nets_rerouted`` target equal
       to the changed nets fails.
     - moderate
     - Keep ``ports``, ``pins``, ``pin_order``, ``outline`` and
       ``placement``, with ``except`` on the removed filler and its reason.
       Repair adds buffers and resizes no start cell. Targets are set on
       ``cells_added``, ``cells_removed``, ``cells_moved`` (0) and
       ``nets_rerouted``, with an allowance for the router's access retries.
     - Sign-off ``frozen`` check on the ECO configuration.
     - closed by run r18: ``frozen`` passes (5 of 5) with ``ports``,
       ``pins``, ``pin_order``, ``outline`` and ``placement`` kept and the
       goals met (340 cells added, none removed, moved or resized, 997 nets
       rerouted). The ``except`` list of removed fillers is not needed,
       because the placement keep does not judge filler cells: with it, the
       first sign-off run failed on its 679 names matching no change. In
       the release run r19 ``frozen`` passes again (338 cells added, none
       removed, moved or resized), but the goal on ``nets_rerouted`` is
       missed: 1,008 against 1,000, from 460 new and rewired nets and the
       router's rip-up beside them (listed in ``signoff/pending``)
   * - E-4
     - The claim that with ``U`` = 0 every output equals release 1.0's is
       false in shift. The 16 new hclk flops lengthen chain 12 from 614 to
       630 and the new core flops lengthen core chains, so a release 1.0
       pattern leaves ``scan_out[12]`` 16 cycles later. Sign-off ``equiv``
       does not compare ``scan_out``.
     - moderate
     - The claim is made for func only. The chain lengths of release 1.1
       are given in the integration notes.
     - Scan shift simulation through every chain of the ECO netlist with the
       new lengths. The release 1.0 testbench passes on the patched RTL with
       ``U`` = 0.
     - closed by run r18 and the function sign-off, and again by run r19:
       the scan shift simulation passes through all 16 chains of the ECO
       netlist (chain 11 666 flops, chain 12 630, 10,835 flops), and the 1.0
       bench passes on the patched copy with ``U`` = 0
   * - F-1
     - An ``hresetn`` pulse of 25 to 35 ns, released just after an hclk
       edge, spans two rising edges and clears the configuration, where the
       interface said that a pulse shorter than two hclk periods leaves it
       unchanged.
     - minor
     - The interface now counts rising edges, as the specification and the
       RTL do: two edges clear the configuration, one leaves it.
     - ``make crossing-sim``: pulses low at one, two and three rising edges,
       each with a read or write in the first cycle after the release.
     - closed: ``make crossing-sim`` passes
   * - F-2
     - At power-up with ``hclk`` starting late, an ``hresetn`` that spans one
       rising edge leaves the configuration registers, which have no reset of
       their own, in their power-up state, and hclk sends that state to the
       core.
     - minor
     - The integration notes and the interface require ``hresetn`` to span
       two rising hclk edges at power-up as well.
     - None. The benches power up with longer resets.
     - closed by the integration notes
   * - F-3
     - A configuration write while ``STATUS.core_in_reset`` is 1 and the
       transfer abandoned in that reset is still unanswered waits one cycle
       in the write-wait state, where the interface promised a zero-wait
       OKAY.
     - minor
     - The interface now allows one wait state in that window (about 130 ns
       after the reset). The RTL is left as laid out in run r21.
     - None in the bench.
     - closed by the interface text

The reviews also checked and found sound the integrator row schedule and its
issue guard, the macro depths and port roles, one payload write per cycle, the
half-cycle read with OFS-1 (about +0.5 ns of slack at ss, and about -0.4 ns
without it, both estimated from the typical-only SRAM view), the E1 word 2^27,
the mailbox round trip and the sizing of 30,650 to 40,233 instances over the
allowed counter range. They found the same for the pins per edge, the
``tdm_ref`` insertion and skew, the port budgets against the forwarded
clocks, and the hold-buffer and IR budgets.

The review of release 1.1 found sound the lock select in the engine (one comb
job at a time, and the next job sees the updated bit), ``U < L``, ``U`` and
``L`` at 0 and at 0xFFFF, a write of ``LOCK_THRESH`` while circuits are
locked (no restart), each reset alone (both halves return to 0 and the word
is sent again), the crossing qualified by the configuration take, shift mode
with the gates open and the resets held, and the budgets of hold buffers and
of the longest chain.

The review of release 1.2 found sound the frame-sync step with TEQD, EqD and
TOD_NS taken in the sync cycle, the ring flush during a head read and a
restart there, the host crossing under ``hresetn`` and under a core reset in
either order with the other, a core read meeting a core reset, the safe
default of the response state machine, the tributary crossing under short
and overlapping resets and with ``tdm_ref`` starting late, and the enable that
a tributary must acknowledge before it is served. Two cases were found near
their margin without a fault: a write freed by the core reset against a late
core capture (no slack beyond the crossing's ``set_max_delay``), and a
``tdm_rst_n`` pulse under about 2 ns against the first sample of the link.
