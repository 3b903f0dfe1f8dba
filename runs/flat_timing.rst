Flat timing across both levels
==============================

Sign-off times the top ``huangshan_stm`` with each lane as its Liberty view, so it sees neither
the paths inside the lanes nor the lanes' own clock trees. ``make flat-timing`` times the whole
design flat instead, with the lane as a module of the top. It runs ``scripts/flat_timing.tcl`` in
OpenSTA (``sta``) once for each mode and corner, as sign-off does, at 4 threads, and writes the
reports to ``build/flat/MODE_CORNER/``. A session takes about 40 s on the 265,000 instances of
the flat netlist, fill cells included, and 1.3 GB.

How a session times the design
------------------------------

A session reads the cell, SRAM and PLL Liberty views of its corner, with run-time copies of the
SRAM views whose ``max_capacitance`` is corrected as in the flow. It links the lane's and the top's
final netlists, reads the top's SPEF and then the lane's SPEF once for each instance with
``read_spef -path u_laneN``, so that each port net joins its top part at the lane pin, and then the
mode's SDC with ``::clock_tree_built`` set. Nothing is constrained beyond the SDC.

Insertion is measured from ``u_pll/CLKOUT`` to every flop and SRAM clock pin on the PLL's tree,
both levels together, as the late arrival at the slow corner and the early arrival at the fast
corner, with the SDC's 5% derates. Skew is the greatest less the least of those figures. In
shift mode the clock mux passes the scan clock into the same tree, so the tree is timed from the
``scan_clk`` port. Skew is judged there as well, and insertion is only reported, because the
specification's limit counts from the PLL's output. The 187 control-domain flops lie on a tree of
their own and are listed but not judged. The SDC sets no clock-path maximum transition, so clock
slew is not judged. Where it sets one, the session reads the slew at every pin of every clock tree
against it.

A session passes when setup and hold slack are not negative, insertion is at most 5.1 ns, skew at
most 0.7 ns, no clock pin is over a clock slew limit, and every loaded net is annotated. It fails
without a verdict on a missing input, on a bus connection that the Verilog reader drops (it drops
the whole bus where the widths differ, with a warning only), on a lane pin that has no net at the
top, or on a report that it cannot read. ``FLAT_TOP_SPEF=none`` times a top without parasitics,
and every report line then says so. ``FLAT_OPEN_PINS`` names lane pins that may stay open, and
``FLAT_INSERTION_LIMIT`` and ``FLAT_SKEW_LIMIT`` set the limits.

Run on the final databases
--------------------------

``make flat-timing lane-budgets`` read both levels' final netlists and the parasitics that
sign-off extracted at maximum capacitance for the slow corner and minimum for the fast one
(``build/signoff/huangshan_stm`` and ``build/signoff/stm_lane``), from the top's sign-off run at
commit 8ddc772 and the lane's at commit c454fab. Every lane pin was annotated, and no SPEF line
was left unread.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Insertion from the PLL (ns)
     - Skew (ns)
     - Verdict
   * - func slow
     - -0.155
     - +0.077
     - 3.738 to 4.234
     - 0.496
     - FAIL, setup
   * - func fast
     - +2.566
     - +0.013
     - 1.452 to 1.657
     - 0.204
     - PASS
   * - shift slow
     - +4.800
     - -2.210
     - 3.954 to 4.450, from ``scan_clk``
     - 0.496
     - FAIL, hold
   * - shift fast
     - +7.085
     - -0.992
     - 1.520 to 1.725, from ``scan_clk``
     - 0.204
     - FAIL, hold

The insertion delay across both levels, 19,383 flop and SRAM clock pins, is within 5.1 ns and the
skew within 0.7 ns at both corners. The setup miss is one clock-gating check in the top's row
sequencer (``right_name[8]`` to ``u_sequencer.g_right_entry[3].u_gate``), the same one that the top's
sign-off reports. The shift misses are output holds at ``reg_rdata`` and ``reg_ack``: in shift the
control domain's registers take the scan clock about 3 ns before the core's, while the ports count
from the core's mean arrival. Neither is a path through a lane pin.

Lane budgets
~~~~~~~~~~~~

