R17 make signoff on the frozen RTL, to its end
==============================================

A fresh clone of commit b240f61 (the frozen RTL of 06df90c, the clock and reset trees of R15) ran
``ROUTE_END_ITERATION=0 make signoff`` into an empty build folder, at the 8 threads that the target pins. The router
was capped at one iteration so that the command would end inside the session; everything else ran as the target
runs it. Before the sign-off step started, the clone's Makefile took the ``--record`` of commit bcd3f13, so the run's
figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis, floorplan, placement and its report
     - 8 min
     - mclk -0.497 ns (TNS -23.3 ns), lclk +0.485, xclk +2.386; 85,763 cells; the same as R13 and R15 to the
       picosecond
   * - clock and reset trees
     - 11 min
     - mclk 4.631 to 5.282 ns at ss (skew 0.651), lclk 3.000 to 3.457, xclk 2.877 to 3.179 (mean 3.105);
       2,805 hold buffers; setup -1.795 ns; the same as R15
   * - global route
     - 28 min
     - 10,019 tracks of overflow (met1 4,310, met2 1,492, met3 3,186, met4 1,031); setup -9.03 ns, hold -1.63 ns
       with its parasitics
   * - detailed route, one iteration, fill
     - 67 min
     - 414,641 router markers (met1 shorts 216,253, met2 shorts 74,062, met1 spacing 41,560); 2,182 antenna nets,
       so the diode pass was left out (over 1,000 markers)
   * - GDS and the hand-off views (one session a corner and mode)
     - 8 min
     - 231 MB GDS; LEF, Liberty, SDC, SPEF and netlist
   * - ``signoff run`` with ``--record``, every check
     - 49 min
     - see below
   * - the project's clock, scan and reset scripts and their bad inputs
     - 12 min
     - see below

``make signoff`` took 11,084 s (3 h 5 min) and exited 1 on the failures below. Without the cap the router would have
gone on for up to 19 more iterations. To see whether they would help, the same global route was routed again beside
the run, at 4 threads and low priority, for two iterations: the first ended with the same 414,641 markers, and the
second took 1 h 54 min and ended with 424,248 (met1 shorts 249,110, up from 216,253; met3 shorts 18,130, down from
35,120). The router does not converge on this global route, so further iterations buy nothing until the overflow
is gone.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 414641.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  41560      0  14339      0   6083      0    839
   Short                0     13 216253    414  74062     56  35120    107   7361

   SIGNOFF FAIL timpani_qlm (not signed off): 20 passed; failed: ir; open: routing, antenna, drc, lvs, slack,
   clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Sign-off run
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, gatesim
     - pass
     - every run passes on the RTL, on the synthesized netlist and on the routed netlist (the stop and restart test
       included); coverage 98.7% of lines and 98.1% of branches; mutants 26 of 30 and 18 of 20
   * - crossings
     - pass
     - the scan-out entry names this placement's chain ends (commit 1b283eb)
   * - placement, grid, macros, parasitics, corners, sdc, constrained, exceptions, power
     - pass
     - 92,592 placed cells, utilization 53.4%; 174.5 mW on the workload (macros 64.6, clock 42.8)
   * - ir
     - fail
     - a feed point at (681.06, 1580.44) um lies on no VSS wire. The list was generated from R14's database, whose
       die (5.715 mm2) was larger than this one (5.657 mm2), so some straps beside the macros stood elsewhere.
       Generated again from this run's database (370 and 371 points), ``signoff run --only ir`` on the same routed
       database passed: 0.59% on VDD and 0.62% (11.2 mV) on VSS, worst at the free-pointer macro
   * - routing
     - open
     - 46,929 rule markers and 159,079 shorts (R14: 48,268 and 195,512)
   * - antenna
     - open
     - 2,182 nets
   * - lvs
     - open
     - 1,068 shorted nets; 847 and 1,865 wires touching the two macro sizes' inner met1 (R14: 1,043, 479, 3,797)
   * - drc
     - open
     - 55,379 markers (m1.2 29,829, m2.2 12,377, m3.2 5,670, m1.7 4,733 first; R14: 64,534)
   * - slack
     - open
     - setup -19.19 ns at ss (3,629 endpoints), -7.74 ns at tt, -0.65 ns at ff; hold -2.48 ns at ss, -1.10 ns
       at ff, on scan data pins; output hold -3.45 ns on pp_dret_data in shift and -1.35 ns on qdr_cal_ack;
       recovery -2.13 ns from xrst_n to the xclk synchronizer; removal -0.15 ns at tt and -0.12 ns at ff on
       the mclk reset tree
   * - clocks
     - open
     - port-register skew at ss 2.95 ns on mclk and 4.40 ns on tclk in shift, against 0.5 and 1.2; clock-pin slew
       184 ps at tt against 150
   * - electrical
     - open
     - 19,157 pins over the slew limit and 2,609 over capacitance at ss (worst a head-cache write mask pin at
       22.4 ns)
   * - goals
     - open
     - the eight-hot-queue dequeue rate (0.819 on this RTL) and the resume time (24 mclk cycles)

Setup and hold on the routed database with extracted parasitics, as the sign-off run reports them (worst slack,
failing endpoints, and the sum of their misses):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup endpoints failing, TNS (ns)
     - Hold WNS (ns)
     - Hold endpoints failing, TNS (ns)
   * - func, ss_100C_1v60
     - -19.19
     - 3,629, -9,764
     - -2.48
     - 477, -226
   * - func, tt_025C_1v80
     - -7.74
     - 72, -94
     - -1.83
     - 1,675, -535
   * - func, ff_n40C_1v95
     - -0.65
     - 1, -0.65
     - -1.10
     - 1,281, -256
   * - shift, ss_100C_1v60
     - +7.97
     - 0
     - -2.48
     - 867, -496
   * - shift, tt_025C_1v80
     - +14.55
     - 0
     - -1.83
     - 2,122, -971
   * - shift, ff_n40C_1v95
     - +15.88
     - 0
     - -1.23
     - 1,771, -573

The project's own scripts on the routed database: the scan shift passes on all 14 chains (16,926 flops) and fails on
chain 4 of the broken copy, as it must; the four-state reset simulation finds all 23 control outputs known in every
cycle and fails on pp_core_ready in the copy with a reset tied off; the clock script fails on the routed trees, with
extracted parasitics at ss, and on its bad settings file:

.. code-block:: text

   clock   sinks        min        max       skew       mean     target
   mclk    13957      4.717      7.823      3.106      7.025     <= 3.5
   lclk     1923      3.137      3.746      0.609      3.472     <= 3.5
   xclk     1060      3.185      3.608      0.423      3.485        3.0

The routed timing, clock and electrical misses follow the wires drawn around the overflowed corridor (R16, review
D10): the mclk tree's mean rises from 4.93 ns before routing to 7.03 ns after it, and the worst setup path, from the
refill queue register to a bookkeeping row's write value, crosses the corridor. The layout after the router's one
iteration:

.. image:: 17-routed-layout.png

Not run here: further router iterations, antenna repair, an ECO, and the RTL and flow changes that followed this
run (the error-table fix of commit ed33212, ten setup repair passes, the clock tree rework).
