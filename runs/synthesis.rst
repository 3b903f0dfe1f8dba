First synthesis
===============

Both levels were synthesized at GROUP_SIZE 8 with ``make synth-lane synth-top``. Yosys reads the RTL with ``read_slang``, flattens each level, maps flops and logic to the kit's slow Liberty (1.08 V, 125 C) and targets ABC at the core period of 8,680 ps. The top reads the lane for its ports alone, and the PLL and the SRAMs are black boxes from their Liberty. On one thread the lane took about 20 s and the top 11 s.

Counts
------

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

Every flop in the kit has a reset pin, so each register without a reset gets a flop with its reset tied high. Those ties make up most of the tie cells (3,370 of 3,939 in the lane), and the rest hold the SRAMs' BIST and mask pins.

ABC script
----------

The lane was mapped with ABC's area script (``strash; dch; map -B 0.9`` with buffering and sizing), which maps for delay, and with Yosys's default script at the same period. Slack is the worst setup slack of a path that does not start at an SRAM, from OpenSTA with the lane's functional constraints, ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Logic cells
     - Logic area (um2)
     - Worst slack (ns)
     - Worst path
   * - area (kept)
     - 22,280
     - 319,831
     - +2.80
     - ``cfg_offset[3]`` to ``u_search.edge_distance[11]``
   * - default
     - 14,023
     - 292,127
     - -1.28
     - ``issue_slot`` to ``left_flags[1]``

With the default script the ``issue_slot`` register reaches its loads through a chain of 20 buffers, and the divider keeps 2.90 ns of slack against 4.15 ns with the area script. The comparator array keeps 4.15 ns against 4.69 ns. The area script is the flow's setting, since the wires of a 1,470 x 980 um lane will take much of that margin. It costs 59% more cells and 9% more logic area. With the default script the lane would hold 14,023 logic cells, and the total would come to about 72,800 with the same top.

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
