Design review
=============

Before design work began, the plan was checked against the requirements by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below is shown by a failing case, and the design plan carries every fix. Rows DR-1 to DR-9 come from that first pass. The rows after them are cases found against the plan later, and the last row covers the ports that those cases added to the architecture.

Bench runs are named by their ``+test=`` argument. A run that has not yet been made is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 A group size of 6 misses the search rate
     - At G = 6 a group takes 17.6 block reads on average and loses one cycle in nine to writes, about 19.8 cycles, so four lanes resolve 4 x 6 / 19.8 = 1.21 pixels a cycle, 1,210 per thousand cycles against the goal of 1,300. A line's search then takes about 850 cycles, and the right camera's lead limit falls to about 1,152 - 875 = 277 cycles, below the 400 stated.
     - serious
     - G = 8. G = 6 only if the lane hides the write steals. The lead limit is stated for the chosen G.
     - ``+test=workload`` (``match_px_per_kcycle``), ``+test=skew`` (right camera 400 cycles ahead, no line lost)
   * - DR-2 Group and line boundaries at a group size of 6 or 7
     - At G = 6 group 170 would cover pixels 1,020 to 1,025, so a line would give 513 beats and ``tlast`` would move. At G = 7 a group is 3.5 beats, odd groups start inside a staging word, and 147 groups would start the next line on lane 3.
     - serious
     - ceil(1,024 / G) groups numbered from 0 on every line, group g to lane g mod 4, the last group only below pixel 1,024, ceil(G/2) beats from the group's first pixel, results packed in pixel order.
     - ``+test=workload`` (512 beats a line, ``tlast`` on the last), ``+test=offsets`` (a match at pixel 1,023)
   * - DR-3 The spine cannot hold the staging SRAMs and the lane links
     - A first outline left 2,370 - 2 x 980 = 410 um for the spine. Two rows of 512x64 SRAMs take 382.7 um, leaving 27 um for the logic and about 515 link nets, which need over 100 um of tracks. One row of four is 3,138 um long, more than the 2,980 um of a lane row.
     - serious
     - A spine of about 610 um with two rows of two staging SRAMs, each in front of the west half of a lane, pins facing a logic band of about 150 um. Lane ports on the east half of the spine edge. Top about 3,950 x 2,630 um.
     - the top's first placement (global route without overflow in the spine), the CI floorplan check (pin sides, channel widths, macro orientation)
   * - DR-4 Configuration and status disagree after a reset of one side
     - Writing offset 40 and then a threshold returns the control toggle to 0. A core reset clears the core's synchronizer and configuration, no toggle edge follows, and the core searches with offset 0 while WINDOW reads 40. After an odd number of writes it would reload. Status counts are lost the same way.
     - serious
     - The core loads the whole held configuration as it leaves any reset, before READY. Status events cross as Gray-coded counts kept in the control domain, and each core reset also resets the control side of that crossing.
     - ``+test=config_reset`` (odd and even write counts), ``+test=resets`` (status read back after a core reset)
   * - DR-5 A scan shift passes through the reset logic
     - The reset synchronizers, SOFT_RESET and PLL_RESET are scanned like every flop. A 0 shifted into the last stage of the core synchronizer asserts the core reset and clears the chains in the middle of the shift.
     - serious
     - In test mode every internal reset, at the top and in each lane, follows its reset port. Lock and SOFT_RESET are ignored and the PLL is held in reset.
     - the scan shift simulation through every chain of the final netlists, with both values in every synchronizer stage
   * - DR-6 Short and long rows
     - An early ``sol`` ends a row at 1,000 pixels. If a row had to reach 1,024 pixels, that line would never start and every later line would overrun. If the next ``sol`` completed it, the search would read pixels 1,000 to 1,023 of an older line. A 1,025th pixel overflows the 10-bit pixel index.
     - serious
     - A row ends at its 1,024th pixel or at the next ``sol``. Missing pixels never match, extra pixels are dropped, and SHORT_ROW_L, SHORT_ROW_R, LONG_ROW_L or LONG_ROW_R is set.
     - ``+test=beyond_skew`` (a short and a long row on each camera)
   * - DR-7 Pairing rows by arrival order never recovers
     - With the left camera 1.5 lines ahead, a core reset that ends between left ``sol`` n + 1 and right ``sol`` n pairs left row n + 1 with right row n, and every later line is matched against the wrong row with no status to show it. A lost ``sol`` does the same.
     - serious
     - Lines are numbered from each camera's ``sof`` and paired by name. After a core reset each camera input waits for its next ``sof``. A line whose partner does not arrive within the skew limits is an overrun line.
     - ``+test=resets`` (core reset in mid-frame under skew), ``+test=beyond_skew`` (a lost ``sol``)
   * - DR-8 Group latency is 14 cycles, not 13
     - A beat carries two results, and the second leaves the divider a cycle after the first, so the beat is registered at cycle 14. At an odd G a group's first beat also waits for the previous group's last result.
     - minor
     - The latency table counts 14 cycles, an empty merge FIFO is bypassed, and two of the 16 cycles stay free for slices.
     - the latency check (``make check-latency``), which measures every group on every lane from its last bank read to its first beat and takes out the cycles of contention: 14 cycles at worst
   * - DR-9 The staging read is 6.5 ns, not 5.2 ns
     - The slow Liberty of the 512x64 SRAM gives 6.31 to 6.73 ns from clock to output, which leaves about 1.2 ns at the capture register, half the banks' margin.
     - minor
     - Both read times are planned for, and the staging capture registers sit at the SRAM pins with no logic between.
     - the top's first placement (slow-corner timing of the staging read paths)
   * - Staging slot and lane half from the line number
     - At 1,081 lines a frame, line 1,080 takes staging slot 1,080 mod 4 = 0, and line 0 of the next frame arrives one line later for the same slot while line 1,080 still waits for its search. The next frame's first line is lost. Lane halves collide the same way at every odd height.
     - serious
     - Slot and half from the running row count of each camera, which continues across frames and is cleared only by a core reset. Line numbers serve only for pairing.
     - ``+test=frames`` (heights 5, 6 and 7)
   * - No core clock for the neighbouring blocks
     - The camera front ends and the triangulation block have no clock in phase with the core tree, so the 3.5 ns camera budget and the 4.3 ns stream budget cannot be timed at chip level.
     - serious
     - ``clk_core_out``, forwarded from a tap of the core tree near the mean register arrival
     - the top's final stage on the routed top of the release build: the forwarded clock's edge lies 0.001 ns (slow) and 0.011 ns (fast) before the mean register arrival (run record Closure build, section Attempt 6)
   * - Short right rows leave older pixels readable
     - A right row that ends after 1,003 pixels leaves pixels 1,003 to 1,023 of the row two lines earlier in its half, and pixels 1,000 to 1,002 wait in a block that is never completed. A left pixel near the end of the row can then match a stale pixel.
     - serious
     - ``rw_last`` gives the lane the row's length. The lane masks candidates at or beyond it and writes the partial eight-pixel block.
     - ``+test=beyond_skew``
   * - Owed lines are unbounded under a long stall
     - With ``m_axis_tready`` low for 10,000 cycles the cameras deliver about nine lines, each still owed as 512 beats, and a longer stall needs a count without bound.
     - serious
     - At most eight lines are owed. Further lines are dropped until the count falls below eight and then on each camera until its first row of a frame that resumes, and DROPPED is set.
     - ``+test=stall``
   * - Ports added by the later cases
     - The top gains the output ``clk_core_out`` and the lane gains the input ``rw_last``, so each ``rw_`` link grows to 45 bits beside ``rw_ready``. A lane abstract or pin plan without ``rw_last``, or a top SDC without a generated clock on ``clk_core_out``, leaves the port unconnected or untimed.
     - minor
     - Both ports are in the interface specification. ``rw_last`` joins the ``rw_`` pins on the east half of the lane's spine edge, and ``clk_core_out`` has its pin on the north edge between the two cameras' ports.
     - the CI floorplan check (pin sides), the lane's first placement, the forwarded clock's offset on the routed top (run record Top back end)

