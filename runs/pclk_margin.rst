pclk setup margin: Kogge-Stone adders
=====================================

Sign-off run ``clean2`` (commit 93a220a) met pclk setup by 32 ps. We timed its final database
with the flow's extraction at the slow corner's wire factor, which reads sign-off's slack to the
picosecond, and listed the 20 worst pclk endpoints. All 20 start at ``u_recovery.step_integral[1]``
and end on the loop integrator (``integral[*]``, ``integral_value[*]``), through 66 or 67 cells:
the 49-bit add of ``integral_present`` and ``step_integral``, the saturation test on bits 48 to 31
and the select of the new integrator word. The add maps to a chain of alternating ``nand2`` and
``nand3`` cells about 40 deep, which takes 7.5 ns of the 9.7 ns period::

    0.032  u_recovery.step_integral[1]/Q -> u_recovery.integral[68]/D     cells 67
    0.037  u_recovery.step_integral[1]/Q -> u_recovery.integral[100]/D    cells 67
    0.045  u_recovery.step_integral[1]/Q -> u_recovery.integral[60]/D     cells 66
    ...
    0.087  u_recovery.step_integral[1]/Q -> u_recovery.integral[28]/D     cells 66

Yosys maps the carry look-ahead of every ``$alu`` as a Brent-Kung tree by default. Synthesis now
maps it with Yosys's Kogge-Stone tree instead (``ADDER_MAP`` in the synthesis settings, passed as
``synth -extra-map``), which has log2(n) levels and more cells. ABC restructures the logic after
that, and the figures below show that the shallower tree survives it. The RTL is unchanged.

Global route
------------

We judged the change at global route, against the layout of run ``clean2``, on the fixed outline:

======================================  ================  =================
Figure                                  Brent-Kung        Kogge-Stone
======================================  ================  =================
synthesised cells                       38,239            42,848
logic cells (no buffers or ties)        29,937            33,157
cell area at the floorplan              531,227 um2       550,977 um2
starting utilization                    52.99%            53.39%
worst pclk endpoint before repair       -1.074 ns         -0.873 ns
worst pclk endpoint after repair        -0.797 ns         +0.211 ns
placement, worst pclk before repair     -0.669 ns         -0.206 ns
======================================  ================  =================

With the new map the integrator left the list of worst paths. The worst pclk paths now start at
``msg_req[2]`` and end on ``u_recovery.load_pos[*]`` and ``load_first[*]`` (the playout position
loaded at a restart), through 43 cells.

Routed and after the ECO
------------------------

The clean checkout of commit 675fff3 (run ``clean3``) read, in the ECO stage's own extraction::

    routed           setup slow   0.289 ns (0 below 0)  hold fast   0.039 ns (0 below 0)
    after ECO        setup slow   0.299 ns (0 below 0)  hold fast   0.049 ns (0 below 0)

The 20 worst pclk endpoints of its final database all start at ``msg_req[2]``, from +0.299 ns
(``load_pos[0]``) to +0.355 ns (``load_first[7]``). The integrator's worst endpoint
(``integral[69]``) has +0.886 ns, 0.85 ns more than in run ``clean2``, with 49 cells on the path
instead of 66.

The cost is 4,609 more synthesised cells (12%) and 19,750 um2 more cell area at the floorplan,
0.4 points of starting utilization, inside the outline's tolerance of one point.
