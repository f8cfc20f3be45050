.. ============================================================================
.. estimates.rst : parasitic estimates against the extracted layout
.. ============================================================================

========================================================
Parasitic estimates against the extracted 6ef0993 layout
========================================================

1. Cause
========

The 6ef0993 layout signs off at -1.635 ns of setup slack in ``func`` at the
slow corner (TNS -21.99 ns, 88 endpoints). Its stage databases were timed
again with the sign-off constraints (``caf_func.sdc``, clocks propagated once
the tree is built, recovery and gating checks on). The placed database of
run A (``3_place.odb``, commit ad9c622, from which the ECO stage of commit
6ef0993 made the layout) reads +0.022 ns, the built tree -0.158 ns and the
global routes -1.142 ns. The endpoints that fail after extraction are not the
ones that were tight before: ``u_cfar/stage_mask[1]`` had +3.458 ns at
placement and +1.046 ns on the global routes. The final netlist itself, timed
with placement estimates, reads -0.062 ns, so the 1.6 ns comes from the
parasitics and not from the netlist changes of the repairs.

Three errors add up, and each is in the capacitance of long wires:

* Sign-off's slow corner is the max-RC corner. Its SPEF is the nominal
  OpenRCX extraction with every capacitance scaled by 1.12
  (``*C_UNIT 1.12 PF``, resistance unscaled). The platform's estimate values
  were correlated with nominal extraction, and the ECO stage extracts at
  nominal too. On run A's routed database the nominal extraction reads
  -1.265 ns (TNS -51.1 ns) and the same wires at 1.12 read -1.963 ns
  (TNS -123.0 ns). On the 6ef0993 layout the nominal SPEF reads -0.881 ns
  in ``func``, which is the ECO log's figure, against sign-off's -1.635 ns.
* ``set_layer_rc`` gives Metal5 0.0857 fF/um, where the extraction gives
  0.17 to 0.22 fF/um, and Metal4 0.166 fF/um against 0.16 to 0.24 fF/um.
  The 200 longest nets run 85% of their length on Metal4 and Metal5, so the
  global-route estimate gives them 0.66 of their extracted capacitance
  (45.6 pF against 69.1 pF), and the nets of the 20 worst paths 0.70.
* Placement sees no detours. Below 500 um a net routes within 4% of the
  estimate's Steiner length, and its extracted capacitance is 1.12 to 1.19
  times the estimate, the corner factor. Above 1,000 um the routed length is
  1.42 times the Steiner length and the capacitance 1.64 times. The nets of
  the worst path, round the west end of ``u_list``, are 2.64 times their
  half-perimeter.

