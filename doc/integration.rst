Integration notes
=================

huangshan-stm reaches chip integration as one hard block, ``huangshan_stm``, of 3,884.16 x 2,589.30 um. It contains four instances of the hardened lane ``stm_lane``, 20 SRAMs and the PLL ``stm_pll``, which is the analog team's black box. The interface specification gives the ports, registers and their behaviour, and the design plan gives the structure, floorplan and budgets. This guide gives what you need to place the block in the chip, connect it and time its neighbours.

Every measured figure below appears once, in a table that names the run it comes from. They come from the release build, the layout of commit 992288e, built by one unbroken ``make signoff`` from a clean clone with an empty build folder (run record Closure build, section Attempt 6). Figures that rest on a typical-only or abstract model are marked as estimates.

The block is signed off. Its sign-off on the release build ends in SIGNOFF PASS, as does the lane's, and flat timing across both levels and the stricter antenna check of the whole layout pass as well (section What was checked).

Release 1.1
-----------

Release 1.1 changes how the block names and pairs camera frames (interface specification, section Camera inputs and its subsection Frame expiry) by a functional ECO on the release's top, so that its layout differs from release 1.0 only inside the top's core. For you as integrator the release keeps these as they are:

* the top's outline, pins, pin order and LEF, and its power grid and supply points,
* the four lanes, their layout, netlist and views, byte for byte,
* the PLL's views and the clocking, the constraints of both modes and the port budgets below.

These views are new with release 1.1: the top's GDS, gate-level netlist, SPEF at three corners and Liberty at three corners, written from the ECO's final top, and the flat timing reports across both levels. Release 1.1 has not been built for release yet, so the figures in the sections below are release 1.0's, and the ECO's figures on the release 1.0 build are in the run record Frame-naming ECO. The camera and stream ports behave as before within the skew limits. Beyond them, a frame that a camera sends while the other camera sends none is now never paired with a later frame, and frames that wait while 128 later frames open are dropped or leave as overrun lines, as the specification gives. This holds even while a row starts in every cycle, and a frame's first row whose camera pauses after its first pixel while the other camera opens 128 or more frames is dropped and sets DROPPED.

Views
-----

``make handoff`` collects every view below from the last ``make signoff`` into ``build/handoff``, with a manifest that lists each file's size, checksum and the commit it was built from, and fails on any missing or empty view. Every Liberty view is written at the three corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each in a session with one corner loaded. The flow extracts SPEF at the nominal RC and at the slow and fast corners, and the SDC covers both modes, ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - ``huangshan_stm``
     - ``stm_lane``
     - ``stm_pll``
   * - GDS
     - yes, with the lanes' and the kit's SRAM layouts, and the PLL as an empty cell
     - yes
     - no, the analog team's layout joins at chip level
   * - LEF
     - yes, written by ``make handoff`` from the final database
     - yes
     - yes, written from the specification's figures
   * - Liberty, per corner
     - yes, written by ``make handoff`` in functional mode
     - yes
     - yes, written from the specification's figures
   * - gate-level netlist
     - yes
     - yes
     - no
   * - SPEF, nominal, slow and fast
     - yes
     - yes
     - no
   * - SDC, per mode
     - yes
     - yes
     - no
   * - SDC as sign-off read it, per mode at the slow and fast corners
     - yes, with the reference pins named
     - yes, with the reference pins named
     - no

The top's LEF blocks every routing layer from Metal1 to TopMetal1 over the whole block, so route nothing of the chip across it. Its Liberty model is written from the functional SDC. The core clock starts at the PLL's output inside the block, so the model holds no setup, hold or output arcs on the camera, stream and scan ports, only their pin capacitance. Time those ports from the budgets against ``clk_core_out`` below. The model holds the register port's checks and arcs against ``ctrl_clk`` and the arcs of ``clk_core_out``. The flat timing reports across both levels and the lane budgets are handed off with the views.

Outline and pins
----------------

The die is 3,884.16 x 2,589.30 um with its origin at the southwest corner. The core is inset by 20.16 um on the west and east and by 22.68 um on the south and north. The PLL stands at (45.12, 47.88) to (305.12, 267.88) um, in orientation R0.

