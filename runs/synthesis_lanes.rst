.. ============================================================================
.. synthesis_lanes.rst : first synthesis and the choice of LANES
.. ============================================================================

=======================================
First synthesis and the choice of LANES
=======================================

The full design, every unit and the five SRAMs, was synthesized with the
flow's settings (``make synth``: slang front end, hierarchy kept, ABC area
script, ABC buffers removed) at ``LANES`` = 3, 4 and 5 on commit 55ff8fe.
The cell count is the ``logic_cells`` figure of ``signoff run --only size``
on each netlist, which leaves out buffers and ties.

.. list-table::
   :header-rows: 1

   * - LANES
     - logic_cells
     - synth_cells
     - registers
   * - 3
     - 55,438
     - 58,969
     - 8,176
   * - 4
     - 59,028
     - 62,811
     - 8,412
   * - 5
     - 63,152
     - 67,199
     - 8,816

Every value is far above the 32,000-instance estimate, so the rule of the
plan (the value nearest 32,000) gives ``LANES`` = 3. The size was corrected
in the specification (section 3.3) rather than by cutting function. A lane
costs about 3,600 cells, against 1,800 planned, and the channelizer about
25,500 cells (filter 14,241, transform 11,017 at ``LANES`` = 4), against
11,000 planned: each 10 x 16 multiplier maps to about 1,000 cells with the
kit's cells, which have no full adder, and the transform keeps full
precision through three butterfly stages.

With three lanes the search takes 34,156 cycles instead of 24,972, so the
40,000-cycle dwell is promised up to ``D`` = 128 instead of 640 (the
workload run at ``LANES`` = 4 and ``D`` = 640 measured 38,860 cycles on
commit 55ff8fe, 8 cycles under the formula of the specification).

The largest units at ``LANES`` = 4, from the flow's synthesis report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - caf_pfb
     - 14,241
   * - caf_lane (each)
     - 3,210
   * - caf_fft8
     - 11,017
   * - caf_cfar
     - 4,203
   * - caf_window_rf
     - 3,896
   * - caf_regs
     - 2,974
   * - caf_stream_buffer (two)
     - 2,659
   * - caf_ring_writer
     - 2,430
