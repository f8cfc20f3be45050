run,date,commit,lanes,stage,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
synth-lanes,2026-12-24,55ff8fe,3/4/5,synthesis,55438/59028/63152,,,,,,,"LANES choice; see synthesis_lanes.rst"
place-l4-first,2026-12-24,f7bc3c4,4,detailed placement,59030,-0.35,-16.39,-0.69,,,985433,"flow SDC; worst paths scan_en to SCE; window read nets 660 um estimated"
