R13 make signoff from a clean clone, stopped in detailed routing
================================================================

``make signoff`` ran from a fresh clone of commit 06df90c (the per-group row writes of R12, the scan chain-end rule,
the router allowed 20 iterations), with ``build/`` linked to an empty folder, at 8 threads. It started at 23:09:36 and
was stopped by hand at 00:54, after the router's first iteration, because the markers it left would have taken the
remaining iterations past the time the run had. No sign-off check ran, so the make target's own run time is not
recorded. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 23:15:12
     - 5 min 36 s
     - mclk -0.497 ns (TNS -23.3 ns), lclk +0.485, xclk +2.386, shift +15.33, 85,763 cells, utilization 50.7%
   * - clock and reset trees, hold repair
     - 23:24:39
     - 9 min 27 s
     - mclk latency 4.725 to 6.489 ns, lclk 3.334 to 4.324, xclk 2.917 to 3.329 (placement parasitics, ss);
       3,859 hold buffers; setup -2.305 ns, TNS -620 ns after the tree
   * - global route, 15 overflow iterations
     - 23:50:12
     - 25 min 33 s
     - 10,880 tracks of overflow (R10: 84,692); setup -8.00 ns, hold -0.605 ns with global-route parasitics
   * - detailed route, iteration 0
     - 00:53
     - 63 min
     - 413,068 markers (R10: 917,651 at 12 threads)

The placement at 8 threads repeated the 4-thread placement of R12's last step to the picosecond.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            867988        429115           49.44%             5 /  1 / 4910
   met2            878258        476929           54.30%             1 /  4 / 1435
   met3            695721        362111           52.05%             4 /  1 / 3517
   met4            476473        183292           38.47%             1 /  3 / 1018
   Total          2918440       1451447           49.73%            11 /  9 / 10880
   [INFO GRT-0303] Global routing runtime = 00:17:07

   [INFO DRT-0199]   Number of violations = 413068.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  40726      0  14342      0   6244      0    954
   Short                0     13 215838    419  74746     67  34325     99   7140
   [INFO DRT-0267] cpu time = 07:01:53, elapsed time = 00:55:53, memory = 7305.32 (MB), peak = 7503.94 (MB)

.. image:: 13-global-route-congestion.png

The overflow left (map as in R12, full red at 20 tracks) lies in the corridor left of the core's centre, where the
cell bus crosses the bookkeeping rows, and its horizontal part (met1 and met3, 8,427 of the 10,880 tracks) matches
the bus's share measured in R12. Half of the router's markers are met1 shorts. The global route's layer adjustments
(met1 0.2, met2 0.2) were chosen when met1 and met2 were 98% and 93% used (R03), and they leave the global route
counting on met1 tracks that the cells' pins take, so the router finds less room than the plan gave it.

Next: higher global-route adjustments on met1 and met2 now that the overflow is low enough to take them, judged at
global route. The make target is to be timed again once routing can end in the time a run has.
