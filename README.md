# Aalstin-DIFRX

DIFRX is the digitized-IF packet receive engine with adaptive sample-clock recovery of the
satellite-gateway line card ASIC, in IHP SG13G2. It takes VITA 49.2 packets on a 64-bit
AXI4-Stream bus at 103 MHz, stores four streams in eight two-port 1024x32 SRAM banks, steers each
stream's playout rate with a shared second-order loop, and plays the streams out on two
asynchronous 61.44 MHz sample clocks through two Farrow resamplers. It is one flat block,
`difrx`, of about 30,000 logic cells and eight macros.

![Routed layout after the ECO stage: eight banks in two mirrored rows along the south edge, logic in the band above; red clock buffers, orange hold cells](runs/difrx_final.png)

The design is **signed off**: `signoff run
signoff/difrx.toml` printed **SIGNOFF PASS** (30 checks passed, none open; run `confirm` in
`runs/signoff_clean_checkout.rst`) on the layout that one `make signoff` from a clean checkout
built to GDS (commit 93a220a, run `clean2`). That clean run passed timing in both modes at every
corner, antennas, routing, electrical rules, LVS, gate-level simulation, equivalence, crossings,
power and IR drop, and DRC found no marker in the main, well and all six extra decks; it failed
only where `signoff/pending` still listed misses of earlier layouts and on the old figures of
`runs/signoff.csv`. With those rows gone (the pending list is empty) and the figures renewed, the
run `confirm` on the same build passed every check.

## Targets and results

Figures are from the sign-off run `clean2` (commit 93a220a) and the project's checks in the
same checkout, unless the last column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| pclk setup, slow corner, 5% OCV, 0.3 ns uncertainty | 9.708 ns | met, +0.032 ns (integrator add) | `clean2` `slack` |
| sclk_a / sclk_b setup, 0.5 ns uncertainty | 16.276 ns | met, +3.69 ns | `clean2` `slack` |
| scan_clk setup (shift) | 40 ns | met, +26.4 ns | `clean2` `slack` |
| Hold, slow and fast corners, 50 ps | 0 ns | met in both modes, +0.068 ns | `clean2` `slack` |
| Port budgets (4.4, 4.9, 6.5 ns) | | met | `clean2` `slack`, `clocks` |
| Skew within a domain | 0.6 ns | 0.488 ns (pclk, slow) | `make clock-report`, `runs/reports/clock_report_final.txt` |
| Clock insertion delay | 2.7 ns | 2.25 ns func, 2.62 ns shift (slow) | same |
| Recovery and removal, every domain, both corners | met | met, worst removal +0.311 ns | `make reset-report`, `runs/reports/reset_report_final.txt` |
| Static IR drop per rail | 3% | 0.19% on VDD, 0.18% on VSS | `clean2` `ir` |
| Stream throughput | 30.72 Msps | 30.72 Msps | bench `workload` |
| First valid sample after a sample-clock stop | 64 sclk | 26 sclk | bench `stopstart` |
| Stop/restart acceptance (bit-exact, no loss, loop held) | pass | pass | bench `stopstart` |
| Arrival capture latency | constant, <= 4 pclk | 2 pclk, asserted in RTL | bench, every run |
| Logic cells | 64,000 ceiling | 29,920 | `clean2` `size` |
| Starting utilization | 53% | 53% (cells and macros over the core) | `make check-floorplan` |
| Antennas | none | none | `clean2` `antenna` |
| Slew, capacitance, fanout | kit limits | met | `clean2` `electrical` |
| Router's rule check | no marker | none | `clean2` `routing` |
| DRC | no marker | none, in the main, well and six extra decks (87 minutes) | `clean2` `drc` |
| LVS | clean | clean, 10 of 10 items | `clean2` `lvs` |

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
| `make route` | clock trees, global routing with repair and antenna diodes, fillers and detailed routing |
| `make eco` | the ECO stage on the routed database: setup and hold repair on extracted parasitics, every signal net routed again, antenna diodes on the detailed wires |
| `make gds` | the final database, DEF, netlist and the GDS with the kit's cell and SRAM layouts |
| `make signoff` | everything to GDS, then `signoff run signoff/difrx.toml` on every check and the project's own checks below; fails if any of them fails |
| `make report` | slack by clock in both modes at the slow and fast corners (`REPORT_STAGE=place`, `route`, `eco` or `final`) |
| `make clock-report`, `make reset-report` | skew and insertion delay of each tree in both modes, and recovery and removal of every domain, at the slow and fast corners, on the routed database |
| `make fourstate`, `make scan-sim`, `make check-floorplan` | four-state simulation after reset, scan shift through the eight chains of the netlist, and the floorplan targets; each has a `-bad` twin that must see its check fail on a broken input |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=final`) |

Each stage saves its database under `build/flow/STAGE/` and is run again only when the content of
its inputs (scripts, settings of its section of `flow/config.mk`, the previous stage's database)
has changed. The flow runs at a fixed eight threads (`THREADS` in `flow/config.mk`), since the
router's result depends on the thread count.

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
say what was tried. The pending list is empty. What is still open or thin:

- pclk setup has 32 ps to spare, on the loop integrator's 48-bit add (`runs/flow_eco.rst`).
- The ECO stage routes every signal net again, since the router did not route only the changed
  nets of a routed database; that cost about 0.1 ns of the repair's gain on the integrator path.
- The kit's density rules were not run (`signoff` notes "density was not checked"): the layout
  has no metal fill yet.
- The lock check compares `signoff/difrx.limits.toml` with the locked copy only where that copy
  sits beside the repository; in a bare clone it prints N/A, as in runs `clean1` and `clean2`.

`signoff` is the sign-off command that this project needs; only its SIGNOFF PASS counts as signed
off. The project's own checks (`make fourstate`, `scan-sim`, `clock-report`, `reset-report`,
`check-floorplan` and their `-bad` twins) cover what it does not measure.
