DIFRX specification
===================

DIFRX receives digitized-IF packets from the 10GbE MAC on a 64-bit AXI4-Stream bus, writes their
samples into per-stream jitter buffers, and plays each stream out on the sample clock of its modem
front end. A clock-recovery loop steers the playout rate of every stream so that its buffer stays
at a programmed fill. The block is one flat level, ``difrx``, in IHP SG13G2 with eight two-port
1024x32 SRAM macros and about 32,000 standard cells.

This document is the specification and the plan. The bench, the reference model in ``model/`` and
the RTL follow it cycle for cycle. Where a rule gives an edge number, the edges are the rising
edges of the named clock, counted from the edge at which the described event was registered.

.. contents::
   :local:
   :depth: 1

Units and data flow
-------------------

=====================  ==================  ==========  ==============================================
Unit                   Module              Clock       Contents
=====================  ==================  ==========  ==============================================
Parser and classifier  ``difrx_parser``    pclk        input registers, beat count, header checks,
                                                       arrival capture, stream-ID lookup
Configuration          ``difrx_regs``      pclk        register file written by configuration packets
Jitter-buffer writer   ``difrx_writer``    pclk        packet control, write counts, gap fill, bank
                                                       writes
Clock recovery         ``difrx_recovery``  pclk        loop datapath shared by four streams, loop
                                                       state, message senders, stall detectors
Output port (x2)       ``difrx_port``      sclk_a/b    position state, bank reads, output register
Farrow resampler (x2)  ``difrx_farrow``    sclk_a/b    coefficient stage and Horner stages
Jitter buffer (x8)     ``difrx_sram``      both        wrapper of RM_IHPSG13_2P_1024x32_c2_bm_bist
=====================  ==================  ==========  ==============================================

The cell wrappers are ``difrx_sync`` (two-flop synchroniser), ``difrx_reset_sync``,
``difrx_clock_gate`` (``sg13g2_slgcp_1``) and ``difrx_clock_mux`` (``sg13g2_mux2_2``). No other
module instantiates a kit cell.

A packet enters at one beat per ``pclk`` cycle. The parser registers every beat at the pins,
counts beats, checks the three header beats and latches the local sample counts of all four
streams two cycles after the header beat was at the pins. The writer decides what to do with the
packet once its timestamp beat is in, then writes its payload into the stream's banks. The
recovery unit runs one loop update per accepted data packet and sends the new ratio, and any
position load, to the stream's port. Each port reads its two streams' banks on its own sample
clock, interpolates with a Farrow resampler and emits one sample per cycle, alternating streams.

Streams 0 and 1 belong to port A (``sa_``), streams 2 and 3 to port B (``sb_``). Within a port,
the port's first stream is called slot 0 and its second slot 1.

Numbers and positions
---------------------

Every sample position in the block is 16 bits wide and wraps modulo 65,536. We write
``d(a, b)`` for the signed 16-bit difference ``(a - b) mod 65536`` read as a two's complement
number, so ``d(a, b) >= 0`` means "a is at or ahead of b". Only the low 16 bits of the 64-bit
timestamp are used. A jump of an exact multiple of 65,536 samples is therefore invisible, which
is far beyond the buffer length and the loop's range.

Sample ``n`` of stream ``s`` is stored in the even bank of stream ``s`` if ``n`` is even, else
in the odd bank, at address ``n[10:1]``. A buffer holds 2,048 samples.

Each sample is 32 bits, I in bits 31:16 and Q in bits 15:0, both two's complement.

Packets
-------

Every packet starts with three header beats. The first 32-bit word of a beat is on
``s_axis_tdata[63:32]`` and the second on ``s_axis_tdata[31:0]``.

====  =======================================  ================================================
Beat  Word 0 (bits 63:32)                      Word 1 (bits 31:0)
====  =======================================  ================================================
0     VRT header word                          stream ID
1     class ID, first word (OUI)               class ID, second word (information and packet
                                               class codes)
2     timestamp bits 63:32                     timestamp bits 31:0
3..   payload word                             payload word
====  =======================================  ================================================

The header word must show packet type ``0001`` (bits 31:28, signal data with stream ID),
class ID present (bit 27 = 1), no trailer (bit 26 = 0), no integer timestamp (bits 23:22 = 00)
and a sample-count fractional timestamp (bits 21:20 = 01). Bits 25:24 and the packet count in
bits 19:16 are ignored. Bits 15:0 give the packet size in 32-bit words, header included. The size
must be even and between 8 and 518, so a packet carries 1 to 256 payload beats
(``P = (size - 6) / 2`` beats).

===============  ===============  ===============
Class            Word 0           Word 1
===============  ===============  ===============
Data             ``0x005A1C40``   ``0x00000001``
Configuration    ``0x005A1C40``   ``0x000000C0``
===============  ===============  ===============

Any other class ID makes the packet unknown. For a data packet the timestamp ``T`` is the sample
count of its first payload sample and must be even. Payload beat ``i`` (``i = 0 .. P-1``) carries
sample ``T + 2i`` in word 0 and sample ``T + 2i + 1`` in word 1, so a data packet carries
``L = 2P`` samples. A configuration packet carries one register write per payload beat, the
register address in word 0 bits 7:0 and the data in word 1. Its stream ID and timestamp are
ignored and never looked up, because the bindings it writes may not exist yet.

A packet ends at the beat with ``s_axis_tlast`` high. The block takes the payload length from the
size field. If ``tlast`` comes early, the packet ends there and the beats already taken stay
written. If it is missing on the last beat that the size gives, the beats after that beat are
dropped until ``tlast``. A packet whose ``tlast`` comes within its three header beats is
discarded.

A data packet is discarded whole, and none of its beats is written, if its header word fails a
check, its size is out of range or odd, its timestamp is odd, its class ID is unknown, or its
stream ID is not bound to an enabled stream of an enabled port. The lowest-numbered enabled
stream of an enabled port whose binding matches takes the packet.

Configuration registers
-----------------------

Registers are written only by configuration packets and cannot be read. A write takes effect at
edge 2 of its payload beat, in bus order with every other packet. Writes to unlisted addresses
are ignored.

=======  ===============  ======  =========  ====================================================
Address  Name             Bits    Reset      Meaning
=======  ===============  ======  =========  ====================================================
0x00+s   ``STREAM_ID``    31:0    0          stream ID bound to stream ``s`` (s = 0..3)
0x04+s   ``STREAM_CTRL``  0       0          stream ``s`` enabled
0x08+s   ``LOOP_GAIN``    4:0     8          proportional shift ``kp`` of stream ``s``
                          12:8    16         integral shift ``ki`` of stream ``s``
