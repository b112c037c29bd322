=====================
ces_top specification
=====================

``ces_top`` is the downstream TDM circuit-emulation block of our GPON ONU. It
takes GEM fragments for 16 E1 or T1 circuits from the GTC framer, holds their
payload in a jitter buffer, measures the timing of every fragment against the
PON time base and recovers the clock of each circuit with one time-shared
digital PLL. The PLL steers a numerically controlled oscillator (NCO) for each
tributary on the local 65.536 MHz oscillator, and the tributary leaves the
block as a gapped clock with its data and frame pulse.

The block is one flat level in sky130hd. It holds seven SRAM macros and about
37,000 instances, and its core runs at 83.33 MHz. Everything seen at the ports
and in the registers is given in ``interface.rst``.

Release 1.1 adds hysteresis to the lock bit of every circuit. It is built as a
functional ECO on the final database of release 1.0, and the text that it
changes is marked "from release 1.1".


Data flow
=========

Data enters at the west edge, is buffered in the centre and leaves at the east
edge. Configuration and counters are reached from the north.

#. ``gem_ingress`` takes one 32-bit word per core cycle from the GTC framer,
   matches the fragment's port ID against the 16 circuits, checks its length
   and sequence number, and writes the payload into the jitter buffer as it
   arrives. At the last word the fragment commits, or it is dropped and its
   words are discarded.
#. ``jbuf`` keeps the pointers, fill and state of every circuit over four
   512x32 macros. It answers the word requests of the tributaries through one
   mailbox per tributary.
#. ``tdu`` keeps the PON time base and makes one phase sample per fragment.
   In adaptive mode the sample is the fill error when the fragment arrives.
   In differential mode it is the time at which the fragment's first word is
   played, less the fragment's source timestamp. The timestamps wait in the
   ``pts`` macro until then.
#. ``dpll`` runs a second-order CIC decimator and a PI filter for every circuit
   on one engine, whose state is kept in the ``st_a`` and ``st_b`` macros. Its
   output is one frequency word per circuit.
#. Each ``nco_serializer`` adds its circuit's frequency word to an accumulator
   every ``tdm_ref`` cycle. The accumulator's top bit is ``trib_clk``, and the
   data and frame pulse change on its falling edge.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - Unit
     - Clock
     - Function
     - Estimate (instances)
   * - ``gem_ingress``
     - core_clk
     - Skid stage, 16-entry port-ID match, fragment parser, sequence check,
       payload write
     - 2,500
   * - ``jbuf``
     - core_clk
     - Pointers, fill, states and slips of 16 circuits over four 512x32
       macros, playout reads, mailboxes
     - 3,000
   * - ``tdu``
     - core_clk
     - Compensated time base, ToD load, offset register, adaptive and
       differential samples, pending timestamps, sample queue
     - 2,000
   * - ``dpll``
     - core_clk
     - Time-shared CIC decimator and PI filter over two state macros,
       frequency word and lock per circuit
     - 5,000
   * - ``perf_counters``
     - core_clk
     - ``PERF_COUNTERS`` x 16 counters of 32 bits, read one at a time
     - 11,500 at 6
   * - ``nco_serializer`` x 16
     - tdm_ref
     - 32-bit NCO, tributary clock, serializer, frame pulse
     - 6,400
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave, registers, configuration transfer, interrupt,
       counter access
     - 5,000
   * - Wrappers
     - all
     - Test clock muxes, clock gates, reset synchronizers, handshakes,
       SRAM wrappers, memory clear
     - 1,000

The core side of the crossings is kept in ``cfg_link`` (configuration and
register reads) and ``trib_link`` (frequency words and mailboxes). Both are
counted with the wrappers.

``cfg_link`` compares each configuration that it takes with the one it holds.
When any field of a circuit that is enabled before and after changes, the new
fields apply at once and that circuit's enable is held low for eight core
cycles. Every unit therefore sees the restart as a disable followed by an
enable. The eight cycles also cover the two ingress stages between the port-ID
match and the parser, so a fragment matched under the old fields is discarded
and counted as dropped.


Fragments
=========

A fragment is the run of words from ``gem_sof`` to ``gem_eof`` on one port ID.
Word 0 is a control word with a 16-bit sequence number, the L and R flags and
the payload length in words. Word 1 is the source timestamp in ToD nanoseconds,
the unit of our own time base. The payload follows as whole frames. An E1
frame is 32 bytes (8 words). A T1 frame keeps its 24 bytes (6 words) and the
serializer adds the F bit. The shortest fragment is therefore one T1 frame,
8 words in all.

The bit layout and the drop and sequence rules are given with the GEM stream in
``interface.rst``. Fragments with the L flag set are stored as all ones. The R
flag is not used by this block.


Jitter buffer
=============

Each circuit owns 128 words. Circuit ``c`` uses macro ``jb[c/4]`` (integer
division) at address ``{c mod 4, pointer[6:0]}``. Three pointers are kept per
circuit as 8-bit stream counters, and the low 7 bits address the word:

* the committed write pointer, which moves at each fragment commit,
* the speculative write pointer, which follows the payload words as they are
  written and returns to the committed pointer when a fragment is dropped,
* the read pointer.

The fill is the committed write pointer less the read pointer, modulo 256, and
lies between 0 and 128. The frame length ``F`` is 8 words for E1 and 6 words
for T1. The buffer centre ``C`` is 64 words for E1 and 60 words (10 frames) for
T1.

Each circuit is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Playout
     - Leaves when
   * - DISABLED
     - No words are served.
     - The circuit is enabled. It goes to FILLING with every pointer and
       ``word_in_frame`` at zero.
   * - FILLING
     - All ones (AIS), with frame flags.
     - A request is served while the fill is at least ``C`` and
       ``word_in_frame`` is 0. That request gets the data word at the read
       pointer and the circuit is PLAYING.
   * - PLAYING
     - Words from the buffer.
     - A request finds the fill at 0. This is an underrun. The underrun
       counter and interrupt bit are set, and the circuit returns to FILLING
       and answers this request with AIS.

Every served word, data or AIS, advances ``word_in_frame`` by one, and it
wraps at ``F``. The mailbox receives the word with its frame-start flag, which
is set when ``word_in_frame`` is 0. The read pointer stops and restarts only
at a frame boundary, so data and AIS both come in whole frames and data always
resume on a frame start.

A sequence gap is filled so that a lost fragment costs only its own frames.
When a fragment passes its checks with ``diff`` between 1 and 32,767, the
ingress inserts ``diff x length`` words of all ones ahead of its payload,
limited to the largest whole number of frames that keeps filler plus payload
within 128 words. The filler goes through the same write path as payload,
one word per cycle, and ``gem_ready`` is low while it is written, so the
stream stalls for at most 128 cycles per gap. Filler and payload then commit
together, so fill and playout timing are as if the lost frames had arrived
as AIS. A dropped fragment leaves ``expected`` unchanged, so the next good
fragment sees the gap and fills it too. A fragment dropped after its filler was
written takes the filler with it, and the next good fragment fills the gap
again.

