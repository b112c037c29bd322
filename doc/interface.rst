=================
ces_top interface
=================

``ces_top`` takes the GEM stream and the PON timing from the MAC on its west
edge, is configured by the fabric over AHB-Lite on its north edge and drives
16 tributaries to the TDM framer on its east edge. The interrupt and the test
ports are on the south edge. Every output is driven by a register.


Ports
=====

Budgets are the external delays against the named clock, with a minimum of 0.
Every input is driven by a sky130_fd_sc_hd__buf_4 and every output sees 10 fF.
West and east ports launch from or capture into a register with no logic in
between. North inputs pass through the address-phase decode before their first
register.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 11 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``gem_valid``
     - in
     - 1
     - core_clk
     - in 4.8 ns
     - A word is offered.
   * - ``gem_ready``
     - out
     - 1
     - core_clk
     - out 5.4 ns
     - The block takes the word offered.
   * - ``gem_data``
     - in
     - 32
     - core_clk
     - in 4.8 ns
     - Fragment word.
   * - ``gem_port_id``
     - in
     - 12
     - core_clk
     - in 4.8 ns
     - GEM port ID, read with the word that has ``gem_sof``.
   * - ``gem_sof``
     - in
     - 1
     - core_clk
     - in 4.8 ns
     - First word of a fragment.
   * - ``gem_eof``
     - in
     - 1
     - core_clk
     - in 4.8 ns
     - Last word of a fragment.
   * - ``gem_err``
     - in
     - 1
     - core_clk
     - in 4.8 ns
     - The word is errored, and its fragment is dropped.
   * - ``pon_sfc``
     - in
     - 30
     - core_clk
     - in 4.8 ns
     - Superframe counter of the downstream frame that starts with
       ``pon_frame_sync``.
   * - ``pon_frame_sync``
     - in
     - 1
     - core_clk
     - in 4.8 ns
     - One-cycle pulse at the start of every 125 us downstream frame.
   * - ``pon_eqd``
     - in
     - 32
     - core_clk
     - in 4.8 ns
     - Equalization delay in ns.
   * - ``pon_eqd_load``
     - in
     - 1
     - core_clk
     - in 4.8 ns
     - One-cycle pulse that takes ``pon_eqd``.
   * - ``hclk``
     - in
     - 1
     - clock
     - none
     - Fabric clock, 50 MHz.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - in 9 ns
     - Fabric reset, asserted asynchronously, released synchronously.
   * - ``hsel``
     - in
     - 1
     - hclk
     - in 9 ns
     - Slave select.
   * - ``haddr``
     - in
     - 12
     - hclk
     - in 9 ns
     - Byte address.
   * - ``htrans``
     - in
     - 2
     - hclk
     - in 9 ns
     - Transfer type.
   * - ``hwrite``
     - in
     - 1
     - hclk
     - in 9 ns
     - Write when high.
   * - ``hsize``
     - in
     - 3
     - hclk
     - in 9 ns
     - Transfer size. Only words (2) are accepted.
   * - ``hwdata``
     - in
     - 32
     - hclk
     - in 9 ns
     - Write data.
   * - ``hready``
     - in
     - 1
     - hclk
     - in 9 ns
     - The previous transfer on the bus has completed.
   * - ``hrdata``
     - out
     - 32
     - hclk
     - out 10 ns
     - Read data.
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - out 10 ns
     - The transfer in its data phase completes.
   * - ``hresp``
     - out
     - 1
     - hclk
     - out 10 ns
     - ERROR when high.
   * - ``tdm_ref``
     - in
     - 1
     - clock
     - none
     - Local oscillator, 65.536 MHz.
   * - ``tdm_rst_n``
     - in
     - 1
     - tdm_ref
     - asynchronous
     - Tributary reset, synchronized inside.
   * - ``trib_clk``
     - out
     - 16
     - tdm_ref
     - out 7.6 ns
     - Tributary clocks, generated clocks ``trib_clk_0`` to ``trib_clk_15``.
   * - ``trib_data``
     - out
     - 16
     - tdm_ref
     - out 7.6 ns
     - Tributary data.
   * - ``trib_frame``
     - out
     - 16
     - tdm_ref
     - out 7.6 ns
     - Frame pulse.
   * - ``irq``
     - out
     - 1
     - hclk
     - out 10 ns
     - Interrupt, active high.
   * - ``core_clk``
     - in
     - 1
     - clock
     - none
     - Core clock from the ONU system PLL, 83.33 MHz.
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - asynchronous
     - Core reset, synchronized inside.
   * - ``scan_clk``
     - in
     - 1
     - clock
     - none
     - Scan shift clock, 25 MHz.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - in 8 ns
     - Scan enable, 0 in ``func`` and 1 in ``shift``.
   * - ``test_mode``
     - in
     - 1
     - scan_clk
     - in 8 ns
     - Test mode, 0 in ``func`` and 1 in ``shift``.
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - in 8 ns
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - out 8 ns
     - Scan chain outputs.

