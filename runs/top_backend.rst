Top back end
============

The top ``huangshan_stm`` is taken from its placed database through scan stitching, clock tree,
routing, extraction, the timing ECO, the final database and GDS with ``make views-top``, at 8
threads, with the four lanes timed by the routed lane's hand-off views
(``build/stm_lane/handoff``). The stages are in ``flow/dft.mk`` and ``flow/topbackend.mk``, one
script per stage in ``flow/top/``. Timing is in functional mode with both corners loaded. The
figures below come from commit 61a9109 and the runs that followed it on the same scripts.

Stitching
---------

Each top chain used to start with the control domain's flops in the west strip, since the domains
were taken in name order with the lanes' domain last. In functional mode a scan input is timed
against the core clock, so its path into a control-domain flop read as a crossing under the
8.68 ns bound and missed it by 1.99 ns at the tree. The chains now start in the core domain and
hand over to the control domain and then to the lanes through lockup latches, two a chain. The
last link runs from the west strip to lane 0's scan input, and repair put its buffers over a lane,
beyond the legalizer's search (DPL-0036). Such cells are now moved to the block's nearest edge and
legalized with a wider search (``flow/top/blocks.tcl``), 35 of them here.

::

    Chain 0: 1466 top flops, 2 lockup latches, 42302 um between flops
    Moved 35 cells off the blocks

Clock tree
----------

The stock builder's halves left the top's registers spread from 4.24 to 5.43 ns at the slow corner:
the register port's flops in the southwest corner hung 2,000 um from their root, the ungated
registers missed the clock gates' 0.45 ns, and two leaves reached registers 865 um away. The
trunk took 3.0 ns to the lane pins, with a buffer every 250 um and the mux driving the first
315 um itself.

``flow/top/cts.tcl`` now puts a buf_16 beside the clock mux and one every 400 um along the trunk,
which brings the lane pins to 1.98 ns. The top's sinks are built in six regions (the register
port, the camera inputs with the forwarded clock's buffer, and the spine cut at the lane pins and
its centre), each rooted at its sinks' centre and fed from the trunk's nearest point. A leaf whose
registers lie more than 250 um from it gets a route to each group. Five passes then pad each
branch's latest sink with sg13g2_buf_2 cells to the lanes' latest register (the lane's pin plus
its own greatest insertion), and take pads out where a branch runs late.

The lanes' views matter here. The placed lane's view gives the lane's ``clk`` pin 0.81 pF, the
load of every flop, while the routed lane's view gives 0.02 pF behind its root buffer. Balanced on
the placed view, the same tree reached 0.82 ns of skew after global routing once the routed views
were read, so the back end reads the routed lane's views from the tree on.

::

    Balance pass 5: target 4.025 ns, latest sink 4.098 ns, 31 pad buffers added, 0 removed
    6_cts slow across both levels: insertion 3.634 to 4.074 ns, skew 0.440 ns
    6_cts fast across both levels: insertion 1.448 to 1.839 ns, skew 0.391 ns

These figures add the lane's own insertion from its clock tree report to each lane's pin. Flat
timing measures every register across both levels on the final netlists (runs/flat_timing.rst).

Routing
-------

The global router blocks its top layer over a macro wherever the macro obstructs the layer below,
and each staging SRAM's 201 Metal4 obstruction strips crossed every Metal5 track above it. With
Metal5 on top, only the 150 um band between the SRAMs was left for horizontal routing, and 35
rounds of overflow repair sent 96 nets over 1,000 um round lanes 0 and 1, such as the feed data
that read 7.8 ns in one mux. An empty TopMetal1 is now named as the top layer, so Metal5 over the
SRAMs counts, and Metal2 and Metal3 keep more capacity than in the lane (0.5 and 0.35). Setup at
global route before repair went from -7.05 ns to -0.47 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
     - Markers
   * - placement
     - +0.44
     -
     - 0
     -
   * - clock tree, repaired
     - +0.140
     - +0.091, +0.048
     -
     -
   * - global route, before repair
     - -0.472
     - +0.007, -0.016
     - 0
     -
   * - global route, repaired
     - +0.027
     - +0.156, +0.050
     - 0
     -
   * - detailed route
     -
     -
     -
     - 0

Global routing takes 44 s and detailed routing 8 minutes, 10 minutes for the stage in all. The
wire grows from 2,319 mm at placement to 3,069 mm at global route, since the scan chains, the tree
and the detours round the lanes come on top.

ECO and final timing
--------------------

The ECO (``flow/eco.tcl``) read the routed top with parasitics extracted at the technology LEF's
via resistance and written at the slow and fast corners' extreme capacitance, repaired setup and
hold on them, routed every net again and took two rounds of antenna repair. It found setup at
-0.213 ns before repair and +0.010 ns after it on its own estimate. Extracted again, the final top
misses setup by 0.155 ns at one clock-gating check, as sign-off finds too.

