Own checks
==========

Five scripts cover targets that ``signoff`` does not measure. Each has a make target in
``flow/checks.mk`` and reads the latest database of its level unless you name one
(``PLL_DB``, ``TOPMETAL2_LAYOUT``, ``HOLD_DBS``, ``LATENCY_LIMIT``, ``LAYOUT``). ``make check-own``
runs the first four, and ``make signoff`` runs ``check-antenna`` too. The table gives the results of
clean run 2 (run record Top back end, section Rebuild on the routed lane), on the final databases
and GDS of both levels, and the section Final databases gives their figures. The sections between
them record the first runs, on placed databases.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Target
     - Reads
     - Result now
     - Seen to fail on
   * - ``check-pll``
     - the top database and the kit's technology LEF
     - PASS on the final top, no routed shape over the PLL
     - a cell moved into the halo, a Metal5 signal wire over the PLL, a VDD strap 5 um from the
       PLL, the ``avdd`` and ``avss`` wires removed, ``avdd`` narrowed to 2 um, ``avdd`` routed
       through two single-cut Via4, a VDD Metal4 wire across both analog wires, and the Metal3
       obstructions of the block and the PLL removed
   * - ``check-topmetal2``
     - the top GDS, or a DEF written from the top database
     - PASS on the final GDS, no TopMetal2 line wider than 5 um
     - a GDS with two 10 um lines 4 um apart over 100 um, and a database copy with two 10 um
       straps 4 um apart over 300 um
   * - ``check-hold-buffers``
     - the latest lane and top databases
     - PASS, lane 2.08%, top 0.48% of the cell area
     - the limit set to 0.5% on a post-tree lane database (2.13% found)
   * - ``check-latency``
     - the RTL, simulated with Verilator
     - PASS, 14 cycles without contention, 17 with it
     - ``LATENCY_LIMIT=13`` (14 cycles), and a copy of the RTL with three more result slices per
       lane (17 cycles). One more slice gives 15 cycles and passes.
   * - ``check-antenna``
     - the top GDS, lanes included, with a stricter copy of the kit's antenna deck
     - FAIL, three nets over the ratio of 200 (201.0, 202.6 and 248.5)
     - a small GDS with a 1,000 um2 Metal1 plate on one gate (7 markers), and the top GDS of the
       first top sign-off run (8 markers on one net at a ratio of 201.9, limit 200)

The faulty databases were written by short OpenROAD sessions into ``build/checks/faults/`` from
copies of the placed top, and each run ended in ``check_pll: FAIL`` or
``check_topmetal2: FAIL`` with the fault named. A copy with ``ref_clk`` routed onto the PLL's
``REF`` pin still passes, so the PLL's own pin connections are allowed.

PLL
---

On the placed top no cell stands in the halo, and the nearest VDD or VSS shape lies 25.12 um from
the PLL outline. The database holds no signal wires yet, so the check reads the routing blockages
instead, and every routing layer from Metal1 to TopMetal2 is covered over the PLL. Each analog
supply is one Metal4 wire of 10 um on its own net, with no other pin and no contact with VDD or VSS.

::

    avdd: 0.5344 ohm from port to pin, 3.21 mV at 6 mA (limit 12 mV)
    avdd: Metal4 10.00 um wide over 51.88 um, 0.60 mA/um (limit 2.00)
    avss: 0.5344 ohm from port to pin, 3.21 mV at 6 mA (limit 12 mV)

The drop is counted from the middle of the port to the middle of the PLL pin. A cut layer's
DCCURRENTDENSITY is read as mA per cut (0.4 mA for Via4). The wire check on routed signal nets ran
only on the copies above.

TopMetal2
---------

Every TopMetal2 line of the top grid is 4 um wide, so the rule has nothing to judge. The narrowest
spacing of any two TopMetal2 lines side by side over 50 um is 5.00 um, between the VDD and VSS
straps of each pair, which run the whole width of the die. Widening those straps beyond 5 um would
leave them exactly at the limit. The
lanes and SRAMs draw no TopMetal2, so a DEF reading leaves their contents out. The final GDS will
include them.

Hold buffers
------------

Hold buffers are recognised by name: ``repair_timing -hold`` names each one ``hold`` and a number.
A database counts as post-tree when most cell clock pins are driven by a buffer or inverter.
Before that, the check fails, because a count of zero says nothing. A clock tree and repair run with
``flow/lane/cts.tcl`` on a copy of the placed lane (``build/checks/lane_cts``) gave 547
``sg13g2_dlygate4sd3_1`` hold buffers, 8,932 um\ :sup:`2` or 2.13% of 419,233 um\ :sup:`2` of cell
area, and the check passes there. This is an estimate for the lane only. No top database after
the clock tree exists.

Group latency
-------------