In ``shift`` every port is timed against ``scan_clk`` with 8 ns each way.


GEM stream
==========

Handshake
---------

A word is transferred at a rising ``core_clk`` edge at which ``gem_valid`` and
``gem_ready`` are both high. ``gem_port_id``, ``gem_sof``, ``gem_eof`` and
``gem_err`` belong to the word transferred with them. ``gem_ready`` goes low
when ``core_rst_n`` is asserted and stays low until the memory clear after its
release is done (512 cycles). It then stays high, so the framer may send a
word in every cycle, except while the filler of a sequence gap is written.
``gem_ready`` is then low for exactly one cycle per filler word, in one run
per gapped fragment. A run starts five cycles after its control word was
taken, later by the length of any run of an earlier fragment that starts
within those five cycles. A gapped fragment gets its whole run even if it is
dropped before the run, unless it is dropped at the word taken in the cycle
after its control word, or its circuit's configuration changes before the run
ends. For example, when fragment A has 8 filler words and the ``gem_sof`` of
fragment B is taken two cycles after A's control word, A's run starts five
cycles after its control word and B's run 13 cycles after B's.

Fragment format
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Word
     - Bits
     - Field
   * - 0
     - [31:16]
     - Sequence number
   * - 0
     - [15]
     - L, far-end fault. The payload is stored and played as all ones.
   * - 0
     - [14]
     - R, remote failure. Not used.
   * - 0
     - [13:10]
     - Reserved, ignored
   * - 0
     - [9:0]
     - Payload length in words
   * - 1
     - [31:0]
     - Source timestamp, ToD in ns
   * - 2 to length + 1
     - [31:0]
     - Payload, whole frames, first byte in [31:24]

An E1 frame is 8 words (32 time slots) and a T1 frame 6 words (24 time slots,
without the F bit).

Matching, drops and sequence
----------------------------

On a word with ``gem_sof`` the port ID is compared with that of every enabled
circuit, and the lowest-numbered match takes the fragment. If no circuit
matches, the words up to the next ``gem_sof`` are ignored and ``UNMATCHED``
counts one.

A matched fragment is dropped, and counted in the circuit's dropped-fragment
counter, in any of these cases:

* the length is 0, is not a multiple of the circuit's frame length, or is
  above 120 words,
* a word of the fragment has ``gem_err``,
* ``gem_eof`` is not on word ``length + 1``, because it comes early, because
  that word lacks it, or because a new ``gem_sof`` comes first,
* the sequence number is behind or a duplicate.

A control word with ``gem_err`` or ``gem_eof`` drops its fragment at once,
with no slip and no filler.
A ``gem_sof`` that cuts a fragment short also starts the next fragment. After
a drop, words are ignored up to the next ``gem_sof``. A fragment in progress
for a circuit whose configuration changes is discarded and counted as dropped.