``make lane-budgets`` compares the arrival at each lane pin group in the slow functional session
with the lane's budgets, counted as the lane's own constraints count them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Flat max (ns)
     - Budget before (ns)
     - Flat min (ns)
     - Setup, hold slack (ns)
   * - ``cfg_*`` in
     - 2.236
     - 2.0, now 2.5
     - 0.716
     - 1.033, 1.503
   * - ``rw_*`` in
     - 1.290
     - 2.5
     - 0.339
     - 3.888, 0.755
   * - ``lf_*`` in
     - 0.809
     - 2.5
     - 0.374
     - 4.667, 0.845
   * - ``res_ready`` in
     - 1.168
     - 2.5
     - 0.561
     - 5.578, 0.970
   * - ``rw_ready`` out
     - 1.671
     - 3.0
     - 0.198
     - 5.938, 0.836
   * - ``lf_ready`` out
     - 2.855
     - 3.0
     - 0.210
     - 4.863, 0.809
   * - ``res_*`` out
     - 1.723
     - 3.0
     - -0.097
     - 6.142, 0.391

The configuration inputs arrived 0.24 ns past their budget, and it is now 2.5 ns. Every other
group lies within its budget, and ``res_*`` leaves 0.097 ns early against a minimum of zero while
its hold at the top has 0.391 ns to spare. ``rst_n`` is bounded by a maximum delay and has no
budget of its own. The scan pins are timed through the chains in functional mode, where their
figures (up to 9.35 ns at ``scan_in``) say nothing about shift.

Development runs
----------------

The final databases of the current run did not exist yet, so the script was developed on three
pairs of databases.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Top
     - Top parasitics
   * - A
     - ``build/lane_be/8_final.v`` and ``.spef``, routed and extracted, chains not stitched
     - ``build/top_be/6_cts.odb``, written out with ``write_verilog``
     - none (``FLAT_TOP_SPEF=none``)
   * - B
     - as A
     - as A
     - estimated from the placement (``estimate_parasitics -placement -spef_file``, the flow's
       wire model with the clock on Metal4)
   * - C
     - a copy of ``build/stm_lane/8_final.v`` and ``.spef`` of the current run
     - a copy of ``build/huangshan_stm/6_cts.odb`` of the current run, stitched
     - estimated from the placement, as B

The older top's lane abstract had no ``res_data[30]`` and no ``scan_out`` pins, so
``write_verilog`` wrote a 31-bit concatenation for ``res_data``, and the reader dropped the whole
result bus of every lane, with only this warning:

::

    Warning 200: build/flat_dev/huangshan_stm_6_cts.v line 67724, instance u_lane0 port res_data size 32 does not match net size 31.

The session now stops there. For A and B the scratch copy of that netlist carries an open net at
bit 30, and ``FLAT_OPEN_PINS='scan_out*'`` leaves the scan outputs open. The current abstract has
both pins, and run C needed neither.

Results
-------

Slack in ns at each session, and insertion and skew of the core tree in ns. Every session fails,
on hold at least.

.. list-table::
   :header-rows: 1

   * - Run
     - Session
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew
     - Failing
   * - A
     - func slow
     - -0.051
     - -0.845
     - 3.474 to 4.501
     - 1.027
     - setup, hold, skew
   * - A
     - func fast
     - +2.875
     - -0.353
     - 1.373 to 1.859
     - 0.486
     - hold
   * - A
     - shift slow
     - +4.564
     - -2.466
     - 3.411 to 4.438
     - 1.027
     - hold, skew
   * - A
     - shift fast
     - +6.935
     - -1.127
     - 1.346 to 1.832
     - 0.486
     - hold
   * - B
     - func slow
     - -0.051
     - -0.178
     - 4.261 to 5.207
     - 0.946
     - setup, hold, insertion, skew, parasitics
   * - B
     - func fast
     - +2.433
     - -0.180
     - 1.698 to 2.185
     - 0.487
     - hold, parasitics
   * - B
     - shift slow
     - +4.220
     - -2.938
     - 4.698 to 5.643
     - 0.946
     - hold, skew, parasitics
   * - B
     - shift fast
     - +6.797
     - -1.374
     - 1.894 to 2.381
     - 0.487
     - hold, parasitics
   * - C
     - func slow
     - -1.594
     - -0.091
     - 4.241 to 5.433
     - 1.193
     - setup, hold, insertion, skew, parasitics
   * - C
     - func fast
     - +1.525
     - -0.020
     - 1.689 to 2.375
     - 0.686
     - hold, parasitics
   * - C
     - shift slow
     - +3.702
     - -2.795
     - 4.666 to 5.859
     - 1.193
     - hold, skew, parasitics
   * - C
     - shift fast
     - +6.580
     - -1.282
     - 1.880 to 2.565
     - 0.686
     - hold, parasitics