0x0C+s   ``TARGET_FILL``  10:0    256        target fill ``F`` of stream ``s``, in samples
0x10+p   ``PORT_CTRL``    0       0          port ``p`` enabled (p = 0 for A, 1 for B)
                          1       none       writing 1 resets port ``p``; not stored
=======  ===============  ======  =========  ====================================================

``F`` must be even and between 64 and 1,024, and ``F + L`` at most 1,536 for the largest packet
``L`` of the stream, which leaves 512 samples for a sample-clock stop (see Buffer sizing). Values
outside that range are used as written, with no check.

A write to ``STREAM_ID`` or ``STREAM_CTRL`` of stream ``s`` drops the stream's acquisition. A
write to ``PORT_CTRL`` of port ``p`` that clears the enable bit, or sets the reset bit, drops the
acquisition of both streams of the port. A stream whose acquisition is dropped acquires again on
its next accepted packet.

Clocks and bench phases
-----------------------

=============  =================  ===========  =====================================================
Clock          Source             Period       Domain
=============  =================  ===========  =====================================================
``pclk``       MAC                9.708 ns     parser, registers, writer, recovery, bank writes
``sclk_a``     modem front end A  16.276 ns    port A and the read ports of streams 0 and 1
``sclk_b``     modem front end B  16.276 ns    port B and the read ports of streams 2 and 3
``scan_clk``   tester             40 ns        every register, in scan shift only
=============  =================  ===========  =====================================================

``sclk_a`` and ``sclk_b`` may each differ from 61.44 MHz by up to 1,000 ppm. The three functional
clocks are asynchronous to each other. Either sample clock may stop, low,
at any moment and for any time. The reference model steps every clock edge in time order. Edges
of different clocks at the same instant all sample the state from before that instant, which is
what the RTL does in simulation. The bench places the edges so that no two coincide
(``pclk`` rising edges at 2,000 + 9,708k ps, sample clocks at offsets that differ from that by
2 ps modulo 4 ps).

Parser
------

Input stage. At every ``pclk`` edge the parser registers ``s_axis_tdata``, ``s_axis_tlast`` and
``accept = s_axis_tvalid & s_axis_tready``. ``s_axis_tready`` is driven by a register of the
writer. A beat is *transferred* at the edge where ``accept`` is true, and we call that edge 0 for
the beat.

Beat count. A counter numbers the transferred beats of a packet from 0, saturates at 511 and
returns to 0 after a beat with ``tlast``. At edge 1 the beat, its number, its ``tlast`` and its
tag move to the second stage. The tag is set at edge 0 from the writer state before that edge:
payload of stream ``s`` (PAYLOAD), register write (CONFIG) or none.

Header beat (number 0), in the second stage before edge 2: at edge 2 the parser registers the
header checks, ``P``, and the stream lookup, and latches the arrival state (below).

Class beat (number 1): at its edge 2 the parser registers whether the class is data,
configuration or unknown.

Timestamp beat (number 2): at its edge 1 the timestamp is in the second stage, and the writer
decides at edge 2 (see Writer).

Arrival capture. At edge 2 of every header beat the parser latches, for all four streams, the
read count ``R`` as the packet domain sees it (``rcount``, below), whether the stream's read
count was usable (no position load pending or in flight), and for both ports whether the port's
*moved* signal (see Stall detection) was high in at least one of the four cycles that end at
edges -2, -1, 0 and 1 of the header beat. The latency from the header beat at
the pins to the latched count is exactly two ``pclk`` cycles.

Writer
------

Packet control is one state machine. ``s_axis_tready`` is a register, 0 while the packet domain
is in reset and 1 from the third ``pclk`` edge after ``rst_n`` rises.

=============  ================================================================================
State          Behaviour
=============  ================================================================================
HEADER         ``tready`` = 1. Header beats are transferred. When beat 2 is transferred (its
               edge 0) ``tready`` is cleared and the state becomes WAIT. A header beat with
               ``tlast`` before beat 2 ends the packet and the state stays HEADER.
WAIT           One cycle while the timestamp beat moves to the second stage. Becomes DECIDE.
DECIDE         The decision below is taken at this edge (edge 2 of beat 2).
STOP           Acquisition: waits for the stream's stop message to be acknowledged.
OVERFLOW       Waits for an overflow position load to be acknowledged.
FILL           Writes zero beats from the write count up to the timestamp.
PAYLOAD        ``tready`` = 1. Payload beats are transferred and written.
CONFIG         ``tready`` = 1. Payload beats are transferred and applied as register writes.
DROP           ``tready`` = 1. Beats are transferred and dropped until ``tlast``.
=============  ================================================================================

Decision. At edge 2 of the timestamp beat, with ``s`` the matched stream, ``p`` its port, ``W``
the stream's write count, ``Reff`` the read count that the writer uses (below) and
``L = 2P``:

#. Timestamp beat with ``tlast``, unknown class, failed checks, or for data no bound stream:
   discard. The state becomes DROP, or HEADER if ``tlast`` was on the timestamp beat.
#. Configuration packet: state CONFIG.
#. Data packet of a stream that is not acquired, or with ``d(T, W) >= 2048`` (a jump forward
   beyond the buffer): acquire. The stream's pending load and ratio flags are cleared, a stop
   message is made pending, and the state becomes STOP.
#. Data packet with ``d(T, Reff) < 0`` while the port is not stalled, or with
   ``d(T, W) < -2048`` while it is stalled: discard as old. The stream's
   count of consecutive old packets rises by one. At four the stream's acquisition is dropped
   and the count returns to 0. State DROP.
#. Data packet with ``d(T, W) < 0`` that is not old: late. State PAYLOAD with the write cursor
   at ``T``.
#. Data packet with ``d(T, W) >= 0``: in order (``T = W``) or with a gap of ``G = d(T, W)``
   samples. If the port is stalled, or ``d(T + L, Reff) <= 2048``, the packet fits. If it does not
   fit, an overflow load of position ``T - F`` is made pending and the state becomes OVERFLOW.
   Otherwise the state becomes FILL if ``G > 0``, else PAYLOAD. The write cursor starts at ``W``
   for a fill and at ``T`` for the payload.

Every accepted data packet (cases 3, 5 and 6) clears the stream's old-packet count, stores
``T`` and starts the loop update of the section below unless an exclusion applies. Cases 3 and 6
also store the re-centring base (see Re-centring), and a late packet leaves it as it was. Case 4
and case 1 never update the loop.

``tready`` becomes 1 at the decision edge for DROP, CONFIG and PAYLOAD, and stays 0 for STOP,
OVERFLOW and FILL.

