# Runoff-CAF

Runoff-CAF is a two-path channelized cross-ambiguity detector, hardened as a
flat IHP SG13G2 macro (`caf`) at 133 MHz at the slow corner. Samples of two
satellite paths enter on the west edge, a shared polyphase channelizer splits
each into 8 channels and streams them east with a fixed latency, and a dwell
captures both paths into four 256x64 SRAM rings, correlates 8 channels by 64
lags in three lanes, thresholds the lag metrics with a cell-averaging CFAR and
queues detections in a fifth SRAM for the east stream. A register ring on the
north edge, in its own clock domain, configures the block.

![Routed layout of caf](runs/pictures/layout_small.jpg)

The current routed layout of base 1.2 (final database SHA-256 prefix
fd249b356a09bee9, 2,105 x 1,316 um, `make layout-image`):
the four sample rings in the corners, the detection list in the middle band
at the east end with its pins facing south, the power grid's vertical
TopMetal1 straps, west sample pins and east stream pins.
`runs/pictures/sixth_spares.jpg` marks its 85 spare cell groups.

## Targets and results

The table gives each target of the specification against the result on
the current layout of base 1.2, which adds diodes at the SRAM pins and a
slew repair after them to the release 1.2 layout (runs/eighth_layout.rst).
Sign-off figures come from the whole `signoff run signoff/caf.toml
--record` on that layout (final database SHA-256 prefix
fd249b356a09bee9), built stage by stage from the committed files of
commit cd6f96c (the stages up to the ECO clock stage gave release 1.2's
database again, SHA-256 prefix dd5064d633c56757), and recorded in
`runs/signoff.csv`; own-check figures come from `make own-checks` and
`make views` on the same layout, run beside it. Bench figures come from
the bench group of the same run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at the slow corner, `func` | 7.5 ns, slack >= 0 | +0.027 ns | sign-off `slack` |
| `shift` mode at 40 ns | slack >= 0 | +2.347 ns | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.064 ns (fast) | sign-off `slack` |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.227 ns at slow in `func` | sign-off `clocks` |
| Register clock arrival spread | <= 0.5 ns at slow | 0.471 ns | `scripts/check_clocks.tcl` |
| SRAM clock pins | lead the registers by 0 to 0.5 ns | 0.202 to 0.317 ns at slow, 0.007 to 0.144 ns at fast | `scripts/check_clocks.tcl` |
| Clock-pin slew at typical | <= 150 ps | 99 ps | sign-off `clocks` |
| Data slew, capacitance, fanout | 0.75 ns (SDC), Liberty limits, fanout 8 | met at every pin, corner and mode | sign-off `electrical` |
| Channelizer latency | <= 42 cycles, every frame the same | 27 cycles on every frame | bench `chan`, `chan_coef` |
| Dwell at the largest promised D | <= 40,000 cycles | 39,848 at D = 128 (LANES = 3) | bench `workload` |
| Window read-port nets | <= 400 um routed | 268.4 um | `scripts/check_layout.tcl` |
| Window read address nets | <= 400 um routed | 349.8 um | `scripts/check_layout.tcl` |
| Outline | 1.6:1, long side east-west, frozen | 2,105.36 x 1,315.85 um, 1.6000 | `scripts/check_layout.tcl`, sign-off `goals` |
| Starting utilization | 53% | 53.3% sized, 62.8% routed | flow, sign-off `placement` |
| Edges and pin order | west samples, east streams, north ring | 257 of 257 pins in place | `scripts/check_layout.tcl` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met | sign-off `routing` |
| Static IR drop | <= 3% per rail | 0.091% (fed at the TopMetal1 pins) | sign-off `ir` |
| Cells | ceiling 64,000 (estimate 32,000) | 55,708 logic cells | sign-off `size` |
| Macro area | >= 465,000 um2 | 465,903 um2 | sign-off `goals` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Antennas in the GDS, SRAMs included | ratio <= 200, up to 220 may stand | worst 200.8, none over 220 | `make antenna-check` |
| Coverage | >= 90% of lines and branches | 99.8% and 99.6% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 90% | sign-off `mutants` |
| Scan shift, four-state reset | every chain shifts, no X after reset | 8 chains, no X | `make scan-sim`, `make reset-sim` |
| Spare cells | 1 to 2% of logic cells, every site within 150 um of a group | 935 in 85 groups (1.67%), farthest site 131.5 um | `scripts/check_spares.tcl` |
| Decap | at least 80% of the whitespace | 89.8%, about 3.19 nF (estimate) | `scripts/check_decap.tcl` |
| Power on the workload | reported | 99.7 mW | sign-off `power` |

