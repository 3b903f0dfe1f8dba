huangshan-stm design plan
=========================

huangshan-stm is the space-time stereo matcher of a laser-sweep metrology scanner. Two cameras stream their rectified peak-time maps into it, one 32-bit pixel per camera per core clock. For every left pixel the matcher finds the adjacent pair of right pixels on the same row whose peak times bracket the left pixel's own, and it returns one 32-bit result with the integer disparity, a 6-bit subpixel fraction and a grade from amplitude agreement. Results leave on a 64-bit AXI4-Stream, two to a beat.

The block is built in IHP SG13G2 at 115.2 MHz (8.6806 ns) and has two levels. The top level ``huangshan_stm`` holds the shared logic, four left-row staging SRAMs and the PLL, which is a black box. Four identical hardened lane partitions ``stm_lane`` (``u_lane0`` to ``u_lane3``) hold four bank SRAMs each. The design was first estimated at about 75,000 placed cells, and the corrected plan is about 119,000 (section Rates and sizes). It has 20 SRAMs.

What you see at the ports and registers of both levels is given in the interface specification, and this plan does not repeat it.

Design
------

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``stm_camera_in`` (two)
     - input registers, row and frame tracking, pixel index, running row count
   * - ``stm_left_staging``
     - four ``stm_sram_512x64``, one left row each, two pixels a word
   * - ``stm_row_sequencer``
     - pairs left and right rows by line name, assigns staging slots and lane halves, issues groups to the lanes in turn, counts owed lines, declares overrun and dropped lines
   * - ``stm_link_slice``
     - valid/ready register slices on the long links to and from the lanes
   * - ``stm_result_merge``
     - one result FIFO per lane, in-order merge, two results a beat, AXI4-Stream output register
   * - ``stm_regs``
     - register port and register file on ``clk_ctrl``, configuration and status crossings, PLL control
   * - ``stm_pll``
     - the analog team's PLL, described by its own LEF and Liberty
   * - ``stm_clock_mux`` (two)
     - selects ``scan_clk`` in test mode, one for the core tree and one for the control tree

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``stm_lane_write``
     - collects eight right pixels and writes all four banks in one cycle, and writes the partial block at the end of a short row
   * - ``stm_lane_search``
     - block sequence of each group, window and row-length masks, arbitration between writes and search reads
   * - bank capture registers
     - every ``A_DOUT`` bit registered beside its pin
   * - ``stm_compare_array``
     - GROUP_SIZE x 8 ``stm_compare_cell``, each testing one candidate pair for one left pixel
   * - ``stm_match_select``
     - the smallest matching disparity so far for each left pixel
   * - ``stm_divider``
     - shared pipelined divider, one fraction a cycle
   * - ``stm_grade``
     - grade and result word
   * - output register
     - ``res_`` link, with ``res_last`` on the last result of a group

PLL
~~~

``stm_pll`` is 260 x 220 um and is fixed in the southwest corner. Its pins are ``REF``, ``CLKOUT`` (at most 0.1 pF), ``LOCK`` (asynchronous), ``RESET``, ``CFG[7:0]`` (changed only while ``RESET`` is high) and the supplies ``AVDD`` and ``AVSS``. The project writes its LEF, with obstructions on every routing layer, and its Liberty at the three corners from the analog team's figures. A halo of 25 um around it stays free of cells.

Data flow
~~~~~~~~~

Each camera input registers its pixels, finds rows and frames and indexes the pixels of a row. A left row is written into one staging SRAM. A right row is sent to all four lanes over their ``rw_`` links, and each lane writes it into one half of its banks. Once both rows of a line are stored, the row sequencer reads the left row back from staging and feeds it to the lanes over the ``lf_`` links, one group of GROUP_SIZE pixels at a time, with the lanes taking groups in turn. Each lane searches a group against the right row it holds and returns one result per pixel on its ``res_`` link. The result merge reads the lanes' result FIFOs in group order, packs two results a beat and drives the stream at the east edge.

The register file is in the control domain, so that you can configure the PLL while the core clock is stopped. The window offset and the grade thresholds cross to the core as one held set, and status events cross back.

Function
--------

The function is specified in the interface specification. Its section Camera inputs gives the pixel word, rows, line names and the handling of short and long rows. The section Search gives the matching rule, the fraction and the grade, and the sections Result word and Result stream give the output format, line order and the cases of overrun lines. Skew limits, owed lines, latency and rate are subsections of Result stream. The sections Configuration, Register port, Resets and Test mode cover control, and the section Lane partition gives the lane's ports and links.

In short, every line that a camera delivers leaves the block once, as 512 beats in frame and line order, unless it is dropped or its name is earlier than that of a line already decided, when its rows are ignored. A line whose two rows were both stored is searched. A line that could not be stored or paired is emitted as overrun results, and a line that arrives while eight lines are owed is dropped without output.

Groups and lines
----------------

GROUP_SIZE (G below) is set in package ``stm_pkg``. The plan is G = 8, and the architecture allows 6 to 8. A line has ceil(1,024 / G) groups, numbered from 0 on every line, so there are 128 groups a line at G = 8 and each lane searches 32 of them. Group g covers left pixels g x G to g x G + G - 1, the last group only those below 1,024, and goes to lane g mod 4. The first group of every line therefore goes to lane 0. A group is fed as ceil(G/2) beats of two pixels starting at its first pixel, which is four beats at G = 8.

