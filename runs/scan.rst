Scan chains
===========

Every flop is scan-replaced before the power grid, and the chains are stitched on the placed
database. ``make stitch-lane`` and ``make stitch-top`` read ``5_place.odb``, connect every scan
flop's ``SCE`` to ``scan_en``, order the flops by location, stitch ``SCD`` to ``Q``, run
``repair_design`` and the detailed placer, and write ``5_stitch.odb`` with the chain order in
``scan_chains.txt`` beside it. ``make scan-shift`` then shifts patterns through every chain.

Stitching
---------

Each clock domain is ordered in a serpentine over horizontal bands, and the band height is
sqrt(3 x area / flops) of the domain's spread. The order is cut into four pieces of nearly equal
length, and piece k of each domain goes into chain k. Each synchronizer's first stage
(``*u_*sync*.meta*``) is kept directly ahead of its second stage, so its output feeds only that
stage and no chain ends on it. At the top, the control domain comes first and the core domain
last, since the chain continues into the lanes. A lockup latch (sg13g2_dllrq_1 with its own
sg13g2_tiehi on ``RESET_B``) sits at that boundary. It is open while the last control flop's clock
is low, so the core flops take the data half a cycle late. The top's chain k then enters
``u_lane0/scan_in[k]``, and the links from lane to lane and from ``u_lane3`` to ``scan_out[k]``
are the netlist's own. The script checks them. In the lane, ``scan_out[k]`` loses its tie cell
and is driven from the last flop through a new buffer. ``test_mode`` needs no new connection.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains (flops)
     - Lockup latches
     - Wire between flops (um)
   * - lane
     - 3,422 on ``clk``
     - 856, 855, 856, 855
     - none
     - 16,423, 14,153, 15,672, 13,619
   * - top
     - 187 control, 5,760 core
     - 1,487, 1,487, 1,487, 1,486
     - one a chain, 4 in all
     - 38,439, 41,322, 37,819, 41,995
   * - flat
     - 19,635
     - 4,911, 4,907, 4,911, 4,906
     - 4
     -

The wire figure is the Manhattan distance between consecutive cells. The 31 synchronizers at the
top and the lane's reset synchronizer each stand as a pair. The lane's ``u_reset_sync.held`` is
the last flop of lane chain 3.

.. list-table::
   :header-rows: 1

   * - Level
     - Repair after stitching
     - Area (um2)
     - Worst setup slack, func mode
     - Stage time
   * - lane
     - 728 buffers in 109 nets
     - 742,548 to 747,862
     - 0.67 to 0.55 ns
     - 13 to 18 s
   * - top
     - 1,225 buffers in 165 nets
     - 7,060,063 to 7,069,333
     - 0.46 to 0.46 ns
     - 22 to 34 s

Slack is at the slow corner with ideal clocks and placement parasitics. The top keeps 33 slew
violators on SRAM tie pins and FIFO resets. Before stitching it had 35.

Shift simulation
----------------

``scripts/scan_shift.sh`` writes one netlist per level from ``5_stitch.odb``. It builds cell
models from the kit's Liberty functions with ``scripts/cell_models.py`` and runs
``tests/scan_shift_tb.sv`` in Verilator, first on one lane and then on the flat design. The
kit's Verilog models compile in Verilator, but a flop never takes its data there, because their
delayed signals come from specify blocks. The SRAMs and the PLL are stubs with their outputs at 0.
With ``test_mode`` and ``scan_en`` at 1 and every reset port inactive, the bench shifts zeros, a
walking one, ones with a walking zero, and random bits. Every reset synchronizer stage therefore
holds 0 and then 1 during the shift. The bench checks each bit against the bit that went in one
chain length earlier.

.. code-block:: text

   scan_shift: chain 0: 29468 bits checked, 0 lost
   scan_shift: chain 1: 29472 bits checked, 0 lost
   scan_shift: chain 2: 29468 bits checked, 0 lost
   scan_shift: chain 3: 29473 bits checked, 0 lost
   SCAN PASS

The lane alone passed too, with 5,138 or 5,139 bits a chain, and both passed with seeds 1 and 7.
The lane bench builds in 33 s and runs in under a second. The flat bench builds in 90 s and
runs in 14 s. The whole script takes 2 min 18 s at 4 threads.

Checks seen to fail
-------------------

A copy of the lane netlist was made with ``.SCD(1'b0)`` on one flop of chain 2. The bench then
reported ``chain 2: 5138 bits checked, 2583 lost`` and ``SCAN FAIL``, and the script exited with 1.
The stitching checks were called in a scratch session with a chain that ends on
``u_reset_sync.meta``, with one flop in two chains and with too few flops. Each stopped with its
message. The lane stitch stopped with ``port scan_out[0] is missing from the database`` on a
placed lane whose tie regrouping had removed the scan outputs.

Final netlists
--------------

``make scan-shift-final`` shifted the same patterns through the final netlists of clean run 2
(``8_final.v`` of both levels), with four top chains of 4,885 to 4,890 cells across both levels.
Every bit came out, in 172 s at 4 threads, including the flat bench's build of 113 s.

::

    scan_shift: lane chains 856 855 856 855 , top chains 1466 1466 1465 1465
    scan_shift: chain 0: 29342 bits checked, 0 lost
    scan_shift: chain 1: 29346 bits checked, 0 lost
    scan_shift: chain 2: 29343 bits checked, 0 lost
    scan_shift: chain 3: 29347 bits checked, 0 lost
    SCAN PASS

Open
----

- The placed databases behind these figures were built from a copy of the flow scripts with two
  changes. Tie sharing skipped every tie net that carries a port, and the lane's result band was
  not fenced, because global placement diverged with it (GPL-0305). The flow's own tie sharing in
  ``flow/ties.tcl``, and the tie regrouping in the lane placement, destroy tie nets together with
  their ports. The lane then loses ``scan_out[1]`` to ``scan_out[3]`` and the top loses tied
  ``reg_rdata`` bits. Both must skip a tie net that has a port.
- The clock tree and the lane abstract still read ``5_place.odb``. They must read
  ``5_stitch.odb``. (Since done: both levels' trees start from ``5_stitch.odb``.)
- Hold on shift paths, through the lockup latches and across the lane ports, is not yet timed
  after the clock tree. The ``crossings`` check of ``signoff`` was not run on the stitched layout.
  (Since done: sign-off times shift mode and runs crossings on the final layouts of both levels.)
