Lane sign-off
=============

``signoff run signoff/stm_lane.toml -j 4 --record`` was run on the lane's final database, GDS and
hand-off views from ``make views-lane`` at commit c454fab, and ended in SIGNOFF PASS with 28 checks
passed and none open. The figures it recorded are in ``runs/signoff.csv``.

After flat timing raised the configuration inputs' budget from 2.0 ns to 2.5 ns (commit 9ccd5c6),
a second whole run on the same layout, with its own out folder, ended in SIGNOFF PASS with 29 checks
passed, its figures within 2% of the record.

The lane's layout was made from the netlist synthesized just before commit d22858e reset
``slot_last_index``. The netlist synthesized after that commit is the one that sign-off's equiv
check compares the final netlist with, and its rtl check proves the final netlist against the
frozen RTL, so both judge the layout against the current sources.

::

    PASS  bench        4 of 4 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  crossings    3 of 3 items passed, 235 s
    PASS  electrical   19 of 19 items passed, 251 s
    PASS  slack        42 of 42 items passed, 251 s
    PASS  lvs          10 of 10 items passed, 413 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  power        3 of 3 items passed, 527 s
    PASS  clocks       10 of 10 items passed, 566 s
    PASS  rtl          6 of 6 items passed, 745 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 918 s
    SIGNOFF PASS stm_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1480.80 x 997.92 um
   * - placed cells, without fill
     - 23,934
   * - cell area and utilization, SRAMs included
     - 428,480 um2, 56.2% of the core
   * - setup and hold slack, worst over modes and corners
     - +0.163 ns, +0.020 ns
   * - power on the workload at 8.68 ns
     - 19.13 mW
   * - static IR drop
     - 1.32 mV, 0.11% of 1.2 V
   * - coverage, lines and branches
     - 97.1%, 90.9%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
   * - router markers, DRC and LVS
     - none

Three earlier full runs of this session failed and led to the fixes in the lane back-end record:
the rtl check (79 registers unpaired, fixed by the reset of ``slot_last_index``), DRC (M1.b, M1.e
and NW.b1 at the bank edges), electrical (slew at two bank address pins, capacitance on
cross-channel nets, and two scan inputs without a buffer), setup (29 ps, from the flow's lower
extracted capacitance) and the bench's clock item with power and ir, where the bench ran the
lane's core at a quarter period. The last was first taken for a fault of sign-off and is not one.

Not judged by sign-off at this level: flat timing across both levels (runs/flat_timing.rst) and
the scan shift through the final netlist (runs/scan.rst). Density was not checked by the DRC
deck, and the SRAMs are checked only at their boundary.

Rebuilt lane
------------

``make signoff`` from a clean checkout rebuilt the lane from the frozen RTL (run record Lane back
end, section Rebuild from the frozen RTL). Its first rebuild failed sign-off's electrical check on
three pins at 311 to 312 fF (limit 300 fF) and passed every other check that ran. The second
rebuild (clean run 2, commit 0761548) ended in SIGNOFF PASS with 28 checks passed. Its lock check
was not applicable there, because the clean checkout stood outside the folder that holds the
locked limits; ``signoff lock`` passes in the project's own checkout. The run did not record, so
``runs/signoff.csv`` keeps the first layout's lane figures, and its record check found the rebuilt
lane's figures within their tolerances (17 of 17 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (c454fab)
     - Rebuilt (clean run 2)
   * - die
     - 1480.80 x 997.92 um
     - 1480.32 x 994.14 um
   * - placed cells, without fill
     - 23,934
     - 23,857
   * - cell area and utilization, SRAMs included
     - 428,480 um2, 56.2%
     - 428,641 um2, 56.5%
   * - setup and hold slack, worst over modes and corners
     - +0.163 ns, +0.020 ns
     - +0.051 ns, +0.034 ns
   * - clock skew and port skew (sign-off clocks)
     -
     - 0.237 ns, 0.113 ns
   * - power on the workload at 8.68 ns
     - 19.13 mW
     - 19.27 mW
   * - static IR drop
     - 1.32 mV, 0.11%
     - 0.77 mV, 0.06%
   * - coverage, lines and branches
     - 97.1%, 90.9%
     - 97.1%, 90.9%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - router markers, DRC and LVS
     - none
     - none

::

    PASS  electrical   19 of 19 items passed, 103 s
    PASS  slack        42 of 42 items passed, 103 s
    PASS  lvs          10 of 10 items passed, 276 s
    PASS  drc          3 of 3 items passed, 730 s
    SIGNOFF PASS stm_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