Overrun is handled when a fragment's control word passes the length and
sequence checks and carries neither ``gem_err`` nor ``gem_eof``, counting
filler and payload together. If
``fill + filler + length`` exceeds 128, the read pointer moves forward by
``k`` whole frames, with ``k = ceil((fill + filler + length - C) / F)``. The
overrun counter and interrupt bit are set and the circuit's pending timestamps
are flushed. This makes room before any payload word is written, and a payload
write therefore never lands on an unread word. The slip happens even if the
fragment is dropped later. Because slips move the read pointer by whole frames,
they leave ``word_in_frame`` unchanged.

The read pointer never passes the write pointer. When filler and payload
together reach the centre, the slip would empty the buffer or pass the write
pointer, whether the read pointer is at a frame start or in mid-frame. The
buffer is then emptied instead. The read pointer takes the write pointer, the
circuit returns to FILLING without counting an underrun, and it plays all ones
until it has refilled to the centre and restarts on a frame start. This is
still an overrun, which sets the overrun counter and interrupt bit and flushes
the pending timestamps. The same happens when the rest of the frame being
played does not fit beside the new words, which only filler can cause.
``word_in_frame`` runs on through the AIS words, so frames stay aligned.

Each tributary raises a word request by a toggle in the ``tdm_ref`` domain,
which is synchronized into the core. ``jbuf`` serves at most one request per
cycle, in round-robin order. It reads port 1 of the macro (or makes an AIS
word), registers the data, writes the tributary's mailbox
``{frame_start, data[31:0]}`` and toggles the acknowledge. Requests of a
disabled circuit, every request from the fourth ``core_clk`` cycle after
``tdm_rst_n`` asserts until it ends, and
every request of a tributary that has not yet acknowledged its enable are not
served.

At each commit ``jbuf`` reports to ``tdu`` the fill at the fragment's control
word (after any slip, with the filler), the address of the fragment's first
payload word (after the filler) and its timestamp. It also reports each word played in PLAYING with its circuit and
address, and each slip or underrun as a flush.


Timing difference unit
======================

Time base
---------

The local time ``T`` is a 32-bit ToD value in nanoseconds that advances by 12
every core cycle. ``T`` counts from 0 at the release of the core reset and
takes frame syncs during the memory clear. It is aligned to the OLT at
downstream frame boundaries (``pon_frame_sync``) and compensated for the
downstream delay by

::

   comp = (TEQD - eqd) >>> 1        signed 32-bit

where ``eqd`` is ``pon_eqd`` registered on ``pon_eqd_load`` and ``TEQD`` is a
configuration register. We recompute ``comp`` at every frame sync, and an EqD
update therefore takes effect at the first frame sync after its
``pon_eqd_load``. A load in the same cycle as a frame sync counts for the next
one. ``TEQD``, ``eqd`` and ``TOD_NS`` are taken as they hold in the cycle of
the frame sync, so a later EqD load or configuration transfer never changes a
step in progress. The next value of ``T`` is:

::

   armed ToD load and pon_sfc == TOD_SFC:   T' = TOD_NS + comp_new
   other frame sync:                        T' = T + 12 + (comp_new - comp_old)
   any other cycle:                         T' = T + 12

Any step of ``T`` goes with opposite sign into the offset register,

::

   offset' = offset - (T' - (T + 12))

and the samples use ``S = T + offset``, which advances by exactly 12 every
cycle and never steps. An EqD update and a ToD load on one frame sync are
therefore one step, and their order does not matter. An EqD update enters only
as an offset and never as a phase step into the fill or the timing loops. The
ToD load sets the "ToD load done" interrupt bit and disarms itself.

The step is worked out over the cycles after the frame sync. ``TOD_NOW``
shows a step from the twelfth core edge after the one that takes
``pon_frame_sync``, with the value that the formulas above give, as if the
step had been made at the sync. A read before then returns ``T`` without the
step, and at the eleventh edge ``TOD_NOW`` keeps its value for one cycle.

Adaptive samples
----------------

In adaptive mode the sample is taken at the fragment's commit. It is the fill
at the control word, after any slip, plus the filler of a sequence gap, less
the centre (``fill + filler - C``, in words). Counting the filler keeps a lost
fragment out of the loop.
It lies between -64 and +62, far inside the 28-bit queue field.

Differential samples
--------------------

In differential mode the sample compares the playout of a fragment with its
source timestamp, so it falls to zero only when the recovered clock tracks the
source.

#. At commit, ``tdu`` pushes ``{first_payload_addr[6:0], timestamp[24:0]}``
   into the circuit's ring in ``pts``. Each ring has 16 entries at address
   ``{c, index[3:0]}``, and its head and tail pointers are flops. If the ring
   is full, the entry is dropped and counted as a pending-queue drop.
#. When ``jbuf`` reports a played word of circuit ``c`` and the ring is not
   empty, ``tdu`` reads the head entry through port 1. If the stored address
   equals the played address, ``raw = S[24:0] - timestamp[24:0]`` is formed
   modulo 2^25 and the head is popped. Otherwise nothing happens. The entry
   read is the head in the cycle of the report, and the read takes three more
   cycles. A flush in those cycles comes after the report, so the sample is
   still formed and the flush leaves the head at the tail. A restart of the
   circuit in those cycles drops the read.
#. The first ``raw`` after the circuit is enabled becomes its reference
   ``ref`` and gives sample 0. Every later sample is ``raw - ref`` taken
   modulo 2^25 as a signed number, then saturated symmetrically to the
   range -8,388,607 to 8,388,607 ns. A difference of exactly -8,388,608 ns
   therefore also saturates. Saturations are counted in ``SAT_COUNT`` and
   set an interrupt bit.
#. Slips, overruns and underruns flush the ring (head := tail), and an
   enable, a disable or a restart empties it.

The entry is written at least one cycle before the committed pointer lets
``jbuf`` read the fragment's first word, and a head read never meets the push
of its own entry. The played word is reported when ``jbuf`` reads it for the
mailbox, which runs one word ahead of the serializer. Every word is read about
one word time ahead (15.6 us for E1, 20.7 us for T1), and that head start ends
up in the reference. The exception is the first word that a tributary requests
after it starts (an enable, or the end of a tdm reset). That word is read
less than a microsecond before it is played, so a sample or reference taken
on it is off by up to one word time.

Sample queue
------------

Samples enter a 32-entry queue of flops. An entry is
``{circuit[3:0], sample[27:0]}``, and both kinds of sample are sign-extended
to 28 bits. A push to a full queue is dropped and counted as a pending-queue
drop of that circuit. When a commit sample and a playout sample come in one
cycle, both enter, one of them a cycle later, in either order. The largest
occupancy since reset is kept as ``SAMPLE_HWM``.

Each entry also has a live flag. An entry dies while its circuit is disabled
and in any cycle in which the circuit's mode or type changes, and a dead
entry at the head is popped and dropped inside ``tdu`` without reaching the
engine. A sample that waited in the queue across a restart therefore never
enters the new run's loop, however short the restart was.


DPLL engine
===========

Arithmetic
----------

For every circuit the engine computes a second-order CIC decimator with
decimation ``R`` (8, 16, 32 or 64) and a PI filter. The decimator has the
Hogenauer form described in "A Power Efficient Polyphase Sharpened CIC
Decimation Filter for Sigma-Delta ADCs", section 2.2.1. The integrators run at
the sample rate, the combs at the decimated rate, and both wrap in two's
complement. The two comb sections share one time-shared unit, as in the
time-multiplexed comb architectures of "Simplified Zero-Rotated CIC
Decimators". We keep the full 40-bit width in every section and prune only at
the output, which costs nothing in the state macros because a row is 64 bits
wide anyway.