Signal pins sit on the die edge at a pitch of about 4.8 um, on Metal4 on the north and south edges (0.2 um wide and 1 um deep) and on Metal3 on the west and east edges (1 um deep and 0.2 um wide). Bit 0 of every bus lies at the west end of a north or south group and at the south end of a west or east group. The positions are the pin centres along the edge, from the die's west edge for the north and south edges and from its south edge for the west and east edges. They were read from each port's box, layer and edge in the final database of the release build (``8_final.odb``), and agree with the port lists in the floorplan settings.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``cam_l_valid``, ``cam_l_sol``, ``cam_l_sof``
     - in
     - north
     - Metal4
     - 1,774.08 to 1,783.68
   * - ``cam_l_data[31:0]``
     - in
     - north
     - Metal4
     - 1,788.48 to 1,937.28
   * - ``clk_core_out``
     - out
     - north
     - Metal4
     - 1,942.08
   * - ``cam_r_valid``, ``cam_r_sol``, ``cam_r_sof``
     - in
     - north
     - Metal4
     - 1,946.88 to 1,956.48
   * - ``cam_r_data[31:0]``
     - in
     - north
     - Metal4
     - 1,961.28 to 2,110.08
   * - ``m_axis_tready``
     - in
     - east
     - Metal3
     - 1,134.00
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - east
     - Metal3
     - 1,138.62 to 1,148.28
   * - ``m_axis_tdata[63:0]``
     - out
     - east
     - Metal3
     - 1,152.90 to 1,455.30
   * - ``ref_clk``
     - in
     - south
     - Metal4
     - 105.12, below the PLL's ``REF`` pin
   * - ``avdd``
     - supply
     - south
     - Metal4, 10 um wide
     - 155.04 to 165.04, below the PLL's ``AVDD`` pin
   * - ``avss``
     - ground
     - south
     - Metal4, 10 um wide
     - 175.20 to 185.20, below the PLL's ``AVSS`` pin
   * - ``ctrl_rst_n``, ``core_rst_n``, ``ctrl_clk``
     - in
     - south
     - Metal4
     - 332.64 to 342.24
   * - ``reg_req``, ``reg_wr``
     - in
     - south
     - Metal4
     - 347.04 to 351.84
   * - ``reg_addr[7:0]``
     - in
     - south
     - Metal4
     - 356.64 to 390.24
   * - ``reg_wdata[31:0]``
     - in
     - south
     - Metal4
     - 395.04 to 543.84
   * - ``reg_ack``
     - out
     - south
     - Metal4
     - 548.64
   * - ``reg_rdata[31:0]``
     - out
     - south
     - Metal4
     - 553.44 to 702.24
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - west
     - Metal3
     - 1,270.50 to 1,280.16
   * - ``scan_in[3:0]``
     - in
     - west
     - Metal3
     - 1,285.20 to 1,299.48
   * - ``scan_out[3:0]``
     - out
     - west
     - Metal3
     - 1,304.10 to 1,318.80
   * - ``VDD``, ``VSS``
     - supply, ground
     - ring on all four sides
     - TopMetal1 and TopMetal2
     - VDD ring 5.16 to 9.16 and VSS ring 14.16 to 18.16 in from the west and east edges (TopMetal1), 7.68 to 11.68 and 16.68 to 20.68 in from the south and north edges (TopMetal2)

The ``avdd`` and ``avss`` pins are 2 um deep and belong to the layout only. They are not in the netlist. ``VDD`` and ``VSS`` are pins over the whole ring and the grid's 4 um stripes, TopMetal1 running north and south and TopMetal2 running east and west, each at a pitch of 75.6 um.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Area (um)
     - Layers
     - Rule
   * - the PLL, (45.12, 47.88) to (305.12, 267.88)
     - Metal1 to TopMetal2
     - no wire of any net, at block or chip level, except the top's own wires to the PLL's pins
   * - the PLL with its 25 um halo, (20.12, 22.88) to (330.12, 292.88)
     - cells, TopMetal1 and TopMetal2
     - no cell and no grid stripe; only the supply ring passes along its south and west sides
   * - the core margin between the die edge and the core
     - cells
     - no cell. The margin holds the supply ring and the wires to the pins.
   * - the rest of the block
     - Metal1 to TopMetal2
     - the block's signals use Metal2 to Metal5 and its grid TopMetal1 and TopMetal2, every routing layer of the kit, so plan chip-level wires round the block and not over it

