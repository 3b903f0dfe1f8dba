Runs
====

Each row is a run that decided something. Timing is the slow corner in functional mode, with placement parasitics unless the stage says extracted, and hold is the fast corner. Area is the placed utilization of the core, SRAMs included, with the lanes counted as blocks at the top. The run records named in the last column hold the reports and the reasons.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane 1, fenced capture registers
     - global placement
     - -4.13
     -
     -
     -
     -
     -
     - Lane placement
   * - lane 3, area ABC script, one tie a pin
     - placement
     - -0.02
     - -0.04
     -
     - 5,777
     -
     - 53%
     - Lane placement
   * - lane 4, comparator fence removed
     - placement
     - +0.30
     - 0.00
     -
     - 3,033
     -
     - 53%
     - Lane placement
   * - lane 5, default ABC script, shared ties
     - placement
     - +0.08
     - 0.00
     -
     - 6,294
     -
     - 53%
     - Lane placement
   * - lane 6, dead strips and channels kept free
     - placement
     - +0.82
     - 0.00
     -
     - 0
     -
     - 52.1%
     - Lane placement
   * - lane 6, back end
     - clock tree
     - +0.46
     - 0.00
     - +0.05
     -
     -
     - 56%
     - Lane back end
   * - lane 6, back end
     - routed, extracted
     - -0.051
     - -0.051
     - -0.185
     - 0
     - 20
     - 56%
     - Lane back end
   * - top 1, first lane abstract
     - placement
     - +0.39
     - 0.00
     -
     - 0
     -
     - 72%
     - Top placement
   * - top 2, final lane abstract
     - placement
     - +0.07
     - 0.00
     -
     - 0
     -
     - 72%
     - Top placement
   * - top 2, back end
     - clock tree
     - +0.048
     - 0.00
     - +0.047
     -
     -
     - 72%
     - Top back end
   * - top 2, back end
     - global route, before repair
     - -7.05
     -
     - -0.063
     - 0
     -
     - 72%
     - Top back end
   * - lane 7, clear bank edges, tree by region, ECO
     - routed, extracted, signed off
     - +0.163
     - 0.00
     - +0.020
     - 0
     - 0
     - 56%
     - Lane back end, Lane sign-off
   * - top 3, TopMetal1 above Metal5, tree by region
     - clock tree
     - +0.140
     - 0.00
     - +0.048
     -
     -
     - 73%
     - Top back end
   * - top 3
     - routed, extracted, ECO
     - -0.155
     - -0.155
     - +0.013
     - 0
     - 0
     - 73%
     - Top back end, Top sign-off
   * - lane 8, clean run 1, rebuilt from the frozen RTL
     - routed, extracted, ECO
     - +0.101
     - 0.00
     - +0.018
     - 0
     - 0
     - 56%
     - Lane back end, Lane sign-off
   * - lane 9, clean run 2, load margin 60%
     - routed, extracted, signed off
     - +0.051
     - 0.00
     - +0.034
     - 0
     - 0
     - 56%
     - Lane back end, Lane sign-off
   * - top 4, clean run 1, routed lane's abstract, control tree padded
     - routed, extracted, ECO
     - -0.031
     - -0.040
     - +0.034
     - 0
     - 0
     - 73%
     - Top back end
   * - top 5, clean run 2, margins, fix stage
     - routed, extracted, fixed
     - +0.255
     - 0.00
     - +0.042
     - 0
     - 0
     - 73%
     - Top back end, Top sign-off
   * - lane 10, closure build, ECO with margins and fix stage
     - routed, extracted, fixed
     - -0.238
     - -0.281
     - +0.067
     - 0
     - 0
     -
     - Closure build
   * - top 6, closure build, lane outputs buffered before global route
     - routed, extracted, fixed
     - +0.292
     - 0.00
     - +0.058
     - 0
     - 0
     -
     - Closure build
   * - lane 11, attempt 5, fix stage twice with buffers
     - routed, extracted, fixed
     - +0.248
     - 0.00
     - +0.041
     - 0
     - 0
     -
     - Closure build
   * - top 7, attempt 5, scan outputs timed in functional use, far leaves grouped by location
     - routed, extracted, fixed
     - +0.205
     - 0.00
     - +0.039
     - 0
     - 0
     -
     - Closure build
   * - lane 12, attempt 6, the release build
     - routed, extracted, fixed, signed off
     - +0.248
     - 0.00
     - +0.041
     - 0
     - 0
     -
     - Closure build
   * - top 8, attempt 6, the release build, port buffers in the fix stage
     - routed, extracted, fixed, signed off
     - +0.201
     - 0.00
     - +0.040
     - 0
     - 0
     -
     - Closure build
   * - top ECO for frame naming, placement estimate repair, on the release build
     - patch routed and extracted
     - -2.13
     - -138.3
     - +0.040
     -
     - 0
     -
     - Frame-naming ECO
   * - top ECO for frame naming, global-route repair, on the release build
     - patch globally routed, detailed routing open
     - +0.105
     - 0.00
     -
     -
     - 49
     -
     - Frame-naming ECO
   * - top ECO for frame naming, held wiring and routing rounds, on the release build
     - patch routed and extracted, repaired on the extracted wires
     - -2.857
     - -14.5
     - +0.026
     -
     - 0
     -
     - Frame-naming ECO
