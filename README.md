# Aalstin-DIFRX

DIFRX is the digitized-IF packet receive engine with adaptive sample-clock recovery of the
satellite-gateway line card ASIC, in IHP SG13G2. It takes VITA 49.2 packets on a 64-bit
AXI4-Stream bus at 103 MHz, stores four streams in eight two-port 1024x32 SRAM banks, steers each
stream's playout rate with a shared second-order loop, and plays the streams out on two
asynchronous 61.44 MHz sample clocks through two Farrow resamplers. It is one flat block,
`difrx`, of about 30,000 logic cells and eight macros.

![Third routed layout: eight banks in two mirrored rows along the south edge, logic in the band above; red clock buffers, orange hold cells](runs/difrx_final.png)

The design is **not signed off**. It is routed with no router violation and streamed to GDS. A
full `signoff` run on the second layout passed LVS, gate-level simulation, equivalence,
crossings, hold at both corners, power and IR drop; on the third layout pclk setup misses by
18 ps on one endpoint and 15 nets break the antenna rule (`signoff/pending`,
`runs/signoff_first_layout.rst`).

## Targets and results

Figures are from the full `signoff` run on the second layout (commit 8b438d8, run `full2` in
`runs/signoff_first_layout.rst`), or from the partial run `full3` on the third layout
(commit 8a6141f) where the last column says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| pclk setup, slow corner, 5% OCV, 0.3 ns uncertainty | 9.708 ns | **-0.018 ns on 1 endpoint** (open) | `full3` `slack` |
| sclk_a / sclk_b setup, 0.5 ns uncertainty | 16.276 ns | met | sign-off `slack` |
| scan_clk setup (shift) | 40 ns | met | sign-off `slack` |
| Hold, slow and fast corners, 50 ps | 0 ns | met in both modes | sign-off `slack` |
| Port budgets (4.4, 4.9, 6.5 ns) | | met | sign-off `slack`, `clocks` |
| Skew within a domain | 0.6 ns | 0.48 ns (pclk, slow) | third layout, `make clock-report`, `runs/reports/clock_report_final.txt` |
| Clock insertion delay | 2.7 ns | 2.25 ns func, 2.62 ns shift (slow) | same |
| Recovery and removal, every domain, both corners | met | met, worst removal +0.31 ns | third layout, `make reset-report`, `runs/reports/reset_report_final.txt` |
| Static IR drop per rail | 3% | 0.18% on VSS | sign-off `ir` |
| Stream throughput | 30.72 Msps | 30.72 Msps | bench `workload` |
| First valid sample after a sample-clock stop | 64 sclk | 26 sclk | bench `stopstart` |
| Stop/restart acceptance (bit-exact, no loss, loop held) | pass | pass | bench `stopstart` |
| Arrival capture latency | constant, <= 4 pclk | 2 pclk, asserted in RTL | bench, every run |
| Logic cells | 64,000 ceiling | 29,920 | sign-off `size` |
| Starting utilization | 53% | 53% (cells and macros over the core) | `make check-floorplan` |
| Antennas | none | **15 nets** (open) | `full3` `antenna` |
| Slew, capacitance, fanout | kit limits | met | `full3` `electrical` |
| DRC | no marker | no marker in the main, well and four of six extra decks (`full2`); two extra decks had not finished after 50 minutes | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |

The RTL is frozen at commit 133c3c6 (see the specification, RTL freeze).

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

Each miss stands in `signoff/pending` with its figure and cause, and the run records in `runs/`
say what was tried. The layout was made by the flow in `build/` from the committed scripts, not
yet by one `make signoff` from a clean checkout.

`signoff` is the sign-off command that this project needs; only its SIGNOFF PASS counts as signed
off. The project's own checks (`make fourstate`, `scan-sim`, `clock-report`, `reset-report`,
`check-floorplan` and their `-bad` twins) cover what it does not measure.
