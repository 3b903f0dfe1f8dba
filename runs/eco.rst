Frame-naming ECO
================

Release 1.1 fixes how frames are named and paired by a functional ECO on the signed-off top
(design plan, section ECO). The interface specification states the rule in section Camera inputs,
subsection Frame expiry and two new rows of the table in section Requests that meet, and the design
review lists the faults found in the change (section Review of the frame-naming change). This record
gives the reason lines from release 1.0, the netlist difference, the ECO stage's runs on the release
build and what stays open.

Reason
------

The patched bench, run once on the release's RTL (``signoff run`` with checks design and bench on the
ECO's configuration, the sources of ``build/eco/src`` with ``rtl/`` taken from release 1.0), fails
three of its twelve runs. These lines are the ECO's reason:

::

    fail run/test=rejoin: BENCH FAIL [451439.1 ns] frame 13 line 0 left searched, an overrun line was due
    fail run/test=frame_alias: BENCH FAIL [248315.4 ns] frame 1 line 0 left searched, an overrun line was due
    fail run/test=long_stall: BENCH FAIL [626193.9 ns] long stall: 6 lines still owed at cycle 72044

The other nine runs pass on release 1.0. The same bench passes every run on the patched RTL.

Bench
-----

The bench keeps sign-off's limit of twelve runs. ``reset_min`` covers both halves of its sweep in one
run, and the former ``skew`` frames open ``frames``. ``rejoin``, ``frame_alias`` and ``long_stall``
are the three runs of the design review's section Surviving mutants, each extended by the cases of
the review of the change, and the checks of the meetings that the top can make were added to
``reset_min``, ``offsets``, ``config_reset`` and ``stall``. Each new check was seen to fail on a
scratch copy of the patched RTL with one fault put in, and none of those copies is kept.

``long_stall`` also plays both forms of review finding E-8. In the first, the first rows of two
frames are dropped in turn while eight lines are owed, the right camera's row of the earlier frame
last, and both frames must be dropped whole. A second schedule does the same, but the right camera's
row of the earlier frame counts only once the owed count has fallen, and it must still be dropped.
In the second form, the right camera's first row of a frame is dropped, the right camera resumes the
next frame once one line has left, and the left camera's first row of the dropped frame counts one
cycle after that resume. It must be dropped, and only the resumed frame's lines may leave. The fixed
sequencer passes all three. Each was seen to fail on a scratch copy of the fixed RTL with a fault
put in: the last dropped frame kept in place of the newest, mutant 109 of sign-off's draw (a resume
test of inequality against the newest dropped frame, on the right camera), and the other camera's
first row of any frame taken once a frame has resumed. The first error lines, in that order:

::

    BENCH FAIL [1515312.5 ns] cycle 174472: a line leaves that no camera row asked for (beat 4000000040000000)
    BENCH FAIL [1789590.2 ns] frame 447 line 0 left as an overrun line within the skew limits
    BENCH FAIL [1709729.6 ns] frame 438 line 0 beat 281: pixels 562 and 563 are 40000000 40000000, expected 85875533 975c5533

The first and third come from the bench before the second schedule was added, which starts the
third schedule 26,383 cycles later. On that bench the patched RTL before the fix fails the run with
the first and third of these lines. In the second form its owed count reaches nine, as a display
added to a scratch copy of its sequencer showed (review finding E-6), and a line owed at the stall
then leaves overrun results from its beat 281.

The last schedule of ``long_stall`` owes eight lines, lets the right camera alone open frame 8,
whose row is dropped, releases the stream 100 cycles later, and lets the left camera join frame 8
850 cycles after the release, while seven lines are owed and before either camera resumes. Frame 8
must be dropped whole, and the two-line frame that follows 7,000 cycles after the release must be
searched. It catches mutant 103 of the draw on the restructured sequencer (section Depth of the fix),
which keeps no dropped right first row as the newest dropped frame and so resumes frame 8 at the
left row. On a scratch copy of the patched RTL with that mutant made by hand, the run's first error
lines are:

::

    BENCH FAIL [2155048.0 ns] frame 467 line 0 left as an overrun line within the skew limits
    BENCH FAIL [2164136.5 ns] cycle 249217: a line leaves that no camera row asked for (beat 24e8000024710000)

The bench matches lines in order, so the mutant's lone line of frame 8 is first taken for line 0 of
the next frame. The schedule adds 23,330 cycles, and ``long_stall`` now runs 250,976 cycles, so the
bench's watchdog moved from 2 ms to 2.5 ms.

With this bench, sign-off's checks design, bench, mutants and coverage pass on the ECO's
configuration: all twelve runs, 30 of 30 mutants over all modules and 18 of 20 in control logic
(mutants 91 and 99 survive), 100% of lines and 99.5% of branches.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What it adds
     - Release 1.0
   * - ``rejoin``
     - a camera's second ``sof`` within the pairing window of a frame it joined (the design review's
       run), frames opened by both cameras in one cycle and then by one of them again (E-1), frames whose
       joining row counts before the opening one, the first after reset among them (E-2), and a resume
       6,300 cycles after a stall with the joining row first
     - fails, first error above
   * - ``frame_alias``
     - 129 lone right frames while a left row waits (the design review's run), the right camera silent
       while the left opens 255 frames and then sending ``sol`` rows (E-3), queue heads 128 frames
       apart (E-4), and a row that counts one cycle after its frame expired
     - fails, first error above
   * - ``long_stall``
     - a stall across 127 frames, so that the next frame lies 128 after the last decided line (E-5),
       across 255 frames (mutant 93), resumes whose joining row counts first, with the left camera
       opening and with the right (E-7), two frames whose first rows are dropped in turn, also with
       the earlier frame's right row counted after the owed count fell, and a dropped frame's first
       row that counts after the next frame resumed (E-8, both forms)
     - fails, first error above
   * - ``stall``
     - a frame whose opening row is dropped and whose joining row counts after the owed count fell,
       dropped whole, a right frame opened alone by a late ``sof``, and left and right rows of different
       lines counted in one cycle with seven lines owed
     - passes
   * - ``reset_min``, ``offsets``, ``config_reset``
     - the outcomes of the table's meetings that the top can make: which value a register keeps across a
       control reset, a core reset during a write, configuration writes just before and after a frame's
       ``sof``, READY in the access after SOFT_RESET and a write during it
     - passes

Netlist difference
------------------

``flow/netlist_diff.py`` compared the release's synthesized top, ``build/huangshan_stm/1_synth.v``,
with the synthesis of the patched RTL, which ``make synth-eco`` writes with the release's script and
settings. The patched netlist has 13,914 cells against the release's 13,667 (Yosys's statistics of
the two runs), and both were read as Yosys writes them as JSON:

