R18 clock tree rework on the present RTL, through global route
==============================================================

R15 and R17 left mclk 1.1 to 1.8 ns over its 3.5 ns insertion bound at ss and 0.05 ns over its 0.6 ns skew bound.
The paths of R15's tree showed four causes: the trunk ran north from the root gate and the root then drove back
south-east (0.9 ns in two stages); the top tree's nodes sat midway between their children, so a path zigzagged over
about 6.2 mm of wire in seven levels; one buffer under each of the sixteen return FIFO row gates drove 23 leaves
over 1.1 mm (0.77 ns, 0.76 ns of slew), and those rows set the padding target; and the mclk test mux carried the
38 fF inverter of the side tree beside the root gate.

The rework (commits d1f23ce to 9ffcba3) puts the root inverter at the root gate, where it drives the top tree's
first cut, with the depth chosen for an even inverter count; moves every tree buffer to the median of its driver
and loads; gives scattered gates wider leaves and crowded nodes inverters of their own; hangs the side tree on a
clkbuf_4 so that the mux carries about 8 fF; legalizes the tree before it is timed and after every padding round,
since legalizing only at the end had moved clock cells by up to 216 um and raised the latest mclk register from
4.03 to 4.22 ns; trims a unit padded past its target; and pads a leaf whose earliest register would leave its
clock within 0.1 ns of the skew bound.

Both trees were built on the same database: the CI placement of commit c9a02b3 (the error-table fix and ten setup
repair passes; mclk -0.346 ns), at 3 threads for the new tree and 3 for the old, and each was taken through global
route at 4 threads.

.. list-table::
   :header-rows: 1

   * - After the tree, ss, placement parasitics
     - New tree (commit 9ffcba3)
     - Old tree (commit c58a335)
   * - mclk latency, min to max (skew); ff skew
     - 3.640 to 4.139 ns (0.499), mean 3.816; 0.230 at ff
     - 4.322 to 4.884 ns (0.562), mean 4.615
   * - lclk
     - 2.297 to 2.627 ns (0.329)
     - 3.021 to 3.472 ns (0.451)
   * - xclk, mean
     - 2.906 to 3.147 ns (0.241), mean 3.075
     - 2.873 to 3.186 ns (0.313), mean 3.095
   * - mclk tree buffers, levels of the top tree
     - 1,847, six levels
     - 2,118, seven levels
   * - hold buffers
     - 1,204
     - 1,169
   * - setup after the tree, worst / total
     - -1.125 / -170 ns
     - -1.454 / -242 ns
   * - global route overflow
     - 7,892 tracks (met1 3,086, met2 1,349, met3 2,531, met4 926)
     - 8,113 tracks (met1 3,335, met2 1,372, met3 2,532, met4 874)
   * - setup / hold with global-route parasitics
     - -6.42 / -4,539 ns; hold -0.27 ns
     - -6.28 / -7,196 ns; hold -0.37 ns

.. code-block:: text

   mclk: leaf round 0, registers 3.563 to 4.139 ns at slow, 54 of 2501 leaves padded
   mclk: 13943 registers, latency at slow 3.640 to 4.139 ns, mean 3.816 ns, at fast 1.398 to 1.628 ns
   lclk: 1923 registers, latency at slow 2.297 to 2.627 ns, mean 2.537 ns, at fast 0.906 to 1.030 ns
   xclk: 1060 registers, latency at slow 2.906 to 3.147 ns, mean 3.075 ns, at fast 1.138 to 1.236 ns
   [INFO RSZ-0032] Inserted 1204 hold buffers.

Both trees leave about 7,900 to 8,100 tracks of global-route overflow on this placement, against 10,019 on the
frozen RTL's (R17), so the lower overflow comes with the placement of the present RTL and not with the tree. With
global-route parasitics the new tree's setup total is -4,539 ns against -7,196 ns with the old one.

The new tree's global-route overflow, summed over layers, drawn full red at 5 tracks a tile (``scripts/heatmap_png.py``
on the congestion report):

.. image:: 18-global-route-congestion.png

Every clock now meets its skew bound at ss and ff before routing, and xclk its 3.0 ns target. mclk's latest
register is still 0.64 ns over the 3.5 ns insertion bound: the test mux and the root gate take 0.79 ns, and each
of the eleven stages to a register 0.2 to 0.5 ns, mostly in wire. The backlog gates that drive eight registers of a
bookkeeping row directly are the latest, and 280 clock pins, most of them under those gates, are above 150 ps at tt
with placement parasitics (the worst 173 ps, 272 before the leaf padding). A buffer stage under those gates mended
the slew on R15's placement but overloaded the upper tree, so it was left out.
The setup total after the tree is worse than before the leaf padding (-154 ns), which was not traced. Not checked:
the new tree on another placement than this one, and any routed figure, since routing still detours around the
corridor (R17 took mclk's mean from 4.93 ns after the tree to 7.03 ns after routing).