The merge reads result FIFO g mod 4 for group g and packs results in pixel order, so the stream stays in order without a reorder buffer. At G = 6 a line has 171 groups and the last one covers pixels 1,020 to 1,023. At G = 7 a line has 147 groups, odd groups start on an odd pixel, and such a group shares its first beat with the last result of the group before it.

Storage
-------

A left row goes to staging slot r mod 4, where r is the left camera's running row count. A right row goes to lane half r mod 2, where r is the right camera's running row count. Each count advances with every row that its camera input takes, runs on across frame boundaries and is cleared only by a core reset. The line numbers that count from each ``sof`` serve only to pair rows and to order the stream.

A staging SRAM holds 512 words of two pixels, which is one row of 1,024 pixels. In a lane, word {half, block} of bank b holds pixels 8 x block + 2b and 8 x block + 2b + 1 of the row in that half, so 128 blocks fill a half, two halves fill a 256-word bank, and one read of all four banks gives an aligned block of eight pixels.

A row is written only if its storage holds no unsearched line when the row's first pixel arrives. Otherwise the line becomes an overrun line. A lane half is free again after the last bank read of the line that it holds, and a staging slot after the last feed beat of its line.

Search
------

For a group whose first pixel is x0, with window offset ``offset``, the candidate pairs (p, p + 1) have p from x0 - ``offset`` - 127 to x0 + G - 1 - ``offset``. These pairs span G + 128 right pixels, 136 at G = 8. The lane reads the aligned blocks that cover the span in ascending order and keeps the last pixel of each block, so that every read tests eight pairs, including the pair across the block boundary. At G = 8 a group takes 18 block reads, or 17 where the span starts on a block boundary (an offset of 1 modulo 8).

Each read addresses word {half, block} in all four banks in the same cycle. The compare array tests the eight pairs against every left pixel of the group. A pair is masked where it lies outside the window or the row, where a pixel lies at or beyond the row length given by ``rw_last``, or where a pixel lacks flag 28. The match select keeps the smallest matching disparity per left pixel. After the last read the divider forms one fraction a cycle, two quotient bits a stage, and ``stm_grade`` builds the result word.

A right-row write occupies all four banks for one cycle and wins over a search read, which then slips one cycle. Right pixels arrive at most one a cycle, so writes take at most one cycle in eight while a row streams in, and about one in nine over a line period.

Rates and sizes
---------------

The cameras deliver 1,024 pixels in 1,152 cycles, 0.89 pixels a cycle. Four lanes search about 1.6 pixels a cycle at G = 8, and the goal is at least 1,300 pixels per thousand cycles of a line's search. The bench reports the figure as ``match_px_per_kcycle``. The search rate and the camera lead limits are derived in section Derivations.

The first estimate was about 16,000 placed cells a lane and 11,000 of the top's own, 75,000 in all. The first synthesis is counted at G = 8, and G is then set within 6 to 8 to come nearest that total, which the first placement confirms. G = 7 needs the odd-start feed and packing described above. G = 6 reaches only about 1,210 pixels per thousand cycles with write steals, so it is allowed only if the lane hides them.

The corrected plan is about 23,900 placed cells a lane and 23,500 of the top's own, about 119,000 in all, with the 20 SRAMs and the PLL counted apart. G stays at 8, since at 6 the lanes fall below the rate goal and 7 would save only about 3% of the cells (run record Synthesis). The first estimate split a lane into scan flops, one cell in seven, and logic (section Derivations, Lane outline), and counted none of the cells that the back end adds. The table gives the classes of the final layouts of clean run 2 (layout of commit 4c00cf3), counted without fill by ``make count-cells``, and the synthesized netlists of the same run. A design figure is four lanes and the top.

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, first estimate
     - Lane, synthesized
     - Lane, placed
     - Top, synthesized
     - Top, placed
     - Design, placed
   * - logic
     - about 13,700
     - 13,098
     - 13,098
     - 7,715
     - 7,715
     - 60,107
   * - flops, all scanned after stitching
     - about 2,300
     - 3,422
     - 3,422
     - 5,862
     - 5,862
     - 19,550
   * - clock gates and lockup latches
     - not counted
     - 44
     - 44
     - 90
     - 98
     - 274
   * - tie cells
     - not counted
     - 4,139
     - 1,035
     - 5,943
     - 1,501
     - 5,641
   * - antenna diodes
     - not counted
     - none
     - 487
     - none
     - 1,528
     - 3,476
   * - clock tree buffers and inverters
     - not counted
     - none
     - 2,087
     - none
     - 2,638
     - 10,986
   * - repair and port buffers
     - not counted
     - 1,098
     - 3,139
     - 722
     - 3,985
     - 16,541
   * - hold buffers
     - not counted
     - none
     - 545
     - none
     - 179
     - 2,359
   * - total, without macros
     - 16,000
     - 21,801
     - 23,857
     - 20,332
     - 23,506
     - 118,934

