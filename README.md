# Aalstin-DIFRX

DIFRX is the digitized-IF packet receive engine with adaptive sample-clock recovery of the
satellite-gateway line card ASIC, in IHP SG13G2. It takes VITA 49.2 packets on a 64-bit
AXI4-Stream bus at 103 MHz, stores four streams in eight two-port 1024x32 SRAM banks, steers each
stream's playout rate with a shared second-order loop, and plays the streams out on two
asynchronous 61.44 MHz sample clocks through two Farrow resamplers. It is one flat block,
`difrx`, of 3,204.48 x 1,602.72 um with about 33,000 logic cells and eight macros.

![Routed layout of release 2.0, run r20-layout4: the banks in two rows along the south edge, logic above; red clock buffers, orange hold cells](runs/difrx_r20_layout4.png)

**The head is release 2.0, signed off on run `r20-layout4`.** Release 2.0 is a new
implementation of the same block for the same die, with the same pins and targets and less power
(DIFRX specification, Release 2.0). Each output port keeps its streams' last four-sample windows
in a window store and reads only the bank words that are new to it, so a valid output sample
costs 1.005 bank reads on the workload instead of 4.006 (`make bank-reads`, `make
bank-reads-before`). Sign-off's power check gives **40.79 mW** on the workload at the typical
corner, against release 1.3's **58.36 mW** (run `clean9`) and the goal of 46.6 mW, 30% less
(`runs/power_release_2_0.rst` compares the parts of both releases).

Release 2.0 also mends five faults of release 1.2's rules that lost or replayed stream data, and
the loop-state assertion, which fired on legal input (DIFRX specification, Writer, Messages to the
ports, Output port, Re-centring; DIFRX verification, Release 2.0): beats at or past the write
count are held to the space limit and a beat past it is skipped, a packet more than 2,048 samples
behind the write count is old in a stall and no late beat is written there, only an acquisition or
a packet in order sets the re-centring base, a port reads only 4 to 2,048 samples behind the write
count and holds a starved stream 2,048 past it, and a load carries the ratio without its
proportional part. Six new bench runs fail on the RTL before the mends and pass on the head, and
all 23 runs pass. The crossing bound is 8.0 ns, so that a Gray count's bits arrive within one
`pclk` step with the skew limit at both ends (DIFRX specification, Timing targets).