Every target is met. The SRAMs have slow, typical and fast Liberty views
from the kit, so no figure above rests on a typical-only model. The decap
capacitance is an estimate from the kit's device sizes (specification
section 13.2).

## Status

The current layout of base 1.2 passes sign-off: the whole sign-off run
ends SIGNOFF PASS with `signoff/pending` empty (29 checks passed, DRC
and LVS among them), and the own checks, the GDS antenna check among
them, and the views check (48 of 48) pass on it. It was built stage by
stage, and `make signoff` in that checkout at commit 9ab12c9, every stage
up to date, passed with the record compared (30 checks) in 65 min. The
clean-checkout `make signoff` that the requirements ask for has not been
run on it, and no release has been made from it.

Release 1.2 (commit 147fa40) was signed off by sign-off and the own checks
of its time, but its GDS breaks the antenna rule on one SRAM address net
(243.5 against 200 on Metal3 at `u_ring_b1`'s `A_ADDR[4]`), which neither
saw.

Closed:

- Specification, interface and integration documents, the plan review
  table (R1 to R25), and a bit-exact reference model with its vectors.
- RTL of every unit at full size, `LANES` = 3 (runs/synthesis_lanes.rst).
  RTL freeze at commit 637fdb1; three changes since, each with its reason
  in its commit: the window file's read address copies (review R16,
  52b45ca), and the CFAR's scale product over two stages and the list
  count's select ahead of `det_ready` (18317e3, from the setup report of
  the 9c48141 layout). The frozen outline is kept.
- The self-checking testbench (12 runs and 2 extra runs), passing on the RTL
  and, in sign-off's `gatesim`, on the synthesized and final netlists, with
  the requirements' reset tests; coverage and mutants in CI.
- Constraints by mode with a 0.75 ns data slew limit, the flow on the
  floorplan of review R15, wire parasitics fitted to the extraction
  (runs/estimates.rst), and CI holding the placed design to the floorplan
  and scan targets.
- Scan chains stitched by location (seven on `clk`, one on `ring_clk`), a
  shift simulation through every chain and a four-state reset simulation.
- The clock tree built to the 0.5 ns spread budget: branches round
  `u_list`, levelled arrivals, SRAM clocks on buffers of their own, and an
  ECO stage that delays early branches (specification section 10).
- The window read address nets held to 400 um: the ECO clock stage splits
  each one longer than 350 um by a buffer (specification section 5.3).
- Spare cells for metal-only changes: 85 groups of two inverters, two
  NAND2, two NOR2, an OAI, an AOI, a 2:1 mux, a `buf_8` and a scan flop
  with reset, fixed and tied, placed by `flow/spare_cells.tcl` after global
  placement; checked in CI's floorplan step and in `make own-checks`, and
  seen to fail with one group removed (specification section 13.1).
  Sign-off's structure check reports nothing on them, so no `[[allow]]`
  entry is needed. The hand-off lists them (`caf_spares.txt`), and the
  integration notes (section 14) give the steps of a metal-only change.
- Decap in every gap of at least 1.92 um, placed before detailed routing
  and again by each ECO stage: 89.8% of the whitespace, about 3.19 nF
  against 0.52 nF switched per cycle (estimate); checked in `make
  own-checks` and seen to fail with half of it removed (specification
  section 13.2).
- Setup, hold, slew, capacitance, fanout, port skew, clock slew, DRC,
  LVS, antennas, routing, grid, IR, power, equivalence, crossings and
  gatesim in sign-off, and every own check, on the current base 1.2
  layout.
