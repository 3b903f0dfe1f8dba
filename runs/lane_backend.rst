Lane back end
=============

The lane ``stm_lane`` is taken from its synthesized netlist through placement, scan stitching,
clock tree, routing, extraction, a timing ECO, the final database, its hand-off views and GDS with
``make views-lane``. Timing is in functional mode, with both the slow (1.08 V, 125 C) and the fast
corner loaded from the clock tree on. The stages are in ``flow/pnr.mk``, ``flow/dft.mk`` and
``flow/backend.mk``, one script per stage, each writing its database. Runs 1 and 2 below found the
floorplan; run 3 is the current flow, from commit d22858e, at 6 threads.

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

Run 2: routing and final timing
------------------------------

Run 2 was routed with global route, repair of slew, load, setup and hold on global-route
parasitics, antenna repair with diodes, 20 iterations of detailed routing and plain fill, on a lane
whose chains were not stitched. With parasitics extracted by the kit's rules it missed setup by
51 ps and hold by 190 ps, its skew grew from 0.37 ns at the tree to 0.90 ns, and detailed routing
left 20 markers, all within 1 um of the pin edge of bank 3.

Run 3: bank edges, the tree by region and the ECO
-------------------------------------------------

**Shorts at bank 3.** Bank 3's pin edge stood 1.0 um above a row boundary, whose Metal1 rail takes a
TopMetal1 via stack every 50.4 um, and the 20 markers were shorts between those stacks' Metal2 and
the bank's pin wires (their x positions step by exactly the 50.4 um stripe pitch). Bank 1 stands
1.6 um above its rail and was clean. A back gap of 8.14 um instead of 7.56 um puts bank 3 on the rows
as bank 1 sits, and detailed routing now ends with no marker.

**Rows at the bank edges.** The first full sign-off of this lane found 518 M1.b and 258 M1.e markers
along bank 2's lower edge, where the row below ended exactly on the bank and its rail ran 0.22 um
into it, and two NW.b1 markers where a row's N-well came within 1.0 um of a bank's corner. Rows
within 2.2 um of a bank's upper or lower edge are now cut beside the bank. The lost rows are the
free rows next to the pins, so the capture registers keep their places.

**Clock tree.** The stock builder put every clock gate and bank on one macro tree, clustered four
to a buffer over a 1,569 um diameter, and hung the pixel gate's 600 registers on five further
levels. Its nets crossed the bank column, which has no vertical track, so the routed wires detoured
round it and read 0.14 ns slower a stage than the builder's estimate. ``flow/lane/cts.tcl`` now
builds the tree itself: every net stays inside one channel or the east rows, each channel gets a tap
at its mouth, clusters hold at most 8 loads, and the branches are padded with sg13g2_buf_2 delay
cells over five passes against global-route parasitics. The stage runs global routing six times,
which adds about three minutes.

**Repair margins.** Nets that feed both channels, such as a write-data bit to all four banks'
registers, run 1.5 mm round the column. Global routing read their load up to 45% below the
extracted figure, so repair left 26 capacitance and 31 slew violators for sign-off to find. Repair
at global route and in the ECO now works with 40% slew and capacitance margins.

**Ties.** Shared eight to a cell, the banks' mask pins (``A_BM``, ``A_BIST_BM``) saw 0.51 ns of slew
against their 0.38 ns limit. Ties are now shared four to a cell, by location.

**ECO.** ``flow/eco.tcl`` reads the routed database with its extracted parasitics, repairs slew, load,
setup and hold on them, legalizes only new and resized cells, and routes again. A detailed route
over the old wires stopped on pins of untouched cells that had lost their access points
(DRT-1231), first with only the changed nets unrouted and again with the clock nets kept, so every
wire is routed afresh along the updated guides. After that route, antennas are checked and repaired
in up to three rounds of one diode a violation. With five iterations a round, 22 diodes landed on
one net and broke its slew limit.

::

    7_eco_before slow: setup WNS 0.332 ns, TNS 0.000 ns; hold WNS 0.022 ns, TNS 0.000 ns
    7_eco_before slew, capacitance and fanout violators: 0, 1, 14
    Inserted 56 buffers in 75 nets.  Inserted 74 hold buffers.
    Detailed routing left 0 markers
    Antenna round 1
    [INFO ANT-0002] Found 0 net violations.
    8_final slow: setup WNS 0.444 ns, TNS 0.000 ns; hold WNS 0.076 ns, TNS 0.000 ns
    8_final fast: setup WNS 4.180 ns, TNS 0.000 ns; hold WNS 0.049 ns, TNS 0.000 ns
    8_final slow: skew over flops and banks 0.273 ns