Cases and their tests
---------------------

Each case is covered by the test or run below, and its state is that of the release build, the layout of commit 992288e, built by one unbroken ``make signoff`` from a clean clone with an empty build folder, which also signs off both levels and runs the project's checks (run record Closure build, section Attempt 6). Its RTL is the frozen RTL of commit d22858e and its bench that of commit 687d634. Bench runs are the items of the top's sign-off on that build: check bench on the RTL, and check gatesim on the synthesized and final netlists. Each figure below names the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 18 36 30 16

   * - Case
     - Test or run
     - Run and figure
     - State
   * - DR-1
     - ``+test=workload`` prints ``match_px_per_kcycle`` against the goal of 1,300, and ``+test=skew`` holds the right camera 400 cycles ahead and requires every line searched
     - release build, top sign-off, checks bench, gatesim and goals: 1,617 pixels per thousand cycles, 18 of 18 lines searched in ``skew``
     - covered and passing
   * - DR-2
     - ``+test=workload`` checks 512 beats a line with ``tlast`` on the last, and ``+test=offsets`` checks a case of the far set with a valid match at pixel 1,023
     - release build, top sign-off, checks bench and gatesim
     - covered and passing
   * - DR-3
     - the top's global route without overflow, and ``make check-floorplan-top`` (pin sides, channel widths, macro orientation)
     - release build: global route overflow 0 on every layer (log of the top's route stage), floorplan check PASS on its placed top with plain channels of 39.84 um
     - covered and passing
   * - DR-4
     - ``+test=config_reset`` resets the core after an odd and after an even number of writes and searches with the register values, ``+test=resets`` reads the status back after a core reset
     - release build, top sign-off, checks bench and gatesim
     - covered and passing
   * - DR-5
     - ``make scan-shift-final``, the scan shift through every chain of both final netlists with both values in every synchronizer stage
     - release build, ``make scan-shift-final``: four top chains of 4,886 to 4,890 cells, no bit lost
     - covered and passing
   * - DR-6
     - ``+test=beyond_skew`` sends a short and a long row on each camera and times their status bits
     - release build, top sign-off, checks bench and gatesim
     - covered and passing
   * - DR-7
     - ``+test=resets`` resets the core in mid-frame with the left camera 1.5 lines ahead, ``+test=beyond_skew`` loses a ``sol`` on each camera
     - release build, top sign-off, checks bench and gatesim
     - covered and passing
   * - DR-8
     - ``make check-latency`` measures every group on every lane from its last bank read to its first beat, less contention
     - release build, ``make check-latency`` within ``make check-own``: 14 cycles without contention, 17 with it, limit 16
     - covered and passing
   * - DR-9
     - slow-corner setup of the staging read paths, from each 512x64 SRAM's ``A_DOUT`` to its capture register, in the top's sign-off on extracted wires
     - release build, top sign-off, check slack: worst staging read +1.379 ns, ``capture[3][0]`` from slot 3 (sign-off ends in SIGNOFF PASS, with 30 checks passed)
     - covered and passing
   * - Staging slot and lane half from the line number
     - ``+test=frames`` streams frames of 5, 6, 7, 1, 2 and 3 lines
     - release build, top sign-off, checks bench and gatesim
     - covered and passing
   * - No core clock for the neighbouring blocks
     - the forwarded clock's offset on the final top, and the generated clock on ``clk_core_out`` in the top's constraints
     - release build, the top's final stage: the edge lies 0.001 ns (slow) and 0.011 ns (fast) before the mean register arrival, no limit beyond the plan's "near the mean"
     - covered and passing
   * - Short right rows leave older pixels readable
     - ``+test=beyond_skew`` sends a short right row whose half held a full row before
     - release build, top sign-off, checks bench and gatesim
     - covered and passing
   * - Owed lines are unbounded under a long stall
     - ``+test=stall`` holds ``m_axis_tready`` low across more than eight lines, lets the owed count fall between the two cameras' ``sof`` and resets the core while lines are dropped
     - release build, top sign-off, checks bench and gatesim: lines dropped and resumed at a later frame. A scratch run of a stall across 138 frames (section Surviving mutants, run ``long_stall``) fails, with 6 lines still owed
     - covered and passing for stalls within 128 frames, failing beyond them (open)
   * - Ports added by the later cases
     - ``make check-floorplan-lane`` and ``make check-floorplan-top`` (pin sides), the sign-off checks lvs and rtl at both levels, and the forwarded clock's offset
     - release build: both floorplan checks PASS (lane utilization 52.5%), lvs and rtl pass at both levels
     - covered and passing

Review of the frame-naming change
---------------------------------

Release 1.1 changes how frames are named and paired (Interface of huangshan-stm, sections Camera inputs and Frame expiry) by a functional ECO on the signed-off top. The RTL change was given, with the specification and nothing else, to one reviewer who had not seen the design, and who worked cases through the two changed modules, the camera input and the row sequencer, in a simulation of their own. Findings E-1 to E-6 are that review's. E-7 and E-8 were found in the search for an input that tells mutant 91 apart, E-7 by the bench and E-8 by working the sequencer's drop logic through and by a bounded check. E-9 came from the same search, with an input that does tell the mutant apart but on which the design also departs from the specification. The fixes of E-9 and E-10 were each given, with the specification alone, to reviewers who had not seen the design: the first form of the E-9 fix, the form kept, and the first form of the E-10 fix, one reviewer each. E-10 and E-12 are findings of those reviews, and E-11 is the review's finding on the first form of the E-10 fix. E-13 came from a later search for an input that tells mutant 91 apart, in a top-level simulation of the patched RTL, and its schedule was then added to ``long_stall``. A candidate fix of E-13 was given, with the specification and the RTL alone, to one more reviewer who had not seen the design, and E-14 to E-16 are that review's findings: E-14 on the candidate fix and on the patched RTL alike, E-15 and E-16 on the patched RTL. Their schedules were then added to ``long_stall`` and ``frame_alias``. The fixes of E-1 to E-11 are in the ECO's patch, and each covering run is a run of the patched bench, which fails on a copy of the patched RTL with the fault put back (run record Frame-naming ECO, section Bench). The fix of E-8 also removes the owed count of nine that E-6 reports.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1 A camera joins a frame that it opened together with the other camera
     - Both cameras send ``sof`` in one cycle and open frame F. In the next cycle each sees the other's opening and forgets its own ``sof``, so its next ``sof`` within 3,456 cycles joins F again. Lock-step frames of one to three lines came out as names 1.0, 1.0, 2.0, 2.0, with every second frame lost, and in one variant line 1.0 left twice and the owed count wrapped.
     - high
     - An own ``sof`` in the cycle of the other camera's opening counts as one since that opening.
     - ``rejoin``
   * - E-2 The newest frame follows only the opening camera's row
     - A left ``sof`` opens F and is followed by three cycles without a pixel, and the right ``sof`` one cycle later joins F. The right row counts first, while the newest frame is still F - 1, so it read as expired and was dropped, and line F.0 left as an overrun line in every such frame and in the first frame after reset.
     - high
     - The first row of any newer frame, opening or joining, advances the newest frame, and a first row is never expired.
     - ``rejoin``
   * - E-3 A silent camera's old frame number comes round again
     - The right camera sends frame 1 and falls silent while the left opens frames 2 to 257. The right camera's ``sol`` rows then carry frame 1, which 257 aliases, and row 1.1 was searched with left row 257.1.
     - high
     - Each camera's frame is marked lost once it expires, until that camera's next ``sof``, and its rows are dropped with DROPPED.
     - ``frame_alias``
   * - E-4 Queue heads 128 frames apart stop every decision
     - With the stream stalled, the left camera owes eight lines of frames 1 and 2 and the right camera opens frames 3 to 133. Once the stream is released a right row of frame 130 is taken, and neither head reads as older than the other, so the block stopped deciding lines and dropped every later frame until reset.
     - high
     - An expired head is older than a live one.
     - ``frame_alias``
   * - E-5 The frame 128 after the last decided one reads as already decided
     - After a stall across more than 128 frames, the first row of the frame whose number lies 128 after the last decided line was taken as stale, so that frame was dropped whole and the block resumed one frame late.
     - medium
     - The last decided line counts only while its frame is live, and a gap of 128 frames after it reads as later.
     - ``long_stall``
   * - E-6 Gaps in the specification
     - The text did not say whether an own ``sof`` in the cycle of the other camera's opening counts as one since that opening, nor in which cycle a frame opens for expiry, and the table of meetings had no row for a row meeting its frame's expiry. Beside the change, the second camera's first row of a resumed frame is taken even with eight lines owed, and the owed count reached nine in one of the review's cases.
     - low
     - The three points are stated in section Camera inputs, subsection Frame expiry and two new rows of the table. The owed count of nine came from the resume logic, which took the other camera's first row of any frame once a frame had resumed. With the fix of E-8 it takes only the resumed frame's first row, which pairs with a row already counted and owes no new line, or a later frame's first row while fewer than eight lines are owed.
     - ``rejoin`` and ``frame_alias`` for the text, ``long_stall`` for the count of nine (E-8, second form)
   * - E-7 A frame's joining row that counts first during a drop is dropped
     - In a resume 8,000 cycles after a stall, the opening camera pauses three cycles after its first pixel and the joining camera's row counts first. Neither an opening row nor one after it, that row was dropped, and line 0 left as an overrun line where the specification requires it searched. The release behaves the same.
     - medium
     - A frame resumes at whichever camera's first row of it counts first, unless either camera's first row of that frame was dropped, and the frame is then dropped whole.
     - ``long_stall`` (both orders), ``stall`` (the opening row dropped)
   * - E-8 A frame is taken from one camera after the other camera's first row of it was dropped
     - With eight lines owed and the stream held, the right camera opens frame E with a row of one pixel, the left camera joins E and then opens G, and the right camera joins G one cycle later. The left rows of E and G are dropped. The right row of E counts only at the right camera's next pixel, the first of G, and is dropped last, so the sequencer remembers E as the frame of the last dropped first row. Once two lines have left, the right row of G counts and resumes G, and the left camera's line 1 of G is taken as its partner. Lines G.0 and G.1 leave, where the specification drops G whole. In a second form, once a frame has resumed, the other camera's first row of an older frame whose first row was dropped is taken, and the owed count reaches nine.
     - medium
     - The sequencer keeps the newest frame whose first row was dropped during the drop, and a frame resumes only if it is later than that frame, so every frame with a dropped first row stays dropped. It also keeps the resumed frame. The other camera then resumes at its first row of that frame, or of a later frame under the same rule as the first resume, and its first row of an earlier frame is dropped. A later frame's first row that finds eight lines owed starts the drop again.
     - ``long_stall`` (both forms)
   * - E-9 Expired lines wait while a row starts in every cycle
     - With the stream held, the left camera sends frame F as eight rows of four pixels, so that eight lines are owed and lines F.4 to F.7 wait for partners. The right camera then opens 255 frames of one pixel in consecutive cycles and goes on with rows of one pixel, so that a row starts in every cycle. The sequencer decided no line in a cycle in which a row starts, so F.4 to F.7 were still waiting when F expired and when the right camera's frame F + 256 opened with F's 8-bit number. Once the stream was released, line 0 of F + 256 left before F.4 with ``m_axis_tuser``, and two of its lines were searched against the left rows of F.
     - medium
     - An expired queue head is decided even in a cycle in which a row starts. The expired lines then leave within 16 cycles of their frame's expiry, long before its number can come round, which takes at least 64 more cycles at two openings a cycle. A first form of the fix held an expired flag in every queue entry instead, and its review found that it paired two expired heads of frames 256 apart as one line, which lost a line and left the owed count one too high for good. The review of the form kept found that a first row counted after its frame expired could take the expired head popped in the same cycle as its partner, so that the line left twice and the owed count wrapped. The fix of E-10 drops such a row.
     - ``frame_alias`` (schedule ``expiry_flood``)
   * - E-10 A first row that counts 128 frames late moves the newest frame back
     - The left ``sof`` opens frame 1 and the right ``sof`` joins it one cycle later, but the right camera's second pixel comes only 1,430 cycles later. Meanwhile the left camera opens frames 2 to 131 and resumes with frame 132. The right row 1.0 then counts 131 frames after frame 1 opened. A first row was never expired, and the newest frame advanced to any first row whose frame read as 1 to 127 ahead, so the row read as 125 frames ahead, was taken as a new line and moved the newest frame back to 1. Lines of live frames then read as expired, the owed count wrapped, and the block dropped every line until a core reset.
     - high
     - The newest frame advances only to a first row one to eight frames ahead, since each camera numbers a new frame from the newest opening that it has seen. A first row whose frame lies 128 or more behind the newest, and not one to eight ahead, is expired, so it is dropped with DROPPED and its camera loses its rows until its next ``sof``. In random traffic with pauses of up to 8,000 cycles after a first pixel, joins, bursts of one-pixel frames and core resets, no first row counted more than two frames ahead of the newest.
     - ``frame_alias`` (schedule ``late_first_row``)
   * - E-11 A first row held across 248 or more openings reads as a live frame
     - As in E-10, but the left camera's second pixel comes after the right camera has opened 248 to 255 frames, or 256 or more. The 8-bit number of the held row's frame then reads as one to eight frames ahead, or as a live frame behind, so the row was taken, moved the newest frame back or was searched against the right row of the frame 256 later, and in one case the owed count wrapped.
     - high
     - Each camera input counts the other camera's openings while a row's first pixel waits, up to 192, and a first row held across 192 openings is expired. Below 192 the frame number tells the row's age without doubt.
     - ``frame_alias`` (schedule ``late_wrapped_row``)
   * - E-12 Gaps in the specification for late rows
     - A row that counts after lines of later frames were decided, before its own frame expires, cannot leave once and in order, and it is ignored without output or status bit. Lone lines that wait from traffic beyond the skew limits are decided only when the other camera's next row starts, and their overrun beats can then make a line within the limits an overrun line with ``m_axis_tready`` high.
     - low
     - Fixed in the specification. Section Result stream ignores the rows of a line whose name is earlier than that of a line already decided, without output or status bit, and its subsection Skew limits excepts the six line periods after rows beyond the limits or line periods under 1,152 cycles, counted from the other camera's next row.
     - not covered
   * - E-13 A frame opened before a drop resumes at the other camera's rows
     - The right camera alone sends seven lines of a frame while ``m_axis_tready`` is low. The left camera opens the next frame beyond that frame's pairing window, its line 0 is taken as the eighth owed line, and its line 1 starts the drop. Once one line has left, the right camera joins the left frame with lines 0 and 1. The sequencer resumes the drop at the right camera's line 0, which pairs, and then takes its line 1 as a new line, which leaves as an overrun line in place of the next frame's line 0. That frame's first ``sof`` came before the owed count fell, so section Owed lines drops line 1, and only the next frame of both cameras resumes.
     - medium
     - Fixed in the ECO's patch, with E-14. Each branch of the row sequencer that starts the drop or starts it again records as the dropped frame the newest frame whose first row has counted, this cycle's rows included (``newest_now``), so that no frame opened before the drop resumes.
     - ``long_stall``, schedules ``drop_mid_frame`` and ``held_join``
   * - E-14 A drop start leaves newer frames free to resume
     - The frame to hold at a drop's start is the newest frame whose first row has counted, which can be the other camera's newer frame or a frame that resumed before the drop started again. The left camera sends lines 0 to 7 of a frame, and the right camera opens the next frame at line 0 as the eighth owed line. The left row of line 7 starts the drop. Once one line has left, the left camera joins the right camera's frame, resumes at its line 0, and its line 1 is taken as a new line and leaves as an overrun line. The same holds with the cameras swapped, with the right row dropped in the drop's first cycle, and for a drop that starts again at line 1 of a frame that one camera has just resumed. Section Owed lines drops every later line of such a frame.
     - high
     - Fixed in the ECO's patch by E-13's fix, which records the newest frame at every start of the drop and every start again.
     - ``long_stall``, schedules ``drop_newer_frame`` and ``drop_restart``
   * - E-15 A first row ignored as a row of a decided line never resumes its camera
     - Both cameras owe eight lines and start the drop. After the fall, the left camera opens a frame with three cycles without a pixel after its first one, and the right camera joins it one cycle later and counts first. Its row is taken but finds no storage, so line 0 is decided as an overrun line, and the left row of line 0 is then ignored as a row of a decided line. The left camera never counts as resumed, every later left row of the frame is dropped and sets DROPPED, and every line of the frame leaves as an overrun line, where section Requests that meet resumes the frame at its first row that counts and the skew limits require the lines after six line periods searched. Release 1.0 has the fault too.
     - medium
     - Fixed in the ECO's patch. A first row that resumes its camera, of the resume frame or of a later frame, marks the camera resumed where it is ignored as a row of a decided line, and where it is taken as the partner of an owed line, unless it has expired or the drop starts again in its cycle.
     - ``long_stall``, schedules ``ignored_first_row``, ``held_ignored_row``, ``unequal_resume``, ``skipped_resume`` and ``owed_partner_resume``, and ``rejoin``, schedule ``stale_paused_join``
   * - E-16 The resume and dropped frames go stale after 128 openings
     - During a drop the left camera resumes alone and then opens 139 more frames alone while the right camera sends nothing. The frames that the sequencer keeps for the resume and the drop are compared by their 8-bit numbers, so the right camera's next frame reads as older than both. The right camera never resumes, the drop never ends, and its rows are dropped until the frame numbers come round, about 115 frames later. Section Owed lines ends the drop on each camera at its first row of a frame that resumes. Release 1.0 has the fault too.
     - medium
     - Fixed in the ECO's patch. The resume and dropped frames count as cleared once they lie 128 or more frames behind the newest frame, and a first row of a frame after the newest reads as later than either of them and than the last decided line, which can lie 127 frames behind the newest.
     - ``frame_alias``, schedules ``stale_resume``, ``stale_pairs`` and ``stale_lone_right``, and ``long_stall``, schedule ``far_decided_row``
   * - E-17 A core reset can set a sticky bit or raise OVERRUN_COUNT
     - The core has counted five overrun lines, and software has cleared OVERRUN and OVERRUN_COUNT. ``core_rst_n`` then falls at a moment that is random against ``clk_ctrl``. The control side's receivers of the core's event counts are cleared asynchronously by the link reset, while the sticky bits and OVERRUN_COUNT, on the control reset, take their difference at every ``clk_ctrl`` edge. An edge that sees some receivers cleared and others not sets OVERRUN and raises OVERRUN_COUNT, where section Resets keeps both. Loss of lock acts the same way. Release 1.0 has the fault too.
     - medium
     - Fixed in the ECO's patch. The receivers and the last-taken counts are cleared only by the control reset, and a synchronized copy of the link reset, which rises a cycle after it, stops the registered difference from counting while the core is in reset (design plan, section Crossings).
     - ``resets``, five core resets at different phases with the status kept, and ``make eco-reset-events``, which holds some receivers out of the clear and fails on the RTL before the fix

Sign-off's mutant check on the ECO's configuration, with the patched RTL and bench that fix E-8 and again with those that fix E-9 to E-11, catches 30 of 30 mutants over all modules and 18 of 20 in control logic, within the bars of 26 and 14 (ECO configuration, checks lock, design, bench, mutants and coverage, as ``make ci`` runs them). With the mend of E-13 to E-17 and the schedules of those findings and of the mend's reviews, it again catches 30 of 30 and 18 of 20, with 99.8% of the lines and 99.2% of the branches covered, and it gives the same figures and survivors with the queue entries' expiry flags registered. Its draw differs from the release's, since the RTL differs, and it changed again when the sequencer's decisions were restructured for timing without a change of function (runs/eco.rst, section Depth of the fix). Two mutants survive:

* Mutant 99, ``u_sequencer.right_resumed`` never reset, is the release's mutant 97 on the patched sequencer. ``make eco-proofs`` proves it equivalent by the same induction as ``make proofs``, with a miter that also holds the sequencer's new registers equal, in about 15 seconds at depth 4. The proof fails in its base case on a copy whose ``line_push`` is tied to 0 and ends undecided on a copy whose ``right_resumed`` is set whenever it would hold.
* Mutant 91, the line-number comparison of ``right_older`` stuck at 0, survives. It differs from the design only where the right queue's head has a lower line number than an unpaired left head of the same frame, which needs a left row dropped while the right row of its line and a later left row of its frame are taken, an outcome that no rule of the specification gives. Before the fix of E-8, a bounded check of both camera inputs, the left staging, the row sequencer and its mutant reached that state in 25 core cycles through the second form of E-8, and the first form told the mutant apart on the top. With the fix, ``long_stall`` plays both forms and passes on the mutant as on the design. The same bounded check on the fixed sequencer, with the merge free to end and send decided lines at any time, finds within 26 cycles no cycle in which the mutant would decide otherwise, no first row taken of a frame whose first row was dropped, and no owed count above eight, from a prefix that owes eight left lines and from the same prefix on the right camera. On the patched sequencer before the fix the same check fails at step 19, with a first row taken of a frame whose first row was dropped. An induction proof of the kind ``make eco-proofs`` runs, with the sequencer and its mutant behind both camera inputs and every register held equal, does not hold: its induction step fails at once from queue contents that no input reaches, and a proof would need invariants of both queues that are not written. The input of E-9 then told the mutant apart: once the resumed frame's line 0 headed the right queue while an expired left line of the same 8-bit frame number headed the left queue, the mutant decided no line again. The design failed the same input, so no bench run could catch the mutant and still pass. With E-9 fixed, expired heads leave before a frame number comes round, that state is no longer reached, and ``expiry_flood`` passes on the mutant as on the design. The input of E-13 reaches the state again: with the right queue's head at the unpaired line 1 of the left camera's frame and the left queue's head at its line 2, the design decides line 1, and the mutant decides no line again, so that the next frame never leaves. The design departed from the specification on the same input. With E-13 mended, ``long_stall`` passes on the mutant as on the design, and mutant 91 stays open, neither caught nor proved equivalent.

Mutant 33 of the ECO's draw on the mended patch, bit 1 of ``u_sequencer.resume_frame`` stuck at 1, survived the bench with the schedules of E-13 to E-17 alone and is caught once the schedules of the mend's reviews are in.

Mutant 93 of the ECO's draw, the expiry of the last decided line stuck at never, is caught by ``long_stall``, which holds the stream across 255 frames.

The queue heads' expiry is registered for timing. Each queue entry holds a flag that is computed one cycle ahead, from the name that the entry holds in the next cycle and the next cycle's newest frame, so that the head's expiry is a flag chosen by the head pointer and not a subtraction after the name multiplexer. The next newest frame, which the flags read, compares the right camera's first row with both frames that the left camera's first row can leave, side by side, where the first form compared it after the left row's outcome. ``make eco-proofs`` proves by k-induction at depth 4, in functional mode, that every valid entry's flag and each head's expiry equal the subtraction that they replace, and that the next newest frame equals the serial form (``tests/proofs/queue_expired.sby``), in about 17 seconds. The proof fails in its base case on a copy whose left flags take the current cycle's newest frame, on one whose right flags ignore the row written in the same cycle, and on one whose right row is never compared with the left row's frame.

Mutant 109 of the ECO's draw before the restructuring, the frame comparison of ``right_resumes`` reduced to a test of inequality, so that a right row of a frame before the newest dropped one can resume, is caught by ``long_stall``, which lets the right camera's first row of the earlier of two dropped frames count once the owed count has fallen.

Surviving mutants
-----------------

Sign-off's mutant check on the top draws 30 mutants over all modules and 20 more in control logic. In the top's sign-off of clean run 2 the bench caught 29 of 30 and 17 of 20, within the bars of 26 and 14, and four mutants survived. Each of them now has a bench check that catches it or a proof that no input tells it apart from the design, except mutant 91, which stays open because the only inputs found to tell it apart make the design itself depart from the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 28 44 20

   * - Mutant
     - Change
     - Answer
     - State
   * - 28, all
     - ``rtl/stm_row_sequencer.sv`` line 321, ``left_queue_stored[2]`` stuck at 1 in ``left_holder``, so that a left row without storage in queue entry 2 counts as the holder of its slot
     - ``+test=stall`` ends with rows without storage, after a core reset. The right camera stops after line 0 of a frame, the stream is held while that line waits behind three overrun lines, and the left row that next asks for staging slot 2 arrives while the slot is still read for line 0. The mutant takes the slot for the new row and spoils line 0 from beat 102.
     - caught by ``+test=stall``
   * - 91, control
     - ``rtl/stm_row_sequencer.sv`` line 65, ``first[11:0] < second[11:0]`` stuck at 0 where ``right_older`` compares the queue heads, so that a right row is never older than a left row of the same frame
     - None that passes on the design. The mutant differs only when the head of the right queue has a lower line number than an unpaired left head with the same frame number. No input was found that leads there while every frame number names a single frame, since a row whose partner was already decided is ignored and a dropped row is taken again only at a new frame. Frame numbers repeat, however, in two ways that the specification allows. They are 8 bits wide and compared modulo 256, and the specification sets no limit on how many frames pass while a row waits (run ``frame_alias`` below). A camera can also join the same frame twice (run ``rejoin`` below). An input sequence within the specification therefore tells the mutant apart, but the design fails it too, so it cannot join the bench as a check that passes, and no proof from the specification can exist.
     - open, told apart only where the design departs from the specification
   * - 97, control
     - ``rtl/stm_row_sequencer.sv`` line 519, ``right_resumed`` is never reset
     - ``make proofs``, an induction proof on the row sequencer and its mutant. From a start of zeros, with ``rst_n`` and every other input free, every output agrees at every step. ``right_resumed`` is read only during a drop, and a drop always begins by clearing it.
     - proved equivalent
   * - 108, control
     - ``rtl/stm_left_staging.sv`` line 162, ``read_valid`` is never reset
     - ``+test=resets`` ends in test mode, where every internal reset follows its port. It pulses ``core_rst_n`` for 5 ns between two core edges at four points of a line's search. The mutant keeps a read in flight through the pulse and feeds a stale word to a lane, which spoils the next frame's results. In functional use the reset synchronizer holds the reset for two core edges, and ``read_valid`` then clears through its own input.
     - caught by ``+test=resets``

You run the proof with ``make proofs``. It writes the mutant from ``rtl/stm_row_sequencer.sv`` with ``tests/proofs/right_resumed.sed``, checks that the edit took, and runs SymbiYosys on ``tests/proofs/right_resumed.sby``. The miter ``tests/proofs/right_resumed_miter.sv`` compares every output and holds every other register equal between the two copies, with ``right_resumed`` free to differ while no drop is in progress, which makes the comparison inductive. The target fails on a failed, undecided or timed-out proof. It ends in PASS, a successful proof by k-induction at depth 4 in about 6 seconds. The same proof fails in its base case at step 3 on a copy whose ``line_push`` is tied to 0, and ends undecided, which fails the target, on a copy whose ``right_resumed`` is set whenever it would hold.

Both bench checks were seen to fail on scratch copies of the RTL with the mutant made by hand, and to pass on the design. Mutant 28 fails ``+test=stall`` at frame 10 line 0, beat 102, and mutant 108 fails ``+test=resets`` at frame 16 line 0, beat 0. Mutants 91 and 97 pass every run.

Three runs of the top-level testbench with sequences added for this purpose show why mutant 91 stays open. They are not part of the bench, because the design fails each of them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Sequence
     - Result
   * - ``frame_alias``
     - ``m_axis_tready`` held low. Seven left lines of a frame that the right camera never joins, one right line 8,164 cycles after the left ``sof``, then 128 more frames of one right line each with the left camera silent. The stream is released, and 5,000 cycles later the right camera starts a frame of one line, which the left camera joins 10 cycles later with two lines.
     - The silent left camera's frame number stays the latest modulo 256, so the right camera's numbers run through 129 values and come back to that of its first lone frame, whose right row still waits. The design searches the new left row of line 0 against that old right row and fails with 513 errors, the first being that frame 1 line 0 leaves searched where an overrun line is due. The mutant fails in the same line, then stops deciding with the left head at line 1 and the right head at line 0 of one frame number, and ends with 4 lines still owed.
   * - ``long_stall``
     - ``m_axis_tready`` held low across 138 frames of one line on both cameras, then three frames of two lines.
     - The design ignores every row of the last three frames, since their numbers lie 128 to 255 beyond the last decided line, and fails with 6 lines still owed. The mutant was not run.
   * - ``rejoin``
     - A right frame of four lines, and left frames of one line each 10, 1,162 and 2,314 cycles after the right ``sof``.
     - The third left ``sof`` joins the right camera's frame again, although that frame already has a left ``sof`` (Interface of huangshan-stm, section Camera inputs), so its row takes an old name. The design fails with 860 errors, the first being that frame 1 line 0 leaves searched where an overrun line is due. The mutant gives the same verdicts.

A bounded check of both camera inputs, the row sequencer and the result merge, with READY rising once after reset and the staging and lane signals free, reaches the state in which the mutant differs within 12 core cycles. It gets there through frames of one or two cycles that join the same frame twice, as in run ``rejoin``.

The state in which the mutant differs is therefore reachable within the specification, but only through frame numbers that repeat, where the design itself departs from the specification. A bench check that catches the mutant would fail on the design as well, and a proof of equivalence from the specification cannot exist. Mutant 91 stays open until the design names frames as the specification pairs them.

The top's sign-off run with checks lock, design, bench and mutants on these bench changes gives the figures below. It still counts mutant 97 as a survivor, since sign-off's own prover does not decide it within its minute, and the proof above settles it. The bench's eleven runs took 11.4 seconds of simulation in that run. The top's sign-off of the release build, on the same bench, gives the counts in the column Release build.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Clean run 2
     - Sign-off run of the bench changes
     - Release build
     - Survivors in the release build
   * - all
     - 26 of 30
     - 29 of 30
     - 30 of 30
     - 30 of 30
     - none
   * - control
     - 14 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 91 (open), 97 (proved equivalent by ``make proofs`` in the release build)
