# huangshan-stm

huangshan-stm is the space-time stereo matcher of a laser-sweep metrology scanner ASIC. It takes the rectified peak-time maps of a left and a right camera, one 32-bit pixel per camera per clock, finds for every left pixel the adjacent right pixel pair on the same row whose peak times bracket its own, and returns one 32-bit result per pixel on a 64-bit AXI4-Stream: the integer disparity, a 6-bit subpixel fraction and a grade from amplitude agreement. It is built in IHP SG13G2 at 115.2 MHz, as a top level `huangshan_stm` with four left-row staging SRAMs, the analog team's PLL and the shared logic, and four hardened lane partitions `stm_lane` with four bank SRAMs each.

![Top level, routed](runs/huangshan_stm_route.png)

The picture is the routed top: the four lanes (blue) in two rows around the spine, the four staging SRAMs in the spine, and the PLL in the southwest corner, with the power grid and fill over the rest.

## Release 1.0

Release 1.0 is signed off. Its layouts come from one unbroken `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of commit 992288e with an empty `build/`, beside the locked limits so that sign-off's lock check applied (runs/closure.rst, section Attempt 6). In that run both levels end in SIGNOFF PASS, the lane `stm_lane` with 29 checks and the top `huangshan_stm` with 30, and flat timing and every own check pass. `signoff run --release` at each level on the same layouts then gave SIGNOFF PASS with nothing open (runs/closure.rst, section Release run), and `make handoff` collected the hand-off from them. The release commit differs from 992288e only in documents, run records, the emptied pending list and `runs/signoff.csv` from the run's `--record` sign-off, none of which the flow reads. The RTL is frozen at commit d22858e (doc/plan.rst, section RTL freeze).

The table gives the release build's figures.

| Target | Specification | Measured on the release build | Run |
| --- | --- | --- | --- |
| Lane sign-off | SIGNOFF PASS | PASS, 29 checks, and PASS with `--release` (30, the record compared) | sign-off, lane |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks, and PASS with `--release` | sign-off, top |
| Function | bench passes at both levels | 16 items at the top, 4 at the lane, all pass | sign-off bench |
| Search rate, four lanes | at least 1,300 pixels per thousand cycles | 1,617 | sign-off bench, workload |
| Mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | lane 97.1% and 90.9%, top 100% and 99.4% | sign-off coverage |
| Setup and hold, lane, extracted, both modes | met | setup +0.248 ns, hold +0.041 ns | sign-off slack, lane |
| Setup and hold, top, extracted, both modes | met | setup +0.201 ns, hold +0.040 ns | sign-off slack, top |
| Setup and hold, flat, extracted | met | func: setup +0.201 ns, hold +0.040 ns; shift: hold +0.040 ns | make flat-timing |
| Insertion delay, flat, PLL output to every flop and SRAM | at most 5.1 ns | up to 4.139 ns slow, 1.626 ns fast | make flat-timing |
| Skew, flat | at most 0.7 ns | 0.545 ns slow, 0.225 ns fast | make flat-timing |
| Lane clock tree, extracted | spread at most 0.35 ns (plan) | 0.424 ns slow, 0.201 ns fast, missed | lane final stage |
| Forwarded clock, edge against the mean register arrival | near the mean (plan) | -0.001 ns slow, -0.011 ns fast | top final stage |
| Static IR drop | at most 1.5% a level | lane 0.07% (0.84 mV), top 0.74% (8.84 mV) | sign-off ir |
| DRC and LVS | clean | lane clean, top clean | sign-off drc, lvs |
| Antennas, top GDS with the lanes, stricter deck | none over the limit | 0 markers | make check-antenna |
| Router markers | none | lane 0, top 0 | sign-off routing |
| Lane utilization | 52% at placement | 52.5% at placement, 56.5% final | check-floorplan-lane, sign-off placement |
| Top plain channels | at most 40 um | 39.84 um | check-floorplan-top |
| Placed cells | about 75,000 in the first estimate, about 119,000 in the corrected plan (design plan, section Rates and sizes) | 120,247, lane 23,964 (95,856 for four), top 24,391 | `make count-cells` (scripts/count_cells.tcl) on the final databases |
| Group latency | at most 16 cycles without contention | 14 (17 with contention) | check-latency |
| Hold buffers | under 10% of cell area | lane 2.05%, top 0.61% | check-hold-buffers |
| PLL halo and supply | halo free of cells, no signal over it, 12 mV at 6 mA | 0 cells, 0 shapes, 3.21 mV, 0.60 mA/um | check-pll |
| TopMetal2 lines wider than 5 um | 5 um apart over 50 um | none wider than 5 um, 5.00 um | check-topmetal2 |
| Scan | four chains a level, shift without loss | 4 chains of 4,886 to 4,890 cells, no bit lost | make scan-shift-final |

## Release 1.1, under way

Release 1.1 fixes how frames are named and paired (doc/interface.rst, section Camera inputs and its subsection Frame expiry) by a functional ECO on release 1.0's final top, with the lanes, the top's outline and pins and the RTL and scripts of release 1.0 kept as they are (doc/plan.rst, section ECO). The same patch mends the drop and resume faults of review findings E-13 to E-16 and the false status events at a core reset of finding E-17, which release 1.0 has too (doc/design_review.rst, section Review of the frame-naming change). The patch, the bench that checks it, the ECO stage, its sign-off configuration `signoff/huangshan_stm_eco.toml` and its place in `make signoff` are in the repository. Release 1.1 is not declared yet.

The mend keeps the newest frame at every start of a drop, resumes a camera at any first row of a frame that resumes, whether that row is taken, taken as a partner or ignored as a row of a decided line, ages the kept frames out after 128 openings, and keeps the control side's receivers of the status events on the control reset behind a registered difference that a synchronized copy of the core reset gates (runs/eco.rst, section The mend of E-13 to E-17). Three reviews of the mend, each given the specification and the changed modules alone, found faults that the mend then covered. The bench plays the cases of these findings, each of which fails on the RTL before the mend, and four cases of the reviews, three of which fail on the mend's first form. `make eco-reset-events` shows the core reset's window on the RTL before the mend and on release 1.0's RTL, and passes on the patch.

This commit's patch adds 2,068 cells with 108 registers and removes 973, where the mend's earlier form added 1,691 with 92 and the patch before the mend 1,537 with 79. Its row sequencer keeps each queue entry's expiry in a register, where the earlier form's decision read a subtraction after the head's multiplexer, and compares the next newest frame's two first rows side by side. `make eco-proofs` proves both equal to the earlier form, so the function is unchanged (doc/design_review.rst, section Review of the frame-naming change). The last finished layout of the mended patch is run W's, on this patch with the stage of commit d684748 and recorded at this commit, whose sign-off has run only in part (below). The last one with a full sign-off is run T's, on the earlier form, made with the stage of commit 6c416f7 and recorded at commit a924ac0. It started the restore step from run S's fixed top, which runs R and S had placed, routed, repaired and fixed from a clean rebuild of release 1.0, and left out the close pass (runs/eco.rst, sections Run R, Run S and Run T). Its sign-off ends in SIGNOFF OPEN with 28 checks passed and slack, electrical, goals and record open, DRC, LVS, routing, equivalence, the gate-level runs, power (120 mW) and IR drop (0.76%) among those passed. Run T misses setup by 0.501 ns at the slow corner, on the path from the queue heads to `line_first`, its control reset's root gate drives 77 reset pins against the fanout limit of 8, and it counts 2,133 cells added, 1,051 removed, 91 moved and 5,239 nets rerouted against the ECO's goals of 2,000, 1,000, 60 and 4,000. Every project check and flat timing but its slow setup pass on it.

The stage as committed differs from run T's in the close pass, which moves the new cells that the last paths reach by a detour and may resize a kept cell where its stronger twin fits in place, in fanout buffering in the patch's first repair step, in a check of the whole top before a routing round ends, in leaving out the fix pass, and in hanging new clock leaves only on branches whose buffers are all leaf buffers (runs/eco.rst, sections Run U, Run V and Run W). Run U, an earlier form of the close pass on run S's fixed top, read -0.318 ns routed and kept a VDD short that its rounds did not report. Run V, the stage of commit 355b175 with the earlier form on a clean rebuild of release 1.0 that repeats the release's figures, buffered the control reset's 77 loads before routing, routed the patch in five rounds with the whole-top check clean after the last, read -0.645 ns on the extracted patch, and was stopped in the repair pass. Run W, the registered flags with the stage of commit d684748 on the release rebuilt again from committed files, met setup on the patch's global routes by 0.008 ns at the slow corner, where run V read -0.247 ns, and hold by 0.042 ns at the fast corner. Routed and extracted, its patch reads -0.777 ns at the slow corner, and its repaired top -0.638 ns, where the repair had planned +0.101 ns (runs/eco.rst, section Run W). Its final top, after the close pass, reads -0.538 ns at the slow corner on 62 endpoints and +0.031 ns of hold at the fast corner, and sign-off's slack, electrical and routing checks alone have run on it: routing passes, no net exceeds the fanout limit, and two kept nets that the close pass's routing stretched from about 1.2 mm to 8.4 and 7.5 mm miss the slew and load limits. The worst paths run from the camera inputs' name registers and the new `newest_frame` register through about 25 cells of frame comparison and drop decision to `dropped_event`, `dropped_frame` and the right queue's flags, and the release's tree clocks `dropped_event` 0.41 ns before the name registers. Nine of run W's 18 new clock leaves hung one level above the tree's branches and clocked their flops 0.13 to 0.36 ns early. The layout rows of the table below give run Q's figures on the patch before the mend, run T's on the mend's earlier form and run W's on this commit's patch.

The table gives what has been run for release 1.1. The function rows come from sign-off on the ECO's configuration with checks lock, design, bench, mutants and coverage on this commit's patch, as `make ci` runs them.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Bench on the patched RTL | every run passes | PASS, 17 of 17 items, the twelve runs in 52 s on a loaded machine, over sign-off's 40 s | ECO sign-off, bench, this commit |
| Cases of E-13 to E-17 on the RTL before the mend | fail | each fails, first errors recorded | ECO bench and `make eco-reset-events` (runs/eco.rst, section The mend of E-13 to E-17) |
| New runs on release 1.0's RTL | fail, as the ECO's reason | `rejoin`, `frame_alias` and `long_stall` fail, the other nine pass | ECO bench with the release's RTL (runs/eco.rst, section Reason) |
| Mutants | 26 of 30, and 14 of 20 in control | PASS, 30 of 30 and 18 of 20, survivors 91 and 99 | ECO sign-off, mutants, this commit |
| Mutant 99 (release's 97) | proved equivalent | PASS, k-induction at depth 4 | `make eco-proofs` |
| Coverage | 90% of lines and branches | PASS, 99.8% of lines and 99.2% of branches | ECO sign-off, coverage, this commit |
| Status events across core resets | STATUS and OVERRUN_COUNT kept | PASS on the patch, FAIL on release 1.0's RTL | `make eco-reset-events` |
| Four-state reset check on the patched RTL | pass | PASS | `make eco-xcheck` |
| Netlist difference | smallest patch | 2,068 cells added with 108 registers, 973 removed, 349 pins reconnected | `flow/netlist_diff.py` in `make eco-top`, run W |
| Registered expiry flags and newest frame | equal to the earlier form | PASS, k-induction at depth 4 | `make eco-proofs` |
| ECO's setup and hold, patch before the mend | met | +0.073 ns extracted at the slow corner, +0.026 ns at the fast corner | ECO sign-off, slack, run Q |
| ECO's equivalence, routing, DRC, LVS, patch before the mend | proved, no marker, clean | PASS | ECO sign-off, run Q |
| Gate-level runs, power, IR drop, patch before the mend | pass, IR at most 1.5% | PASS, 120 mW on the workload, 0.76% | ECO sign-off, run Q |
| ECO's goals, patch before the mend | cells added, removed and moved, nets rerouted within the design plan's bounds | 1,915 added, 924 removed, 52 moved, within bounds; 4,565 nets rerouted against at most 4,000, missed | ECO sign-off, goals, run Q |
| Project's checks and flat timing, patch before the mend | pass | PASS, setup +0.073 ns slow, hold +0.026 ns fast, insertion 4.253 ns and skew 0.597 ns slow | `make eco-checks`, run Q |
| ECO's setup and hold on the mend's earlier form | met | setup -0.501 ns at the slow corner, missed; hold +0.027 ns at the fast corner | ECO sign-off, slack, run T |
| ECO's setup after the close pass with moved cells | met | -0.318 ns routed and extracted at the slow corner, missed; no final top | close pass, run U |
| ECO's fanout before routing, this commit's stage | at most 8 | `control_rst_n`'s 77 loads on 12 buffers; no final top to sign off | patch step, runs V and W |
| ECO's setup and hold on global routes, this commit's patch | met | setup +0.008 ns at the slow corner, hold +0.042 ns at the fast corner | patch step, run W |
| ECO's setup and hold on the routed and extracted patch, this commit's patch | met | setup -0.777 ns at the slow corner, missed; hold +0.009 ns at the fast corner | patch stage, run W |
| ECO's setup and hold on the repaired top, this commit's patch | met | setup -0.638 ns at the slow corner, missed; hold +0.033 ns at the fast corner | repair pass, run W |
| ECO's setup and hold on the final top, this commit's patch | met | setup -0.538 ns at the slow corner on 62 of 12,944 endpoints, missed; hold +0.031 ns at the fast corner | ECO sign-off, slack alone, run W |
| ECO's electrical check on the final top, this commit's patch | fanout at most 8, slew and load within the limits | fanout met; slew 6.661 ns at `_20270_/A0` against 2.507 ns and load 1,300 fF at `place6104/X` against 600 fF, missed | ECO sign-off, electrical alone, run W |
| ECO's routing check on the final top, this commit's patch | no marker | PASS | ECO sign-off, routing alone, run W |
| ECO's fanout on the mend's earlier form | at most 8 | 77 at the control reset's root gate, missed | ECO sign-off, electrical, run T |
| ECO's goals on the mend's earlier form | at most 2,000 added, 1,000 removed, 60 moved and 4,000 nets rerouted | 2,133, 1,051, 91 and 5,239, missed | ECO sign-off, goals, run T |
| ECO's other sign-off checks on the mend's earlier form | pass | PASS, 28 checks with DRC, LVS, routing, equivalence (8 of 19,871 compare points on random cycles, not proved), gate-level runs, power 120 mW and IR drop 0.76% | ECO sign-off, run T |
| Project's checks and flat timing on the mend's earlier form | pass | every check passes, `make eco-flops` once it judged the control clock's new registers (commit d21942f); flat timing fails the slow corner's setup, -0.501 ns, with insertion 4.179 ns and skew 0.514 ns | `make eco-checks`, run T |

## What is closed and what is open

Closed: the specification, the review table with each case's test (doc/design_review.rst), the reference model, the RTL of both levels (frozen), the bench with its mutants and coverage, the four-state reset check, the PLL's views, the constraints of both levels and modes, the flow from synthesis to GDS at both levels with scan, clock trees, routing, extraction, a timing ECO and two passes of the fix stage, one unbroken `make signoff` with SIGNOFF PASS at both levels, the `--release` sign-off of both levels, the hand-off (`make handoff`) from that build, flat timing and the lane budgets derived from it, the scan shift through the final netlists, the forwarded clock's offset and the control clock's insertion on the layout, the project's own checks with the supply-point check and the cell count by class, and the induction proof of one mutant (`make proofs`).

Open:

- The mend of review findings E-13 to E-17 has two final tops and neither signs off. Run T's, on the mend's earlier form, fails setup by 0.501 ns at the slow corner, the fanout limit at the control reset and the ECO's goals in a full sign-off. This commit's patch, with the heads' expiry registered, met setup and hold on the patch's global routes but misses setup by 0.538 ns on its final top, whose electrical check also fails the slew and load limits on two kept nets that the close pass's routing stretched sevenfold (run W). The cone from the camera inputs' names and the newest frame to the drop decision is still too deep for the release's tree, which clocks `dropped_event` 0.41 ns before the name registers, and it is to be made shallower in the RTL, as the heads' expiry was, before the next layout. This commit's change of the clock leaves' placement in the tree has not been laid out to a routed top. The whole-top check in every routing round and the fanout buffering in the patch step ran in run W, whose rounds ended with no marker, no top of this stage has reached sign-off. Run W's flow report on the repaired top lists the release's own drivers over the fanout limit and one kept repeater whose net gained three antenna diodes (runs/eco.rst, sections Run T, Run V and Run W). Run Q's layout, on the patch before the mend, stays the ECO's last top that met timing.
- The ECO's top routes 4,565 nets again on run Q against the goal of 4,000. The patch's own nets and those of its removed cells come to 3,745 of them, and the rest are resized cells' nets, kept nets that cross new cells and the nets round the router's markers in the sequencer's dense area, of which the restore step gave 131 their release wires back. Runs H, I, M, N, O, P and Q have missed it with three kinds of change, and it stays pending with its figures (runs/eco.rst, sections Run Q and What failed or went unchecked). The mended patch is larger, 2,068 cells against 1,537, and run T routes 5,239 nets again and misses the goals for cells added, removed and moved too. Synthesis maps the sequencer's unchanged logic differently with each change elsewhere, by up to about 100 cells, so the cell goals need a netlist difference that reuses the release's cells below a changed net (runs/eco.rst, section What the patch's size follows). Each open check is listed in `signoff/pending` with its figure. Release 1.1 waits on a final top of the mended patch that signs off, the goals, a `--record` run and the build from a clean clone.
- The lane's extracted clock tree spreads 0.424 ns at the slow corner against the plan's 0.35 ns, where its clock-tree stage left 0.231 ns. The cause is not traced. The ECO routes every net again, the clock nets included. Flat skew stays within the specification's 0.7 ns.
- Release 1.0, as handed off, departs from the specification where a camera joins a frame twice, where frame numbers wrap while a row waits, and where a frame's joining row counts first in a resume, and the bench runs `rejoin`, `frame_alias` and `long_stall` fail on it. It also has no frame expiry, decides no line again once the queue heads lie 128 frames apart, searches a frame that one camera resumed against the other camera's row of a frame dropped whole, still sends line 0 of a frame whose joining first row was dropped with eight lines owed, never resumes a camera whose first row of the resuming frame is ignored as a row of a decided line and loses a camera's frames once 128 frames have opened after the other camera resumed alone (findings E-15 and E-16), and can set a sticky bit or raise OVERRUN_COUNT at a core reset (finding E-17). Release 1.1's patch mends each of these, and they close when its top replaces release 1.0.
- Mutants 91 and 99 survive on the ECO's RTL, within the bars. Mutant 99 is proved equivalent. Mutant 91 is neither caught nor proved: the inputs that told it apart all made the design depart from the specification too (review findings E-8, E-9 and E-13), and E-13's input no longer tells it apart on the mended RTL (design review, section Review of the frame-naming change).
- One case of the mend's first review, a camera that skips the resume frame and whose first row of a later frame is ignored as a row of a decided line, is played by the bench but passes on the mend's first form too, so no bench run is seen to fail on it. The reviews' own simulations are not part of the project.
- Meetings of requests that the bench does not check: in release 1.0's bench ten, in the ECO's bench four, each with its reason in doc/interface.rst, section Requests that meet.
- The PLL's views were written from the specification's figures and have not been compared with the analog team's views, and the PLL is a black box in DRC and LVS (doc/integration.rst, section What was checked).

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`. The ECO's netlist difference needs the Python package `python-sat` (`pip install python-sat`), and its patch needs `patch` and `git`.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the bench with mutants and coverage at both levels and on the ECO's patched top as sign-off does, runs the check of status events across core resets on the patched RTL and the four-state reset check, takes the lane through global placement with its floorplan check, and runs sign-off's early constraint checks on the lane's placed database and the top's netlist.