::

    netlist_diff: read 20341 and 20604 cells (1 s)
    netlist_diff: 5957 registers, clock gates and macros matched by name (1 s)
    netlist_diff: encoded 37890 variables (2 s)
    netlist_diff: round 1: 5481 new nets proved equal to old ones, 6234 proofs, 753 refuted (17 s)
    netlist_diff: round 2: 5528 new nets proved equal to old ones, 6440 proofs, 912 refuted (21 s)
    netlist_diff: round 3: 5528 new nets proved equal to old ones, 6440 proofs, 912 refuted (21 s)
    netlist_diff: 377 new nets proved equal to an old net inverted (22 s)
    netlist_diff: add 1232 cells (53 registers), remove 863 (4 registers), reconnect 255 pins (29 s)

The patch with the fix of review finding E-8 synthesizes to 13,928 cells, and its comparison with
the same release netlist gives:

::

    netlist_diff: round 3: 5566 new nets proved equal to old ones, 6395 proofs, 829 refuted (30 s)
    netlist_diff: 310 new nets proved equal to an old net inverted (31 s)
    netlist_diff: add 1467 cells (61 registers), remove 882 (4 registers), reconnect 255 pins (45 s)

The eight registers beyond the earlier 53 hold the resumed frame. The ECO stage below was run
with the earlier patch and its 1,232 added cells.

The first comparison, by structure alone, found 5,607 cells to add. ABC maps the whole flat top at
once, so unchanged logic comes out in other gates, and only the proofs of equal function bring the
patch down to the logic that the change reaches. Most of it is the row sequencer's decision: the
expiry of queue heads and of the last decided line enters the choice of the line to decide, and with
it the next state of each queue entry, the storage counts, the feed and the configuration adoption.
The 53 new registers are the cameras' claim flags and newest frame numbers, the sequencer's newest
frame, the frames and lost flags of both cameras and the last dropped frame. The four removed
registers held the flag of an opening row, which the sequencer no longer reads.

ECO stage
---------

The stage was developed on the release build itself: each run below started from its final top
(``build/huangshan_stm/8_final.odb`` of release 1.0, checksum f88a6e58) and the release's lane views,
with the netlist difference of the same patched RTL or an earlier form of it, at 6 or 8 threads. The
release's lane database and GDS were only read (checksums 7c36a8f2 and 20f98c99 before and after).

The first run placed each new cell at the mean of its neighbours, the drivers of its clock and reset
among them, so that the new registers landed up to a millimetre from their logic near the clock
root, and it left the patch in synthesis's smallest sizes without buffers. Extracted, its worst path
read -18.5 ns:

::

    9_fix_before slow: setup WNS -18.478 ns, TNS -2694.081 ns; hold WNS 0.165 ns, TNS 0.000 ns
    9_fix_before slew, capacitance and fanout violators: 189, 28, 119

Clock, reset and wide nets no longer place a cell, and each new register takes a new leaf buffer on
the nearest branch of the tree with room, within 15 to 115 um of that branch's driver. The second
form repaired the patch on the placement's estimate, with every other net and every start cell away
from the patch kept dont_touch, and read -0.23 ns there but -2.1 ns once routed and extracted, on a
sequencer path of twenty gates through long wires. A repair on the extracted wires only resized,
since its rebuffering stopped on nets whose global routes had lost pins (RSZ-0074), and left the
worst path where it was (TNS -138 to -30 ns, WNS -2.1 ns). The stage now repairs on the global routes
of the patch's nets, as the release's route stage did with its margin of 0.3 ns, keeps each net that
stops the repair and runs it again, and repairs once more on the extracted wires in a stage of its
own.

The patched RTL as committed, with every net free to the router, left 35 markers after the router's
first 12 passes, 25 spacing and 10 short markers on Metal2, most of them between new cells and the
clock tree's root nets, such as ``clknet_1_0_0_clock_region_spine1_1_out_regs`` beside ``eco_21784``.
In that placement 124 clock nets had Metal1 or Metal2 wires over changed cells, 16 of them with the
tree's double-spacing rule. More passes stopped at 32 markers, and rounds in the same session that
ripped up the nets round the markers ended at 47, 49 and 66.

The stage now differs in three ways, and the run below is the first with all of them.

* Every legalization of the ECO keeps cells from under the clock tree's Metal1 and Metal2 wires, by a
  placement blockage 0.5 um wider than each such shape, for the legalizer only. No clock net then
  crosses a changed cell (none of 1,512, against 124 clock nets before).
* Detailed routing holds every routed net that the change leaves alone: for the routing session each
  becomes a special net whose wires are fixed shapes, and only the changed nets are routed. The 551
  kept signal nets whose Metal1 or Metal2 wires cross a changed cell are routed again instead, since
  they may block its pins.