The synthesized logic, flops and clock gates of the five partitions are 79,923 cells, 4,923 over the first estimate. Each lane holds about 1,100 more flops than one in seven of 16,000, and its logic lies a little under the estimate. The top holds 5,862 flops, more than half of its estimate, 2,188 of them in the result FIFOs and 1,526 in the link slices. Scan stitching replaces each flop with its scan version and adds only the top's eight lockup latches with their tie cells.

Scan stitching and the back end add the other 39,011 cells. The clock trees hold 10,986, among them the lane's 1,007 delay buffers that balance its branches, the top's 620 delay pads that balance its tree against the lanes' registers and the control tree against the core's, and the tree builder's 266 dummy loads at the top. Repair adds 16,541 buffers, most of them during timing-driven placement and on high-fanout nets, in place of the synthesized buffers, which that repair removes. Most of the 5,641 tie cells hold the reset pins of registers without a reset, since every flop in the kit has one, with up to eight pins to a cell. The others tie the SRAMs' test and mask pins. Antenna repair adds 3,476 diodes and hold repair 2,359 delay cells. The kit has no tap cell, and none is placed.

The added cells are small, so the lane's cell area grew less than its count. It is 428,641 um\ :sup:`2` against the 376,000 um\ :sup:`2` of section Derivations, Lane outline, an average of 18.0 um\ :sup:`2` a cell, and the floorplan is sized from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Contents
   * - ``stm_sram_256x64``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 16, four a lane
     - two right rows a lane, interleaved over the four banks
   * - ``stm_sram_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 4, in the spine
     - one left row each

Every SRAM output goes straight into a register beside the macro, with no logic between, because the read leaves little of the cycle (section Derivations, SRAM read margins).

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

The PLL multiplies the 28.8 MHz ``ref_clk`` by four. Its output ``u_pll/CLKOUT`` drives one root buffer just outside the PLL halo, then ``stm_clock_mux``, which selects ``scan_clk`` in test mode, then the core tree. The core tree is a designed trunk that runs from the southwest root north along the west strip and east along the spine. Its taps are matched to each lane's clock pin and the lane's internal insertion, so that the registers of all five partitions see one mean arrival. The top's own registers and the staging SRAMs are clocked from the same trunk. Each lane builds its own tree from its ``clk`` pin to its registers and bank clock pins.

The control domain has its own small tree behind its own ``stm_clock_mux``, in the west strip. In shift both muxes pass ``scan_clk``, and the register port's budgets then count from the mean arrival over all of the top's registers, most of them on the core tree. The control tree therefore starts with a chain of delay buffers that brings its registers to the core registers' mean arrival in shift. In functional use the chain only delays ``clk_ctrl``, whose ports count from its own registers. ``ref_clk`` reaches only the PLL. The core clock leaves the block on ``clk_core_out`` (section Derivations, Forwarded core clock).

Setup uncertainty is 260 ps and hold uncertainty 50 ps on every clock. The limits on insertion delay and skew, and how the tree meets them, are given in section Derivations, Clock budget.

Crossings
~~~~~~~~~

Configuration reaches the core as held data. The control domain keeps WINDOW and GRADE in the register file and flips a toggle bit on every write to either. The core synchronizes the toggle with ``stm_sync`` and, on each change, loads the whole held set. As the core leaves any reset it loads the held set without waiting for a toggle change, and only then sets READY, so a core reset after any number of writes leaves the core with the register values. The loaded set is adopted when the search of the first searched line of a frame begins, after every group of the earlier frame has left the lanes.

Status events cross the other way as counts. Each event kind advances a Gray-coded counter in the core. The control domain synchronizes each counter, compares it with the last value it has taken, and one ``clk_ctrl`` cycle later sets the sticky bit and advances OVERRUN_COUNT by the difference. A Gray count changes one bit at a time, so a sample taken during a change reads the old or the new count and never a third value. A core reset clears the core's counters at once, at any moment against ``clk_ctrl``, which is no Gray step. The control side's synchronizers and the sticky bits are therefore cleared only by the control reset, and a synchronized copy of the link reset (``u_link_sync`` in the register file) stops both steps while the core is in reset: no registered difference counts once the copy has fallen, and the last-taken values read 0 until it rises again, when the core's counters restart from 0. The registered step covers the cycle in which a synchronizer may already show a partly cleared count while the copy has not yet fallen, so a core reset never shows as a false event. READY's synchronizer is cleared by the link reset, so READY reads 0 as soon as a core reset begins.

PLL lock is synchronized into both domains. READY crosses from the core to the control domain through ``stm_sync``. PLL_CFG drives the PLL's ``CFG`` pins from the control domain, and the register accepts a write only while PLL_RESET is set, so ``CFG`` changes only while the PLL is held in reset.

Resets
~~~~~~

Every reset is asserted asynchronously and released through ``stm_reset_sync`` in the domain it resets, at the top and inside each lane. The core is reset by ``core_rst_n``, by CONTROL.SOFT_RESET, by loss of PLL lock and, through the PLL's reset, by ``ctrl_rst_n``. The effect of each reset and its minimum length are given in the interface specification, section Resets. No port accepts a transfer while the logic behind it is in reset.