The fanout violators of the flow's own report are antenna diodes, which sign-off does not count as
loads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Setup WNS slow (ns)
     - Hold WNS slow, fast (ns)
     - Slew, capacitance violators
     - Markers
     - Insertion slow, min to max (ns)
     - Skew slow, fast (ns)
   * - 2, extracted
     - -0.051
     - -0.190, -0.185
     - 21, 13
     - 20
     - 1.786 to 2.687
     - 0.901, 0.475
   * - 3, clock tree, placement parasitics
     - +0.685
     - +0.085, +0.051
     -
     -
     - 1.718 to 2.028
     - 0.311, 0.231
   * - 3, routed and extracted, before the ECO
     - +0.332
     - +0.022, +0.036
     - 0, 1
     - 0
     -
     -
   * - 3, final, extracted
     - +0.444
     - +0.076, +0.049
     - 2, 0
     - 0
     - 1.729 to 2.002
     - 0.273, 0.166

In run 3 the tree holds 2,019 cells, 933 of them delay cells, and 535 hold buffers were added at the
tree, 67 at global route and 74 in the ECO. The cell area including the SRAMs is 801,236 um2, 56% of
the core, against the 52% at which the floorplan is sized (cells and SRAMs at placement: 52.3%).
Detailed routing took 8 minutes and the ECO's route 9.5 minutes.

Hand-off views
--------------

``make views-lane`` writes the lane's LEF and its Liberty at the slow, typical and fast corners into
``build/stm_lane/handoff``, each from the routed lane with its extracted parasitics in a session
with that corner alone, with the clock port's driver and source latency left out. The netlist
``8_final.v``, the parasitics ``8_final.spef`` and the GDS ``6_final.gds`` sit beside them, and the
constraints are ``constraints/stm_lane.sdc`` and ``stm_lane_shift.sdc``.

Rebuild from the frozen RTL
---------------------------

``make signoff`` from a clean checkout synthesized the lane from the frozen RTL (commit d22858e),
whose netlist has slightly less cell area than the one the first layout was made from. The
floorplan sizes the core from the cell area, so the rebuilt lane is 1,480.32 x 994.14 um
(core 1,460.16 x 971.46 um) against 1,480.80 x 997.92 um before. Its layout is new, and so are its
hand-off views.

The first rebuild (clean run 1, commit ee3d46b) routed clean and met timing, but sign-off's
electrical check failed on three pins at 311 to 312 fF against the 300 fF limit: a ``sg13g2_buf_1``
and two capture registers beside the banks. Global routing had left these nets below the 180 fF at
which a 40% margin starts repair, so they read about twice their estimate once extracted, and the
ECO upsized only buffers. Two changes went into the second rebuild (clean run 2, commit 0761548):
load is repaired at global route with a 60% margin, and the ECO gives a violating strength-1 gate
or flop its strength-2 twin. Upsizing every driver over 240 fF as well was tried on a copy of the
first rebuild and left setup at -0.172 ns and hold at -0.022 ns after the ECO's reroute, so it was
dropped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean run 1
     - Clean run 2
   * - global route, repaired: setup slow, hold fast (ns)
     - +0.094, +0.022
     - +0.095, +0.021
   * - extracted, before the ECO: setup slow, hold fast (ns)
     - -0.678, +0.003
     - -0.621, -0.011
   * - extracted, before the ECO: capacitance violators
     - 2
     - 0
   * - final, extracted: setup slow, hold fast (ns)
     - +0.101, +0.018
     - +0.051, +0.034
   * - final: capacitance violators (flow), sign-off electrical
     - 3, FAIL
     - 0, see the sign-off record
   * - final skew over flops and banks, slow and fast (ns)
     - 0.312, 0.127
     - 0.248, 0.106

::

    8_final slow: setup WNS 0.051 ns, TNS 0.000 ns; hold WNS 0.129 ns, TNS 0.000 ns
    8_final fast: setup WNS 3.814 ns, TNS 0.000 ns; hold WNS 0.034 ns, TNS 0.000 ns
    8_final slew, capacitance and fanout violators: 0, 0, 21
    8_final slow flops: 3422 pins, insertion min 1.748 mean 1.867 max 1.996 ns
    8_final fast flops: 3422 pins, insertion min 0.727 mean 0.773 max 0.833 ns

Open items
----------

- Two slew violators remain in the flow's report of the final lane. Sign-off's own figures are in
  the sign-off record.
- The extracted parasitics come from one rules file, read at both corners. Sign-off extracts its
  own at maximum and minimum RC.
- The cell area is 56% of the core after the tree and repairs.
- The ECO buffers input ports that reach logic directly. The two such ports, the first scan
  inputs, lose their buffer at stitching, where the chain is joined to a port that synthesis left
  unbuffered, and that is where the buffer belongs. The stitch step was not changed in this run,
  since it would need the whole back end to be run again.
