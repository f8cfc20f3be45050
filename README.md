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

The routed layout (2,105 x 1,316 um): the four sample rings in the corners,
the detection list in the middle band at the east end, the power grid's
vertical TopMetal1 straps, west sample pins and east stream pins.

## Targets and results

The table gives each target of the specification against the result.
Sign-off figures come from the whole `signoff run signoff/caf.toml` on the
layout that `make layout` builds with the flow of commit 6ef0993, recorded
in `runs/signoff.csv` (runs/second_layout.rst). Bench figures come from the
bench group of the same run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at the slow corner, `func` | 7.5 ns, slack >= 0 | -1.635 ns, 88 endpoints | sign-off `slack` |
| `shift` mode at 40 ns | slack >= 0 | +0.925 ns | sign-off `slack` |
| Hold, typical and fast corners | slack >= 0 | -0.012 ns at fast, 12 endpoints | sign-off `slack` |
| Removal in `shift` | slack >= 0 | met | sign-off `slack` |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.120 ns | sign-off `clocks` |
| SRAM clock pins | lead the registers by 0 to 0.5 ns | 0.22 to 0.30 ns at slow, 0.09 to 0.12 ns at fast | `scripts/check_clocks.tcl` |
| Clock-pin slew at typical | <= 150 ps | 652 ps on one flop | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 77 pins over slew, 101 over capacitance, 1 over fanout | sign-off `electrical` |
| Channelizer latency | <= 42 cycles, every frame the same | 27 cycles on every frame | bench `chan`, `chan_coef` |
| Dwell at the largest promised D | <= 40,000 cycles | 39,847 at D = 128 (LANES = 3) | bench `workload` |
| Window read-port nets | <= 400 um routed | 275 um | `scripts/check_layout.tcl` |
| Outline | 1.6:1, long side east-west | 2,105.36 x 1,315.85 um, 1.6000 | `scripts/check_layout.tcl` |
| Starting utilization | 53% | 53.1% sized, 59.8% routed | flow, sign-off `placement` |
| Edges and pin order | west samples, east streams, north ring | 257 of 257 pins in place | `scripts/check_layout.tcl` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met | sign-off `routing` |
| Static IR drop | <= 3% per rail | 0.15% (fed at the TopMetal1 pins) | sign-off `ir` |
| Cells | ceiling 64,000 (estimate 32,000) | 55,438 logic cells | sign-off `size` |
| Macro area | >= 465,000 um2 | 465,903 um2 | sign-off `goals` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage | >= 90% of lines and branches | 99.5% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | sign-off `mutants` |
| Power on the workload | reported | 99.8 mW | sign-off `power` |

The SRAMs have slow, typical and fast Liberty views from the kit, so no
figure above rests on a typical-only model.

## Status

The block is **not signed off**. The whole sign-off run on the layout of
commit 6ef0993 ends SIGNOFF OPEN: every failing item stands in
`signoff/pending` with its figure and cause.

Closed:

- Specification, interface and integration documents, the plan review
  table (R1 to R14), and a bit-exact reference model with its vectors.
- RTL of every unit at full size, `LANES` = 3 (the count nearest the
  estimate; runs/synthesis_lanes.rst). **RTL freeze at commit 637fdb1**;
  the outline derived from it is in the specification, section 9.1.
- The self-checking testbench (12 runs), passing on the RTL and, in
  sign-off's `gatesim`, on the synthesized and final netlists; coverage and
  mutants in CI.
- Constraints by mode, the flow on the designed floorplan, and CI holding
  the placed design to the floorplan and scan targets.
- Scan chains stitched by location (seven on `clk`, one on `ring_clk`), with
  buffered scan ports, a shift simulation through every chain and a
  four-state reset simulation.
- SRAM clock pins taken off the tree builder's macro tree and hung on the
  register tree, leading the registers as the plan's budget allows.
- A routed, GDS-streamed layout with a whole sign-off run: DRC, LVS,
  antenna, routing, grid, IR, power, equivalence, crossings, gatesim, the
  `shift` mode's setup, removal and port skew pass.
- Hand-off views: `make views` writes GDS, LEF, netlist, SPEF, the slow and
  fast Liberty models (one corner per session), the SDC files and the pin
  order into `build/handoff`.

Open:

- Setup in `func` (-1.635 ns) on nets between the boxes north and south of
  `u_list`, which route round its west end; slew and capacitance limits on
  the same kind of net; hold at the typical and fast corners (-0.012 ns) on
  ring write data; one capture flop's clock slew (652 ps); the `ring_clk`
  root buffer's fanout of 16. A further run (runs/second_layout.rst,
  section 5) cured the clock slew, capacitance and fanout misses and took
  setup to -1.349 ns, but left two SRAM clocks 0.24 ns late and one
  antenna net, so it is not in the flow.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built
in), Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
and Python 3 with NumPy and pytest.

## Test command

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It runs the model's tests, checks that the committed vectors are what the
generator writes, runs `signoff run signoff/caf.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global placement with the
floorplan check (`make ci-flow`), and runs `signoff run --early` on the placed
database.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the scan and reset benches |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, generated cases, the lanes bench, own cell models |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | floorplan check, scan and reset simulations, CI runner |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | run table, run records and layout pictures |

Main make targets: `synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`,
`route`, `eco`, `layout` (to GDS), `views`, `signoff`, `ci`, `lanes`,
`scan-sim`, `reset-sim`.