::

    7_eco_before slow: setup WNS -0.213 ns, TNS -1.041 ns; hold WNS 0.192 ns, TNS 0.000 ns
    8_final slow: setup WNS -0.155 ns, TNS -0.155 ns; hold WNS 0.173 ns, TNS 0.000 ns
    8_final fast: setup WNS 2.592 ns, TNS 0.000 ns; hold WNS 0.013 ns, TNS 0.000 ns
    8_final slew, capacitance and fanout violators: 10, 8, 37
    8_final slow across both levels: insertion 3.738 to 4.234 ns, skew 0.496 ns

The top's routing and ECO ran on a lane database from which the lane's final views were later
rewritten by the lane's own ECO; the top's stages before the ECO were kept (``make -o``), and the
ECO and final timing read the lane's views of that time. The GDS is streamed with the cells', the
SRAMs' and the lane's layouts, and the PLL stays an empty black box. The routed picture is
``runs/huangshan_stm_route.png``.

Rebuild on the routed lane
--------------------------

The top was built again from a clean checkout, on the rebuilt lane (run record Lane back end), in
two clean runs of ``make signoff``. It is now floorplanned on the routed lane's abstract, whose
obstructions reach the lane's routed metal at its edge, while placement still times the lanes by
the placed lane's views. The die is 3,884.16 x 2,589.30 um, since the rebuilt lane is smaller.

Each fix below answers a miss of the first top sign-off run or of the clean runs.

- The control tree starts with a chain of 27 pad buffers that brings its registers to the core
  registers' mean arrival in shift (4.225 ns against 4.345 ns at the slow corner, from 1.240 ns),
  so the register port's output hold and the clock check's port skew in shift no longer fail.
- The TopMetal1 stripes take the offset within a pitch that keeps them furthest from every block's
  west and east edge (29.7 um, 2.74 um clear). The stock offset had put a VDD stripe 0.08 um over
  the lanes' and staging SRAMs' west edge, where its rail vias met the SRAM grid's Metal5 straps
  (TV1.a, TV1.b, M5.b). The grid stage now stops on a stripe over a block edge: it did so on the
  old offset, and in clean run 1 on an offset fixed for the earlier floorplan. A probe of the
  TopVia1 arrays found 14 overlapping pairs in the old layout and none in either new one.
- Slew and load are repaired at global route with margins of 50% and 60%, and setup with 0.3 ns,
  since the clock gates' enable paths read 0.74 ns slower extracted than at global route and
  twelve link-slice outputs read 300 to 350 fF extracted with a 40% load margin.
- The ECO's repair stopped on its first move at one clock gate's enable net (RSZ-0074, on a net
  whose driver shares a routing cell with a load), in a fresh global route too. It now runs
  through a wrapper that keeps the moves made and reports the stop, and any other fault still
  stops the stage. It repairs the top's setup to 0.25 ns of slack, upsizes violating flops and
  gates as well as buffers, and buffers the scan clock's port, which met both clock muxes directly.