Run `r20-layout4` built the head to GDS from the clock-tree stage of run `r20-layout3`'s
placement, with the banks' tree clustered in pairs and a `buf_16` after each clock mux. Global
routing had no overflow and detailed routing no violation. After the func ECO stage setup is
+0.488 ns and hold +0.054 ns, and the shift ECO stage had nothing to mend
(`runs/flow_release_2_0.rst`). On that database `signoff run signoff/difrx.toml --record`
printed **SIGNOFF PASS** (run `r20-signoff`, 30 checks passed, rebuilt, levels, faults and record
not applicable; `runs/reports/signoff_r20_layout4.txt`) and renewed `runs/signoff.csv`. With
`--release` it then printed **SIGNOFF PASS** with 31 checks, the record among them and nothing
pending (`runs/reports/signoff_r20_layout4_release.txt`). All 27 own checks passed on that
database, the three gate-delay checks when run again after a fix to their make rule (Open items). The two
own checks of the cubic resampler, `bench-order3` and `bench-order3-bad`, were added after that
run; they need no layout and pass at commit bd6c3ce (`runs/reports/bench_order3.txt`). `[frozen]` against release 1.3's final database passed, so the die takes release 2.0 in
place of release 1.3. These runs were made in the development build, not by one `make signoff` in
a fresh clone with an empty build folder; release 1.3's build there passed `make
release-1.3-sums`.

`rtl/`, `model/`, `tests/` and `design.json` carry release 1.2's function with the changes of
releases 1.1 and 1.2 merged and release 2.0's mends, and `tb/` is release 1.2's bench, which is now
locked. The locked bench passes on release 2.0's RTL. Releases 1.0 to 1.3 are built
from their own commits (`make release-1.0` to `make release-1.3`), each in its own build folder;
release 1.3, rebuilt so from a fresh clone, has `clean9`'s DEF and netlist sums, and its GDS has
`clean9`'s sum once its time stamps carry `clean9`'s write time (`make release-1.3-sums`).

**Release 1.3 is commit 30f5ec5.** It is release 1.2's layout with 147 groups of spare cells.
Each group holds two scan flip-flops with reset, an inverter, a `buf_4`, a
delay cell, a `nand2`, a `nor2`, an `a21oi` and a diode, tied low through three tie cells of its
own, so that a later fix can be made in metal alone. The groups stand over the logic band and by
the banks' pins so that every register and bank pin has a spare flip-flop of its own clock region
within 150 um (DIFRX physical design, Spare cells, where the reach, mix and count are derived:
1,177 spares, 2.96% of the logic cells). Port B's gate of release 1.1 that drove only a diode is
tied off as a spare, which also took 435 ps off `sb_stream`'s clock-to-output
(`runs/sb_stream_trace.rst`). The RTL does not change. The plan was reviewed on five concrete cases with only the
specification and the plan to hand, and it changed by the findings (DIFRX design review, S1 to
S17). The ECO, `make eco3-gds`, placed 1,765 cells on free sites of release 1.2's
final database with every start cell locked, moved none, and routed 445 nets (`runs/eco3_layout.rst`).
The two open rows of release 1.2's review now have tests: the shift of the output-reset
synchronisers with the registers that they clear (F5, `runs/scan_reset_shift.rst`) and
`PORT_CTRL` writes that disable and reset a port stepped across an `sclk` edge at gate level with
SDF delays (F7, `runs/gate_delay_port_ctrl.rst`). `make signoff` schedules its jobs within 40 GiB
of the machine's memory from measured peaks (`runs/signoff_memory.rst`). One `make signoff` in a
fresh clone of commit 30f5ec5 with an empty build folder (run `clean9`) built releases 1.0 to 1.3,
printed **SIGNOFF PASS** for `difrx` (30 checks), `difrx-eco1`, `difrx-eco2` and `difrx-eco3` (31
checks each) in full runs with the kit's extra DRC decks and again with `--release`, and passed
all 38 of the project's own checks, in 2 hours 18 minutes with the machine's used memory at most
30.7 GiB and no job killed. `[frozen]` against release 1.2 and the ECO's goals passed, and every
recorded figure equals that of the development run `eco3-dev` (`runs/signoff_release_1_3.rst`).
This run also closes release 1.2's miss: the full sign-off of `difrx-eco1` that the out-of-memory
killer stopped in run `clean7` passed in the same `make signoff` as the other three.

**Release 1.2 is commit 438b540.** It is release 1.1 with a second functional ECO: a port reset
now enters the registers in front of a sample port's pins through one register alone, `h3_valid`,
so the edge after a stall reset shows either the next sample whole or no sample (DIFRX
specification, Release 1.2). In release 1.1 a stall reset that asserted just before an edge of a
sample clock that had just returned could load a mixed word. A gate-level run with SDF delays
found 344 such words on release 1.1's layout, `valid` = 0 with data still set or the wrong
`stream` (`runs/gate_delay_release_1_1.rst`), and an OpenSTA check through the clear arcs found
the port reset reaching 73 endpoints a port in front of the pins
(`runs/reset_paths_release_1_1.rst`); both pass on release 1.2. The ECO also puts release 1.1's
six added flip-flops on the scan chains and gives fast-corner hold back (+0.078 ns, against
+0.024 ns in release 1.1 and +0.051 ns in release 1.0). It is a patch, `eco/eco2.patch`, on top of
`eco/eco1.patch`, and a scripted ECO on release 1.1's final database, which added 49 cells, removed
31, moved none and routed 108 nets again (`runs/eco2_layout.rst`). One `make signoff` in a fresh
clone of commit 438b540 with an empty build folder (run `clean7`) built releases 1.0, 1.1 and 1.2
(release 1.0's and 1.1's DEFs byte for byte those of run `clean4`), printed **SIGNOFF PASS** for
`difrx` (30 checks) and `difrx-eco2` (31 checks), and passed all 26 of the project's own checks.
Its full sign-off of `difrx-eco1` did not finish: the kernel's out-of-memory killer stopped it
after 24 checks had passed and none had failed, because the release bars ran beside the three full
runs. `signoff run --release` then passed for all three configurations on that build, `difrx-eco1`
with all 31 of its checks (`runs/signoff_release_1_2.rst`).

**Release 1.1 is commit 9e9ca53.** It is release 1.0 with one functional ECO: a sample port's
outputs now change only at an edge of the port's own clock, except at the chip reset (DIFRX
specification, Release 1.1). Release 1.0 cleared them whenever a stall reset asserted, while the
sample clock was stopped or between two edges of a clock that had just returned, and no test had
reached either case; with the ECO's sharper tests six of its twelve bench runs fail
(`runs/eco1_tests_on_release_1_0.rst`). The change is a patch, `eco/eco1.patch`, to a copy of the
RTL, model, cases and bench, and a scripted ECO on release 1.0's final database, which added 47
cells, removed 16 buffers, moved none and routed 71 nets again (`runs/eco1_layout.rst`).
In a fresh clone of commit ffa2758 with an empty build folder (run `clean4`), `make eco-gds`
rebuilt release 1.0 to GDS, the same layout as run `clean3`, and made the ECO on it. `make
signoff` at commit 9e9ca53 on that build then printed **SIGNOFF PASS** for `difrx` (release 1.0,
30 checks) and for `difrx-eco1` (release 1.1, 31 checks), and all 17 of the project's own checks
passed on both layouts; only the patched copy's synthesis ran again, to the same netlist.
`signoff run --release` then passed for both configurations on that build. The runs are recorded
in `runs/signoff_release_1_1.rst`.

**Release 1.0 is commit d220b67.** One `make signoff` in a fresh clone of commit 675fff3 with an
empty build folder (run `clean3`) built every stage to GDS and ran every check; all passed but the
record of figures, which had moved with the new adders and ECO stage. With the figures renewed
(commit 82bf60e), `signoff run signoff/difrx.toml --release` on the same build printed **SIGNOFF
PASS** (30 checks passed, none open), and `make signoff` at commit d220b67 on that build printed
SIGNOFF PASS and passed all eleven of the project's own checks (run `release1`). No input of a flow
stage differs between these commits. The runs are recorded in `runs/signoff_release.rst`.

## Targets and results

The figures are release 2.0's, from sign-off run `r20-signoff` (`signoff run
signoff/difrx.toml` on the final database of run `r20-layout4`) and the project's own checks on
that database, unless the last column says otherwise. Release 1.3's figures, from run `clean9`,
are in `runs/signoff_release_1_3.rst`, release 1.2's in `runs/signoff_release_1_2.rst`, release
1.1's in `runs/signoff_release_1_1.rst` and release 1.0's in `runs/signoff_release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| pclk setup, slow corner, 5% OCV, 0.3 ns uncertainty | 9.708 ns | met, +0.488 ns (`decide_stream[0]` to `u_recovery.loop_kp[3]`) | `r20-signoff` `slack` |
| sclk_a / sclk_b setup, 0.5 ns uncertainty | 16.276 ns | met, +1.561 ns (sclk_a), +2.984 ns (sclk_b) | `r20-layout4` hand-off reports |
| Crossings between pclk and a sample clock | 8.0 ns max delay | met, +2.156 ns (`msg_kind[3]` to `u_port_a.g_stream[1].extra_step`) | `r20-layout4` hand-off reports |
| scan_clk setup (shift) | 40 ns | met, +25.285 ns | `r20-signoff` `slack` |
| Hold, slow and fast corners, 50 ps | 0 ns | met in both modes, +0.054 ns (`u_port_a.entries[58]` to `u_port_a.entries[217]`, fast) | `r20-signoff` `slack` |
| Port budgets (4.4, 4.9, 6.5 ns) | | met, worst output hold +0.149 ns (`sb_data[12]`, shift, fast), worst port register skew 0.083 ns | `r20-signoff` `slack`, `clocks` |
| Skew within a domain | 0.6 ns | 0.506 ns (scan_clk, slow); 0.418 ns on pclk | `r20-layout4` `clock-report` |
| Clock insertion delay | 2.7 ns | 2.03 ns func, 2.07 ns shift (slow) | `r20-layout4` `clock-report` |
| Recovery and removal, every domain, both corners | met | met, worst removal +0.360 ns (sclk_b, fast) | `r20-signoff` `slack`, `r20-layout4` `reset-report` |
| Static IR drop per rail | 3% | 0.18% on VDD (2.10 mV), 0.17% on VSS | `r20-signoff` `ir` |
| Stream throughput | 30.72 Msps | 30.72 Msps | `r20-signoff` `bench` (`workload`) |
| First valid sample after a sample-clock stop, counted in sclk edges from the first edge after the stop (edge 1), which still shows the sample from before it | 64 sclk | 26 sclk (`stopstart`), 25 (`stall_threshold`) | `r20-signoff` `bench` |
| Stop/restart acceptance (bit-exact, no loss, loop held) | pass | pass, 40 random stops and 69 at and beyond the stall threshold, loop registers held in RTL, gate level passed | `runs/stopstart.rst` |
| Sample-port outputs change only at their own clock's edges, chip reset aside | | met in every bench run, stopped clocks included | `r20-signoff` `bench` |
| No mixed sample at a port reset | | 0 failing edges at both corners over stall resets stepped across an edge (60 and 59 stops per port); the port reset reaches only `h3_valid` in front of the pins | `r20-layout4` `gate-delay-stall`, `reset-path-check` |
| A write that disables and resets a port | one of the outcomes that the specification gives | writes stepped across an `sclk` edge on both ports at both corners, 0 failing edges | `r20-layout4` `gate-delay-ctrl` |
| `scan_mode` holds the port's resets at the synchronisers' outputs in shift | | no bit lost with both synchronisers shifting 0 and 1 | `r20-layout4` `scan-reset-shift` |
| Arrival capture latency | constant, <= 4 pclk | 2 pclk, asserted in RTL | bench, every run |
| Logic cells of the synthesised netlist, buffers and ties aside | estimate about 32,000 (plan); limit 64,000 (specification); sign-off bar 96,000 (1.5 times the limit) | 35,142 | `r20-signoff` `size` |
| Every cell of the synthesised netlist, buffers and ties included | | 44,891 | `r20-signoff` `size` (`synth_cells`) |
| Die area (outline) | 5,136,000 um2 | 5,135,884 um2 (3,204.48 x 1,602.72 um) | `r20-signoff` `goals` |
| Starting utilization | 53%, within 1 point | 53.73% | `r20-layout4` `check-floorplan` |
| Power on the workload | at most 46.6 mW (release 2.0's goal) | 40.79 mW | `r20-signoff` `power`, `goals` |
| Bank reads per valid output sample | | 1.005 (4.006 in release 1.3) | `make bank-reads`, `make bank-reads-before` |
| Spare cells | about 2 to 3% of the logic cells, a spare flip-flop of each clock region within 150 um of every register and bank pin | 1,272 spares in 159 groups (2.99%), farthest sink 140.0 um, a median of 4 spare flip-flops within reach | `r20-layout4` `spare-reach` |
| Pins, order, outline against release 1.3 | kept | kept | `r20-signoff` `frozen` |
| Scan chains | balanced within a clock | eight chains, 532 to 559 flops, every register of the design on one, the spares off them | `r20-layout4` `scan-sim` |
| Antennas | none | none | `r20-signoff` `antenna` |
| Slew, capacitance, fanout | kit limits | met | `r20-signoff` `electrical` |
| Router's rule check | no marker | none | `r20-signoff` `routing` |
| DRC | no marker | none, in the main, well and extra decks | `r20-signoff` `drc` |
| LVS | clean | clean, 10 of 10 items | `r20-signoff` `lvs` |

The RTL of release 1.0 was frozen at commit 133c3c6 (see the specification, RTL freeze). Releases
1.0 to 1.3 are built from their own commits, each with the flow, settings and build folder of that
commit. `make release-1.0` extracts commit d220b67 into `build/releases/1.0/src/` and runs its own
`make gds` there, and `make release-1.1`, `make release-1.2` and `make release-1.3` do the same
with commits 9e9ca53, 438b540 and 30f5ec5 and their ECO targets. There releases 1.1 and 1.2 take
a copy of the RTL, model, cases and bench patched by `eco/eco1.patch` and then `eco/eco2.patch`,
and release 1.3 keeps release 1.2's RTL. Release 1.3's final database is
`build/releases/1.3/src/build/eco3/final/difrx.odb`. The head is release 2.0. Its `rtl/`,
`model/` and `tests/` carry release 1.2's function with both patches merged and with release
2.0's mends of the specification's rules, `tb/` is release 1.2's locked bench, and `make gds`
builds the head into `build/flow/`, with the spare-cell groups placed by the flow before routing.
The scripts, patches and sign-off configurations of the ECOs of releases 1.1 to 1.3 are kept in
`eco/`, outside the head's build and CI; they run at commit 30f5ec5, with the paths of that
commit, which `make release-1.3` builds.

## Hand-off views

`make views` builds the views of the head's final database, `build/flow/final/difrx.odb`, into
`build/views/` and reads each back with the tool that consumes it; `FINAL_ODB` names another
database. Release 2.0's views (run `views20`, on run `r20-layout4`) passed every read-back, and
their Liberty models lie within 1 ps of flat timing with the derates. Release 1.3's views come from
its ECO's final database, which `make release-1.3` rebuilds at
`build/releases/1.3/src/build/eco3/final/difrx.odb`, where release 1.3's own `make views` makes
them. The run record Hand-off views of the block compares the Liberty models with flat timing and
sets release 2.0's port arcs against release 1.3's, and
DIFRX integration notes tell the die's owner how to use them.

| View | File in `build/views/` | Made by |
|---|---|---|
| GDS, cells and SRAMs merged | `difrx.gds` | `make gds`, copied by `make views` |
| LEF abstract | `difrx.lef` | `make views` |
| Liberty, `func` and `shift`, slow and fast corners, early and late side of the 5% OCV | `difrx_func_slow_early.lib`, `difrx_func_slow_late.lib` and six more | `make views`, one session per mode and corner, within 1 ps of flat timing with the derates on release 2.0 (run `views20`), release 1.3 (run `views13`), release 1.2 (run `views12`), release 1.1 (run `views-eco1`) and release 1.0 (run `views11`) |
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
| `make ci` | the test command: model tests, case freshness, the bench, the runs with the cubic resampler and their faults, `signoff` on lock, design, bench, coverage and mutants, and the flow through placement with its checks |
| `make bench` | builds the bench with Verilator and runs all twenty-three cases, the twelve of `design.json` and the eleven that sign-off runs as an extra bench (the window store cases, `reset_stop_acquire` and the six runs of release 2.0's mends) |
| `make bench-order3` | builds the bench on a copy of the top with `FARROW_ORDER` = 3 and runs `workload`, `stopstart`, `sizes` and `reset_port_stall` from `tests/cases/order3/` |
| `make bench-order3-bad` | makes each fault of `tests/cases/order3_bad/` in a copy of the Farrow resampler and requires an order-3 run to fail on it |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan, floorplan on the fixed outline, power grid and placement into `build/flow/` |
| `make spares` | clock trees, then the spare-cell groups placed and tied on the clock-tree database, with the lists of groups and spares in `build/flow/spares/` |
| `make route` | clock trees, spare cells, global routing with repair and antenna diodes, fillers and detailed routing |
| `make eco` | the ECO stage on the routed database, with setup and hold repair in `func` on extracted parasitics, the touched nets routed again and antenna diodes on the detailed wires |
| `make eco_shift` | the same on the ECO stage's database with hold repair in `shift` alone |
| `make gds` | the final database, DEF, netlist and the GDS with the kit's cell and SRAM layouts, in `build/flow/final/` |
| `make report` | slack by clock in both modes at the slow and fast corners (`REPORT_STAGE=place`, `route`, `eco` or `final`) |
| `make release-1.0` | release 1.0, commit d220b67 extracted into `build/releases/1.0/src/` and built there by its own `make gds` |
| `make release-1.1` | release 1.1, commit 9e9ca53 built in `build/releases/1.1/src/` by its own `make eco-gds` |
| `make release-1.2` | release 1.2, commit 438b540 built in `build/releases/1.2/src/` by its own `make eco2-synth eco2-gds` |
| `make release-1.3` | release 1.3, commit 30f5ec5 built in `build/releases/1.3/src/` by its own `make eco3-gds` |
| `make release-1.3-sums` | compares release 1.3's DEFs, netlists and GDS with the SHA-256 sums of run `clean9` in `runs/release_1_3.sha256` |
| `make release-1.3-sums-bad` | the same comparison against a copy with one sum changed, which must fail on that file alone |
| `make signoff` | release 1.3 with its sums, the head to GDS, `signoff run signoff/difrx.toml` in full and with `--release`, and the own checks, each job started by `scripts/signoff_schedule.py` once its inputs are built and its measured memory peak fits in 40 GiB, and fails if any job fails |
| `make own-checks` | the project's own checks below, one at a time, each into its log in `build/signoff/` |
| `make fourstate` | four-state simulation of the RTL after reset |
| `make fourstate-bad` | the same with the packet writer's `s_axis_tready` reset removed, which must fail |
| `make capture-latency-bad` | a bench run with the arrival capture one cycle late, which the capture-latency assertion must stop |
| `make loop-held-bad` | a bench run whose loop updates while its port is stalled, which the loop-state assertion must stop |
| `make scan-sim` | scan shift through the eight chains of the final netlist, with the spares and their ties listed off the chains and their inputs checked for ties |
| `make scan-sim-bad` | the same with one flop of chain 5 bypassed, and with a design gate listed as a spare, each of which must fail |
| `make scan-reset-shift` | scan shift in which the output-reset synchronisers shift 0 and 1 while every register that they clear holds 1 |
| `make scan-reset-shift-bad` | the same with port A's `scan_mode` hold cut, which must lose bits at that port's cleared registers alone |
| `make clock-report` | skew and insertion delay of each tree in both modes at the slow and fast corners, on the latest of the clock-tree, routed and final databases, with the spare flip-flops listed off the trees |
| `make clock-report-bad` | the same with a skew limit of 10 ps, which must fail in all eight domains and corners, and with a clocked register listed as a spare, which must fail in all four modes and corners |
| `make spare-reach` | every register and bank pin of the final database has a spare flip-flop of its clock region within 150 um, and writes the table of spares |
| `make spare-reach-bad` | the same with the three groups that reach most sinks left out, which must fail |
| `make reset-report` | recovery and removal of every domain at the slow and fast corners |
| `make reset-report-bad` | the same with ten delay cells after the `pclk` reset synchroniser, which must fail recovery |
| `make gate-delay-sim` | the gate-level run of a final database (`GATE_ODB`) against its RTL (`GATE_RTL_DIR`) with stall resets (`GATE_MODE=stall`) or `PORT_CTRL` writes (`GATE_MODE=ctrl`) |
| `make gate-delay-stall` | gate-level simulation with SDF delays of the final database against the RTL, with stall resets stepped across an `sclk` edge at both corners |
| `make gate-delay-ctrl` | the same with `PORT_CTRL` writes that clear the enable bit and set the reset bit |
| `make gate-delay-ctrl-bad` | the writes on a netlist whose `h3` registers take the port reset, which must fail at the fast corner |
| `make reset-path-check` | OpenSTA through the clear arcs from the port resets into the registers in front of the sample pins, which only `h3_valid` may take in |
| `make reset-path-case` | the same check on a small netlist of port A, which must pass with `h3_valid` named and fail without |
| `make check-floorplan` | the floorplan targets on the placed database |
| `make check-floorplan-bad` | the same on a damaged floorplan, which must fail |
| `make views` | the hand-off views of the final database (`FINAL_ODB`, by default `build/flow/final/difrx.odb`), each read back |
| `make handoff-reports` | slack by mode, corner and group, clock trees and reset timing of the final database |
| `make handoff-excerpts` | short excerpts of the hand-off reports for `runs/reports/` |
| `make stopstart-record` | runs the `stopstart` and `stall_threshold` cases and writes `runs/stopstart.rst` with the RTL's loop registers and the gate-level result of the head's sign-off run |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE=final`) |

Each stage saves its database under `build/flow/STAGE/` and is run again only when the content of
its inputs (scripts, settings of its section of `flow/config.mk`, the previous stage's database)
has changed. The flow runs at a fixed eight threads (`THREADS` in `flow/config.mk`), since the
router's result depends on the thread count. From an empty build folder it took 77 minutes to the
GDS in run `clean3`, and release 1.3's ECO took 21 minutes, on the machine of runs `clean3` to
`clean8`; a full sign-off there took 86 to 97 minutes at `-j 4`, bound by the longest of the kit's
extra DRC decks and by `rtl`, and peaks at 14 GiB, so `make signoff` runs two at a time
(`runs/signoff_memory.rst`). On the machine of run `clean9` the same stages ran two to three times
faster: release 1.0 to GDS in 29 minutes, each ECO in 8 to 11, a full sign-off in 39 to 50 and
the whole `make signoff` in 2 hours 18 minutes (`runs/signoff_release_1_3.rst`).

`build/` is a scratch folder; every result in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench |
| `gate_level/` | the bench of the gate-level run with SDF delays |
| `model/` | the reference model, clock-exact at the ports |
| `tests/` | the case generator, generated cases and model tests |
| `constraints/` | SDC by mode: `func.sdc` and `shift.sdc` |
| `flow/` | yosys and OpenROAD scripts, one a stage, and `config.mk` with the settings by stage |
| `scripts/` | the project's own checks, the views, the hand-off reports and the run records |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `eco/` | the ECO scripts, patches and configurations of releases 1.1 to 1.3, which run at commit 30f5ec5 |
| `doc/` | specification, interface, physical design, integration notes, design review, verification |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Open items

`signoff/pending` is empty: sign-off found nothing open on release 2.0. What was left out, or
failed once, is listed here, and the run records in `runs/` say what was tried.

- Release 2.0 was signed off in the development build, not by one `make signoff` in a fresh clone
  with an empty build folder. The layout `r20-layout4` was built from the clock-tree stage of
  `r20-layout3`'s saved placement, and release 1.3's build, made in the same folder by `make
  release-1.3` in an earlier run, was checked again with `make release-1.3-sums`. `make signoff`
  would rebuild both; it has not been run on release 2.0, so its stage times and memory peaks are
  not recorded for it.
- The first `make own-checks` on `r20-layout4` failed the four-state run and the three gate-delay
  checks before they simulated anything, since Icarus Verilog could not elaborate the load ratio's
  clamp. The clamp is now a function (the synthesized netlist is byte for byte the same), and the
  gate-delay checks, whose copy of the RTL followed `design.json` alone and stayed stale, now copy
  it again when an RTL file changes. A second `make own-checks` passed every check but
  `gate-delay-stall` and `gate-delay-ctrl`; those two and `gate-delay-ctrl-bad` then passed when
  run on their own with the fixed rule (`runs/flow_release_2_0.rst`).
- The floorplan shares tie cells up to eight loads each, but the placement stage's
  `repair_tie_fanout` gives every load its own tie again, so the final database holds one tie a
  load (2,736 tie cells with the spares' 477). `check-floorplan` judges the starting utilization
  (53.73%) before that step; the placed utilization is 55.11%. The sharing should follow placement
  in the next layout.
- `sa_stream`'s late clock-to-output rose to 3.992 ns at the slow corner (3.583 ns in release 1.3),
  since its register also feeds the port's logic through two `buf_1` that each drive about 0.1 pF.
  It meets its 6.5 ns budget; the die's timing with the block must use release 2.0's views
  (DIFRX integration notes, Changes in release 2.0).
- The window store's lapping guard can no longer change an output, since writes now keep within
  2,048 of the read count, so mutants inside it survive (DIFRX verification, Known weaknesses).
- The packet-domain clock gates of the plan are held back (DIFRX specification, Measures), since
  the window store alone meets the goal.
- Sign-off's bench takes twelve runs, so the window store cases, `reset_stop_acquire` and the six
  runs of the mends run as an extra bench: coverage and mutants use them and `make bench` judges
  them, but sign-off's bench check, its gate-level runs and the release bars do not.
- The cubic resampler (`FARROW_ORDER` = 3) runs only in the four RTL runs of `make bench-order3`;
  sign-off's bench, coverage, mutants and gate-level runs, the power figures and the layout are of
  order 2, the flow's setting (DIFRX verification, Cubic resampler).
- Mutant 32 (the store's reuse turned off) survives, since only the read count shows it; mutant 104
  is equivalent (DIFRX verification, Release 2.0).
- Sign-off's power check weighs the banks' access energy by the product of the enable pins'
  probabilities, so its macro figure is lower than the access counts give (21.0 against 28.5 mW
  before, 3.0 against 12.5 mW after); the goal is judged on sign-off's figure
  (`runs/power_release_2_0.rst`).
- Release 1.3's GDS equals run `clean9`'s only with its time stamps set to `clean9`'s write time;
  the DEFs and netlists equal it byte for byte.

Still open from release 1.3 and earlier:

- Release 1.3's layouts were compared with the earlier builds by their figures, not byte for byte,
  since those builds were no longer on the machine of run `clean9`; the run record gives the
  SHA-256 sums of its DEFs, netlists and GDS for later runs to compare.
- The kit's antenna deck read without diode credit, run once by hand on release 1.3's GDS, marks
  one net, `net17993` into bank `u_bank_s3_odd`'s `B_MEN` and `B_REN`, at a ratio of 214 against
  200; sign-off's `antenna` check and the kit's own deck pass it, and it was not changed
  (`runs/signoff_release_1_3.rst`, Antenna probe).
- No metal-only change has been made with the spares. The design review rows S2 (a setup fix by a
  spare), S4 (a register on a gated leaf), S12 (gating a bus), S13 (the constructions of `xor2` and
  `mux2`), S14 and S16 (faults of the tied cells; the project runs no ATPG) have no test.
- The spare ECO's detailed routing moved the wires of 45 clock nets, `sclk_a`'s root trunk among
  them, which put `sa_*`'s clock-to-output 10 ps later; the wires were not held
  (`runs/eco3_layout.rst`).
- What the own checks of release 1.2 leave out:
  - The gate-level runs with delays take one stop shape for stall resets and one traffic for
    `PORT_CTRL` writes, run `sclk` at 16.180 ns, model no metastability and fold wire delays into
    the loading cell (design review F1). A port shows only the order in which its simulated
    synchronisers change over, so port A's reset-first order of a `PORT_CTRL` write was argued from
    the RTL, not run, and the bad netlist of the write run goes unseen where the enable falls
    first (`runs/gate_delay_port_ctrl.rst`). The release's RTL stands in for the Python model,
    which still resolves both synchronisers at one edge.
  - The reset-path check times D pins and clock gate enables at the slow corner, one register deep
    in front of the pins; it takes the requests and the synchroniser by name.
  - The shift of the output-reset synchronisers holds `rst_n` at 1 and runs no capture, so the
    hold at the synchronisers' own clears is not exercised (`runs/scan_reset_shift.rst`).
- The ECOs of releases 1.1 to 1.3 name what they change by hand, in their commits' `eco/eco1.changes`, `eco/eco2.changes` and
  `eco/eco3.groups` (the last written by `make eco3-plan`); sign-off's `equiv` and `rtl` proved the
  results. The ECO scripts of releases 1.2 and 1.3 repeat release 1.1's routing and antenna steps,
  since the earlier scripts stay as they were.
- The loop-state assertion checks the RTL's registers in RTL runs only; netlist runs and mutants
  rest on the model's record and the outputs.
- Release 1.0's timing ECO took 30 minutes (three antenna rounds) and the ECOs of releases 1.1,
  1.2 and 1.3 12.5, 11 and 21 minutes on the machine of run `clean7`; in run `clean9`, 11, 8, 11
  and 11 minutes.
- The block carries no metal fill, because fill is the die's, and the kit's density rules were not
  run at this level (`signoff` notes "density was not checked"). DIFRX integration notes, Fill and
  density, list the rules that the die must meet over the block and its banks.
- The release bars leave out the kit's extra DRC decks for a block of over 10,000 cells; the full
  runs include them.
- `write_timing_model` drops the derates and the early clock-to-output, so the Liberty models
  carry the 5% OCV only because `flow/views_derate.py` moves each arc to flat timing of the same
  database. The models were read by OpenSTA only, and the die must take the block's instance out
  of its own derates (the run record Hand-off views of the block, Timing models).
- The lock check compares `signoff/difrx.limits.toml` with the locked copy only where that copy
  sits beside the repository; in a bare clone it prints N/A.

`signoff` is the sign-off command that this project needs; only its SIGNOFF PASS counts as signed
off. The project's own checks (`make own-checks`, listed in DIFRX verification, Release 2.0,
each with its `-bad` twin where it has one) cover what it does not measure.