In test mode every internal reset, at the top and in each lane, follows its reset port directly. Lock and SOFT_RESET are ignored and the PLL is held in reset, so a scan shift never resets a flop.

Test
----

Every flop is scanned. Each lane has four chains and the top has four. Top chain k runs from ``scan_in[k]`` through the top's flops and then through chain k of lanes 0, 1, 2 and 3 to ``scan_out[k]``. The chains are stitched in the flow, and in the RTL the scan outputs are tied to 0. Shift runs at 25 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1, and every port is held to 10 ns each way against ``clk_scan`` in that mode.

Clock gates are ``stm_clock_gate``, built on sg13g2_slgcp_1 with the test enable on ``scan_en``, so every gated clock runs during a shift.

The self-checking top-level testbench is written from the interface specification, and the lanes are tested where they stand. It has these runs, each selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - full frames at the camera rate, 512 beats a line, group latency at every lane, the figure ``match_px_per_kcycle`` and the activity for power
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle after it ends, status kept across a core reset
   * - ``reset_min``
     - resets at their minimum length, alone and together, from a random state and in each cycle of a crossing transfer
   * - ``registers``
     - reset values, read and write rules, clearing of sticky bits and OVERRUN_COUNT, rejected PLL_CFG writes
   * - ``skew``
     - each camera at its lead limit, with no line lost
   * - ``beyond_skew``
     - leads beyond the limits, short and long rows on each camera, a lost ``sol``
   * - ``stall``
     - a long stall of ``m_axis_tready``, owed lines, dropping and the restart at a new frame
   * - ``offsets``
     - window offsets across their range, matches at the row edges
   * - ``config_reset``
     - a core reset after an odd and after an even number of configuration writes
   * - ``frames``
     - consecutive frames of 5, 6 and 7 lines

The project's own scripts cover a scan shift through every chain of the final netlists, a four-state reset check, flat timing across both levels, insertion delay and skew, hold buffer area, group latency, utilization and channel widths, TopMetal2 spacing, and the PLL supply figures.

Floorplan
---------

Top level
~~~~~~~~~

The top is a 3:2 rectangle of about 3,950 x 2,630 um. The lanes stand in two rows around a horizontal spine about 610 um high. Every lane port lies on the east half of one long edge of the lane, so the upper row is the lane mirrored about the x axis (MX) and all ports face the spine. The spine holds two rows of two staging SRAMs, each in front of the west half of a lane, with their pins facing a logic band of about 150 um between the rows. In front of the east half of each lane, where its ports are, the logic band widens to the full height of the spine and holds the link slices. The camera inputs reach the spine through the channel between lanes 0 and 1.

The west strip holds the PLL in the southwest corner with its 25 um halo, the clock root just outside the halo, and the control domain beside the register pins. The east strip holds the merge output stage and the AXI output registers beside the result pins. Plain channels are at most 40 um wide.

::

                                north edge: camera inputs
    +---------+-------------------------+----+-------------------------+---------+
    |         | lane 0 (MX)             |    | lane 1 (MX)             |         |
    |         |               ports v   |    |               ports v   |         |
    |  clock  +------------+            +----+------------+            |         |
    |  trunk  | staging 0  |                 | staging 1  |            |  merge  |
    |    |    +------------+   logic band: sequencer, link slices,     |  AXI    |
    |    |    +------------+   result FIFOs                            |  out    |
    |    |    | staging 2  |                 | staging 3  |            |         |
    |  ctrl   +------------+            +----+------------+            |         |
    |  domain |               ports ^   |    |               ports ^   |         |
    |  root   | lane 2 (R0)             |    | lane 3 (R0)             |         |
    |  PLL    |                         |    |                         |         |
    +---------+-------------------------+----+-------------------------+---------+
           south edge: ref_clk, avdd, avss, register port, resets

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``cam_l_`` and ``cam_r_``, with ``clk_core_out`` between them
   * - east
     - ``m_axis_``
   * - south, beside the PLL
     - ``reg_``, ``ref_clk``, ``ctrl_clk``, ``ctrl_rst_n``, ``core_rst_n``, and ``avdd`` and ``avss`` under the PLL
   * - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Lane
~~~~

A lane is about 1,470 x 980 um. Its four banks stand in a column along the west side in two facing pairs, with the capture registers in the channel between the two banks of each pair. The compare array sits east of the column at mid-height. The divider, the grade and the port registers lie along the east half of the spine edge, which also carries every port and the clock pin. The sketch shows the lane as placed in the lower row (R0).

::

                     spine edge: ports and clk on the east half
    +----------------------------------+--------------------------+
    | bank 0                           | divider, grade,          |
    |   capture registers              | port registers           |
    | bank 1                           |                          |
    |                                  | compare array,           |
    | bank 2                           | match select             |
    |   capture registers              |                          |
    | bank 3                           | write unit, search       |
    +----------------------------------+--------------------------+
             784.48 um                         about 686 um

These outlines are the first estimates. Built from the frozen RTL, the lane is 1,480.32 x 994.14 um at 52.4% utilization at placement, and the top is 3,884.16 x 2,589.30 um with a spine of 555.66 um, because the channel between a lane and its staging SRAM came out at 10 um rather than about 38 um (run records Lane placement, Top placement and Lane back end). The floorplan sizes the lane's core from the synthesized cell area, so the outline follows the netlist.

