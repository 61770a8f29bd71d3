R52 The batch of port repairs from R51's routed database to GDS, hand-off views and sign-off
============================================================================================

R52 took R51's routed database (the RTL and floorplan of commit 36036b3, detailed routing capped at iteration 10,
6,374 markers) through the ECO stage, GDS, the hand-off views, the project's own scripts and a whole
`signoff run --record`. The ECO stage is that of commit e0f3de9, and the sign-off configuration that of commit
8918b88. The sign-off run read the RTL and testbench of commit f218c50, whose RTL differs from 36036b3 in
one comment.

The ECO round
-------------

The first attempt ran the round of the earlier ECO stage with ``ROUTE_END_ITERATION=5`` at 12 threads. Before the
round, with both corners loaded:

.. code-block:: text

   eco: before the round
   worst slack max -9.546
   worst slack min -0.531
   tns max -4634.980
   [INFO RSZ-0034] Found 1942 slew violations.
   [INFO RSZ-0036] Found 165 capacitance violations.
   [INFO RSZ-0038] Inserted 174 buffers in 1977 nets.
       final |       0 |    2916 |       55 |      0 |   616 |    +0.4% |   -2.826 |     -713.7 |     -634.0 |   1279 | u_core.u_book.popped_data\[5\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1174 hold buffers.
   eco: 1403 instances added, 11845 nets rerouted
       Completing 100% with 116240 violations.
   [ERROR DRT-0206] checkConnectivity error.

The repair's own figures (-2.83 ns after it) rest on wire-load estimates for every net it changed, since the
session holds extracted parasitics and no estimate for new wires (EST-0027). The incremental detailed route then
had 116,240 markers after its first pass over the 11,845 rerouted nets and stopped at a connectivity check, so no
final database was written. R49 had stopped the same way at DRT-0352 after 6,714 rerouted nets. A probe that only
continued the router on the routed database, with no change, stopped at DRT-1231 (a pin without an access point)
during its first pass. A second try with the fill cells removed was stopped during pin access, to leave the cores
to the sign-off run.

The ECO stage now leaves the round out on a block with more than 1,000 router markers and hands the routed
database on unchanged:

.. code-block:: text

   eco: no round with 6374 router markers left (limit 1000)
   eco: done in 237.8 s
   gds: done in 16.9 s
   views: done in 537.5 s

.. image:: 52-final-layout.png

The picture is the final GDS drawn by ``scripts/layout_png.py`` (cell outlines grey, met2 magenta, met3 green,
met4 orange).

Sign-off
--------

`signoff run --record` on the final database. The first whole run ended in SIGNOFF FAIL on one check outside the
pending list, crossings. Since commit 53093aa the core's ready state reads the three flush requests at the top, so
the netlist names them after the top-level nets (``enqueue_reset_flush``, ``request_reset_flush``,
``return_reset_flush``), and the grant FIFO's row base is named ``u_grant_fifo.row_base``. No whole sign-off run had
been made since R19, and the configuration's entries under the old names matched nothing. With the names listed
(commit 8918b88) crossings passes 9 of 9, and the whole run was made again. It took 2,675 s, and every check
that failed is on the pending list:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1655 s
   OPEN  routing      4 of 17 items passed, 1966 s
   OPEN  drc          3 of 15 items passed, 2675 s
   SIGNOFF OPEN timpani_qlm (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks,
   electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Figures from the run, against R19, the last whole sign-off run (commit 29115ad, one router iteration):

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R52
   * - setup at ss, with 5% OCV
     - -22.80 ns, 4,315 endpoints
     - -10.97 ns, 3,986 of 39,226 endpoints (TNS -6,490 ns); met at tt and ff
   * - hold, worst over modes and corners
     - -2.18 ns (output hold in shift)
     - -1.11 ns in shift at ss, from cb_in_data to the cell bus's first stage; -0.39 ns in func
   * - slew / capacitance at ss
     - 19,986 / 2,756 pins over
     - 17,889 / 2,174 pins over
   * - antennas
     - 2,107 nets
     - 2,327 nets
   * - kit DRC
     - 55,745 markers over 23 rules
     - 2,610 markers over 12 rules
   * - LVS
     - 1,031 shorts, 2,691 wires inside the SRAMs
     - 338 shorted net groups, 7 wires at the SRAMs' inner met2
   * - port-register skew at ss
     - 1.43 ns on mclk
     - 0.534 ns on mclk, 0.551 ns on lclk
   * - power on the workload at tt
     - 173.3 mW
     - 205.4 mW
   * - static IR drop
     - 0.59% VDD, 0.62% VSS
     - 0.59% VDD, 0.62% VSS
   * - gatesim, all runs on both netlists
     - pass
     - pass, 24 of 24

1,955 of the 1,991 m1.2 markers and 169 of the 202 m2.2 markers lie in the corridor, where the router left most of
its markers. The 196 m4.1 markers lie along the side edges of the rotated head-cache macros. The 48 via3.1_b and 24
via3.2 markers lie at y = 185 to 188 um, at the lower ends of six met4 straps beside the south macros (x = 18, 46,
570, 598, 1,122 and 1,150 um), so they come from the power grid rather than the router, and so do 6 of the 12 m3.2
markers, at the same straps by the macros' tops. R53 traces them to the SRAM supply joins and removes them from the
flow. The worst setup path is the one R51 showed before repair, through a 0.35 pF net of the pop row's select
that detours around the corridor's overflow. By clock group at ss in func, setup is -10.97 ns on mclk, -3.16 ns on
lclk (``pp_enq_valid`` to the clock gate of enqueue FIFO row 7), +0.48 ns on xclk and -1.92 ns on the crossings'
maximum delays (enqueue FIFO row data to ``invalid_command``).

The project's own scripts
-------------------------

On the final database, through make in the run's checkout:

.. code-block:: text

   SCAN SIM PASSED: 14 chains, 18374 flops
   scan-sim-bad: fails on chain 4 as it must
   RESET SIM PASSED: 23 control outputs known in every cycle
   reset-sim-bad: fails on pp_core_ready as it must
   TOPLEVEL TRIAL PASSED (func, slow)
   TOPLEVEL TRIAL PASSED (shift, slow)
   TOPLEVEL TRIAL PASSED (func, fast)
   TOPLEVEL TRIAL PASSED (shift, fast)

Each of the three broken copies of the hand-off folder failed the top-level trial on what was broken. The clock
script on the extracted routed block:

.. code-block:: text

   clock   sinks        min        max       skew       mean         target
   mclk    15258      3.950      4.773      0.824      4.451         <= 3.5
   lclk     2070      3.282      3.784      0.502      3.469         <= 3.5
   xclk     1060      2.920      3.783      0.862      3.306   3.00 +- 0.25
   CLOCK CHECK FAILED: 5 misses at slow

At ff every clock is within its targets (mclk 1.525 to 2.006 ns, lclk 1.203 to 1.770 ns, xclk 1.196 to 1.563 ns).
After the tree (R51) the slow figures were mclk 3.742 to 4.239 ns, lclk 3.118 to 3.547 ns and xclk 2.745 to
3.033 ns, so routing added 0.24 to 0.75 ns to the latest sinks and 0.33 ns to mclk's skew. ``make clock-metrics`` stops after the slow corner fails, so the fast corner was run by hand with
``CORNER=fast``.

Cause and what follows
----------------------

Every open check but the hot-eight dequeue rate (goals) and the 78 DRC markers of the grid (R53) comes from the
routing. The router's 6,374 markers are the DRC, LVS-short and routing items,
the nets detoured around the global-route overflow give the setup, slew and capacitance misses, and the routed
clock nets give the insertion and port-skew misses. An ECO round cannot repair them on this block, since any
round reroutes thousands of nets through the same congestion. The routing miss has been attempted by more than
three different means since R23 (run table), so the block is handed on from this routed database, not signed off.
