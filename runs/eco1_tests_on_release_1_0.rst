ECO 1 tests on release 1.0
==========================

The ECO on the sample-port outputs around stall resets comes with new and sharper tests, and this
record gives their result on release 1.0 before the ECO. The RTL and the reference model are those
of release 1.0 (commit d220b67), except that ``difrx_recovery`` now carries the loop-state
assertion. The tests are those of the ECO's patch, ``eco/eco1.patch``:

* The bench's output monitor flags any change of a port output other than at a rising edge of its
  own clock while ``rst_n`` is high, with the clock running or stopped.
* ``stopstart`` draws every stop length uniformly from 2 to 500 ``pclk`` cycles.
* ``stall_threshold`` replaces ``long_stop``. It has 66 stops whose clocks return from 4 cycles
  before to 6 cycles after the first stall request, followed by the stops of ``long_stop``.
* ``loop_state_held`` in ``difrx_recovery`` checks that a stopped port's integrators and ratios
  are held.

Commands
--------

.. code-block:: text

   make cases
   make cases-check
   make bench
   signoff run signoff/difrx.toml --only design,bench --out build/signoff/tb
   make loop-held-bad

``make cases`` took 88 s and every generator check passed. ``make cases-check`` passed, so the
committed cases are those of the generator. In ``stall_threshold`` the model's stall events and
stall timers put every stop where it was planned: 18 clocks that return 2 to 4 cycles before the
first stall request see no stall, and the 48 others see it at the predicted edge.

Runs on release 1.0
-------------------

``make bench`` and the sign-off bench check agree run for run. Sign-off passed the design check and
failed the bench check with 12 of 18 items. It put the simulation time of all twelve runs at
1.88 s.

=====================  ======  =======  ================  ===============================================
Run                    Time    Verdict  First failure     Signals at the first failure
=====================  ======  =======  ================  ===============================================
``workload``           157 ms  pass
``stopstart``          185 ms  fail     29,582,276 ps     ``sb_valid`` 1 to 0, ``sb_data`` ef28c536 to 0,
                                                          642,482 ps after ``sclk_b`` edge 1,778 (stopped)
``reset_chip``         151 ms  fail     71,501,420 ps     ``sa_valid`` 1 to 0, ``sa_data`` 3da3f1b6 to 0,
                                                          644,894 ps after ``sclk_a`` edge 4,354 (stopped)
``reset_port_config``  103 ms  pass
``reset_port_stall``   152 ms  fail     28,194,032 ps     ``sa_valid``, ``sa_stream`` 1 to 0, ``sa_data``
                                                          ed37ffda to 0, 641,634 ps after ``sclk_a`` edge
                                                          1,693 (stopped)
``config_from_reset``  98 ms   pass
``overflow``           136 ms  fail     32,329,640 ps     ``sa_valid``, ``sa_stream`` 1 to 0, ``sa_data``
                                                          0eeb0808 to 0, 648,038 ps after ``sclk_a`` edge
                                                          1,947 (stopped)
``errors``             113 ms  pass
``lock``               271 ms  pass
``port_disable``       121 ms  fail     68,598,728 ps     ``sa_valid``, ``sa_stream`` 1 to 0, ``sa_data``
                                                          2086cfd5 to 0, 650,142 ps after ``sclk_a`` edge
                                                          4,175 (stopped)
``sizes``              102 ms  pass
``stall_threshold``    86 ms   fail     26,485,424 ps     ``sb_valid`` 1 to 0, ``sb_data`` 0aed3010 to 0,
                                                          647,450 ps after ``sclk_b`` edge 1,588 (stopped)
=====================  ======  =======  ================  ===============================================

Failing runs stop at their fifth mismatch, which is why they are short. Every first failure is
the stall reset clearing the outputs of a stopped port, 66 to 67 ``pclk`` cycles after its last
edge. These are the lines from the bench:

.. code-block:: text

   MISMATCH sclk_b: outputs changed at 26485424 ps with rst_n high, 647450 ps after edge 1588 at 25837974 ps: valid 1->0 stream 0->0 data 0aed3010->00000000
   MISMATCH sclk_b: outputs changed at 32018984 ps with rst_n high, 14562 ps after edge 1853 at 32004422 ps: valid 1->0 stream 1->0 data d0d1fdf6->00000000
   BENCH FAIL: 5 mismatches, stopped

The second line is from ``stall_threshold``. There ``sclk_b`` had come back one edge earlier, in
the cycle before the stall request, and the stall reset took away a valid sample 14.6 ns after
the edge that showed it.

Past the fifth mismatch
-----------------------

To see every failure, we also ran the twelve cases on a copy of the bench with the mismatch limit
raised. That copy is not part of the project. All twelve runs then went to their end in 3.0 s.

=====================  ================  ================  ===============================
Run                    Stopped clock     Running clock     Valid samples taken away
=====================  ================  ================  ===============================
``stopstart``          37                2                 37 on a stopped clock
``reset_chip``         1                 0                 1
``reset_port_stall``   14                1                 11 on a stopped clock
``overflow``           1                 0                 1
``port_disable``       2                 0                 2
``stall_threshold``    39                12                39 on a stopped clock, 12 running
=====================  ================  ================  ===============================

The three changes on a running clock in ``stopstart`` and ``reset_port_stall`` clear only
``sb_stream``, with no valid sample shown, as the integration notes of release 1.0 describe. The 12
in ``stall_threshold`` are different. They are the stops whose clock returns one cycle before the
stall request or in its cycle, six of each, on both ports and at all three phases. Each of them
clears a valid sample and its data between 714 ps and 14.6 ns after the first or second edge of
the returned clock. The integration notes say that a stall reset on a running clock shows no
valid sample, and these stops show that it can.

There was no failure other than an output that changed between edges. Every ``s_axis_tready``
value and every output at the sample-clock edges matched the model, every stop gave a valid sample
within 64 edges (worst 26 in ``stopstart``, 24 in ``stall_threshold``), and ``loop_state_held``
did not fail in any run.

Loop-state assertion
--------------------

``make loop-held-bad`` (on the patched copy now ``make eco-loop-held-bad``) lets the loop update while the port is stalled in a copy of
``difrx_recovery`` and runs ``stopstart``. It took 12 s, build included, and the run stopped at
the assertion:

.. code-block:: text

   [43173476] %Error: difrx_recovery.sv:537: Assertion failed in difrx_tb.dut.u_recovery.g_loop_held[2].loop_state_held: loop state of stream 2 changed while its port is stopped: integrator 00130000 to f7f68000, ratio 40530000 to 40530000
   the loop-state assertion stopped the loop update of a stalled port, as it must
