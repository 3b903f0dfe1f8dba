Top placement
=============

The top ``huangshan_stm`` was taken from its synthesized netlist through floorplan, scan
replacement, power grid, global placement, repair and detailed placement, with the four lanes as
hardened blocks read from the placed lane's abstract (LEF and one Liberty view per corner). Timing
is the slow corner in functional mode with ideal clocks. It covers the top's own paths only, since
the lane views hold only the lanes' port timing, and every figure that rests on them is an
estimate.

.. image:: huangshan_stm_place.png
   :width: 700

Outline
-------

The height is two lanes and the spine. The spine holds two rows of staging SRAMs (191.34 um each),
a logic band of 150 um between their pin edges and a channel of 10.08 um between each SRAM's back
and its lane, which is 552.68 um, rounded up to whole rows. The width follows from the 3:2 ratio,
and what the two lanes and their 40 um channel leave is split between the west and east strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 3,940.80 x 2,627.10 um
   * - lane, from its abstract
     - 1,506.72 x 1,013.04 um
   * - spine
     - 555.66 um
   * - west and east strips
     - 423.36 and 423.68 um
   * - channel between lanes 0 and 1, and 2 and 3
     - 39.84 um
   * - channel between a lane and its staging SRAM
     - 10.08 to 10.26 um
   * - PLL
     - (45.12, 47.88), halo of 25 um inside the core
   * - placed standard cells of the top
     - 21,955

Lanes 0 and 1 are mirrored about the x axis above the spine and lanes 2 and 3 stand below it, so
that all lane ports face the spine. Each staging SRAM stands in front of the west half of its lane,
the upper ones in R0 and the lower ones mirrored, so that both rows' pins face the logic band. The
registers loaded by a staging SRAM's read data are placed beside its pins before global placement,
as in the lane. The camera ports are on the north edge around the channel between lanes 0 and 1,
with ``clk_core_out`` between the two cameras, the result stream is on the east edge at the
spine, the scan ports are on the west edge at the spine, and the register port, clocks and resets
are on the south edge east of the PLL halo, with ``ref_clk`` under the PLL's ``REF`` pin.

Power grid
----------

The grid is a ring on TopMetal1 and TopMetal2, whose ring shapes are the top's supply pins, with
TopMetal1 and TopMetal2 straps of 4 um at a 75.6 um pitch and Metal1 rails. Metal5 straps cross
the staging SRAMs' Metal4 supply pins, and the TopMetal2 straps join the lanes' TopMetal1 pins.
Every TopMetal2 line is 4 um wide, so the 5 um spacing rule for wider lines does not apply. The
rows in the PLL halo are removed and TopMetal1 and TopMetal2 are blocked over it, so no digital
grid reaches the PLL. ``avdd`` and ``avss`` are pins of the layout on the south edge, each joined
to the PLL's pin by a Metal4 wire of 10 um width and 57.88 um length on its own net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Utilization
     - Overflow
     - Time
   * - global placement
     - +0.36 ns
     - 0.00 ns
     - 72%
     -
     - 92 s
   * - repair and detailed placement
     - +0.39 ns
     - 0.00 ns
     - 72%
     - 0
     - 101 s

Utilization counts the lanes and SRAMs as blocks. The worst path is in the row sequencer, from
``left_name[6]`` to ``u_sequencer.right_queue_paired[5]``. The floorplan check passes on the
placed database, with no cell in the PLL halo.

Placement on the final lane
---------------------------

The lane's floorplan was later reworked (run record Lane placement, run 6), which shrank it to 1,480.80 x 997.92 um, and the top was placed again on that lane's abstract with ``make place-top``. The die became 3,895.20 x 2,596.86 um, with the same spine of 555.66 um and strips of 426.72 and 426.56 um, and the floorplan check still passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Placed cells
     - Overflow
   * - global placement
     - -0.20 ns
     - -1.02 ns
     -
     -
   * - repair and detailed placement
     - +0.07 ns
     - 0.00 ns
     - 16,686
     - 0

These figures are from the netlist in which the top no longer carries bit 30 of the lanes' results, which a lane ties low and whose slice registers were unconstrained once the lane's timing view existed. The worst path runs in the row sequencer, from ``u_sequencer.right_head[0]`` to ``u_sequencer.feed_length[9]``. The placed count includes the four lanes, the four staging SRAMs and the PLL as one cell each. With four lanes of 18,975 cells the design places 92,582 cells.

Not run
-------

Flat timing across the levels, the clock tree, hold repair, routing and the analog supply's drop
were not run at this stage. The scan chains are stitched after placement (run record Scan chains).