The sequence number is checked against ``expected``, one more than the last
committed number (modulo 2^16). Until a fragment has committed since the
circuit was enabled, a fragment is taken whatever its number. For every other
fragment, ``diff = (sequence - expected) mod 2^16``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``diff``
     - Outcome
   * - 0
     - In order.
   * - 1 to 32,767
     - Accepted. The lost-fragment counter adds ``diff`` at commit, and
       ``diff x length`` words of all ones (at most as many whole frames as
       fit in 128 words with the payload) are written ahead of the payload.
       ``gem_ready`` is low for one cycle per filler word.
   * - 32,768 to 65,535
     - Behind or duplicate, dropped.

A fragment commits on its ``gem_eof`` word when no rule has dropped it. At
commit the circuit's fragment counter adds 1, its payload-word counter adds
the length, ``expected`` becomes the fragment's number plus 1 and the fragment
gives its timing sample. A dropped fragment leaves the buffer and ``expected``
as they were, except that a slip made at its control word stays (see the
jitter buffer in ``spec.rst``).


PON timing
==========

``pon_frame_sync`` and ``pon_sfc`` are read in every cycle. ``pon_eqd`` is
registered on ``pon_eqd_load``, and the last load before a frame sync wins. The
new compensation ``(TEQD - eqd) >>> 1`` takes effect at the first frame sync
after the load, and a load in the same cycle as a frame sync counts for the
next one. A change of ``TEQD`` or ``TOD_NS`` takes effect at a frame sync in
the same way, counted from the core cycle in which its configuration transfer
arrives, and the sync takes the whole old or the whole new value. A write that
ends less than 100 ns before a frame sync can therefore apply at that sync or
at the next one.

An armed ToD load is applied at the first frame sync whose ``pon_sfc`` equals
``TOD_SFC``. The local time ``T`` (read as ``TOD_NOW``) then becomes
``TOD_NS`` plus the compensation. The "ToD load done" interrupt bit is set and
``STATUS.tod_armed`` returns to 0. Steps of ``T`` from an EqD update or a ToD
load go into an offset, so no sample and no frequency word shows them.


Tributaries
===========

Tributary ``n`` drives ``trib_clk[n]``, ``trib_data[n]`` and
``trib_frame[n]``. All three are registers on ``tdm_ref`` and launch from the
same edge. ``trib_data`` and ``trib_frame`` change only at the ``tdm_ref``
edge at which ``trib_clk`` falls, and the framer samples them on the rising
edge of ``trib_clk``.

``trib_clk`` is the top bit of a 32-bit accumulator that adds the circuit's
frequency word every ``tdm_ref`` cycle. At the nominal E1 word (2^27) it has a
period of 32 ``tdm_ref`` cycles (2.048 MHz) with 16 cycles high and 16 low. At
the nominal T1 word (101,187,584) its periods are 42 or 43 cycles, 193 periods
in every 8,192 cycles (1.544 MHz). Over the whole correction range every high
and low phase lasts at least 15 ``tdm_ref`` cycles (229 ns). The data are
therefore stable for at least that long on both sides of the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Framing
   * - E1
     - 256 bits per frame, time slot 0 first, each byte MSB first.
       ``trib_frame`` is high for the first bit of time slot 0.
   * - T1
     - 193 bits per frame, the F bit first, then time slots 1 to 24, each
       byte MSB first. ``trib_frame`` is high for the F bit. The F bits
       follow the D4 pattern 1, 0, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0 over 12
       frames, starting with the first frame after the tributary is enabled.

While a circuit plays AIS (after enable, or after an underrun until the buffer
has refilled to its centre) the data are all ones, in whole frames with the
frame pulse and the F bits in place. Data resume on the first bit of a frame.
A disabled tributary, or one whose domain is in reset, holds all three outputs
low. The frame pulse always marks the first bit of a payload frame. After a
reset of either side alone, the first frame may be partial and carries no
pulse, and the pulse resumes with the next frame.


AHB-Lite
========

Transfers
---------