The verdict lines of run C:

::

    flat func slow: FAIL, setup -1.594 ns, hold -0.091 ns, insertion 5.433 ns of 5.1, skew 1.193 ns of 0.7; failing setup, hold, insertion, skew, parasitics
    flat func fast: FAIL, setup 1.525 ns, hold -0.020 ns, insertion 2.375 ns of 5.1, skew 0.686 ns of 0.7; failing hold, parasitics
    flat shift slow: FAIL, setup 3.702 ns, hold -2.795 ns, insertion 5.859 ns from scan_clk, not judged, skew 1.193 ns of 0.7; failing hold, skew, parasitics
    flat shift fast: FAIL, setup 6.580 ns, hold -1.282 ns, insertion 2.565 ns from scan_clk, not judged, skew 0.686 ns of 0.7; failing hold, parasitics

Run B reproduces the top's own clock tree report exactly (4.261 to 5.207 ns, skew 0.946 ns at
the slow corner, 1.698 to 2.185 ns at the fast one, in the top's back-end record), since the top's
flops set both ends, and it reproduces the routed lane's own setup miss of 51 ps inside each lane.
Flat timing shows that lane's registers at 4.264 to 5.168 ns over the four copies, wider than the
4.671 to 5.044 ns that the top's report took from the lane's clock tree report. The current lane's tree is
tighter (4.385 to 4.668 ns in run C), and the skew of run C is the spread of the top's own tree.

The worst paths of run C, from ``endpoints_setup.rpt`` and ``endpoints_hold.rpt``:

- setup, -1.594 ns at the ``SCD`` pins of control-domain flops on the stitched chains, such as
  ``u_regs.g_event[2].g_bit[1].u_gray_sync.meta``, under the 8.68 ns bound between the core and
  control clocks, and -0.472 ns at ``scan_out[0]``, which lane 3's chain reaches. Functional mode
  leaves the scan data inputs timed.
- hold, -0.091 ns at the right camera's input registers. The SDC counts port delays from the
  register nearest the mean clock arrival, which it picks over both levels in a flat session
  (``u_lane1/u_select...entry_next_amplitude[5]``), so the top's ports are timed from an earlier
  register here than in the top's sign-off, where the lanes are views.
- hold in shift, -2.795 ns at ``reg_rdata`` and ``reg_ack``, whose control-domain registers are
  clocked at 1.12 ns, 3.4 ns before the lane register that the SDC picks for the scan clock's
  mean.

In run B the result links also missed hold by 0.151 ns, from a lane's output register
(``u_lane3/res_data[17]``, clocked at 3.93 ns early) into the top's slice
(``g_link[3].u_result_slice_lane.skid_data[17]``). In run C that path has +0.149 ns.

Every run with a top SPEF fails on parasitics for one net: the placement estimate writes nothing
for the PLL's output net ``u_pll/CLKOUT``. Every lane port net is annotated from both sides (no
partially annotated driver), which shows that the ``-path`` mapping joins the two SPEFs.

Lane port budgets
-----------------

``make lane-budgets`` reads ``build/flat/func_slow/lane_ports.tsv`` and compares each lane pin
group with the budgets in the lane's sign-off configuration (``[[timing.port]]``). The figures are
in the lane's own terms, as its SDC counts port delays from the mean clock arrival at its
registers. An input's figure is its latest arrival at the lane's first loads, less the mean late
clock arrival at that lane's flops, and its least figure uses the early arrivals. An output's
figure is the period plus that mean, less the setup uncertainty and the required time at the
lane's port driver, and its least figure is the early mean plus the hold uncertainty, less the hold
requirement at the driver. The worst of the four lanes is shown. A lane may take an input budget
down to the flat figure, and an output figure above the budget is time that the top needs beyond
what the lane leaves. A least figure below the budget's -min means that the top needs the data
later (inputs) or held longer (outputs) than the lane's SDC assumes.

