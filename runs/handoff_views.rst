.. ============================================================================
.. handoff_views.rst : timing models, netlists and SDC of release 1.1
.. ============================================================================

=====================================
Hand-off views of release 1.1
=====================================

1. Scope
========

The layout is that of commit 0014fd7 (``6_final.odb`` SHA-256 prefix
0d9df9a162287eee). No flow stage ran again: ``make final`` reported every
stage up to date, and only ``make handoff`` and the views check were run on
it. The figures below come from ``make handoff`` in the stage-by-stage build
of this machine (9 min 40 s, one thread a session), run with the scripts of
commit a37f771 before it was committed, and were the same in the views of
the release runs at a37f771 and 119b0be (runs/release.rst, section 3).

2. Timing models against the block
==================================

The release 1.0 notes said that the slow model gave ``det_data[1]``
2.61 ns of clock-to-output at 20 fF against 2.68 ns in the block. A model
timed by ``sta`` in a wrapper netlist shows otherwise::

    u_caf/det_data[1] (caf)   cap 0.0426   slew 0.2804   delay 2.6891
    Driver pins  u_caf/det_data[1] output (caf) 0.0226
    Load pins    d1 output port pin 0.0200

The model's tables are indexed by the whole net's capacitance, and the
output pin's ``capacitance`` (22.6 fF, the net inside the block) is added to
the 20 fF load. The block's own STA without derates gives 2.6910 ns, of
which 6.7 ps is the wire from the output buffer to the pin. The 2.61 ns
came from reading the table at 20 fF alone.

The comparison that found the real fault times both sides under the
hand-off SDC with its 5% derates: the block on the routed database and
``6_final.spef`` (``scripts/port_timing.tcl``), and the model in a wrapper
(``scripts/model_timing.py``). The written ``func`` model at the slow
corner was optimistic on every input, by the following (model slack minus
block slack, ps).

==========================  =============  ==============
Ports                       setup          hold
==========================  =============  ==============
``smp_*``                   +99 to +132    +99 to +132
``det_ready``               +212 to +218   +134 to +141
``rpl_ready``               +184 to +186   +113 to +115
``ring_in_*``               +62 to +147    +36 to +60
``scan_in*``                +39 to +136    +39 to +136
``rst_n``                   +1,812         none
``ring_rst_n``              +374           none
outputs                     -0.1 to +2.0   -1.8 to +0.1
==========================  =============  ==============

``write_timing_model`` leaves out the derates, and an STA does not derate a
model's setup and hold values, so the block's 5% on its input data paths
and capture clocks was lost. The resets are bounded in the SDC by
``set_max_delay -ignore_clock_latency``, while the written arc counted the
synchronizer's clock latency. ``scripts/correct_model.py`` now moves each
input value and each output table by the slack difference at that port.
After it the four models lie within +0.41 ps and -0.01 ps of the block at
every port (``make views-check``)::

    model vs block func slow    1006 checks, most optimistic +0.14 ps at scan_out[2] clk hold fall
    model vs block func fast    1006 checks, most optimistic +0.04 ps at det_data[63] clk hold rise
    model vs block shift slow   1024 checks, most optimistic +0.41 ps at scan_out[2] clk hold fall
    model vs block shift fast   1024 checks, most optimistic +0.07 ps at det_data[55] clk hold rise

The margins of the ``func`` models against the budgets moved as follows
(ns). The output figures now read the tables at the load plus the pin's
capacitance.

==========================  ===========  ===========
Margin                      1.0          1.1
==========================  ===========  ===========
``det_ready`` setup, slow   +0.358       +0.140
``smp_*`` setup, slow       +2.247       +2.115
``smp_*`` hold, fast        +0.274       +0.224
outputs setup, slow         +2.631       +2.554
outputs hold, fast          +0.054       +0.068
==========================  ===========  ===========

3. Shift models
===============

The ``shift`` models are written from the hand-off ``caf_shift.sdc`` with
the case analysis on ``scan_en`` and ``test_mode`` taken back, so both
ports have setup and hold arcs on ``clk`` and ``ring_clk``, and ``rst_n``
and ``ring_rst_n`` have their recovery and removal as setup and hold. Two
faults were found on the way and fixed before the run above.

* The first ``make handoff`` read the four models back in one ``sta``
  session, which took them as corners of one cell and warned on every arc
  that one has and another lacks (``Warning 1111: cell caf_shift_fast/caf
  clk -> scan_en timing group hold not found in cell caf_func_slow/caf``).
  Each model is now read back in a session of its own.
* The shift SDC bounds the register crossings with ``set_max_delay 7.5
  -from [all_registers ...]``. On the model, ``all_registers`` returns the
  model's own clock pins, so the bound fell on every output path
  (``det_data[59]`` -9.36 ns in the model against +22.92 ns in the
  block). The model session takes these two bounds back with
  ``unset_path_exceptions``. The block session keeps them.

The written shift models differed from the block by -1,481 to +350 ps on
inputs (the negative values on ``test_mode`` to ``ring_clk``) and by -1.8 to
+2.0 ps on outputs at the slow corner. Their margins against the shift
budgets are at least +0.129 ns on input hold and +0.045 ns on output hold
(``scan_out[3]``, fast), -0.006 ns there with the SDC's derates on the
model's arc.

4. Netlists and SDC
===================

``scripts/write_physical.tcl`` writes ``caf_physical.v`` with
``write_verilog -include_pwr_gnd``, leaving out the masters whose subcircuit
in the kit's CDL is empty. Of 178,509 instances it keeps 72,431 (the 72,263
of ``caf.v`` and the 168 antenna diodes) and leaves out 106,078 fill cells
(``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``). The views check reads the kit's
CDL itself and finds the netlist equal to the database's cells with devices,
by name and master, each with ``VDD`` and ``VSS``.

The hand-off SDC headers named the commit of the checkout, so a rebuild of
release 1.0 at c14a8b0 rewrote them with equal values. They now name the
layout by its database hash, and ``make signoff`` fails when ``make views``
changes them.

5. Checks
=========

``make views-check`` passes 47 of 47 checks on these views (24 in release
1.0). ``make views-check-fail`` rejects each of nine spoiled copies, among
them ``det_data[5]`` made 50 ps faster in the slow ``func`` model
(``+52.50 ps at det_data[5] clk setup rise``), a ``scan_en`` hold value
50 ps smaller in the fast ``shift`` model (``+50.00 ps``) and one antenna
diode left out of the physical netlist.

Not checked: the models at other loads than the SDC's and at a non-zero
input slew, the models in an STA other than OpenSTA, and a chip LVS that
reads ``caf_physical.v`` (the layout's LVS stays with sign-off).
