# Aalstin-DIFRX

DIFRX is the digitized-IF packet receive engine with adaptive sample-clock recovery of the
satellite-gateway line card ASIC, in IHP SG13G2. It takes VITA 49.2 packets on a 64-bit
AXI4-Stream bus at 103 MHz, stores four streams in eight two-port 1024x32 SRAM banks, steers each
stream's playout rate with a shared second-order loop, and plays the streams out on two
asynchronous 61.44 MHz sample clocks through two Farrow resamplers. It is one flat block,
`difrx`, of 3,204.48 x 1,602.72 um with about 33,000 logic cells and eight macros.

![Routed layout of run clean3: eight banks in two mirrored rows along the south edge, logic in the band above; red clock buffers, orange hold cells](runs/difrx_final.png)

**Release 1.0 is commit d220b67.** One `make signoff` in a fresh clone of commit 675fff3 with an
empty build folder (run `clean3`) built every stage to GDS and ran every check; all passed but the
record of figures, which had moved with the new adders and ECO stage. With the figures renewed
(commit 82bf60e), `signoff run signoff/difrx.toml --release` on the same build printed **SIGNOFF
PASS** (30 checks passed, none open), and `make signoff` at commit d220b67 on that build printed
SIGNOFF PASS and passed all eleven of the project's own checks (run `release1`). No input of a flow
stage differs between these commits. The runs are recorded in `runs/signoff_release.rst`.

## Targets and results

Figures are from run `clean3`: one `make signoff` from a fresh clone of commit 675fff3 with an
empty build folder (`runs/signoff_release.rst`), unless the last column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| pclk setup, slow corner, 5% OCV, 0.3 ns uncertainty | 9.708 ns | met, +0.299 ns (`msg_req[2]` to `load_pos[0]`) | `clean3` `slack` |
| sclk_a / sclk_b setup, 0.5 ns uncertainty | 16.276 ns | met, +4.32 ns (sclk_a), +4.80 ns (sclk_b) | `clean3` `slack` |
| scan_clk setup (shift) | 40 ns | met, +26.5 ns | `clean3` `slack` |
| Hold, slow and fast corners, 50 ps | 0 ns | met in both modes, +0.051 ns | `clean3` `slack` |
| Port budgets (4.4, 4.9, 6.5 ns) | | met | `clean3` `slack`, `clocks` |
| Skew within a domain | 0.6 ns | 0.463 ns (scan_clk, slow); 0.425 ns on pclk | `clean3` `clock-report` |
| Clock insertion delay | 2.7 ns | 2.25 ns func, 2.24 ns shift (slow) | `clean3` `clock-report` |
| Recovery and removal, every domain, both corners | met | met, worst removal +0.369 ns (sclk_b, fast) | `clean3` `reset-report` |
| Static IR drop per rail | 3% | 0.16% on VDD, 0.16% on VSS | `clean3` `ir` |
| Stream throughput | 30.72 Msps | 30.72 Msps | `clean3` `bench` (`workload`) |
| First valid sample after a sample-clock stop | 64 sclk | 26 sclk | `clean3` `bench` (`stopstart`), `runs/stopstart.rst` |
| Stop/restart acceptance (bit-exact, no loss, loop held) | pass | pass, 40 stops | `runs/stopstart.rst` |
| Arrival capture latency | constant, <= 4 pclk | 2 pclk, asserted in RTL | bench, every run |
| Logic cells of the synthesised netlist, buffers and ties aside | estimate about 32,000 (plan); limit 64,000 (specification); sign-off bar 96,000 (1.5 times the limit) | 33,146 | `clean3` `size` (`logic_cells`) |
| Every cell of the synthesised netlist, buffers and ties included | | 42,848 | `clean3` `size` (`synth_cells`) |
| Die area (outline) | 5,136,000 um2 | 5,135,884 um2 (3,204.48 x 1,602.72 um) | `clean3` `goals` |
| Starting utilization | 53%, within 1 point | 53.39% (cells and macros over the core) | `clean3` `check-floorplan` |
| Antennas | none | none | `clean3` `antenna` |
| Slew, capacitance, fanout | kit limits | met | `clean3` `electrical` |
| Router's rule check | no marker | none | `clean3` `routing` |
| DRC | no marker | none, in the main, well and six extra decks (4,363 s) | `clean3` `drc` |
| LVS | clean | clean, 10 of 10 items | `clean3` `lvs` |
| Power on the workload | | 58.3 mW | `clean3` `power` |

The RTL is frozen at commit 133c3c6 (see the specification, RTL freeze).

## Hand-off views

`make views` builds the views from the final database into `build/views/` and reads each back
with the tool that consumes it. The database is `$(BUILD_DIR)/final/difrx.odb` unless
`FINAL_ODB` names another, such as an ECO's, with its `difrx.gds` beside it. The run record
Hand-off views of the block compares the Liberty models with flat timing, and DIFRX integration
notes tell the die's owner how to use them.

