R50 Global route with R48's north row and the row-end taps
==========================================================

R50 ran ``make global-route NUM_CORES=8`` on a fresh checkout of commit 6470bd4, the first full run of the
floorplan that places the north row with R48's pin-access rule and adds a tap at every row end beyond the tap
distance. The placement is the CI rehearsal's (placed mclk -0.894 ns, TNS -12.7 ns, lclk -0.156 ns, xclk +2.098 ns,
96,057 cells). The clock tree and the global route then ran as in R45.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2953879       1606214           54.38%             6 /  7 / 1086
   global route: 701 overflowed tiles in the report, over 300, repair left out
   global_route: done in 888.1 s

R45 left 423 tracks in 143 tiles after the repair on global-route parasitics. R50 leaves 1,086 tracks, and with 701
overflowed tiles the stage leaves that repair out, as its bound of 300 tiles says. The congestion report holds 806
of the tracks, grouped here by 200 um squares:

.. list-table::
   :header-rows: 1

   * - Place
     - Overflow (tracks)
   * - tiles with no capacity along the top edges of the tail-state and head-state macros (y = 400 to 600 um)
     - 348
   * - other tiles at those edges and the die's west edge beside them
     - about 230
   * - north strip, above the head-cache macros' channels
     - about 145
   * - corridor and elsewhere
     - about 80

.. image:: 50-global-route-congestion.png

The map is drawn from the congestion report with ``scripts/heatmap_png.py`` (full red at 3 tracks a tile, the seven
macros in grey). The overflow lies where R45's did, along the south macros' top pin edges and in the north strip, but
in more tiles. The north row's new positions change nothing in the south, so the difference comes from the placement
of this netlist with the row-end taps, which moved about 1,100 cells by legalization. The run was not routed: the
RTL batch that followed it changes the netlist, and the next run (R51) takes that batch through the same flow.
