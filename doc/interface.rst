Interface of huangshan-stm
==========================

The matcher takes the rectified peak-time maps of a left and a right camera, one pixel per camera per core clock, and returns one 32-bit result for every left pixel on a 64-bit AXI4-Stream. This document gives what you see at the ports and registers of the top level ``huangshan_stm`` and of the lane partition ``stm_lane``, fully enough to verify from. The design plan gives the structure, floorplan and clocking.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``clk_core``
     - PLL output ``u_pll/CLKOUT``, four times ``ref_clk``
     - 115.2 MHz (8.6806 ns)
     - camera inputs, result stream, all search logic
   * - ``clk_ctrl``
     - port ``ctrl_clk``
     - 50 MHz
     - register port and register file
   * - ``clk_ref``
     - port ``ref_clk``
     - 28.8 MHz
     - PLL reference only
   * - ``clk_scan``
     - port ``scan_clk``
     - 25 MHz
     - scan shift, replaces both other clocks in test mode

``clk_core`` and ``clk_ctrl`` are asynchronous to each other. Every port of an interface is sampled and driven on the rising edge of that interface's clock. The core clock leaves the block on ``clk_core_out``, so that the camera front ends and the triangulation block can be clocked from it. It is low while the PLL is in reset or not yet locked, and in test mode it carries ``scan_clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``cam_l_valid``, ``cam_r_valid``
     - in
     - 1
     - clk_core
     - a pixel is present
   * - ``cam_l_sol``, ``cam_r_sol``
     - in
     - 1
     - clk_core
     - first pixel of a line
   * - ``cam_l_sof``, ``cam_r_sof``
     - in
     - 1
     - clk_core
     - first pixel of a frame, which is also the first pixel of a line
   * - ``cam_l_data``, ``cam_r_data``
     - in
     - 32
     - clk_core
     - pixel word
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_core
     - two results, the even pixel in bits 31:0
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1
     - clk_core
     - beat present, last beat of a line, first beat of a frame
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - the receiver takes the beat
   * - ``clk_core_out``
     - out
     - 1
     - clk_core
     - forwarded core clock
   * - ``reg_req``, ``reg_wr``
     - in
     - 1
     - clk_ctrl
     - request, write (1) or read (0)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - clk_ctrl
     - register address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - clk_ctrl
     - acknowledge and read data
   * - ``ref_clk``
     - in
     - 1
     - 
     - PLL reference
   * - ``ctrl_clk``
     - in
     - 1
     - 
     - control clock
   * - ``ctrl_rst_n``, ``core_rst_n``
     - in
     - 1
     - asynchronous
     - resets, active low
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - clk_scan
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - clk_scan
     - scan chains

The PLL supply ``avdd`` and ``avss`` are pins of the layout only. They are not in the RTL.

In functional use ``test_mode`` and ``scan_en`` are held at 0.

Pixel word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - peak time, unsigned, frame index with six fraction bits
   * - 27:20
     - amplitude, unsigned
   * - 31:28
     - flags; bit 28 marks a valid peak

A pixel without flag 28 never matches, and never serves as a candidate. The other flags are carried to the result unchanged.

Camera inputs
-------------

Each camera delivers at most one pixel per core cycle, with ``valid`` high. It cannot be stalled. ``sol`` marks the first pixel of a line and ``sof`` the first pixel of a frame. A pixel with ``sof`` is taken as having ``sol`` too. ``sol`` and ``sof`` are ignored while ``valid`` is low.

A line normally has 1,024 pixels within 1,152 cycles. A frame has at most 4,096 rows, and the block needs no fixed frame height.

Rows
~~~~

A camera's row starts at a pixel with ``sol``. Its pixels are indexed from 0. The row ends at its 1,024th pixel or at the next ``sol``, whichever comes first.

* A row that ends at a ``sol`` with fewer than 1,024 pixels is short. Its missing pixels read as the word 0, so they never match and never serve as candidates. A short row sets the sticky bit SHORT_ROW_L or SHORT_ROW_R.
* Pixels that arrive after a row's 1,024th pixel and before the next ``sol`` are dropped, and the first of them sets LONG_ROW_L or LONG_ROW_R.

Lines are numbered from 0 at each camera's ``sof``, and each ``sol`` advances the number. Frames are paired between the cameras by time. A camera's ``sof`` joins the frame that the other camera opened last if that ``sof`` came at most 3,456 cycles (three line periods) earlier and this camera has had no ``sof`` since that frame opened. Otherwise the ``sof`` opens a new frame, later than every frame opened before. A ``sof`` of the other camera in the same core cycle does not count as earlier, and an own ``sof`` in the cycle in which the other camera opens a frame counts as one since that frame opened. A line is therefore named by its frame and its line number, and the two rows of one name are paired.