The slave takes a transfer in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY.
Reads and writes are aligned words, and any other transfer gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - Write to an hclk register
     - Zero wait states, OKAY. The register takes ``hwdata`` at the end of the
       data phase.
   * - Write to a configuration register while a transfer is in flight
     - Wait states until the transfer ends, then OKAY.
   * - Read of an hclk register
     - One wait state, then OKAY with the data.
   * - Read of a core register (0x200 to 0x7FF)
     - Wait states until the data return from the core, then OKAY.
   * - Write to a core register (0x200 to 0x7FF)
     - Zero wait states, OKAY, ignored.
   * - Any access to 0x200 to 0x7FF while ``STATUS.core_in_reset`` is 1
     - ERROR.
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not 0
     - ERROR, and a write is ignored.
   * - Unmapped address outside 0x200 to 0x7FF
     - Like an hclk register. Reads return 0 and writes are ignored.

An ERROR takes two cycles, the first with ``hreadyout`` low and ``hresp`` high,
the second with both high. ``hrdata`` is defined only in the cycle in which a
read completes with OKAY.

A core read sends the address to the core with a toggle, and the core
returns the value of the register at the core cycle that takes the request.
The response takes about six hclk cycles. The request and the reply each pass
a two-flop synchronizer, the core takes two cycles to capture the value, and
the reply goes through the output register. A core read ends with ERROR when
``STATUS.core_in_reset`` rises before its reply arrives, which holds for every
read whose address phase was taken less than two hclk cycles before the core
reset. The ERROR starts at most four hclk cycles after the reset. A reply that
arrives first ends the read OKAY with the register's value. The core still
answers an abandoned read, and the next core read waits for that answer.

Configuration transfer
----------------------

The configuration registers (marked cfg below) are held in the hclk domain and
read back from there. Every write to one marks the configuration dirty. The
hclk side then sends the whole configuration to the core as one 463-bit word
(447 bits before release 1.1), held stable and qualified by a toggle, and the
core answers with a toggle when it has taken it. Once no transfer is in
flight and the core is out of reset, the transfer starts at the first hclk
edge that neither takes a write nor ends one, so writes in consecutive cycles
complete without wait states and reach the core in one transfer. A
configuration write that arrives while a transfer is in flight is held with
wait states until the transfer ends, so the held word never changes during a
transfer. The write then completes and a new transfer follows.

``STATUS.cfg_busy`` is 1 while a transfer is pending or in flight. A
configuration is pending from a write until its transfer starts, and while
the core is in reset. A transfer in flight when the core enters reset is
abandoned, and a write held behind it completes as soon as
``STATUS.core_in_reset`` is 1. When the core leaves
reset, and when ``hresetn`` ends, the hclk side sends the whole configuration
again.

The core compares each new configuration with the one it holds. A change to
any field of an enabled circuit's ``CIRCUIT_CFG`` restarts that circuit as an
enable does. The buffer starts in FILLING, the differential reference is taken
again, the loop starts fresh at the nominal word and the tributary restarts.
The circuit is disabled for eight core cycles before it starts with the new
fields. A fragment whose first word arrives in those cycles is not matched to
the circuit. The tributary holds its outputs low for less than a microsecond
and then starts in AIS with its first word flagged.
A change of ``GAIN_*`` or ``LOCK_THRESH`` applies from the next decimation.

ToD load
--------

Writing 1 to ``TOD_CTRL.arm`` arms a load of ``TOD_NS`` at superframe count
``TOD_SFC``, and writing 0 cancels a load that has not been applied. The
request reaches the core with the configuration transfer. When the core has
applied the load, ``TOD_CTRL.arm`` and ``STATUS.tod_armed`` return to 0,
``IRQ_STATUS[20]`` is set and the configuration is sent again. Each arming
gives at most one load. Software arms the next load only after
``STATUS.tod_armed`` reads 0.


Registers
=========