Run C, functional mode, slow corner, with the top's parasitics estimated from its placement, so
every figure is an estimate:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Timed bits
     - Flat max (ns)
     - Of period
     - Budget max (ns)
     - Flat min (ns)
     - Budget min (ns)
     - Setup slack (ns)
     - Hold slack (ns)
     - State
   * - cfg_*
     - input
     - 104 of 104
     - 2.661
     - 31%
     - 2.0
     - 1.117
     - 0.0
     - 0.648
     - 1.934
     - max over
   * - rw_*
     - input
     - 180 of 180
     - 1.542
     - 18%
     - 2.5
     - 0.204
     - 0.0
     - 2.692
     - 0.801
     - within
   * - rw_*
     - output
     - 4 of 4
     - 1.418
     - 16%
     - 3.0
     - -0.109
     - 0.0
     - 6.376
     - 0.375
     - min under
   * - lf_*
     - input
     - 300 of 300
     - 1.208
     - 14%
     - 2.5
     - 0.655
     - 0.0
     - 4.428
     - 0.997
     - within
   * - lf_*
     - output
     - 4 of 4
     - 2.512
     - 29%
     - 3.0
     - 0.180
     - 0.0
     - 5.260
     - 0.686
     - within
   * - res_*
     - input
     - 4 of 4
     - 1.449
     - 17%
     - 2.5
     - 0.579
     - 0.0
     - 5.344
     - 1.087
     - within
   * - res_*
     - output
     - 132 of 136
     - 1.460
     - 17%
     - 3.0
     - -0.289
     - 0.0
     - 6.428
     - 0.149
     - min under
   * - rst_n
     - input
     - 4 of 4
     - 3.601
     - 41%
     - 2.5
     - 2.861
     - 0.0
     - 3.845
     - 3.517
     - max over
   * - scan_en
     - input
     - 0 of 4
     -
     -
     - 2.5
     -
     - 0.0
     -
     -
     - untimed
   * - scan_in
     - input
     - 16 of 16
     - 4.136
     - 48%
     - 2.5
     - 1.252
     - 0.0
     - 1.503
     - 2.240
     - max over
   * - scan_out
     - output
     - 16 of 16
     - 7.424
     - 86%
     - 3.0
     - 1.539
     - 0.0
     - -0.472
     - 2.240
     - max over
   * - test_mode
     - input
     - 0 of 4
     -
     -
     - 2.5
     -
     - 0.0
     -
     -
     - untimed

The configuration inputs come from registers at the late end of the top's tree, clocked at
5.0 ns against the lanes' mean of 4.54 ns, and each drives five loads and a long wire. The result outputs need 0.29 ns more hold than the lane's -min of 0, because
the top's slices are clocked later than the lane's output registers. ``res_data[30]`` is unread at
the top and untimed. The lane's SDC bounds ``rst_n`` by a maximum delay rather than an input delay,
so its row is compared with the default entry only. ``scan_en`` and ``test_mode`` are held by case
analysis. The scan pins are timed in functional mode through the chains, which run from lane to
lane and to the top's ``scan_out``.

Checks seen to fail
-------------------

Each of these was run as one session of run B (``func fast``) with one input changed.

.. list-table::
   :header-rows: 1

   * - Input
     - Line
   * - ``FLAT_INSERTION_LIMIT=2.0 FLAT_SKEW_LIMIT=0.4``
     - ``flat func fast: FAIL, setup 2.433 ns, hold -0.180 ns, insertion 2.185 ns of 2.0, skew 0.487 ns of 0.4; failing hold, insertion, skew, parasitics``
   * - an SDC that adds ``set_max_transition -clock_path 0.05 [get_clocks clk_core]``
     - ``clock slew: greatest 0.344 ns, 1136 pins over`` and ``failing hold, clock slew, parasitics``
   * - ``FLAT_TOP_NETLIST`` naming a missing file
     - ``flat func fast: FAIL, input build/flat_dev/missing.v is missing``
   * - the netlist with the 31-bit ``res_data``
     - ``flat func fast: FAIL, a connection was dropped at link: Warning 200: ...``
   * - ``FLAT_OPEN_PINS`` left empty
     - ``flat func fast: FAIL, pins of u_lane0 without a net at the top: scan_out[0], scan_out[1], scan_out[2], scan_out[3]``

Without ``FLAT_INSERTION_LIMIT`` and ``FLAT_SKEW_LIMIT`` the same session fails on hold and
parasitics only. Each exits with status 1, and ``make flat-timing`` then exits with status 2. No
session has passed yet, so the passing branch has not been seen on a design.

Not checked
-----------