* Routing runs in rounds of a session each. The first routes the changed nets in five passes, and
  each later round holds every net but those that the markers so far name, with the router's full
  schedule.

The run started from the release's final top as before, at 6 threads for the patch stage and 12 for
routing. Its patch stage gave:

::

    ECO: add 1232 cells, remove 863, reconnect 255 pins
    ECO: removed 930 cells
    ECO: stitched 53 new flops into the chains
    ECO: legalized 1242 new cells, the farthest 314.1 um from its planned place
    ECO: repair may change 1871 nets and the cells on them, 21826 cells and 21350 nets are kept
    9_patch_global slow: setup WNS -3.342 ns, TNS -286.989 ns; hold WNS -0.556 ns, TNS -61.744 ns
    ECO: 0 firm start cells kept their masters, repair resized 42 start cells, 25 of them moved
    9_patch_global_repair slow: setup WNS 0.080 ns, TNS 0.000 ns; hold WNS -0.556 ns, TNS -56.802 ns
    9_patch_global_repair fast: setup WNS 2.995 ns, TNS 0.000 ns; hold WNS -0.230 ns, TNS -24.245 ns

The ten new leaf buffers stand 15 to 115 um from their branches' drivers. The hold figures on the
global routes lie on the release's own paths into the staging SRAMs, which repair may not touch, and
which the release met on its extracted wires. The 25 resized start cells that moved are the only start
cells off their places.

Three faults of the router had to be worked round. It refuses the guides of a special net (DRT-0218),
so the held nets' guides are set aside and restored after routing. With the release's access points
in the database it corrupted its heap while writing new ones (SIGABRT in ``dbITerm::setAccessPoint``,
seen under gdb), so the stage clears them first, as a session read from DEF has none. A second route
in one session, after the first had held and released nets, refused the guides of three freed nets
that a fresh session took, and went from 83 markers to 159 and then 200, where fresh sessions went
from 85 to 25 and 12. A freed net whose guides the router still refuses stays held.

The first round left 85 markers, and the later rounds, at 1 to 4 minutes each, left 25, 12, 6, 3
and 3. The last three lay between freed signal nets and clock nets, which the stage then held in
every case; clock nets without the tree's double-spacing rule are now freed too, and the run went on
from its sixth round with that rule, at 12 threads:

::

    ECO: 9_patch_route round 1 left 85 markers, 134 signal nets named so far are free
    ECO: 9_patch_route round 2 left 25 markers, 148 signal nets named so far are free
    ECO: 9_patch_route round 3 left 12 markers, 155 signal nets named so far are free
    ECO: 9_patch_route round 4 left 6 markers, 158 signal nets named so far are free
    ECO: 9_patch_route round 5 left 3 markers, 158 signal nets named so far are free
    ECO: 9_patch_route round 6 left 3 markers, 158 signal nets named so far are free
    ECO: 9_patch_route round 7 left 1 markers, 162 signal nets named so far are free
    ECO: released 23266 held nets
    Every signal net has a wire
    ECO: 18 nets over the antenna ratio

The eighth round left no marker. No round needed to hold a refused net again: the refusals came only
with several routes in one session.

Extracted, the patched top misses setup by far more than its global routes showed:

::

    9_repair_before slow: setup WNS -3.250 ns, TNS -151.484 ns; hold WNS 0.104 ns, TNS 0.000 ns
    9_repair_before fast: setup WNS 2.678 ns, TNS 0.000 ns; hold WNS 0.003 ns, TNS 0.000 ns
    9_repair_sized slow: setup WNS -2.857 ns, TNS -14.475 ns; hold WNS 0.206 ns, TNS 0.000 ns

The repair resized or added 735 cells, and their routing, in the same rounds, left 200, 40, 18, 5, 1
and 1 markers and none after the seventh round. 21 nets then broke the antenna ratio at 23 gate pins.
``repair_antennas`` stopped with SIGSEGV in ``setDiodeLoc`` on this database, in a session of its own,
as it had in a session that had removed cells, so ``flow/top/eco_antenna.tcl`` places one diode beside
each such pin itself and legalizes the diodes alone. A first form left each diode's net with its
wire, and three rounds left 18, 18 and 18 nets over the ratio (cumulative Metal3 ratios of 215 to 508
against 200), as if no diode counted, which points to the routing rounds leaving a net that kept its
wire unjoined to its new diode (not checked). The stage now unroutes each diode's net and routes it
globally again while the diode joins it, and the rounds route it in detail:

::

    ECO: 21 nets over the antenna ratio
    ECO: placed 23 antenna diodes beside 23 gate pins over the ratio, 21 nets unrouted
    ECO: 9_repair_antenna round 1 left 1 markers, 2 signal nets named so far are free
    ECO: 1 nets over the antenna ratio
    ECO: placed 1 antenna diodes beside 1 gate pins over the ratio, 1 nets unrouted
    ECO: 0 nets over the antenna ratio

With the repair's cells routed and the diodes in, the release's fix stage read the top again and
left it far from met:

::

    9_fix_before slow: setup WNS -3.269 ns, TNS -34.433 ns; hold WNS 0.204 ns, TNS 0.000 ns
    9_fix_before fast: setup WNS 2.678 ns, TNS 0.000 ns; hold WNS 0.023 ns, TNS 0.000 ns
    9_fix_sized slow: setup WNS -2.890 ns, TNS -27.089 ns; hold WNS 0.204 ns, TNS 0.000 ns

The fix stage is the release's own script, whose detailed routing lets every net move. On the 382
nets of its 206 changed cells it went from 9,884 violations in its first pass to 4 in its eleventh
and to no marker at the end, at 12 threads, but left 46 nets over the antenna ratio, and its
``repair_antennas`` then stopped with SIGSEGV in ``setDiodeLoc``, as on the repair stage's database:

