R07 clock tree and global route of the restructured RTL
=======================================================

``make views`` at 8 threads on the R06 placement (commit e2ce1ec, flow of commit e343211), with the clock
trees built by the flow: the clock muxes and the mclk root gate fixed beside their ports, registers and
clock gates grouped into leaves and branches by location, a buffered trunk from each root, and a buffered
tclk trunk to each clock mux.

Clock and reset trees
---------------------

The clock-tree stage took 507 s. Latencies are at ss_100C_1v60 with placement parasitics.

.. code-block:: text

   reset tree: mclk_reset_n            5268 registers,  341 buffers
   clock tree: mclk   11769 registers,  1850 buffers, 14 beside the root gate
   clock tree: lclk    1923 registers,   418 buffers, 0 beside the root gate
   clock tree: xclk    1060 registers,   114 buffers, 0 beside the root gate
   mclk: 11755 registers, latency at slow 4.769 to 6.475 ns, mean 5.315 ns
   lclk: 1923 registers, latency at slow 3.529 to 4.391 ns, mean 3.894 ns
   xclk: 1060 registers, latency at slow 2.900 to 3.297 ns, mean 3.248 ns
   [INFO RSZ-0046] Found 2137 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4470 hold buffers.
   worst slack max -3.542
   worst slack min 0.050

.. list-table:: Latency at ss_100C_1v60 (ns), min / max / mean
   :header-rows: 1

   * - Clock
     - R05 (tree builder)
     - R07 (flow-built trees)
     - Target
   * - mclk
     - 6.17 / 7.62 / 6.99
     - 4.77 / 6.48 / 5.32
     - at most 3.5, skew 0.6
   * - lclk
     - 3.66 / 4.22 / 4.01
     - 3.53 / 4.39 / 3.89
     - at most 3.5, skew 0.6
   * - xclk
     - 3.68 / 3.94 / 3.81
     - 2.90 / 3.30 / 3.25
     - 3.0 within 0.25, skew 0.5

The tree builder had moved every clock mux and the root gate to the middle of what it drives, which left
the mclk port driving 1.3 mm of wire; fixed roots and trees built by the flow took 1.7 ns off mclk's mean
and 0.6 ns off xclk's. xclk's mean now meets its target, but its spread of 0.40 ns is near the 0.5 ns
limit, and mclk and lclk still miss both insertion and skew. The farthest mclk registers are about 4 mm of
wire from the south port, and the trunk's top levels take 0.7 to 1 ns each; a port at the middle of the
south edge and a trimming pass that delays early leaves are the next steps. When these trees were first built, on the
R04 placement, recovery and removal met in func at both corners, and in shift the two stages of the mclk
reset synchronizer missed removal (-2.29 ns at ss, -0.69 ns at ff): their branch beside the root gate is
delayed to the domain's mean through a long trunk segment, and ``mrst_n`` reaches them through 1.25 ns of
port slew. Recovery and removal were not measured on this run.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            830299        515323           62.06%            14 /  3 / 52409
   met2            839063        531390           63.33%             2 / 13 / 37896
   met3            660114        364503           55.22%             8 /  1 / 23120
   met4            455684        191544           42.03%             1 /  6 / 11054
   Total          2785160       1602760           57.55%            25 / 23 / 124479
   worst slack max -12.616
   worst slack min -1.173
   [INFO GRT-0015] Inserted 12608 diodes.
   [INFO GRT-0009] rerouting 13846 nets.

Pin access took 6 min and global routing 30 min. The one antenna-repair pass then inserted 12,608 diodes
and rerouted 13,846 nets through the overflowed region; that reroute had not ended after 35 minutes and the
run was stopped there, so this attempt wrote no global-route database. Global route now leaves antenna
repair to the routed design while overflow remains. Run again so (``make global-route``, 40 min in all, the
clock-tree stage rebuilt identically), global route gave the same overflow and wrote its database, with
2,467 nets and 3,641 pins over the antenna rules for the routed design to repair:

.. code-block:: text

   global route: 20000 overflowed tiles in the report, antenna repair left to the routed design
   [INFO ANT-0002] Found 2467 net violations.
   [INFO ANT-0001] Found 3641 pin violations.

The congestion map (`07-global-route-congestion.png <07-global-route-congestion.png>`_, overflow of the
report's first 20,000 tiles summed over the layers of each tile, full red at 20 tracks; north is up) shows
the hot spot left of the die's centre between the two SRAM rows, where the bookkeeping rows are placed. The overflow fell from 362,570 (R05) to 124,479 and the
total wire from 15.7 to 11.4 m, but the hot spot stands where it was: the 200 um tiles with the most
overflow are the four around (800 to 1200, 800 to 1200) um, and the named nets in the overflowed tiles are
still mostly the bookkeeping rows (24,331 entries of ``u_core.u_book``, against 34,848 in R05). With that
overflow, the router cannot clear the block, so it stops after four iterations (``route_end_iteration``)
and reroutes for antenna diodes only under 1,000 violations.

Setup slack with global-route parasitics (-12.6 ns, both corners loaded) is dominated by detours through
the hot spot; hold slack (-1.17 ns) is on paths that the detours lengthen on the early side of a crossing.
