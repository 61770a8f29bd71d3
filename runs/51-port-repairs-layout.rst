R51 The batch of port repairs through the flow, to a capped detailed route
==========================================================================

R51 ran ``make global-route NUM_CORES=8`` and then ``make route NUM_CORES=12 ROUTE_END_ITERATION=10`` on a
checkout of commit 36036b3, which holds the RTL of review rows P1 to P6 and R48's floorplan. Later commits change
RTL comments, the testbench and documents only, so commit 5c86972's CI rehearsal placed the same netlist and gave the
same placed figures. A first start on commit 985f390 was stopped after placement: its worst path ran from the grant
FIFO's read pointer through the compare of the walk room with the free rows into the free manager's grant
(-3.474 ns), and commit 36036b3 selects a registered room instead.

.. code-block:: text

   func   mclk          WNS   -1.313 ns  TNS    -97.752 ns     274 of  32297 endpoints failing
   func   lclk          WNS    0.085 ns  TNS      0.000 ns       0 of   4248 endpoints failing
   func   xclk          WNS    2.044 ns  TNS      0.000 ns       0 of   2655 endpoints failing
   mclk: 15244 registers, latency at slow 3.742 to 4.239 ns, mean 4.005 ns, at fast 1.470 to 1.744 ns
   lclk: 2070 registers, latency at slow 3.118 to 3.547 ns, mean 3.395 ns, at fast 1.202 to 1.506 ns
   xclk: 1060 registers, latency at slow 2.745 to 3.033 ns, mean 2.888 ns, at fast 1.084 to 1.208 ns
   Total          2950716       1546728           52.42%            11 /  7 / 933
   global route: before repair
   worst slack max -7.795
   worst slack min -0.339
   global route: 570 overflowed tiles in the report, over 300, repair left out

Placement
---------

The placed worst path runs from a fetch return (``u_prefetch.ret_drop``) through the dequeue window's release of a
waiting entry, its pick and the queue select registered for DR (``pop_read_select``), 12.6 ns against 11.3 ns. The
window's pick now also needs the entry's ordering flag, a registered term. Before the batch the same flow placed
main's netlist at -0.894 ns with the enqueue engine's command path worst (R50). The batch adds 2,214 cells (98,271).

Global route
------------

.. image:: 51-global-route-congestion.png

The congestion report holds 679 tracks in 522 tiles: 240 along the south macros' top pin edges (278 of all the
report's tracks are in tiles with no capacity), and 296 in the north strip above the channel between the high and
low macros of head-cache bank 1, where the lclk FIFO rows meet the capture data. With more than 300 tiles the stage
leaves out its repair on global-route parasitics, and the worst nets there detour 5 to 11 times their placed estimate
(``global_route_worst_nets.rpt``), which gives -7.8 ns and TNS -2,160 ns on global-route parasitics.

Detailed route
--------------

.. image:: 51-routed-met3-met4.png

The picture shows met3 (green) and met4 (orange) of the routed block over the whole die, drawn from its DEF with
``scripts/edge_png.py`` (the two 1-kbyte state macros are drawn black, since only the 2-kbyte macro's LEF was loaded).

The router ran iterations 0 to 10 at 12 threads (9,509 s for the stage) and wrote the routed database
(``build/flow/route/timpani_qlm.odb``, not committed). Markers after each iteration:

.. code-block:: text

   235343 182818 175821 82609 44189 28342 21871 17221 13458 10990 6374
   route: 6374 violations after detailed routing
   [INFO ANT-0002] Found 2327 net violations.

With more than 1,000 markers the stage left out the diode repair. The markers after iteration 10, grouped by place
(y = 608 to 1,546 um is the corridor, the side edges are within 6 um of a north macro's left or right edge):

.. list-table::
   :header-rows: 1

   * - Place, layer or type
     - Markers
   * - corridor, most of them between x = 800 and 1,600 um
     - 5,553
   * - north strip
     - 275
   * - side edges of the four rotated head-cache macros
     - 253
   * - south macro row and QDR gap
     - 227
   * - north row channels / south strip
     - 53 / 13
   * - met1 / met2 / met3 / met4 / mcon
     - 5,298 / 780 / 61 / 210 / 25
   * - short / metal spacing / other
     - 3,228 / 3,021 / 125

R49 stood at 1,359 markers after iteration 12 of R45's database, 818 of them in the corridor and 346 at the
head-cache edges. R51 is two iterations shorter and its count was still falling by about a third an iteration, so the
two runs' totals are not comparable. The head-cache edges, which R48's rule for the north row addresses, show 253
markers after iteration 10 against R48's probe estimate of 11 to 15 a write-port edge, so the rule has not removed
them on the full design.

Routed timing, with parasitics extracted by ``flow/extract.tcl`` in a session of its own and read one corner at a
time (a probe script outside the repository, the flow's corners and constraints, propagated clocks), before any
repair on the routed block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - slow, ss_100C_1v60
     - -9.546 / -4,635
     - -0.420
   * - fast, ff_n40C_1v95
     - +2.993 / 0
     - -0.531

The worst setup path at ss ends at the pop row's registered read (``u_book.popped_data``) with 25.1 ns of arrival
against 15.6 ns required. Most of it is one net of 0.353 pF (9.9 ns slew) from an ``a221oi_2`` in the pop row's
select, a route that detours around the corridor's overflow. The worst lclk path runs from ``pp_enq_valid`` to the
clock gate of enqueue FIFO row 7 (-2.71 ns), through a ``nor2b_4`` driving 0.479 pF. At ss 13,065 pins are over the
1.5 ns slew limit (median 1.64 ns) and 833 drivers over their capacitance limit. The worst hold figures are on the
cell bus's first stage (-0.42 ns at ss) and the enqueue engine's E1 command register (-0.53 ns at ff).

A first reading of the same parasitics gave hold -5.84 ns at ss and -2.52 ns at ff, with the port registers 3.2 to
3.7 ns short. The probe had read the constraints before it marked the clock tree as built, so every port budget
referred to an ideal clock. The figures above are from a second reading with the tree marked as built, as the
flow's stages and sign-off do.

What was not run
----------------

The ECO round, GDS, the hand-off views, the top-level trial, `signoff run` on the routed block, DRC, LVS, IR drop
and the scan and reset simulations on the routed netlist were not run on R51, so none of their figures exists for
this RTL.