Addresses are byte addresses. Unused bits read 0 and ignore writes. In the
reset column, cfg and hclk registers take their values from ``hresetn`` (cfg
registers by the synchronous clear described under Resets at the ports) and
core registers from ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 15 16 12 15 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xCE51_0001
     - [31:0] block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - see text
     - [0] cfg_busy, [1] core_in_reset, [2] tod_armed
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [20:0] sticky interrupt bits, see below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [20:0] enable per interrupt bit
   * - 0x010
     - ``TEQD``
     - RW cfg
     - 0
     - [31:0] target equalization delay, ns
   * - 0x014
     - ``TOD_SFC``
     - RW cfg
     - 0
     - [29:0] superframe count of the ToD load
   * - 0x018
     - ``TOD_NS``
     - RW cfg
     - 0
     - [31:0] ToD to load, ns
   * - 0x01C
     - ``TOD_CTRL``
     - RW cfg
     - 0
     - [0] arm
   * - 0x020
     - ``GAIN_ADAPT``
     - RW cfg
     - 0
     - [15:0] KP, [31:16] KI, adaptive mode
   * - 0x024
     - ``GAIN_DIFF``
     - RW cfg
     - 0
     - [15:0] KP, [31:16] KI, differential mode
   * - 0x028
     - ``LOCK_THRESH``
     - RW cfg
     - 0
     - [15:0] lock threshold ``L`` on ``|y|``, [31:16] unlock threshold
       ``U`` on ``|y|`` from release 1.1, see below
   * - 0x100 + 4c
     - ``CIRCUIT_CFG[c]``
     - RW cfg
     - 0
     - See the circuit table
   * - 0x200 + 4c
     - ``FREQ[c]``
     - RO core
     - 0x0800_0000
     - [31:0] frequency word
   * - 0x240
     - ``LOCK``
     - RO core
     - 0
     - [15:0] lock bit per circuit
   * - 0x244
     - ``AIS``
     - RO core
     - 0
     - [15:0] circuit in FILLING (playing AIS)
   * - 0x248
     - ``SAMPLE_HWM``
     - RO core
     - 0
     - [5:0] largest sample-queue occupancy since reset
   * - 0x24C
     - ``SAT_COUNT``
     - RO core
     - 0
     - [15:0] differential-sample saturations, saturating
   * - 0x250
     - ``UNMATCHED``
     - RO core
     - 0
     - [15:0] unmatched fragments, saturating
   * - 0x254
     - ``TOD_NOW``
     - RO core
     - 0
     - [31:0] local time ``T`` at the read
   * - 0x280 + 4c
     - ``FILL[c]``
     - RO core
     - 0
     - [7:0] buffer fill in words
   * - 0x400 + 32c + 4k
     - ``COUNT[c][k]``
     - RO core
     - 0
     - [31:0] counter ``k`` of circuit ``c``, 0 when ``k`` is
       ``PERF_COUNTERS`` or more

Here ``c`` is the circuit number (0 to 15) and ``k`` the counter index (0 to
7). Addresses not listed are unmapped, read 0 and ignore writes.
``STATUS.core_in_reset`` follows the core reset as seen in hclk, two or three
hclk cycles behind it.
``STATUS.cfg_busy`` is 1 after ``hresetn`` until the reset configuration has
been taken by the core. ``STATUS.tod_armed`` is ``TOD_CTRL.arm``. ``FREQ[c]``
reads the nominal word of the circuit's type while it is disabled.
``FILL[c]`` reads 0 while the circuit is disabled. The one exception is a
fragment that commits in the circuit's last enabled core cycle while a word
request of the circuit is being served. The fill with that fragment then
stays in ``FILL[c]`` until the circuit is enabled again.

From release 1.1 ``LOCK_THRESH`` keeps and reads back all 32 bits. In release
1.0, [31:16] read 0 and ignored writes. The lock rule with both thresholds,
what ``U`` = 0 and ``U < L`` mean, and a worked example are given under Lock
in the DPLL engine section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - ``LOCK_THRESH``
   * - [15:0]
     - ``L``
     - Lock threshold on ``|y|``, unsigned, in the units of ``y``
   * - [31:16]
     - ``U``
     - Unlock threshold on ``|y|``, unsigned, in the units of ``y``, from
       release 1.1. At 0, its reset value, ``L`` is the unlock threshold as
       well, which is the behaviour of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - ``CIRCUIT_CFG[c]``
   * - [0]
     - enable
   * - [1]
     - type, 0 for E1, 1 for T1
   * - [2]
     - mode, 0 for adaptive, 1 for differential
   * - [5:4]
     - decimation, R = 8, 16, 32 or 64 for 0 to 3
   * - [27:16]
     - GEM port ID

