R10 first full pass: clock trees, routing, GDS and the full sign-off run
========================================================================

The R08 netlist (commit 67283bd) taken through the whole flow in ``build/flow`` at commit f308a25's flow:
``make place`` and ``make global-route`` at 4 threads, then ``ROUTE_END_ITERATION=1 make route`` at 12 threads,
``make gds views`` and ``signoff run signoff/timpani_qlm.toml --record``. Placement repeated R08 to the last
digit (mclk -2.108 ns, TNS -509.32 ns).

Clock and reset trees
---------------------

The clock-tree stage took 616 s. Latencies are at ss_100C_1v60 with placement parasitics.

.. code-block:: text

   reset tree: mclk_reset_n            5309 registers,  341 buffers
   clock tree: mclk   12871 registers,  1946 buffers, 14 beside the root gate
   clock tree: lclk    1923 registers,   421 buffers, 0 beside the root gate
   clock tree: xclk    1060 registers,   114 buffers, 0 beside the root gate
   mclk: 12857 registers, latency at slow 4.631 to 6.545 ns, mean 5.288 ns
   lclk: 1923 registers, latency at slow 3.329 to 4.214 ns, mean 3.763 ns
   xclk: 1060 registers, latency at slow 2.900 to 3.310 ns, mean 3.257 ns
   [INFO RSZ-0046] Found 2226 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3779 hold buffers.
   worst slack max -3.556
   worst slack min 0.050

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            838263        484344           57.78%            12 /  1 / 35734
   met2            846830        521733           61.61%             2 / 10 / 23119
   met3            669887        365969           54.63%             7 /  2 / 17953
   met4            459780        189332           41.18%             1 /  7 / 7886
   Total          2814760       1561378           55.47%            22 / 20 / 84692
   [INFO GRT-0303] Global routing runtime = 00:30:59
   worst slack max -11.514
   worst slack min -0.924

Pin access took 15 minutes and global routing 31. The overflow is 32% below R07's (124,479), which matches the
short probes of R09, and the hot spot is where R07 and R09 put it, over the bookkeeping rows left of the core's
centre (`10-global-route-congestion.png <10-global-route-congestion.png>`_). Setup slack with global-route
parasitics (-11.5 ns) is set by the detours through that region.

Detailed route
--------------

With 84,692 tracks of global-route overflow left, the router was capped for this pass
(``ROUTE_END_ITERATION=1``, which runs iterations 0 and 1). Iteration 0 took 65 minutes at 12 threads and 7.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 917651.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0   1289      0     41      0    880      0     54      0
   Metal Spacing        0      0  51459      0  29823      0  13507      0   2735
   Min Hole             0      0    107      0      3      0      0      0      0
   NS Metal             0      0     39      0      0      0      0      0    157
   Recheck            100      0   6942      0   4790      0   3679      0   1612
   Short                0     13 419071   2345 244467   1052 100552   1473  31461
   Total wire length = 11169027 um.

Nine tenths of the markers are shorts, most of them on met1 and met2 in the hot spot, where the demand that
global routing could not place is now drawn over other nets. Iteration 1 raised the count (1,092,249 at 90% of
its work), as a router does when rip-up and reroute has no free tracks to move into, which is why further
iterations were not worth their hour each.