- Hand-off views: `make views` writes GDS, LEF, a logical and a physical
  netlist, SPEF, Liberty models of the `func` and `shift` modes at the slow
  and fast corners, stand-alone SDC files by mode (`constraints/handoff`,
  generated from the layout and naming it by its database hash), the pin
  order and the spare list into `build/handoff-1.2`, and checks them (48 of
  48 pass on the base 1.2 layout; `make views-check-fail` shows the check
  rejecting each of ten spoiled copies). Each model is corrected to the
  block's own port slacks and compared with them port by port, within
  0.42 ps of 1 ps allowed (integration notes, section 2;
  runs/handoff_views.rst).
- Diodes at the SRAM pins: the ECO antenna stage places a diode beside
  every SRAM input that carries a signal and beside every gate input that
  an SRAM output drives, then repairs slew and load on its own
  extraction and routes what that changes, and `make antenna-check`
  judges the GDS with the kit's antenna deck, counting each driver or
  diode only from the layer that joins it, macros included
  (specification section 9.6,
  runs/eighth_layout.rst). It is seen to fail on a generated gate at a
  ratio of 300 (`make antenna-check-fail`, in CI).
- The sample counter and frame number wrap: a ring writer testbench (41
  cases across the wrap) and a proof that the frame count wraps with the
  sample counter, with their faults, in `make wrap` (runs/verification.rst,
  section 3).

Open:

- The clean-checkout `make signoff SIGNOFF_FLAGS=--record` of the
  current layout, and a release from it, have not been run; its flow
  stages take about 5 h here.
- Thin margins: setup +0.027 ns (`u_cfar/scale[6]` to
  `u_cfar/partial[3][24]`), `u_list`'s clock lead at fast 0.007 ns, the
  register clock spread 0.471 of 0.5 ns,
  and `scan_out[3]` output hold in the `shift` model at fast, +0.056 ns
  (+0.004 ns with the hand-off SDC's derates on the model's arc;
  integration notes, section 13; runs/eighth_layout.rst, section 5).
- The spare cells have not been used in a change, and the steps of a
  metal-only change have not been run.
- The wrap at block level (`SAMPLE_HI`, `TIME` and the record's timestamp
  across 2^32 samples) has no run, and the ring writer's choice of `base`
  is exact only while the two paths' last frames lie less than 2^28 frames
  apart, which holds while both paths deliver samples (specification
  section 5.2, runs/verification.rst).

### Layout base 1.3 (clock gating): not signed off

The ECO antenna stage is in base 1.3's flow too, but base 1.3 has not
been built with it; the figures below come from layouts without it.

Base 1.3 gates the clock of every register bank of 8 or more with a load
enable, by Yosys's `clockgate` in the flow's synthesis, to recover clock
power (specification section 14; runs/seventh_layout.rst). It is built by
`make ... LAYOUT=1.3` and is **not** signed off; release 1.2 stays the
default and the released design.

![Base 1.3 best layout with its 247 clock gates boxed](runs/pictures/seventh_gates.jpg)

The best layout of base 1.3 (stage build of commit ee82b6f, the same
database as the clean-checkout run of its release candidate), each clock
gate boxed in white by `make layout-image`: most gates stand in the
middle of the north band west of `u_list` and around `u_list`, a tight
group south of the centre, and the SRAM read-data gates in a row along
each ring SRAM's pin edge.

Closed for base 1.3:

- The analysis before any layout run (`make gate-analysis`,
  `runs/clock_gating_estimate.tsv`, specification section 14): 167
  enables, each bank's width, enable net and duty on the workload run,
  saving and cost per bank, and the choice of banks of 8 or more (125
  gates, 4,503 registers).
- The flow: gates from synthesis with their test enable on `scan_en`,
  banks split into parts of at most 300 um with a copy of the gate each
  (247 gates), gates at their banks, drivers for gates with long outputs,
  SRAM taps chosen against the fast corner too, the ECO route's fill after
  a placement check, a fix of a loop that levelling could close, and the
  clock check judging the fast SRAM lead (0.05 ns) and the gates' enable
  setup; `signoff/caf-1.3.toml` with the total power goal of 94.0 mW.
