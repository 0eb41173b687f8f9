Design review
=============

The plan was reviewed before design work by readers who had no part in it, working concrete cases
through it. A second reading of the plan, also before the RTL, added the cases C1 to C6. Each row
gives the failing case, its severity, the change made in the specification, and the bench run or
flow run that covers it. Run names are the bench's ``+test=`` names.

==  ========  ==========================================  ==========================================  ===========================
ID  Severity  Failing case                                Fix in the specification                    Covered by
==  ========  ==========================================  ==========================================  ===========================
R1  high      A stall reset cleared the port's message    Both ends of each message channel are       ``reset_port_stall`` (a
              receiver while the sender still held a      cleared together: at the rising edge of     message in flight at the
              toggled request, so a message was lost or   the port reset request the sender's         stall pulse, both toggle
              an old load was applied again.              request bit and message kind are reset,     parities), ``stopstart``
                                                          and an unacknowledged message is sent
                                                          again after the port runs.
R2  high      Resuming a stopped port from its held       A restart re-centres every acquired         ``stopstart``
              position left about 149 samples of          stream of the port. Stops no longer add
              backlog per stop; twenty stops overflowed   up.
              the buffer.
R3  high      A packet that failed the space check was    The writer makes an overflow load of        ``overflow``
              discarded without moving the write count,   ``T - F`` pending, holds ``tready`` low
              so the following packets failed too.        until the port has taken it, then writes
                                                          the packet.
R4  medium    Two swapped packets made the later one      A packet behind the write count but ahead   ``errors``
              look older than the write count and         of the read count is written in place.
              re-acquired the stream.                     Only a jump of 2,048 or more re-acquires.
R5  high      After acquisition the port played           A load carries the first written            every run from reset,
              never-written SRAM words as valid.          position; slots stay invalid until the      ``config_from_reset``; the
                                                          window is at or above it.                   model fails on an unknown
                                                                                                      word in a valid slot
R6  high      A configuration packet was discarded by     The class ID is decoded first, and a        ``config_from_reset``
              the stream-ID check, so the block could     configuration packet skips the stream-ID
              never be configured after reset.            lookup.
R7  medium    A load's new read count and its             The port acknowledges one ``sclk`` cycle    ``stopstart``,
              acknowledge crossed on the same edge, so    after applying a load, and the sender       ``overflow``; specification
              the packet domain could read a half-        counts the channel busy one ``pclk`` cycle  crossing table
              changed Gray count.                         after the acknowledge.
R8  medium    The plan used best-case SRAM figures.       Read access 7.55 ns (7.93 ns derated) and   clock tree run (runs,
              Input hold reaches 1.4 ns.                  about 1,400 hold cells are budgeted, with   Clock trees: 349 hold
                                                          room in the mid channel and column gaps.    buffers, hold met)
R9  medium    A scan clock entering at the east end       The clock muxes sit near the centre of      ``make clock-report`` on the
              gave one mode's ``pclk`` tree about 2.7 ns  their sinks and ``scan_clk`` enters near    routed layout: pclk 2.26 ns,
              of insertion.                               the middle of the north edge.               shift 2.63 ns
C1  high      A restart loaded ``W - F``, which is ahead  The restart loads ``T - F`` plus the        ``stopstart``,
              of the loop's ``R = T - F`` by the last     samples a running port would have           ``reset_port_stall``
              packet, so the next packets looked old.     consumed since header ``T`` at the nominal
                                                          rate; the overflow load is ``T - F``.
C2  medium    A sample clock that stopped during an       The wait ends when the port is stalled or   ``overflow``
              overflow wait held ``tready`` low until     its reset request is high, and the
              the clock returned, blocking the other      packet is written at once without a loop
              port.                                       update.
C3  high      After a stall the port played from its old  A position valid flag per stream. The port  ``stopstart``,
              position before the re-centring load        reset clears it and only a load sets it.    ``reset_port_stall``
              arrived.
C4  medium    After a delay step larger than ``F`` every  Discarded packets never update the loop.    ``errors``
              later packet was older than the read count  After four consecutive old packets the
              and was discarded for good.                 stream re-acquires on its next packet.