For a sample ``x`` (28-bit signed, sign-extended to 40 bits) the integrator job
computes, modulo 2^40,

::

   int1' = (fresh_int ? 0 : int1) + x
   int2' = (fresh_int ? 0 : int2) + int1'

The decimation phase ``n`` then advances. When ``n + 1 == R``, ``n`` returns to
0 and a comb job for ``int2'`` follows. The comb job computes, modulo 2^40,

::

   c1 = int2' - (fresh_comb ? 0 : d1)        d1 := int2'
   c2 = c1    - (fresh_comb ? 0 : d2)        d2 := c1
   y  = sat28(c2 >>> (2 * log2 R))

The shift divides by the decimator gain ``R^2``. The gains ``KP`` and ``KI``
(16-bit unsigned) are the adaptive pair or the differential pair, by the
circuit's mode. One shared multiplier (28 x 16, signed by unsigned, two
pipeline stages) forms ``y * KI`` and ``y * KP``, and the PI job computes

::

   pi    = (fresh_comb ? 0 : integral) + y * KI          48-bit, modulo 2^48
   corr  = clamp((pi + y * KP) >>> 16, -2^19, 2^19 - 1)  sum modulo 2^48
   freq  = nominal + corr                                integral := pi

with ``nominal`` equal to 2^27 for E1 and 101,187,584 (193 x 2^19) for T1.
``fresh_int`` is cleared after the first integrator job and ``fresh_comb``
after the first decimation. Every decimation also updates the circuit's lock
bit from ``|y|``, as described under Lock below.

When a circuit is enabled or restarted, ``n`` is 0, both fresh flags are set,
the lock bit is 0 and the frequency word is the nominal word of its type. A
disabled circuit keeps the nominal word, and its samples, and any queued
before a restart, are dropped. Jobs of a circuit that were issued before its restart finish their
row writes but change neither its frequency word nor its lock bit.

Lock
----

Each circuit has a lock bit (``LOCK[c]``), which is updated at every
decimation of the circuit from the magnitude of the comb output ``y``.
``LOCK_THRESH`` holds two unsigned thresholds of 16 bits in the units of
``y``: the lock threshold ``L`` in [15:0] and, from release 1.1, the unlock
threshold ``U`` in [31:16]. Release 1.0 had ``L`` alone and set the lock bit
to ``|y| <= L`` at every decimation, so a loop whose ``|y|`` sat near ``L``
toggled the bit from one decimation to the next. From release 1.1 the test
depends on the bit itself:

::

   U' = U                          when U is not 0
   U' = L                          when U is 0

   lock bit 0:   lock' = (|y| <= L)
   lock bit 1:   lock' = (|y| <= U')

A fall of the bit at a decimation is a loss-of-lock event. It sets the
circuit's bit in ``IRQ_STATUS[15:0]`` and adds 1 to the circuit's counter 7
where that counter is built (``PERF_COUNTERS`` = 8). At the built value of 3
the counter reads 0. A rise gives no event. Enable, restart and disable clear
the bit without an event, as in release 1.0.

With ``U`` at 0, its reset value, every output in ``func`` is that of release
1.0, including the read of ``LOCK_THRESH``. Release 1.0 ignored writes to
[31:16] and read them as 0, so software written for 1.0 behaves the same on
1.1 only if it writes 0 there. Since ``U`` = 0 selects ``L``, the unlock
threshold can be 0 only when ``L`` is 0 as well.

``U < L`` is allowed and is applied as written. A locked circuit then loses
lock at ``|y| > U`` and locks again at ``|y| <= L``, so a loop that stays
between the two gives an event at every second decimation, where release 1.0
with the same ``L`` gives none.

``L`` and ``U`` reach the core in one configuration word and are taken
together, so every decimation tests against both of the old thresholds or
both of the new ones. A write of ``LOCK_THRESH`` restarts no circuit, and a
locked circuit stays locked until a decimation fails its unlock test or the
circuit is disabled or restarted.

As an example, take ``LOCK_THRESH`` = 0x0180_0100 (``L`` = 256, ``U`` = 384)
on a circuit that has just been enabled, and ten decimations near the
threshold. Release 1.0 would read the same ``L`` and ignore ``U``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Decimation
     - ``|y|``
     - Lock bit, 1.0
     - Event, 1.0
     - Lock bit, 1.1
     - Event, 1.1
   * - 1
     - 420
     - 0
     -
     - 0
     -
   * - 2
     - 250
     - 1
     -
     - 1
     -
   * - 3
     - 290
     - 0
     - loss of lock
     - 1
     -
   * - 4
     - 240
     - 1
     -
     - 1
     -
   * - 5
     - 330
     - 0
     - loss of lock
     - 1
     -
   * - 6
     - 270
     - 0
     -
     - 1
     -
   * - 7
     - 200
     - 1
     -
     - 1
     -
   * - 8
     - 410
     - 0
     - loss of lock
     - 0
     - loss of lock
   * - 9
     - 300
     - 0
     -
     - 0
     -
   * - 10
     - 256
     - 1
     -
     - 1
     -

Release 1.0 reports three losses of lock and release 1.1 one, at decimation
8, where ``|y|`` passes ``U``. At decimation 9 the 1.1 circuit stays unlocked
at 300, because an unlocked circuit is tested against ``L``, and at 10 it
locks again at exactly ``L``. With ``U`` = 128 instead (0x0080_0100) this run
gives the same three events as release 1.0, and a loop that holds ``|y|`` at
200 loses lock at every second decimation.

In ``dpll`` the unlock test is a second copy of the two-step threshold test,
against ``U'``, and it reuses the lock test's check of the upper 12 bits of
``y``. The circuit's lock bit selects which result the comb job applies at
its end. Release 1.1 adds 16 ``hclk`` flops for ``LOCK_THRESH[31:16]`` in
``ahb_regs``, 16 bits of the configuration word in ``cfg_link`` (``U`` in
[462:447]) and three flops of the unlock test in the engine.

Row map
-------

A row is the same address in both state macros, 64 bits with ``st_a`` as the
low half. Circuit ``c`` owns the 16 rows at ``{c[3:0], row[3:0]}``. The
per-circuit flops are ``n`` (6 bits), ``fresh_int``, ``fresh_comb``, the lock
bit and the 32-bit frequency word.

.. list-table::
   :header-rows: 1
   :widths: 10 35 15 40

   * - Row
     - Contents
     - Width
     - Fields
   * - 0
     - First integrator ``int1``
     - 40
     - ``st_a[31:0]``, ``st_b[7:0]``
   * - 1
     - Second integrator ``int2``
     - 40
     - ``st_a[31:0]``, ``st_b[7:0]``
   * - 2
     - Comb delay ``d1``
     - 40
     - ``st_a[31:0]``, ``st_b[7:0]``
   * - 3
     - Comb delay ``d2``
     - 40
     - ``st_a[31:0]``, ``st_b[7:0]``
   * - 4
     - PI integral
     - 48
     - ``st_a[31:0]``, ``st_b[15:0]``
   * - 5 to 15
     - Unused, zero from the memory clear
     - 64
     - Whole row