The PLL's corner of the block leaves only about 20 um between the halo and the die's south and west edges. Bring ``ref_clk``, ``avdd`` and ``avss`` to their pins from the south, below the PLL, and route nothing of the chip across that corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Use
   * - ``ref_clk``
     - 28.8 MHz
     - PLL reference, multiplied by four for the core clock
   * - ``ctrl_clk``
     - 50 MHz
     - register port, asynchronous to the core
   * - ``scan_clk``
     - 25 MHz
     - scan shift and capture, in test mode only
   * - ``clk_core_out``
     - 115.2 MHz
     - forwarded core clock for the camera front ends and the triangulation block

``clk_core_out`` is taken after the test-mode clock mux, so it carries ``scan_clk`` in test mode. It is low while the PLL is held in reset (``ctrl_rst_n`` low or CONTROL.PLL_RESET set), and you can rely on its frequency only once STATUS.LOCK is set.

Forwarded clock and port budgets
--------------------------------

The block's port budgets are the time taken outside the block, counted from the mean clock arrival at the block's registers. They are the specification's figures, and the SDC sets them with a driver like sg13g2_buf_4 and a load of 25 fF at each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, counted from the mean register arrival
   * - ``cam_l_*``, ``cam_r_*``
     - ``clk_core``
     - input delay at most 3.5 ns, at least 0
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk_core``
     - output delay at most 4.3 ns, at least 0
   * - ``m_axis_tready``
     - ``clk_core``
     - input delay at most 4.3 ns, at least 0
   * - ``reg_*``
     - ``clk_ctrl``
     - 9 ns each way
   * - every port in shift mode
     - ``clk_scan``
     - 10 ns each way

The SDC takes its reference register, the one nearest the mean arrival, from sign-off's procedure ``at_mean_arrival``, which it sources from the sign-off installation. For another timer, the hand-off also holds each level's constraints as sign-off read them, one file for each mode at the slow and the fast corner (``*_resolved.sdc``), with the reference pin named in every port delay. ``ctrl_rst_n`` and ``core_rst_n`` are asynchronous, and in functional use you hold ``test_mode`` and ``scan_en`` at 0.

Clock the camera front ends and the triangulation block from ``clk_core_out``. The core tree is tapped for it where its edge at the pin comes nearest the mean register arrival. The remaining offset was measured on the final layout at the port's output buffer, about 60 um from the pin, with the SDC's 25 fF on the port, so a heavier load moves the edge later.

.. list-table::
   :header-rows: 1

   * - Corner
     - Offset of ``clk_core_out`` from the mean register arrival (ns)
     - Run
   * - slow_1p08V_125C
     - -0.001
     - release build, the top's final stage
   * - fast_1p32V_m40C
     - -0.011
     - release build, as above

A negative offset means that the forwarded edge leads the mean arrival. Counted from the edge of ``clk_core_out`` at the pin, with the offset as o, the budgets become these. Camera data may arrive up to 3.5 - o ns after the edge, and ``m_axis_tready`` up to 4.3 - o ns. The stream outputs are valid 4.3 + o ns before the next edge. Data on these ports, in either direction, changes no earlier than -o ns after the edge. Your own insertion delay from the pin to your registers and the wire between the blocks come on top.

The register port counts from the mean arrival at the control domain's registers, which lies well after the ``ctrl_clk`` edge at the pin. In functional use the control tree still carries the chain of delay buffers that balances it against the core tree in shift (design plan, section Clocks). The insertion below is the late arrival at the slow corner and the early one at the fast corner, from the flat timing of the final layouts, with the SDC's driver on the pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion from the ``ctrl_clk`` pin to the mean control-register arrival (ns)
     - Run
   * - slow_1p08V_125C
     - 3.838
     - release build, ``make flat-timing``, functional mode
   * - fast_1p32V_m40C
     - 1.464
     - release build, as above

Counted from the ``ctrl_clk`` edge at the pin, with the insertion as i, the register inputs may arrive up to 9 + i ns after the edge and must be held until i ns after it. ``reg_ack`` and ``reg_rdata`` change no earlier than i ns after the edge and are valid 9 - i ns before the next edge. At the slow corner that leaves 5.162 ns of the 9 ns for the outputs and asks you to hold the inputs 3.838 ns. Your own insertion from the pin to your register master comes on top.

PLL
---