C5  high      A late packet written in place could hit    Each late beat is written only if it is at  ``errors``
              a word the port was reading.                least 16 samples ahead of the read count.
C6  medium    A configuration port reset cleared the      The configuration reset enters the port's   ``reset_port_config``
              outputs asynchronously at any phase of the  reset synchroniser as data, so the port's
              sample clock.                               reset asserts at an ``sclk`` edge. The
                                                          stall and chip resets stay asynchronous.
==  ========  ==========================================  ==========================================  ===========================

The reviewers also worked through and found sound: one bank write per beat, the Gray safety of
read counts that move at most once per ``sclk`` edge, the input bus load of about 67 M beats/s
against 103 M, the port budgets after the input delay, the floorplan against the macro LEF, and
the static IR drop. The specification reads both banks of a stream at every edge of its port, two
reads per output, where the plan read once per output and kept a sample history. Each output then
comes from four fresh words, with no history to refill after a load.

Release 1.1 port-reset change
-----------------------------

The change to the output register's reset (see the specification, Release 1.1) was reviewed in
the same way before its RTL was written, by a reader who got only the specification and the plan
of the change, and worked the stall threshold, configuration resets inside and across stops, the
chip reset with a stopped clock and shift mode through them edge by edge.

==  ========  ==========================================  ==========================================  ===========================
ID  Severity  Failing case                                Fix                                         Covered by
==  ========  ==========================================  ==========================================  ===========================
E1  high      A stall reset that asserts between edges    ``h3`` takes the chip reset alone and       ``stall_threshold`` checks
              of a running clock reached ``h3_valid``,    ``stream`` toggles on its own register,     the pins move only at
              the ``h3`` bits and the slot at different   so the output's inputs change only          edges; the residual window
              times. An edge inside that spread (the      towards 0. A window of ``h3_valid``'s own   can't be reached in a
              reset tree and a 21-bit rounding path,      buffer spread remains, in which a sample    zero-delay run and is
              nanoseconds) loaded a mixed word,           can show ``valid`` = 1 with some data       listed as a weakness
              ``valid`` = 1 with data half changed.       bits at 0; the specification states it.
E2  medium    The planned runs are zero-delay, with       None in release 1.1: no gate-level run      not covered; listed in
              ``sclk`` edges 2 ps or more from ``pclk``   with SDF delays is part of sign-off.        DIFRX verification
              edges, so none of them can show E1.
E3  medium    The change adds timing paths that the plan  The ECO hangs each new flip-flop on the     sign-off ``slack`` and
              did not name: the port reset into           nearest leaf of its port's clock tree, not  ``clocks`` on the ECO
              ``stream``, and the new synchroniser's      on the root, and sign-off times the data    layout, ``reset-report``
              recovery and removal at the output          path at both corners; the reset report
              register. On the clock root the new flops   times recovery and removal.
              would clock up to 2.7 ns early.
E4  low       With a stop inside a configuration          The specification gives both cases and      ``reset_port_stall``
              reset's request, the port's reset can       why a message sent after the fall is        (a configuration reset
              assert after the request falls, against     still applied after the reset.              that the stopped clock
              the sentence that it always asserts                                                     delays past the mask)
              before.
E5  low       The interface notes said that the outputs   Wording: the chip reset is the exception,   not a behaviour
              never change while a clock is stopped, and  the later of the two release times is
              gave one release time.                      given.
E6  low       The new synchronisers are not on a scan     The specification asks for ``rst_n`` low    not covered by scan;
              chain, so a stuck output of theirs escapes  while ``scan_mode`` falls. The missing      listed in DIFRX
              scan, and leaving scan with ``rst_n`` high  scan coverage stays.                        verification
              leaves the shifted word on the pins.
==  ========  ==========================================  ==========================================  ===========================

The reader also worked through and found sound: returns four and three cycles before the stall
(no stall), returns from two cycles before to six after it (stall on a running or stopped clock,
restart after the 16-cycle mask, first valid sample about 26 edges after the return), a
configuration reset wholly inside a stop, the chip reset during a stop and its release order
against a stall request, the two synchronisers of one port releasing at different edges, a
disabled port, shift and capture, and cycle equivalence with release 1.0 away from port resets.