- On the best layout (stage build of commit ee82b6f, judged by
  `signoff run signoff/caf-1.3.toml --only
  power,slack,clocks,electrical,goals` and the own clock check): power
  79.60 mW on the workload (base 1.2: 99.71 mW), of which the clock network
  31.51 mW (37.11 mW); 56.1% of the register clock-pin toggles removed;
  hold +0.048 ns; worst gate enable setup +0.710 ns; electrical clean
  (`make gating-report`, runs/seventh_layout.rst section 4). A whole
  sign-off run by hand on that layout passed every check but slack and
  clocks, among them equivalence with the 247 gates proved as load
  enables, gatesim, structure, crossings, DRC, LVS, IR (0.119%), routing
  and the power goal (27 passed; the record check fails against base
  1.2's record, as it must; runs/seventh_layout.rst section 6).

Open for base 1.3 (why):

- Setup -0.479 ns at `u_ring_b1`'s SRAM address: its clock tap was chosen
  807 um away, the slew round split that net, the SRAM clock came earlier,
  and hold delay cells placed before that stayed (0.872 ns of hold to
  spare). Taps are now kept within 450 um (commit cb7f397), not yet taken
  through routing.
- Register arrival spread 0.669 ns against 0.5 ns, and one clock pin at
  185.7 ps against 150 ps: the routed arrivals of the deeper tree (mean
  insertion 3.84 ns against 2.14 ns) differ from the placement estimate on
  which the post-tree hook levels, and no stage pulls a late branch in.
- `u_ring_b1`'s clock leads by 0.028 ns at fast against the 0.05 ns asked.
- The clock network at 31.51 mW misses its 31.5 mW target by 0.015 mW;
  the tree builder balances the gates' subtrees with 311 delay buffers that
  run on every edge.
- The clean-checkout `make signoff SIGNOFF_FLAGS=--record HANDOFF_UPDATE=1`
  of the release candidate (branch `release-1.3`, e80aa41) built the same
  final database as the stage build in 3 h 28 min of flow stages, in one
  piece, and stopped at its views check, 47 of 48 (`det_ready` setup
  -0.008 ns in the slow model); every margin of the integration notes'
  section 13 narrowed (runs/seventh_layout.rst, section 5). So there is no
  release 1.3 and no `--release` run, and `make views-check-fail` was not
  run on base 1.3.

## Releases

Each release is named by its commit on main. Releases 1.0 and 1.1 are made
from the layout that `make signoff` builds from commit 0014fd7 (odb SHA-256
prefix 0d9df9a162287eee) and are rebuilt from their own commits. Release
1.2 is made from layout base 1.2 as it was before the ECO antenna stage
(odb SHA-256 prefix dd5064d633c56757). The figures above come from the
current layout, which adds that stage to it.

| Release | Commit | What it adds | Record |
|---|---|---|---|
| 1.0 | c14a8b0 | the signed-off layout and its views | runs/release.rst, section 2 |
| 1.1 | 119b0be | timing models corrected to the block's port slacks, `shift` models, a physical netlist, hand-off SDC named by the layout's hash, the wrap checks | runs/release.rst, section 3; runs/handoff_views.rst |
| 1.2 | 147fa40 | a new base layout with 85 spare cell groups and decap in 89.8% of the whitespace, the spare list in the hand-off | runs/release.rst, section 4; runs/sixth_layout.rst |

- Every release is signed off: every check of `signoff run
  signoff/caf.toml` ends SIGNOFF PASS in a `--release` run, and every own
  check passes (read nets, outline, pin order, clock spread and SRAM leads,
  scan shift, four-state reset, and from 1.2 the spare and decap checks).
  The GDS antenna check came later: on release 1.2's layout it finds one
  SRAM address net at 243.5 against 200 (runs/eighth_layout.rst), and
  releases 1.0 and 1.1 were not checked with it.
- Release 1.2's `make signoff SIGNOFF_FLAGS=--release` ran in the clean
  checkout of its record, brought to 147fa40, where every flow stage was up
  to date: SIGNOFF PASS with 30 checks and the record 16 of 16, the own
  checks passing, the hand-off SDC unchanged and the checkout clean, in
  26 min 15 s. `make views-check-fail` rejected all ten spoiled copies, and
  CI passed on 147fa40 in 16 min 45 s (runs/release.rst, section 4).
- Release 1.2 changes the layout: setup +0.026 ns (+0.015 ns on 1.1), hold
  +0.064 ns, power 99.7 mW (100.5 mW), and the integration figures of its
  views. Its hand-off adds `caf_spares.txt`, and its physical netlist holds
  the 72,566 decap cells. Its views are built into `build/handoff-1.2`.
- Release 1.1 renames the timing models by mode (`caf_func_slow.lib`,
  `caf_func_fast.lib`, `caf_shift_slow.lib`, `caf_shift_fast.lib`). Its
  models differ from those of 1.0 on every input, by up to 218 ps at the
  slow corner (integration notes, section 2.1).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys
(read_slang built in), Verilator, Icarus Verilog, SBY with Z3, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

Sign-off's `antenna` check reads the routed database, in which each SRAM
is an abstract without its own metal, so it does not see an antenna fault
on a net into or out of an SRAM. `make antenna-check` (in `make
own-checks`) stands in for that part: it runs the kit's antenna deck on
the final GDS, with each driver or diode counted only from the layer that
joins it.

## Test command

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It runs the model's tests, checks that the committed vectors are what the
generator writes, runs the wrap testbench and proof (`make wrap`), runs the GDS antenna
check on its two generated cases (`make antenna-check-fail`), runs
`signoff run signoff/caf.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global placement with the
floorplan check and the spare cell check with its spoiled copy (`make
ci-flow`), and runs `signoff run --early` on the placed database.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the scan and reset benches |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, generated cases, the lanes bench, own cell models |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | floorplan, layout, clock, spare and decap checks, scan and reset simulations, views, CI runner |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | run table, run records and layout pictures |

Main make targets: `synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`,
`route`, `eco`, `eco-slew`, `eco-clock`, `eco-antenna`, `layout` (to
GDS), `views`, `signoff`, `ci`, `lanes`, `scan-sim`, `reset-sim`, `wrap`,
`spares-check`, `decap-check`, `antenna-check`, `gate-analysis`,
`gating-report`, `layout-image`. `LAYOUT=1.2` (the default) builds layout base 1.2 in
`build/flow-1.2`; `LAYOUT=1.3` builds base 1.3, with clock gates from
synthesis, in `build/flow-1.3` and signs it off with
`signoff/caf-1.3.toml` (not signed off yet, see Status); `LAYOUT=1.1`
builds the flow without spare cells and decap in `build/flow` (release
1.1's own layout is rebuilt from its commit). `make gate-analysis` repeats
the clock gating analysis of specification section 14; `make
gating-report` compares a base 1.3 sign-off run with base 1.2's saved
one (`build/gate-base`, from base 1.2's record run), which neither a clean
checkout nor CI has. `make signoff SIGNOFF_FLAGS=--record` rebuilds every result
from the committed files and writes the record. A clean checkout of base
1.2 was not timed in one run, because the record run was restarted after
each fix: its flow stages took 3 h 6 min at 8 threads, 60 min of it in
detailed routing and 44 min in the two slew rounds, and the views,
sign-off (DRC 31 min) and own checks about 50 min more. The ECO antenna
stage adds 18 min for the diodes and 22 min for its slew rounds, and the
GDS antenna check in the own checks about 25 min at 4 threads. Base 1.1 took from
1 h 56 min (commit 119b0be) to 2 h 23 min (commit 0014fd7) here and 4 h
11 min on another machine of the same kind (commit c14a8b0). Each flow
stage runs again only when the content of its inputs changes, and `make
signoff` fails when `make views` rewrites the committed hand-off SDC, that
is, when the layout is not the committed one (`HANDOFF_UPDATE=1` accepts a
new layout).
