First synthesis
===============

Both levels were synthesized at GROUP_SIZE 8 with ``make synth-lane synth-top``. Yosys reads the RTL with ``read_slang``, flattens each level, maps flops and logic to the kit's slow Liberty (1.08 V, 125 C) and targets ABC at the core period of 8,680 ps. The top reads the lane for its ports alone, and the PLL and the SRAMs are black boxes from their Liberty. On one thread the lane took about 20 s and the top 11 s.

Counts of the first synthesis
-----------------------------

Logic cells are the cells without buffers, tie cells and macros. The synthesis area excludes the lanes, which the top counts as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Logic area (um2)
     - Buffers
     - Tie cells
     - Flops
     - Clock gates
     - Area with macros (um2)
   * - stm_lane
     - 28,300
     - 22,280
     - 319,831
     - 2,077
     - 3,939
     - 3,206
     - 43
     - 740,522
   * - huangshan_stm
     - 24,004
     - 16,693
     - 390,688
     - 1,275
     - 6,027
     - 5,947
     - 90
     - 1,102,828

The four lanes and the top hold 105,813 logic cells, 1.4 times the planned 75,000 placed cells, before the tree, repair and scan add theirs. The lane is 1.39 times its planned 16,000 cells and the top 1.52 times its 11,000. The limits on synthesized size (1.5 times 32,000 a lane and 22,000 at the top) are met.

That synthesis used ABC's area script and one tie cell for each tied pin. Both changed, as the next sections show.

ABC script
----------

The lane was first mapped with ABC's area script (``strash; dch; map -B 0.9`` with buffering and sizing), which maps for delay, and with Yosys's default script at the same period. Slack is the worst setup slack of a path that does not start at an SRAM, from OpenSTA with the lane's functional constraints, ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - ABC script
     - Logic cells
     - Logic area (um2)
     - Worst slack (ns)
     - Worst path
   * - first
     - area
     - 22,280
     - 319,831
     - +2.80
     - ``cfg_offset[3]`` to ``u_search.edge_distance[11]``
   * - first
     - default
     - 14,023
     - 292,127
     - -1.28
     - ``issue_slot`` to ``left_flags[1]``
   * - issue stage reworked
     - area
     - 21,774
     - 318,400
     - +2.81
     - bank read to ``capture[0]``
   * - issue stage reworked
     - default (kept)
     - 16,622
     - 298,000
     - +2.54
     - ``cfg_offset`` to ``u_search.edge_distance[10]``

With the first RTL the default script reached the ``issue_slot`` loads through a chain of 20 buffers. Once the issue stage read precomputed pair sums through a one-hot select, both scripts left over 2.5 ns, and the default script is the flow's setting for its 24% fewer logic cells. The lane then places with 0.08 ns to spare, and with 0.82 ns once its floorplan was reworked (run record Lane placement).

Tie cells
---------

Every flop in the kit has a reset pin, so synthesis ties the reset of each register without one to its own tie cell: 4,139 in the lane and 5,900 at the top. The floorplan stage shares them out, eight pins to a cell, the kit's fanout limit, in the order of the loads' names so that the bits of one register share a cell. That removed 3,620 cells in the lane and 5,272 at the top.

Counts after the change
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Logic cells
     - Placed cells
     - Plan
   * - stm_lane
     - 21,864
     - 16,622
     - 18,975
     - 16,000
   * - huangshan_stm
     - 20,400
     - 13,667
     - 16,686
     - 11,000

The placed counts include the SRAMs, the PLL and the port buffers, and the top's count holds each lane as one cell. The design places 92,582 cells, 23% above the planned 75,000 (top placement on the final lane, run record Top placement). The flops without a reset and the result FIFOs at the top make up most of the difference. GROUP_SIZE stays at 8, because at 6 the lanes resolve about 1,180 pixels per thousand cycles with write steals, below the specification's 1,300, and 7 would need groups that start on an odd pixel, which the feed and merge do not support. The compare array, the part that GROUP_SIZE scales, is about a quarter of the lane, so 7 would save about 3% of the design's cells.

Timing before placement
-----------------------

These figures have ideal clocks, no wires and the slow corner, so they only show that no path is out of reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack (ns)
   * - stm_lane
     - bank read to its capture register
     - +2.81
   * - huangshan_stm
     - staging read to its capture register
     - +1.48
   * - huangshan_stm
     - ``m_axis_tready`` into the merge
     - +1.89
   * - huangshan_stm
     - control domain
     - +7.27

Setup misses remain only on the reset nets, which synthesis leaves unbuffered. The core reset of the top drives 559 loads from one gate and reads 29 ns. Hold misses of up to 0.82 ns are at SRAM inputs. Placement and repair are expected to remove both.

An early sign-off run (``signoff run --early``) on each netlist passed its lock, sdc, constrained and exceptions checks in both modes. The lane's passes only with port budgets in its sign-off configuration, which its locked limits leave to the project.

Not run
-------

Nothing was placed, so no figure here includes wires, the clock tree or scan. The lane was not checked against the top's views, and the equivalence of the netlists with the RTL was not run.