The bench brings the block up through the register port (control reset, STATUS.LOCK, core reset,
STATUS.READY) and sends one line on both cameras with ``m_axis_tready`` high. It records each
lane's last bank read of a group (``read_enable`` at ``block_low`` in ``u_search``) and the edge
that loads each beat into the output register, and matches the two through the group number. This
is the total latency. In ``u_result_merge`` it counts the pairs popped from each lane's queue, so it
knows the cycle a group's first pair reaches the head. Until that pair is loaded, each cycle in which
the merge loads an earlier group's beat, holds an earlier group's lane while that group's next pair
is still arriving, or finds the output register stalled is contention. The check judges the total
less the contention against 16 cycles.

.. list-table::
   :header-rows: 1

   * - Lane
     - Without contention
     - Total
     - Contention
   * - 0
     - 14
     - 16
     - 2
   * - 1
     - 14
     - 17
     - 3
   * - 2
     - 14
     - 17
     - 3
   * - 3
     - 14
     - 17
     - 3

Every group's first pair reaches the head of its queue 14 cycles after its last bank read, and no
output stall occurs with ``tready`` held high. The check reports ``group_latency_cycles 14`` and
``group_latency_contended_cycles 17``. If the cycles spent waiting for an earlier group's next pair
were not counted as contention, the worst would be 15 cycles.

The margin is two cycles, so one more result slice per lane (15 cycles) passes and three more
(17 cycles) fail. These copies are in ``build/checks/faults/rtl_extra_slice`` and
``build/checks/faults/rtl_three_slices``.

Final databases
---------------

On the final top no cell stands in the PLL's halo, the nearest grid shape lies 25.12 um from its
outline, and none of the 22,218 routed signal nets has a shape over it. Each analog supply drops
3.21 mV at 6 mA (limit 12 mV) at 0.60 mA/um. The narrowest spacing of TopMetal2 lines side by side
over 50 um is 5.00 um, and none is wider than 5 um. The lane has 545 hold buffers, 8,900 um2 or
2.08% of its 428,641 um2 of cells, and the top has 179, 2,923 um2 or 0.48% of 607,169 um2.

The antenna check reads the whole top GDS, with the lanes' and SRAMs' layouts, and took about
20 minutes on the first top's GDS. On that layout it found one net whose cumulative metal reached
201.9 times its two gates' area against the limit of 200, with no diode joining it below Metal4.

On the final top of clean run 2 it found three nets with no diode below the layer that breaks
the ratio, each at two gate fingers, and took 16.5 minutes:

.. list-table::
   :header-rows: 1

   * - Gates at (um)
     - Cumulative ratio
     - Cell there in the database
   * - 1951.3, 2564
     - 201.0
     - hold buffer ``hold7879`` on port ``cam_r_data[15]``
   * - 1924.9, 2526
     - 202.6
     - hold buffer ``hold7852`` on port ``cam_l_data[19]``
   * - 407.4, 779 in the lane
     - 248.5 (238.5 up to Metal3)
     - SRAM ``u_bank3.u_macro`` of ``stm_lane``

The first two are nets from a north-edge camera port to its first gate, which sign-off's own
antenna check passes. The report gives the third in the lane's own cell and coordinates, so it
stands in all four lanes, and the same marker stands in clean run 2's earlier layout. The section
Antenna nets traced follows each marker to its net. The stricter deck is not sign-off's, and its
misses stay open in the README.

The grid stage of the top also stops where a TopMetal1 stripe crosses a block's west or east
edge. It failed on the stock half-pitch offset (four crossings, by the lanes' and staging SRAMs'
west edge) and in clean run 1 on an offset fixed for the earlier floorplan, and passed once the
offset was chosen from the block edges.

Antenna nets traced
-------------------

The three markers of clean run 2 were traced from the report's gate polygons to the final
databases of both levels, with ``check_antennas -verbose`` on each net for OpenROAD's ratios.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Gate
     - Deck ratio
     - OpenROAD ratio
   * - ``cam_r_data[15]`` (top)
     - port, Metal4 pin at 2033.28, 2588.80 um
     - ``hold7879/A``, 0.109 um\ :sup:`2`
     - 201.0
     - 195.6
   * - ``cam_l_data[19]`` (top)
     - port, Metal4 pin at 1879.68, 2588.80 um
     - ``hold7852/A``, 0.109 um\ :sup:`2`
     - 202.6
     - 197.2
   * - ``net4229`` (lane)
     - ``place4229``, ``sg13g2_buf_4``
     - ``u_bank3.u_macro/A_ADDR[5]``, 0.201 um\ :sup:`2`, and ``place4228/A``
     - 248.5
     - 177.9