A camera joins a frame at most once. Its next ``sof`` opens a new frame even within the pairing window, so a camera that sends two frames while the other camera sends one pairs only its first frame with it. The rows of its second frame pair only if the other camera joins that frame in turn, and their lines are otherwise overrun lines. The triangulation block thus never receives a line built from rows of two different frames of one camera.

Frame expiry
~~~~~~~~~~~~

A row waits for its partner at most while 127 later frames open. When the 128th frame after a row's frame opens, that frame has expired. For expiry a frame opens when the first row of it, from either camera, starts to count, whether it is taken or dropped (section Requests that meet, row Owed count and a frame's first row, gives when a row counts). Every line of an expired frame that is not yet decided becomes an overrun line at once, in order, whether its rows are stored, complete or still waiting for their search. A row that starts after its frame expired is dropped without output and sets DROPPED. For a row that starts in the very cycle in which its frame expires the outcome is free: it is dropped, ignored as a row of a decided line, or taken, and its line then leaves as an overrun line. A camera whose own frame expires, because it sent no ``sof`` while the other camera opened 128 frames, therefore loses its rows until its next ``sof``, which opens or joins a current frame.

Expiry needs 128 frame openings while a line waits. Within the skew limits, with ``m_axis_tready`` high and line periods of at least 1,152 cycles, every line is decided long before that, so no line expires. It bounds how long storage and the owed count can be held by a row whose partner never comes, and it keeps a new frame from ever taking an old frame's name.

After a core reset, and until the block is ready (bit READY of STATUS), the camera inputs ignore every pixel. From then on each camera input ignores pixels until its next ``sof``.

Search
------

For left pixel x of a paired line, with left time tL and amplitude aL, the candidate pairs are the right pixels (p, p + 1) of the same line with disparity d = x - p between ``offset`` and ``offset`` + 127, where both p and p + 1 lie in 0 to 1,023. Both right pixels and the left pixel must carry flag 28.

A pair matches when tL lies between tp and tp+1, both included, in either order. Where several pairs match, the smallest d wins.

The fraction is ``f = floor(64 |tL - tp| / |tp+1 - tp|)``, limited to 63. It is 0 where tp = tp+1. The subpixel disparity that the result stands for is d - f/64.

The nearer right pixel of the winning pair is p where ``|tL - tp|`` is at most ``|tp+1 - tL|``, and p + 1 otherwise. With its amplitude aR, the grade is 3 where ``|aL - aR|`` is at most T1, 2 where it is at most T2, and 1 otherwise.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Matched pixel
     - Pixel with no match
     - Overrun line
   * - 9:0
     - disparity d
     - d
     - 0
     - 0
   * - 15:10
     - fraction f
     - f
     - 0
     - 0
   * - 23:16
     - left amplitude
     - aL
     - aL
     - 0
   * - 25:24
     - grade
     - 1 to 3
     - 0
     - 0
   * - 29:26
     - left flags
     - flags
     - flags
     - 0
   * - 30
     - overrun
     - 0
     - 0
     - 1
   * - 31
     - match
     - 1
     - 0
     - 0

An overrun result is therefore the word 0x4000_0000. A missing pixel of a short left row gives the word 0. An overrun line 0 of a frame still carries ``m_axis_tuser`` on its first beat.

Result stream
-------------

The stream follows AXI4-Stream. A beat is transferred in a cycle where ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high it stays high, with the beat unchanged, until the beat is transferred.

A line is 512 beats. Beat k of a line carries pixel 2k in bits 31:0 and pixel 2k + 1 in bits 63:32. ``m_axis_tlast`` is high on beat 511 and ``m_axis_tuser`` on beat 0 of line 0 of each frame.

Lines leave in order of frame and line number. Every line that at least one camera delivers leaves exactly once, as a searched line or as an overrun line, unless it is dropped as described below or in section Frame expiry, or its name is earlier than that of a line already decided, as every line is once it begins to leave, when its rows are ignored without output or status bit. A line is searched when both of its rows were stored. It is an overrun line, all 512 beats of overrun results, in these cases:

* a row of the line was not stored, because its storage still held an unsearched line when its first pixel arrived;
* the partner row did not arrive, because the other camera's next row has a later name, even where that row is dropped;
* the partner row did not start before the storage that the waiting row holds was needed by a row of the same camera four left rows or two right rows later;
* the line's frame expired before the line was decided (section Frame expiry).

Each overrun line sets the sticky bit OVERRUN and advances OVERRUN_COUNT.

Within the skew limits below, outside the line periods that subsection excepts, every line is searched. Beyond them, which lines are searched and which become overrun lines depends on the progress of earlier searches, so the outcome for each line is free. Order, the 512 beats and the content of a searched line still hold.

Skew limits
~~~~~~~~~~~

Lines are searched and not overrun while the cameras stay within these limits, measured between the ``sol`` of the two rows of one line, and while ``m_axis_tready`` is held high. After a cycle with ``m_axis_tready`` low, the lines that start within the next six line periods may still be overrun lines while the backlog clears. The same holds for the six line periods after rows beyond these limits or line periods under 1,152 cycles, counted from the other camera's next row.

.. list-table::
   :header-rows: 1

   * - Case
     - Limit
   * - left camera leads the right
     - 2 lines (2,304 cycles)
   * - right camera leads the left, at GROUP_SIZE 8
     - 400 cycles

A row of the leading camera that is stored must wait for its partner, and the storage it holds is the limit. The left staging holds four rows. A lane holds two right rows, and a right row can only be written once the search of the line two rows earlier has finished.

Owed lines
~~~~~~~~~~

At most eight lines are owed, counted from the first pixel of a line's first row to the transfer of its last beat. When the first row of a line starts while eight lines are owed, that line and every later line are dropped, without output, until the owed count has fallen below eight, and then on each camera until its first row of a frame that resumes (section Requests that meet), so that one camera can resume alone. A frame whose first ``sof`` came before the owed count fell below eight is dropped whole. The block resumes with line 0 of the next frame, with ``m_axis_tuser``. Dropping sets the sticky bit DROPPED. A row of a line that was already dropped may set DROPPED again.

Latency and rate
~~~~~~~~~~~~~~~~

Without contention, the beat that holds a group's first result leaves the east edge at most 16 core cycles after the last bank read of that group. Contention is any cycle in which that beat waits because the stream is stalled or because the beats of an earlier group are still leaving. A lane returns a group's results one a cycle, so a group that finishes within eight cycles of the group before it waits for that group's last beats, and those cycles are not counted. Four lanes at GROUP_SIZE 8 resolve about 1,600 left pixels per thousand cycles of a line's search, and at least 1,300 are required. The bench reports the figure as ``match_px_per_kcycle``: the 1,024 pixels of a line, over the cycles from its first to its last beat, when the line's search is not held up by the cameras or the stream.

Configuration
-------------

The window offset and the grade thresholds are written in the control domain and reach the core as one held set. A write reaches the core within 2 us of its acknowledgement. The core adopts the newest set that has reached it when the search of the first searched line of a frame begins, after every group of the earlier frame has left the lanes. That is line 0 unless line 0 became an overrun line. All lines of a frame are therefore searched with one configuration. A write acknowledged at least 2 us before the first ``sof`` of a frame applies to that frame.

Register port
-------------

The register port is a four-phase handshake on ``clk_ctrl``. You raise ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the access once and raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds both until you lower ``reg_req``. It then lowers ``reg_ack`` and ``reg_rdata`` returns to 0. For a write ``reg_rdata`` stays 0. You raise the next request only after ``reg_ack`` is low. The block answers a request within four ``clk_ctrl`` cycles, counted from the later of the request and the fourth ``clk_ctrl`` cycle after ``ctrl_rst_n`` rises. While the control domain is in reset ``reg_ack`` stays low and requests wait.

Every address is one 32-bit register. Reads of an unused address return 0, and writes to it or to a read-only register are acknowledged and ignored. Bits not named read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ID
     - read-only
     - 0x5354_4D31
     - block identifier
   * - 0x01
     - CONTROL
     - read/write
     - 0x0000_0000
     - bit 0 SOFT_RESET, bit 1 PLL_RESET
   * - 0x02
     - PLL_CFG
     - read/write
     - 0x0000_0000
     - bits 7:0 the PLL's configuration
   * - 0x03
     - WINDOW
     - read/write
     - 0x0000_0000
     - bits 9:0 window offset, 0 to 896
   * - 0x04
     - GRADE
     - read/write
     - 0x0000_1004
     - bits 7:0 T1, bits 15:8 T2
   * - 0x05
     - STATUS
     - read, write 1 to clear
     - 0x0000_0000
     - see below
   * - 0x06
     - OVERRUN_COUNT
     - read, any write clears
     - 0x0000_0000
     - bits 15:0 overrun lines, stops at 65,535

