run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
flow_pdn_channels trial top Metal5 core straps,pdn (PDN-0179),,,,,,109811
flow_global_placement order 3 routability,place,-0.061,-0.273,-0.580,0.188,,732669
flow_global_placement order 3 timing only,global placement,,,,0.100,,
flow_first_placement order 2 first,place,0.052,0.000,-0.574,0.100,,561461
flow_first_placement order 2 port budgets,place,0.203,0.000,-0.487,0.100,,560430
flow_clock_tree muxes at centre and pin buffers,cts,-0.038,-0.190,0.037,,,
flow_placement_repair ties scan_en margins,place,0.045,0.000,-0.580,0.100,,578516
flow_global_route first pass,global route,-0.494,-102.4,,0,,
flow_detailed_route first GDS,detailed route,1.891,0.000,-0.348,0,0,615234
signoff_first_layout full1 (commit effcdd8),GDS and sign-off,-0.251,-1.223,met,0,0,615234
signoff_first_layout full2 (commit 8b438d8),GDS and sign-off,-0.391,-1.912,met,0,0,
signoff_first_layout full3 (commit 8a6141f),GDS and partial sign-off,-0.018,-0.018,met,0,0,
flow_eco second try (commit 256d8d4),ECO,-0.027,-0.051,0.064,0,9868,620340
signoff_clean_checkout clean1 (commit 256d8d4),GDS and sign-off,-0.027,-0.051,met,0,9868,620340
flow_eco third try (commit 93a220a),ECO,0.032,0.000,0.064,0,0,620349
signoff_clean_checkout clean2 (commit 93a220a),GDS and sign-off,0.032,0.000,met,0,0,620349
signoff_clean_checkout confirm (commit cbf5b1a),sign-off on the clean2 build,0.032,0.000,met,0,0,620349
flow_eco fourth try on the route database of 368f91a,ECO,0.013,0.000,0.066,0,0,
pclk_margin Kogge-Stone adders at global route (commit 13b14c8),global route after repair,0.211,0.000,,0,,
signoff_release clean3 (commit 675fff3),GDS and sign-off from an empty build,0.299,0.000,0.051,0,0,634673
signoff_release release (commit 82bf60e),sign-off --release on the clean3 build,0.299,0.000,0.051,0,0,634673
signoff_release release1 (commit d220b67),make signoff on the clean3 build,0.299,0.000,0.051,0,0,634673
eco1_layout eco1-dev (ECO at commit ffa2758 on the clean3 build),ECO to GDS and sign-off,0.296,0.000,0.024,0,0,635410
signoff_release_1_1 clean4 (commit ffa2758; make signoff at 9e9ca53),release 1.0 and ECO from an empty build; sign-off,0.296,0.000,0.024,0,0,635410
eco2_layout eco2-dev (ECO of commit a208465 on a copy of the clean4 build),ECO to GDS and full sign-off,0.291,0.000,0.078,0,0,636100
signoff_release_1_2 clean7 (commit 438b540),releases 1.0 to 1.2 from an empty build; make signoff (difrx-eco1 killed for memory),0.291,0.000,0.078,0,0,636100
eco3_layout eco3-dev (spare ECO of commit 55dabf4 on the clean7 build),ECO to GDS and full sign-off,0.291,0.000,0.079,0,0,667596
signoff_release_1_2 eco1-full (difrx-eco1 full sign-off on the clean7 build),full sign-off of release 1.1 alone,0.296,0.000,0.024,0,0,635410
eco3_layout clean8 (make eco3-gds in a fresh clone of 7d19ef3),releases 1.0 to 1.3 from an empty build; DEFs equal clean7 and eco3-dev,0.291,0.000,0.060,0,0,667596
signoff_release_1_3 clean9 (commit 30f5ec5),releases 1.0 to 1.3 from an empty build; make signoff: four full and four release sign-offs PASS and 38 own checks,0.291,0.000,0.079,0,0,667596
flow_release_2_0 r20-layout1 (commit 993095e; window store; no spares),GDS; sign-off power 40.694 mW and gatesim pass; one shift hold miss,0.482,0.000,-0.007,0,,674518
flow_release_2_0 ci2 (commit 1b67905; CI placement),place (DPL-0036 on u_parser.in_data[44] inside bank s0_odd),,,,,,
flow_release_2_0 spares-dev (commit 993095e RTL; spares stage),GDS; 153 spare groups; placement routing antenna gatesim pass; clock-report fails,0.428,0.000,0.049,0,0,
flow_release_2_0 r20-layout2 (commit b0f63b4; lapping guard and spares),global route (GRT-0116; 552 overflowing edges; placement wire length 4.06e6 against 2.96e6),,,,552,,
flow_release_2_0 r20-layout3a (commit 3f68311; mends; stable placement; spare boxes),global route (0 overflow; stopped for the shared ties; starting utilization 54.02%),,,,0,,
flow_release_2_0 r20-layout3 (commit f0c768e; shared ties; shift ECO),GDS; clock-report fails on scan_clk skew 0.896 ns,0.478,0.000,0.044,0,0,
flow_release_2_0 cts-try (r20-layout3 placement; balanced trees),detailed route (0 violations; clock-report passes routed; ECO not run),0.225,0.000,0.050,0,0,
flow_release_2_0 r20-layout4 (commit eac7574; release 2.0 layout from r20-layout3 placement),GDS; clock-report passes,0.490,0.000,0.052,0,0,
