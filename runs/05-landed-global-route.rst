R05 clock tree and global route of the landed RTL
=================================================

``make global-route`` at 8 threads on the R04 placement (RTL of commit c1a246b), with the layer adjustments
lowered to 0.2 on met1 and met2 and 0.1 above, as R03 proposed. The clock-tree stage took 522 s. Global
routing ran its 15 overflow iterations in 44 min (pin access 10 min, on a machine shared with three other
runs) and was stopped in the first antenna-repair iteration, so no global-route database was written.

Clock tree
----------

.. code-block:: text

   [INFO CTS-0011]  Clock net "mclk_gated" for macros has 1402 sinks.
   [INFO CTS-0036]  inserted 375 delay buffers
   xclk: insertion 3.813 ns at slow, 0 cells added at the root
   mclk: 11321 registers, latency at slow 6.165 to 7.615 ns, mean 6.985 ns
   lclk: 1922 registers, latency at slow 3.660 to 4.215 ns, mean 4.010 ns
   [INFO RSZ-0046] Found 2787 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4570 hold buffers.
   worst slack max -10.434
   worst slack min 0.050

The tree is the R02 tree on the landed netlist, with the same misses: mclk insertion 6.2 to 7.6 ns and a
spread of 1.45 ns against 3.5 and 0.6, lclk 3.7 to 4.2 ns, xclk 3.8 ns against 3.0.

Global route
------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            819253        605868           73.95%            23 /  3 / 155049
   met2            838885        626382           74.67%             2 / 26 / 125630
   met3            660114        369693           56.00%            13 /  2 / 53669
   met4            455517        202064           44.36%             2 / 11 / 28222
   Total          2773769       1804007           65.04%            40 / 42 / 362570
   worst slack max -26.115
   worst slack min -1.221
   [INFO GRT-0012] Found 5206 antenna violations.

Lower adjustments gave met1 and met2 about 55% more capacity than in R03, and the overflow fell from 483,570
to 362,570, still two orders of magnitude above what detailed routing clears. Of the 20,000 overflowed
tiles in the congestion report, the named nets in them are mostly the bookkeeping rows (34,848 entries of
``u_core.u_book``), then the enqueue FIFO storage by the north pins (11,244), the cell bus (7,000 with its
input pins) and the head cache (2,206); most entries are unnamed nets of the 256:1 row reads.

Diagnosis: as in R03, the demand is the bookkeeping rows' read trees, which no layer setting removes. The
fix is in the RTL (fewer and narrower row reads, registered selects), which is the next run. Detailed
routing was not started.