The PLL is the analog team's block of 260 x 220 um. The project wrote its LEF and its Liberty at the three corners from the specification's figures, and its simulation model serves the testbench only.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - reference
     - 28.8 MHz on ``ref_clk``, which reaches only the PLL
     - specification
   * - multiplication
     - four, giving 115.2 MHz (8.6806 ns)
     - specification
   * - jitter
     - 150 ps peak to peak, inside the 260 ps setup uncertainty
     - specification
   * - load on ``CLKOUT``
     - at most 0.1 pF
     - specification
   * - lock
     - ``LOCK`` is asynchronous, synchronized in both domains and read as STATUS.LOCK. The PLL's figures give no lock time, and the simulation model locks after 16 reference cycles, so wait for STATUS.LOCK rather than for a fixed time.
     - specification
   * - configuration
     - ``CFG[7:0]`` comes from PLL_CFG and changes only while the PLL is held in reset
     - specification
   * - analog supply
     - 1.2 V, 6 mA on ``avdd`` and ``avss``
     - specification
   * - static drop of each analog wire at 6 mA
     - 3.21 mV (limit 12 mV), at 0.60 mA per um of Metal4 (limit 2.00)
     - release build, ``make check-pll`` on the final top
   * - halo and wires over the PLL
     - no cell in the 25 um halo, the nearest grid shape 25.12 um from the PLL, and no shape of any routed signal net over it
     - release build, as above

Connect ``avdd`` and ``avss`` to a clean analog supply and ground, apart from the digital supply. Inside the block each is one Metal4 wire, 10 um wide, from its pin to the PLL's pin, on its own net and without a via. The 12 mV limit covers that path only, so your analog supply route up to the pins is yours to size.

Joining the PLL's layout
~~~~~~~~~~~~~~~~~~~~~~~~

The top's GDS places the cell ``stm_pll`` at (45.12, 47.88) um in R0, and the cell is empty. It holds no shape and no label, and its extent is given only by the LEF's 260 x 220 um outline with its origin at the southwest corner. At chip level you have to do the following:

#. Stream the chip with the analog team's layout in place of the empty cell, under the same name and with the same origin. A merge that keeps the first cell of a name keeps the empty one, so check that the merged cell is not empty and that nothing in it lies beyond the outline.
#. Check that the layout's pins lie where the project's LEF puts them, all on Metal4. ``REF`` (59.87 to 60.13 um along the south edge), ``AVDD`` (109.92 to 119.92) and ``AVSS`` (130.08 to 140.08) are on the south edge. ``RESET``, ``CFG[7:0]``, ``LOCK`` and ``CLKOUT`` are on the north edge. The top's wires end on those pins.
#. Compare the analog team's own LEF and Liberty with the project's views, since the top was built and timed with the latter.
#. Run DRC, LVS and the antenna check at chip level with the PLL's layout and netlist in place. The block's checks never saw the inside of the PLL, its joins to the top's wires or its gate areas.

Lanes and their budgets
-----------------------

The lanes are placed inside the top's layout, so you need their views only to read the flat timing. Each lane is timed alone against the budgets below, counted from the mean clock arrival at its own registers. They are derived figures, taken from flat timing of the routed and extracted design, and they replace the first figures of the design plan.

The derivation ran as follows. The plan set 2.5 ns for the link inputs, 3.0 ns for the outputs and 2.0 ns for the configuration inputs. ``make flat-timing lane-budgets`` then timed both levels flat with their extracted parasitics at the slow corner in functional mode. For each lane pin group it takes an input's latest arrival at the lane's first loads, less the mean late clock arrival at that lane's flops. An output's figure is the period plus that mean, less the setup uncertainty and the required time at the lane's port driver. The least figures use the early arrivals. The worst of the four lanes is kept. The first flat run on extracted parasitics found the configuration inputs beyond 2.0 ns, so their budget became 2.5 ns and the lane was signed off again against it (run record Flat timing across both levels, section Lane budgets).

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget (ns)
     - Flat max (ns)
     - Flat min (ns)
     - State
   * - ``cfg_offset``, ``cfg_t1``, ``cfg_t2`` in
     - input 2.5
     - 2.062
     - 0.740
     - within
   * - ``rw_*`` in
     - input 2.5
     - 0.944
     - 0.349
     - within
   * - ``lf_*`` in
     - input 2.5
     - 1.005
     - 0.349
     - within
   * - ``res_ready`` in
     - input 2.5
     - 0.884
     - 0.595
     - within
   * - ``rw_ready`` out
     - output 3.0
     - 1.782
     - 0.287
     - within
   * - ``lf_ready`` out
     - output 3.0
     - 2.791
     - 0.337
     - within
   * - ``res_*`` out
     - output 3.0
     - 1.732
     - -0.032
     - minimum 0.032 ns under, hold at the top +0.419 ns
   * - ``rst_n`` in
     - asynchronous, bounded to 8.68 ns
     - 4.139
     - 1.907
     - within its bound, though the script compares it with its default of 2.5 ns
   * - ``scan_in``, ``scan_out``
     - 10 ns each way in shift
     - 
     - 
     - timed in shift by flat timing