The failing paths are weak cells (``buf_1``, ``nand2b_1``, the flops' ``Q``)
that drive 0.29 to 0.41 pF of such wire with 1.8 to 3.9 ns of slew. Their
delay grows almost in proportion to the missing capacitance, and the repairs
saw most of these endpoints with positive slack. Resistance matters less.
The estimates give Metal2 and Metal3 about six and three and a half times
the extracted resistance and the vias a tenth of it, which cancel to within
12% on the long nets.

The ECO stage's repair ended at -0.056 ns on global routes with the platform
values, and its nominal extraction afterwards at -0.881 ns. That gap is
mostly the Metal4 and Metal5 capacitance, and the further 0.75 ns to
sign-off is the corner factor.

2. Wire RC per layer
====================

The table compares the platform's ``setRC.tcl`` with least-squares fits of
the extracted totals of each net (sign-off slow SPEF of the 6ef0993 layout),
resistance against the routed length per layer and the via count,
capacitance against the length per layer. Capacitance includes
the 1.12 corner factor and the coupling (47% of it), which is grounded as in
sign-off. The routed length shares of the 200 longest nets are given for
the detailed routes of the 6ef0993 layout and for run A's global routes.

============  ======  ======  ======  =====  =======  ======  ======
Layer         R est   R ext   C est   C ext  C ext    share   share
              ohm/um  ohm/um  fF/um   all    longest  routed  global
============  ======  ======  ======  =====  =======  ======  ======
Metal2        2.535   0.438   0.169   0.158  (0.05)   0.020   0.023
Metal3        1.543   0.440   0.183   0.204  0.192    0.132   0.141
Metal4        0.631   0.436   0.166   0.178  0.242    0.381   0.380
Metal5        0.684   0.439   0.0857  0.215  0.170    0.467   0.456
Via1 to Via4  2.0     20.1    -       -      -        -       -
wire, signal  2.073   2.008   0.173   0.195  0.198    -       -
wire, clock   2.486   3.019   0.145   0.185  -        -       -
============  ======  ======  ======  =====  =======  ======  ======

"All" is 26,644 signal nets over 20 um, "longest" the 200 longest signal
nets (the Metal2 value there rests on 2% of the length and is not
meaningful). Via resistance is per cut. The wire rows are length-weighted
means, vias included, and on the 200 longest nets the signal wire reads
0.743 ohm/um. The fitted resistance is the same on all four layers, and the
via fit returns the LEF's 20 ohm. The layer assignment of global routing is
kept by the router, so it is not a cause.

Fitted per net against the global routes instead (run A, 69,038 nets), the
capacitance per global-route um is 0.069, 0.181, 0.167 and 0.209 fF/um on
Metal2 to Metal5. Global routing overstates short nets, whose gcell stubs
make the whole design 5.41 m long against 4.19 m routed (routed over
global length: Metal2 0.66, Metal3 0.72, Metal4 0.89, Metal5 0.95).

The placement estimate of the final netlist compares with its extraction as
follows, by routed length of the net.

==============  ======  ===========  ==============  ===========
Routed length   Nets    C ext / est  routed/Steiner  R ext / est
==============  ======  ===========  ==============  ===========
under 20 um     40,769  1.115        1.013           3.90
20 to 50 um     11,732  1.130        1.029           2.07
50 to 100 um    6,788   1.147        1.042           1.71
100 to 200 um   4,109   1.151        1.034           1.19
200 to 500 um   2,490   1.190        1.037           0.74
500 to 1000 um  974     1.230        1.094           0.53
over 1000 um    551     1.635        1.421           0.52
all signal      67,413  1.240        -               -
==============  ======  ===========  ==============  ===========

3. Lengths on the worst paths
=============================

Each path below is the worst to one of the 20 worst sign-off endpoints,
and the four ``u_ring_a1`` SRAM inputs share one row, the path to
``A_DIN[17]``. Lengths and capacitance add up the nets of the path, the
launching clock leaf included. Half-perimeter, routed length and extracted
capacitance are of the 6ef0993 layout, the placement estimate of its
netlist with the platform values, and the global route and its estimate of
run A. ``u_window`` stands for ``u_search/u_window``.

========================================  ====  ======  ======  ======  =====  ====  =======
Endpoint                                  HPWL  global  routed  routed  ext C  GR C  place C
                                          um    um      um      /HPWL   fF     fF    fF
========================================  ====  ======  ======  ======  =====  ====  =======
``u_cfar/stage_mask[1]``                  1408  4046    3716    2.64    854    492   248
``u_window/g_slice[13].entry_q[5]``       2755  4723    4213    1.53    993    559   519
``u_window/g_slice[0].entry_q[7]``        2540  4262    3839    1.51    899    534   459
``u_window/g_slice[1].entry_q[7]``        2533  4241    3834    1.51    898    531   458
``u_window/g_slice[4].g_port[0].op_b_q``  2580  4414    3598    1.39    826    560   543
``u_window/g_slice[6].g_port[0].op_b_q``  2617  4457    3636    1.39    836    568   550
``u_window/g_slice[14].entry_q[5]``       2766  4738    4224    1.53    995    561   521
``u_window/g_slice[11].entry_q[5]``       2744  4702    4202    1.53    989    557   517
``u_window/g_slice[15].entry_q[7]``       2530  4270    3829    1.51    897    535   458
``u_window/g_slice[2].entry_q[7]``        2528  4241    3827    1.51    897    530   457
``u_list_ctrl/list_count[8]``             2344  2664    2392    1.02    540    321   406
``u_ring_a1/u_mem/A_DIN[17]``             6450  10411   8789    1.36    1706   1380  1158
``u_window/g_slice[1].entry_q[3]``        2570  4601    4147    1.61    942    548   475
``u_window/g_slice[5].entry_q[4]``        2544  4255    3835    1.51    901    514   469
``u_list_ctrl/list_count[6]``             2270  2585    2312    1.02    525    306   394
``u_window/g_slice[4].entry_q[4]``        2545  4226    3836    1.51    901    511   469
``u_window/g_slice[5].entry_q[7]``        2219  3859    3507    1.58    827    482   402
========================================  ====  ======  ======  ======  =====  ====  =======

The router follows the global routes (routed 0.82 to 0.92 of the global
length), so the detours are already in the global routes and are missed
only at placement. On the nets of the 20 paths the global route reads 1.20
times the routed length, and its capacitance still only 0.70 of the
extracted, because of the layer values.

4. Slack at each stage
======================

The table gives the slack in ns at the 20 worst sign-off endpoints, with
``caf_func.sdc`` at the slow corner. Placement is run A's ``3_place.odb``
with ideal clocks and placement estimates, the tree ``4_cts.odb`` with
propagated clocks and placement estimates, and the global route
``5_1_grt.odb`` with global-route estimates, each first with the platform's
values and then with those of section 5 (``new``). "Routed" is run A's
``5_route.odb`` with the ECO stage's extraction before repair, scaled to the
slow corner's 1.12. "Sign-off" is the 6ef0993 layout with sign-off's SPEF,
which the same session reproduces at every endpoint.

=============================================  ======  ======  ======  ======  ======  ======  ======  ========
Endpoint                                       place   tree    global  place   tree    global  routed  sign-off
                                                                       new     new     new
=============================================  ======  ======  ======  ======  ======  ======  ======  ========
``u_cfar/stage_mask[1]``                       +3.458  +2.800  +1.046  +2.932  +2.091  -1.222  -1.594  -1.635
``u_window/g_slice[13].entry_q[5]``            +2.098  +1.854  +1.442  +1.388  +1.094  -0.426  -0.830  -1.011
``u_window/g_slice[0].entry_q[7]``             +2.242  +2.042  +1.400  +1.530  +1.289  -0.249  -0.686  -0.861
``u_window/g_slice[1].entry_q[7]``             +2.253  +2.057  +1.422  +1.544  +1.314  -0.230  -0.667  -0.843
``u_window/g_slice[4].g_port[0].op_b_q``       +1.090  +0.869  +0.782  +0.316  +0.054  -0.249  -0.628  -0.842
``u_window/g_slice[6].g_port[0].op_b_q``       +1.038  +0.930  +0.798  +0.236  +0.103  -0.200  -0.578  -0.806
``u_window/g_slice[14].entry_q[5]``            +2.129  +2.002  +1.586  +1.433  +1.286  -0.238  -0.639  -0.804
``u_window/g_slice[11].entry_q[5]``            +2.123  +1.977  +1.566  +1.430  +1.241  -0.247  -0.623  -0.772
``u_window/g_slice[15].entry_q[7]``            +2.257  +2.145  +1.455  +1.558  +1.422  -0.157  -0.514  -0.688
``u_window/g_slice[2].entry_q[7]``             +2.270  +2.170  +1.531  +1.567  +1.439  -0.067  -0.482  -0.656
``u_list_ctrl/list_count[8]``                  +0.022  -0.158  -0.156  -0.160  -0.326  -0.263  -0.534  -0.485
``u_ring_a1/u_mem/A_DIN[19]``                  +2.155  +1.863  +0.532  +1.671  +1.344  -0.835  -0.548  -0.466
``u_ring_a1/u_mem/A_DIN[16]``                  +2.127  +1.835  +0.393  +1.632  +1.304  -0.835  -0.471  -0.435
``u_window/g_slice[1].entry_q[3]``             +2.421  +2.268  +1.883  +1.753  +1.595  -0.132  -0.303  -0.394
``u_window/g_slice[5].entry_q[4]``             +2.541  +2.306  +1.815  +1.873  +1.570  +0.088  -0.284  -0.364
``u_list_ctrl/list_count[6]``                  +0.087  -0.098  -0.056  -0.071  -0.285  -0.137  -0.395  -0.360
``u_ring_a1/u_mem/A_DIN[15]``                  +2.145  +1.853  +0.357  +1.659  +1.331  -0.712  -0.382  -0.350
``u_window/g_slice[4].entry_q[4]``             +2.529  +2.311  +1.897  +1.864  +1.598  +0.168  -0.210  -0.349
``u_window/g_slice[5].entry_q[7]``             +2.769  +2.539  +1.834  +2.119  +1.831  +0.352  -0.183  -0.330
``u_ring_a1/u_mem/A_DIN[17]``                  +2.152  +1.860  -0.459  +1.662  +1.335  -1.413  -0.848  -0.322
worst slack                                    +0.022  -0.158  -1.142  -0.341  -0.554  -1.661  -1.963  -1.635
TNS                                            0.000   -0.374  -15.91  -5.42   -24.62  -130.6  -123.0  -21.99
failing endpoints                              0       3       59      44      108     207     167     88
=============================================  ======  ======  ======  ======  ======  ======  ======  ========

The routed column and the sign-off column differ by the ECO stage's 47 added
or resized cells and the routing after them. With its own nominal
extraction, run A's routed database reads -1.265 ns (TNS -51.06 ns, 91
endpoints).

