.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

=======================
Runoff-CAF plan review
=======================

1. Findings
===========

The plan was reviewed against the requirements before design work began.
Each finding below is a failing case worked through the plan, with its
severity, the fix taken into the specification and the test or run that
covers it. R12 to R14 came from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset just before the core's capture edge of a register write
       clears the held address and data while the synchronized request is
       still seen, so register 0x00 is written with 0x00. A core reset after
       the acknowledge clears the held read data, so a read returns 0
       without an error flag.
     - serious
     - The held address, write data and read data registers have no reset.
       Only the request, the acknowledge and the state machines are reset.
       Each receiver copies the held values in the first cycle that it sees
       the synchronized edge.
     - Bench run ``regreset``: each reset at every ring cycle offset of a
       write and of a read.
   * - R2
     - Capture takes 16 x (D + 223) cycles above D = 32, so at four lanes
       D = 700 gives a 40,468-cycle dwell. For D below 32 the B capture
       would start before the command.
     - serious
     - The dwell time is a formula in D and LANES, and the 40,000-cycle
       dwell is promised up to a stated D. Below D = 32, B starts at the
       command and A is held back.
     - Bench runs ``workload`` (largest promised D, figure
       ``dwell_cycles``) and ``delays`` (D = 0, 31, one above the range).
   * - R3
     - With an integer scale the threshold is 1, 2 or 3 times the mean.
       Scale 1 gives a false-alarm rate near 0.5 and overflows the list.
     - serious
     - The scale has four fraction bits. A cell is detected when 256 times
       its metric exceeds the scale times the 16-cell reference sum.
     - Bench runs ``frac`` (scale 1.625, bit-exact) and ``scale0`` (the
       list fills, drops counted).
   * - R4
     - With the lanes clustered around a compact file, each A broadcast
       net and each storage bit's net to four multiplexers spans about
       600 um, against the 400 um limit.
     - serious
     - The window file is built in bit slices, each holding its storage
       flops, read multiplexers and all operand registers of that bit, with
       one shared A operand register.
     - Floorplan check in CI (estimate from placement); the routed-length
       script at sign-off.
   * - R5
     - At three lanes the last group reaches lag indices 64 and 65, which
       read an uncaptured word and wrap into cells 0 and 1. At five lanes
       the file needs six read ports.
     - serious at 3 or 5 lanes
     - Lanes above +31 make no read and write no metric. The file has
       LANES + 1 read ports.
     - Simulations at LANES = 3 and 5 against the model, outside the
       sign-off bench (``make lanes``).
   * - R6
     - The first replay after reset reads ring words never written, and a
       replay after a reset that cut a capture pairs new A samples with
       old B samples.
     - serious
     - A rings-valid bit, cleared by ``rst_n`` and by every capture start
       and set when a capture completes. A replay while it is clear is
       refused and flagged.
     - Bench run ``replay``.
   * - R7
     - A dwell start written during a search with a replay pending starts
       both at the search's end, so the capture overwrites a ring that the
       replay reads. With ``rpl_ready`` low the capture overtakes the
       replay.
     - serious
     - One ring arbiter, a waiting replay before a waiting dwell, a dwell
       start during a dwell refused and flagged, settings copied at
       acceptance.
     - Bench run ``arbiter``, and an assertion in the top that no ring is
       read and written in one cycle.
   * - R8
     - The cell budget was stated three ways and the rule for choosing
       LANES had no defined count.
     - serious
     - The count is sign-off's ``logic_cells`` figure of a synthesis with
       ABC buffers removed. The 64,000 limit is a ceiling.
     - First synthesis record in runs/.
   * - R9
     - With every unit west of ``u_list``, the band west of it ends near
       69% density after the tree and repair, where the read multiplexers
       sit.
     - minor
     - The CFAR and list controller are placed south of ``u_list``, the
       registers at the north gap just west of it (revised by R15).
     - Floorplan check in CI reports each region's density.
   * - R10
     - The core was sized at 1.6:1, so the die, which is the outline handed
       off, came out at 1.586:1.
     - minor
     - The die is sized at 1.6:1 and the core derived from it.
     - Floorplan check in CI (die aspect ratio).
   * - R11
     - The three- and five-lane dwell figures assumed D = 32 and a refill
       of exactly 8 cycles.
     - minor
     - The dwell time is given as a formula in D, LANES and the refill.
     - Specification section 8, checked by the ``workload`` and
       ``delays`` runs.
   * - R12
     - The plan did not define which sample starts a frame. If reset
       releases between A[k] and B[k], A frames hold samples k+1 to k+8
       and B frames k to k+7, a bias of one sample that changes with every
       reset and that no output shows.
     - serious
     - ``smp_sync`` defines sample 0 of both paths. Samples are ignored
       until the first sync, a path without a sample in the sync window
       stays unsynchronized and is flagged, and a sync discards partial
       frames and aborts a running capture.
     - Bench runs ``chan`` and ``chan_coef`` (valids in and out of phase,
       re-sync, sync miss).
   * - R13
     - A replay request that waits behind a search took its channel when
       it started, so a later write of the channel streamed the wrong one.
       A second request while one waited was lost.
     - serious
     - Each command's settings are copied into its own working registers
       when it is accepted. A replay request while one is running or
       waiting, and a dwell start while one is waiting, are refused and
       flagged.
     - Bench run ``replay``.
   * - R14
     - The record's timestamp was not tied to an event, and the two
       readings differ by about 19,700 samples at D = 640.
     - serious
     - The timestamp is the count of the first sample of the first A
       frame captured, latched at the capture start and unchanged by a
       later sync.
     - Bench runs ``dwell`` and ``arbiter``.

