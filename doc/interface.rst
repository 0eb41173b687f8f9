DIFRX interface
===============

This page gives what a user of DIFRX sees at its pins and registers, enough to build a testbench
from. The packet formats, the register map and the cycle rules behind each case are in the DIFRX
specification, which this page follows.

Ports
-----

All ports are on the north edge of the block, in this order from west to east: the packet bus
(LSB at the west end, with ``pclk`` and ``rst_n``), port A with ``sclk_a``, the scan clock and
scan controls, port B with ``sclk_b``, and the scan data pins.

=================  ====  =====  ==========  ===================================================
Port               Dir   Width  Clock       Meaning
=================  ====  =====  ==========  ===================================================
``pclk``           in    1                  packet clock, 103 MHz
``sclk_a``         in    1                  sample clock of port A, 61.44 MHz, may stop
``sclk_b``         in    1                  sample clock of port B, 61.44 MHz, may stop
``scan_clk``       in    1                  scan shift clock, 25 MHz
``rst_n``          in    1      async       chip reset, active low
``s_axis_tdata``   in    64     pclk        beat; first 32-bit word in bits 63:32
``s_axis_tvalid``  in    1      pclk        beat valid
``s_axis_tlast``   in    1      pclk        last beat of a packet
``s_axis_tready``  out   1      pclk        block takes the beat; straight from a register
``sa_data``        out   32     sclk_a      sample, I in bits 31:16, Q in 15:0; 0 when not valid
``sa_valid``       out   1      sclk_a      sample valid
``sa_stream``      out   1      sclk_a      0 for stream 0, 1 for stream 1; toggles every cycle
``sb_data``        out   32     sclk_b      as ``sa_data``, streams 2 and 3
``sb_valid``       out   1      sclk_b      as ``sa_valid``
``sb_stream``      out   1      sclk_b      0 for stream 2, 1 for stream 3
``scan_mode``      in    1      static      1 selects ``scan_clk`` for every clock and holds resets
``scan_en``        in    1      static      1 shifts the scan chains
``scan_in``        in    8      scan_clk    scan chain inputs
``scan_out``       out   8      scan_clk    scan chain outputs
=================  ====  =====  ==========  ===================================================

Every input is taken by a register at the pins, and every output comes from a register.

Timing at the ports
-------------------

The budgets below count from the mean clock arrival at the block's registers.

==========================================  =============  ============  ==========
Ports                                       Clock          Max delay     Min delay
==========================================  =============  ============  ==========
``s_axis_tdata``, ``tvalid``, ``tlast``     pclk           4.4 ns in     0 ns
``s_axis_tready``                           pclk           4.9 ns out    0 ns
``sa_*``                                    sclk_a         6.5 ns out    0 ns
``sb_*``                                    sclk_b         6.5 ns out    0 ns
==========================================  =============  ============  ==========

Every port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF, which stands for the short
wires to the adjacent MAC and modem front ends.

Registers
---------

Registers are written by configuration packets (class ID words ``0x005A1C40`` and ``0x000000C0``) and cannot be
read back. Each payload beat is one write: the address in bits 39:32 and the data in bits 31:0.

=======  ===============  ======  =====  ====================================================
Address  Name             Bits    Reset  Meaning
=======  ===============  ======  =====  ====================================================
0x00+s   ``STREAM_ID``    31:0    0      stream ID bound to stream ``s``
0x04+s   ``STREAM_CTRL``  0       0      stream ``s`` enabled
0x08+s   ``LOOP_GAIN``    4:0     8      proportional shift ``kp``
                          12:8    16     integral shift ``ki``
0x0C+s   ``TARGET_FILL``  10:0    256    target fill ``F`` in samples (even, 64 to 1,024)
0x10+p   ``PORT_CTRL``    0       0      port enabled (p = 0 for A, 1 for B)
                          1       none   write 1 to reset the port
=======  ===============  ======  =====  ====================================================

Normal operation
----------------

After reset, a configuration packet binds stream IDs, enables the streams and ports and sets the
gains and fills. The first data packet of a stream acquires it: ``s_axis_tready`` drops for a
few cycles while the port is told to stop, the payload is written, and the port is loaded with
the read position ``T - F``. The port then shows invalid slots for that stream until its read
position reaches ``T``, and valid samples after that, one every second ``sclk`` cycle. Each
later packet of the stream updates the recovery loop, which keeps the stream's fill at ``F``
samples at each header.

