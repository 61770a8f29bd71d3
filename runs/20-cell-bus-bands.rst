R20 cell bus shared over the three horizontal channels, through global route
============================================================================

Review row D10 leaves the corridor's horizontal tracks as the limit of routing: the 529 cell bus signals and the
core logic share them, and the strips north and south of the macro rows are the only other channels that cross the
die from west to east. This run moves part of the bus into those strips. The low 96 data bits run through the south
strip (pins from 25 to 154 um), the high 96 through the north strip (pins from 2,250 to 2,314 um, on adjacent met3
tracks, as the strip leaves 64 um between the macro tops and its margin), and the other 337 bits, valid, xclk and
xrst_n over the corridor's full height at a 2.72 um pitch. The stage registers follow their pins' rows in the two
columns at one third and two thirds of the width, as before. Only `flow/pins.tcl` and one setting differ from run
R19.

Both runs synthesized the same RTL (commit 29115ad), R20 at 4 threads and R19 at 8.

.. list-table::
   :header-rows: 1

   * - At ss
     - R19, bus in the corridor
     - R20, bus in three bands
   * - placed mclk WNS / TNS
     - -0.595 / -41.5 ns
     - -1.763 / -123.4 ns
   * - mclk latency after the tree (mean)
     - 3.524 to 4.016 ns (3.750)
     - 3.617 to 4.115 ns (3.893)
   * - xclk latency after the tree (mean)
     - 2.936 to 3.150 ns (3.076)
     - 2.986 to 3.293 ns (3.126)
   * - setup after the tree, worst / total
     - -1.666 / -281 ns
     - -2.181 / -418 ns
   * - hold buffers
     - 1,402
     - 1,889
   * - global route overflow, met1 / met2 / met3 / met4
     - 11,076: 4,806 / 2,176 / 2,962 / 1,132
     - 7,401: 4,047 / 1,050 / 1,774 / 530
   * - setup with global-route parasitics, worst / total
     - -13.07 / -5,630 ns
     - -6.34 / -6,100 ns
   * - hold with global-route parasitics
     - -0.86 ns
     - -0.55 ns
   * - nets over the antenna ratio at global route
     - 2,160
     - 2,283

.. code-block:: text

   pins: left     96 on met3, pitch 1.36 um, from 25.4 to 154.0 um
   pins: left    339 on met3, pitch 2.72 um, from 602.0 to 1520.8 um
   pins: left     96 on met3, pitch 0.68 um, from 2249.5 to 2313.7 um
   [INFO GRT-0096] Final congestion report:
   Total          2923618       1389300           47.52%            10 /  8 / 7401

The bands take a third off the overflow, on every layer, which is as much as the best placement setting of run R16
gave, and without its cost in placed slack. What is left lies where it lay in R19: the logic at the corridor's
centre and west, and the channels between the north macros (overflow summed over layers, full red at 5 tracks a
tile):

.. image:: 20-global-route-congestion.png

The placed mclk slack moved by 1.2 ns to -1.76 ns, outside the -0.60 ns bound that CI holds at placement, on paths
that do not touch the bus (the worst runs from the pop write enable to the group copies of the row values; R19's
worst runs from the prefetcher's return drop flag to the QDR tag FIFO). Its worst path holds 22 buf_1
rebuffers in series (4.6 ns), the artifact that run R21 found and removes, so run R22 repeats these bands with
that removal. Not done: detailed routing,
which does not converge with thousands of tracks of overflow (R17), a wider north strip for the high band, and a
second placement of the bands to separate the slack from the placement's noise.