::

    Detailed routing left 0 markers
    [INFO ANT-0002] Found 46 net violations.
    Antenna round 1
    [INFO GRT-0012] Found 46 antenna violations.
    Signal 11 received

The release's fix stage therefore cannot serve the ECO as it stands. Its routing would need the ECO's
held rounds and its antennas the ECO's own diodes, in an ECO form of the stage, so that the script
that built release 1.0 stays as it is. The second fix pass, the final database and the GDS were not
reached.

The worst path runs from ``u_sequencer.right_head[2]`` through 25 cells to ``line_first``, and its
last two gates, new cells of the patch, take 1.03 and 2.07 ns on their output nets. The repair on the
extracted wires stopped six times on nets whose global routes had lost pins (RSZ-0074), each then kept
as it was. This record first laid the figure on the legalization, which moved a few cells up to 314
um. The next section shows that the cause lay elsewhere.

Timing of the patch
-------------------

Three causes lay behind the gap between the global routes' figure and the extracted one, each traced
on the databases of the run above and of the runs below.

* Metal5's capacitance. The kit's layer correlation gives Metal5 0.086 fF/um. A least-squares fit of
  the extracted nominal wire capacitance of the routed patch's 3,615 signal nets over 100 um against
  their length on each layer gives Metal2 0.144, Metal3 0.164, Metal4 0.145 and Metal5 0.187 fF/um.
  The kit's values for Metal2 to Metal4 lie 12 to 17% above the nominal fit, about where the slow
  corner's 12% more capacitance puts them, and Metal5's lies 2.2 times below it. The new nor3's net to
  ``line_first``, 976 um long and 854 um of it on Metal5, read 89 fF on the global routes and 220 fF
  extracted. The ECO's stages now estimate Metal5 at 0.209 fF/um, the fit at the slow corner.
* Chains spread along their way. Each new cell sat at the mean of its drivers and its sinks, so a chain
  of new gates towards a far sink spread along the way, each weak gate driving a few hundred um: the
  nand3 ``eco_22458`` drove 338 um and the nor3 ``eco_22459`` 976 um to ``line_first`` at x = 2786 um.
  Only 23 of the 1,242 new cells were legalized more than 50 um from their planned places. Each new
  cell now sits at the mean of its drivers, or of its sinks if it has no placed driver, so that a chain
  stays by its logic and its last gate drives the long net, where repair can buffer it.
* The stage's own estimate. Estimated in the session that had placed and routed the patch, the worst
  path read 0.8 to 0.9 ns better than on the same database in a fresh session (+0.080 against -0.78
  ns on the run above, +0.139 against -0.770 ns on run B below), and the fresh figure lay nearer the
  extracted one. The release's database gives the same figure both ways, so the difference arises once
  the patch has changed the netlist. An estimate from the stored guides before the patch stopped
  ``repair_design`` with EST-0104 (inconsistent parasitics state). The repair on the global routes now
  runs in ``flow/top/eco_patch_repair.tcl``, one step a session (slew and load, then setup and hold,
  and a last session that reports and checks), each session estimating every net from the stored
  routes first, so that repair updates only the nets that it changes.

A repair on the extracted wires could resize only cells on the patch's nets, while the worst paths ran
through kept cells of the release, such as a sg13g2_nor4_1 taking 0.83 ns. Paths that fail after the
change pass through it, since the release met setup with 0.2 ns to spare, so the repair on the
extracted wires now also frees the kept cells on the paths within the ECO's setup margin for resizing,
their nets staying kept: 746 cells on the run below.

Two other ideas changed nothing and were not kept. Synthesizing the patched RTL for a period of
6,000 ps instead of 8,680 ps gave the same netlist difference (1,232 cells added, 863 removed, 255 pins
reconnected), since ABC's default script mapped it alike. A global route of every net at the start of
the repair on the extracted wires, meant to give repair complete routes, gave the same figures
(-0.467 ns) and the same eleven stops on nets whose routes miss pins (RSZ-0074) as the estimate from
the stored guides alone.

Each run started from the release's final top. Run A added the Metal5 value alone, run B also the
placement among drivers and a second setup repair after legalization, all in one session, run E the
repair in steps of a session each, from run B's legalized patch, and run F the stage as committed,
run E without its second setup step. The figures are slow-corner setup WNS.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Global routes, in the stage
     - Global routes, fresh session
     - Extracted after routing
     - After repair on extracted wires
   * - the run above
     - +0.080 ns
     - -0.78 ns
     - -3.250 ns
     - -2.857 ns
   * - A, Metal5
     - -0.898 ns
     - -1.649 ns on the ``line_first`` path
     - -2.308 ns
     - not run
   * - B, placement among drivers
     - +0.139 ns
     - -0.770 ns
     - -1.593 ns
     - -0.672 ns, and -0.467 ns with kept cells on failing paths resized
   * - E, a session a step
     - each step's first figure is fresh
     - -0.432 ns after setup and hold, -0.665 ns after setup again
     - not routed
     - not run
   * - F, the stage as committed
     - each step's first figure is fresh
     - -0.432 ns
     - -0.894 ns, with one marker left
     - not run

Run E's third step, a second setup repair after legalization, read worse in the next session than the
step before it (-0.665 against -0.432 ns, TNS -27.2 against -15.1 ns), so the stage no longer has it.
Run F's routing left 200, 124, 23, 19, 8, 4 and then 1 marker in each of its last four rounds, a
Metal4 spacing between ``VDD`` and the freed net ``net8153`` that the router never cleared, so the
stage stopped after its tenth round. Its extracted figure comes from the last round's database. An
eleventh round with ``net8153`` unrouted and routed anew, within guides drawn round its old wire, left
the same marker at the same place, (1568.74, 1311.52) um on Metal4 beside a VDD strap, so that change
was not kept. Whether a new cell's pin there cannot be reached beside the strap was not checked. The
ECO's databases below come from run B's patch, routed, with the committed repair pass on its
extracted wires, since run F was routed only as this record was written.