Counters
--------

Counters are 32 bits, wrap, and are cleared by the core reset only.
``PERF_COUNTERS`` keeps indices 0 to ``PERF_COUNTERS - 1``, and the rest read
0.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - k
     - Counter
     - Adds
   * - 0
     - Fragments accepted
     - 1 at each commit
   * - 1
     - Payload words accepted
     - The length at each commit
   * - 2
     - Lost fragments
     - ``diff`` at a commit with a sequence gap
   * - 3
     - Dropped fragments
     - 1 at each drop
   * - 4
     - Overruns
     - 1 at each overrun slip
   * - 5
     - Underruns
     - 1 at each underrun
   * - 6
     - Pending-queue drops
     - 1 for each sample or pending timestamp lost to a full queue or ring
   * - 7
     - Loss-of-lock events
     - 1 when the lock bit falls

Interrupt
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set by
   * - [15:0]
     - Loss of lock of circuit 0 to 15
   * - [16]
     - An underrun on any circuit
   * - [17]
     - An overrun on any circuit
   * - [18]
     - A pending-queue drop
   * - [19]
     - A differential-sample saturation
   * - [20]
     - A ToD load applied

Each event crosses from the core as a toggle, and the hclk side sets the
sticky bit on each change. ``irq`` is the registered OR of ``IRQ_STATUS`` and
``IRQ_ENABLE`` taken bit by bit. It follows a change one hclk cycle later.


Scan and test
=============

``test_mode`` and ``scan_en`` are static in each mode, both 0 in ``func`` and
both 1 in ``shift``. In ``shift`` every clock root takes ``scan_clk``, every
reset is held inactive, every SRAM chip select is inactive and every clock
gate is open. Each of the 16 chains runs from ``scan_in[i]`` to
``scan_out[i]`` inside one clock domain. ``scan_out`` carries meaning only in
``shift``. Chains 0 to 11 are on ``core_clk``, chain 12 on ``hclk`` and
chains 13 to 15 on ``tdm_ref``.