Other targets:

| Target | Result |
| --- | --- |
| `make synth-lane synth-top` | netlists in build/stm_lane and build/huangshan_stm |
| `make place-lane place-top` | placed databases of both levels; the top's is placed on the routed lane's abstract |
| `make check-floorplan-lane check-floorplan-top` | the floorplan and scan checks of the placed levels |
| `make bench` | the bench under sign-off, top level |
| `make cases` | the bench cases from the reference model |
| `make stitch-lane stitch-top scan-shift` | scan chains and the scan shift simulation |
| `make views-lane views-top` | both levels to GDS, with the lane's hand-off views in build/stm_lane/handoff |
| `make views` | the hand-off views of both levels and the PLL |
| `make flat-timing lane-budgets` | flat timing across both levels and the lane budgets, after both sign-off runs |
| `make signoff` | every level to GDS, sign-off at each level, and the project's own checks, then the ECO's top with its sign-off and checks |
| `make handoff` | the views of both levels and the PLL, flat timing, the sign-off reports and a manifest in build/handoff, taken from the last `make signoff` without rebuilding, with the top's LEF and Liberty written from its final database, and a failure on any missing or empty view |
| `make eco-src` | the release's sources with the ECO's patch applied, in build/eco/src |
| `make eco-top` | the ECO's top from the release's final top: patched synthesis, netlist difference, patch, routing, repair and close passes, the restore of kept nets' release wires, final database and GDS in build/huangshan_stm_eco |
| `make signoff-eco eco-checks` | sign-off of the ECO's top, then flat timing, scan shift, floorplan, own checks, antennas, the four-state reset check, the mutant proof and the status events across core resets on it |
| `make eco-reset-events` | status events across core resets on the patched RTL, with some receivers held out of the clear |
| `make eco-frozen` | the frozen part of the ECO's sign-off configuration, written from the ECO's cell changes |
| `make check-own` | the PLL, TopMetal2, hold-buffer and latency checks |
| `make check-antenna` | the antenna check of the top's GDS with a stricter copy of the kit's deck, about 20 minutes |

`build/` is best made a link to a folder outside the checkout, since the databases are large.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, one module per file |
| pll/ | the PLL's LEF, Liberty at three corners and simulation model |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make rules |
| model/ | the reference model and the case generator |
| tb/, tests/ | the bench, its cases and the four-state reset check |
| eco/ | the ECO's patch of the RTL, bench, model, cases and proof miter |
| signoff/, designs/ | sign-off configuration, locked limits and design descriptions |
| doc/ | the plan, the interface specification, the review table and integration notes |
| runs/ | run records, pictures and report excerpts |
| scripts/ | the project's own checks |
