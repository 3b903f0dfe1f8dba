Closure build
=============

The closure build is one unbroken ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of main, with an empty ``build/``, in a checkout beside the folder of locked limits, so that
sign-off's lock check applies. It builds both levels from the frozen RTL to GDS, signs each level
off with ``--record``, and runs the scan shift, flat timing, the floorplan and supply-point checks,
the own checks, the mutant proof, the antenna check and the four-state reset check. Every make step
prints its start time, and the stage times below are the differences between them.

Attempt 1
---------

The first attempt started at commit a0f49c8 at 18:27. The lane reached its ECO in 12 minutes, and
the ECO crashed in its setup repair:

::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin
    make: *** [flow/backend.mk:26: build/stm_lane/7_eco.odb] Segmentation fault

That commit had taken the global router's incremental record out of the ECO, so that its final
route could be a full one (run record Top back end, section Flow changes for closure). A pin swap
reports its net to the router, which crashes when no record is open. The scratch runs of the change
had made no pin swap. The ECO now opens the record before the repair and closes it after the
legalization, and routes every net afresh after that (commit 40685a7). The build was started again
from a fresh clone with an empty ``build/``.

Attempt 2
---------

The second attempt started at commit 40685a7 at 19:14 from a fresh clone. Both levels reached
GDS by 20:29, the lane in 21 minutes and the top in 54. The lane's sign-off, the first step after
the views, was under way when the extracted top showed what the ECO had done:

::

    7_eco_repair slow: setup WNS -4.223 ns, TNS -24.918 ns; hold WNS -0.266 ns, TNS -0.765 ns
    7_eco_repair slew, capacitance and fanout violators: 49, 15, 9
    7_fix_before slow: setup WNS -2.777 ns, TNS -2.777 ns; hold WNS 0.125 ns, TNS 0.000 ns
    7_fix_before slew, capacitance and fanout violators: 42, 12, 19
    input40/X                               0.300    1.032   -0.732 (VIOLATED)

The ECO's full global route, run after the router's incremental record had been closed, sent nets
on detours of several millimetres, so that one ``sg13g2_buf_1`` at a camera input drove 1.03 pF.
The same route in the scratch runs, without an incremental record before it, had given no such
detour. The loop was stopped, and the lane's sign-off, run again by hand on the lane of this
attempt, failed setup by 0.557 ns inside the lane (``capture[72]`` to ``hit[25]``), whose ECO had
routed the same way. The ECO now routes only its new and changed nets globally, in the
incremental record, and every other net keeps the guide of the route stage, which the database
holds (commit 43ccd01).

Attempt 3, rebuilt from the lane's ECO
--------------------------------------

The remaining time of the session did not allow a third build from an empty ``build/``. The
lane's front end of attempt 2, from synthesis to its extracted route, was kept, and ``make views``
was run in the same build with ``-o`` on those files, so that make rebuilt the lane from its ECO
and the whole top after it. The first such run (commit 43ccd01) gave a lane whose ECO repair had
reached +0.025 ns and whose final database read -0.254 ns of setup and -0.004 ns of hold. With
margins of 0.3 ns and 0.08 ns in the ECO (commit 6d3043c) the repair reached +0.186 ns and the
final database read -0.393 ns: the detailed reroute of every net moved the worst path, through a
``sg13g2_nand3_1`` on a long net between banks that the repair could not buffer (RSZ-0075), by
0.58 ns. The lane now has the top's fix stage, which upsizes the drivers on every path within
0.1 ns of failing and reroutes only their nets (commit 8fe44f0). On this lane it took setup from
-0.393 ns to +0.150 ns before the reroute, with 50 drivers upsized in three rounds.

