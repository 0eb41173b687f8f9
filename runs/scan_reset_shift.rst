Scan shift through the output-reset synchronisers
=================================================

Release 1.2 put both stages of each sample port's output-reset synchroniser on the scan chains.
The specification (Resets, Scan) has ``scan_mode`` hold every reset inactive at the clear of each
synchroniser and at its output. If the hold acted at the clear alone, the shifted output would
clear the 160 registers in front of a port's pins in mid-shift (design review F5). ``make
eco2-scan-reset-shift`` shows that release 1.2 holds them, and ``make eco2-scan-reset-shift-bad``
shows that the check loses bits when the hold at port A's output is cut.

What ran
--------

Both targets ran at commit b948879 on the release 1.2 build in the build folder (its final
database and ``build/eco2/place/scan_chains.txt``), one after the other. ``scripts/scan_shift_sim.py
--write-only`` wrote the netlist, and ``scripts/scan_reset_shift.py`` traced the chains, chose the
patterns and ran the shift in Icarus with the plain shift's bench, at 40 ns a cycle with
``scan_mode``, ``scan_en`` and ``rst_n`` at 1.

======================================  ===========  ============  =====================================
Target                                  Started      Make, total   Check alone
======================================  ===========  ============  =====================================
``eco2-scan-reset-shift``               01:15:14     108 s         82 s, netlist 4 s before it
``eco2-scan-reset-shift-bad``           01:17:02     89 s          65 s
======================================  ===========  ============  =====================================

The rest of each make is the stamps of the three releases, which it hashes and leaves as they
were. The first make after ``tests/cases/scan_reset_bad/cut_hold.py`` was added also copied
release 1.1's source tree again, since that tree's stamp covers ``tests/``. It synthesised nothing.

Registers and patterns
----------------------

Flop numbers count from ``scan_in``, from 0. The script found each port's registers by name on
the chains and checked them against the registers whose ``RESET_B`` the synchroniser output
reaches through gates in the netlist. Both sets held the same 160 registers a port::

    port A synchroniser output sclk_a_out_rst_sync_n_scan: chain 5 flop 442
    port A synchroniser meta   u_sclk_a_out_rst.meta_scan: chain 4 flop 475
    port A cleared registers: 160
      sa_data_reg[0:31]                                 32  chain 5 32, flops 435 to 497
      u_port_a.u_farrow.g_channel[0:1].c0_at_h2[1:16]   32  chain 4 24, chain 5 8, flops 270 to 477
    port B synchroniser output sclk_b_out_rst_sync_n_scan: chain 7 flop 405
    port B synchroniser meta   u_sclk_b_out_rst.meta_scan: chain 6 flop 461

Every bit of chain 5 passes port A's output, and every bit of chain 7 passes port B's, so those
two chains shift ones with a zero at a few chosen cycles. At each such cycle the bits that the 160
cleared registers hold are set to 1, and a zero is placed only where that does not clash with an
earlier choice. Of port A's 82 cleared registers on chain 5, 79 sit within 60 flops of its
output, ``h3[15]`` of channel 1 right behind it, so no two of its zeros could be placed fewer than
56 cycles apart. Port B's zeros lie 93 apart. The other six chains shift the plain shift's
patterns::

    port A synchroniser output shifts 7 zeros and 796 ones
    port A synchroniser meta   shifts 191 zeros and 612 ones
    port A exposure: 7 cycles with the output at 0 and all 160 cleared registers at 1, 847 bits a clear would lose
    port B synchroniser output shifts 5 zeros and 798 ones
    port B synchroniser meta   shifts 362 zeros and 441 ones
    port B exposure: 5 cycles with the output at 0 and all 160 cleared registers at 1, 600 bits a clear would lose

The counts are of bits that reach ``scan_out`` within the 1,301 cycles. A bit that passes two
cleared registers at two such cycles is counted once.

Results
-------

=====================================  =========================================================  =========
Netlist                                Result                                                     Exit
=====================================  =========================================================  =========
release 1.2                            PASS, 0 of 6,285 checked bits wrong                        0
release 1.2, port A's hold cut         FAIL, 1,408 bits lost, all at port A's cleared registers   1
release 1.2, port B's hold cut         FAIL, 1,239 bits lost, all at port B's cleared registers   1
release 1.1 (chain report of 1.0)      ERROR, six expected registers on no chain                  2
=====================================  =========================================================  =========

The first two rows are the make targets. The last two were run by hand from the same script once,
to see that the bad input is no special case and that a netlist without the ECO's scan flops stops
the check. The good run ended::

    port A lost bits: 0 at its cleared registers, 0 of 847 exposed, 0 of 1408 that a cut hold loses
    port B lost bits: 0 at its cleared registers, 0 of 600 exposed, 0 of 1239 that a cut hold loses
    lost bits elsewhere: 0
    SCAN RESET PASS: 8 chains shift 1301 cycles with no bit lost, sclk_a_out_rst_sync_n at 0 in 7 cycles with its 160 cleared registers at 1, sclk_b_out_rst_sync_n at 0 in 5 cycles with its 160 cleared registers at 1

For the bad input, ``cut_hold.py`` turned the ``sg13g2_nand2b_1`` ``eco1_cell_1``, which takes
the synchroniser output at ``A_N`` and inverted ``scan_mode`` at ``B``, into a buffer from the
synchroniser output::

    eco1_cell_1 (sg13g2_nand2b_1) is now a buffer from eco1_q_3 to eco1_net_7: the clears behind it see sclk_a_out_rst_sync_n_scan without scan_mode
    chain 4 shift: scan_out known from cycle 498, 612 of 803 bits wrong
    chain 5 shift: scan_out known from cycle 498, 796 of 803 bits wrong
    port A lost bits: 1408 at its cleared registers, 847 of 847 exposed, 1408 of 1408 that a cut hold loses
    port B lost bits: 0 at its cleared registers, 0 of 600 exposed, 0 of 1239 that a cut hold loses
    lost bits elsewhere: 0
    SCAN RESET FAIL: 1408 bits lost or changed, 1408 at registers cleared by sclk_a_out_rst_sync_n, 0 at registers cleared by sclk_b_out_rst_sync_n, 0 elsewhere

Chains 4 and 5 lost every 1 from the output's first zero on, not only the 847 exposed bits. The
flop ahead of port A's output on chain 5 is ``sa_data_reg[8]``, which the output clears, so once
the output shifts a 0 it clears its own source and keeps 0. Port B's output has ``mu_h2[0]`` ahead
of it and locks the same way. The script's model of a cut hold, in which a cleared register also
misses the bit at the edge that releases its clear as in a zero-delay run, predicts the 1,408 bits
and the 1,239 bits exactly. The bad target passes only if all wrong bits are at port A's cleared
registers and all exposed bits of port A are among them.

What it leaves out
------------------

* The hold at the synchronisers' own clears: ``rst_n`` stays 1, so nothing tries to clear them.
* Capture cycles, and the change of ``scan_mode`` with ``rst_n`` low that the specification asks
  for at the end of scan.
* Glitches and timing on the clear nets: the run has no delays.
* Chains 5 and 7 shift almost only ones, and the port-reset and packet-domain synchronisers shift
  random bits with nothing placed to show a clear.
* The expected registers are listed by name and width in the script, as release 1.2 synthesised
  them (``c0_at_h2`` without its bit 0). A change of the Farrow widths needs the list changed.