Run to sign-off
---------------

Run B's patch was routed in seven rounds (219, 141, 58, 17, 6, 4 and 0 markers), extracted at
-1.593 ns, and repaired on its extracted wires by the committed repair pass, with 746 kept cells on
failing paths free to be resized. That pass read -0.467 ns in its own session. Its changes were routed
in six rounds (298, 116, 52, 11, 5 and 1 markers, then none), 22 nets over the antenna ratio took 23
diodes and a second round 2 more, and the release's final stage then wrote the top from the repair
pass's database. The ECO's fix pass was not run for want of time, since each routing round took 7 to
16 minutes. The final top's extracted timing:

::

    8_final slow: setup WNS -1.697 ns, TNS -127.783 ns; hold WNS 0.162 ns, TNS 0.000 ns
    8_final fast: setup WNS 2.660 ns, TNS 0.000 ns; hold WNS -0.008 ns, TNS -0.008 ns
    8_final slow across both levels: insertion 3.683 to 4.217 ns, skew 0.534 ns

The worst path runs between two of the sequencer's new ``newest_frame`` registers through new xor,
xnor and a21oi gates of the smallest sizes, two of which take 1.43 and 1.33 ns. Their nets detour:
``eco_16210_Y`` joins three pins 190 um apart with 198 um of wire in the routed patch and 513 um after
the repair's changes were routed, and ``eco_16232_Y`` joins two pins 174 um apart with 452 to 463 um.
The held wiring round the sequencer leaves the router few free tracks, and the global routes, on
which the repair judged these nets, do not show the detours.

Sign-off on that top, with the frozen part generated from it (``make eco-frozen``), from a copy of
the project outside its usual place, so that the lock was not compared:

::

    FAIL  structure    6 of 7 items passed
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_left_staging.feed_entry[114]$_DFF_P_.RESET_B
    FAIL  slack        39 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.6974 ns (at least 0), u_sequencer.newest_frame[7]$_DFF_PN0_/Q to u_sequencer.newest_frame[0]$_DFF_PN0_/D; 156 of 12834 endpoints miss, by 127.8 ns in all
            fail hold/func/fast_1p32V_m40C: -0.008146 ns (at least 0), right_data[19]$_DFF_P_/Q to g_link[0].u_write_slice.in_data[19]$_DFF_P_/D; 1 of 12789 endpoints miss, by 0.008146 ns in all
    PASS  frozen       6 of 6 items passed
    FAIL  equiv        4 of 6 items passed
            fail registers: 4 of 5911 registers' next states differ from the synthesised netlist: u_left_staging.feed_entry[114], u_left_staging.feed_entry[188], u_left_staging.feed_entry[40], u_left_staging.feed_entry[41]
    FAIL  rtl          4 of 6 items passed
            fail registers: 4 of 6031 registers' next states differ from the RTL: u_left_staging.feed_entry[114], u_left_staging.feed_entry[188], u_left_staging.feed_entry[40], u_left_staging.feed_entry[41]
    FAIL  routing      4 of 9 items passed
            fail rules/Metal_Spacing/Metal2: 206 in .../routing/violations.txt
            fail rules/Metal_Spacing/Metal4: 21 in .../routing/violations.txt
            fail shorts: 31 shorts: _06887_ to u_sequencer.g_right_entry[4].name[14] on Metal2 at 1517.760 1346.435 um, ...
    FAIL  gatesim      12 of 24 items passed
    FAIL  lvs          10 of 11 items passed
            fail shorts: 31 shorts: net6243 [_14078_/B (1333.68, 1253.07)] with _05289_ [_14182_/Y (1380.72, 1351.35)], ...
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M2.b: 196 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1432.26, 1350.90) in huangshan_stm, ...
            fail rule/M4.b: 22 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (1108.80, 1243.41) in huangshan_stm, ...
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 4298 (at most 4000)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL huangshan_stm_eco (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, slack, goals, record; not applicable: lock, rebuilt, faults

Two faults of the stage lie behind these, beside the timing.

* A removed tie cell. The netlist difference listed the tie cell ``_27313_`` among the removed cells,
  since it reads the loads of a tie as taking a constant in both netlists, and the patch stage removed
  it while four staging registers' ``RESET_B`` still hung on its net. Those registers then differ from
  the patched synthesis (equiv, rtl), and the gate-level runs and the power and IR workload fail on
  the data that they hold. The patch stage now keeps a removed tie cell whose net still has a kept
  load, and stops on any other removed cell that still drives a kept cell. Its first session, run
  again with the fix from the release's top, kept the one tie and removed 929 cells.
* Wiring faults that the router did not mark. The routing rounds ended with no marker, yet sign-off's
  routing check and LVS find 31 shorts, 206 spacing violations on Metal2 and 21 on Metal4, most of
  them in the changed region round the sequencer and some between two kept nets. Held nets are special
  nets for the session, and the faults suggest that the router does not check wires against them as
  it checks regular nets. The cause within the router has not been traced. A probe on the repair
  pass's routed database, with guides drawn round every wire and no net held, read 2,081 violations by
  the router's own rules in its first pass and 590 after three passes, so such a pass sees what the
  held rounds missed, but it routes kept nets again.

The rerouted nets, 4,298, also exceed the ECO's goal of 4,000: the repair pass's changes and the nets
that its markers named came on top of the patch's.

Sign-off's other 19 checks passed on this top, frozen among them with 927 removed cells, 59 moved
start cells, 53 added registers and 10 added clock buffers listed under its exceptions, and the goals
for cells added, removed and moved. The record check fails until ``runs/signoff.csv`` has a row for
the ECO's configuration from a ``--record`` run.

``scripts/check_eco_flops.tcl`` reads the new registers' clock arrivals and judges their hold on the
final top (``make eco-flops``). With a hold margin of 1 ns given, it was seen to fail ("hold slack below
1.000 ns"):

::

    check_eco_flops: slow release registers 5675, arrival 3.717 to 4.217 ns, mean 3.976 ns
    check_eco_flops: slow new registers 53, arrival 3.718 to 4.211 ns, mean 3.931 ns
    check_eco_flops: fast release registers 5675, arrival 1.459 to 1.645 ns, mean 1.560 ns
    check_eco_flops: fast new registers 53, arrival 1.458 to 1.645 ns, mean 1.546 ns
    check_eco_flops: worst hold slack at a new register 0.361 ns, at u_sequencer.left_frame[3]$_DFFE_PN0P_/D
    check_eco_flops: PASS

Held wiring and its patches
---------------------------

The detailed router adds small rectangles to a net's wire where a segment would break a minimum-area
rule, stored as patches (``RECT`` in a DEF's routing). The release's top holds 41,027 of them, 31,656
on Metal2, 7,913 on Metal3, 1,413 on Metal4 and 45 on Metal5. The stage read a held net's shapes with
the database's path iterator, which leaves patches out, so every held net lost its patches for the
routing session and the router drew new wires over them without a marker. Each of the 258 faults that
sign-off's routing check found on the run to sign-off lies within 0.4 um of a patch of one of its two
nets, such as a Metal2 patch of ``cfg_offset[8]`` 0.17 um from a wire of ``cfg_t2[1]``, where the rule
is 0.21 um. ``wire_patches`` in ``flow/top/eco_common.tcl`` now reads them from the wire's encoding, and
stops on a patch whose layer it cannot tell. Read over the release's top, it finds all 41,027.

Run G is the stage as committed with that fix, from the release's top at 8 threads. Its patch stage
repeated run F's figures exactly (-0.432 ns on the global routes in a fresh session). Its patch was
routed in seven rounds, which left 271, 161, 28, 5, 2, 1 and 0 markers, with the 570 kept nets whose
low wires cross a changed cell routed again and 337 nets that the markers named freed. Sign-off's
routing check, run alone on the routed patch with a copy of the ECO's configuration that names it,
passes:

::

    PASS  routing      6 of 6 items passed, 135 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Extracted, the routed patch reads -0.966 ns, and the repair on its extracted wires -0.641 ns in its
own session, where eight nets stopped the repair (RSZ-0074) and were kept:

::

    9_repair_before slow: setup WNS -0.966 ns, TNS -78.969 ns; hold WNS 0.114 ns, TNS 0.000 ns
    9_repair_sized slow: setup WNS -0.641 ns, TNS -28.451 ns; hold WNS 0.206 ns, TNS 0.000 ns
    9_repair_sized fast: setup WNS 2.678 ns, TNS 0.000 ns; hold WNS 0.028 ns, TNS 0.000 ns

The worst path after that repair runs from the release's ``left_name[5]`` through 26 cells to the
new register ``u_sequencer.dropped_frame[4]``. Eight of them are the release's own, and an unchanged
sg13g2_nand4_1 among them takes 1.00 ns. Five rebuffer cells of the repair add 0.13 to 0.24 ns each.

The repair's changes were routed in rounds that left 148, 47, 23, 13, 5, 2, 1, 1, 1 and 1 markers.
From the sixth round to the tenth one marker stayed, a short on Metal2 between the freed net
``net5404`` and the via stack of a ``VSS`` strap on TopMetal1 at (1561.8, 1315.3) um, beside the
output pin of the release's buffer ``place5404``. Every net round it was held, so the router could
not move the pin's neighbours. The rounds now also free the signal nets with a wire within 2 um of a
marker against a supply, and the eleventh round, with the 28 nets so named free, cleared that short.

The rounds after it did not converge. They left 4, 1 and 1 markers, each round's few in other places
of one crowded area round (1550, 1300) um, where each round cleared one marker and made another.
There the patch placed its cells densest. The 25 um tile at (1575, 1300) um holds 163 cell pins after
the patch, where the densest tile of the release's whole top holds 110, and the 50 um tile round it
went from 38% to 76% of its area in cells.

.. image:: huangshan_stm_eco_run_g.png

The picture is run G's top after its seventeenth repair round, 250 x 200 um from (1450, 1200) um,
with new cells red, removed cells blue and kept cells grey (``scripts/eco_cells.tcl`` on that round's
database, then ``scripts/eco_png.py`` with ``--area 1450 1200 1700 1400 --width 1000``). At that point
the stage had added 1,651 cells, removed 929, resized 78 start cells and moved 55.

Two further changes to the rounds were tried from the fourteenth round on, and neither is kept:

* Freeing the nets within 2 um of every marker, not only of one against a supply: rounds 14 to 17
  left 1, 2, 4 and 14 markers, with 14 to 29 nets named round each marker.
* Freeing for each round only the nets that the last round's markers name, with their neighbours,
  instead of every net named so far, and drawing each freed net's guides one global cell wider round
  its wire and on every layer from Metal1 to Metal5: round 18, with the 250 nets so freed, was still
  working on one region, on one thread, after 40 minutes, and was stopped.

Run G therefore has no repaired top, and its fix pass, final database and sign-off were not run.

The patch with the fix of review finding E-8 went through the patch stage once, as committed, from
the release's top at 8 threads, with its netlist difference against the same release netlist. It
adds 1,478 cells with the clock leaves, removes 950, and its global routes read in the check step:

::

    9_patch_global_check slow: setup WNS -2.152 ns, TNS -161.974 ns; hold WNS 0.171 ns, TNS 0.000 ns
    9_patch_global_check fast: setup WNS 2.062 ns, TNS 0.000 ns; hold WNS 0.008 ns, TNS 0.000 ns

That is 1.7 ns worse than the earlier patch's -0.432 ns. The worst path runs from ``left_name[13]``
through 37 cells, 27 of them new gates, to ``u_sequencer.dropped_frame[0]``. In the fixed RTL the
right row's decision reads the resumed frame and the owed count that the left row's decision leaves,
and the update of the newest dropped frame compares the right row's frame with what the left row's
drop leaves, so the two decisions are chained. Which RTL terms the path's gates come from was not
traced. The densest 25 um tile then holds 178 pins. That patch was not routed.

Two changes to the patch itself were tried and not kept:

* Holding the 570 kept nets whose low wires cross a changed cell, instead of routing them again, left
  1,187 markers after the patch's first round, 868 of them shorts at the new cells' pins, and after
  two rounds 894 nets were free against 882 in run G, so it saved no rerouted net.
* A padding of two sites on each side of each new cell in the patch's legalization lowered the densest
  tile to 128 pins after legalization and 144 after the repair steps, but the global routes then read
  -0.716 ns in a fresh session against -0.432 ns, and its routing was not run.

Depth of the fix
----------------

The fix of review finding E-8 chained the two rows' decisions. The right row compared its frame with
the resumed frame that the left row's decision left, with an 8-bit subtraction after that choice,
and the update of the newest dropped frame compared the right row's frame with the frame that the
left row's drop left, after the right row's whole decision. The sequencer now makes each comparison
of the right row's frame in parallel, against the resumed frame, the newest dropped frame and the
left row's frame, and the left row's outcome only chooses among the results. The decided line's name
is chosen by the right head's age alone, since an older right head is never paired with the left
head nor younger than it, and the first-line flag by the same choice between the two heads' own
line-number tests.

The restructured sequencer is the sequencer of commit 68d3563 in function. Yosys's equivalence
passes (``equiv_make``, ``equiv_simple``, ``equiv_induct``) prove all 1,335 of its equivalence points
against that sequencer, with registers matched by name and a plain stand-in for the kit's clock
gate. The same check fails on a copy whose first-line flag takes the other head's test. The proof was
run once and is not part of the flow. The bench, mutants and coverage on the ECO's configuration
pass as before. Mutant 103 of the new draw survived that bench, and a schedule added to ``long_stall``
now catches it (section Bench).

OpenSTA on the synthesized netlists, with an ideal clock and no wires, gives the worst slack into
the sequencer's registers at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - Worst slack
     - Endpoint
   * - release 1.0
     - +3.09 ns
     - ``feed_group_beat[7]``
   * - patch of commit 68d3563
     - +2.11 ns
     - ``right_queue_stored[6]``
   * - restructured patch
     - +2.99 ns
     - ``right_queue_stored[3]``

The restructured patch's comparison with the release's netlist gives:

::

    netlist_diff: round 3: 5658 new nets proved equal to old ones, 6537 proofs, 879 refuted (22 s)
    netlist_diff: 317 new nets proved equal to an old net inverted (23 s)
    netlist_diff: add 1423 cells (61 registers), remove 854 (4 registers), reconnect 255 pins (33 s)

Run H took the restructured patch through the patch stage from the release's top at 8 threads. With
the comparisons in parallel but the decided name chosen as before, the check step read -1.125 ns on
the global routes, against -2.152 ns, on a path from ``u_sequencer.left_head[2]`` through the
decision to ``issue_group[7]``. Half of its 8.8 ns ran in new gates that the patch had placed at
the mean of their drivers: a gate with one near and one far driver sat halfway, so that the path
crossed 291, 161, 249 and 253 um nets between them.

The further steps of run H, each judged on the check step's global routes:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Patch stage
     - Setup, slow
     - Worst path, densest 25 um tile
   * - as committed, comparisons in parallel (H1)
     - -1.125 ns
     - to ``issue_group[7]``, 155 pins
   * - new cells spread by the global placer at density 0.6 from their legal places, start cells
       locked, and legalized again (H2)
     - -0.715 ns
     - to ``u_sequencer.decided_name[4]``, 147 pins
   * - H2 with the repair's buffer chains removed (H3)
     - -0.621 ns
     - to ``line_first``, 147 pins
   * - H3 with the decided name chosen by the right head's age alone, the restructured patch as
       committed, placed and repaired as H3 (H4)
     - -0.387 ns
     - to ``line_first``, 182 pins

In H2 the worst path held 16 buffers of the smallest size in a row, all of the setup repair's own
(``rebuffer8552`` to ``rebuffer8567``), on a net of about 40 um, and they added 1.9 ns. The timing
step now takes out every repair buffer that drives only another repair buffer or is the only load of
one, and moves its loads to its input net. It took out 28 buffers in H3 and 9 in H4, and the path to
``u_sequencer.decided_name[4]`` went from -0.71 ns to -0.06 ns. OpenROAD's ``remove_buffers`` was
tried first, and the incremental global route that was open then stopped with an edge usage of
65,535 (GRT-0229), since that command destroys the buffers' nets.

In H3 the worst path chose the decided line's name and then tested its 12 line bits for zero, and a
sg13g2_nor4_2 drove the result 1.2 mm to the release's ``line_first`` register at (2786, 1206) um.
With the name chosen by the right head's age and each head's line bits tested ahead of that choice,
the same path reads -0.39 ns in H4. Its tile of 182 pins at (1550, 1250) um holds 36 cells, 15 of
them new. The 75 um square round it holds 824 pins in H4, against 782 in H3.

The placer was also tried in other forms on H1's legalized patch. Starting from a fresh initial
placement of the new cells read -0.674 ns, and a density of 0.5 read -0.734 ns. Its timing-driven
mode stopped with a floating-point exception in both forms. From the planned places, where many new
cells share a point, it threw cells up to 1,745 um away, so the stage legalizes them first.

Before and after
----------------

The release's figures come from its sign-off, the ECO's from the run to sign-off above. Cells come
from ``scripts/eco_cells.tcl`` on the ECO's final top against the release's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.0 top
     - ECO
   * - setup, slow corner
     - +0.201 ns, extracted
     - -1.697 ns extracted on the final top (-3.250 ns on the earlier form above)
   * - hold, fast corner
     - +0.040 ns, extracted
     - -0.008 ns extracted, at one endpoint
   * - cells added, removed, resized, moved
     - none
     - 1,690, 930, 80 and 59
   * - nets routed again
     - none
     - the patch's nets, the kept signal nets over changed cells, the nets of the repair's changes and
       the 349 and 343 nets that the markers named in the two passes
   * - routing markers, DRC, LVS
     - 0, clean, clean
     - 0 markers from the router, but 31 shorts and 227 spacing violations by sign-off's routing
       check, and 218 spacing violations by DRC
   * - nets rerouted
     - none
     - 4,298, against the goal of 4,000
   * - IR drop, antennas
     - 0.74%, 0 markers
     - IR not run (its workload fails on the removed tie); ``check_antennas`` finds none after two
       rounds of diodes (25 diodes)

.. image:: huangshan_stm_eco.png

The picture is the ECO's final top round the row sequencer, 600 x 400 um from (1250, 1050) um:
new cells red, removed cells blue, kept cells grey (``scripts/eco_png.py``).

What failed or went unchecked
-----------------------------

* ``repair_antennas`` stops with SIGSEGV on the ECO's database, in the repair stage and in the
  release's fix stage alike, so the repair stage places its own diodes, one a violating gate pin and
  round, and the fix stage stops. On the run to sign-off the kit's stricter antenna deck finds no
  marker on the ECO's GDS with the lanes (``make eco-antenna``).
* The ECO's top misses setup by 1.697 ns and hold by 0.008 ns extracted (run to sign-off), on new
  sequencer paths whose weak gates drive detoured nets. The ECO's fix pass was not run on it. Run G
  reads -0.966 ns extracted after routing its patch and -0.641 ns after its repair on extracted wires,
  whose routing rounds did not converge in the crowded area round (1550, 1300) um, so no top of run G
  was finished, fixed or signed off.
* Sign-off's 31 shorts and 227 spacing violations on the run to sign-off came from the patches that
  held nets lost. The fix was checked by sign-off's routing check on run G's routed patch only. Run F's
  marker against ``VDD`` was not traced further. Run G's marker against ``VSS`` was cleared once the
  nets round it were freed.
* The ECO routed 4,298 nets again, over its goal of 4,000, and its sign-off has no row in
  ``runs/signoff.csv`` yet. Each check that failed on the run to sign-off has a row in
  ``signoff/pending`` under the ECO's configuration, with its figure.
* The removed tie cell is fixed in the patch stage, and the fix was run through the stage's first
  session only. Sign-off's structure, equivalence, gate-level, power and IR checks have not been run
  on a top built with it.
* The ECO's global routes read Metal5 at the corrected capacitance, and the release's flow keeps the
  kit's value, with which release 1.0 met timing on its extracted wires. Why the second estimate in a
  session reads kept nets with less wire is not traced within the tool.
* The frozen part of the ECO's configuration, ``signoff/huangshan_stm_eco_frozen.toml``, was generated
  by ``make eco-frozen`` from the run to sign-off, whose removed cells include the tie cell that the
  stage now keeps. It must be generated again from the next complete ECO.
* On the run to sign-off, ``make eco-floorplan`` (the floorplan and the 28 supply points),
  ``make eco-flops`` and ``make eco-antenna`` pass. Flat timing, scan shift, the PLL, TopMetal2,
  hold-buffer, latency and four-state checks and the mutant proof were not run on the ECO's top, since
  it fails sign-off.
* Release 1.1's build from a clean clone, its ``--release`` sign-off and its hand-off have not been
  run.
* Mutant 91 survives on the patched RTL with review finding E-8 fixed. A bounded check finds no input
  that tells it apart within 26 cycles, and an induction proof with every register held equal fails
  in its induction step, so it is neither caught nor proved equivalent (design review, section
  Review of the frame-naming change).
* The ECO stage has not been run with the patch that fixes review finding E-8, so its placement,
  routing and sign-off figures above belong to the earlier patch.
* Two outcomes of the fixed sequencer are not played by the bench: the other camera resuming at a
  later frame when it never joins the resumed one, and a later frame's first row that finds eight
  lines owed after a resume, which starts the drop again.
* Four meetings of requests stay unchecked by the bench, each with its reason in the
  interface specification, section Requests that meet.
* The netlist difference matches registers by name, and the two registers that synthesis leaves
  unnamed by the name of their input net. Its proofs cover the combinational logic between registers,
  ports and macros only. Sign-off's equivalence check on the run to sign-off proved every register of
  the ECO's netlist against the patched synthesis but the four on the removed tie.
* Repeats left in the ECO's code: the Liberty function parser of ``flow/netlist_diff.py`` repeats the
  token reader of ``scripts/cell_models.py``, which writes Verilog where the ECO needs a tree; the
  unroute loop of ``unroute_changed_cells`` repeats the one in the fix stage, and the ECO's synthesis
  rule repeats the top's. Sharing them means editing the fix stage and the synthesis rules that built
  release 1.0, so they were left for a change that rebuilds it.