From release 1.1 chain 12 holds 16 more flops (``LOCK_THRESH[31:16]``,
630 in all), and chain 11 holds the 19 new ``core_clk`` flops (666 in all).
A pattern of release 1.0 therefore leaves ``scan_out[11]`` 19 and
``scan_out[12]`` 16 shift cycles later and does not apply to 1.1. The lengths
of every chain are listed under Scan in the integration notes. The ports, their pins and their timing are
the same in both releases.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A payload write and a playout read on one jitter-buffer word
     - Cannot happen. Writes go only to free words (an overrun slips before
       the payload is written) and reads only to committed words. The wrapper
       asserts it.
   * - A port 1 read and a port 0 write on one state row
     - Cannot happen. The issue guard keeps any job of a circuit five cycles
       behind the previous one, and its reads come two cycles after that
       job's last write. The wrapper asserts it.
   * - A pending-timestamp push and a head read on one ``pts`` entry
     - Cannot happen. The entry is written before its fragment's first word
       can be played, and an empty ring is not read.
   * - A ring flush (slip, overrun or underrun) and the head read of a word
       played just before it
     - The sample of that word is formed, and the flush then empties the
       ring.
   * - A pending-timestamp push to a full ring and a head read that pops it
     - The push is kept, or dropped and counted as a pending-queue drop. The
       order is free.
   * - An AHB counter read while that counter increments
     - The read returns the value before the increment. The increment shows
       in the next read.
   * - A ToD load at the frame sync of an EqD update
     - Both apply as one step. ``T`` becomes ``TOD_NS`` plus the new
       compensation, and the offset takes the whole step. The order does not
       matter.
   * - ``pon_eqd_load`` in the cycle of a frame sync
     - The new EqD applies at the next frame sync.
   * - A ``TEQD`` or ``TOD_NS`` transfer and a frame sync
     - The sync takes the old value or the new one, never a mix. A transfer
       that arrives in the cycle of the sync or later counts for the next one.
   * - A configuration write while the core is in reset
     - OKAY, with at most one wait state while a transfer abandoned in the
       reset is still unanswered. The value is kept in hclk and sent with the
       whole configuration when the core leaves reset.
   * - A configuration write while a transfer is in flight
     - Held with wait states until the transfer ends.
   * - A ``LOCK_THRESH`` write and a decimation of the same circuit
     - The decimation uses the old ``L`` and ``U`` or the new ones, never
       one of each (from release 1.1). The order is free.
   * - A commit sample and a playout sample in one cycle
     - Both enter the sample queue, one a cycle later. The order is free.
   * - An interrupt event and a write of 1 to its ``IRQ_STATUS`` bit
     - The event wins and the bit stays set.
   * - Word requests of several tributaries in one cycle
     - Served one per cycle in round-robin order. The order is free.
   * - Two enabled circuits with one port ID
     - The lower-numbered circuit takes the fragments.
   * - A restart and an open word request of the same circuit
     - The request is answered after the tributary has taken its new enable,
       with the first word of the new run, flagged.


Resets at the ports
===================

While the logic behind a port is in reset, the port accepts no transfer.
``gem_ready`` is low during the core reset and the memory clear, core
registers answer ERROR during the core reset, and word requests of
tributaries in reset are not served from the fourth ``core_clk`` cycle after
``tdm_rst_n`` asserts. During ``hresetn`` the slave drives
``hreadyout`` high and ``hresp`` low, as AMBA requires of a slave in reset,
and the master issues no transfer.

.. list-table::
   :header-rows: 1
   :widths: 13 22 22 22 21

   * - Reset alone
     - West
     - North and ``irq``
     - East
     - First access after it ends
   * - ``core_rst_n``
     - ``gem_ready`` low until the memory clear ends. ``pon_*`` are ignored
       during the reset.
     - Core registers answer ERROR while ``STATUS.core_in_reset`` is 1.
       hclk registers work, and configuration writes are kept and sent
       afterwards. No new core events.
     - Tributaries keep their frequency words. A word already in a
       tributary's holding register is sent whole after the current word,
       and ones follow. After the release the tributaries stop, and enabled
       ones restart in AIS when the configuration arrives.
     - The first word is taken in the first cycle in which ``gem_ready`` is
       high. The first core read after ``STATUS.core_in_reset`` falls
       returns the register (counters 0).
   * - ``hresetn``
     - Unchanged. After the release the reset configuration disables every
       circuit, and fragments go unmatched.
     - Every register at its reset value, ``irq`` low, events lost. The
       configuration registers are cleared 40 to 80 ns after ``hresetn``
       falls if the pulse spans at least two rising hclk edges (any pulse of
       two hclk periods or more). A pulse that spans at most one rising edge
       leaves them unchanged, at power-up as well, where they then keep their
       power-up state. A read in the first hclk cycle
       after the release returns the reset values, and a write there is
       kept.
     - Unchanged until the release, then every tributary stops.
     - A transfer in the first hclk cycle after the release completes
       normally. A configuration write then waits for the transfer of the
       reset configuration and is sent after it.
   * - ``tdm_rst_n``
     - Unchanged. Without playout the buffers overrun, and each overrun is
       counted.
     - Unchanged. Overrun bits may be set.
     - ``trib_clk``, ``trib_data`` and ``trib_frame`` low.
     - The core resends every frequency word, through one synchronizer
       each way, well within a microsecond. Each enabled tributary starts
       and requests its first word, and its data continue from the buffer.
