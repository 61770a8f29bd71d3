R29 main's RTL with the reworked tree, through global route
===========================================================

This run takes main's RTL and flow (commit 5621b51) through global route at 8 threads, with the clock tree of run
R27, to give the detailed router a starting database. Placement repeats the CI rehearsal of commit 926eb25 to the
picosecond (mclk -0.565 ns, TNS -26.672 ns, 86,627 cells).

The wide rule and the global router
-----------------------------------

The first global route kept the wide rule on the 249 clock nets whose pins span 300 um or more (commit a553f2c),
against R28's 1,993. After its first round of 15 overflow passes, 35 minutes, the router dropped the rule on 19
nets and started the passes again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: lclk_tree_top_net
   [INFO GRT-0102] Start extra iteration 1/15

The router repeats its rounds while any overflow is left on a net with the rule, and the fixed outline has always
left some, so the run was stopped and the rule taken out of the tree (commit f2d65a5). The second global route,
without it, ended in 2,517 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - At ss
     - R23 (commit a41f25c, R23's tree)
     - R29 (commit f2d65a5, R27's tree)
   * - placed mclk WNS / TNS
     - -0.501 / -20 ns
     - -0.565 / -26.7 ns
   * - mclk latency after the tree
     - 3.601 to 4.099 ns
     - 3.775 to 4.275 ns
   * - lclk / xclk latency after the tree
     - 2.263 to 2.654 / 3.103 to 3.347 ns
     - 2.444 to 2.876 / 2.842 to 3.110 ns
   * - hold repair after the tree
     - 2 buffers, -1.070 ns left
     - 570 buffers, +0.050 ns
   * - setup after the tree, WNS / TNS
     - -1.157 / -120 ns
     - -1.802 / -262 ns
   * - global route overflow, met1 / met2 / met3 / met4
     - 2,360: 915 / 287 / 895 / 263
     - 7,325: 3,718 / 806 / 2,145 / 656
   * - setup / hold with global-route parasitics
     - -7.73 / -3,797 ns; -2.41 ns
     - -10.67 / -7,160 ns; -0.43 ns

With 5,982 overflowed tiles in the congestion report, over the 3,000 of ``repair_overflow_max``, the global-route
stage left out its repair, as it must.

Where the overflow lies
-----------------------

Summed by region from the congestion report (``scripts/congestion_regions.py`` with the macro boxes of this
placement; the report's tiles add to 6,912 of the router's 7,325):

.. code-block:: text

   region                   overflow no capacity horizontal
   head_cache_1_high            2673        2652       2468
   corridor_x600-1200           1721           0       1365
   corridor_x1200-1800          1168           0        956
   north_strip                   633           5        626
   qdr_gap                       436           0        151
   head_cache_0_low              132         129         81

Two fifths of the overflow lies on tiles of no capacity across the head-cache macro ``g_bank[1].u_high``
(x = 1,282 to 1,699 um). Its global routes were read from the database: 51 nets cross the macro on met1, between
cells that placement put in the channel west of it (4,042 cells, 432 of them long-wire buffers) and cells in the
channel east of it (2,972, 382). They are the north strip's lclk logic and the buffers of long nets, which the placer
spread down both channels, for example ``core_ready_lclk`` at (1,233, 1,823) um feeding logic at (1,713, 1,872) um,
and ``u_enqueue_fifo.u_read_response.u_request_sync.stage[1]`` at (1,730, 2,002) um driven from (1,270, 2,003) um.
Around the macro, through the north strip or the corridor, each would take 1.4 mm or more, so the global router
crosses it instead; the detailed router cannot. R23 had 322 tracks on that macro and 13 such nets.

The corridor's share rose from about 1,130 tracks in R23 to 2,889. R29 differs from R23 in R27's tree, whose mclk
side has 4,089 clock cells (inverters from the registers up, gate drivers and leaves), in 570 hold buffers against
2, and in the flush-handshake RTL of commit 3d5d15e. The run does not separate these.

.. image:: 29-global-route-congestion.png

The worst nets of the setup paths at global route (``reports/global_route_worst_nets.rpt``) are the same kind as
R23's: long buffered nets whose routes run three to five times their estimate.

.. code-block:: text

   net        driver   fanout  hpwl_um  est_fF  route_fF  ratio   slack
   _016005_   buf_8         7     1415   244.9    1188.7   4.85  -4.939
   net253     buf_16        6     1265   258.3    1197.6   4.64  -4.756
   net339     buf_16        6     1284   259.6    1182.0   4.55  -5.362
   net7237    buf_8         4      911   160.8     885.0   5.50  -4.286

Not done: detailed routing, since the overflow is three times R23's and setup with global-route parasitics is
-10.67 ns; repair on global-route parasitics, left out by the stage's overflow bound.