Unused bits of a row are written as zero.

Row schedule
------------

Every job has its own registered request at E0. It reads its rows through
port 1 at E1 and E2 and writes them through port 0 at E3 and E4. Read data
leave the macro after the falling edge, so the field select (with the zeroing
of the fresh flags) and the 40-bit add have half a cycle.

.. list-table::
   :header-rows: 1
   :widths: 11 31 29 29

   * - Edge
     - Integrator job
     - Comb job
     - PI job
   * - E0
     - Request ``{c, x}`` registered
     - Request ``{c, int2'}`` registered
     - Request ``{c, y*KI, y*KP}`` registered
   * - E1
     - Row 0 address into port 1
     - Row 2 address into port 1
     - Row 4 address into port 1
   * - E1 + half
     - Row 0 data out, select, ``int1'`` add
     - Row 2 data out, select, ``c1`` subtract
     - Row 4 data out
   * - E2
     - ``int1'`` registered, row 1 address into port 1
     - ``c1`` registered, row 3 address into port 1
     - Integral registered
   * - E2 + half
     - Row 1 data out, select, ``int2'`` add
     - Row 3 data out, select, ``c2`` subtract
     - Idle
   * - E3
     - ``int2'`` registered, row 0 written
     - ``c2`` registered, row 2 written
     - ``pi`` registered
   * - E4
     - Row 1 written
     - Row 3 written, ``y`` registered
     - Row 4 written, ``corr`` registered

The comb job passes ``y`` into the multiplier at E4 and ``y*KP`` leaves it at
E7. The PI job's request is complete from then on. After the PI job the new
frequency word is registered one cycle after ``corr`` and goes to
``trib_link``. These later steps touch no row.

Port slots and issue guard
--------------------------

The issue stage follows these rules.

* The engine keeps a table of the read port, the write port and the comb and
  PI datapath for the next 15 edges. A sample takes the integrator job's
  slots (reads at E1 and E2, writes at E3 and E4). A sample that completes a
  decimation also takes the comb and PI slots (row reads at E5, E6 and E10,
  row writes at E7, E8 and E13) and the datapath from E5 to E15. The pending
  sample issues only when every slot that it needs is free, so no port ever
  takes two requests, samples issue at least two cycles apart, and
  decimating samples at least 11 cycles apart.
* A sample waits while a sample of the same circuit was issued less than
  five cycles earlier. Its reads at E1 and E2 then come at least two cycles
  after the last write (E4) of the earlier job. A port 1 read therefore never
  meets a port 0 write on one row, and no bypass is needed.
* Samples are taken from the head of the queue in order, so a decimating
  sample that waits for the datapath holds back every sample behind it.

The state-macro wrapper asserts that no port takes two requests in one cycle
and that no read meets a write on one address. The memory clear after reset
uses port 0 while the engine is idle.

Read-data latch
---------------

The port 1 read data of ``st_a`` and ``st_b`` pass through a latch
(sky130_fd_sc_hd__dlxtn_1) in the state-macro wrapper. Its gate is the macro's
own port 1 clock. The latch is transparent while that clock is low, which is
when the data come out, and it closes at the clock's rising edge. The macro
starts to precharge at that edge and drives its outputs invalid about 1 ns
later (a nominal figure of the macro model), and the latch holds the data for
the sum registers however early the macro clock is. The latch opens again at
the next falling edge, about 5 ns after the sum registers have captured.
Scheduled skew below explains why the macro clock is early.


NCO and serializer
==================

Each tributary has a 32-bit accumulator in ``tdm_ref``. While enabled it adds
the frequency word every cycle, and ``trib_clk`` is the registered top bit of
the accumulator. The nominal words are 2^27 (0x0800_0000) for E1 and
101,187,584 (0x0608_0000) for T1. A disabled tributary holds its accumulator
at 0 and drives ``trib_clk``, ``trib_data`` and ``trib_frame`` low.

The frequency word, type and enable are held in ``trib_link`` and cross
together under one toggle. The tributary captures all three when the
synchronized toggle changes. ``trib_link`` sends a circuit again whenever the
engine or the configuration changes any of them, and sends every circuit after
either domain's reset ends. An enable restarts the tributary with an empty
shift register, an empty holding register and the T1 frame counter at 0.
A restart reaches the tributary as a disable and an enable. When the short
disable begins and ends while another transfer is in flight, ``trib_link``
still sends the disable first, so the tributary always restarts.

``trib_data`` and ``trib_frame`` are registers that change only in the
``tdm_ref`` cycle in which ``trib_clk`` falls. All three outputs launch from
the same ``tdm_ref`` edge, and the framer samples on the rising edge of
``trib_clk``. The serializer has a 32-bit shift register with a bit counter
and a holding register ``{frame_start, data}`` with a full flag.

* E1. Words are sent MSB first, 32 bits each. ``trib_frame`` is high for the
  first bit of a word whose frame-start flag is set, which is bit 1 of time
  slot 0.
* T1. Before the first bit of a word with the frame-start flag, one F bit is
  sent, and ``trib_frame`` is high for that bit. The F bits follow the
  12-frame D4 pattern 1, 0, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0, counted from the
  enable. A frame is 193 bits.

When the holding register moves into the shift register, the tributary toggles
its word request. The core writes the mailbox and toggles the acknowledge, and
on the synchronized change the holding register captures the mailbox. A
tributary has at most one request outstanding. The core serves a request only
while the tributary has acknowledged an enabled transfer and no disable is due.
A request still open at a disable is therefore answered by the restarted
circuit, with its flagged first word, once the tributary runs again. A word
that reaches a disabled tributary was served before the disable and is
dropped. If the shift register runs out
while the holding register is empty, the serializer sends ones until a word
arrives. This does not happen in operation (see Sizes and margins).

The tributary keeps no frame count of its own except the T1 F-bit counter. The
frame pulse follows the flags that ``jbuf`` attaches to the words. After a
reset of either side alone it resumes at the next flagged word.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 18 18

   * - Instance
     - Macro
     - Contents
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``jb0`` to ``jb3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4 circuits each, 128 words per circuit
     - Payload writes
     - Playout reads
   * - ``st_a``, ``st_b``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Filter state, 16 rows per circuit
     - Write-back
     - State reads through the latch, clock early by OFS-1
   * - ``pts``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Pending timestamps, a ring of 16 per circuit
     - ``tdu`` pushes
     - ``tdu`` head reads at playout

All ports run on ``core_clk``. Port 0 is used for writes only. Every macro
sits behind a wrapper (``ces_jb_ram``, ``ces_state_ram``, ``ces_pts_ram``),
whose chip selects are forced inactive while ``test_mode`` is high. Every
wrapper asserts that a read and a write never meet on one address in one
cycle.

After a core reset ``ces_mem_clear`` writes zero to every address of all seven
macros through port 0. It takes 512 cycles, and the 256-word macros see each
address twice. ``gem_ready`` stays low until the clear is done, so no payload
write, playout read, timestamp or engine job reaches a macro before then. The
other units do not wait for the clear. The time base runs, the configuration
and register reads are taken, and enabled circuits can start and play AIS
during it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 14 13 30 28

   * - Clock
     - Period
     - Setup uncertainty
     - Insertion plan at ss
     - Limit
   * - ``core_clk``
     - 12.0 ns
     - 0.35 ns
     - Flops 2.8 ns mean, latest sink 3.3 ns, skew 0.5 ns
     - 3.5 ns to the latest sink of any kind, skew 0.7 ns
   * - ``tdm_ref``
     - 15.258 ns
     - 0.45 ns
     - 2.5 ns, skew 0.3 ns
     - 4.0 ns, skew 0.6 ns
   * - ``hclk``
     - 20.0 ns
     - 0.6 ns
     - About 2 ns
     - None stated
   * - ``scan_clk``
     - 40.0 ns, shift only
     - 0.6 ns
     - Reaches every tree through its root mux
     - None stated
   * - ``trib_clk_0`` to ``trib_clk_15``
     - 488.28 ns (E1, 32 ``tdm_ref`` periods)
     - 0.45 ns
     - A register output, no tree
     - None stated

Hold uncertainty is 50 ps on every clock. ``core_clk`` comes from the ONU
system PLL, ``hclk`` from the fabric and ``tdm_ref`` from the local oscillator,
and the three are asynchronous to each other. The ``trib_clk`` clocks are
generated clocks on the ``trib_clk`` ports, with ``tdm_ref`` as their source.

Every domain root has a test clock mux (``ces_clock_mux``, a
sky130_fd_sc_hd__mux2_4) that selects ``scan_clk`` while ``test_mode`` is high.
Every register group of 8 bits or more with a common enable (counter banks,
frequency words, mailboxes, shift and holding registers, configuration) is
clocked through ``ces_icg``, a sky130_fd_sc_hd__sdlclkp_4 whose test enable is
``scan_en``.

Clock trees
-----------

Each tree has the same fixed structure, built by the flow's own script rather
than by OpenROAD's tree builder. The root mux is held beside its clock pin and
drives a clkbuf_16 next to it, which carries the trunk to the top of the tree
near the centroid of the clock's sinks. Below the top node, further levels
split the sinks into quarters, halving twice across the longer side, down to
the clock gates and matching cells. Each cut is placed so that both halves
carry about the same clock load, counted in um of clock wire: 23 um for each
sink pin (about 4 fF at 0.175 fF/um), a Steiner estimate of 0.7 sqrt(n A)
for the wire among n sinks over an area A, and the half's width plus height
for its own net. Halves of equal sink count, as in run r12, gave the sparse
north-east part of the die nets of 934 to 978 um at levels 2 and 3, against
258 to 732 um elsewhere, and its flops came 0.2 ns after the rest. On ``core_clk`` the four
levels are clkinv_16, which at ss takes about half the delay of a clkbuf_16
with the same load, and an even count keeps the clock uninverted. ``hclk``
and ``tdm_ref`` keep three levels of clkbuf_16. Every clock gate sits at the
bottom level.

Every clock gate drives its flops directly, up to six flops that lie within
120 um of each other (width plus height of their box). A gate whose flops
form more groups is copied, and each copy takes the same clock, enable and
test enable and sits at the centre of its own group. Every gated flop is
therefore two stages below the bottom level (gate and flop pin), with no gate
lifted and no buffer between a gate and its flops. Sign-off's equivalence
check takes the copies as clock enables. The free flops form groups in the
same way, and each group hangs from a matching cell at the gates' level. Each
SRAM clock pin gets a matching cell of its own. The matching cell is chosen
at build time from clkbuf_8 and clkbuf_4, as the one that brings the mean of
the free flops nearest the mean of the gated flops at ss, so that no flop is
driven by a delay cell, a clkbuf_1 or a clkbuf_2. Run r12 still let the
clock delay cells match, and ``hclk`` took clkdlybuf4s18_2, whose flops'
clock pins reached 152 ps of slew at tt against the 150 ps limit. The group size keeps
the clock-pin slew of a gate's flops under 0.22 ns at ss, the ECO stage's
figure for the 150 ps limit at tt, because no larger gate cell exists to
repair it later. Nets from a gate or matching cell to its flops are routed on
the signal layers like any net that ends at register pins.

Run r10 built the trees with a leaf buffer for up to 16 flops within 200 um
under each gate, and each gate drove at most two leaves. On its final
database (extracted parasitics, ss) the mean core_clk flop arrived at
3.251 ns and the latest at 3.716 ns, with a flop skew of 0.886 ns. The four
inverter levels took 0.33 to 0.58 ns each, and the latest flops hung under
gate copies with clkbuf_4 leaves at the far end of a bottom node. Dropping
the leaf stage removes about 0.2 ns from the latest flop. At the clock stage
on run r11's placement (placement estimates, ss) the latest core_clk flop
moves from 3.495 to 3.296 ns, the mean from 3.139 to 2.984 ns and the flop
skew from 0.735 to 0.540 ns. Run r10's final database, with the earlier
trees on a placement built from the same inputs, had its latest flop 0.22 ns
later and 0.15 ns more skew than these estimates. Run r12 routed the new
trees. On its final database the latest core_clk flop arrives at 3.558 ns,
0.24 ns after the clock-stage estimate and still over the cap, the mean at
3.170 ns and the flop skew is 0.638 ns at ss. With the load-balanced cuts,
the clock stage on the same placement puts the latest core_clk flop at
3.207 ns (3.319 ns with equal counts), the mean at 3.033 ns and the flop
skew at 0.505 ns (placement estimates, ss, before repair). Run r14 routed
these trees, and on its final database the latest core_clk flop arrives at
3.434 ns, the mean at 3.166 ns and the flop skew is 0.652 ns at ss.

The table below gives the stages of the earlier buffer tree of
run r06 (three clkbuf_16 levels, a branch buffer under every gate and lifted
gates), which the copies replaced.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Stage
     - Cell and load
     - Median flop at ss
     - Latest flop at ss
   * - Root mux
     - mux2_4 at the pin, into the drive buffer
     - 0.31 ns
     - 0.31 ns
   * - Drive and trunk
     - clkbuf_16, 0.9 mm from the ``core_clk`` pin to the top buffer
     - 0.41 ns
     - 0.41 ns
   * - Levels 1 to 3
     - clkbuf_16, quarters of the sinks, 0.27 to 0.47 pF each
     - 2.38 ns
     - 1.65 ns (gate lifted one level)
   * - Gate or matching cell
     - sdlclkp_4 or clkbuf_8, into one branch buffer
     - 0.49 ns
     - 0.71 ns
   * - Branch
     - clkbuf_16, up to eight leaves
     - 0.25 ns
     - 1.29 ns (two branch levels)
   * - Leaf
     - clkbuf_16 to clkbuf_4, up to 16 flops within 200 um
     - 0.30 ns
     - 0.37 ns
   * - Total
     -
     - 4.15 ns
     - 4.76 ns

The figures are from the final database of run r06 with extracted
parasitics. The levels above the gates carry most of the delay, because each
node drives its four children and the gates and matching cells of its part of
the die over long wires (the top buffer 0.47 pF, a bottom node up to 19
sinks). The latest flops hang under ``u_dpll.u_context_gate``, which is lifted
one level for its spread and whose two branch levels drive 0.33 and 0.14 pF.
The trunk and the upper levels are routed on met3 to met5 with the default
width and spacing. A wider rule was not tried.

The ``core_clk`` pin stays on the south edge in the gap between ``jb0`` and
``jb1``, 0.9 mm below the centroid of the sinks. That is the shortest trunk
any edge allows, since the die is 1.88 mm tall and 2.64 mm wide, and the
north edge, equally near, carries the AHB pins and the port 0 edges of ``jb2``
and ``jb3``.

The early group of OFS-1 (a state macro's port 1 clock and its read-data
latches) is taken off the root net before the tree is built. It gets a leaf
buffer at its pins, a trim cell in front of the leaf, and a tap buffer beside
a driver higher in the tree or beside the root mux, ahead of the trunk
driver, chosen from a few trials to come nearest the planned offset at both
corners. The tap carries the long wire, so the trim
cell's size moves the offset without changing that wire's slew. The ECO
stage sizes the tap and the trim cell again on the extracted parasitics of
the routed database, since the placement estimate of the tap's long wire was
0.26 ns off in run r05. Its later rounds size them once more wherever a new
extraction puts the offset more than 0.1 ns off plan, because the routes and
antenna diodes that follow the first sizing can move it (0.172 ns late on
``st_a`` in run r14). Every other SRAM clock pin gets a leaf of its own
under a branch and a matching cell.

In shift mode ``scan_clk`` reaches each tree through the scan input of its
root mux. Each of the three legs has a clkbuf_16 at the ``scan_clk`` pin, and
the legs into the trees with less insertion get delay cells at their mux, so
that the three trees reach their flops together at ss. Functional mode never
sees these cells.


Resets
======

The three resets are active low and assert asynchronously. ``hresetn`` is
released synchronously to ``hclk`` by the fabric, as AMBA requires, so
``ahb_regs`` uses it directly and its release is timed as a north input.
``core_rst_n`` and ``tdm_rst_n`` are released through a two-flop synchronizer
(``ces_reset_sync``) in their own domain. ``test_mode`` holds every reset
inactive. The configuration registers are the exception to the asynchronous
assertion. ``hresetn`` clears them synchronously, at the hclk edge after two
rising edges at which it is low, and the clear ends at the first edge after
the release.

Each domain also sees the others' resets through a ``ces_reset_sync`` in its
own clock. The raw reset asserts that view at once, and the view is released
on the receiving clock. Logic of another clock takes a view only through two
flops of its own clock, since the view asserts between its edges.

The host handshakes belong to hclk. ``hresetn`` clears both ends, the core end
through its view, and a core reset leaves them alone, so every request is
answered once. The tributary handshakes belong to the tributary reset. Their
core ends are cleared while the core's two-flop copy of the tributary reset is
low, and a core reset leaves them alone. Their tributary ends are cleared by
the tributary reset, released two ``tdm_ref`` edges after the tributaries. A
request that the core toggles as its own reset asserts is acknowledged
without a capture.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset alone
     - Its own domain
     - The other domains
     - After it ends
   * - ``core_rst_n``
     - Ingress, buffers, time base, engine, counters and the core copy of the
       configuration return to reset. Every circuit is disabled.
     - Configuration transfers and register reads stop, and core-side accesses
       get ERROR. Tributaries keep their last frequency words. A mailbox word
       already acknowledged is taken as well. A word already
       in a tributary's holding register is sent whole after the current
       word, and with no mailbox data the tributary then sends ones.
     - The macros are cleared (512 cycles) and ``gem_ready`` rises. The core
       sends every frequency word and ``ahb_regs`` sends the whole
       configuration again. The enabled circuits then start in FILLING and
       their words are sent once more.
   * - ``hresetn``
     - Every register, including the configuration, interrupt status and
       enable, returns to its reset value. ``irq`` is low. ``hresetn`` must
       span at least two rising hclk edges, with hclk running, to clear the
       configuration. A pulse that spans at most one rising hclk edge
       leaves the configuration as it was, and hclk then sends it again. Any
       pulse leaves it either cleared or as it was, never partly cleared.
     - The core keeps running on its last configuration. Counters, buffers
       and loops are untouched. Interrupt events are lost.
     - ``ahb_regs`` sends the whole reset configuration. The core then runs
       with every circuit disabled until software configures it.
   * - ``tdm_rst_n``
     - Every NCO and serializer returns to reset, with its outputs low and
       its tributary disabled.
     - ``jbuf`` serves no request of a tributary from the fourth core cycle
       after the reset asserts. The core keeps receiving. Buffers fill and
       then overrun, and the overruns are counted. The loops run on the samples
       they get.
     - The core sends every circuit's frequency word, type and enable.
       Enabled tributaries restart and request words. The frame pulse
       resumes at the next flagged word.

In adaptive mode the fill stays above its centre while the tributaries are in
reset. The loop then pulls the frequency word up, by at most the clamp, until
playout resumes.


Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 0
     - 0
     - Functional clocks at every root. Clock gates follow their enables.
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every root, every reset held inactive, every SRAM
       chip select inactive, every clock gate open.

Both modes are fixed by case analysis on ``test_mode`` and ``scan_en``. Full
scan uses 16 chains, stitched by placement. Each chain stays inside one clock
domain and needs no lockup latch.

From release 1.1 the ECO stitches its 16 new ``hclk`` flops and 19 new
``core_clk`` flops into chains of their own domain. The ``hclk`` chain grows
by 16 and one or more ``core_clk`` chains grow, so patterns of release 1.0 do
not apply to 1.1 unchanged. The equality of release 1.1 with 1.0 at
``U`` = 0 holds in ``func`` only. The chain lengths of both releases are
listed under Scan in the integration notes.


Clock-domain crossings
======================

Multi-bit data cross held and qualified by a toggle. The sender holds the data
stable from its toggle until the acknowledge returns, and the receiver captures
it when the synchronized toggle changes. The configuration leaves hclk straight
from its registers. ``hresetn`` clears both ends of the handshake at once, but
clears these registers only two hclk edges later, so they never change while
the core can capture them. Single bits cross through ``ces_sync``
(two flops). Each crossing path is bounded by ``set_max_delay`` of one
receiving-clock period with no hold check. With at least two receiving cycles
in the synchronizer before capture, that bound leaves a full cycle of margin.
No crossing uses a blanket false path.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Direction
     - Content
     - Qualified by
   * - hclk to core_clk
     - Configuration bus (463 bits from release 1.1, 447 before)
     - ``cfg_req`` toggle, ``cfg_ack`` toggle back
   * - hclk to core_clk
     - Register read address (12 bits)
     - ``rd_req`` toggle
   * - core_clk to hclk
     - Register read data (32 bits)
     - ``rd_ack`` toggle
   * - core_clk to hclk
     - Interrupt events (21 bits)
     - One toggle per bit
   * - core_clk to tdm_ref
     - Frequency word, type and enable (34 bits per tributary)
     - ``freq_req`` toggle, ``freq_ack`` toggle back
   * - core_clk to tdm_ref
     - Mailbox ``{frame_start, data}`` (33 bits per tributary)
     - ``mb_ack`` toggle
   * - tdm_ref to core_clk
     - Word requests
     - ``mb_req`` toggle per tributary
   * - Any to any
     - Reset views
     - ``ces_reset_sync`` in the receiving clock


Scheduled skew
==============

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - Offset
     - Pins
     - Helps
     - Costs
     - Plan at ss
   * - OFS-1
     - ``st_a``, ``st_b`` port 1 clock
     - Read data through latch, field select and 40-bit add, half cycle
     - Address into port 1, full cycle
     - 1.0 ns early
   * - OFS-2 (reserve)
     - Row sum registers
     - The same path
     - Hold on paths into the registers at ff
     - Up to 0.4 ns late

An early macro clock is taken from a higher node of the tree after the flop
tree is built. The plan at ff is the ss offset scaled by the ratio of the mean
flop insertion at ff to that at ss. Every achieved offset must lie within
0.15 ns of its plan at both corners. OFS-2 is used only if the latest sink
still arrives by 3.5 ns. Registers that launch to or capture from a port carry
no offset.

The early clock has a hazard that timing analysis does not see. The macro holds
its read data only until its next rising port 1 clock. With OFS-1 that edge
comes 1.0 ns before the sum registers capture (1.4 ns with OFS-2), and a short
path such as adder bit 0 would capture expired data. Because the Liberty arc of
the read data starts at the falling edge, STA reports ample hold slack, and RTL
simulation has no skew. The read-data latch closes on the macro's own clock and
removes the hazard. What remains is the skew between the macro clock pin and
the latch gates. The latch must close before the data expire, less its hold
time, at both corners. We therefore clock the latches from the same branch as
the macro pin, and the clock script reports that skew at ss and ff after the
tree is built and at sign-off.

The same expiry applies to ``jb0`` to ``jb3`` and ``pts``, which have no
offset and no latch. For each of them the clock script also reports how much
earlier the macro clock arrives than the registers that capture its read data.


Floorplan
=========

The core is a rectangle 1.4 times as wide as tall at 46% starting utilization,
counting cells, taps and macros over the core area. It is sized from the
scan-mapped cell area plus taps plus macros. From the synthesized netlist at
``PERF_COUNTERS`` = 3 this gives a core of 2,615.1 x 1,860.5 um and a die of
2,635.3 x 1,882.2 um (derived below).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West band, x from 0 to 300 um
     - ``gem_ingress``, ``tdu``
   * - South and north rows
     - ``jb0`` and ``jb1`` along the south core edge, ``jb2`` and ``jb3``
       along the north core edge, ``pts`` closing the south row
   * - Centre band, between the rows
     - ``jbuf`` with its playout registers, ``dpll``, ``perf_counters``,
       ``cfg_link``
   * - Centre east, east of the rows
     - The pair ``st_a`` and ``st_b``, with the engine's read stage between
       them
   * - North-west corner, above the west band
     - ``ahb_regs``
   * - East band, about 230 um
     - The 16 NCOs and serializers, ``trib_link``

The jitter buffers sit in rows along the core edges rather than around a
channel of their own. With the rows 120 um apart in the middle of the core,
every unit that the playout logic talks to had to reach it through the
channel's two ends or the 80 um gap between the columns, and global routing
left 7,800 gcells overflowed over the macros (run r03). With the rows on the
edges the centre band is 943 um tall and open on every side.

In orientation R0 the macros have their port 1 read data and ``clk1`` on the
top edge and their write data on the bottom edge. The port 1 address pins sit
mostly around the lower right corner, and the port 0 address and control pins
mostly on the left edge. The supply pins are vertical met4 bars at the left and
right edges, which only horizontal met5 straps can reach. No macro is therefore
turned by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 30

   * - Instance
     - Place
     - Orientation
     - Port 1 edge faces
   * - ``jb0``, ``jb1``
     - South row, west to east, from the west band
     - R0
     - The centre band
   * - ``jb2``, ``jb3``
     - North row, west to east, from the west band
     - MX
     - The centre band
   * - ``pts``
     - South row, east of ``jb1``
     - R0
     - ``st_a``, across 60 um
   * - ``st_a``
     - Centre east, west of the east band
     - R0
     - ``st_b``, across about 130 um
   * - ``st_b``
     - Above ``st_a``
     - MX
     - ``st_a``

The port 0 edges of the rows face the core edge across a 40 um routing
strip. Write data reach it from the west band and through the 80 um gap
between the jitter-buffer columns, those of ``pts`` through the 60 um gap
west of it, and a soft blockage keeps cells out of the strip. Macros keep at least 60 um between each other, and soft blockages close
the gaps between them and the mouths of the channel between ``st_a`` and
``st_b``. The state pair stands east of the rows, 159 um from ``jb1`` and ``jb3``,
and is centred on the core as far as ``pts`` allows, which leaves about
430 um north of ``st_b`` for the way into the east band.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - West
     - ``gem_*``, ``pon_*``
   * - North
     - AHB-Lite pins and ``hresetn`` west of ``jb2``, above the west band,
       with ``hclk`` at the middle of that span
   * - East
     - ``trib_*``, ``tdm_ref`` at the middle of the edge, ``tdm_rst_n``
   * - South
     - ``irq``, ``scan_*``, ``test_mode`` and ``core_rst_n`` west of ``jb0``,
       and ``core_clk`` in the gap between ``jb0`` and ``jb1``, below the
       middle of the core-clock region


Power grid
==========

The grid uses met1 rails along the cell rows, vertical met4 straps and
horizontal met5 straps. The met4 straps stop at the macro halos. The met5
straps run across every macro and connect to its met4 ``vccd1`` and ``vssd1``
bars. Signals route on met1 to met5. Strap widths and pitches are set in the
floorplan script and checked by the static IR analysis, with every macro
counted at 3 mW.


Sizes and margins
=================

Throughput
----------

The ingress takes one 32-bit word per core cycle, 83.33 MHz x 32 bit =
2.67 Gb/s, which is 7% above the 2.488 Gb/s GPON downstream line. The workload
run prints ``FIGURE ingress_words_per_kcycle``, and the goal is 1000.

Buffer depth
------------

A 512x32 macro holds 2 KB and is shared by four circuits, which gives each
circuit 128 words (512 bytes, 4,096 bits). At 2.048 Mb/s that is 2.0 ms of E1,
and at the 1.536 Mb/s T1 payload rate it is 2.67 ms. The centres are 64 words
(1 ms of E1) and 60 words (10 frames, 1.25 ms of T1).

A circuit starts playing when its fill has reached ``C``. With fragments of
``L`` words its fill then moves between about ``C - L`` and ``C + L``. That
stays inside the buffer for ``L`` up to 64 words on E1 (8 frames) and 60 words
on T1 (10 frames). With one-frame E1 fragments the fill moves between 56 and 72
words, which leaves 56 words (0.875 ms) of delay variation on either side.
Longer fragments, up to the 120-word length limit, are accepted, but the
buffer then slips.

A ring of 16 pending timestamps covers a full buffer of one-frame E1 fragments
(128 / 8 = 16). For one-frame T1 fragments it covers a fill of 96 words, well
above the 60-word centre.

Five-cycle limit
----------------

A job's request is registered at E0 and its last write is at E4, inside the
five cycles within which the next sample of the same circuit can be issued.
That next job is issued at E5 at the earliest, and its first read at E6 comes
two cycles after the last write.

Engine load
-----------

At line rate the shortest fragment (8 words) brings one sample per 8 cycles
at most, in either mode. Every sample takes the issue stage for 2 cycles, and
a sample that completes a decimation also holds the comb and PI datapath for
11 cycles (E5 to E15). At R = 8 one sample in eight decimates, so over 64
cycles of the worst sustained load the issue stage is busy for 16 and the
comb and PI datapath for 11.

Playout samples can also come in bursts. Tributaries enabled together at the
nominal word request their words in the same cycle, and ``jbuf`` serves them
in 16 consecutive cycles, so up to 16 samples arrive in 16 cycles. Decimating
samples issue at least 11 cycles apart, because each waits for the comb and
PI datapath, and every sample behind them waits too, because the queue is in
order.

The worst burst comes from 15 differential circuits that decimate together
while the 16th circuit is adaptive and sends shortest fragments at line rate.
The last decimating sample issues about 14 x 11 = 154 cycles after the first.
By then up to 20 adaptive samples have arrived, between and behind the
burst's samples, and two or three of them complete a decimation as well.
Counted cycle by cycle over every commit and decimation phase, the queue
peaks at 20 entries, and the testbench run ``queue_burst``, which builds this
case, reaches 18. The queue has 32 entries. With all 16 circuits
differential there are no commit samples, and a burst needs 16 entries at
most. Bursts do not overlap, because the backlog clears within about 630
cycles and each circuit adds at most one playout sample per word time
(15.6 us for E1, about 1,300 core cycles). ``SAMPLE_HWM`` is 6 bits wide.

Mailbox round trip
------------------

A word request takes at most 3 core cycles to synchronize, waits at most 16
cycles in the round robin, and needs 2 cycles for the read and the mailbox
write. The acknowledge takes at most 3 ``tdm_ref`` cycles back. That is about
0.3 us, against a word time of 15.6 us for E1 (32 bits at 2.048 MHz) and
20.7 us for T1 (32 bits at 1.544 MHz). The holding register therefore always
refills in time.

NCO words
---------

The E1 word is 2.048 / 65.536 x 2^32 = 2^32 / 32 = 2^27, and ``trib_clk`` has a
period of exactly 32 ``tdm_ref`` cycles. The T1 word is 1.544 / 65.536 x 2^32 =
193 / 8192 x 2^32 = 193 x 2^19 = 101,187,584. After 8,192 cycles the
accumulator has added 193 x 2^32 and returns exactly to its start, having made
193 ``trib_clk`` periods. 8,192 cycles of ``tdm_ref`` are 125 us, one T1 frame.
The T1 clock periods are 42 or 43 ``tdm_ref`` cycles.

The clamp of +-2^19 allows +-2^19 / 2^27 = +-0.39% on E1 and +-1/193 = +-0.52%
on T1. Across that range each half period of ``trib_clk`` lasts at least 15
``tdm_ref`` cycles (2^31 / (2^27 + 2^19) = 15.9 for E1, and 21.1 for T1),
which is 229 ns. The multicycle paths of ``trib_data`` and ``trib_frame``
rely on this minimum, and the testbench checks it on every phase of every
tributary.

Outline
-------

The estimate is 0.50 mm2 of scan-mapped cells, 0.05 mm2 of taps and 1.71 mm2
of macros (4 x 683.1 x 416.54 um plus 3 x 479.78 x 397.5 um). At 46% this
needs 2.26 / 0.46 = 4.91 mm2. At 1.4:1 the height is sqrt(4.91 / 1.4) =
1.873 mm and the width 2.623 mm, about 2,625 x 1,875 um.

The flow computed the core from the netlist synthesized at RTL freeze. At
``PERF_COUNTERS`` = 3 the scan-mapped cells took 0.474 mm2 and the taps,
staggered 14 um apart between neighbouring rows and so one in every 28 um of
each row, about 0.05 mm2, so the core is 2,615.1 x 1,860.5 um
(4.865 mm2, ratio 1.406 before it is snapped to rows and sites), and the
floorplan read 46.3% utilization. These figures come from the trial placement
recorded in the run table. The core has kept that size since, so the outline
is the one frozen with the RTL. The later sample queue of 32 entries with
live flags adds about 0.02 mm2 of cells, and the floorplan database now
reads 46.8% (its scan flops, taps and macros over the core).

Between the 300 um west band and the 230 um east band the centre is 2,085 um
wide. The south row takes two jitter-buffer macros with an 80 um gap, a
60 um gap and ``pts``, 683.1 x 2 + 80 + 60 + 479.8 = 1,986 um. The rows are
416.5 um tall and stand about 42 um from the core edges, which leaves a
centre band of 943 um. The state pair is 2 x 397.5 + 130 = 925 um tall.

Clock insertion
---------------

The cap of 3.5 ns at ss binds the latest sink of any kind (flop, SRAM clock
pin or offset register). At ss a lightly loaded clkbuf_16 stage takes 0.25 to
0.3 ns, one that drives a quarter of the die 0.7 to 0.8 ns, the root mux
0.3 ns and the clock gate 0.5 ns, so the eight stages between the pin and a
gated flop come to 3.5 to 4.2 ns before any skew. The budget table under
Clock trees gives the stages as built. We plan the latest sink at 3.3 ns,
which none of the structures tried reaches (see the run records).

Half-cycle read path
--------------------

Taking the flop edge E1 as time 0, the state macro's port 1 clock rises at
-1.0 ns with OFS-1 and falls at 5.0 ns, and the sum register captures at
12.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Half cycle
     - 6.00
   * - OFS-1, earlier falling edge
     - +1.00
   * - Setup uncertainty
     - -0.35
   * - Left for macro clock-to-output, latch, field select, 40-bit add and
       setup
     - 6.65
   * - With OFS-2 as well
     - 7.05

The design review estimated about +0.5 ns of slack at ss with OFS-1 and about
-0.4 ns without it. Both rest on the typical-only SRAM view and are estimates.
OFS-1 costs the full-cycle address path 1.0 ns, which leaves
12.0 - 1.0 - 0.35 = 10.65 ns for the address register, the wire and the
macro's setup.

IR drop and hold buffers
------------------------

Static IR drop must stay under 54 mV (3% of 1.8 V) on each rail. The block is
one flat level and takes the whole budget. The seven macros count 21 mW (7 x 3
mW). Hold buffers must stay under 8% of the standard-cell area, about 0.04 mm2
of the 0.50 mm2 estimate.


Size parameter
==============

``PERF_COUNTERS`` sets the number of counters per circuit, which are kept in
the order of the counter table in ``interface.rst``. The requirement allows 3
to 8. The unit estimates of the plan added up to 36,400 instances at 6, with
about 1,917 instances for each counter index.

The first synthesis of the full RTL at 6 gave 51,732 instances with the seven
macros (11,371 flops, 0.46 mm2 of cells). Each counter index measured about
1,560 cells in the unit synthesis, so no allowed value reaches 37,000, and 3
comes nearest. ``PERF_COUNTERS`` is therefore 3, which synthesized to 45,336
instances at RTL freeze (0.41 mm2 of cells, 0.47 mm2 once the flops are
scan-mapped) and to 48,078 instances (0.43 mm2 of cells) with the larger
sample queue. The
rest of the gap lies in the register-heavy units: the tributary crossings
hold 16 mailboxes and frequency words on each side, and the engine, the
timing difference unit and the configuration copies are each larger than the
plan's estimate. Nothing was added or removed to reach a size.