Both port nets run from a north-edge camera port to a ``sg13g2_dlygate4sd3_1`` hold buffer, which
hold repair at the top's global route put between the port and its input buffer. The buffers stand
in the channel between ``u_lane0`` and ``u_lane1``, and the ports lie above the lanes, so each net
comes down on Metal4 and crosses the strip above a lane on Metal3. ``cam_r_data[15]`` has 21 um of
Metal4 and 82 um of Metal3, and ``cam_l_data[19]`` 10 um of Metal4, 44 um of Metal3 and 52 um of
Metal2 down the channel. A port has no diffusion in the top's layout, so no diode joins either net
on any layer. The deck counts the buffer's own Metal1 pin (3.9) and the port's Metal4 pin (1.5), and
``check_antennas`` counts neither. Its 195.6 and 197.2 pass, so the ECO's antenna rounds after
detailed routing, which run only on its violations, left both nets. The wires are the same in the
ECO's, the fix stage's and the final database, and ``repair_antennas -ratio_margin 30`` on a copy of
the final top found no violation (``GRT-0012``), since the margin does not widen what counts as a
violation on detailed routes.

The third marker lies in the lane, at the lane's coordinates, on the gate of an address flop in the
row register of bank 3's SRAM. Its net runs from a placement buffer east of the bank up through
Metal5, then 370 um west on Metal3 along the bank's south edge, and on Metal2 to ``A_ADDR[5]`` and
to a second buffer. The driver joins the gates only through Metal5. The deck's ratio holds 92.5 on
Metal2, of which 69.7 (and 0.9 on Metal1) is the SRAM's own wiring from the pin to the flop. The
SRAM's abstract states it (13.93 um\ :sup:`2` on Metal2 for this pin, an area ratio of 70.2), but
``check_antennas`` counts only the lane's 22.8, so it reads 177.9 and the lane's repair and sign-off
pass the net. The SRAMs' inputs carry up to 70.2 of their own on the address pins, 15 to 22 on the
controls and 9.8 on the data pins, at both levels. The deck on the lane's own GDS of clean run 2
finds the same net at 248.5 and nothing else, in 4.8 minutes at 4 threads.

None of the three nets crosses a lane's edge. The lanes' inputs are protected today by a diode
beside each lane input and beside each top gate that a lane drives, placed in the top's routing
stage (908 in clean run 2). Inside the lane, and on the top's ports and staging SRAMs, only
``repair_antennas`` and ``check_antennas`` protect the gates, and they count neither a pin's nor
an SRAM's own metal.

Supply points on the ring
-------------------------

Sign-off's IR check feeds each supply net at the points given in ``power.sources`` of
``signoff/huangshan_stm.toml``, and those points are written by hand. ``make check-floorplan-top``
therefore also runs ``scripts/check_supply_points.tcl``, which reads the points from the
configuration (``SUPPLY_CONFIG``) and the ring wires of every supply net from the final top database,
or from the placed one before it exists (``SUPPLY_DB``). A point passes when it lies on a ring wire
of its own net on its own layer. The check fails on a point off the ring, on another layer or on
another net, on a ring with no point, on a missing database and on any line of the power block it
cannot read. The floorplan check keeps reading the placed database.

On the final top of clean run 2 with the committed configuration, all 28 points lie on the centre
line of their ring wires:

::

    make -o <top>/5_place.odb TOP_DIR=<top> check-floorplan-top
    check_supply_points: PASS, 28 points on their ring wires

A copy of the configuration with the second VDD point of the south edge moved 20 um north, to
y 29.68 um, fails:

::

    make -o <top>/5_place.odb TOP_DIR=<top> SUPPLY_CONFIG=<copy> check-floorplan-top
    VDD  TopMetal2   1457.85     29.68  FAIL  18.00 um outside the south ring wire, 20.00 um off its centre line
    check_supply_points: FAIL (1)

Copies with a VDD point named on TopMetal2 over the TopMetal1 ring, a VSS point on the VDD ring, a
point with a missing comma, a list with no closing bracket, and a missing database each failed
once with that fault named. In both runs ``<top>`` is the top's build folder of clean run 2, and
``make -o`` holds its placed database old, so that nothing was rebuilt. The floorplan check passed
in both.

Antenna nets on the closure build
---------------------------------

The closure build places a diode beside each SRAM input and each gate on a top input port's net
where the net spans more than 60 um, in the ECO of each level. ``make check-antenna`` on that
build's top GDS, with the lanes merged, no longer finds any of the three nets above, the lanes'
bank address net among them. It fails on two other gates of the top:

::

    check_antenna: Ant.b_Metal3: 2 markers
    check_antenna: Ant.b_Metal4: 2 markers
    check_antenna: Ant.b_Metal5: 2 markers
    check_antenna: Ant.b_TopMetal1: 2 markers
    check_antenna: Ant.b_TopMetal2: 2 markers
    ANTENNA FAIL: 10 markers in build/checks/antenna/antenna.lyrdb

Both markers lie at x = 1925.4 um, at y = 2563.4 and 2565.4 um, 24 um inside the north edge. The
only cell there besides fill is ``hold8293`` (``sg13g2_dlygate4sd3_1``), whose input is the port net
``cam_r_data[14]``, so both markers are on the gate of a hold buffer at a camera port, as two of the
three nets of clean run 2 were. Its net spans less than the 60 um above which the ECO places a
diode, while the hold buffer's small gate reaches the ratio of 200 with about 100 um of wire. The
net's routed length was not measured.