The figures are from ``make lane-budgets`` on the flat timing of the release build. The result outputs' earliest figure lies under the lane's minimum of 0, and flat timing covers it with the hold slack at the top's slices given in the table. The scan pins' functional-mode figures say nothing about shift and are not shown. ``scan_en`` and ``test_mode`` are held by case analysis.

Power
-----

The digital supply enters through the core ring on all four sides, and the top's grid runs on TopMetal1 and TopMetal2. Sign-off fed each net at 14 points on the ring, four along each long side (x = 489.39, 1,457.85, 2,426.31 and 3,394.77 um on TopMetal2) and three along each short side (y = 436.67, 1,294.65 and 2,152.63 um on TopMetal1). Connect the chip's grid to the ring at least at those points, so that the figures below hold.

.. list-table::
   :header-rows: 1

   * - Part, on the workload at the typical corner (estimate)
     - Power (mW)
     - Run
   * - the top's own cells
     - 27.8
     - release build, sign-off power report of the top
   * - four staging SRAMs
     - 7.9
     - release build, as above
   * - PLL, its 6 mA at 1.2 V from its Liberty
     - 7.2
     - release build, as above
   * - four lanes, 19.11 mW each from the lane's own run
     - 76.4
     - release build, sign-off power of the lane
   * - block
     - 119.4
     - release build, sign-off power of the top

The power is an estimate. The activity comes from the testbench's workload run without cell delays, so glitch power is left out, and the PLL counts only with the planning figure of its Liberty. The static IR drop below rests on the same power, and is an estimate too.

.. list-table::
   :header-rows: 1

   * - Rail
     - Lane (mV)
     - Top, from the ring (mV)
     - Block (mV)
     - Left of 36 mV (mV)
     - Run
   * - ``VDD``
     - 0.62
     - 8.84
     - 9.46
     - 26.54
     - release build, sign-off ir of both levels
   * - ``VSS``
     - 0.84
     - 8.64
     - 9.48
     - 26.52
     - release build, as above

The specification allows 3% of 1.2 V (36 mV) of static drop on each digital rail, and the drops of the levels add. The plan gives 1.5% to each level. If your chip holds the whole path from its supply pads to the cells to that 3%, its grid may drop what is left in the table between the pads and the ring.

Resets and start-up
-------------------

Both resets are active low and asynchronous. Each must be held low for at least 8 ``clk_ctrl`` cycles (160 ns), with ``ref_clk`` and ``ctrl_clk`` running, which covers the synchronizers of both domains and four reference cycles of the PLL. The interface specification, section Resets, gives each reset's effect and the bound from the release of ``core_rst_n`` to READY.

A start-up runs in this order:

#. Hold ``ctrl_rst_n`` and ``core_rst_n`` low for at least the minimum length, with ``ref_clk`` and ``ctrl_clk`` running and ``test_mode`` and ``scan_en`` at 0.
#. Release ``ctrl_rst_n``. The PLL leaves reset with PLL_CFG at its reset value and starts to lock, and the register port starts to take requests.
#. If the PLL needs another setting, set CONTROL.PLL_RESET, write PLL_CFG and clear PLL_RESET.
#. Write WINDOW and GRADE. The core loads them as it leaves reset.
#. Wait for STATUS.LOCK, and release ``core_rst_n``. The core stays in reset while the PLL is not locked.
#. Wait for STATUS.READY. Each camera input then waits for its next ``sof``.

A later write to WINDOW or GRADE applies from a frame start, as the interface specification, section Configuration, describes. A loss of lock resets the core as ``core_rst_n`` does.

Registers you set
-----------------