STOP ends at the first edge at which the stream has no stop message pending or in flight, or the
port is stalled. At that edge ``W``, the first written position and the write cursor
are all set to ``T``, ``tready`` becomes 1 and the state becomes PAYLOAD.

OVERFLOW ends at the first edge at which the stream has no position load pending or in flight, or
the port is stalled. A configuration reset does not end either wait: the stop message or load stays
pending through the request and is sent after it, or the port stalls. The state then becomes FILL (if ``G > 0``, ``tready`` stays 0)
or PAYLOAD (``tready`` becomes 1).

FILL registers one zero beat for writing at every edge while in FILL (starting at the edge after
the state was entered), at the write cursor, for ``G / 2`` edges. At the edge that registers the
last zero beat the state becomes PAYLOAD and ``tready`` becomes 1.

PAYLOAD and CONFIG take beats until the beat with number ``P + 2`` or a beat with ``tlast``. If
that beat has ``tlast`` the state becomes HEADER at its edge 0, else DROP (beats after the size,
until ``tlast``). ``tready`` stays 1.

Bank writes. A payload beat tagged for stream ``s`` is registered for writing at its edge 2, from
the second stage, at cursor position ``n``. The macros write a beat at the edge after it was
registered (edge 3 for a payload beat). Word 0 goes to the even bank and word 1 to the odd bank,
both at address ``n[10:1]``. The cursor advances by 2 for every payload beat and zero beat,
written or not. All conditions below use the values from before the edge at which the beat is
registered.

* An in-order beat (``n = W``, zero beats of a fill included) is written, and ``W`` becomes
  ``n + 2`` at the edge at which the macros write the beat. In these rules ``W`` already counts
  the beat registered at the edge before, whose write moves ``W`` at this edge. A beat of a packet that is not
  acquiring is skipped instead, with ``W`` left as it is, if its port is not stalled and
  ``d(n + 2, Reff) > 2048``. This holds a late packet that runs on past ``W`` to the space limit
  of a packet in order.
* A beat past ``W`` (``d(n, W) > 0``) is skipped. It can only follow a skipped beat of the same
  packet, and writing it would move ``W`` over the skipped words, which still hold samples from
  2,048 positions earlier. The next packet then starts with a gap and a space test.
* A late beat (``d(n, W) < 0``) is written only if ``d(n, W) >= -2048`` and either
  ``d(n, Reff) >= 16`` or the port is stalled, else skipped. ``W`` does not move. A word more
  than 2,048 behind ``W`` already holds a newer sample. While a port is stalled its read count is
  held at 0 by the reset, so the packet domain takes its packets as old by the write count alone
  and does not hold late beats 16 samples ahead of the read count. The guard of 16 samples covers
  the synchroniser delay of the read count, the write pipeline and the port's read-ahead, so a
  late write never meets a read of the same word.

Commit. At the edge at which the macros write the last payload beat of an acquiring packet, the
stream becomes acquired, its integrator
is cleared, its ratio is set to the nominal ratio ``0x40000000``, and a position load with
position ``T - F`` and first written position ``T`` is made pending. The write count has then
changed at least one cycle before the load can be sent.

First written position. The first written position of a stream follows the write count so that it
is never more than 2,048 behind: at every edge where ``W`` advances and ``d(W, first) > 2048``,
``first`` advances by 2 as well.

Read count in the packet domain. ``rcount`` is the stream's read count from its port (below),
synchronised and decoded. ``Reff`` is the stream's load position while a position load is pending
or in flight, and ``rcount`` otherwise. A stop or load is *in flight* while the channel is busy
(see Messages) with a message of its kind.

Clock recovery
--------------

The loop updates one stream at a time from the arrival state latched at the packet's header:

.. code-block:: text

   e      = d(T - F, R)                               16-bit signed, samples
   step_i = (e << 30) >>> ki                          48-bit arithmetic
   step_p = (e << 30) >>> kp
   integ  = sat32(integ + step_i)                     32-bit signed
   ratio  = clamp(0x40000000 + integ + step_p, 0x20000000, 0x7FFFFFFF)

``ratio`` is an unsigned fixed-point number with 30 fractional bits, the number of input samples
per output sample of the stream. Nominal is 1.0. The clamp keeps it in [0.5, 2.0). ``sat32``
saturates to the 32-bit signed range; the sum inside ``clamp`` is taken at full width.

A packet updates the loop only if all of these hold: the stream was acquired before this
packet, the packet was accepted (decision cases 5 and 6), it did not wait in OVERFLOW, the
stream's read count was usable at the capture, its port's sample count moved in the four
cycles before the capture, and the port is not stalled.

Timing. ``T``, ``F``, the latched ``R``, ``kp`` and ``ki`` are registered at the decision edge.
The error is registered at decision + 1, the integrator at decision + 2, and the ratio at
decision + 3, where the stream's ratio flag is also set.

Messages to the ports
---------------------

Each stream has one message channel from the packet domain to its port. A message holds a kind
(stop, load or ratio), a position, a first written position and a ratio, in registers that stay
still while the message is in flight. The sender toggles a request bit; the port synchronises it,
applies the message, and one ``sclk`` cycle later toggles its acknowledge bit, which the packet
domain synchronises.

The channel is *busy* while request and synchronised acknowledge differ, and for one more cycle
after they become equal (so the read count, which the port changed one ``sclk`` cycle before the
acknowledge, has been decoded). At an edge where the channel is not busy and the port's reset
request is low, the sender sends, in this order of priority, a pending stop, a pending load, or a
pending ratio. A stop or ratio message carries the stream's ratio as it is before that edge. A
load carries ``clamp(0x40000000 + integ, 0x20000000, 0x7FFFFFFF)`` from before that edge, the
ratio without its proportional part, because the load's position already removes the error that
the proportional part was set to correct. Sending clears
the flag of its kind and the ratio flag, except that a ratio flag set at the same edge by the
loop stays set. A message sent at the edge where the port's reset request rises is lost; the
restart load, or the next acquisition after a configuration reset, carries what it held.

