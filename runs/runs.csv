run,date,commit,lanes,stage,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
synth-lanes,2026-12-24,55ff8fe,3/4/5,synthesis,55438/59028/63152,,,,,,,"LANES choice; see synthesis_lanes.rst"
place-l4-first,2026-12-24,f7bc3c4,4,detailed placement,59030,-0.35,-16.39,-0.69,,,985433,"flow SDC; worst paths scan_en to SCE; window read nets 660 um estimated"
place-l3,2026-12-24,d7203d3,3,detailed placement,55439,0.013,0,,0,,1116170,"unit boxes; read paths 297 um est.; func and flow SDC"
route-l3-first,2026-12-24,d7203d3,3,routed (flow report),55439,-0.680,-17.31,-0.152,0,0,1116170,"0 antenna; GDS; sign-off run full1: FAIL on slack clocks electrical record"
signoff-full1,2026-12-24,ecc2c4e,3,sign-off,55438,-1.356,-68.23,-0.119,0,0,1116170,"26 checks pass; DRC LVS clean; power 98.3 mW; IR 0.09%"
grt-l3-iter2,2026-12-24,uncommitted,3,global route,55439,-3.442,-8.60,0.061,0,,,"compact boxes, SRAM clocks on register tree; not in the flow"
signoff-full2,2026-12-24,b127d1f,3,sign-off,55438,-1.356,-68.23,-0.119,0,0,1116170,"recorded; shift now -1.304 ns on the ring read-back crossing; clean-checkout rebuild identical"
layout-a,2026-12-24,ad9c622,3,routed + ECO 1,55438,-1.288,-5.42,0.045,0,0,1116094,"flow report after ECO; SRAM clocks on register tree"
signoff-full3,2026-12-24,ad9c622,3,sign-off,55438,-2.081,-32.65,0.026,0,63752,1116094,"DRC min-area from patches dropped by extraction; shift hold removal port skew pass"
grt-b,2026-12-24,uncommitted,3,global route,55438,,,,136,,,"set_max_transition 0.75 in flow SDC; GRT-0116; not kept"
eco-a2,2026-12-24,6ef0993,3,routed + ECO 2,55438,-0.881,-3.17,-0.027,0,0,1115854,"ECO on global-route parasitics, database written before extraction"
signoff-full4,2026-12-24,6ef0993,3,sign-off,55438,-1.635,-21.99,-0.012,0,0,1115854,"DRC routing clean; open slack clocks electrical"
signoff-run-c,2026-12-24,uncommitted,3,sign-off,55438,-1.349,-9.16,-0.048,0,0,1134100,"capture search 5 levels, fanout split, lead 0.1; SRAM clocks late and 1 antenna net; not in the flow"
place-r15,2026-12-24,d05f849,3,detailed placement,55510,0.067,0,,,,,"floorplan of R15, fitted RC, sign-off SDC; nets across u_list 252"
grt-r15,2026-12-24,d05f849,3,global route,55510,-0.242,-0.484,,0,,,"fitted RC, sign-off SDC; flow repair to -0.095 with 0.3 margin"
route-r15,2026-12-24,d05f849,3,routed (extracted),55510,-0.528,-2.733,-0.007,0,0,,"before the post-route stage, sign-off capacitance scale"
eco-r15-a,2026-12-24,d05f849,3,routed + ECO,55510,-2.267,-10.852,0.017,0,0,,"setup repair with buffering strung 35 buf_1 on a CFAR path; not kept"
signoff-r15,2026-12-24,9c48141,3,sign-off,55510,-0.394,-1.203,0.038,0,0,1168352,"setup by sizing only; open setup, port skew, 23 slew pins"
place-s4,2026-12-25,159f1ce,3,detailed placement,55708,0.437,0,,,,,"sign-off SDC, ideal clocks; 130 rebuffer cells in chains removed"
cts-s4,2026-12-25,159f1ce,3,clock tree,55708,0.301,0,,,,,"branches round u_list, levelled arrivals (est. spread 2.296 to 2.753 ns), SRAM tap buffers"
grt-s4,2026-12-25,159f1ce,3,global route,55708,-0.127,-0.884,,0,,,"platform wire values, sign-off SDC"
signoff-s4-a,2026-12-25,159f1ce,3,sign-off,55708,-0.219,-0.414,0.063,0,0,1178368,"det_ready to list_count; slew and port skew met; own spread 0.554 ns"
signoff-s4-b,2026-12-25,ccb0f89,3,sign-off,55708,-0.069,-0.076,0.063,0,0,1179683,"ECO clock stage; own spread 0.437 ns"
signoff-s4-c,2026-12-25,3a351e7,3,sign-off,55708,0.014,0,0.063,0,0,1179774,"SIGNOFF PASS (29 passed), --release PASS; own check_layout: read address net 429.1 um"
eco-clock-s5-a,2026-12-25,f7f2494,3,eco clock stage,55708,0.079,0,0.063,,,,"read address nets split at the far group's centre (24 nets); longest 399.1 um (own check); flow extraction"
eco-clock-s5-b,2026-12-25,0014fd7,3,eco clock stage,55708,0.079,0,0.063,,,,"split chosen by spanning tree estimate (24 nets); longest 349.0 um (own check); flow extraction"
signoff-s5-b,2026-12-25,0014fd7,3,sign-off,55708,0.015,0,0.063,0,0,1179991,"stage-by-stage build, not recorded: SIGNOFF PASS (30 passed); own checks pass"
signoff-s5-clean,2026-12-25,0014fd7,3,sign-off,55708,0.015,0,0.063,0,0,1179991,"clean-checkout make signoff --record: SIGNOFF PASS (28 passed, lock N/A there); own checks pass; layout identical to signoff-s5-b"
views-s6,2026-12-25,a37f771,3,hand-off views,55708,,,,,,,"corrected func and shift models, physical netlist; views check 47/47, 9 spoiled copies rejected; layout unchanged"
release-s6-a,2026-12-25,a37f771,3,sign-off,55708,0.015,0,0.063,0,0,1179991,"make signoff --release in the stage build, no flow stage rerun: SIGNOFF PASS (30 passed), record 16/16; own checks pass; 26 min 28 s"
release-s6-b,2026-12-25,119b0be,3,sign-off,55708,0.015,0,0.063,0,0,1179991,"release 1.1: make signoff --release in the stage build, no flow stage rerun: SIGNOFF PASS (30 passed), record 16/16; own checks pass; views 47/47; 23 min 51 s"
release-s6-clean,2026-12-25,119b0be,3,sign-off,55708,0.015,0,0.063,0,0,1179991,"clean-checkout make signoff --release: same odb 0d9df9a162287eee, SIGNOFF PASS (30 passed), record 16/16, own checks pass, checkout clean; 1 h 56 min"
route-1.2-a,2026-12-25,725b87d,3,detailed route,55708,,,,,,,"base 1.2 first route: decap by the filler placer left no site for antenna diodes (DPL-0036); decap placed by row since"
grt-1.2,2026-12-25,584eab6,3,global route,55708,0.189,0,0.062,0,,,"base 1.2 with 85 spare groups: flow's own repair view at global route (1.1: 0.201); 5,366,930 um guides"
eco-1.2-a,2026-12-25,584eab6,3,ECO,55708,-0.006,-0.006,0.062,0,0,,"ECO route passed; slew round stopped on the SRAM bus pin name (STA-0363); split into its own stage"
eco-1.2-b,2026-12-25,d93b75a,3,ECO,55708,-0.009,-0.009,0.062,0,0,,"slew round left 3 of 7 misses; ECO clock stage's fill overlapped the decap (DPL-0005): second slew round and placement read before fill"
record-1.2,2026-12-25,389c732,3,sign-off,55708,0.026,0,0.064,0,0,1195292,"clean-checkout make signoff LAYOUT=1.2 --record: SIGNOFF PASS (29 passed), own checks incl. spares and decap pass, views 48/48; odb dd5064d633c56757"
release-1.2,2026-12-25,147fa40,3,sign-off,55708,0.026,0,0.064,0,0,1195292,"release 1.2: make signoff --release in the clean checkout of the record, no flow stage rerun: SIGNOFF PASS (30 passed), record 16/16, own checks pass, views 48/48, checkout clean; 26 min 15 s"
best-1.3,2026-12-26,ee82b6f,3,final (partial sign-off),,-0.479,-2.945,0.048,0,,1178533,"layout base 1.3 stage build: signoff --only power,slack,clocks,electrical,goals: power 79.60 mW (clock 31.51), setup -0.479 at u_ring_b1 A_ADDR, clock-pin slew 185.7 ps; check_clocks spread 0.669 ns, u_ring_b1 fast lead 0.028 ns: not signed off; cell area of placed logic cells from the final odb"
antenna-old-1.2,2026-12-27,19291b8,3,final (GDS antenna check),55708,0.026,0,0.064,0,0,1195292,"stage build from an empty folder gave release 1.2's odb again (dd5064d633c56757); check_antenna_gds FAIL: u_ring_b1/u_mem 243.5 on Metal3, 2 gate polygons over 220, 6 at 200.1 to 200.8"
antenna-rehearsal-all,2026-12-27,7fbfcd7,3,ECO antenna on 5_route (copy),,,,,,,,"1,730 diodes incl. tie nets, 281 beyond 20 um (max 125.8 um); routing 6,554 violations after the first pass, about 90 min at 6 threads, then an antenna round; stopped"
antenna-rehearsal-signal,2026-12-27,e63b9a0,3,ECO antenna on 5_route (copy),,,,,,0,,"694 diodes on signal nets, routing 1,975 violations after the first pass, 22.4 min at 6 threads; GDS check PASS (4 polygons 200.7 to 200.8)"
antenna-1.2,2026-12-27,e63b9a0,3,sign-off,55708,0.027,0,0.064,0,0,1199070,"ECO antenna stage on release 1.2's database: 694 diodes, 851 nets rerouted, odb 9b23abf96dbbf352; GDS antenna check PASS (worst 200.8); signoff --record FAIL on electrical only (7 u_list A_DIN pins over the SRAM slew limit, worst 0.892 ns against 0.595 at slow), 28 passed; own checks PASS, views 48/48"
antenna-slew-1.2,2026-12-27,cd6f96c,3,sign-off,55708,0.027,0,0.064,0,0,1199250,"ECO antenna stage with its slew rounds: 7 violations on its extraction (6 SRAM pins, 1 gate), 6 pin buffers + 1 load buffer + 3 resizer buffers, 39 nets rerouted, 0 violations after; odb fd249b356a09bee9; signoff --record PASS (29 passed, pending empty); GDS antenna check PASS (worst 200.8); own checks PASS, views 48/48"
