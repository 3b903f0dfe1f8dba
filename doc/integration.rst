Integration notes
=================

huangshan-stm reaches chip integration as one hardened block, ``huangshan_stm``. It contains four instances of the hardened lane ``stm_lane``, the 20 SRAMs and the PLL ``stm_pll``, which is a black box. The ports, registers and their behaviour are given in the interface specification, and the structure, floorplan and budgets in the design plan. The outline is 3,884.16 x 2,589.30 um.

Views
-----

Every Liberty view is written at the three corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. SPEF is extracted at each corner, with maximum RC at the slow corner and minimum RC at the fast one. The SDC is written for both modes, ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - ``huangshan_stm``
     - ``stm_lane``
     - ``stm_pll``
   * - GDS
     - yes, with the lanes and the PDK's SRAM layouts
     - yes
     - no, the analog team's layout is merged at chip level
   * - LEF
     - yes
     - yes
     - yes
   * - Liberty, per corner
     - yes
     - yes
     - yes
   * - gate-level netlist
     - yes
     - yes
     - no
   * - SPEF, per corner
     - yes
     - yes
     - no
   * - SDC, per mode
     - yes
     - yes
     - no

The flat timing reports across both levels, the lane port budgets and the measured offset of ``clk_core_out`` are handed off with the views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Frequency
     - Use
   * - ``ref_clk``
     - south
     - 28.8 MHz
     - PLL reference, multiplied by four for the core clock
   * - ``ctrl_clk``
     - south
     - 50 MHz
     - register port, asynchronous to the core
   * - ``scan_clk``
     - west
     - 25 MHz
     - scan shift and capture, in test mode only
   * - ``clk_core_out``
     - east, north end
     - 115.2 MHz
     - forwarded core clock for the camera front ends and the triangulation block

Clock the camera front ends and the triangulation block from ``clk_core_out``. The block's port budgets count from the mean clock arrival at its registers. ``clk_core_out`` is tapped from the core tree so that its edge at the pin lies near that mean. On the final layout its edge, read at its output buffer 50 um from the pin, is 0.013 ns before the mean at the slow corner and 0.020 ns before it at the fast corner (run record Top back end, section Rebuild on the routed lane). Add that offset to the budgets below when you time the neighbours' paths.

``clk_core_out`` is taken after the test-mode clock mux. It therefore carries ``scan_clk`` in test mode, and it stops while the PLL is held in reset (``ctrl_rst_n`` low or CONTROL.PLL_RESET set). Its frequency can be relied on only once STATUS.LOCK is set.

Port budgets
------------

The budgets below are the time taken outside the block, counted from the mean clock arrival at the block's registers. They assume a driver like sg13g2_buf_4 and a load of 25 fF at each port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``cam_l_``, ``cam_r_``
     - north
     - ``clk_core``
     - input delay 3.5 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - east
     - ``clk_core``
     - output delay 4.3 ns
   * - ``m_axis_tready``
     - east
     - ``clk_core``
     - input delay 4.3 ns
   * - ``reg_``
     - south
     - ``clk_ctrl``
     - 9 ns each way
   * - every port in shift mode
     - 
     - ``clk_scan``
     - 10 ns each way

``ctrl_rst_n`` and ``core_rst_n`` are asynchronous. In functional use hold ``test_mode`` and ``scan_en`` at 0.

Resets and start-up
-------------------

Both resets are active low and must be held low for at least 8 ``clk_ctrl`` cycles (160 ns), as the interface specification gives in its section Resets. READY is set a few tens of core cycles after ``core_rst_n`` is released, once both clocks run and the PLL has locked. The same section gives the bound.

A start-up runs in this order:

#. Hold ``ctrl_rst_n`` and ``core_rst_n`` low for at least the minimum length, with ``ref_clk`` and ``ctrl_clk`` running.
#. Release ``ctrl_rst_n``. The PLL starts with PLL_CFG at its reset value.
#. To change the PLL's setting, set CONTROL.PLL_RESET, write PLL_CFG and clear PLL_RESET.
#. Release ``core_rst_n``. The core stays in reset until the PLL has locked.
#. Wait for STATUS.READY, and write WINDOW and GRADE. The interface specification, section Configuration, gives the frame from which a write applies.

Power
-----

The digital supply enters through the core ring on all four sides, and the top's grid runs on TopMetal1 and TopMetal2. The block's own static drop, lane and top together, is at most 3% of 1.2 V (36 mV) on each digital rail, counted from the ring.

The PLL's supply pins ``avdd`` and ``avss`` are pins of the layout only and are not in the netlist. They sit on the south edge under the PLL and carry 6 mA at 1.2 V. Connect them to a clean analog supply and ground, apart from the digital supply. Inside the block they reach the PLL over dedicated Metal4 wires, sized for the DC current limit and at most 12 mV of static drop, as derived in the design plan, section Derivations, IR drop and the PLL supply.

No wire of any net may cross the PLL on any layer, including chip-level routing over the block. The PLL lies in the southwest corner of the block, 260 x 220 um, with a 25 um halo that stays free of cells.

Lanes
-----

The lanes are placed inside the top's layout, so you need their views only to read the flat timing. Their port budgets are given in the design plan, section Derivations, Lane port budgets. Those are first figures, and the figures derived from flat timing replace them in the hand-off.

Scan chains
-----------

The block has four scan chains, from ``scan_in[k]`` to ``scan_out[k]``, with the scan ports on the west edge. Chain k runs through the top's flops and then through chain k of lanes 0, 1, 2 and 3. To shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up to 25 MHz. Capture with ``scan_en`` at 0 and ``test_mode`` still at 1.

In test mode both clock domains run on ``scan_clk``, the PLL is held in reset, and every internal reset follows its reset port, so a shift never resets a flop. Clock gates pass the clock while ``scan_en`` is 1.