Where several rules write the same pending flag or load register at one edge, the later in this
list wins: a send, a restart or port reset request, a loop update, a commit, a decision, a
register write. A load made pending stores its position and its first written position at that
edge (for an overflow load, the stream's present first written position). The packet domain's
ratio and integrator reset to 0 and are set at acquisition.

In the port a message is applied at the edge where the synchronised request first differs from
the last request seen:

=======  ===========================================================================
Kind     Effect in the port
=======  ===========================================================================
ratio    ``ratio`` takes the message's ratio.
stop     as ratio, and the stream's position becomes invalid.
load     as ratio, and ``base`` = position, ``frac`` = 0, ``first`` = first written
         position, ``primed`` = 0, position valid = 1, pending extra step cleared.
=======  ===========================================================================

Output port
-----------

Each port keeps, for each of its two streams, ``base`` (16 bits, the read count), ``frac``
(30 bits), ``ratio`` (32 bits), ``first`` (16 bits), ``primed``, position valid and a pending extra
step. ``base`` is the oldest sample of the four-sample window ``base .. base + 3``; the output is
interpolated between ``base + 1`` and ``base + 2`` at ``mu = frac[29:14]``.

Each port has one slot register. It toggles at every edge from the release of the chip reset
(0 after it), and a port reset leaves it running. No other register of the port holds the slot
phase, so the slot edges and ``stream`` agree after every port reset. The edge
before which the slot register holds ``j`` is slot ``j``'s *slot edge*. At a slot edge, from the
state before the edge:

.. code-block:: text

   primed' = primed | d(base, first) >= 0
   read    = enable & valid & primed' & 4 <= d(W, base) <= 2048
   sum     = frac + ratio                       (33 bits)
   advance = sum >> 30                          (0, 1 or 2)

* The output of this slot is valid if ``read`` holds. ``W`` is the port's copy of the stream's
  write count.
* If ``read`` holds, the window ``base .. base + 3`` comes from the stream's window store
  (below) and its banks: positions ``base`` and ``base + 1`` at this edge at the first
  addresses, ``base + 2`` and ``base + 3`` at the next edge at the second addresses:
  first even address ``(base + base[0]) >> 1``, first odd address ``base >> 1``, each plus one
  for the second read, all modulo 1,024. Each bank has its own read enable and is read only for
  a position that the store does not give. No bank is read otherwise.
* If ``enable & valid`` and ``d(W, base) > -2048``: ``frac`` = ``sum[29:0]``, ``primed`` =
  ``primed'``, ``base`` advances by ``min(advance, 1)`` at this edge, and by the rest at the next
  edge (the other slot's edge), so the read count never moves by more than one per edge. A stream
  whose source has stopped thus holds its position 2,048 samples past ``W``, where ``d(W, base)``
  cannot wrap back into the read window, and shows ``valid`` = 0 until a load moves ``base`` or
  ``W`` passes it again.
* If the port is disabled, the position valid flags of both streams are cleared at every edge,
  after any message.

A load applied at a slot edge wins over that edge's update of ``base``, ``frac``, ``primed`` and
the extra step; a ratio or stop message writes only ``ratio`` (and the valid flag), and the
edge's step still uses the ratio from before the edge. The slot's reads and output always use the
state before the edge.

Window store. Each stream has four 32-bit entries, a 16-bit tag ``C`` and a store valid flag,
and then holds positions ``C .. C + 3``, the sample at position ``p`` in entry ``p mod 4`` (entries
0 and 2 from the even bank, 1 and 3 from the odd bank). At a slot edge where ``read`` holds,
position ``base + i`` (``i = 0 .. 3``) is taken from the store if it is valid,
``0 <= d(base, C) <= 3`` and ``i <= 3 - d(base, C)``, and read from its bank otherwise; ``C``
becomes ``base`` and the store valid. With the usual advance of 1 a slot reads one word, with 0
none, and with 2 one from each bank at the second addresses. An entry read at the first addresses
loads at slot edge + 1, one read at the second addresses at slot edge + 2, and no other entry
changes: each entry sits behind its own ``difrx_clock_gate``, open only at its load edge (and
by ``scan_en`` in shift). The store becomes invalid at a slot edge of its stream where ``read``
does not hold, at a load or stop message, at every edge where the synchronised enable is low,
in the port reset and the 31 edges after it, and while the port's copy of the write count is
1,984 or more samples ahead of ``base``. A clear wins over a read at the same edge, and
the reads of that edge still load their entries. A load can move ``base`` into the stored range
onto other words, so no load reuses the store. Between the read of a position into the store and
its last use nothing writes it: ``base`` only advances between loads, a write in order lands at
``W`` or later and less than 2,048 ahead of ``Reff``, and a late write at least 16 samples ahead
of ``Reff``. A fill and packet length beyond the buffer (``F + L`` over 2,048, outside Buffer
sizing) let the writer lap the read position and write over stored words, so the store is not
reused once the writer is within 64 samples of that, a margin that covers the lag of the port's
copy of the write count. The packet domain can still take a port as stalled for a few cycles after the port
has left reset, and writes late beats without the guard then, or guards them against a restart
load that the port has not yet applied. Both end well within the 31 edges, so every read in that
time goes to the banks.

Window. With ``E1, O1`` the words at the first addresses and ``E2, O2`` at the second, from the
store or the banks, the window is ``(E1, O1, E2, O2)`` if ``base`` is even and ``(O1, E1, O2, E2)``
if it is odd, oldest first. It is the slot's stream's store, rotated by ``base[1:0]``: complete
from slot edge + 2, where the slot's valid flag, ``mu`` and stream are registered, until the
coefficients take it at slot edge + 3, where the stream's next read loads its first entries. The
window, and so the outputs, are as before the store, when every slot read all four words.

Farrow resampler. I and Q are interpolated alike from the window ``(xm1, x0, x1, x2)`` of 16-bit
samples. The coefficients are twice those of the Catmull-Rom cubic (``FARROW_ORDER`` = 3) or of
the piecewise-parabolic interpolator with alpha = 1/2 (``FARROW_ORDER`` = 2), so they are exact
integers:

.. code-block:: text

   order 3: C3 = -xm1 + 3 x0 - 3 x1 + x2          order 2: C3 = 0
            C2 = 2 xm1 - 5 x0 + 4 x1 - x2                  C2 = xm1 - x0 - x1 + x2
            C1 = x1 - xm1                                  C1 = -xm1 - x0 + 3 x1 - x2
            C0 = 2 x0                                      C0 = 2 x0

   h1 = ((C3 * mu) >>> 16) + C2
   h2 = ((h1 * mu) >>> 16) + C1
   h3 = ((h2 * mu) >>> 16) + C0
   y  = sat16((h3 + 1) >>> 1)

``mu`` is unsigned, ``>>>`` is an arithmetic shift (rounding towards minus infinity) and ``sat16``
saturates to [-32768, 32767]. ``h1`` to ``h3`` fit in 21 bits. The coefficients are registered at
slot edge + 3, ``h1`` at + 4, ``h2`` at + 5, ``h3`` at + 6, and the output register at + 7.

Output register. At slot edge + 7 the port's output shows the slot: ``valid`` the slot's valid
flag, ``data`` = ``{y_I, y_Q}`` if valid else 0. ``data`` is 0 at every edge where ``valid`` is 0.
``stream`` is registered as the inverse of the slot register at every edge, so it is the slot
number of the sample shown and toggles every cycle, in a port reset too. No input of the output
register sees a port reset except through ``h3_valid`` (see Resets), so every output of a sample
port changes only at an edge of its own clock, except at the chip reset.

Clock gate. The coefficient and Horner registers of a port sit behind ``difrx_clock_gate``, enabled
by the port's synchronised enable (and by ``scan_en`` in shift). The enable's synchroniser takes
the chip reset alone, so a port reset does not stop the gated clock. The valid flags and the output
register are on the free clock. At an edge where the synchronised enable is low, the valid flags
that move into the coefficient and Horner stages are cleared, so slots in flight when the port is
disabled come out invalid and a disabled port shows ``valid`` = 0 and ``data`` = 0.

Sample count. Each port keeps a 4-bit Gray counter that advances at every edge while the port is
out of reset. The packet domain watches it for stalls.

Crossings
---------

Every signal between ``pclk`` and a sample clock crosses in one of these ways. Nothing crosses
between ``sclk_a`` and ``sclk_b``.

==============================  ===========  ============================================================
Signal                          Direction    Scheme and ordering rule
==============================  ===========  ============================================================
read count ``base`` (x4)        sclk to      16-bit Gray register, ``difrx_sync``, decoded and
                                pclk         registered. Moves by at most one per edge. Ignored by the
                                             writer and the loop while a load is pending or in flight
                                             (it jumps on a load).
write count ``W`` (x4)          pclk to      ``W >> 1`` as a 15-bit Gray register, ``difrx_sync``,
                                sclk         decoded and registered. Moves by one per edge. Jumps only
                                             at acquisition, after the stop message has been
                                             acknowledged, while the port ignores it.
sample count (x2)               sclk to      4-bit Gray, ``difrx_sync``. Compared with its value one
                                pclk         ``pclk`` cycle earlier.
message request (x4)            pclk to      toggle, ``difrx_sync``.
                                sclk
message registers (x4)          pclk to      held while the request is in flight; qualified by the
                                sclk         synchronised request.
message acknowledge (x4)        sclk to      toggle, ``difrx_sync``, one ``sclk`` cycle after the
                                pclk         message was applied, so the read count is already in its
                                             synchroniser.
port enable (x2)                pclk to      level, ``difrx_sync``.
                                sclk
port reset request (x2)         pclk to      level register. Configuration reset: data input of the
                                sclk         port's ``difrx_reset_sync``, so the port's reset asserts
                                             on an ``sclk`` edge. Stall reset: asynchronous clear of
                                             the same synchroniser. ``h3_valid`` takes the
                                             port's reset as data at its edge.
chip reset ``rst_n``            pin to all   asynchronous assertion, one ``difrx_reset_sync`` per
                                             domain.
==============================  ===========  ============================================================

Resets
------

The chip reset ``rst_n`` asserts asynchronously in every domain and is released by each domain's
own synchroniser two edges after ``rst_n`` rises. While the packet domain is in reset
``s_axis_tready`` is 0. The chip reset clears a port's outputs at once.

A port has three reset causes, all through the port's ``difrx_reset_sync``: the chip reset, a
configuration reset and a stall reset. A port reset clears the port's registers at once:
positions, ratios, valid and primed flags up to ``h2_valid``, message receivers, the first Farrow
stages and the sample count. A second ``difrx_reset_sync``, which only the chip reset clears,
resets the registers in front of the pins:

=============================  ==============================================================
Register                       Why the port reset leaves it
=============================  ==============================================================
output register                the pins change only at an edge
``h3_valid``                   captures the port reset, one edge before the pins
``h3``, ``h2``, ``c0_at_h2``,  the sample that ``h3_valid`` may still pass must be whole
``mu_h2``
enable synchroniser            its output gates the clock of the Farrow stages
slot register                  ``stream`` follows it
=============================  ==============================================================

Take edge ``k`` as the first edge of the port's clock after its reset has cleared ``h2_valid``.
``h3_valid`` sees the reset only through that flag, a reset tree and a clear arc after the reset
asserts. At edge ``k`` the pins show the sample that the last Farrow stage holds, as they would
without the reset, since nothing in front of them has seen it. ``h3_valid`` takes the cleared ``h2_valid`` at edge ``k``,
so from edge ``k + 1`` on the pins show ``valid`` = 0 and ``data`` = 0 for as long as the port
stays in reset. ``stream`` toggles at every edge throughout. A sample port's outputs therefore
never change between edges, nor while its clock is stopped: the value launched at the last edge
before a stop stays on the pins until the first edge after it, where the modem front end captures
it. The loop state lives in the packet domain and is untouched, and the packet domain sends the
port what it needs when the port runs again.

A write that clears the enable bit and sets the reset bit of ``PORT_CTRL`` together crosses in two
synchronisers, which can resolve one edge apart. If the synchronised enable falls first,
``h3_valid`` is already 0 before edge ``k``, and edge ``k`` shows ``valid`` = 0, as for any slot in
flight when a port is disabled. The model resolves both at the same edge.

A stall reset asserts asynchronously, and it can do so while the port's clock runs: the clock
returns in the few cycles before the stall timer wraps, before the packet domain has seen the
count move. If ``h2_valid`` clears within ``h3_valid``'s setup and hold window around edge ``k``,
``h3_valid`` can take either value, and a flip-flop that samples in its aperture settles within
the cycle. Both outcomes are legal. With a 1, edge ``k + 1`` shows the next sample whole, since
``h2``, ``c0_at_h2`` and ``mu_h2`` loaded it at the edge before and do not see the reset. With a
0 it shows ``valid`` = 0. A reset that asserts less than the reset tree's delay before an edge
clears ``h2_valid`` only after it, so that edge is not yet ``k`` and the pins show one more whole
sample. The model takes a stall reset as seen at the first edge after its request rose. A
configuration reset asserts just after an edge, and its path through ``h2_valid``'s clear arc to
``h3_valid`` is timed like any other ``sclk`` path, so ``h3_valid`` always sees it at the next
edge.

Port reset request. The packet domain holds a port's reset request high for 12 ``pclk`` cycles.
At the edge where it rises, for each stream of the port, the message request bit is cleared and
the message kind register is set to stop. A stall reset makes a message that was not yet
acknowledged (request and synchronised acknowledge differing before the edge) pending again;
a configuration reset drops the acquisition of both streams and clears their stop, load and ratio
flags. While the request is high nothing is sent to the port. Every write of the reset bit
restarts the 12 cycles and repeats the actions of the rising edge.

* Configuration reset (``PORT_CTRL`` bit 1). The request enters the port's reset synchroniser
  as data, so the port's reset asserts at an ``sclk`` edge, two or three edges after the request
  rose. The first edge after the reset asserts still shows the sample in the last Farrow stage,
  and ``valid`` and ``data`` are 0 from the second. Twelve ``pclk`` cycles cover more than
  seven ``sclk`` cycles, so with its clock running the port is in reset, and its acknowledge bits
  are 0 and synchronised, before the request falls. If the clock stops after one edge of the
  request, the port's reset asserts at the first edge after the clock returns, even when the
  request has fallen by then, and lasts two edges; if the clock returns less than two edges
  before the request falls, the reset asserts after the fall. A message sent after the fall
  needs three edges to apply, so it is applied after that reset has released. A configuration reset whose 12 cycles fall entirely inside a stop of
  the port's clock has no effect on the port. The stop then ends in a stall reset if it lasts 64
  cycles.

* Stall reset. The request clears the port's reset synchroniser asynchronously, so it acts on a
  stopped clock. The port leaves reset two ``sclk`` edges after its clock returns, or after the
  request falls, whichever is later. The first edge after the request rose still shows the
  sample in the last Farrow stage, and ``valid`` and ``data`` are 0 from the second.

Scan. ``scan_mode`` holds every reset inactive, both at the clear of each reset synchroniser and
at its output, so that a synchroniser on a chain shifts any value without clearing the registers
it resets. ``rst_n`` must be low while ``scan_mode`` falls, so that the output register's
synchroniser clears and the port starts from reset. Both stages of that synchroniser are scan
flip-flops on the chains of their clock, as every other register is.

Stall detection and restart
---------------------------

For each port the packet domain registers the synchronised sample count at every edge; *moved* is
high in a cycle where the synchronised count differs from that register. With ``r`` the edge at
which a reset request rises, moved is forced to 0 in the 16 cycles that end at edges ``r + 1`` to
``r + 16``, because the reset clears the sample count.

A 6-bit stall timer counts cycles without a move and returns to 0 on a move. When it has counted
64 cycles without a move, the stall reset request rises, the port is marked *stalled*, and the
timer counts on from 0, so the request repeats every 64 cycles while the count stays still.

Restart. At the first move of a stalled port, the port is no longer stalled and each acquired
stream of the port gets a pending position load with the re-centred position below and its
present first written position. Its loop state (integrator and ratio) is kept, and loop updates
resume with the first packet captured after the load has completed.

Re-centring. A free-running 32-bit accumulator in the packet domain adds ``19547``
(30.72 / 103 x 65,536, rounded up) every ``pclk`` cycle; its bits 31:16 count nominal sample
periods of one stream. The accumulator resets to 0, and the decision and the restart use its
value from before their edge. At the decision of an acquisition or of a packet in order or with a gap
(cases 3 and 6) of stream ``s`` the packet domain stores ``rebase = T - F - acc[31:16]``, and a
restart loads the position ``rebase + acc[31:16]``. The restart therefore lands at the target
fill behind that packet, ``T - F``, advanced by the samples that a port running at the nominal
rate would have consumed since its header, and not at the position where the stopped port would
have been, which differs from it by the loop's error at that header. The load carries the ratio
without its proportional part (see Messages), so the port does not correct that error a second
time. A late packet moves no base, because its ``T`` says nothing about the fill. While the port
was stalled its packets were written without a space check and the restart skips what arrived
during the stop.

Port in reset, packet arriving. While a port is stalled its streams' packets fit by definition
and are written at once, unless they are more than 2,048 samples behind the write count, and
they never update the loop, because the port's count does not move.

Timing targets
--------------

The setup corner is slow (1.08 V, 125 C) with 5% on-chip variation on cells and nets, early and
late. Hold is met at the slow and fast (1.32 V, -40 C) corners.

=============  ========  ==================  ================  ==============
Clock          Period    Setup uncertainty   Hold uncertainty  Modes
=============  ========  ==================  ================  ==============
``pclk``       9.708 ns  0.3 ns              0.05 ns           func
``sclk_a``     16.276    0.5 ns              0.05 ns           func
``sclk_b``     16.276    0.5 ns              0.05 ns           func
``scan_clk``   40.0 ns   0.5 ns              0.05 ns           shift
=============  ========  ==================  ================  ==============

The requirements give no setup uncertainty for the scan clock, so we take the larger
functional figure, 0.5 ns. In ``func`` the port budgets are those of the section Timing at the
ports of the DIFRX interface. Every input is driven by an ``sg13g2_buf_4`` and every output loaded with
10 fF. In ``shift`` every clock root is driven from ``scan_clk``, ``scan_mode`` and ``scan_en``
are held at 1 by case analysis, and every port is timed against ``scan_clk`` with 10 ns of
input and output delay, a quarter of the period, for the tester's strobe. Skew within a domain
is at most 0.6 ns and insertion delay at most 2.7 ns, in both modes. Crossings between
``pclk`` and a sample clock are bounded to 8.0 ns with no lower bound. With the skew limit in the
launching and the capturing domain, the bits of a Gray count then arrive at most 9.2 ns apart,
within the write count's step of one ``pclk`` period, so a capture never mixes two steps. Reset recovery and removal
are met in every domain at both corners. The static IR drop is at most 3% on each rail. The
floorplan, power grid and clock trees that meet these targets are described in DIFRX physical
design.

Buffer sizing
-------------

The buffer holds 2,048 samples, 66.7 us at 30.72 Msps. A 500-cycle ``pclk`` stop is 4.85 us, or
149 samples of a stream. A restart re-centres the stream, so stops do not add up. In steady state
a stream holds ``F`` samples at a header, ``F + L`` just after its packet, and up to
``F + L + 149`` samples after a stop before the restart load lands. With ``F + L <= 1,536`` that
stays below 2,048 with 363 samples to spare, which also covers the guard of 16 for late packets
and a loop error of several hundred samples.

Latencies
---------

=============================================  ==============================================
Path                                           Cycles
=============================================  ==============================================
header beat at pins to arrival capture         2 ``pclk``, constant
timestamp beat at pins to decision             2 ``pclk``
payload beat at pins to macro write            3 ``pclk``
write count to port's copy                     3 ``sclk`` edges after the ``pclk`` edge
port read count to ``rcount``                  3 ``pclk`` edges after the ``sclk`` edge
slot edge to output register                   7 ``sclk``
message request to apply                       3 ``sclk`` edges
=============================================  ==============================================

First valid sample after a stop. The clock returns at edge 1; the port leaves reset after edge 2
and its count moves at edge 3. The packet domain sees the move about three ``pclk`` cycles
later (or after the 16-cycle window of a stall request that had just risen), makes the load
pending and sends it at the next edge. The port applies it three ``sclk`` edges later, the
next slot edge of the stream reads, and the sample is at the output seven edges later. The
budget is about 25 ``sclk`` edges in the worst case, well within the 64 required.

Throughput
----------

The bus takes one beat per ``pclk``. A data packet costs three header beats, two cycles for the
decision, and ``P`` payload beats. With 64-sample packets that is 37 cycles for 64 samples, or
178 Msps over four streams against the 122.9 Msps that four streams at 30.72 Msps need. Each port
emits one sample per ``sclk`` cycle, alternating streams, so each stream gets 30.72 Msps.
``stream_msps``, the bench figure, is the lowest rate of valid output samples over the four
streams in the steady window of the workload run.

RTL freeze
----------

The RTL is frozen at commit 133c3c6. The first two sign-off runs on routed layouts called for no
RTL change: their setup miss sits on a carry path that the timing repair had lengthened with a
chain of buffers, not in the logic. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded with it.

Release 1.1
-----------

Release 1.0 (commit d220b67) cleared a port's output register with the rest of the port. A
configuration reset did so just after an ``sclk`` edge, but a stall reset cleared the outputs
whenever the packet domain's request rose: while the clock was stopped, or between two edges of a
clock that had returned in the cycles before the stall timer wrapped. A sample-port output that
moves between edges of its running clock is outside the port's budget (6.5 ns output delay, 0 ns
hold), and one cleared during a stop can change just before the returning edge, since the
request is timed by ``pclk``. Neither case was reached by a test of release 1.0.

Release 1.1 gives the output register a reset synchroniser of its own, cleared only by the chip
reset, and has it take the port's reset as data at its edge (see Resets). The ``h3`` registers of
the Farrow resampler move to the same reset, and ``stream`` toggles on its own register, so that
the output's inputs change only towards 0 when a port reset asserts between edges. The change is
two ``difrx_reset_sync`` instances at the top level, the output register's reset and ``stream``
input in ``difrx_port``, and the reset of ``h3`` in ``difrx_farrow``. The RTL in ``rtl/`` stays that
of release 1.0, frozen as the RTL freeze below says, and ``eco/eco1.patch`` holds the RTL, model,
case and bench changes of release 1.1. It is made as an ECO on release 1.0's routed layout (see DIFRX physical
design, Functional ECO). Seen at the pins, a port reset now reaches the outputs one edge later
than before for a configuration reset, and at the first edge after the request for a stall reset.

