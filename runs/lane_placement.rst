Lane placement
==============

The lane ``stm_lane`` was taken from its synthesized netlist through floorplan, scan
replacement, power grid, global placement, repair and detailed placement, at 8 threads. Timing is
the slow corner in functional mode with ideal clocks and placement parasitics, from the platform's
wire figures. The lane meets the core clock at placement with 0.30 ns to spare.

.. image:: stm_lane_place.png
   :width: 600

Outline
-------

The outline is derived from the synthesized area at 52% utilization, counted as cells without fill
and decap plus the four SRAMs, over the core. Flops are counted at the size of their scan twins,
and the cell area is grown by 2% for the port buffers and repairs that placement adds.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - netlist cells, with SRAMs
     - 21,864
   * - cells with scan flops
     - 385,769 um2
   * - the four SRAMs
     - 372,722 um2
   * - core at 52%
     - 1,486.56 x 990.36 um
   * - die
     - 1,506.72 x 1,013.04 um
   * - placed cells, with SRAMs
     - 23,310
   * - placed utilization
     - 53% (776,695 um2)

The core is 3:2. Its height holds the bank column (four banks of 118.78 um, two channels of
60.48 um and a gap of 7.56 um between the pairs), centred so that the comparator logic east of the
column lies between the two channels.

Placement
---------

The banks stand flush with the west core edge. Banks 0 and 2 are mirrored, so that each pair's
pins face across its channel. A row along every pin edge is kept free for pin access, and each
register loaded straight from an ``A_DOUT`` pin is placed beside that pin before global placement,
in the three rows nearest it. The divider, grade and output registers are fenced into a band of
121 um along the east half of the north edge. The ports and the clock are spread at 2.88 um on
Metal4 over the east half of the north edge, from 60 um east of the middle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at global placement
     - WNS / TNS placed
     - Overflow
   * - 1
     - regions found by name, capture registers fenced to the channels
     - -4.13 ns
     - failed legalization
     -
   * - 2
     - capture registers placed beside their pins
     - -3.62 ns
     - failed legalization
     -
   * - 3
     - region boxes on whole rows, flag registers left at their pins
     - -1.35 ns
     - -0.02 / -0.04 ns
     - 5,777
   * - 4
     - comparator fence removed, outline resized
     - -0.40 ns
     - +0.30 / 0.00 ns
     - 3,033

Runs 1 to 3 used an earlier netlist of 28,300 cells, and run 4 the current one of 21,864 cells, so
only part of the gain in run 4 is the floorplan's.

Run 1 failed ``detailed_placement`` with DPL-0004 and DPL-0008. The region boxes started on partial
rows beside the banks, and the comparator's flag registers, which load ``A_DOUT`` directly, were
both fenced to the array and fixed at their pins. Run 2 showed the worst path from the left-pixel
slot select through the 20-bit comparison into ``hit``::

    compare_slot$_DFF_P_/Q   fanout 6, five buffers  3.25
    _43705_/Y (nor4_1)                              10.10
    hit[52]$_DFF_P_/D                               11.51   slack -3.52

Run 3's picture showed the comparator fence empty: the placer keeps every other cell out of a
region, so the comparator logic was pushed north and south of the bank column, and its wires
crossed the banks, where the global route overflowed (``Metal4 ... 3157``). Run 4 drops that
fence. The worst path is now the issue unit's operand select into ``nearer_amplitude``, with
0.30 ns of slack.

Stage times at 8 threads, run 4:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 19 s
   * - floorplan, scan, power grid
     - 3 s
   * - global placement
     - 85 s
   * - repair and detailed placement
     - 27 s
   * - global route estimate
     - 248 s

The flow through global placement, which CI runs, takes under two minutes after synthesis.

Later runs
----------

Two more changes followed. Synthesis moved to ABC's default script and the floorplan shares tie cells eight pins to a cell (run record Synthesis), which took the netlist to 21,864 cells and the placed lane to 19,709 (run 5). The congestion of that run, 6,294 over the bank column, was then traced and fixed in the floorplan, as the run record Lane back end describes (run 6). The table gives the figures of both, from ``make place-lane``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS placed
     - Overflow
     - Placed cells
     - Utilization
   * - 5
     - default ABC script, shared tie cells
     - +0.08 / 0.00 ns
     - 6,294
     - 19,709
     - 53%
   * - 6
     - no rows in the dead strips, 113.4 um channels kept free of other logic, write registers at their pins
     - +0.82 / 0.00 ns
     - 0
     - 18,975
     - 52.1%

Run 6 is the lane that the top is placed on. Its die is 1,480.80 x 997.92 um.

Open items
----------

Scan chains are stitched and the clock tree, routing and GDS exist (run records Scan chains and Lane back end), but the routed lane is not clean. The figures above are from placement parasitics only.

Floorplan check
---------------

``make check-floorplan-lane`` passes on the globally placed lane (utilization 52.8%, 3,422 scan
flops and no plain flop). To see it fail, a copy of that database was written with bank 1 set to
MX, and the check was pointed at the copy with ``CHECK_DB``::

    FAIL bank 1 is MX, not R0
    check_floorplan: FAIL (1)

It exited with status 1.
