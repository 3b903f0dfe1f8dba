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
       across 255 frames (mutant 93), and resumes whose joining row counts first, with the left camera
       opening and with the right (E-7)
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
last two gates, new cells of the patch, take 1.03 and 2.07 ns on their output nets. The patch's cells
were legalized up to 314 um from their planned places, since the rows round the sequencer are full,
and the repair on the extracted wires stopped six times on nets whose global routes had lost pins
(RSZ-0074), each then kept as it was. The legalization, not the routing, sets this figure.

Before and after
----------------

The ECO's top was not completed: the run reached the first fix pass, and the figures below come
from its databases up to there. Cells come from ``scripts/eco_cells.tcl`` on the
routed patch, ``9_patch.odb``, against the release's final top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.0 top
     - ECO
   * - setup, slow corner
     - +0.201 ns, extracted
     - -3.250 ns extracted after routing, -2.857 ns after the repair on the extracted wires
   * - hold, fast corner
     - +0.040 ns, extracted
     - +0.003 ns extracted after routing, +0.026 ns after the repair
   * - cells added, removed, resized, moved
     - none
     - 1,470, 930, 42 and 25 in the routed patch
   * - nets routed again
     - none
     - the patch's nets, 551 kept signal nets over changed cells and the 162 nets that the markers named
   * - routing markers
     - 0
     - 0 after eight rounds in the patch
   * - IR drop, DRC, LVS, antennas
     - 0.74%, clean, clean, 0 markers
     - not reached; ``check_antennas`` finds none after two rounds of diodes (24 diodes)

.. image:: huangshan_stm_eco.png

The picture is this run's routed patch round the row sequencer, 600 x 400 um from (1250, 1050) um:
new cells red, removed cells blue, kept cells grey (``scripts/eco_png.py``).

What failed or went unchecked
-----------------------------

* ``repair_antennas`` stops with SIGSEGV on the ECO's database, in the repair stage and in the
  release's fix stage alike, so the repair stage places its own diodes, one a violating gate pin and
  round, and the fix stage stops. The kit's stricter antenna deck was not run on the ECO.
* The ECO's top is not complete. Its patch routes clean, but extracted it misses setup by 3.25 ns,
  2.86 ns after the repair on the extracted wires, on a sequencer path whose last new gate drives a
  900 um net: the patch's cells were legalized up to 314 um from their planned places, and the global
  routes' estimate, on which the patch was repaired, read that path as met. The first fix pass routed
  clean but stopped in ``repair_antennas`` (SIGSEGV) on 46 nets over the ratio, and the second, the
  final database, sign-off, flat timing, scan shift, the stricter antenna deck and the other checks
  were not run on it. Placing
  the patch nearer its logic, with room made round the sequencer, and repairing long patch nets by
  their length, are the next steps.
* The frozen part of the ECO's configuration, ``signoff/huangshan_stm_eco_frozen.toml``, was generated
  from the earlier form's routed patch and must be generated again (``make eco-frozen``) from the
  ECO's final top. The ECO's goals in the design plan are derived from the netlist difference and that
  run, and have not been judged on a final top.
* Release 1.1's build from a clean clone, its ``--release`` sign-off and its hand-off have not been
  run.
* Mutant 91 survives on the patched RTL (design review, section Surviving mutants).
* The second camera's first row of a resumed frame is taken with eight lines owed (review finding
  E-6), and five meetings of requests stay unchecked by the bench, each with its reason in the
  interface specification, section Requests that meet.
* The netlist difference matches registers by name, and the two registers that synthesis leaves
  unnamed by the name of their input net. Its proofs cover the combinational logic between registers,
  ports and macros only. That the patched database equals the patched synthesis is for sign-off's
  equivalence check on a complete ECO, which was not reached.
* Repeats left in the ECO's code: the Liberty function parser of ``flow/netlist_diff.py`` repeats the
  token reader of ``scripts/cell_models.py``, which writes Verilog where the ECO needs a tree; the
  unroute loop of ``unroute_changed_cells`` repeats the one in the fix stage, and the ECO's synthesis
  rule repeats the top's. Sharing them means editing the fix stage and the synthesis rules that built
  release 1.0, so they were left for a change that rebuilds it.