Release 1.2
-----------

Release 1.1 cleared ``h3_valid`` with the rest of the port, and the output register's ``data``
input is ``h3_valid ? y : 0``. One asynchronous fall of ``h3_valid`` therefore reached 32 data
gates and ``valid`` through a buffer tree, and a stall reset that asserted a few hundred
picoseconds before an edge of a clock that had just returned could load ``valid`` = 1 with some
``data`` bits at 0. The ``stream`` input, ``rst_n & ~stream``, took the port reset directly and
could disagree with the sample at the same edge. The synchronisers that release 1.1 added were
plain flip-flops off the scan chains.

Release 1.2 moves the capture of the port reset to ``h3_valid`` (see Resets). ``h3_valid``, the
last two Farrow stages with their ``mu``, the enable synchroniser and the slot register take the
output register's reset, and ``stream`` is the inverse of the slot register again, as in release
1.0. Seen at the pins, a port reset now shows one edge later than in release 1.1: the sample in
the last Farrow stage still comes out at the first edge after the reset asserts, and ``stream``
keeps toggling. The slot register that moves is the port's own, which picks the slot edges. The
flip-flop that release 1.1 added in each port for ``stream`` drives the pin and takes the inverse
of that slot register, so it keeps no slot phase of its own. ``eco/eco2.patch`` holds the RTL and
model changes on top of ``eco/eco1.patch``, and the release is made as an ECO on release 1.1's
routed layout, which also puts release 1.1's six flip-flops on the scan chains (see DIFRX
physical design, Functional ECO of release 1.2).

