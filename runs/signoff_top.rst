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

Clean runs
----------

``make signoff`` was run twice from a clean checkout, in a checkout of its own beside the
project's. Clean run 1 (commit ee3d46b) built both levels to GDS in 75 minutes. The lane's
sign-off failed on load (run record Lane sign-off), and the top's on load at twelve link-slice
outputs (up to 342.8 fF), on the scan clock's port meeting logic unbuffered, on setup at a clock
gate's enable (-0.031 ns) and on output setup at ``scan_out[0]`` (-0.230 ns). The register port's
output hold and the port skew in shift, two rows of the first run, no longer failed. The run was
stopped by hand during the top's DRC, once clean run 2 had superseded it.

Clean run 2 started at commit 0761548 and built both levels to GDS in 66 minutes, with commits
6d79191 (the top's load margin), 89303a9 and 3a565f3 (the ECO's setup margin and clock port
buffer) taken into the checkout before the top stages that read them. The lane's second ECO pass
was then rerun by make inside the lane's sign-off step, because the ECO script had changed under
it, and gave the same lane. The make loop was stopped there, and the remaining steps were run by
hand with the commands of their make targets: the top's fix stage and final stages (commits
9aa1ae0 to 4c00cf3, three rounds of about 12 minutes each), the top's sign-off, the scan shift
through the final netlists, the floorplan checks, the own checks, the antenna check, the
four-state check and flat timing. Run without these stops, ``make signoff`` takes about 2 hours
40 minutes at 8 threads: 66 minutes to the views, 12 for the fix stage, 13 for the lane's sign-off,
about 45 for the top's, and about 25 for the rest.

The top's first sign-off on clean run 2 (``signoff run signoff/huangshan_stm.toml -j 10``, on the
layout of commit 4c00cf3) took 33 minutes, 25 of them in DRC. Every check passed but four kinds
of item:

- the pending rows of setup, shift-mode output hold, shift-mode port skew, LVS at the lane's edge
  and DRC at the lanes' west edge no longer matched a failure, and sign-off asked for their
  removal: the fixes of the run record Top back end closed all five;
- electrical stayed open on one pin, ``g_link[0].u_write_slice.in_data[11]$_DFF_P_/Q`` at
  303.9 fF against 300 fF, under the pending row;
- ir stopped, because the configuration's supply points lay on the ring of the earlier, larger
  die (``power.sources: ['TopMetal2', 490.77, 2587.18] lies on no wire of VDD``);
- record found the figures moved from those recorded on the first top layout (hold slack
  +0.027 ns against -2.216 ns, 153 excepted endpoints against 151).

::

    PASS  parasitics   3 of 3 items passed, 135 s
    OPEN  electrical   17 of 19 items passed, 136 s
    PASS  routing      6 of 6 items passed, 519 s
    PASS  rtl          7 of 7 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 706 s
    FAIL  lvs          11 of 12 items passed, 745 s
            fail pending/macro/stm_lane: nothing fails under the pending row huangshan_stm:lvs:macro/stm_lane: remove the row
    FAIL  drc          3 of 4 items passed, 1970 s
            fail pending/*: nothing fails under the pending row huangshan_stm:drc: remove the row

The supply points were moved onto the new ring and the five rows removed (commit 6a728fd), and
the same layout was signed off again with ``--record``.

That run (``signoff run signoff/huangshan_stm.toml -j 12 --record``) took 47 minutes, 32 of
them in DRC, and ended in SIGNOFF OPEN: 28 checks pass and electrical stays open on the one load
under its pending row. The lock check was not applicable in the clean checkout, and the record
check does not compare in a run that records.

::

    OPEN  electrical   17 of 19 items passed, 98 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_link[0].u_write_slice.in_data[11]$_DFF_P_/Q 303.9 fF (at most 300)
    PASS  ir           4 of 4 items passed, 522 s
    PASS  lvs          11 of 11 items passed, 757 s
    PASS  drc          3 of 3 items passed, 1901 s
    SIGNOFF OPEN huangshan_stm (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3884.16 x 2589.30 um
   * - placed cells of the top, and utilization with the blocks
     - 23,506, 73.1%
   * - setup and hold slack, worst over modes and corners
     - +0.192 ns, +0.027 ns
   * - clock skew and port skew (sign-off clocks)
     - 0.335 ns, 0.150 ns
   * - power on the workload
     - 119.8 mW, 92.2 mW of it in the SRAMs and lanes
   * - static IR drop, VDD and VSS
     - 8.89 mV (0.74%) and 8.73 mV (0.73%)
   * - analog supply drop
     - 3.21 mV (0.27%) on each
   * - coverage, lines and branches
     - 100%, 98.8%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
   * - DRC, LVS, router markers
     - none

The figures are in ``runs/signoff.csv``. The remaining load is fixed by the fix stage's upsizing
of drivers near their limit (commit 618d02b), whose layout has not been signed off.
