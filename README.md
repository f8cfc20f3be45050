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
layout that `make layout` builds (the flow of commit d7203d3, rebuilt
identically from a clean checkout of ecc2c4e), run at commit b127d1f
and recorded in `runs/signoff.csv`. Bench figures come from the bench group
of the same run.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at the slow corner, `func` | 7.5 ns, slack >= 0 | -1.356 ns, 187 endpoints | sign-off `slack` |
| Setup after placement (slow, scan flops, OCV, uncertainty) | >= -0.375 ns | +0.013 ns | flow, commit d7203d3 |
| Hold, typical and fast corners | slack >= 0 | -0.119 ns at fast | sign-off `slack` |
| `shift` mode at 40 ns | slack >= 0 | -1.304 ns, ring read-back crossing | sign-off `slack` |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.694 ns | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 66 pins over capacitance | sign-off `electrical` |
| Channelizer latency | <= 42 cycles, every frame the same | 27 cycles on every frame | bench `chan`, `chan_coef` |
| Dwell at the largest promised D | <= 40,000 cycles | 39,847 at D = 128 (LANES = 3) | bench `workload` |
| Window read-port nets | <= 400 um routed | 235 um | `scripts/check_layout.tcl` |
| Outline | 1.6:1, long side east-west | 2,105.36 x 1,315.85 um, 1.6000 | `scripts/check_layout.tcl` |
| Starting utilization | 53% | 53.1% sized, 59.8% routed | flow, sign-off `placement` |
| Edges and pin order | west samples, east streams, north ring | 257 of 257 pins in place | `scripts/check_layout.tcl` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | met | sign-off `routing` |
| Static IR drop | <= 3% per rail | 0.09% (fed at the TopMetal1 pins) | sign-off `ir` |
| Cells | ceiling 64,000 (estimate 32,000) | 55,438 logic cells | sign-off `size` |
| Macro area | >= 465,000 um2 | 465,903 um2 | sign-off `goals` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage | >= 90% of lines and branches | 99.5% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | sign-off `mutants` |
| Power on the workload | reported | 98.3 mW | sign-off `power` |

The SRAMs have slow, typical and fast Liberty views from the kit, so no
figure above rests on a typical-only model.

## Status

The block is **not signed off**. The whole sign-off run of commit b127d1f
ended SIGNOFF FAIL with 26 checks passed: `clocks` and `electrical` were
open (listed in `signoff/pending`), and `slack` failed on one item, the
`shift` mode's ring read-back crossing, which the earlier `rst_n` miss had
hidden and which was listed after that run (commit 2cea41b). A run of
`slack`, `clocks` and `electrical` on the same layout with that list shows
all three open, so every miss now stands in `signoff/pending` with its
figure and cause.

Closed:

- Specification, interface and integration documents, the plan review
  table (R1 to R14), and a bit-exact reference model with its vectors.
- RTL of every unit at full size, `LANES` = 3 (the count nearest the
  estimate; runs/synthesis_lanes.rst). **RTL freeze at commit 637fdb1**;
  the outline derived from it is in the specification, section 9.1.
- The self-checking testbench (12 runs), passing on the RTL and, in
  sign-off's `gatesim`, on the synthesized and final netlists; coverage and
  mutants in CI.
- Constraints by mode, the flow through placement on the designed
  floorplan with placed timing inside 5% of the period, and CI holding the
  placed design to the floorplan and scan targets.
- Scan chains stitched by location (seven on `clk`, one on `ring_clk`), a
  shift simulation through every chain and a four-state reset simulation,
  both passing on the final netlist.
- A first routed, GDS-streamed layout with a whole sign-off run (DRC, LVS,
  antenna, routing, grid, IR, power, equivalence, crossings and gatesim
  pass), and `make signoff`, which rebuilt the same layout from a clean
  checkout.

Open:

- Routed setup (-1.356 ns in `func`, -1.304 ns in `shift` on the ring
  read-back crossing), hold at the typical and fast corners (-0.119 ns),
  port clock skew (0.694 ns), capacitance and slew limits and the scan
  ports' buffers, all in the layout. The SRAM clock pins arrive up to
  0.82 ns late, where the plan allows them only to lead. The causes are in
  runs/first_layout.rst. A second iteration (compact unit boxes, SRAM clock
  pins on the register tree, a post-route repair stage) reached global
  route but not a routed layout, and is not in the flow.
- The removal check of `rst_n` in `shift` (-4 ps at the fast corner).
- Hand-off views beyond GDS, netlist, SDC and the pin order (LEF and
  Liberty of the block) are not built yet.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built
in), Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
and Python 3 with NumPy and pytest.

## Test command

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It runs the model's tests, checks that the committed vectors are what the
generator writes, runs `signoff run signoff/caf.toml --only
lock,design,bench,mutants`, takes the flow through global placement with the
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

Main make targets: `synth`, `floorplan`, `gplace`, `place`, `layout` (to
GDS), `signoff`, `ci`, `lanes`, `scan-sim`, `reset-sim`.
