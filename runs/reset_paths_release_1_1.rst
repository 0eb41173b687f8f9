Reset paths into the sample outputs of release 1.1
==================================================

A stall request clears a port's reset synchroniser at any moment, with the port's clock running
or stopped. Whatever that clear reaches combinationally must not arrive at the data input of an
output register, nor at the data input of a register that feeds an output register one cycle
later. The only exception is the one register a port names as its capture point.
``make reset-path-check`` looks for such paths in OpenSTA with ``sta_preset_clear_arcs_enabled``
set to 1, so that paths run on through the ``RESET_B`` to ``Q`` arcs of the synchroniser and of
every register the port reset clears. Unconstrained paths are reported too.

What ran
--------

The check read release 1.1's final database and slow-corner SPEF from sign-off run ``clean4``
(the ECO's final and extract stages). ``build/release_1_1`` holds links to the two files. The
Liberty is the slow corner and the constraints are ``func.sdc``, so ``scan_en`` and ``scan_mode``
are held at 0::

    make reset-path-check RESET_PATH_ODB=build/release_1_1/difrx.odb \
      RESET_PATH_SPEF=build/release_1_1/slow.spef RESET_PATH_OUT=build/checks/reset_path_1_1

The run took 49 s on two threads. Loading the database and the SPEF takes about 20 s of that.
The output registers of each port are the registers that drive its ports (``sa_data[*]``,
``sa_valid``, ``sa_stream`` and the ``sb_`` set). The feeders are the registers whose outputs
reach an output register's ``D`` through gates alone. Both come from the netlist, and ``SCD`` is
left out. Reading ``difrx.v`` beside the database with the same SPEF gave the same table to the
picosecond.

Endpoints found
---------------

The check failed with 72 of 72 guarded endpoints reached in each port::

    Port  Outputs Feeders Guarded Reached Hazards Capture
    A          34      38      72      72      72 none
    B          34      38      72      72      72 none
    RESET PATH FAIL: port A 72 endpoints, port B 72 endpoints

All paths start at ``stall_request[0]`` or ``stall_request[1]``. The configuration requests reach
only ``u_sclk_a_rst.meta/D`` and ``u_sclk_b_rst.meta/D`` and take no guarded path (see below).
Arrival is from the ``pclk`` edge at the stall request, clock latency left out as the SDC's bound
does.

=====  ==========================================  =========  =====  ==========  ==============================
Port   Endpoints                                   Kind       Count  Longest ns  Last register cleared
=====  ==========================================  =========  =====  ==========  ==============================
A      ``sa_data_reg[*]/D``                        output     32     4.773       ``u_port_a.h3_valid``
A      ``sa_valid$_DFF_PN0_/D``                    output     1      3.746       ``u_port_a.h3_valid``
A      ``sa_stream$_DFF_PN0_/D``                   output     1      2.053       ``sclk_a_rst_sync_n``
A      ``u_port_a.h3_valid/D``                     feeder     1      6.845       ``u_port_a.enable``
A      ``u_port_a.u_farrow.g_channel[*].h3[*]/D``  feeder     36     15.333      ``u_port_a.u_farrow.mu_h2[*]``
A      ``sclk_a_rst_sync_n/D``                     feeder     1      1.689       ``u_sclk_a_rst.meta``
B      ``sb_data_reg[*]/D``                        output     32     5.445       ``u_port_b.h3_valid``
B      ``sb_valid$_DFF_PN0_/D``                    output     1      4.371       ``u_port_b.h3_valid``
B      ``sb_stream$_DFF_PN0_/D``                   output     1      2.367       ``sclk_b_rst_sync_n``
B      ``u_port_b.h3_valid/D``                     feeder     1      4.632       ``u_port_b.h2_valid``
B      ``u_port_b.u_farrow.g_channel[*].h3[*]/D``  feeder     36     14.711      ``u_port_b.u_farrow.mu_h2[*]``
B      ``sclk_b_rst_sync_n/D``                     feeder     1      1.097       ``u_sclk_b_rst.meta``
=====  ==========================================  =========  =====  ==========  ==============================

This is the structure the RTL of release 1.1 predicts. ``h3_valid`` is cleared by the port reset
and gates all 32 data bits and the valid flag. The stream register takes ``rst_n & ~out_stream``,
so the synchroniser's output enters its ``D`` directly, and that makes ``sclk_a_rst_sync_n`` a
feeder whose own ``D`` is reached through the clear of ``meta``. ``h3`` is not cleared by the port,
but its inputs are. The worst ``h3`` path arrives 15.333 ns after the stall request, a slack of
-6.863 ns against the 9 ns bound between ``pclk`` and the sample clocks. The flow's timing reports
never show it, because OpenSTA leaves clear arcs out of the timing graph by default.

Longest path of each group
--------------------------

Port A, times in ns. Every path but the one into ``sclk_a_rst_sync_n/D`` begins the same way::

     0.000 ^ stall_request[0]/CLK (sg13g2_sdfrbpq_1)
     0.663 ^ stall_request[0]/Q
     0.988 v _65643_/Y (sg13g2_o21ai_1)             u_sclk_a_rst.arst_n
     0.989 v sclk_a_rst_sync_n/RESET_B
     1.324 v sclk_a_rst_sync_n/Q                    clear arc

and then goes on as follows, with buffers left out::

    sa_data_reg[1]/D
     3.374 v u_port_a.h3_valid/RESET_B
     3.742 v u_port_a.h3_valid/Q                    clear arc
     4.771 v _59810_/Y (sg13g2_a21oi_1)
     4.773 v sa_data_reg[1]/D

    sa_valid$_DFF_PN0_/D
     3.374 v u_port_a.h3_valid/RESET_B
     3.742 v u_port_a.h3_valid/Q                    clear arc
     3.746 v sa_valid$_DFF_PN0_/D

    sa_stream$_DFF_PN0_/D
     1.497 ^ eco1_cell_4/Y (sg13g2_inv_1)
     2.041 v eco1_cell_3/Y (sg13g2_a21oi_1)
     2.053 v sa_stream$_DFF_PN0_/D

    u_port_a.h3_valid/D
     4.990 v u_port_a.enable/RESET_B
     5.867 v u_port_a.enable/Q                      clear arc
     6.655 ^ _63458_/Y (sg13g2_nand2_1)
     6.845 v u_port_a.h3_valid/D

    u_port_a.u_farrow.g_channel[0].h3[16]/D
     4.767 v u_port_a.u_farrow.mu_h2[1]/RESET_B
     5.191 v u_port_a.u_farrow.mu_h2[1]/Q           clear arc
       ... multiplier and adder, 48 cells with buffers
    15.333 ^ u_port_a.u_farrow.g_channel[0].h3[16]/D

    sclk_a_rst_sync_n/D
     0.989 v u_sclk_a_rst.meta/RESET_B
     1.682 v u_sclk_a_rst.meta/Q                    clear arc
     1.689 v sclk_a_rst_sync_n/D

Port B has the same shape. Its ``h3_valid`` path goes through the clear of ``u_port_b.h2_valid``
rather than the enable synchroniser.

Capture registers and a passing case
------------------------------------

Named as capture registers, ``u_port_a.h3_valid`` and ``u_port_b.h3_valid`` take their own
endpoint off the count, and the data, valid and stream registers still fail::

    make reset-path-check ... RESET_PATH_CAPTURE="u_port_a.h3_valid u_port_b.h3_valid"
    RESET PATH FAIL: port A 71 endpoints, port B 71 endpoints

``make reset-path-case`` runs the check on a netlist of 19 kit cells, port A only, in which the
port reset clears the synchroniser and ``h2_valid`` and enters ``h3_valid`` only through its
``D``. The output registers and ``h3`` take the chip reset alone, and the data register's ``SCD``
comes from ``h2_valid``. With ``h3_valid`` named the check passes, and without it the check fails
on that one endpoint. The target takes 2 s::

    RESET PATH PASS: no port reset reaches an output register or its feeders outside the capture registers
    RESET PATH FAIL: port A 1 endpoints

On the same netlist, with the bound between ``pclk`` and ``sclk_a`` replaced by
``set_clock_groups -asynchronous`` or by ``set_false_path``, the path was still found. A missing
input file, an unknown startpoint, synchroniser or capture register, an output pattern that
matches no port, a startpoint that never reaches its synchroniser, and a register entering the
synchroniser that is not named as a startpoint each stop the check with ``RESET PATH FAIL``.

What the check does not cover
-----------------------------

The configuration request enters the synchroniser as data, so its paths end at ``meta/D``. The
reset it causes leaves ``sclk_a_rst_sync_n`` at a clock edge, and the check does not judge that
same-clock path through the port's clears. The check guards ``D`` pins only. The port reset also
clears ``u_port_a.enable``, which drives the gate of the Farrow's clock gate, and a path through a
clock gate to clock pins is not looked at. Nor are metastability at the capture register, the
reset release (that is the reset report's recovery and removal), the chip reset ``rst_n``, or the
shift mode. Feeders are taken one register deep, so the registers two cycles before the output
are not guarded.

Only the longest path for each startpoint and endpoint is listed. Other routes into the same
endpoint through other cleared registers are not, though they cannot change the count. The
startpoints and synchroniser registers are make variables. A register that enters the
synchroniser without being named stops the check, but a new asynchronous clear of port registers
that bypasses the synchroniser would go unseen. Delays are the slow corner's longest and play no
part in the verdict. Release 1.2 has not been run yet, so the small netlist is the only case
seen to pass.
