Lane back end
=============

The lane ``stm_lane`` was taken from its synthesized netlist through placement, clock tree,
routing and GDS at 8 threads, with ``make place-lane cts-lane route-lane final-lane gds-lane``.
Timing is in functional mode, with both the slow (1.08 V, 125 C) and the fast corner loaded from
the clock tree on. The clock tree, route, final and GDS stages are in ``flow/backend.mk``, one
script per stage in ``flow/lane/``, each writing its database.

Congestion
----------

The first global route overflowed by 6,294 (Metal2 1,628, Metal3 553, Metal4 3,830, Metal5 283)
with 3,348 mm of wire. Binned by place, almost all of the overflow was vertical, over the bank
bodies, in global-routing cells of zero capacity: the banks' Metal2 pin obstructions and Metal4
supply pins leave the router no vertical track across them. The horizontal overflow sat over the
east end of the column, at the channel mouths. Two sorts of net crossed the banks:

- the comparator and feed logic that the placer spread over the 186 um strips north and south of
  the bank column, whose nets ran across the banks to the channels and to the logic east of them,
  for example ``capture[203]`` over bank 0;
- nets of the channels themselves. The placer filled the channels with comparator gates and
  buffers, so that 480 nets left each channel, while its east end holds about 220 horizontal
  tracks. Routes such as ``capture[16]`` then went down through bank 0 to run east in the empty
  strip below it.

The write-data registers added 128 wires a channel, since they stood away from the ``A_DIN`` pins.
Tie cells were shared by register name, and some tie nets joined ``RESET_B`` pins 700 um apart.

The fixes, all in the floorplan and placement scripts:

- the strips north and south of the column have no rows, so nothing is placed there;
- the channels are 113.4 um high (30 rows), which the strips pay for, and a blockage of 10%
  density keeps other logic out of them during global placement. The limit is lifted afterwards,
  because the detailed placer takes it as a hard blockage, and ties and clock buffers must still
  be placed beside the registers;
- each register that drives an ``A_DIN`` pin is placed beside it, in the three rows after the
  capture rows, so that each channel takes the 32-bit write bus instead of 128 wires;
- after global placement the tie cells are shared again, by location, among groups of eight
  neighbouring pins;
- the Metal5 straps over the banks are at a 36 um pitch instead of 12 um. Both supply bands of
  both orientations still get VDD and VSS straps;
- placement density is 0.65 without padding, since the free area is smaller.

The result band fence was dropped. With the channel blockages the placer counted every blockage
against the region's area and failed (GPL-0305, target density -0.20). The divider, grade and
output registers stay in the northeast by their ports (picture below).

::

    [INFO GRT-0096] Final congestion report:
    Metal2           90673         41884           46.19%             0 /  0 /  0
    Metal3          169867         78567           46.25%             0 /  0 /  0
    Metal4          222350         50942           22.91%             0 /  0 /  0
    Metal5          281288         46283           16.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2023992 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Cell area (um2)
   * - as given
     - placement
     - +0.08
     - 0
     -
     - 6,294
     -
     - 751,206 (53%)
   * - 1: no rows in the strips, write registers at their pins, ties by location, 75.6 um channels
     - placement
     - +0.16
     - 0
     -
     - 6,272
     -
     - 743,108 (52%)
   * - 2: 113.4 um channels kept free of other logic
     - placement
     - +0.82
     - 0
     -
     - 0
     -
     - 741,474 (52%)
   * - 2
     - clock tree
     - +0.46 slow
     - 0
     - +0.05 fast
     -
     -
     - 791,908 (56%)
   * - 2
     - global route, after repair
     - +0.003 slow
     - 0
     - +0.021 fast
     - 0
     -
     -

Run 1 cut the wire length from 3,348 mm to 2,592 mm but left the overflow, which pointed to the
channels. The cell area counts the SRAMs, as ``report_design_area`` does.

Routing and final timing
------------------------

Run 2 was routed with ``make route-lane final-lane gds-lane``: global route with the layer
adjustments, repair of slew, load, setup and hold on global-route parasitics, antenna repair with
diodes, detailed routing stopped after 20 iterations, and plain fill. The final timing uses
parasitics extracted with the kit's rules, read at both corners.

::

    Detailed routing left 20 markers
    8_final slow: setup WNS -0.051 ns, TNS -0.051 ns; hold WNS -0.190 ns, TNS -0.608 ns
    8_final fast: setup WNS 3.871 ns, TNS 0.000 ns; hold WNS -0.185 ns, TNS -11.633 ns
    8_final slew, capacitance and fanout violators: 21, 13, 13
    8_final slow: skew over flops and banks 0.901 ns

The 20 markers are Metal2 shorts and spacing (11 shorts, 7 Metal2 and 2 Metal3 spacing), every one of
them within 1 um of the pin edge of bank 3 (y 733 to 734.5 um), spread along its length. An earlier route of the same placement ran 46 iterations
and stayed between 14 and 34 markers, so the limit of 20 iterations costs little. The GDS is
streamed from ``8_final.def`` with the kit's cell and SRAM layouts (``6_final.gds``, 190 cells).

Clock tree
----------

The tree is built from ``clk`` with sg13g2_buf_16 at the root, sg13g2_buf_2, 4 and 8 below, and
leaf clusters of at most 8 sinks. The builder left no buffer at the branch points of two small
gated nets, so their roots drove 16 buffers (``clkbuf_0_u_array.array_clk``, and one branch of
``u_feed.compare_clk``). Each such net gets one more level of sg13g2_buf_8, 8 loads to a buffer,
and no clock net is now over the fanout limit. After the tree, ``::clock_tree_built`` is set and
the SDC is read again, so that the port budgets count from the built tree. Setup and hold are
then repaired with both corners loaded and a hold margin of 50 ps. Hold repair added 678 buffers
(11,071 um2, 2.6% of the cell area); the tree has 1,434 cells (36,212 um2).

Insertion delay from the ``clk`` pin, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops, min / mean / max (ns)
     - Bank ``A_CLK``, min / mean / max (ns)
     - Skew (ns)
   * - slow
     - 1.815 / 1.998 / 2.185
     - 2.016 / 2.048 / 2.081
     - 0.370
   * - fast
     - 0.799 / 0.924 / 1.004
     - 0.946 / 0.977 / 1.001
     - 0.205

Open items
----------

- 20 router markers, all on the pin edge of bank 3; why only that bank was not worked out.
- With extracted parasitics, setup misses by 51 ps at the slow corner and hold by 190 ps (slow)
  and 185 ps (fast, TNS -11.6 ns), and the skew grows from 0.37 ns at the tree to 0.90 ns. The
  clock tree and hold repair were judged on placement parasitics only.
- 21 slew, 13 capacitance and 13 fanout violations remain on the final parasitics (four SRAM
  inputs on ties and address nets were already over their 0.38 ns limit at global route).
- The clock tree and hold buffers raise the cell area to 56% of the core, against the 52% for
  which the floorplan is sized.
- The Metal5 bank straps were thinned without a static drop analysis.
- ``signoff run --only placement,macros,grid,routing,antenna`` was not run on this database, nor
  DRC or LVS on the GDS.