- A fix stage (then ``flow/top/fix.tcl``, now ``flow/fix.tcl`` for both levels) on the ECO's routed and extracted database buffers the 14
  lane scan outputs that drove up to 600 fF of top wire, and upsizes the weak drivers of every path
  within 0.1 ns of failing. Only the changed cells move and only their nets are routed again, so
  the rest of the layout keeps the ECO's wires. Routing every net again in the ECO had moved the
  worst enable path by up to 0.24 ns. Nets that exist without guides before the router's
  incremental start are not routed by it, which left the ECO's two clock port nets and the 14 new
  lane output nets open in a first try (sign-off's parasitics and routing checks failed on them).
  The stage now makes every net without a wire again, and stops if one remains after routing.
- After clean run 2's sign-off found one link-slice output at 303.9 fF, a net that the fix stage
  had routed again, the stage also upsizes every driver within a tenth of its load limit (commit
  618d02b). On a copy of clean run 2's ECO database it upsized 156 such drivers, and the final
  extraction found no load violator, setup +0.254 ns and hold +0.017 ns. That layout has not been
  signed off.

.. list-table::
   :header-rows: 1

   * - Stage (slow setup, fast hold)
     - Clean run 1 (ee3d46b)
     - Clean run 2 with the fix stage
   * - clock tree, repaired
     - +0.198, +0.049
     - +0.276, +0.055
   * - global route, repaired
     - +0.211, +0.050
     - +0.246, +0.029
   * - extracted, before the ECO
     - +0.196, -0.009; 12 load violators
     - -0.066, -0.031; none
   * - ECO, on its own estimate
     - +0.196, +0.051
     - +0.133, +0.051
   * - extracted after the ECO
     - -0.031, +0.034; 12 load violators
     - -0.110, +0.044; none
   * - fix stage, extracted
     - not run
     - +0.255, +0.042; one load at 300 fF

Global routing with repair took 10 to 11 minutes, detailed routing about 11 and the ECO's full
reroute about 20. The fix stage took 7.4 minutes, with 0 router markers: it buffered 14 lane
outputs, upsized 18 drivers on four paths, made the 16 nets without wires again and routed 59 nets
of the 32 changed cells. The ECO's log of clean run 2 was overwritten by a rerun that was stopped
at once, so its figures above come from the run's console output. The final layout below is the
one that sign-off judged (commit 4c00cf3).

::

    8_final slow: setup WNS 0.255 ns, TNS 0.000 ns; hold WNS 0.213 ns, TNS 0.000 ns
    8_final fast: setup WNS 2.722 ns, TNS 0.000 ns; hold WNS 0.042 ns, TNS 0.000 ns
    8_final slew, capacitance and fanout violators: 0, 1, 31
    8_final slow across both levels: insertion 3.660 to 4.076 ns, skew 0.416 ns
    8_final fast across both levels: insertion 1.426 to 1.734 ns, skew 0.308 ns
    8_final slow clk_core_out: 3.963 ns at the port's buffer, core registers' mean 3.976 ns, offset -0.013 ns
    8_final fast clk_core_out: 1.529 ns at the port's buffer, core registers' mean 1.549 ns, offset -0.020 ns

The flow's fanout count includes the antenna diodes, which sign-off counts as load and not as
fanout. The forwarded clock's edge is read at its output buffer, since the port's generated clock
mixes the two corners' latencies in a session with both loaded.

Flow changes for closure
------------------------

A reading of the flow after clean run 2 found weaknesses that each stage now mends where it
arises. Each change was judged on the layout of clean run 2 before the closure build: the route
stage from that run's clock tree (run A), the ECO on run A's routed and extracted top, the ECO on
that run's own routed top (run B), and the fix stage on that run's ECO database (run C).

- The lane outputs that drive long top wires are buffered in the route stage, before the first
  global route, where they were buffered in the fix stage. The lane's views give its outputs no
  slew or load limit, so repair cannot see them. A ``sg13g2_buf_8`` beside each lane output whose
  net spans more than 500 um takes the wire, and repair at global route then sizes it. The 16 scan
  links span 1,509 to 2,088 um, and every other lane output net under 170 um.
- The ECO buffers its input ports at the port, after the router's incremental record is opened,
  so that their nets get guides. In run B the two clock port nets were routed, where clean run 2's
  ECO had left them without a wire. The ECO and the fix stage now both stop on any signal net
  without a wire. Run C read clean run 2's ECO database, whose two clock port nets have no wire,
  and failed as it should:

  ::

      Error: fix.tcl, 126 2 nets have no wire: input_ctrl_clk_net input_scan_clk_net

- The ECO's global route went through three forms. With every net in the incremental record, as
  before, the ECO on run A stopped on congestion (GRT-0232), with 409, 323 or 84 new antenna
  diodes alike, while run B passed. A full global route without the record passed on run A, but
  in the closure build the lane's ECO then crashed on a pin swap that reported its net to a router
  with no record open, and a full route after the record was closed sent nets on detours of
  several millimetres (run record Closure build). The ECO now routes only the nets in its record
  globally, and every other net is routed in detail along the guide of the route stage, which
  the database holds.
- The fix stage runs at both levels. It also upsizes the drivers of the extracted slew and load
  violators, and leaves firm cells, such as the lane's capture registers, at their size.
- Run A read the flow constraints while the change to their shift-mode hold was being written, so
  its hold figures are not those of the closure build.
- The scan inputs get their buffer at stitching, at the port, where the chain is joined to it.
  The ECO's port buffering had put it at the first flop of the chain, so the port's driving cell
  drove the whole wire. At the top, synthesis had already buffered the scan inputs.
- Driver upsizing is one procedure (``flow/resize.tcl``) for the ECO and the fix stage. A twin of
  twice the strength takes twice the load, and a driver steps up until its load is within 90% of
  its own limit, read from the slow Liberty view. The ECO upsizes the drivers of extracted slew and
  load violators, and the fix stage the drivers on paths within 0.1 ns of failing and those near
  their load limit. On run C the fix stage upsized 20 drivers on 4 paths and 4 near their limit,
  where the old rule, which stepped every driver over 270 fF, took 156.
- Each level's ECO and fix margins stand in its ``settings.tcl``, under the ECO and fix stages.
- The ECO places an antenna diode beside each SRAM input at both levels and each gate on a top
  input port's net, where the net spans more than 60 um (run record Own checks, section Antenna nets
  traced). The fix stage repairs antennas after its own reroute and stops on any that remain.
- The supply points of sign-off's IR check are checked against the ring by ``make
  check-floorplan-top`` (run record Own checks, section Supply points on the ring).

Run A at global route against clean run 2, at the same point of the route stage:

.. list-table::
   :header-rows: 1

   * - After
     - Clean run 2
     - Run A
   * - global route, slow: setup, hold (ns)
     - -0.250, -0.102
     - -0.239, -0.097
   * - global route: slew, load violators
     - 6, 0
     - 0, 0
   * - repair at global route, slow: setup, hold (ns)
     - +0.246, +0.058
     - +0.231, +0.060
   * - repair at global route, fast: hold (ns)
     - +0.029
     - +0.051
   * - overflow, detailed route markers
     - 0, 0
     - 0, 0