CONTROL.SOFT_RESET holds the core in reset while it is 1. CONTROL.PLL_RESET holds the PLL in reset while it is 1, so the core clock stops and the core is reset.

PLL_CFG drives the PLL's ``CFG`` pins. A write takes effect only while CONTROL.PLL_RESET is 1. Otherwise it leaves the register unchanged and sets CFG_REJECTED. To change the PLL's setting you set PLL_RESET, write PLL_CFG and clear PLL_RESET. The core clock returns once the PLL has locked again.

WINDOW takes bits 9:0 of the write data and ignores the rest. A value above 896 in those bits stores 896.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Name
     - Kind
     - Set by
   * - 0
     - LOCK
     - live
     - the PLL is locked
   * - 1
     - READY
     - live
     - the core is out of reset and has loaded the configuration
   * - 2
     - SHORT_ROW_L
     - sticky
     - a short left row
   * - 3
     - LONG_ROW_L
     - sticky
     - a long left row
   * - 4
     - SHORT_ROW_R
     - sticky
     - a short right row
   * - 5
     - LONG_ROW_R
     - sticky
     - a long right row
   * - 6
     - OVERRUN
     - sticky
     - an overrun line
   * - 7
     - DROPPED
     - sticky
     - a dropped line
   * - 8
     - CFG_REJECTED
     - sticky
     - a PLL_CFG write while the PLL ran

Writing 1 to a sticky bit clears it. A status event in the core reaches STATUS within eight ``clk_ctrl`` cycles. Section Requests that meet gives the outcome where an event meets a read or a clearing write.

Resets
------

Both reset ports are asserted asynchronously and released through a synchronizer in the domain they reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect when asserted alone
   * - ``ctrl_rst_n`` low
     - resets the register file, STATUS and OVERRUN_COUNT; holds the PLL in reset with PLL_CFG at its reset value, so the core clock stops and the core is reset
   * - ``core_rst_n`` low
     - resets the core and all lanes, drops every pixel and result in flight; registers, STATUS and OVERRUN_COUNT keep their values
   * - CONTROL.SOFT_RESET, or the PLL not locked
     - as ``core_rst_n``

Each reset must be held low for at least 8 ``clk_ctrl`` cycles (160 ns). That covers the synchronizers of both domains and four reference cycles of the PLL. A shorter pulse may reset only part of the block.

While the core is in reset ``m_axis_tvalid`` is 0 and the camera inputs take nothing. After the core's reset ends it loads the held configuration and sets READY. Both camera inputs start together at READY, and each then waits for its next ``sof``. READY follows the release of ``core_rst_n`` by at most 40 core cycles, with both clocks running and the PLL locked.

While the control domain is in reset ``reg_ack`` is 0 and no request is taken. A request that is still high when the reset ends is answered after it, as section Requests that meet describes.

A status event of a line whose core reset arrives before the event reaches STATUS may be lost. OVERRUN_COUNT counts a line when it is declared an overrun line, so after a core reset it can exceed the overrun lines that left the stream. The core's reset also resets its end of both crossings, so the next configuration load and status event are right.

Test mode
---------

With ``test_mode`` at 1, both clock domains run on ``scan_clk``, the PLL is held in reset, and every internal reset, at the top and in each lane, follows its reset port directly. PLL lock and CONTROL.SOFT_RESET are ignored. A scan shift therefore never resets a flop. With ``scan_en`` at 1 the chains shift from ``scan_in[k]`` to ``scan_out[k]``.

Lane partition
--------------

The lane ``stm_lane`` holds the right rows of two lines and searches the groups that it is fed. Its links are valid and ready. A beat is transferred in a cycle where both are high. A sender holds a beat unchanged until it is transferred.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, synchronized inside
   * - ``rw_valid``, ``rw_ready``
     - in, out
     - 1
     - right-row write handshake
   * - ``rw_addr``
     - in
     - 11
     - bit 10 the row half, bits 9:0 the pixel index
   * - ``rw_data``
     - in
     - 32
     - right pixel word
   * - ``rw_last``
     - in
     - 1
     - the row's last pixel; the row's length is its index plus 1
   * - ``lf_valid``, ``lf_ready``
     - in, out
     - 1
     - left-feed handshake
   * - ``lf_data``
     - in
     - 64
     - two left pixels, the even one in bits 31:0
   * - ``lf_group``
     - in
     - 8
     - group index within the line
   * - ``lf_half``
     - in
     - 1
     - row half that holds the line's right row
   * - ``lf_last``
     - in
     - 1
     - last beat of the group
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result handshake
   * - ``res_data``
     - out
     - 32
     - result word
   * - ``res_last``
     - out
     - 1
     - last result of the group
   * - ``cfg_offset``
     - in
     - 10
     - window offset
   * - ``cfg_t1``, ``cfg_t2``
     - in
     - 8
     - grade thresholds
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Right rows
~~~~~~~~~~

