# huangshan-stm

huangshan-stm is the space-time stereo matcher of a laser-sweep metrology scanner ASIC. It takes the rectified peak-time maps of a left and a right camera, one 32-bit pixel per camera per clock, finds for every left pixel the adjacent right pixel pair on the same row whose peak times bracket its own, and returns one 32-bit result per pixel on a 64-bit AXI4-Stream: the integer disparity, a 6-bit subpixel fraction and a grade from amplitude agreement. It is built in IHP SG13G2 at 115.2 MHz, as a top level `huangshan_stm` with four left-row staging SRAMs, the analog team's PLL and the shared logic, and four hardened lane partitions `stm_lane` with four bank SRAMs each.

![Top level, routed](runs/huangshan_stm_route.png)

The picture is the routed top: the four lanes (blue) in two rows around the spine, the four staging SRAMs in the spine, and the PLL in the southwest corner, with the power grid and fill over the rest.

## Status

Both levels are synthesized, placed, stitched, clocked, routed, extracted, repaired on the extracted wires and streamed to GDS at full size. The lane `stm_lane` is signed off: `signoff run signoff/stm_lane.toml` ends in SIGNOFF PASS with 28 checks passed (runs/signoff_lane.rst, layout and run at commit c454fab). The top `huangshan_stm` has had its first whole sign-off run, on the layout from commit 8ddc772, and fails on the six items listed in signoff/pending; the configuration fixes made after that run were checked with runs of the affected checks alone (runs/signoff_top.rst). Flat timing across both levels was run on the final netlists and sign-off's parasitics (runs/flat_timing.rst). The RTL is frozen at commit d22858e (doc/plan.rst, section RTL freeze).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks | runs/signoff_lane.rst, commit c454fab |
| Top sign-off | SIGNOFF PASS | FAIL, six items in signoff/pending | runs/signoff_top.rst, commit 8ddc772 |
| Function | bench passes at both levels | 16 items at the top, 4 at the lane, all pass | sign-off bench |
| Search rate, four lanes | at least 1,300 pixels per thousand cycles | 1,617 | bench run workload |
| Mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 19 of 20 | sign-off mutants, lane |
| Coverage | 90% of lines and branches | lane 97.1% and 90.9% | sign-off coverage, lane |
| Setup and hold, lane, extracted, both modes | met | setup +0.163 ns, hold +0.020 ns | sign-off slack, lane |
| Setup and hold, top, extracted | met | setup -0.155 ns (func, slow), output hold -2.22 ns (shift, slow) | sign-off slack, top |
| Setup and hold, flat, extracted | met | func: setup -0.155 ns, hold +0.013 ns; shift: hold -2.21 ns | make flat-timing |
| Insertion delay, flat, PLL output to every flop and SRAM | at most 5.1 ns | 3.74 to 4.23 ns slow, 1.45 to 1.66 ns fast | make flat-timing |
| Skew, flat | at most 0.7 ns | 0.496 ns slow, 0.204 ns fast | make flat-timing |
| Lane clock tree, extracted | spread at most 0.35 ns (plan) | 0.280 ns slow, 0.132 ns fast | runs/lane_backend.rst |
| Static IR drop | at most 1.5% a level | lane 0.11% (1.32 mV) | sign-off ir, lane; top passes sign-off ir |
| DRC and LVS | clean | lane clean; top: 16 DRC markers and 12 LVS faults at the lanes' edges | sign-off drc, lvs |
| Router markers | none | lane 0, top 0 | runs/lane_backend.rst, runs/top_backend.rst |
| Lane utilization | 52% at placement | 52.3% at placement, 56.2% final | check-floorplan-lane, sign-off placement |
| Top plain channels | at most 40 um | 39.84 um | check-floorplan-top |
| Placed cells | about 75,000 | lane 23,934 final | sign-off placement, lane |
| Group latency | at most 16 cycles without contention | 14 (17 with contention) | check-latency |
| Hold buffers | under 10% of cell area | lane 2.1% at the tree | runs/lane_backend.rst |
| PLL halo and supply | halo free of cells, no signal over it, 12 mV at 6 mA | 3.21 mV, 0.60 mA/um on the placed top | check-pll, placed top |
| Scan | four chains a level, shift without loss | stitched, shifted clean on the stitched netlists | runs/scan.rst |

## What is closed and what is open

Closed: the specification, the review table, the reference model, the RTL of both levels (frozen), the bench with its mutants and coverage, the four-state reset check, the PLL's views, the constraints of both levels and modes, the flow from synthesis to GDS at both levels with scan, clock trees, routing, extraction and a timing ECO, the lane's hand-off views (`make views`), flat timing and the lane budgets derived from it, and the lane's sign-off.

Open: the top's sign-off, on the items of signoff/pending. The top misses setup by 155 ps at one clock-gating check, and a second round of repair on its extracted wires is the next step. In shift mode the control domain's registers see the scan clock 3 ns before the core's, which breaks output hold at the register port and the port skew of the clock check, so the control tree must be padded to the core's insertion. Slew at antenna diodes and load on the write-link slices are over their limits. The top was floorplanned on the placed lane's abstract, whose obstructions stop 10 um inside the lane's edge, and top wires touch the routed lane's metal there (LVS), so the top must be built on the routed lane's abstract. The top's DRC finds 16 markers on Metal5 and TopVia1 along the lanes' west edge, where the top's grid meets the lane's. `make signoff` has not been run from a clean checkout, the scan shift simulation has not been run on the final netlists (`make scan-shift-final`), and the forwarded clock's offset from the mean register arrival has not been measured on the layout. Four mutants of the top's draw survive within the bars (doc/design_review.rst). The placed design is above the planned 75,000 cells.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the bench with mutants and coverage at both levels as sign-off does, runs the four-state reset check, takes the lane through global placement with its floorplan check, and runs sign-off's early constraint checks on the lane's placed database and the top's netlist.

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
| `make signoff` | every level to GDS, sign-off at each level, and the project's own checks |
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
| signoff/, designs/ | sign-off configuration, locked limits and design descriptions |
| doc/ | the plan, the interface specification, the review table and integration notes |
| runs/ | run records, pictures and report excerpts |
| scripts/ | the project's own checks |
