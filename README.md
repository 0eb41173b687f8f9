# Aalstin-DIFRX

DIFRX is the digitized-IF packet receive engine with adaptive sample-clock recovery of the
satellite-gateway line card ASIC, in IHP SG13G2. It takes VITA 49.2 packets on a 64-bit
AXI4-Stream bus at 103 MHz, stores four streams in eight two-port 1024x32 SRAM banks, steers each
stream's playout rate with a shared second-order loop, and plays the streams out on two
asynchronous 61.44 MHz sample clocks through two Farrow resamplers. It is one flat block,
`difrx`, of about 30,000 logic cells and eight macros.

![Placed layout: eight banks in two mirrored rows along the south edge, logic in the band above](runs/difrx_place.png)

The design is **not signed off**. It is placed with setup met at the slow corner; the clock tree,
routing, GDS and the full sign-off run are the next milestone.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| pclk setup, slow corner, 5% OCV, 0.3 ns uncertainty | 9.708 ns | +0.052 ns slack, placed, ideal clocks | `runs/flow_place.rst` |
| sclk_a / sclk_b setup, 0.5 ns uncertainty | 16.276 ns | +4.27 / +4.15 ns, placed | `runs/flow_place.rst` |
| scan_clk setup (shift) | 40 ns | +26.3 ns, placed | `runs/flow_place.rst` |
| Hold, slow and fast corners, 50 ps | 0 ns | -0.57 ns before the clock tree (repair follows the tree) | `runs/flow_place.rst` |
| Stream throughput | 30.72 Msps | 30.72 Msps | bench `workload` |
| First valid sample after a sample-clock stop | 64 sclk | 26 sclk | bench `stopstart` |
| Stop/restart acceptance (bit-exact, no loss, loop held) | pass | pass | bench `stopstart` |
| Arrival capture latency | constant, <= 4 pclk | 2 pclk by design | specification, Parser |
| Logic cells | 64,000 ceiling | 29,934 | `runs/synth_farrow_order.rst` |
| Starting utilization | 53% | 53% (cells and macros over the core) | `runs/flow_place.rst` |
| Skew 0.6 ns, insertion 2.7 ns | | not measured yet | |
| Recovery and removal, every domain | met | not measured yet | |
| Static IR drop per rail | 3% | not measured yet | |

Figures come from commit e1f3ea8.

## Using the repository

The tools are the ones installed on the project's machines: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and `signoff`, the sign-off command
that judges every check. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case freshness, `signoff` on lock, design, bench, coverage and mutants, and the flow through placement with its checks |
| `make bench` | builds the bench with Verilator and runs all twelve cases |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan, floorplan, power grid and placement into `build/flow/` |
| `make report` | slack by clock in both modes at the slow and fast corners |
| `make picture` | the layout picture of a stage |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench |
| `model/` | the reference model, clock-exact at the ports |
| `tests/` | the case generator, generated cases and model tests |
| `constraints/` | SDC by mode: `func.sdc` and `shift.sdc` |
| `flow/` | yosys and OpenROAD scripts, one a stage, and `config.mk` with the settings by stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the run table, run records and layout pictures |

## Open items

Each miss stands in `signoff/pending` with its figure. Gate-level simulation, equivalence,
crossings, timing with extracted parasitics, layout, power, DRC and LVS have not been run by
`signoff` yet, because the design is not routed.