The interface specification, section Register port, gives the handshake, every field and the reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - When you set it
   * - 0x01
     - CONTROL
     - PLL_RESET (bit 1) around a change of PLL_CFG, and SOFT_RESET (bit 0) to reset the core without the port
   * - 0x02
     - PLL_CFG
     - the PLL's setting from the analog team, written only while PLL_RESET is set, else the write is rejected and sets CFG_REJECTED
   * - 0x03
     - WINDOW
     - the window offset for your cameras' disparity range, 0 to 896
   * - 0x04
     - GRADE
     - the grade thresholds T1 and T2
   * - 0x05
     - STATUS
     - read LOCK and READY at start-up, and write 1 to clear a sticky bit
   * - 0x06
     - OVERRUN_COUNT
     - any write clears it

Scan chains
-----------

The block has four scan chains, from ``scan_in[k]`` to ``scan_out[k]`` on the west edge. Chain k runs through the top's core-domain flops, a lockup latch, the top's control-domain flops and a second lockup latch, and then through chain k of lanes 0, 1, 2 and 3 in that order. The lockup latches (sg13g2_dllrq_1) hand the chain from one clock tree to the next and add no flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Flops in each lane
     - Flops in all
     - Run
   * - 0
     - 1,466
     - 856
     - 4,890
     - release build, chain lists of the final databases
   * - 1
     - 1,466
     - 855
     - 4,886
     - as above
   * - 2
     - 1,464
     - 856
     - 4,888
     - as above
   * - 3
     - 1,466
     - 855
     - 4,886
     - as above

To shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up to 25 MHz, with ``ctrl_rst_n`` and ``core_rst_n`` high. To capture, set ``scan_en`` to 0 with ``test_mode`` still at 1. In test mode both clock domains run on ``scan_clk``, the PLL is held in reset, and every internal reset follows its reset port directly, so a shift never resets a flop as long as the reset ports stay high. Clock gates pass the clock while ``scan_en`` is 1. ``ref_clk`` and ``ctrl_clk`` are not used in test mode.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - sign-off of the top
     - SIGNOFF PASS, 30 checks, the lane's own verdict among them
     - release build, run record Closure build, section Attempt 6
   * - sign-off of the lane
     - SIGNOFF PASS, 29 checks
     - release build, as above
   * - setup and hold of the top, extracted, both modes and three corners
     - +0.201 ns and +0.040 ns. The lanes are timed by their Liberty views here.
     - release build, as above
   * - flat timing across both levels, extracted
     - both modes pass at both corners, with setup +0.201 ns (func, slow corner) and hold +0.040 ns (fast corner, both modes) at the worst
     - release build, ``make flat-timing``
   * - insertion delay and skew, flat, from the PLL's output
     - 3.594 to 4.139 ns and 0.545 ns skew at the slow corner, up to 1.626 ns and 0.225 ns skew at the fast one
     - release build, as above
   * - DRC of the top
     - clean. The PLL's cell is empty, so only the top's shapes round it were checked. The lanes and SRAMs were checked as black boxes (each lane passed its own DRC), and density was not checked.
     - release build, run record Closure build, section Attempt 6
   * - LVS of the top
     - clean. The PLL is a black box with no transistors drawn, and the lanes and SRAMs are black boxes.
     - release build, as above
   * - sign-off's antenna check of the top
     - passes, but it cannot see the lanes' inputs from the top, because the lane abstract has no gate areas. The top therefore places a diode beside every lane input pin and beside every top gate that a lane output drives, 908 in all. Its ECO places 351 more, beside the gates on long nets into the SRAMs and on the input ports' nets.
     - release build, the top's routing and ECO logs
   * - antenna check of the whole GDS, lanes included, with a stricter copy of the kit's deck
     - passes, with no net over the ratio of 200. The PLL's cell is empty, so no gate of the PLL was seen.
     - release build, ``make check-antenna``
   * - scan shift through the final netlists of both levels
     - every bit of every chain comes out, in a zero-delay simulation with the SRAMs and the PLL as stubs
     - release build, ``make scan-shift-final``
   * - corner parasitics
     - estimates, since the kit's extraction rules are nominal only and the slow and fast corners scale their capacitance by 1.12 and 0.88
     - release build, sign-off corners check
   * - PLL views
     - written from the specification's figures, with planning values for the pin capacitances and the load limit on ``LOCK``. They have not been compared with the analog team's views.
     - not run
   * - the lock synchronizer's input in flat timing
     - unconstrained, because the PLL's Liberty gives ``LOCK`` no timing arc
     - release build, ``make flat-timing``
