R30 and R31 the cloned-gate tree, and the north channels closed to other logic
===============================================================================

R29 left 7,325 tracks of global-route overflow, two fifths of it across the head-cache macro ``g_bank[1].u_high``
and most of the rest in the corridor. These two runs test the two changes that could be justified from it.

R30 builds the clock tree of commit 6afb69a on R29's placement and routes it at 8 threads. The tree clones every
mclk gate that drives more than 16 registers into one gate per local group, on the same enable and test enable,
gives mclk's two upper levels four branches in place of eight, pads each unit to its latest register, and has no
wide rule. It has 1,748 mclk clock cells and 662 gate clones against R29's 4,089 clock cells. R31 adds partial
placement blockages of 15% over the three channels between the head-cache macros (``create_blockage -max_density
15`` in ``flow/macros.tcl`` over each channel's full height, not kept), so that only the macros' own drivers and
read registers sit there, and places at 4 threads.

.. list-table::
   :header-rows: 1

   * - At ss
     - R29 (commit f2d65a5)
     - R30 (commit 6afb69a)
   * - mclk latency after the tree (skew)
     - 3.775 to 4.275 ns (0.499)
     - 3.392 to 3.891 ns (0.499)
   * - lclk / xclk latency after the tree
     - 2.444 to 2.876 / 2.842 to 3.110 ns
     - 2.444 to 2.876 / 2.842 to 3.111 ns
   * - tclk mean arrival, mclk / xclk / lclk
     - 5.181 / 5.034 / 5.079 ns
     - 4.914 / 4.859 / 4.866 ns
   * - hold repair after the tree
     - 570 buffers, +0.050 ns
     - 446 buffers, +0.050 ns
   * - setup after the tree, WNS / TNS
     - -1.802 / -262 ns
     - -1.216 / -338 ns
   * - global route overflow, met1 / met2 / met3 / met4
     - 7,325: 3,718 / 806 / 2,145 / 656
     - 8,156: 4,603 / 856 / 2,163 / 534
   * - of which over ``g_bank[1].u_high`` / corridor / north strip (report tiles)
     - 2,673 / 2,891 / 633
     - 3,526 / 2,914 / 552
   * - setup / hold with global-route parasitics
     - -10.67 / -7,160 ns; -0.43 ns
     - -11.41 / -5,170 ns; -0.50 ns

R30's tree gains 0.38 ns on mclk's latest register, which stays 0.39 ns over 3.5 ns, and its gate clones' enables
add 76 ns of setup TNS after the tree. The corridor's overflow is the same with either tree, so the tree's cells are
not its cause. More nets cross the macro: the report's sources over ``g_bank[1].u_high`` are again met1 routes
between the cells in the two channels beside it, and which of them cross changes with what else occupies the north
strip.

.. image:: 30-global-route-congestion.png

R31 did not reach global route. Global placement took the blockages as 272,626 um2 of fixed area, and the detailed
placer then could not find sites for 254 cells, most of them the north strip's lclk logic
(``u_config.event_discarded_returns``, ``discarded_returns_count``, long-wire buffers):

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       2367444.317 um^2
   [INFO DPL-0034] Detailed placement failed on the following 254 instances:
   [ERROR DPL-0036] Detailed placement failed.

So the cells in the channels (4,042 and 2,972 beside ``g_bank[1].u_high`` in R29) are there because the north strip
is full, not because the placer prefers the channels. The strip's lclk sides of the crossing FIFOs, the
configuration decoder's lclk counters and the buffers of the long nets through it need more area than its 140 um
give them, while a taller strip lowered the corridor's share too much (R24).

Not done: detailed routing, since both global routes leave several thousand tracks; repair on global-route
parasitics, left out by the stage's overflow bound. R30's setup after the tree is from the flow's log at ss with
placement parasitics; its clock figures are from the tree stage's own report.
