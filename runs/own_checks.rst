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
   * - 407.4, 779
     - 248.5 (238.5 up to Metal3)
     - only a ``sg13g2_fill_8``

The first two are nets from a north-edge camera port to its first gate, which sign-off's own
antenna check passes. The third lies where the database holds no gate, only a fill cell, and was
not traced to a net; the same marker stands in clean run 2's earlier layout. The stricter deck
is not sign-off's, and its misses stay open in the README.

The grid stage of the top also stops where a TopMetal1 stripe crosses a block's west or east
edge. It failed on the stock half-pitch offset (four crossings, by the lanes' and staging SRAMs'
west edge) and in clean run 1 on an offset fixed for the earlier floorplan, and passed once the
offset was chosen from the block edges.
