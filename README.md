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

Release 1.1 fixes how frames are named and paired (doc/interface.rst, section Camera inputs and its subsection Frame expiry) by a functional ECO on release 1.0's final top, with the lanes, the top's outline and pins and the RTL and scripts of release 1.0 kept as they are (doc/plan.rst, section ECO). The patch, the bench that checks it, the ECO stage, its sign-off configuration `signoff/huangshan_stm_eco.toml` and its place in `make signoff` are in the repository. Release 1.1 is not declared yet.

The patch now also fixes review findings E-9 to E-11 (doc/design_review.rst, section Review of the frame-naming change): expired lines that waited while a row started in every cycle, and a frame's first row that counted 128 or more frame openings after its first pixel. Each has a schedule in the bench run `frame_alias` that fails on the RTL before its fix. The ECO stage places the patch a second time with the placer's timing mode, keeps every unchanged cell in place when a repair pass legalizes its cells, and ends with a close pass that resizes new cells on the last setup paths while it reads every net at its extracted load. Run M ended 0.084 ns short of setup on one endpoint without the close pass (runs/eco.rst, section Run M). Run N, the same stage with the close pass under `make eco-top`, met setup by 0.005 ns (runs/eco.rst, sections The close pass and Run N). Run O, whose close pass legalizes its resized cells with every other cell locked, meets setup by 0.121 ns and hold by 0.009 ns, and routed 4,837 nets again against the goal of 4,000 (runs/eco.rst, section Run O). A last restore step then gives each kept net that the rounds changed its release wire back where the router's check allows. On run O's closed top it restored 191 of 950 such nets, and run P routes 4,657 nets again with the same setup and hold (runs/eco.rst, sections The restore step and Run P). The routing rounds now free the nets round a marker against a supply or a shape of no net only once the marker lasts a second round. Run Q, the stage with both changes, freed 619 nets in its rounds against run O's 1,511, meets setup by 0.073 ns and hold by 0.026 ns, and routes 4,565 nets again (runs/eco.rst, sections Lasting markers and Run Q).

