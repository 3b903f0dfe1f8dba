Top sign-off
============

``signoff run signoff/huangshan_stm.toml -j 8 --record`` was run on the top's final database, GDS
and netlist from ``make views-top`` at commit 8ddc772, with the lane's hand-off views, GDS and
sign-off report of commit c454fab. It was the top's first whole run, and it failed.

::

    FAIL  structure    3 of 6 items passed, 23 s
    FAIL  crossings    1 of 2 items passed, 98 s
    PASS  bench        16 of 16 items passed, 221 s
    FAIL  electrical   12 of 19 items passed, 231 s
    FAIL  slack        38 of 42 items passed, 234 s
    PASS  gatesim      22 of 22 items passed, 394 s
    FAIL  clocks       10 of 13 items passed, 424 s
    PASS  power        5 of 5 items passed, 562 s
    PASS  routing      6 of 6 items passed, 570 s
    FAIL  macros       14 of 15 items passed, 579 s
    FAIL  equiv        5 of 6 items passed, 592 s
    FAIL  rtl          4 of 6 items passed, 693 s
    PASS  ir           4 of 4 items passed, 742 s
    FAIL  lvs          10 of 11 items passed, 843 s

Fixed in the configuration
--------------------------

Five of the failures were the configuration's, and runs of those checks alone passed after the
change (``--only structure,crossings``, ``--only macros`` and ``--only equiv,rtl``, each with an
out folder of its own, on the same layout):

- structure: the chains' eight lockup latches, the nine bits of ``reg_rdata`` that no register
  drives, and the sixteen bits of ``reg_wdata`` above bit 15 that no register takes are listed
  with their reasons;
- crossings: the synchronizers, the three resets, the configuration's held set and the scan
  path from the last lockup latch into lane 0 are listed with their schemes;
- macros: the lane's LEF is the placed lane's abstract, which the top's layout was made with;
- equiv and rtl: the stitched chains drive lane 0's scan inputs, which the RTL takes from the
  scan ports. A lane reads them only in shift, so they are held for the comparison.

Open
----

The remaining failures stand in signoff/pending with their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup, func, slow
     - -0.155 ns, one endpoint
     - a clock-gating check in the row sequencer, left after one round of repair on extracted
       wires
   * - slack, output hold, shift
     - -2.22 ns slow, -1.43 typical, -1.00 fast, at ``reg_rdata``
     - the control domain's tree reaches its registers about 3 ns before the core's, and in shift
       both run on the scan clock
   * - clocks, port skew, shift
     - 3.01 ns against 1.2 ns at the slow corner
     - the same control-domain registers at the register port
   * - electrical
     - slew 3.03 ns at antenna diodes (2.51 ns), 346 fF on the write-link slices' outputs (300 fF)
     - long top nets that the ECO's upsizing does not reach
   * - lvs, the lane's edge
     - 12 wires touch the lane's inner Metal2 and Metal4
     - the placed lane's abstract obstructs from 10.08 um inside the edge, the routed lane has
       metal from 1.78 um

Each has a fix in the flow: a second repair round on the extracted top, padding the control
domain's root to the core's insertion, upsizing or splitting the drivers of the long top nets,
and floorplanning the top on the routed lane's abstract. None was run in this pass.

The run ended in SIGNOFF FAIL with 20 checks passed, levels and goals among them. Its DRC, the
last check, took 36 minutes and found 16 markers on Metal5 and TopVia1, all along x 443.7 to
444.1 um, the west edge of the lanes, where the top's TopMetal1-to-TopMetal2 vias meet the lane's
own grid. They are listed in signoff/pending and were not traced further in this pass.

::

    FAIL  drc          3 of 6 items passed, 2187 s
            fail rule/TV1.b: 12 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (444.13, 1062.43) ...
    SIGNOFF FAIL huangshan_stm (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, macros, drc, lvs, slack, clocks, electrical

The run was made with ``--record``, so runs/signoff.csv holds the top's figures of this failing
run as well as the lane's.

The IR drop check fed the supplies at the 14 points on the core ring that the configuration names
for each net, four along each long side and three along each short one, and passed.