Power and routing
-----------------

Lane signals route on Metal1 to Metal5. The lane grid has Metal1 rails, Metal5 straps over the banks' Metal4 supply pins, and TopMetal1 stripes, which are the lane's power pins. Top signals also route on Metal1 to Metal5. The top grid is TopMetal1 and TopMetal2, with TopMetal2 joining the lanes' TopMetal1 stripes and Metal5 straps over the staging SRAMs. The top's TopMetal1 stripes are offset so that none lies over the west or east edge of a lane or staging SRAM, since a stripe there puts the rails' vias on top of the block grid's own. The top's supplies enter from a core ring on all four sides. TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side for more than 50 um, in straps and rings as well.

The digital grid stops at the PLL halo, and no wire of any net crosses the PLL on any layer. The PLL's AVDD and AVSS come from their own south-edge pins as dedicated wires and never touch the digital grid. The static drop limit of 3% per digital rail is shared between the levels, and the PLL supply has its own limit (section Derivations, IR drop and the PLL supply).

Derivations
-----------

Lane outline
~~~~~~~~~~~~

Utilization is counted as the cells without fill and decap, plus the SRAMs, over the core area, and the lane is planned at 52%. A placed cell averages about 23.5 um\ :sup:`2`. About one cell in seven is a scan flop (sg13g2_sdfrbp_1 is 68.9 um\ :sup:`2`), and the rest average about 16 um\ :sup:`2`, from 7.3 um\ :sup:`2` for a two-input NAND to 38 um\ :sup:`2` for a four-input multiplexer.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - 16,000 cells at 23.5 um\ :sup:`2`
     - 376,000
   * - four banks at 784.48 x 118.78 um
     - 372,722
   * - sum
     - 748,722
   * - core area at 52%
     - 1,439,850

At 3:2 the core is sqrt(1.5 x 1,439,850) = 1,470 um wide and 980 um high. The bank column is 784.48 um wide and 4 x 118.78 = 475 um high before its two capture channels, which leaves about 686 um east of the column for the logic.

Top outline
~~~~~~~~~~~

The height is two lane rows, the spine and the core margin for the ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - two lane rows, 2 x 980
     - 1,960
   * - two rows of staging SRAMs, 2 x 191.34
     - 382.7
   * - logic band between them
     - 150
   * - two plain channels between staging SRAMs and lanes, 2 x 38.7
     - 77.3
   * - core margin with the ring, 2 x 30
     - 60
   * - total
     - 2,630

A 3:2 outline is then 1.5 x 2,630 = 3,945 um wide, rounded to 3,950 um. The two lanes of a row and the 40 um channel between them span 2 x 1,470 + 40 = 2,980 um. That leaves 3,950 - 60 - 2,980 = 910 um for the side strips. The west strip takes about 480 um for the PLL with its halo (260 + 2 x 25 = 310 um), the clock root and the control domain, and the east strip about 430 um for the merge output and the AXI registers. The top's own 11,000 cells need only a fraction of the strips and the logic band, so the top's size is set by the lanes and the 3:2 shape. A staging SRAM (784.48 um) stands in front of the west 784 um of a lane, which leaves the 686 um in front of the lane's ports to the link slices.

SRAM read margins
~~~~~~~~~~~~~~~~~

The read time is the ``A_CLK`` to ``A_DOUT`` arc of each SRAM's slow Liberty (1.08 V, 125 C). Its tables run over a clock slew of 0.008 to 0.595 ns and a load of 0.8 to 64 fF. The typical point below is a clock slew of 0.107 ns and a load of 10 fF, a capture register beside the pin. The capture register is sg13g2_sdfrbp_1, whose setup at the slow corner is 0.34 ns for a data slew of 0.08 ns and a clock slew of 0.11 ns (the larger of its rise and fall constraints). The margin is the period less the setup uncertainty, the derated read and the setup, with the late derate of 5% on the read.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Bank, 256x64
     - Staging, 512x64
   * - read over the whole table
     - 5.04 to 5.46
     - 6.31 to 6.73
   * - read at the typical point
     - 5.22
     - 6.48
   * - planned read
     - 5.3
     - 6.5
   * - planned read with 5% derate
     - 5.57
     - 6.83
   * - margin, 8.6806 - 0.26 - 0.34 - derated read
     - 2.52
     - 1.26
   * - margin at the slowest table entry
     - 2.35
     - 1.02

The planned reads sit a little above the typical point to allow for the wire to the register and a slower clock edge. The banks keep about 2.5 ns and the staging SRAMs about 1.2 ns. SRAM clock pins may run early within the skew limit, which adds to these margins.

Group latency
~~~~~~~~~~~~~