The table gives what has been run for release 1.1. The function checks come from sign-off on the ECO's configuration with checks design, bench, mutants and coverage, the bench on this commit and the mutants and coverage on the bench before the schedules of review findings E-13 to E-16, and the lock check from `make ci` and from `--only lock` on this commit. The layout figures come from run Q on release 1.0's build, the stage of this commit under one `make eco-top` call from run N's placed patch, and from sign-off on run Q's top with the frozen part of this commit (runs/eco.rst, section Run Q). Run N's first call, with the stage of commit d8c5037 and the RTL patch of commit 24164c6, which this commit's patch equals in its RTL, placed that patch as run M had, byte for byte. The ECO's scripts were then refactored to share one legalization procedure, which only adds a procedure that the patch's placement steps do not call, and the close pass's placed database came out byte for byte as in run O, as did the antenna step's on run O's routed patch.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Bench on the patched RTL | every run passes | 15 items of 17 pass; `long_stall` and `frame_alias` fail in the schedules of review findings E-13 to E-16 | ECO sign-off, bench, this commit (17 of 17 on the bench before those schedules) |
| New runs on release 1.0's RTL | fail, as the ECO's reason | `rejoin`, `frame_alias` and `long_stall` fail, the other nine pass | ECO bench with the release's RTL (runs/eco.rst, section Reason) |
| Schedules of E-9 to E-11 on the RTL before each fix | fail | each fails, first error lines recorded | ECO bench on scratch copies (runs/eco.rst, section Expiry findings) |
| Mutants | 26 of 30, and 14 of 20 in control | not run, since two runs fail on the design; 30 of 30 and 18 of 20, survivors 91 and 99, on the bench before the schedules of E-13 to E-16 | ECO sign-off, mutants |
| Mutant 99 (release's 97) | proved equivalent | PASS, k-induction at depth 4 | `make eco-proofs` |
| Coverage | 90% of lines and branches | not run, since two runs fail on the design; 100% and 99.5% on the bench before the schedules of E-13 to E-16 | ECO sign-off, coverage |
| Four-state reset check on the patched RTL | pass | PASS | `make eco-xcheck` |
| Netlist difference | smallest patch | 1,537 cells added with 79 registers, 862 removed with 4 registers, 255 pins reconnected | `flow/netlist_diff.py` |
| ECO's setup | met | +0.073 ns extracted at the slow corner (run P +0.121 ns, run N +0.005 ns, run M -0.084 ns) | ECO sign-off, slack, run Q |
| ECO's hold | met | +0.026 ns extracted at the fast corner (run P +0.009 ns) | ECO sign-off, slack, run Q |
| ECO's equivalence with the patched synthesis | proved | PASS | ECO sign-off, equiv, run Q |
| ECO's routing | no marker, DRC and LVS clean | 0 router markers, routing check, DRC and LVS pass | ECO sign-off, routing, drc and lvs, run Q |
| Gate-level runs, power, IR drop | pass, IR at most 1.5% | PASS, 120 mW on the workload, 0.76% | ECO sign-off, gatesim, power and ir, run Q |
| Frozen start | unchanged but for the listed cells | PASS | ECO sign-off, frozen, run Q |
| ECO's goals | cells added, removed and moved, nets rerouted within the design plan's bounds | 1,915 added, 924 removed, 52 moved, within bounds; 4,565 nets rerouted against at most 4,000, missed (run P 4,657, run O 4,837) | ECO sign-off, goals, run Q |
| New registers' clock and hold | arrivals read against the release's, hold met | PASS, 79 registers, worst hold +0.281 ns | `make eco-flops`, run Q |
| ECO's floorplan and supply points | as the release's | PASS, 28 points on their ring wires | `make eco-floorplan`, run Q |
| Scan shift | pass | PASS | `make eco-scan-shift`, run Q |
| ECO's antennas, stricter deck | none over the limit | 0 markers on the ECO's GDS with the lanes | `make eco-antenna`, run Q |
| PLL halo and supply, TopMetal2, hold buffers, latency | as release 1.0's targets | PASS, latency 14 cycles without contention | `make eco-own`, run Q |
| Flat timing with the lanes, both modes and corners | met, insertion at most 5.1 ns, skew at most 0.7 ns | PASS, setup +0.073 ns slow, hold +0.026 ns fast, insertion 4.253 ns and skew 0.597 ns slow | `make eco-flat-timing`, run Q |
| ECO's sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, goals and record open | ECO sign-off, run Q |

## What is closed and what is open

Closed: the specification, the review table with each case's test (doc/design_review.rst), the reference model, the RTL of both levels (frozen), the bench with its mutants and coverage, the four-state reset check, the PLL's views, the constraints of both levels and modes, the flow from synthesis to GDS at both levels with scan, clock trees, routing, extraction, a timing ECO and two passes of the fix stage, one unbroken `make signoff` with SIGNOFF PASS at both levels, the `--release` sign-off of both levels, the hand-off (`make handoff`) from that build, flat timing and the lane budgets derived from it, the scan shift through the final netlists, the forwarded clock's offset on the layout, the project's own checks with the supply-point check and the cell count by class, and the induction proof of one mutant (`make proofs`).

Open:

- The ECO's top routes 4,565 nets again on run Q against the goal of 4,000. The patch's own nets and those of its removed cells come to 3,745 of them, and the rest are resized cells' nets, kept nets that cross new cells and the nets round the router's markers in the sequencer's dense area, of which the restore step gave 131 their release wires back. Runs H, I, M, N, O, P and Q have missed it with three kinds of change, and it stays pending with its figures (runs/eco.rst, sections Run Q and What failed or went unchecked). Run Q meets setup by 0.073 ns and hold by 0.026 ns. Each open check is listed in `signoff/pending` with its figure. Release 1.1 waits on the fix of review findings E-13 to E-16 with a new run of the ECO stage, the goal, a `--record` run and the build from a clean clone.
- The lane's extracted clock tree spreads 0.424 ns at the slow corner against the plan's 0.35 ns, where its clock-tree stage left 0.231 ns. The cause is not traced. The ECO routes every net again, the clock nets included. Flat skew stays within the specification's 0.7 ns.
- Release 1.0 departs from the specification where a camera joins a frame twice, where frame numbers wrap while a row waits, and where a frame's joining row counts first in a resume. The bench runs `rejoin`, `frame_alias` and `long_stall` fail on it. Release 1.1's ECO fixes all three, and with them review findings E-1 to E-11 of the change (doc/design_review.rst, section Review of the frame-naming change).
- Review findings E-13 to E-16 leave the ECO's drop logic short of the interface specification, section Owed lines: a frame whose first row counted before a drop began can still resume at the other camera's rows, and a line of it then leaves as an overrun line (E-13 and E-14), a first row ignored as a row of a decided line never resumes its camera (E-15), and the resume and dropped frames go stale after 128 openings (E-16). The last schedules of `long_stall` and `frame_alias` play them and fail on the ECO's RTL, so the ECO's bench, coverage and mutant checks are open in `signoff/pending`. A candidate fix of E-13 alone passes every bench run. The drop logic needs a fix of all four, its review, a new run of the ECO stage and its sign-off (design review, section Review of the frame-naming change). Runs P and Q were signed off with the bench before those schedules.
- Mutant 91 survives on the ECO's RTL. The inputs that told it apart all made the design depart from the specification too (review findings E-8, E-9 and E-13), E-8 and E-9 are fixed, and no proof of its equivalence holds (design review, section Review of the frame-naming change).
- Review finding E-12: the specification gives no outcome for a row that counts after lines of later frames were decided, before its own frame expires, nor for lone lines from traffic beyond the skew limits that are decided only at the next pair of rows (design review, section Review of the frame-naming change).
- Meetings of requests that the bench does not check: in release 1.0's bench ten, in the ECO's bench four, each with its reason in doc/interface.rst, section Requests that meet.
- The PLL's views were written from the specification's figures and have not been compared with the analog team's views, and the PLL is a black box in DRC and LVS (doc/integration.rst, section What was checked).

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`. The ECO's netlist difference needs the Python package `python-sat` (`pip install python-sat`), and its patch needs `patch` and `git`.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the bench with mutants and coverage at both levels and on the ECO's patched top as sign-off does, runs the four-state reset check, takes the lane through global placement with its floorplan check, and runs sign-off's early constraint checks on the lane's placed database and the top's netlist.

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
| `make eco-top` | the ECO's top from the release's final top: patched synthesis, netlist difference, patch, routing, repair, fix and close passes, the restore of kept nets' release wires, final database and GDS in build/huangshan_stm_eco |
| `make signoff-eco eco-checks` | sign-off of the ECO's top, then flat timing, scan shift, floorplan, own checks, antennas, the four-state reset check and the mutant proof on it |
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