Release 1.3
-----------

Release 1.3 does not change the block's function, ports or timing budgets. It adds 147 groups of
spare cells to release 1.2's routed layout, so that a later fix can be made in the metal layers
alone. A spare holds no state of the design. Every input is tied low and every output is open,
its flip-flops are held in reset with their clock pins off the clock trees, and none is on a scan
chain. The groups, their reach and the rules for using them are in DIFRX physical design, Spare
cells.

Release 2.0
-----------

Release 2.0 is a new implementation of the same block for the same die, with lower power. Its
ports follow release 1.2's function, bit-exact and cycle-exact, except where this specification
now mends rules of release 1.2 that lost or replayed stream data: the space limit and the skip of
beats at or past ``W`` and the 2,048 guard of late beats (Writer, Bank writes), old packets in a
stall (Writer, Decision), the re-centring base (Re-centring), the ratio of a load (Messages to the
ports), and the read window and held position of a port (Output port). The bench of release 1.2
judges it on cases regenerated from the model. Its pins and outline are those of release 1.3, and
it keeps every target of this specification. The power goal is at most 46.6 mW on the workload at the typical corner, 20% below
release 1.3's 58.36 mW.

From release 2.0 on, ``rtl/``, ``model/``, ``tests/`` and the bench carry release 1.2's function
directly, with the mends above: the changes that releases 1.1 and 1.2 kept as patches on top of release 1.0's files are
merged into them, and the cases are regenerated from the merged model. The sections above that
speak of ``eco/eco1.patch`` and ``eco/eco2.patch`` describe how releases 1.1 and 1.2 were made.
Releases 1.0 to 1.3 are built from their own commits.