The interface specification allows 16 cycles from a group's last bank read to the beat with its first result, without contention.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - 0
     - last bank read of the group
   * - 1
     - data captured beside the SRAM pins
   * - 2
     - compare array, hit masks registered
   * - 3
     - match select update, group complete
   * - 4
     - divider operands for the group's first pixel
   * - 5 to 7
     - divider, two quotient bits a stage
   * - 8
     - grade and result word
   * - 9
     - lane output register
   * - 10 and 11
     - two link slices in the spine
   * - 12
     - merge, first result of the beat (an empty FIFO is bypassed)
   * - 13
     - merge, second result of the beat
   * - 14
     - AXI output register at the east edge

The beat leaves 14 cycles after the last bank read, and the two spare cycles are for extra slices on the farthest lane's path if flat timing needs them. With an odd G, a group that starts on an odd pixel shares its first beat with the previous group's last result, and that beat counts against the same limit.

Search rate
~~~~~~~~~~~

A group takes 18 block reads at 7 offsets in 8 and 17 at the remaining one, 17.9 on average. With one write steal in nine cycles it takes 17.9 x 9 / 8 = 20.1 cycles, so four lanes resolve 4 x 8 / 20.1 = 1.59 pixels a cycle, about 1,590 per thousand cycles. In the worst case, 18 reads and a right row arriving back to back so that writes take one cycle in eight, a group takes 18 x 8 / 7 = 20.6 cycles and the lanes resolve about 1,560 per thousand cycles. Both are above the goal of 1,300, and a line's 32 groups a lane take 645 to 660 cycles.

Camera lead limits
~~~~~~~~~~~~~~~~~~

A lane holds two right rows, so right row n + 2 can only be stored once the search of line n has made its last bank read. That search starts when left row n is complete, which is at most one line period (1,152 cycles, 128 of them blanking) after its ``sol``. It then takes about 660 cycles for the groups and about 25 cycles for the feed and pipeline, since the lanes start one group feed apart. If the right camera leads by L cycles, right row n + 2 starts 2 x 1,152 - L cycles after left row n, so L may be at most 2,304 - 1,152 - 685 = 469 cycles. The interface specification gives 400 cycles at G = 8, which keeps 69 cycles in hand.

The left staging holds four rows, so left row n + 4 can only be stored once the last group of line n has been fed, which is no later than the end of its search. With the left camera leading by L, right row n is complete at most L + 1,152 cycles after left row n starts, and the search of line n ends about 685 cycles later. Left row n + 4 starts 4 x 1,152 = 4,608 cycles after left row n, so L may be at most 4,608 - 1,152 - 685 = 2,771 cycles. The interface specification gives two lines (2,304 cycles), which keeps 467 cycles in hand.

IR drop and the PLL supply
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two levels' drops add, so the 3% limit per digital rail is split as 1.5% in the lane and 1.5% at the top, 18 mV each at 1.2 V.

The PLL's AVDD and AVSS each carry 6 mA. They run on Metal4 from the south-edge pins straight north to the PLL's Metal4 pins, with no via, since the technology LEF gives each Via4 cut 20 ohm and 0.4 mA. Metal4 passes under the core ring, which is on TopMetal1 and TopMetal2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Metal4 DC current density (DCCURRENTDENSITY AVERAGE)
     - 2 mA per um of width
   * - least width for 6 mA
     - 3 um
   * - width used, that of the PLL's pins
     - 10 um
   * - Metal4 sheet resistance (RESISTANCE RPERSQ)
     - 0.103 ohm
   * - resistance per um at 10 um
     - 0.0103 ohm
   * - longest wire for 12 mV at 6 mA (2 ohm)
     - 194 um
   * - longest wire pair for 12 mV over AVDD and AVSS together
     - 97 um
   * - planned run, the core margin below the PLL
     - about 30 um
   * - drop per wire on the planned run
     - 1.9 mV

The PLL stands at the southwest corner of the core, so its supply pins lie about 30 um above the die edge. The floorplan must keep them within 97 um, so that the limit holds even when the supply and the return are counted together.

Clock budget
~~~~~~~~~~~~

Insertion delay is at most 5.1 ns from the PLL output to any flop or SRAM clock pin. The trunk runs from the root at the PLL's northeast corner about 1,040 um north to the spine and then about 2,800 um east to the clock pin of lanes 1 and 3, about 3,900 um of repeated wire in all. Lanes 0 and 2 and the top's own registers are tapped earlier and padded to the same arrival.

.. list-table::
   :header-rows: 1

   * - Insertion segment, slow corner
     - Budget (ns)
   * - root buffer and ``stm_clock_mux``
     - 0.4
   * - trunk to the farthest lane tap
     - 2.0
   * - lane tree from ``clk`` to registers and bank clock pins
     - 1.2
   * - in hand
     - 1.5
   * - limit
     - 5.1

Skew is at most 0.7 ns across both levels. Each lane's tree spreads its arrivals by at most 0.35 ns around its own mean, and the taps put the four lane means and the top's own registers within a 0.25 ns window. The worst pair, the early end of one lane against the late end of another, then differs by 0.25 + 0.35 = 0.6 ns, which leaves 0.1 ns of the 0.7 ns limit for the spread between corners.