| View | File in `build/views/` | Made by |
|---|---|---|
| GDS, cells and SRAMs merged | `difrx.gds` | `make gds`, copied by `make views` |
| LEF abstract | `difrx.lef` | `make views` |
| Liberty, `func` and `shift`, slow and fast corners, early and late side of the 5% OCV | `difrx_func_slow_early.lib`, `difrx_func_slow_late.lib` and six more | `make views`, one session per mode and corner, within 1 ps of flat timing with the derates in run `views11` |
| Verilog netlist, plain and with supplies | `difrx.v`, `difrx_pwr.v` | `make views` |
| SPEF, slow and fast corners | `difrx_slow.spef`, `difrx_fast.spef` | `make views` |
| Stand-alone SDC of each mode and corner | `difrx_func_slow.sdc` and three more | `make views` |
| DEF | `difrx.def` | `make views` |
| Hand-off timing reports | `build/handoff/` | `make handoff-reports`, excerpts by `make handoff-excerpts` |

## Using the repository

The tools are the ones installed on the project's machines: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `signoff`, the sign-off command
that judges every check. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case freshness, `signoff` on lock, design, bench, coverage and mutants, and the flow through placement with its checks |
| `make bench` | builds the bench with Verilator and runs all twelve cases |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan, floorplan on the fixed outline, power grid and placement into `build/flow/` |
| `make route` | clock trees, global routing with repair and antenna diodes, fillers and detailed routing |
| `make eco` | the ECO stage on the routed database: setup and hold repair on extracted parasitics, the touched nets routed again, antenna diodes on the detailed wires |
| `make gds` | the final database, DEF, netlist and the GDS with the kit's cell and SRAM layouts |
| `make signoff` | everything to GDS, then `signoff run signoff/difrx.toml` on every check and the project's own checks below; fails if any of them fails |
| `make views` | the hand-off views of the final database (`FINAL_ODB`), each read back |
| `make handoff-reports`, `make handoff-excerpts` | slack by mode, corner and group, clock trees and reset timing of the final database, and short excerpts of them for `runs/reports/` |
| `make stopstart-record` | runs the `stopstart` case and writes `runs/stopstart.rst` with the gate-level result of a sign-off run |
| `make report` | slack by clock in both modes at the slow and fast corners (`REPORT_STAGE=place`, `route`, `eco` or `final`) |
| `make clock-report`, `make reset-report` | skew and insertion delay of each tree in both modes, and recovery and removal of every domain, at the slow and fast corners, on the routed database |
| `make fourstate`, `make scan-sim`, `make check-floorplan` | four-state simulation after reset, scan shift through the eight chains of the netlist, and the floorplan targets; each has a `-bad` twin that must see its check fail on a broken input |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=final`) |

Each stage saves its database under `build/flow/STAGE/` and is run again only when the content of
its inputs (scripts, settings of its section of `flow/config.mk`, the previous stage's database)
has changed. The flow runs at a fixed eight threads (`THREADS` in `flow/config.mk`), since the
router's result depends on the thread count. From an empty build folder it took 77 minutes to the
GDS in run `clean3`, and sign-off about 73 minutes, of which DRC took the most.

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
| `scripts/` | the project's own checks, the views, the hand-off reports and the run records |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, physical design, integration notes, design review, verification |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Open items

Each miss stands in `signoff/pending` with its figure and cause, and the run records in `runs/`
say what was tried. The pending list is empty. What is still open or thin:

- The ECO stage keeps every untouched wire, but it is no faster than routing the whole block
  again (30 minutes in run `clean3`): each detailed routing call spends minutes on pin access and
  sweeps the die, and the 20 antenna violations that detailed routing leaves took three rounds
  (`runs/flow_eco.rst`).
- Hold at the fast corner has 51 ps to spare on `sclk_a` (`h3[15]` to `h3_valid`), close to the
  ECO's 50 ps hold margin.
- The block carries no metal fill, because fill is the die's, and the kit's density rules were not
  run at this level (`signoff` notes "density was not checked"). DIFRX integration notes, Fill and
  density, list the rules that the die must meet over the block and its banks.
- The release bars leave out the kit's extra DRC decks for a block of over 10,000 cells; run
  `clean3` ran them on the same GDS and found no marker.
- `write_timing_model` drops the derates and the early clock-to-output, so the Liberty models
  carry the 5% OCV only because `flow/views_derate.py` moves each arc to flat timing of the same
  database. The models were read by OpenSTA only, and the die must take the block's instance out
  of its own derates (the run record Hand-off views of the block, Timing models).
- The stop/restart record takes "loop held" from the reference model, since the bench sees only
  the ports.
- The lock check compares `signoff/difrx.limits.toml` with the locked copy only where that copy
  sits beside the repository; in a bare clone it prints N/A.

`signoff` is the sign-off command that this project needs; only its SIGNOFF PASS counts as signed
off. The project's own checks (`make fourstate`, `scan-sim`, `clock-report`, `reset-report`,
`check-floorplan` and their `-bad` twins) cover what it does not measure.