The margin that a repair needs follows from the same netlist timed both
ways: run A's global routes against its routed database, and the final
netlist with placement estimates against sign-off. The table gives, over the
endpoints that fail after extraction, the estimated minus the extracted
slack in ns, how many of them read under 0.3 ns in the estimate, and how
many endpoints of the whole design do.

=============================  =======  ======  ======  ======  ============  =================
Estimate                       Failing  Median  p90     Max     Under 0.3 ns  Under 0.3 ns, all
=============================  =======  ======  ======  ======  ============  =================
global route, platform values  167      +1.269  +2.027  +2.640  85            268
global route, new values       167      +0.142  +0.372  +0.535  166           305
placement, platform values     88       +1.739  +2.772  +4.786  7             9
placement, new values          88       +1.385  +2.109  +4.162  12            96
=============================  =======  ======  ======  ======  ============  =================

Over all 22,299 timed endpoints the new global-route values read a median of
-0.003 ns and a p90 of +0.101 ns against the extraction, and the new
placement values -0.026 ns and +0.059 ns. With the new values the global
routes are pessimistic by up to 1.02 ns on some paths, most of them into the
stream queue of ``u_replay`` and the inputs of ``u_ring_a0`` and
``u_ring_a1``. Most of these pass after extraction, so the repair will work
on some paths for nothing.