The PLL's 150 ps of peak-to-peak jitter lies inside the 260 ps setup uncertainty, which leaves 110 ps for clock variation that the 5% derate does not cover. Jitter does not enter a hold check, which launches and captures on the same edge, so the hold uncertainty is 50 ps.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane is timed alone against these budgets, counted from the mean clock arrival at its registers. They come from flat timing of the routed design at the slow corner in functional mode, where the link inputs arrived by 1.29 ns, the configuration inputs by 2.24 ns and the latest output was taken 2.86 ns after the clock (``lf_ready``). The configuration budget rose from 2.0 ns to 2.5 ns with it, and the lane was signed off again against it. The figures and the run are in runs/flat_timing.rst.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in functional mode
   * - inputs of the ``rw_`` and ``lf_`` links, and ``res_ready``
     - input delay 2.5 ns
   * - ``res_valid``, ``res_data``, ``res_last``, and the outputs ``rw_ready`` and ``lf_ready``
     - output delay 3.0 ns
   * - ``cfg_offset``, ``cfg_t1``, ``cfg_t2``
     - input delay 2.5 ns
   * - ``rst_n``
     - asynchronous, synchronized inside the lane

In shift mode the lane's ports have the same budget as the top's.

Forwarded core clock
~~~~~~~~~~~~~~~~~~~~

``clk_core_out`` is taken from a tap of the core tree, after ``stm_clock_mux``, and driven to its pin on the north edge, between the two cameras' ports, since the cameras are its nearest users. The camera and stream budgets count from the mean clock arrival at the registers, so they hold against the forwarded clock only if its edge at the pin lies near that mean. The tap is therefore chosen where the arrival, plus the buffer and wire to the pin, comes nearest the mean register arrival at every corner. The remaining difference is measured on the layout and handed to chip integration with the budgets.

Later cases
-----------

Four cases were found against the plan after its first form, and each changed the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Resolution
   * - staging slot and lane half chosen from the line number, which restarts at every frame
     - A frame whose height is not a multiple of four put the next frame's first left row into a slot that still held an unsearched line, so that line was lost. Slots and halves now come from running row counts (section Storage).
   * - no core clock for the camera front ends and the triangulation block
     - The core clock is forwarded on ``clk_core_out`` (section Derivations, Forwarded core clock).
   * - a short right row left pixels of an older row readable beyond its end
     - ``rw_last`` gives the lane the row's length. The lane masks candidates at or beyond it and writes the partial eight-pixel block.
   * - an unbounded number of owed lines under a long stall of ``m_axis_tready``
     - At most eight lines are owed. Beyond that, lines are dropped until the count falls below eight and then on each camera until its first row of a frame that resumes, and DROPPED is set.

RTL freeze
----------

The RTL of both levels is frozen at commit d22858e. From there on an RTL change needs a reason from
a report, a review or a failing test, and it is listed here with that reason. The layouts are
built from this RTL, and the netlists that sign-off judges are proved equal to it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``slot_last_index`` in ``stm_lane_issue`` is reset to a full group's last index
     - At GROUP_SIZE 8 every group is full and synthesis replaces the register by the constant 7.
       Sign-off's proof of the routed lane against the RTL left 79 registers unpaired while the RTL
       started the register from an unknown value. The change is in commit d22858e. The lane's first layout,
       synthesized just before it, was proved equal to the changed RTL, and the layouts built
       since are synthesized from it.

ECO
---

Release 1.1 changes how frames are named and paired (Interface of huangshan-stm, sections Camera
inputs and Frame expiry) by a functional ECO on the release's final top. The lanes, the top's
outline and pins, and the RTL and scripts that build release 1.0 stay as they are. The patch in
``eco/`` changes the camera input, the row sequencer and the top's wiring between them, and the
register file's receivers of the status events (section Crossings), with the bench, model and cases,
and ``make`` applies it to a copy of the sources in ``build/eco/src``. Release 1.0 clears those
receivers with every core reset, at any moment against ``clk_ctrl``, so that a core reset can set a
sticky bit or raise OVERRUN_COUNT.

The ECO stage reads the release's final top and changes only what the patch needs.

1. Synthesis of the patched RTL, as the release's top was synthesized, gives the patched netlist.
2. ``flow/netlist_diff.py`` compares it with the release's netlist. Registers, clock gates, macros
   and ports match by name. Every other net of the patched netlist is proved equal to a net of the
   release, or to the inverse of one, by a SAT solver on the combined logic, after random simulation
   with refuted pairs fed back as patterns. What proves equal is taken from the release. The rest,
   and the sinks whose source changed, is the patch.