The lane was then rebuilt from its ECO with the fix stage (commit 15485cd), and the whole top after
it. Stage times of that run, from ``make views`` with the lane's files up to its ECO held by
``-o``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Top
   * - extraction and fix stage
     - 2 min 3 s
     - 4 min 15 s
   * - final database and views
     - 1 min 11 s
     - under 2 min, with the GDS
   * - floorplan to placement
     -
     - about 6 min (attempt 2's times; make rebuilt them)
   * - clock tree
     -
     - 1 min 29 s
   * - route
     -
     - 24 min 35 s
   * - ECO
     -
     - 16 min 20 s

Sign-off and the project's checks were run by hand on this build, side by side, since the session
had no time left for the make loop to run them one after the other. Two make targets used for the
checks rebuilt part of the lane's front end, because the lane's settings had changed since it was
built: ``check-floorplan-lane`` remade the lane up to its global placement, and
``scan-shift-final`` remade its placement, stitching and clock tree and was stopped in the lane's
route. No routed or final file of the lane was written again, and the remaining checks were run
with their scripts. Stopping that make target by its process group also ended the top's first
sign-off run, started from the same shell, after its mutants and before its DRC, without a verdict
and without a record. Its checks up to then passed, except slack, which failed on ``scan_out[0]``
(-0.312 ns). The top's sign-off was run again in full.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the closure build
   * - lane sign-off, ``--record``
     - FAIL, 27 passed. Setup -0.238 ns (``capture[82]`` to ``hit[17]``, 2 of 7,187 endpoints),
       and slew at ``u_bank2.u_macro/A_BM[18]`` and ``A_BM[31]`` (0.474 and 0.453 ns against
       0.38 ns fast, 0.597 against 0.595 ns slow). Hold +0.046 ns, 19.11 mW, die 1,471,600 um2
       within its goal of 1,486,000 um2
   * - top sign-off, ``--record``
     - FAIL, 28 passed. Output setup -0.312 ns at ``scan_out[0]`` in functional mode, and levels,
       which reads the lane's FAIL. DRC (1,649 s), LVS, electrical, IR drop and goals pass: hold
       +0.058 ns, 119.24 mW, die 10,057,000 um2 within its goal of 10,158,000 um2
   * - top flow, final database
     - setup +0.292 ns, hold +0.251 ns slow and +0.058 ns fast, no slew or load violator;
       forwarded clock offset -0.009 ns slow, -0.024 ns fast
   * - flat timing
     - func slow FAIL, setup -0.368 ns (``scan_out[0]``) and -0.238 ns (the lanes' ``hit[17]``);
       func fast, shift slow and shift fast PASS, shift fast hold +0.054 ns
   * - scan shift, final netlists
     - PASS
   * - floorplan check of the top, supply points
     - PASS, 28 points on their ring wires
   * - PLL, TopMetal2, hold buffers
     - PASS, hold buffers 0.64% of the top's cell area
   * - latency, four-state reset, mutant proof, lane floorplan
     - PASS, 14 cycles without contention
   * - stricter antenna deck
     - FAIL, 10 markers on two gates of the top at (1925.4, 2563.4) and (1925.4, 2565.4) um near
       the north edge, on Metal3 to TopMetal2, both on the hold buffer ``hold8293`` at the port
       net ``cam_r_data[14]``. The three nets of clean run 2 no longer appear.

The shift-mode hold of flat timing, -0.012 ns on clean run 2, now passes with +0.054 ns, as the
flow's constraints time the shift inputs' hold with 50 ps for flat timing's mean. The top's load
miss of clean run 2 is gone. ``scan_out[0]`` misses its functional budget: sign-off reads 309 fF
on lane 3's scan output, which was first taken for a top buffer standing far from the pin, and is
the lane's own wire (section Changes after attempt 3). The flow's constraints time the scan outputs
against the scan clock, so no stage of the flow saw this miss.

Changes after attempt 3
-----------------------

Each miss of attempt 3 was traced on that build's databases, and each change was tried there in
scratch runs before the fourth attempt.

The lane's setup miss ran through a ``sg13g2_nand3_1`` at (923, 458) um whose loads stand at
(924, 667) um, across bank 1. Its route goes round the bank, so the net reads 0.18 pF extracted and
the cell takes 2.0 ns, while placement's estimate read the path 2.1 ns better than global routing
did. The cell has one strength, the path starts at a capture register that is placed firm, and the
ECO's repair could not buffer the net (RSZ-0075). The fix stage now puts a ``sg13g2_buf_4`` beside a
driver on a path within its margin when the driver cannot grow and its net spans more than 100 um,
and each level runs the stage twice, the second pass on the first one's extracted wires. The
lane's fix margin is 0.2 ns. The lane's repair at global route now also keeps 0.3 ns of setup
margin, where it had none.

The slew at ``u_bank2.u_macro/A_BM[31]`` came from tie sharing. One ``sg13g2_tiehi`` at (445, 362) um
drove three pins of bank 1 and one of bank 2 at (370, 621) um, 0.30 pF in all. The regrouping cut
groups by count, so a group of four could join two clusters. It now splits any group that spans
more than 40 um.

``scan_out[0]`` leaves lane 3's chain through the lane's ``scan_out_0_buffer``, a ``sg13g2_buf_2`` at
(306, 278) um, which drives 1,760 um of wire (0.32 pF, 1.03 ns of slew) to the lane's pin. The lane
meets its own output budget by 3.2 ns there. The top's buffer ``lane_output_13`` stands 8 um from the
pin; the 309 fF that sign-off gives the pin is the lane's own wire, which its extraction of the
merged layout joins to the top's net. The top's flow timed the scan outputs only against the scan
clock, so no repair saw the functional budget. Its constraints now add the functional output delay
of half the core period against the core clock.

The antenna marker on ``hold8293`` sat on a camera port's net that spans less than the 60 um at which
the ECO placed diodes. The ECO now places a diode beside every gate on a top input port's net,
whatever its span, and keeps the span rule for the SRAMs' inputs.

Three other ways of buffering the lane's weak drivers were tried and dropped. Buffers made in the
route stage after its first global route, with or without routing them globally again, left the
estimated parasitics stale, and the next repair stopped (EST-0104). OpenROAD's ``insert_buffer``
crashed in the legalizer (SIGFPE in ``dpl::Opendp::pointOffMacro``). In the clock-tree stage, with a
global route of its own, no such net read less than 0.5 ns of slack, so none was buffered.

.. list-table::
   :header-rows: 1

   * - Scratch run, on attempt 3's databases
     - Before
     - After
   * - lane, fix stage twice on the ECO database: setup, slow (ns)
     - -0.393 extracted
     - +0.341 extracted after the first pass, no path within 0.2 ns in the second
   * - lane, regrouped ties on the placed lane: longest tie net, tie cells
     - 436.5 um, 1,039
     - 40.0 um, 1,175
   * - lane, route stage from the clock tree: setup after repair at global route, and extracted (ns)
     - +0.01, -0.082
     - +0.281, -0.107
   * - top, ECO with the new constraints on the routed top: ``scan_out[0]`` functional setup (ns)
     - -0.381 before repair
     - +0.264 after repair
   * - top, fix stage twice on that ECO: setup, slow (ns)
     - -0.774 extracted, at a camera input's port buffer
     - +0.275 extracted, ``scan_out[0]`` at +0.27
   * - top, ECO antenna diodes
     - 322
     - 344

The margin at global route did not carry through extraction on the lane: the extracted route read
0.025 ns worse than before. It stays, since it costs under a minute, but the fix stage is what
closes the lane.

Attempt 4
---------

The fourth attempt started at commit 065ff28 at 00:30 from a fresh clone with an empty ``build/``.
Before its sign-off steps, the clone was brought to commit 28158ab, which changed only the run
records and took the sign-off rows off the pending list, since a row under which nothing fails
fails sign-off. Both levels reached GDS by 01:38, the lane in 25 minutes and the top in 43. The
lane's fix stage took its extracted setup from -0.140 ns to +0.248 ns, with a second pass that
found nothing to do, and the top's ECO left +0.262 ns.

The lane's sign-off then failed seven checks on its netlist alone:

::

    ERROR rtl          0 of 1 items passed, 2 s
            error run: yosys exited with 1: .../layout/final.v:23672: ERROR: syntax error, unexpected TOK_CONSTVAL

The fix stage had named its buffers after the stage, ``7_fix_buffer_1``, and the netlist writer
does not escape a leading digit. Its slack, electrical, DRC, LVS and goals passed, with setup
+0.248 ns and hold +0.041 ns. The top's sign-off passed slack, so ``scan_out[0]`` met its
functional budget, and failed clocks:

::

    FAIL  clocks       11 of 13 items passed, 235 s
            fail slew/func/typ_1p20V_25C: 223.35 ps (at most 150), g_link[0].u_result_slice_merge.skid_data[21]$_DFF_P_/CLK; 4 of 5870 pins over

The top's tree splits a leaf whose registers lie more than 250 um from its buffer, and grouped the
far registers eight at a time in list order. The regrouped ties had moved the placement, and one
group joined two pairs of link-slice registers at x = 1,907 and 2,760 um behind one
``sg13g2_buf_16``. The far registers are now grouped by location, at most eight to a group and
120 um across (commit 3ac9286). On this attempt's tree the balance step then added 87 groups and
copies for 84, and the two group nets of about 1,000 um are gone. The buffers' names start with
a letter (commit 4402ef2). The attempt was stopped during the top's DRC, and the fifth started
from a fresh clone.

Attempt 5
---------

The fifth attempt started at commit 3ac9286 at 02:02 from a fresh clone with an empty ``build/``.
Both levels reached GDS by 03:12, the lane in 24 minutes and the top in 46. The lane came out as in
attempt 4, and its sign-off passed: SIGNOFF PASS, 29 checks, with setup +0.248 ns, hold +0.041 ns,
19.11 mW and a die of 1,471,600 um2. The top's clocks and slack passed, and electrical failed:

::

    FAIL  electrical   17 of 19 items passed, 108 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst hold7861/A 3.094 ns (at most 2.507), eco_antenna_297/A 3.094 ns (at most 2.507)

The ten pins lie on three camera input nets, ``cam_r_data[22]``, ``[23]`` and ``[25]``, each from its
port on the north edge to a hold buffer in the channel between lanes 0 and 1. No report before the
ECO listed them. The ECO's diodes made these nets new to the router, its incremental global route
sent them round a lane, and each read 0.92 to 1.02 pF extracted, which the port's driving cell
takes to 3.09 ns. A port has no cell that the fix stage could upsize. The fix stage now puts a
``sg13g2_buf_8`` at the port of each extracted slew or load violator whose net a port drives, with
the net's loads and diodes behind it and a diode of its own on the port's short net (commit
992288e). On attempt 5's ECO database its first pass buffered the three ports, and the second pass
read no slew or load violator, with setup unchanged at +0.205 ns. The sixth attempt started from a
fresh clone at 03:27.

Attempt 5 went on through every step of ``make signoff``. Apart from the top's electrical check,
everything passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on attempt 5
   * - lane sign-off, ``--record``
     - PASS, 29 checks. Setup +0.248 ns, hold +0.041 ns, 19.11 mW, die 1,471,600 um2
   * - top sign-off, ``--record``
     - FAIL, 29 passed, failed electrical (above). Slack, clocks, DRC (1,717 s), LVS, levels, IR
       (0.737%), goals and the rest pass: setup +0.205 ns, hold +0.039 ns, 119.38 mW, die
       10,057,000 um2
   * - scan shift, final netlists
     - PASS
   * - flat timing
     - PASS in both modes at both corners. Func: setup +0.205 ns slow, hold +0.039 ns fast,
       insertion 4.139 ns of 5.1 ns, skew 0.545 ns of 0.7 ns. Shift: hold +0.039 ns fast
   * - floorplan checks of both levels, supply points
     - PASS, 28 points on their ring wires
   * - PLL, TopMetal2, hold buffers, latency, mutant proof
     - PASS, 14 cycles without contention
   * - stricter antenna deck
     - PASS, 0 markers. The marker of attempt 3 on ``hold8293`` is gone

The top of attempt 5 was also taken on by hand from its ECO database through the fix stage of
commit 992288e, the final stage and the GDS, in a scratch folder, and the stricter antenna deck
found no marker on that GDS (0 markers, 12 minutes). Its sign-off, run by hand on that layout with
attempt 5's lane, in a clone of commit 992288e, passed:

::

    PASS  electrical   19 of 19 items passed, 145 s
    PASS  drc          3 of 3 items passed, 1676 s
    SIGNOFF PASS huangshan_stm: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup read +0.201 ns, hold +0.040 ns and power 119.38 mW. This layout was not built by one unbroken
``make signoff``, so it signs nothing off. It shows that the fix stage's port buffers mend the
electrical check on attempt 5's layout, as an unbroken run from commit 992288e has still to confirm.

.. list-table::
   :header-rows: 1

   * - Top of attempt 5
     - Unbroken build (commit 3ac9286)
     - Fix stage of commit 992288e, by hand
   * - slew violators in the fix stage's first report, then in the final database
     - 10, 10
     - 10, 0
   * - sign-off electrical
     - FAIL, 10 pins up to 3.094 ns (limit 2.507 ns)
     - PASS
   * - sign-off setup, hold (ns)
     - +0.205, +0.039
     - +0.201, +0.040
   * - stricter antenna deck
     - 0 markers
     - 0 markers
   * - top sign-off
     - FAIL, 29 passed
     - PASS, 30 passed

Attempt 6
---------

The sixth attempt ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 992288e with an empty ``build/``, in a checkout beside the folder of locked limits, so that
sign-off's lock check applied. It started at 03:27 and ran unbroken. Its stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Top
   * - synthesis, floorplan, scan, power grid, placement and stitching
     - 2 min 15 s
     - 1 min 48 s
   * - clock tree
     - 2 min 38 s
     - 1 min 20 s
   * - route, with repair at global route
     - 7 min 6 s
     - 16 min 31 s
   * - ECO
     - 9 min 29 s
     - 19 min 11 s
   * - fix stage, two passes with their extraction
     - 3 min 35 s
     - 11 min 44 s
   * - final database, views and GDS
     - 1 min 16 s
     - under 1 min
   * - sign-off, ``--record``
     - 10 min 9 s
     - 29 min 18 s

The lane came out as in attempt 5. The top's fix stage buffered the three camera ports, as in the
scratch run, and its second pass found no slew or load violator and nothing within 0.1 ns of
failing.

Both sign-off runs passed:

::

    SIGNOFF PASS stm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS huangshan_stm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result on attempt 6
   * - lane sign-off, ``--record``
     - PASS, 29 checks. Setup +0.248 ns, hold +0.041 ns, 19.11 mW, IR drop 0.07%, die 1,471,600 um2
       within its goal of 1,486,000 um2
   * - top sign-off, ``--record``
     - PASS, 30 checks, DRC in 1,752 s. Setup +0.201 ns, hold +0.040 ns, 119.38 mW, IR drop 0.74%,
       die 10,057,000 um2 within its goal of 10,158,000 um2
   * - scan shift, final netlists
     - PASS, top chains of 4,886 to 4,890 cells, no bit lost
   * - flat timing
     - PASS in both modes at both corners. Func: setup +0.201 ns slow, hold +0.040 ns fast,
       insertion 4.139 ns of 5.1 ns, skew 0.545 ns of 0.7 ns. Shift: hold +0.040 ns fast
   * - floorplan checks of both levels, supply points
     - PASS, lane utilization 52.5%, plain channels 39.84 um, 28 points on their ring wires
   * - PLL, TopMetal2, hold buffers, latency
     - PASS: 3.21 mV at 6 mA, TopMetal2 5.00 um apart, hold buffers 2.05% and 0.61%, 14 cycles
   * - mutant proof
     - PASS
   * - stricter antenna deck
     - PASS, 0 markers
   * - four-state reset check
     - PASS

The plan's spread of the lane's extracted clock tree, 0.35 ns, is missed: 0.424 ns at the slow
corner, where the clock-tree stage left 0.231 ns. Flat skew stays within the specification's
0.7 ns. The cause was not traced.

Release run
-----------

After the ``--record`` runs had renewed ``runs/signoff.csv`` in the clone, ``signoff run
signoff/NAME.toml --release`` ran at each level on attempt 6's layouts, each with its own output
folder, the lane's beside the top's ``--record`` run and the top's beside the last project checks.
Nothing was pending at either level. The clone's pending list still held two rows of the
project's own, for flat timing and the antenna check, which sign-off does not read, and both
items passed in the run. The release commit empties the list.

::

    SIGNOFF PASS stm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS huangshan_stm: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared 17 figures at each level with the renewed file and passed. ``make
handoff`` then collected the hand-off from attempt 6's build, with the release runs' reports:

::

    handoff: huangshan_stm sign-off verdict PASS
    handoff: wrote build/handoff/MANIFEST.tsv, 71 files
    handoff: PASS, 71 files in build/handoff

The manifest names commit 992288e for every file, marked ``-dirty``, since the ``--record`` runs had
rewritten ``runs/signoff.csv`` in the clone, the one tracked file that differed, which the release
commit takes over. The whole ``make signoff`` took 2 h 17 min, from
03:27 to 05:44, and ended with exit status 0.

Repeats left in the flow
------------------------

A reading of the flow's changes since the closure build found two pieces in the wrong place, left
as they are so that the release commit's flow stays the one that built the release. The fix stage's
and the ECO's port buffer (``buffer_port`` in ``flow/resize.tcl``) repeats the scan inputs' port
buffer of stitching (``buffered_port_net`` in ``flow/scan_stitch.tcl``), which differs only in its
net's name and in legalizing at once. The top's clock tree takes ``split_by_location`` from the tie
procedures in ``flow/ties.tcl``. Joining the two port buffers, and moving the splitting into a shared
file, changes the front end's net names and needs a new build of both levels.
