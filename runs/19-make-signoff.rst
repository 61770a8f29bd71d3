R19 make signoff on the row-enable RTL
======================================

`make signoff` ran from a clean clone of commit 29115ad, with the router capped at one iteration
(`ROUTE_END_ITERATION=0`), at 8 threads. The commit has the synthesis-inserted row clock gates, the reworked clock
trees of R18, the cell bus in the corridor and the IR feed points generated for its die. It is the RTL before the
resume change (5bf303d) and the floorplan before the bus bands (ead9a2c), so it is the last full run, not the
layout of main.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result at ss_100C_1v60
   * - synthesis, floorplan, placement
     - 210 s, 28 s, 552 s
     - mclk -0.595 / -41.5 ns, lclk +0.656, xclk +2.374; 86,335 cells
   * - clock and reset trees
     - 1,371 s
     - mclk 3.524 to 4.016 ns (mean 3.750), lclk 2.261 to 2.695, xclk 2.936 to 3.150 (mean 3.076); 1,402 hold
       buffers; setup -1.666 / -281 ns
   * - global route
     - 2,569 s
     - 11,076 tracks of overflow (met1 4,806, met2 2,176, met3 2,962, met4 1,132); setup -13.07 / -5,630 ns, hold
       -0.86 ns; 2,160 nets over the antenna ratio
   * - detailed route, one iteration
     - 6,099 s
     - 412,371 router markers (414,641 in R17), 214,073 of them met1 shorts
   * - GDS, views
     - 32 s, 449 s
     - written

.. image:: 19-global-route-congestion.png

Sign-off (`signoff run --record`, whose figures are in ``runs/signoff.csv``) passed lock, design, size, structure, bench, grid, equiv, coverage, mutants,
gatesim, crossings, placement, macros, parasitics, power, corners, ir, rtl, exceptions, constrained and sdc. equiv
proves the synthesis-inserted clock gates of the rows against the RTL's enables. ir passed with the feed points
generated from this commit's placement. The open checks, all on the pending list:

.. code-block:: text

   OPEN  antenna      2107 nets break an antenna rule
   OPEN  electrical   slew/func/ss_100C_1v60: 19986 pins over; capacitance: 2756 pins over
   OPEN  slack        setup/func/ss_100C_1v60: -22.796 ns, 4315 of 35612 endpoints miss
                      hold/func/ss_100C_1v60: -1.3124 ns; output_hold/shift/ss_100C_1v60: -2.1782 ns
                      recovery/func/ss_100C_1v60: -0.75771 ns, xrst_n to u_xclk_reset.first_stage
   OPEN  clocks       port_skew/func/ss_100C_1v60/mclk: 1.4306 ns (at most 0.5); slew/tt: 203.25 ps
   OPEN  lvs          1031 shorts; 2683 and 8 wires at the two SRAM masters' inner met1
   OPEN  routing      50,660 markers in routing/violations.txt, 21,686 of them shorts
   OPEN  drc          55,745 markers over 23 rules, m1.2 30065 and m2.2 13031 first
   OPEN  goals        bench_dequeue_rate: 0.894; bench_restart_resume_mclk: 24 (this commit's RTL)
   SIGNOFF OPEN timpani_qlm (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks,
   electrical, goals

The project's clock script on the routed database with extracted parasitics:

.. code-block:: text

   clock   sinks        min        max       skew       mean     target
   mclk    13957      3.719      5.766      2.047      4.918     <= 3.5
   lclk     1923      2.341      2.842      0.501      2.665     <= 3.5
   xclk     1060      3.422      3.910      0.489      3.685        3.0
   CLOCK CHECK FAILED: 3 misses at slow

Against R17 (the frozen RTL and the old trees) the global-route overflow is about the same (11,076 against 10,019),
the routed setup is worse (-22.80 against -19.19 ns), and hold (-1.31 against -2.48 ns) and output hold in shift
(-2.18 against -3.45 ns) are better. All of it follows from the one router iteration through the overflowed corridor
(layout picture, met1 to met3 and cell outlines):

.. image:: 19-routed-layout.png

The project's scan shift simulation passed through all 14 chains (16,926 flops) and the four-state reset
simulation kept 23 control outputs known in every cycle, and both failed on their bad inputs as they must. `make
signoff` took 17,436 s (4 h 51 min, the host shared with placement and CI runs) and exited 1 on the open checks.

The runs that followed took the overflow to 2,718 tracks with the bus in three bands (R20, R22), which is on main,
and a full run of that layout has not been made.