The final top (``build/huangshan_stm/8_final.v`` and ``8_final.spef``) does not exist yet, so no
session has read extracted parasitics of the top, and every figure above rests on placement
estimates or, in run A, on none. The flow extracts one SPEF a level, from the first model of the
kit's rules, and a session reads it at both corners, while sign-off extracts maximum RC for the
slow corner and minimum RC for the fast one. The typical corner is not timed. The SDC's
``set_max_delay -from u_pll/LOCK`` is dropped in every session (``Warning 1554: ... 'u_pll/LOCK'
is not a valid start point``), because the PLL's Liberty gives ``LOCK`` no timing arc, so the lock
synchronizer's input is unconstrained in flat timing. A lane's reference is the mean of its flops'
arrivals, where its own SDC takes the register nearest that mean, which differs by a few
picoseconds.

Clean run 2
-----------

``make flat-timing`` on clean run 2 read both final netlists and sign-off's parasitics of that
run (the top's layout of commit 4c00cf3). Three sessions pass and shift mode at the fast corner
fails on hold by 12 ps.

::

    flat func slow: PASS, setup 0.051 ns, hold 0.129 ns, insertion 4.076 ns of 5.1, skew 0.416 ns of 0.7
    flat func fast: PASS, setup 2.610 ns, hold 0.009 ns, insertion 1.607 ns of 5.1, skew 0.181 ns of 0.7
    flat shift slow: PASS, setup 6.536 ns, hold 0.026 ns, insertion 4.314 ns from scan_clk, not judged, skew 0.416 ns of 0.7
    flat shift fast: FAIL, setup 7.815 ns, hold -0.012 ns, insertion 1.700 ns from scan_clk, not judged, skew 0.181 ns of 0.7; failing hold

The two misses are the removal checks of the control domain's reset synchronizer from
``ctrl_rst_n`` (-0.012 and -0.011 ns), and one scan path into ``u_event_count.count[13]``
(-0.001 ns). Sign-off finds the same removal check at +0.027 ns. The input delay counts from the
mean clock arrival at the registers, and in the flat session that mean takes in the lanes'
registers too, which moves it by about 0.04 ns. The difference was not traced further, and the
miss stands.

The lane budgets from this run (``make lane-budgets``) keep the configuration inputs within their
2.5 ns (2.484 ns), so the lane was not rebuilt for them. Four rows lie outside their budget:
``rst_n`` arrives by 2.698 ns against 2.5 ns, the scan inputs and outputs exceed theirs in
functional mode, and the result outputs' earliest arrival is 0.05 ns under the minimum. Flat timing
covers all four with positive slack (reset recovery, the scan ports' half-period budgets and hold at
the result ports), and the lane's own constraints were not changed for them.

Shift-mode hold at the fast corner
----------------------------------

Sign-off reads the removal check of ``u_ctrl_reset_sync`` from ``ctrl_rst_n`` at +0.027 ns and flat
timing reads it at -0.012 ns, on the same netlist and parasitics of clean run 2. The two sessions
differ only in the register that the port delay counts from. The shift SDC counts every input from
the register nearest the mean ``clk_scan`` arrival. With the lanes as Liberty views that mean covers
the top's 5,878 registers, and in the flat session it also covers the 13,700 lane registers, whose
clock arrives earlier. The mean moves 40 ps earlier, and the chosen register 38 ps. The synchronizer's
clock, the path from the port and the removal time are the same in both sessions. The scan path from
``scan_in[0]`` into ``u_event_count.count[13]`` (``SCD``) starts at the port too, not at a lane's
``scan_out``, and moves by the same 38 ps, from +0.037 ns to -0.001 ns.

You can reproduce the figures with OpenSTA (``sta``, 4 threads) at the fast corner. Read the cell,
SRAM and PLL views as ``scripts/flat_timing.tcl`` does, the top's sign-off netlist and its
minimum-RC SPEF, and the shift SDC with ``::clock_tree_built`` set. For the top alone, add the
lane's view ``stm_lane_fast.lib``. For the flat session, read the lane's netlist and SPEF instead.
The top-alone session reads the removal check at +0.026 ns, 0.6 ps from sign-off, which reads the
database rather than the netlist.

.. list-table::
   :header-rows: 1

   * - Shift, fast corner, clean run 2
     - Top alone, lane views
     - Flat
   * - Mean ``clk_scan`` arrival, midway between early and late (ns)
     - 1.726, 5,878 registers
     - 1.686, 19,578 registers
   * - Reference register, early arrival (ns)
     - 1.639, ``g_link[2].u_result_slice_merge.out_data[12]``
     - 1.601, ``u_lane3/u_select.g_slot[1].g_row[0].entry_time[19]``
   * - Synchronizer clock, early and late arrival (ns)
     - 1.549, 1.714
     - 1.549, 1.714
   * - Arrival at ``u_ctrl_reset_sync.meta`` ``RESET_B`` (ns)
     - 1.717
     - 1.679
   * - Required, with 0.050 ns uncertainty and 0.073 ns removal (ns)
     - 1.691
     - 1.691
   * - Removal slack from ``ctrl_rst_n`` (ns)
     - +0.026
     - -0.012
   * - Hold slack, ``scan_in[0]`` to ``u_event_count.count[13]`` (ns)
     - +0.037
     - -0.001

The +27 ps that sign-off reads was never repaired. The functional SDC cuts hold from the reset
ports, and the flow's SDC, which sources it, timed only the test and scan ports against
``clk_scan``. In the flow's view ``report_checks -path_delay min -from [get_ports ctrl_rst_n]``
found no path. The scan path was repaired, since the flow times ``scan_in`` against ``clk_scan``,
but only against the top's own mean. A fast-corner session of the ECO's database with the flow's
extraction reads it at +0.046 ns, and the final layout with sign-off's extraction at +0.037 ns. Hold
repair at the top cannot see the lanes' registers that move the flat mean.

The flow's SDC now times the reset ports' hold against ``clk_scan`` as the shift SDC does. It
removes the functional hold cut with ``unset_path_exceptions -hold -from``, and it keeps the
functional 8.68 ns maximum delay with an unclocked maximum input delay of zero. It also gives the
other shift inputs (``cam_*``, ``m_axis_tready`` and the register port's inputs) their shift hold
against ``clk_scan``, next to their functional delays. Every shift input's earliest arrival, the
scan inputs' included, counts from 50 ps before the top's mean, to cover the 38 ps move of flat
timing. The two mode SDCs are unchanged, and sign-off still counts from zero. On the clean run 2 top,
the edited SDC reads with the same two warnings as before (``u_pll/LOCK`` is not a valid start
point). It reads the same whether it is read once or, as the clock-tree stage does, first before and
then after the tree. Its maximum-delay checks from the reset ports are unchanged.

.. list-table::
   :header-rows: 1

   * - Flow's view, top alone, fast corner, clean run 2
     - Before
     - After
   * - Removal slack, ``ctrl_rst_n`` to ``u_ctrl_reset_sync.meta`` (ns)
     - not timed
     - -0.024
   * - Hold slack, ``scan_in[0]`` to ``u_event_count.count[13]`` (ns)
     - +0.037
     - -0.013
   * - Endpoints under the 0.05 ns hold margin
     - 3
     - 12

Hold repair with its 0.05 ns margin should raise both paths by about 0.07 ns in the flow's view,
which puts them near +0.05 ns flat once the 9 ps that the later stages took from the scan path is
allowed for. That has not been checked yet. It needs a rebuild of the top from the clock-tree stage,
and then flat timing on that layout.

Closure build
-------------

``make flat-timing lane-budgets`` on the closure build (commit 15485cd, run record Closure build)
read both final netlists and sign-off's parasitics of that build. Shift mode now passes at both
corners, with the flow's constraints timing the shift inputs' hold as described above, and the
functional mode fails setup at the slow corner.

::

    flat func slow: FAIL, setup -0.368 ns, hold 0.218 ns, insertion 4.117 ns of 5.1, skew 0.530 ns of 0.7; failing setup
    flat func fast: PASS, setup 2.429 ns, hold 0.058 ns, insertion 1.629 ns of 5.1, skew 0.241 ns of 0.7
    flat shift slow: PASS, setup 6.517 ns, hold 0.180 ns, insertion 4.336 ns from scan_clk, not judged, skew 0.530 ns of 0.7
    flat shift fast: PASS, setup 7.808 ns, hold 0.054 ns, insertion 1.712 ns from scan_clk, not judged, skew 0.241 ns of 0.7

.. list-table::
   :header-rows: 1

   * - Session
     - Clean run 2
     - Closure build
   * - shift fast, hold (ns)
     - -0.012
     - +0.054
   * - func slow, setup (ns)
     - +0.051
     - -0.368

The setup misses are ``scan_out[0]`` (-0.368 ns), whose functional budget the top's sign-off also
finds missed, and ``hit[17]`` inside each lane (-0.238 ns), the lane's own sign-off miss. Neither
is a path through a lane's port into the top's registers.