Where release 1.3's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.3, rebuilt from its commit, gives these parts on the workload
at the typical corner (run ``release13-rebuild``, equal to run ``clean9``'s 58.36 mW):

==========================  ========  ==========================================================
Part                        mW        Where
==========================  ========  ==========================================================
``macro_power_mw``          21.04     the eight banks, 2.59 to 2.68 mW each
``sequential_power_mw``     16.97     4,117 flip-flops and the clock gates
``clock_power_mw``          11.28     clock trees and the flip-flops' clock pins
``combinational_power_mw``  9.07      logic and buffers
``power_mw``                58.36     internal 46.39, switching 11.95, leakage 0.01
==========================  ========  ==========================================================

The first four parts add up to the total. Internal power, inside the cells and macros, is four
fifths of it.

Bank accesses on the workload, counted by the project's probe on release 1.2's RTL (which release
1.3 keeps):

==============================  ==========  ==========
Figure                          Port A      Port B
==============================  ==========  ==========
valid output samples            5,391       5,327
bank reads                      21,594      21,338
bank writes                     5,952       5,888
reads per valid output sample   4.006       4.006
==============================  ==========  ==========

Every valid sample costs four reads, because each slot reads its stream's whole window afresh.
The read position moves by one sample per output sample on average (the ratio is close to 1.0),
so three of the four words were read by the stream's previous slot.

Measures
~~~~~~~~

Each measure is estimated from release 1.3's figures above and the macro's Liberty at the typical
corner: a read edge (``B_MEN`` and ``B_REN``) costs 48.3 pJ, a write edge 58.9 pJ, and an edge
with ``B_MEN`` low nothing. Four streams at 30.72 Msps with four reads per sample spend about
23.7 mW on reads and 7.2 mW on writes. A flip-flop's clock pin costs about 0.03 pJ a cycle and
its share of the clock tree about as much again, so 1,000 flip-flops on ``pclk`` cost about
6 mW whether they change or not.

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving
     - Cells
     - Timing
     - Latency
     - Risk
     - Taken
   * - Window store in each port (below)
     - about 17 mW, reads from 4.0 to 1.0 a sample
     - +512 flip-flops, +16 clock gates, an 8:1 window mux, -384 flip-flops
     - read data goes straight into its entry, one mux fewer than today; per-bank read enables
       and the window mux before the coefficients are new paths
     - none
     - a stale word in the store (argued below)
     - yes
   * - Clock gates on packet-domain registers that hold (loop state, message registers,
       configuration)
     - about 4 mW
     - about 25 clock gates and their enables
     - gate enables on ``pclk`` decision paths
     - none
     - a missed write condition, seen only on a rare path
     - only if the store misses the goal
   * - Gating the banks' read clocks
     - none, an idle edge costs nothing
     - --
     - --
     - --
     - --
     - no
   * - Gating the Farrow stages by the valid flag
     - none on the workload, where both slots are valid
     - --
     - --
     - --
     - --
     - no

The window store alone is expected to bring the workload to about 42 mW, below the goal of 46.6 mW.
About 1,170 flip-flops of the packet domain hold their value on most edges: the loop state
(``integral``, ``ratio``, ``rebase``, ``load_pos``, ``load_first``), the message registers
(``msg_ratio``, ``msg_pos``, ``msg_first``), the loop pipeline from the decision to the ratio, and
the configuration registers. Their clock pins alone cost about 3.6 mW. Clock gates there would
take their enables from the writer's decision, whose paths are among the longest of ``pclk``, and
a write condition missed by a gate would show only on the rare paths that set those registers
(design review, V2 and V3). They are taken only if the routed layout with the store misses the
goal, with enables that start at a flip-flop and the hold multiplexers kept.

Window store
~~~~~~~~~~~~

Each stream of a port keeps the last window that it read in a store of four 32-bit entries. Entry
``k`` holds the sample at a position ``p`` with ``p mod 4 = k``, so entries 0 and 2 are loaded only
from the stream's even bank and entries 1 and 3 only from its odd bank, and the read data reaches
them without a multiplexer. A tag ``C`` and a store valid flag say that the store holds positions
``C`` to ``C + 3``.

At a slot edge where ``read`` holds, with ``delta = d(base, C)``, position ``base + i`` of the
window is reused from the store if the store is valid, ``0 <= delta <= 3`` and ``i <= 3 - delta``.
Every other position is fetched from its bank at the same edge and address as before: ``base``
and ``base + 1`` by the first reads at the slot edge, ``base + 2`` and ``base + 3`` by the second
reads at the next edge. Each bank has its own read enable. The tag becomes ``base`` and the store
valid at that slot edge. With the usual advance of one sample a slot reads one word, an advance
of two reads one word from each bank at the second edge, and an advance of zero reads none.

====================  =============================================
Advance since the     Words read at the slot edge / the next edge
stream's last read
====================  =============================================
0                     none / none
1                     none / the bank of ``base + 3``
2                     none / both banks
store not valid       both banks / both banks, as in release 1.2
====================  =============================================

The store valid flag is cleared at a slot edge of the stream where ``read`` does not hold, by a
load message, by a stop message, at every edge where the port's synchronised enable is low, and
by the port reset and for 31 edges after it, and while the writer is within 64 samples of lapping
the read position (Output port). A load can set ``base`` into the stored range while
the bank holds other words there, so no load may reuse the store. A clear wins over a read at the
same edge. Words of reads already made still reach their entries after a clear, and the slot
that read them still shows its sample, as in release 1.2. Since a slot that does not read clears
the store, ``base`` has moved by at most two samples since the tag was set, and a 16-bit tag
cannot alias.

The words fetched at the slot edge are written into their entries at slot edge + 1, and those of
the second reads at slot edge + 2, each entry behind its own clock gate, enabled only for the edge
at which its word arrives. The window that reaches the Farrow stage at slot edge + 2 is the
stream's four entries in the order of ``base[1:0]``, oldest first, the same window as release 1.2
registers. The stream's next slot edge is slot edge + 2, and its words reach the entries at slot
edge + 3 at the earliest, the edge at which the coefficient stage takes the window, so a later read
never changes a window that is still in use.

Why the store holds the words that the banks hold. A word in the store lies in ``base`` to
``base + 3``, at or ahead of the port's read count. The writer writes only at or ahead of its
write count ``W``, and the port reads only below ``W`` (``d(W, base) >= 4``). A late beat is
written only 16 or more samples ahead of the read count that the packet domain sees, which lags
the port by a few samples. A port with a load pending or in flight keeps its store only for an
overflow load, during which the writer waits and writes nothing. A stalled port is in reset, but
the packet domain sees the port's count move only a few cycles after the port has left reset, and
until then it writes late beats without the guard; it then makes a restart load pending and guards
against that load's position, which the port may not have applied yet. A re-sent load can give
the port a position in that time. The store is therefore kept empty for 31 edges after the port
reset, which covers the stall mask, the count's synchroniser, a message in flight and the restart
load, about 20 edges in the worst case.

Scan. The entries are scan flip-flops on the chains of their port's clock, and their clock gates
are enabled by ``scan_en``, so that shift clocks every entry.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The window store's first routed layout (run ``r20-layout1``, commit 993095e) passed the bench on
its final netlist. The RTL changed once after it, with a reason from a failing case: the lapping
guard of commit 1b7c029, for fills and packet lengths beyond the buffer (design review, V11). The
RTL freezes at the first routed layout of that RTL that passes the bench, and any later change
needs a reason from a report, a review or a failing test.

What stays the same
~~~~~~~~~~~~~~~~~~~

The window, ``mu``, the valid flags and every pipeline stage keep their edges, so the slot edge to
output latency stays seven ``sclk`` edges and the outputs, ``rcount`` and the sample count are
those of release 1.2 at every edge. The model does not change.
