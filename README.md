# huangshan-stm

huangshan-stm is the space-time stereo matcher of a laser-sweep metrology scanner ASIC. It takes the rectified peak-time maps of a left and a right camera, one 32-bit pixel per camera per clock, finds for every left pixel the adjacent right pixel pair on the same row whose peak times bracket its own, and returns one 32-bit result per pixel on a 64-bit AXI4-Stream: the integer disparity, a 6-bit subpixel fraction and a grade from amplitude agreement. It is built in IHP SG13G2 at 115.2 MHz, as a top level `huangshan_stm` with four left-row staging SRAMs, the analog team's PLL and the shared logic, and four hardened lane partitions `stm_lane` with four bank SRAMs each.

![Top-level placement](runs/huangshan_stm_place.png)

The picture is the top's placement: the four lanes (blue blocks) in two rows around the spine, the four staging SRAMs in the spine, and the PLL in the southwest corner.

## Status

The design is synthesized and placed at full size at both levels, with all 20 SRAMs and the PLL, the lane is also taken through clock tree, routing and GDS, and the top through its clock tree and global route. Nothing is signed off: the full `signoff run` has not been run at either level. The placement figures come from commit 0ecfcf5, and the bench, mutant and coverage figures from commit 975af45, with the runs named in the last column (runs/index.rst lists them). The lane's back-end figures come from a run of the same scripts before its clock tree read the stitched database.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Function | bench passes at both levels | 11 of 11 runs pass; lane OPEN on one tool row | sign-off bench, top and lane |
| Search rate, four lanes | at least 1,300 pixels per thousand cycles | 1,617 | bench run workload |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 17 of 20 | sign-off mutants, top |
| Coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | sign-off coverage, top |
| Core clock, slow corner, func mode, lane placed | WNS at least -0.43 ns at placement | +0.82 ns, TNS 0 | runs/lane_placement.rst, run 6 |
| Core clock, slow corner, func mode, top placed | WNS at least -0.43 ns at placement | +0.07 ns, TNS 0, lanes by their views | runs/top_placement.rst |
| Lane utilization | 52% | 52.1% | CI floorplan check |
| Top plain channels | at most 40 um | 39.84 um | CI floorplan check, top |
| Placed cells | about 75,000 | 92,582 (lane 18,975, top 16,686 with each macro as one cell) | runs/synthesis.rst |
| Group latency | at most 16 cycles without contention | 14 (17 with contention) | check-latency |
| Right camera lead | the specification's 400 cycles at GROUP_SIZE 8 | no line lost at 400 | bench run skew |
| Global route overflow | none before detailed routing | lane 0, top 0 | runs/index.rst |
| Lane routed, extracted | setup and hold met | setup -0.051 ns, hold -0.190 ns, 20 DRC markers | runs/lane_backend.rst, lane without stitched chains |
| Insertion delay and skew | at most 5.1 ns and 0.7 ns, both levels | across both levels 4.26 to 5.21 ns, skew 0.95 ns at the slow corner, placement parasitics | runs/top_backend.rst |
| Hold buffers | under 10% of cell area | lane 2.6% | runs/lane_backend.rst |
| PLL halo and supply | halo free of cells, no signal over it, 12 mV at 6 mA | halo free, 3.21 mV, 0.60 mA/um | check-pll on the placed top |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | no line wider than 5 um | check-topmetal2 |
| Scan | four chains a level, shift without loss | stitched and shifted clean, flat and lane | runs/scan.rst |
| Setup and hold, both modes, slow and fast, extracted, flat | met | not run | |
| Static IR drop per digital rail | at most 1.5% a level | not run | |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table (doc/design_review.rst), the reference model and cases, the RTL of both levels, the bench with its mutants and coverage, the four-state reset check, the PLL's LEF, Liberty and model, the constraints of both levels and modes, and the flow through placement at both levels with floorplan, power grid, scan replacement and tie sharing, meeting the core clock at placement.

Open: the routed lane misses setup by 51 ps and hold by 190 ps after extraction and has 20 DRC markers at bank 3's pin edge; its skew grows to 0.90 ns after extraction. The top's clock tree misses insertion (5.21 ns) and skew (0.95 ns) at the slow corner, its routing stops at repair after global route because repair buffers land on blocks, and its GDS is not made. Also open are flat timing and the lanes' budgets from it, the forwarded clock's timing on the layout, IR drop, DRC, LVS and the full `signoff run` at both levels. The placed design is 23% above the planned cell count. Four mutants of the draw survive within the bars. Numbers 97 (`right_resumed` never reset) and 108 (`read_valid` never reset in the staging) change no port, because each flop is cleared or written before it is read after a legal reset. Number 91 (the line comparison in `right_older`) needs a right row queued ahead of an earlier left row of the same frame, which the pairing rules are believed never to produce, and number 28 (a left queue entry taken as stored) shows only beyond the two-line left lead, where the specification leaves the outcome free. Neither of the last two is proved. The lane's bench item is open on one row of tb/pending, whose reason starts with 'tool:': sign-off measures the lane's clock over the edges of its four copies together (2.17 ns), while a probe of one copy shows 8.68 ns.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the bench with mutants and coverage at both levels as sign-off does, runs the four-state reset check, takes the lane through global placement with its floorplan check, and runs sign-off's early constraint checks on the lane's placed database and the top's netlist.

Other targets:

| Target | Result |
| --- | --- |
| `make synth-lane synth-top` | netlists in build/stm_lane and build/huangshan_stm |
| `make place-lane place-top` | placed databases of both levels, with the lane's abstract for the top |
| `make check-floorplan-lane check-floorplan-top` | the floorplan and scan checks of the placed levels |
| `make bench` | the bench under sign-off, top level |
| `make cases` | the bench cases from the reference model |
| `make stitch-lane stitch-top scan-shift` | scan chains and the scan shift simulation |
| `make cts-lane route-lane gds-lane` | the lane's clock tree, routing and GDS |
| `make check-own` | the PLL, TopMetal2, hold-buffer and latency checks |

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
| signoff/, designs/ | sign-off configuration, locked limits and design descriptions |
| doc/ | the plan, the interface specification, the review table and integration notes |
| runs/ | run records, pictures and report excerpts |
| scripts/ | the project's own checks |