``s_axis_tready`` is low for two cycles after every timestamp beat, and for longer while the
block fills a timestamp gap with zeros, waits for a port to take a new position, or is in reset.

Where requests meet
-------------------

Requests on the bus are taken strictly in order, so two packets never overlap. The table gives
the outcome wherever two requests can meet on one register, stream or memory word.

==================================================  ============================================
Case                                                Outcome
==================================================  ============================================
Configuration write to a stream while a packet      Cannot overlap on the bus. The write takes
of that stream is in flight                         effect at edge 2 of its beat; every packet
                                                    decided after that edge sees the new value.
                                                    A loop update already running (three cycles
                                                    after a decision) uses the gains latched at
                                                    its decision.
Rebinding a stream ID between two packets of the    The write drops the stream's acquisition.
stream                                              The next packet with the new ID acquires the
                                                    stream. A packet with the old ID is
                                                    discarded.
Two streams bound to the same ID                    The lowest-numbered enabled stream of an
                                                    enabled port whose binding matches takes
                                                    the packet.
Port reset write during traffic                     The port clears its pipeline at an ``sclk``
                                                    edge two or three edges later. The edge
                                                    after that still shows the sample in the
                                                    last pipeline stage, and ``valid`` and
                                                    ``data`` are 0 from the second edge after
                                                    it. ``stream`` keeps toggling.
                                                    Both streams of the port drop acquisition
                                                    and re-acquire on their next packets. A
                                                    packet waiting for that port is released.
Port reset write while the port's clock is          No effect on the port if the clock does not
stopped                                             tick during the 12-cycle request. The
                                                    streams still drop acquisition. A stop of
                                                    64 cycles then resets the port anyway.
Write and read of the same SRAM word                Never happens. Reads stay at least four
                                                    and at most 2,048 samples below the port's
                                                    copy of the write count. Writes of new
                                                    samples, from an in-order packet or a late
                                                    one that runs past the write count, stay
                                                    within 2,048 of the read count, and a late
                                                    beat is written only 16 samples or more
                                                    ahead of it.
Late packet against the read count                  A packet behind the write count is written
                                                    in place, beat by beat, where a beat is at
                                                    least 16 samples ahead of the read count
                                                    and no more than 2,048 behind the write
                                                    count, and skipped otherwise. A packet
                                                    wholly behind the read count, or in a stall
                                                    more than 2,048 behind the write count, is
                                                    discarded. After four such packets in a row
                                                    the stream re-acquires on its next packet.
Overflow wait while the port's clock stops          The wait ends when the port is stalled (64
                                                    cycles) and the packet is written at once.
                                                    The other port is held up no longer than
                                                    that.
Stop of a sample clock with a message in flight     The stall reset clears both ends of the
                                                    message channel and sends the message again
                                                    once the port runs. A restart load follows.
==================================================  ============================================

Sample clock stops
------------------

Either sample clock may stop, low, at any time. The other port is not affected. A stop of fewer
than 64 ``pclk`` cycles is invisible except for the samples not emitted: the port resumes where it
stopped. A longer stop resets the port; when the clock returns, the port leaves reset after two
edges, the packet domain re-centres each acquired stream at its target fill behind the last
packet in order, advanced at the nominal rate for the time since that packet, and valid samples
start again within 64 ``sclk`` cycles. The loop state (integrator and ratio) is held through the
stop, apart from the update of a packet whose header was taken while the port still ran. The
restart load carries the ratio without its proportional part.

Apart from the chip reset, which clears them at once, the outputs never change while the clock is
stopped. The last value before the stop stays on ``sa_*`` or ``sb_*`` until the first edge after
it. A stall reset during the stop lets that first edge show the sample that was in the last
pipeline stage, and from the second edge on ``valid`` = 0 and ``data`` = 0 until valid samples
start again. ``stream`` toggles at every edge throughout. The port leaves reset two edges after
the clock returns, or two edges after the 12-cycle request falls, whichever is later. A clock that
returns in the last few cycles before the 64 are up can still be reset by the stall between two
edges. The second edge after the reset then shows either the next sample, whole, or ``valid`` = 0,
never a mixed word; see the specification, Resets.