2. Findings from the routed layouts
===================================

These two were found by reading the routed layouts and their sign-off runs,
not in a review round. Their fixes changed the floorplan and the window
file after RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - R9's fix put the sequencer and registers north of ``u_list`` and the
       CFAR south of it. ``u_list`` blocks Metal1 to Metal4, so 469 nets
       routed round its west end (357 mm of half-perimeter, 448 mm routed).
       The worst routed setup path (-1.635 ns, ``u_search`` to ``u_cfar``,
       3.5 ns of slew) and run B's 136 global-route overflows lie there.
     - serious
     - ``u_list`` faces south with only a 160 um strip north of it, the
       list controller and CFAR sit on its pin side, the registers at the
       north gap west of it (specification sections 9.2 and 9.3).
     - Crossing count per SRAM in the placement log and the floorplan
       check, and the whole sign-off run on the new floorplan.
   * - R16
     - The window file's read select register drove all 16 bit slices, and
       the placement repair built one bit's fanout as a chain of seven
       ``buf_1`` (6.0 ns, run C).
     - serious
     - One copy of the read address registers per quadrant of four slices
       (specification section 5.3).
     - Bench, ``gatesim`` and equivalence on the changed RTL, and the
       routed worst paths.

3. Review of the floorplan, clocking and slew changes
=====================================================

The changed sections of the specification (5.3, 9.2 to 9.4, 10 and 11)
were reviewed against the requirements by a reviewer who had no part in
them, working concrete cases on the first placement of the new floorplan
and on the 6ef0993 layout. The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - With ``set_max_transition 0.75 -data_path`` on every clock, the
       resizer reports an inverter driving 0.12 pF at 0.809 ns and repairs
       nothing. On the 6ef0993 layout 5,190 pins are over 0.75 ns at slow.
     - serious
     - The flow's constraints also set 0.75 ns on the whole design, which
       the resizer repairs. The sign-off modes keep the per-clock form.
     - Sign-off ``electrical`` on the next layout.
   * - R18
     - With the sequencer and registers in the box south of ``u_list``, 602
       nets still crossed it: the ring read data of all four rings into the
       sequencer's read pipeline, the registers against the coefficient
       bank and the ring node, which the placer pulled into the north
       strip.
     - serious
     - Only the list controller and CFAR go south of ``u_list``. The
       registers get a box at the north gap west of ``u_list``, and the
       sequencer is placed freely.
     - Crossing count in the placement log, with a limit in the floorplan
       check.
   * - R19
     - Packing the east units row by row in placement order tripled their
       net length (0.46 m placed, 1.43 m packed), and the placer's overflow
       rose from about 250 to 700.
     - serious
     - The list and register boxes scale each cell's placed position into
       the box and leave legalization to detailed placement.
     - Net length before and after in the placement log.
   * - R20
     - The lead of the SRAM clocks drifted by up to 0.34 ns either way
       through routing and the repair, wider than the 0.5 ns allowed, and
       the tap choice weighed 0.1 ns of lead as only 50 um of wire.
     - serious
     - The target stays at the middle of the range, the choice weighs
       0.1 ns as 300 um, and the hook reports the lead at each SRAM pin.
       The final check decides. A re-tap in the post-route stage is not
       built.
     - ``scripts/check_clocks.tcl`` at slow and fast on the final layout.
   * - R21
     - The spread budget assumed an early capture flop loses half the
       spread. It can lose nearly all of it (78 registers at -0.5 ns
       barely move the mean).
     - minor
     - Reasoning corrected: 1.0 ns of the 1.5 ns remains at a 0.5 ns
       spread with no lead.
     - Sign-off setup on the SRAM read paths.
   * - R22
     - The pin order table was of the old floorplan, and the text said the
       stretches clear the pin channels, where the code clears the SRAM
       edge (pitch 2.8 um, not 2.6 um).
     - minor
     - Table and text regenerated from the new floorplan.
     - Floorplan check of pin sides and order.
   * - R23
     - Flop counts, the density table and the outline text were of the
       frozen netlist. The added copies give 3,180 um2, and the netlist
       alone would give a 2107.68 x 1315.85 um die, over the locked area.
     - minor
     - The flow keeps the frozen outline (``CAF_DIE_SIZE``) and reports
       the netlist's own die. Figures refreshed from the new runs.
     - Sign-off ``goals`` (die area).
   * - R24
     - Nothing measures the nets from the copied read address registers to
       their multiplexers, which R16 was about, and nothing checks that
       synthesis keeps the four copies.
     - minor
     - Not built yet. Listed as open.
     - Open.
   * - R25
     - The SRAM pins' 0.595 ns limit holds at slow only: typical is
       0.476 ns and fast 0.38 ns, and sign-off checks every corner.
     - minor
     - Per-corner limits stated. Repair to 85% at slow scales to about
       0.33 ns at fast.
     - Sign-off ``electrical`` at typical and fast.
