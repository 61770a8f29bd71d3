R52 The batch of port repairs from R51's routed database to GDS, hand-off views and sign-off
==========================================================================================

R52 took R51's routed database (the RTL and floorplan of commit 36036b3, detailed routing capped at iteration 10,
6,374 markers) through the ECO stage, GDS, the hand-off views, the project's own scripts and a whole
`signoff run --record`. The ECO stage is that of commit e0f3de9, and the sign-off configuration that of commit
8918b88. The sign-off run read the RTL and testbench of this branch, whose RTL differs from 36036b3 in one
comment.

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

SIGNOFF_RESULT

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
3.033 ns, so routing added about 0.2 to 0.5 ns to the latest sinks and 0.33 ns to mclk's skew. The xclk sinks
that moved late are the cell bus's first stage in group 1, whose clock wire runs through the corridor's
congestion. ``make clock-metrics`` stops after the slow corner fails, so the fast corner was run by hand with
``CORNER=fast``.

Cause and what follows
----------------------

Every open check comes from the routing. The router's 6,374 markers are the DRC, LVS-short and routing items,
the nets detoured around the global-route overflow give the setup, slew and capacitance misses, and the routed
clock nets give the insertion and port-skew misses. An ECO round cannot repair them on this block, since any
round reroutes thousands of nets through the same congestion. The routing miss has been attempted by more than
three different means since R23 (run table), so the block is handed on from this routed database, not signed off.