3. ``flow/top/eco_patch.tcl`` adds the patch's cells, each at the mean of its drivers, removes the
   cells that nothing reads any more, stitches each new register into the scan chain beside its
   nearest neighbour, and clocks it from a new leaf buffer hung on the nearest branch of the existing
   tree with room, since the tree's own leaves round the sequencer hold the kit's limit of eight sinks.
   A branch is a net whose buffers are all leaf buffers, so that the new leaf's flops arrive with
   their neighbours'.
   With every start cell locked, the new cells are legalized, spread by the global placer at a
   density of 0.6, and legalized again. ``flow/top/eco_patch_timing.tcl`` then places them once more
   from there with the placer's timing mode, on estimates from placement, in a session that drops
   every stored route and signal wire and writes only the new cells' places, and the next session
   moves the new cells of the legalized patch to those places, legalizes them and routes their nets
   globally. ``flow/top/eco_patch_repair.tcl`` then repairs
   slew and load, then setup and hold, on the global routes of the patch's nets
   only, one step a session: every other net and every start cell away from them is dont_touch. A
   start cell on a patch net may be resized, and is then legalized beside its old place. The first
   step then buffers every signal net over the kit's fanout limit of eight loads in clusters of at
   most eight, since ``repair_design`` leaves a kept net alone, and the mend hangs the register
   file's receivers on the control reset. After each
   setup repair of the ECO, the repair buffers that only drive another repair buffer, or are its only
   load, are taken out. Each
   legalization keeps cells from under the clock tree's Metal1 and Metal2 wires. The ECO's stages
   estimate Metal5 at 0.209 fF/um, fitted to the extracted wires of a routed patch, where the kit's
   correlation gives 0.086 fF/um.
4. ``flow/top/eco_route.tcl`` routes the changed nets in detail with every other routed net held as
   fixed wiring for the session, its patch rectangles included, so that the router cannot move the
   release's wires, the clock tree's among them. A kept signal net whose Metal1 or Metal2 wire crosses
   a new cell is routed again, since it may block the cell's pins. Routing runs in rounds of a session
   each: the first routes the changed nets, and each later round also frees the nets that the markers
   so far name, except clock nets with the tree's double-spacing rule. A marker against a supply or
   a shape of no net that stays for a second round also frees the signal nets with a wire within
   2 um of it. A marker between such a clock net and a freed net that stays for a second round frees
   the clock net too, and the router routes it again with its rule. Once the router leaves no
   marker, its check reads the whole top, since the router reports markers only where it routes. The
   markers that check finds count as the round's and free their nets and the signal nets within
   2 um at once, clock nets with the rule included.
   ``flow/top/eco_fill.tcl`` fills the rows once the whole top has no marker.
5. ``flow/top/eco_repair.tcl`` repairs setup and hold on the extracted wires, in the same bounds, with
   the kept cells on paths short of the ECO's setup margin free to be resized, and upsizes the drivers
   of slew and load violators. Its legalization moves only the cells that the repair added or resized,
   and every other cell stays where the pass found it. Its changes are routed in rounds as the patch's
   were.
   ``flow/top/eco_antenna.tcl`` then places a diode beside each gate pin over the antenna ratio, up to
   three times, each time routed in rounds. The pass runs once, since a second pass on the repaired
   top's wires left the worst setup slack where it was.
6. ``flow/top/eco_close.tcl`` closes the last setup paths on the repaired top's extracted wires. It
   resizes one cell at a time on the paths within 0.08 ns of failing, keeps the trial that gains
   the most while hold at the fast corner and the slew and load limits hold, and stops once every
   path clears 0.08 ns. The trials keep the extracted load of every net, where a repair pass reads a
   resized cell's nets from their global routes. A start cell is resized only where its stronger
   twin fits where it stands, clear of other cells, of the clock tree's low wires and of the supply's
   via stacks, and it stays locked. A new cell that a last path reaches by a detour of over 40 um
   between its driver and its load moves to the nearest point between them, unless another of its
   inputs has under 0.5 ns of setup slack. The next session
   resizes and moves the planned cells and legalizes the new
   cells with every other cell locked, and their nets are
   routed in rounds, their antennas repaired and the rows filled as in a pass.
7. ``flow/top/eco_restore.tcl`` gives each kept net whose wire the rounds changed its release wire
   back, where its pins are the release's on cells of the same master and place. The router's check
   then reads the whole top, and each restored net that a marker names gets its ECO wire again, a
   session a round, until no marker is left. A restored net has the release's wire and pins, so its
   antennas are those that the release's checks passed. The release's final stage then writes the
   views, and ``scripts/check_eco_flops.tcl`` reads the new registers' clock arrivals against the
   release's and judges their hold.

The targets below bound what the stage may change. They follow from the netlist difference of the
first patched RTL, which added 1,232 cells with 53 registers, removed 863 with 4 registers, and
reconnected 255 pins of kept cells (run record Frame-naming ECO, section Netlist difference). The
patch with the fix of review finding E-8 adds 1,423 cells with 61 registers and removes 854, and with
the fixes of E-9 to E-11 it adds 1,537 cells with 79 registers and removes 862. The bounds stay as
derived.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - at most 2,000
     - the 1,232 cells of the patch, with room for the repair's buffers and resized cells, the clock
       leaves and the diodes, about 60% of the patch, as the release's own repair added about half
       as many buffers as its synthesized logic had cells
   * - ``cells_removed``
     - at most 1,000
     - the 863 cells that nothing reads, with the repeaters, hold buffers and diodes on their nets
   * - ``cells_moved``
     - at most 60
     - only start cells that repair resized may move, those on the patch's nets and the kept cells on
       its failing paths, about 5% of the roughly 1,000 cells on the patch's nets
   * - ``nets_rerouted``
     - at most 4,000
     - the about 1,900 nets of the patch, the nets of resized cells, the about 550 kept signal nets
       whose low wires cross a new cell, and the nets that the router's markers name
