Top clock tree and routing
==========================

The top ``huangshan_stm`` was taken from its placed database through the clock tree and global
routing with ``make cts-top route-top``, in a build folder of its own (``TOP_DIR``, with copies of
the lane views in ``LANE_DIR`` and ``make -o`` on them and on ``5_place.odb``, so that neither
level was placed again), with the four lanes read
from the placed lane's abstract. The stages are in ``flow/topbackend.mk``, one script per stage in
``flow/top/``. The chains were not stitched: ``make stitch-top`` stops with ``pin
u_lane0/scan_out[0] is missing from the database``, because the placed lane's LEF has no
``scan_out`` pins, so the tree was built on ``5_place.odb`` (``TOP_CTS_INPUT``). That LEF was a copy taken before the tie sharing learned to leave ties that drive a port alone. The lane abstract of the current flow has all four ``scan_out`` pins, so the next run can build the tree on the stitched database.

Lane views with their tree
--------------------------

The placed lane's Liberty views time every port from ``clk`` with an ideal clock, so the top saw
the lane's registers 2 ns early and global routing reported hold misses of over 1 ns on the result
links. ``flow/top/lane_views.tcl`` writes run-time copies that add the lane's mean insertion from
its clock tree report (``LANE_TREE_REPORT``, 1.998 ns slow and 0.924 ns fast) to every clock arc.
The top's back-end stages read those copies. The same report gives the lane's spread, which the
reports below add to each lane's clock pin.

Clock tree
----------

The PLL's ``CLKOUT`` drives one root buffer just outside the halo above the pin, then
``u_core_clock_mux``. The trunk is 12 sg13g2_buf_16 at about 250 um, north along the west strip and
east along the middle of the spine to the point midway between the two lane columns' clock pins. From
there an H of four buffers each way ends at x of the west and east clock pins, and a buf_16 beside
each lane's pin drives it, so the four lanes see equal wire. The top's own sinks are split at that
midpoint into a west and an east half, each with a root at its sinks' centre fed from the end of
its arm, and ``clock_tree_synthesis -clk_nets`` builds their trees and those behind the 90 clock
gates and on the control clock (cluster 8, 60 um, 200 um between buffers). One tree from the
spine's centre reached the east end of the spine 0.9 ns after its nearest registers.

The H-tree's first level under each clock gate drives 16 branches. A copy of each such buffer
takes the loads beyond the eighth (22 copies), so no clock net is over the fanout limit of 8.
Pad buffers (sg13g2_buf_2) are then added one at a time ahead of the halves' roots and the lane
drivers until each group's mean arrival at the slow corner, a lane's being its pin plus its own
mean insertion, is within 40 ps of the latest. The SRAM clock pins are padded to 0.3 ns before
the registers' mean, since their write inputs need about 1 ns of hold at the slow corner. A first
version placed each pad at the SRAM's origin, up to 784 um from its clock pin, and global routing
then read 1.64 ns of hold at the pin.

::

    Balance registers round 9: target 4.879 ns, means west 4.860, east 4.852, u_lane0 4.874, ...
    Added 22 tree buffer copies for the fanout limit
    Added 37 pad buffers
    6_cts slow across both levels: insertion 4.261 to 5.207 ns, skew 0.946 ns
    6_cts fast across both levels: insertion 1.698 to 2.185 ns, skew 0.487 ns

Insertion after the tree, repair and detailed placement, from the PLL output, with placement
parasitics. Slow is the late arrival at 1.08 V and 125 C, fast the early one at 1.32 V and -40 C,
both with the 5% derates. A lane's registers are its pin plus the lane report's least and greatest.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - top registers (5,760), least, mean, greatest
     - 4.261, 4.880, 5.207
     - 1.698, 1.949, 2.185
   * - staging SRAM clock pins (4)
     - 4.607 to 4.620
     - 1.838 to 1.844
   * - lane clock pins (4)
     - 2.856 to 2.859
     - 1.174 to 1.176
   * - lane registers and banks
     - 4.671 to 5.044
     - 1.973 to 2.180
   * - across both levels
     - 4.261 to 5.207, skew 0.946
     - 1.698 to 2.185, skew 0.487

Against the limits of 5.1 ns and 0.7 ns, the slow corner misses by 0.11 ns of insertion and
0.25 ns of skew. The lanes' means sit within 5 ps of each other and of the top's mean, so the miss
is the spread of the top's own trees (0.95 ns), which the stock builder leaves between registers
near each root and those at the ends of the spine. The trunk to the lanes' pins takes 2.86 ns over
about 3,800 um, and the lane's own tree 1.8 to 2.2 ns, so the lanes' last registers come within
0.06 ns of the insertion limit whatever the top does.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
   * - placement, ideal clock
     - +0.39
     -
     - 0
   * - clock tree, repaired
     - +0.048
     - +0.049, +0.047
     -
   * - global route, before repair
     - -7.05
     - -0.055, -0.063
     - 0

Global routing ends with no overflow (14% of the derated resources, 3,082 mm in the first run).
Before repair, the worst paths are long wires, such as the feed data from the staging read pointer
to ``g_link[0].u_feed_slice.out_data[31]``, with 7.8 ns in one mux. In the first run, repair on
the routed wires brought setup to +0.007 ns, but its legalization then stopped:

::

    [INFO DPL-0034] Detailed placement failed on the following 14 instances:
    [INFO DPL-0035]  wire6919
    [ERROR DPL-0036] Detailed placement failed.

The ``wire`` buffers that ``repair_design`` puts along long routes land over a lane, an SRAM or a
channel blockage, where the placer finds no row within its search. A wider search
(``repair_displacement``) and a step that moves such cells to the nearest block edge
(``move_off_blocks`` in ``flow/top/route.tcl``) did not help, because ``repair_design`` now
legalizes its own buffers before returning, and five of them still fail there. The way out is to
keep the buffers off the blocks as they are made, for example by buffering the long links in the
netlist or by cutting the lanes' and SRAMs' area out of the repair's reach, and that is open.

Not run
-------

Repair at global route, antenna repair, detailed routing, fill, the final database, extraction,
the GDS and the routed picture were not reached, so ``7_1_global_route.odb`` and later databases
do not exist. Flat timing across both levels was not run: every lane figure rests on the placed lane's
abstract and on the lane's clock tree report, so all are estimates. The lanes' antenna diodes
(892, beside every lane input and every gate that a lane drives) are placed, but the stricter
antenna deck was not run. build/lane_be has no GDS yet.