The top writes every pixel of a stored right row to every lane, in pixel order, with the row's half in ``rw_addr[10]``. The pixel with ``rw_last`` gives the row's length. Candidates at or beyond that length never match. The lane takes a write in every cycle that it is out of reset.

Groups
~~~~~~

Group g of a line covers left pixels x0 = g x GROUP_SIZE to the smaller of x0 + GROUP_SIZE - 1 and 1,023, so the line has ceil(1,024 / GROUP_SIZE) groups. Group g goes to lane g mod 4. It is fed as ceil(n / 2) beats, where n is its pixel count, starting at x0, with the same ``lf_group`` and ``lf_half`` on every beat and ``lf_last`` on the last. Pixel words beyond the group's last pixel are 0. The lane returns one result per pixel of the group, in pixel order, with ``res_last`` on the last.

The top changes ``cfg_offset``, ``cfg_t1`` and ``cfg_t2`` only while no group is in the lane, and it feeds a group only after the last pixel of that line's right row has been written.

While the lane is in reset ``rw_ready`` and ``lf_ready`` are 0 and ``res_valid`` is 0. In the lane's scan chains, ``scan_out[k]`` is the end of chain k. In the RTL the scan outputs are tied to 0 and the chains are added in the flow.

Requests that meet
------------------

Where two requests can meet on one register, counter, storage or port, the table gives the outcome, or says that the order is free. Cycles are core cycles at the ports unless a row names ``clk_ctrl``. A pixel's cycle is the one in which it is at its camera port, and a beat's cycle is the one in which it is transferred. Bench runs are named by their ``+test=`` argument. Where a row says "not checked by the bench", no run makes that meeting or judges its outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Meeting
     - Outcome
     - Checked by
   * - Register write and a control-domain reset
     - The control domain is in reset from ``ctrl_rst_n`` falling until the second rising ``clk_ctrl`` edge after it rises, or the third where the release lies close to an edge. No access is performed then and ``reg_ack`` is 0. A request that is high when the reset ends is performed at the next edge, even where it was already performed before the reset. A written register therefore holds the written value after the reset if ``reg_req`` was still high when the reset ended, and its reset value otherwise.
     - ``reset_min`` asserts ``ctrl_rst_n``, alone and with ``core_rst_n``, for 160 ns at 10 ns steps across a WINDOW write and samples ``reg_req`` at the second to fourth ``clk_ctrl`` edges after the release. It requires the written value where the request was high at all three, the reset value where it was low at all three, and either value otherwise, and checks that the search uses the value read. ``resets`` raises a read in the first cycle after the reset ends, and every run checks ``reg_ack`` low during the reset.
   * - Register write and a core reset (``core_rst_n``, SOFT_RESET or loss of lock)
     - The register port and the registers lie outside the core domain, so the access is performed and acknowledged as usual and the register keeps the written value. The control side of the configuration crossing leaves reset two ``clk_ctrl`` edges after the core, copies WINDOW and GRADE in its first cycle out of reset, and the core loads that set and sets READY. A write acknowledged after that copy follows in the next hand-over. The first searched line after READY takes the newest set that has reached the core.
     - ``reset_min`` asserts ``core_rst_n`` alone across a WINDOW write and requires WINDOW to read the written value and the search to use it. ``resets`` reads WINDOW and GRADE in the first cycle after ``core_rst_n`` and SOFT_RESET end, and ``config_reset`` writes just before each core reset.
   * - Configuration write during a search
     - The search in progress and every later line of its frame keep the set that the frame's first searched line adopted. A new set is adopted only when the search of the first searched line of a frame begins, after every group of the earlier frame has left the lanes. Where the search of a frame's first searched line begins less than 2 us after a write is acknowledged, whether that frame takes the new set is free (section Configuration), and every line of the frame uses one set.
     - ``offsets`` writes WINDOW and GRADE during the search of line 4 and the arrival of line 5 of a six-line frame, checks both lines against the old set and the next frame against the new one. It then acknowledges a GRADE write about 1 us before a frame's ``sof`` and another while line 0 of a frame arrives, accepts either set for that frame but requires one set for all its lines, and requires the new set in the frame after it.
   * - SOFT_RESET and register accesses
     - The CONTROL write that sets SOFT_RESET is acknowledged as usual. The core's reset, and with it the reset of the control side of both crossings, is asserted from the ``clk_ctrl`` edge that performs the write, so READY reads 0 in the next access, and the sticky bits and OVERRUN_COUNT keep their values. Accesses while SOFT_RESET is 1 are performed as usual, and a WINDOW or GRADE write then is loaded as the core leaves reset. Clearing SOFT_RESET releases the core as the end of ``core_rst_n`` does.
     - ``resets``, ``registers`` and ``config_reset`` set SOFT_RESET with traffic in flight or a configuration just written and check the searches after it. ``config_reset`` requires READY to read 0 in the access right after the write that sets SOFT_RESET, and writes GRADE while SOFT_RESET is 1 and requires the new set from the first frame after READY. ``resets`` reads GRADE in the first cycle after the clearing write.
   * - Status event and an access to STATUS
     - A read in the ``clk_ctrl`` cycle in which an event arrives returns STATUS before the event. Where an event and a write that clears its bit meet in one ``clk_ctrl`` cycle, the bit stays set.
     - Not checked by the bench. The ``clk_ctrl`` cycle in which an event reaches STATUS cannot be seen at the ports, and the bench does not reach inside the design, so no run can place a read or a clearing write in that cycle. ``beyond_skew`` reads each row status bit before its event and eight ``clk_ctrl`` cycles after it, and every clearing write comes while no event is in flight.
   * - Overrun line and an access to OVERRUN_COUNT
     - A read in the cycle in which a count arrives returns the count before it. A write clears the count before the lines of its ``clk_ctrl`` cycle are added, so the count becomes the number of overrun lines that reach the control domain in that cycle, 1 for a single line.
     - Not checked by the bench, since the cycle in which a count reaches OVERRUN_COUNT cannot be seen at the ports either. ``registers`` writes OVERRUN_COUNT with no overrun line in flight.
   * - Status event and a core reset
     - As section Resets gives, an event still in the crossing may be lost, and OVERRUN_COUNT can count an overrun line that the reset removes from the stream. Bits and counts that reached STATUS are kept.
     - ``stall`` resets the core while lines are dropped and accepts OVERRUN set and a higher count. ``resets``, ``beyond_skew`` and ``config_reset`` check that STATUS keeps its bits, set or cleared, across a core reset.
   * - Core reset and a beat waiting for ``m_axis_tready``
     - The beat is withdrawn without a transfer: ``m_axis_tvalid`` falls as the reset is asserted, and the line is never completed.
     - ``stall`` resets the core with ``m_axis_tready`` low and a beat waiting, ``resets`` in the middle of a line. Both check ``m_axis_tvalid`` low through the reset.
   * - Both cameras' ``sof`` in one cycle
     - A camera sees the other's ``sof`` from the next cycle on, so two ``sof`` in one cycle do not see each other. Each camera applies the pairing rule to the frames opened before. Where neither joins an earlier frame, both open one new frame together, so their rows pair. A ``sof`` one cycle after the other's joins its frame, unless its camera has had a ``sof`` since that frame opened.
     - ``rejoin`` starts both cameras' frames in one cycle twice within the pairing window, where each pair opens a new frame, then one camera's frame one cycle after the other's, and requires every line searched. ``workload``, ``resets``, ``registers``, ``offsets`` and ``config_reset`` start both rows of most lines in one cycle, and ``frames`` starts the right row 17 cycles after the left or 9 cycles before it.
   * - Camera ``sof`` and the end of a core reset
     - The first pixel that the camera inputs can take is the one at the port in the cycle that ends with the edge setting READY. A frame whose ``sof`` comes earlier is ignored until the next ``sof``, on both cameras alike.
     - ``resets`` starts a frame in the first cycle after ``core_rst_n``, SOFT_RESET and ``ctrl_rst_n`` end and checks that it is ignored, and the bench sends the next ``sof`` only after READY reads 1. A ``sof`` in the cycle in which READY is set is not checked by the bench, since the edge that sets READY cannot be seen at the ports and the bench does not reach inside the design.
   * - Owed count and a frame's first row (drop and resume)
     - The block counts a row as started three cycles after its first pixel, and one cycle later for each cycle without a pixel before its second one. A row counted two or more cycles after the cycle of a line's last beat no longer counts that line, and one counted earlier does. With the second pixel right after the first, a frame therefore resumes if its first pixel comes no earlier than one cycle before the last beat that brings the count below eight, and it is dropped whole otherwise. Where a left and a right row of different lines are counted in one cycle with seven lines owed, the left row is counted first and the right row's line is dropped.
     - ``stall`` drops lines after a long stall, lets the count fall between the two cameras' ``sof`` of a frame, which is dropped whole, and resumes at the next frame. It then starts a left and a right row of different lines in one cycle with seven lines owed, and requires the left row's line to leave and the right camera's frame to be dropped. It holds the last beat that brings the count below eight so that a frame's first pixel comes one cycle before that beat, and requires the frame taken, and two cycles before it, and requires the frame dropped whole. Elsewhere the bench keeps every frame start at least 32 cycles from a change of the owed count.
   * - Overrun line 0 and the frame's configuration
     - Line 0 still carries ``m_axis_tuser`` on its first beat. The frame's set is adopted at its first searched line, so the lines after an overrun line 0 use the newest set, as line 0 would have.
     - ``beyond_skew`` sends a left frame that no right ``sof`` joins and checks ``m_axis_tuser`` on its overrun line 0. ``offsets`` writes a new set and lets the right camera open a frame and lead by two rows, so that line 0 becomes an overrun line, and requires the later searched lines of that frame to use the new set.
   * - A row and the release of its storage
     - A staging row is free from the cycle after the last read of its line is issued, and a lane half from two cycles after the merge takes its line's last beat. A row counted in the cycle before that finds its storage held. Where no waiting row can give it up, the row is not stored and its line is an overrun line. This belongs to the free outcome beyond the skew limits.
     - ``beyond_skew`` checks the order, the 512 beats and the content of every line beyond the skew limits, and accepts either outcome there. ``frames`` requires every line searched within them.
   * - A row and its frame's expiry
     - A frame expires in the cycle in which the first row of the 128th later frame counts, taken or dropped. A row of it that counts later is dropped and sets DROPPED, and so is every later row of a camera whose own frame expired, until that camera's next ``sof``. For a row that counts in the cycle of the expiry the outcome is free (section Frame expiry).
     - ``frame_alias`` keeps the stream high while the left camera sends one row of a frame and the right camera opens 128 lone frames. It starts the left camera's next row of its frame one cycle after the first pixel of the 128th, so that the row counts one cycle after the expiry, and requires the row dropped and DROPPED set after a cleared status. ``frame_alias`` also requires the rows of a camera whose own frame expired dropped until its next ``sof``. A row that counts in the expiry cycle itself is not checked by the bench. With fewer than eight lines owed, lines of the 127 later frames have left before that row counts, so its line cannot leave in order, and during a drop the row is dropped as an owed line.
   * - Rows in every cycle and a frame's expiry
     - A row can start in every cycle for longer than a frame number takes to come round. The lines of an expired frame still become overrun lines at once and leave in order before the lines of every later frame, and a later frame that carries the expired frame's 8-bit number never pairs with its rows (section Frame expiry).
     - ``frame_alias`` holds the stream while the left camera owes eight lines of a frame F, lets the right camera open 255 frames of one pixel in consecutive cycles and go on with rows of one pixel, so that a row starts in every cycle for 1,600 cycles, then sends frame F + 256, which carries F's number. It requires F's eight lines as overrun lines in order with ``m_axis_tuser`` on the first only, the first two lines of F + 256 as overrun lines after them, its later lines dropped, the lines of F + 257 searched, and OVERRUN_COUNT at 10.
   * - A frame's first row held by a pause after its first pixel
     - A row counts only from its second pixel on, so a camera that pauses after a ``sof`` pixel holds its frame's first row while the other camera opens frames. A first row that counts after its frame expired is dropped and sets DROPPED, and its camera's rows are dropped until its next ``sof``, however many frames opened in the pause. It never moves the newest frame back, and it never pairs with a row of a later frame that carries its frame's 8-bit number.
     - ``frame_alias`` lets the right camera join a frame and pause 1,432 cycles after its ``sof`` pixel while the left camera opens 131 frames, and requires the right row and the camera's next row dropped, the lines of the left frames as the owed count and expiry give, and the next frame of both cameras searched. ``late_wrapped_row`` then holds a left first row across 256 openings while a right row of the frame 256 later waits, and a right first row across 248, so that its frame number reads as eight ahead. It requires both rows dropped, the waiting right row's line as an overrun line, DROPPED set by the second after a cleared status, and the next frames of both cameras searched.
   * - A frame's first rows during a drop, the joining camera's row counted first
     - The rows of one frame can count in either camera's order, since a pause after a row's first pixel delays its count. During a drop a frame resumes at its first row that counts, whether that row's camera opened the frame or joined it, and the other camera's first row of the frame is then taken. Where either camera's first row of the frame was dropped, because eight lines were still owed when it counted, the other camera's first row is dropped too, and the frame is dropped whole. This holds for every frame whose first row was dropped during the drop, not only the last. Once a frame has resumed, the other camera's first row of an earlier frame is dropped. A frame whose first row counted before the drop began never resumes: its rows from the drop's first line on are dropped with their lines, on both cameras, as section Owed lines drops a frame whose first ``sof`` came before the count fell.
     - ``long_stall`` owes eight lines, drops a frame and resumes 8,000 cycles after the release with a frame whose opening camera leaves three cycles without a pixel after its first one, the other camera joining one cycle later, so that the joining row counts first. It does this with the left camera opening and again with the right, and requires line 0 and every later line searched. ``rejoin`` resumes in the same way 6,300 cycles after the release, within six line periods of the stall, and accepts line 0 as an overrun line. ``stall`` lets the count fall between the two cameras' ``sof`` of a frame, so that the opening row is dropped and the joining row counts after the fall, and requires the frame dropped whole and the next frame taken. ``long_stall`` also drops the first rows of two frames in turn, the right camera's row of the earlier frame last, and requires both frames dropped whole and only the frame after them taken, once with that right row counted while eight lines are owed and once after the count fell. The second is the other order: the left camera's joining row of the earlier frame is dropped while eight lines are owed, and the right camera's opening row counts after the fall. It then lets the left camera's first row of a dropped frame count one cycle after the right camera resumed the next frame, and requires that row dropped and only the resumed frame's lines to leave. Then the right camera alone opens a frame while eight lines are owed, and the left camera joins it once one line has left, before either camera resumes: that frame must be dropped whole and the next one taken. Last, the left camera alone opens a frame beyond the pairing window of a right frame of seven owed lines, its line 0 is taken as the eighth owed line and its line 1 starts the drop, and the right camera joins the frame with lines 0 and 1 once one line has left: line 1 must be dropped and only the next frame of both cameras taken. It then plays the same with the right camera's newer frame open when the left camera's row starts the drop, and with a drop started again at line 1 of a frame that one camera has just resumed, and last lets the right camera's row count first and find no storage after a drop, so that the left camera's first row is ignored as a row of a decided line, and requires the frame's lines after six line periods searched. ``long_stall`` then holds the stream again once one line of the drop has left, lets the right row of a frame count one cycle before the left row, whose first pixel is followed by three cycles without one, and requires the frame's lines from six line periods after the stall searched, and it plays a right frame of three lines joined by a left frame of four, where the left camera's line 3 must leave as an overrun line before the next frame. It then lets the right camera join, after two lines have left, a left frame that opened beyond the pairing window of a right frame of seven owed lines, and requires the right rows of lines 1 to 3 dropped and the next frame's line 0 next. Its last schedules let a camera skip the resume frame and have its first row of the next frame ignored as a row of a decided line, let a first row count as the partner of the eighth owed line, and let a first row open a frame 129 frames after the last decided line, and each requires its camera resumed. ``rejoin`` ends with a join that pauses until its frame's line 0 is decided, 128 frames after the resume frame, and requires the joining camera's later lines searched. ``frame_alias`` lets the left camera resume alone and open 127 more frames before the right camera's next frame, which must resume that camera, then plays the same with three frames of both cameras whose right rows lead by 10 cycles and with a lone right frame of three lines, whose lines must leave as overrun lines before the next frame.
   * - Lane: right-row write and search read on the banks
     - A bank write takes the cycle after the lane takes a block's eighth pixel, or the row's last pixel, and the search read of that cycle slips one cycle. Results are unchanged and only the group takes longer.
     - ``workload``, at the top and at the lane (``+test=workload +clock=core``), searches while right rows arrive and checks every result, and its search rate includes the slips.
   * - Lane: ``cfg_`` change with a group in the lane
     - The top never makes it (section Groups). The lane's results for such a group are free.
     - Not made by the top, so not checked by the bench.