5. Recommendation
=================

The estimates take the extraction's values at the slow corner, in the
Liberty units (kohm/um, pF/um), from a new ``flow/set_rc.tcl``:

::

    set_layer_rc -layer Metal1 -resistance 4.4E-04 -capacitance 1.6E-04
    set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.2E-04
    set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.6E-04
    set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 2.3E-04
    set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 2.2E-04
    set_layer_rc -via Via1    -resistance 2.0E-02
    set_layer_rc -via Via2    -resistance 2.0E-02
    set_layer_rc -via Via3    -resistance 2.0E-02
    set_layer_rc -via Via4    -resistance 2.0E-02
    set_layer_rc -via TopVia1 -resistance 4.0E-03
    set_layer_rc -via TopVia2 -resistance 2.2E-03
    set_wire_rc -signal -resistance 8.0E-04 -capacitance 2.15E-04
    set_wire_rc -clock  -resistance 3.5E-03 -capacitance 1.78E-04

Metal4 and Metal5 are set above the regression on global-route lengths
(section 2), for the long nets in the channels round ``u_list`` where the
failing paths run. With the regression's values (0.08, 0.185, 0.165 and 0.21
fF/um) the global routes of run A read -1.012 ns and leave 35 of the 167
failing endpoints above 0.3 ns. Metal3 is set below the fit to offset the
stubs that global routing adds to short nets, and the Metal2 fit rests on
such stubs alone, so it was not taken. Metal3 at 1.8E-04 was tried as well.
It reads the failing endpoints without bias (median -0.020 ns, max +0.430
ns), but it puts 391 endpoints below the margin instead of 305 and
overstates TNS (-168.1 ns against -123.0 ns). The signal wire takes the
corner factor and the mean routed length of all nets (1.24 times the present
value), and the clock wire the ratios measured on the clock nets (1.23 in
capacitance, 1.39 in resistance).

ORFS sources the platform's ``setRC.tcl`` in every stage, so the new file is
sourced after it wherever the flow estimates:

::

    # flow/config.mk
    export PRE_GLOBAL_PLACE_TCL = $(CAF_FLOW)/set_rc.tcl
    export PRE_RESIZE_TCL       = $(CAF_FLOW)/set_rc.tcl
    export SETUP_SLACK_MARGIN   = 0.3

    # first line of flow/repair_placed.tcl, flow/cts_macros.tcl and
    # flow/global_route.tcl, after load_design in flow/eco_route.tcl, and
    # in place of the platform file in flow/stage_timing.tcl
    source $::env(CAF_FLOW)/set_rc.tcl

    # flow/repair_placed.tcl
    repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

    # flow/eco_route.tcl
    repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose

``detail_place.tcl`` sources the platform file after
``PRE_DETAIL_PLACE_TCL``, so the placement repair must source the new file
itself. ``SETUP_SLACK_MARGIN`` reaches the repair in ``flow/post_cts.tcl``
and ORFS's repair after global routing.

The ECO stage's reports should read its extractions, before and after the
repair, at the slow corner's capacitance in the same way as sign-off. For
the one after:

::

    write_spef $::env(RESULTS_DIR)/5_5_eco_after.spef
    set file [open $::env(RESULTS_DIR)/5_5_eco_after.spef]
    set text [read $file]
    close $file
    set file [open $::env(RESULTS_DIR)/5_5_eco_after_slow.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF}]
    close $file
    read_spef $::env(RESULTS_DIR)/5_5_eco_after_slow.spef

The 0.3 ns margin makes the global-route slack land where the extraction
does. It covered 166 of the 167 endpoints that failed on run A's routed
database. No margin does that at placement or after the tree: 76 of the 88
failing endpoints of the 6ef0993 layout read over 0.3 ns there with the new
values, and the median is +1.39 ns, because the detours round ``u_list`` and
the SRAMs appear only in the global routes. The same 0.3 ns is kept there so
that the three stages repair to one target. The global route and its repair
are the first stage whose slack can be trusted, which the stage reports must
say.

6. Method and what was not checked
==================================

Every figure comes from openroad sessions on the stage databases and SPEF
files named above, at four threads in all. The slacks are
``get_property slack_max`` after ``source constraints/caf_func.sdc`` from
the project root, read as sign-off reads it. Lengths per layer come from
``report_wire_length`` and the DEF of the layout, capacitance and
resistance from the SPEF totals per net, and the estimates from
``estimate_parasitics -spef_file``. Those analysis scripts are not kept in
the repository.

``scripts/compare_estimates.tcl`` times one database in the same way and
prints the worst slack, TNS, failing count and the slack at a list of
endpoints, so the table can be made again for the next layout. It takes its
paths from the environment (``CAF_LIBS``, ``CAF_ESTIMATE_ODB``,
``CAF_PARASITICS`` as ``placement``, ``global_routing`` or a SPEF file,
``CAF_SET_RC``, ``CAF_ENDPOINTS``, ``CAF_CLOCK_TREE_BUILT``) and runs from the
project root, for example::

    CAF_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              build/flow/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    CAF_ESTIMATE_ODB=build/flow/results/ihp-sg13g2/caf/base/5_1_grt.odb \
    CAF_PARASITICS=global_routing CAF_SET_RC=flow/set_rc.tcl CAF_ENDPOINTS=ends.txt \
    openroad -no_splash -no_init -exit scripts/compare_estimates.tcl

On run A's global routes and sign-off's flattened database it reproduced the
global columns (-1.142 ns with the platform values, -1.661 ns with the new
ones), the placement column (+0.022 ns) and sign-off (-1.635 ns, TNS
-21.99 ns, 88 endpoints). Given the hierarchical ``6_final.odb`` with
sign-off's SPEF it stops with an error (633 drivers without parasitics), and
it stops on a missing file, a missing endpoint or a database without global
routes.

The comparison has these limits:

* With the hierarchical ``6_final.odb``, sign-off's SPEF leaves the gated
  clock tree nets unannotated, because their names hold an escaped slash in
  the database (the reader stops reporting after 2,000 warnings). Read that
  way ``u_cfar/stage_mask[1]`` is 0.083 ns worse than sign-off. The
  sign-off column uses sign-off's own flattened copy of the database, which
  reproduces -1.635 ns, TNS -21.99 ns and 88 endpoints.
* The stage timing logs kept beside run A's databases (+0.070 ns at
  placement) are older than its ``3_place.odb`` and were not used. The
  +0.022 ns here counts recovery and gating checks as sign-off does.
* No layout was run with the new values. Whether the repairs can fix what
  they then see (TNS -130.6 ns on run A's global routes), and at what cost
  in area, routing and hold, is open, as is a check on another layout. The
  values are fitted to this layout alone.
* The fast corner, hold and the ``shift`` mode were not compared.
* The per-layer fits share the coupling of each net among its layers, and
  Metal4 and Metal5 are collinear on long nets (the long-net and all-net
  fits differ by up to 0.06 fF/um).
