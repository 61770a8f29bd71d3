R42 to R45 south strip kept free of logic, routability mode and the bus registers' lanes
========================================================================================

R41 left 1,895 tracks of global-route overflow. In its congestion report, 39% of the tile entries in the hot column
(x = 1,000 to 1,100 um, y = 600 to 1,300 um) belong to nets with pins on both sides of it, 21% to nets with every pin
inside it, and 4% to nets that reach the QDR gap. The column holds the landing registers of the rows' reads
(``take_read_data``, ``popped_data``, ``looked_up``, ``fetched_up``) at a cell density of 44 to 56%, so it is the
densest part of the corridor's logic rather than a crossing of one structure. Nets traced from the tiles inside the
head-state macro (279 tracks) run from cells in the QDR gap and the south strip to the corridor, straight through
the macro's north-east corner.

R42: probes on R41's floorplan
------------------------------

Each probe placed R41's floorplan with ``flow/place.tcl`` at 4 threads with one change, then ran the short global route
of the earlier records (3 overflow iterations, the flow's layer adjustments, the unbuffered clock nets left out). The
slack is the last figure of the placement repair, which times the flow's own SDC without scan, so it runs above the
report's mclk figure.

.. list-table::
   :header-rows: 1

   * - Probe
     - Placement area
     - Repair's last WNS (ns)
     - Short route overflow
     - Corridor / south strip and head-state macro, from the report's tiles
   * - R41's placement (density 0.45)
     - +0%
     - -0.034
     - 3,174
     - 2,130 / 897
   * - density 0.48
     - +0%
     - 0.000
     - 3,780
     - 3,250 / 417
   * - density 0.51
     - +0%
     - -0.647
     - 5,347
     - 4,771 / 375
   * - routability mode
     - +43.6%
     - -0.883
     - 14,528
     - 173 / 14,168
   * - routability mode, inflation at most 1.5
     - +45.0%
     - -1.307
     - 19,582
     - not split
   * - hard blockages over the south strip beside the QDR gap during global placement, with a gap at the first bus
       stage's column
     - +0%
     - -0.680
     - 2,353
     - 1,915 / 307
   * - the same blockages and routability mode
     - +34.8%
     - -0.461
     - 968
     - 186 / 436

With densities 0.40 and 0.42 on the same floorplan (17,226 and 11,471 tracks, R37 to R41's record), density alone has its best figure at 0.45: below
it the cells go south and their nets cross the macros, above it the corridor overflows. Routability mode clears the
corridor (173 tracks) but sends the inflated cells into the strip beneath the state SRAMs and the free-pointer cache,
where their nets cross the macros (14,168 tracks, 10,608 of them in tiles with no capacity). Blocking that strip during
global placement keeps them in the corridor, and the two together leave 968 tracks.

The blockages are taken out after global placement. Kept through repair, they left 200 repeaters of the south bus
band with no legal site within the legalizer's reach (``DPL-0036``). In the last probe, the gap left in the blockage
for the first bus stage took 80 of the prefetcher's hand-off registers, so the flow blocks the strip whole: the bus
registers are fixed before global placement and stay legal.

Global route of R41's clock-tree database with 50 overflow iterations in place of 15 ended at 2,098 tracks after 43
minutes at 6 threads, against 1,895, so the iteration limit stays.

R43: the flow with the blockages and routability mode
-----------------------------------------------------

Commit 410ea52 puts the blockages into ``flow/place.tcl``, found from the head-state and free-pointer cache macros, and
sets routability mode. Its global route leaves 393 tracks in 134 tiles, none over two tracks:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   met1            893315        494963           55.41%             1 /  0 / 41
   met2            886899        512793           57.82%             1 /  1 / 40
   met3            699381        407185           58.22%             3 /  1 / 237
   Total          2956957       1579402           53.41%             6 /  5 / 393

What is left is a line one tile wide down the second bus stage's column (x = 1,559 um, horizontal capacity 11 to 16
against about 20 beside it), the north strip at the north-east corner of the second head-cache macro (the enqueue
FIFO's rows, ``pp_enq_data`` and the FIFO's read pointer), and single tiles at the south macros' top edges where their
read data pins are reached.

Its placement reports mclk at -1.194 ns (TNS -15.0 ns) and lclk at +0.367 ns, and after the tree mclk's registers
see 3.637 to 4.136 ns at ss. With global-route parasitics and before repair, setup is -4.68 ns (TNS -1,713 ns) and
hold -0.52 ns. The repair on global-route parasitics, which the stage left out above 100 tiles, was allowed up to 300
(commit 33beef8) and run again from the tree's database. Its reroute after repair_design had not ended after 18
minutes: without a limit of its own, the incremental reroute takes the router's default of 50 overflow iterations
while any overflow is left. The run was stopped, and the reroutes now keep the stage's 15 iterations and allow the
overflow left (commit 1b03666).

R44: bus columns 100 um wide
----------------------------

The second stage's registers stood in one line at x = 1,554 um, every register on the row nearest its pins. A short
route of R43's placement gave 846 tracks, and one of a placement with the columns 100 um wide 618. The full run
(commit 0ec47e1, placed at 4 threads) gave 560 tracks:

.. code-block:: text

   met1            893295        486986           54.52%             2 /  0 / 96
   met2            886899        506135           57.07%             0 /  2 / 48
   met3            699381        401151           57.36%             6 /  1 / 345
   met4            477362        161879           33.91%             1 /  2 / 71
   Total          2956937       1556151           52.63%             9 /  5 / 560

The line of overflow had only moved to the column's new west edge (x = 1,537 um), because each register takes the
first free site from that edge. The registers' met1 takes horizontal tracks from every tile they stand in, so a
line of them 770 um long cuts the corridor's horizontal capacity along its whole height. Commit 8efb710 sets
neighbouring bits in three lanes of the column, and a short route of that placement has no line left there (783
tracks, scattered). The rest of R44's overflow lies in the north strip over the first two head-cache macros (129
tracks in the report's tiles), where the enqueue and return FIFOs' rows, their read pointers and ``pp_enq_data``
meet the head-cache capture registers' data.

R44 placed mclk at -0.378 ns (TNS -22.4 ns). After the tree mclk's registers see 3.734 to 4.233 ns, lclk's 2.312 to
2.611 ns and xclk's 2.814 to 3.033 ns, with 360 hold buffers and setup at -2.67 ns (TNS -492 ns). With global-route
parasitics setup is -3.47 ns (TNS -1,890 ns) before repair. With the reroute limited, repair_design and its reroute
took about 10 minutes (575 slew and 68 capacitance violations, 487 cells resized, 183 buffers). The reroute wrote no
congestion report, and the stage took the missing report for zero overflow; a missing report now counts as overflow
not known (commit f243608). R44 was stopped in its setup repair to free the host for R45 and CI.

R45: the bus registers in three lanes
-------------------------------------

R45 is the flow of commit f243608 from synthesis at 8 threads, the thread count of CI, and its placement is the one
that CI's rehearsal of the landing commit placed (mclk -0.956 ns, TNS -80.2 ns). Its global route leaves 423 tracks
in 143 tiles, none over two tracks, and the corridor is all but clear:

.. code-block:: text

   met1            893607        490277           54.86%             2 /  0 / 43
   met2            886899        504660           56.90%             0 /  2 / 57
   met3            699381        406917           58.18%             3 /  1 / 265
   met4            477362        163287           34.21%             1 /  2 / 58
   Total          2957249       1565141           52.93%             6 /  5 / 423

   region (tiles of the report)    R41     R43     R44     R45
   corridor                       1,067      58      73      34
   north strip                      120      34     129      73
   south, QDR gap, head state       443      43      23      40
   head-cache macros' edges          10       0      15       6

.. image:: 45-global-route-congestion.png

The north strip keeps the largest share, over the west edge of the first head-cache macro and the east edge of the
second, where the enqueue and return FIFOs' rows and read pointers meet ``pp_enq_data`` and the head-cache capture
registers' data. The rest are single tiles at the south macros' top edges and the free-pointer cache's top edge,
where the read data pins are reached through the edge tile that the macro covers by 0.8 um (33 tiles have no
capacity at all), and at the tail-state macro's north-west corner.

Before repair, setup with global-route parasitics is -3.28 ns (TNS -1,788 ns) and hold -0.21 ns. The repair started
at 143 tiles: repair_design found 587 slew and 78 capacitance violations, resized 509 cells and added 175 buffers,
and its reroute, now held to 15 overflow iterations, ended with the overflow left (``GRT-0115``) a few minutes later.
The setup repair then took 2,524 failing endpoints from -3.280 ns to -1.082 ns in its own estimate (152 buffers
removed, 1,963 cells sized up, 371 buffers added), and hold repair added 12 buffers but left -0.176 ns (TNS -2.38 ns,
``RSZ-0064``) within its buffer and displacement limits. After the last reroute the stage reports:

.. code-block:: text

   global route: overflow after the repair's reroute not reported
   global route: after repair
   worst slack max -1.272
   worst slack min -0.176
   tns max -96.276
   [INFO ANT-0002] Found 2440 net violations.

The stage took 46 minutes, and the setup repair printed nothing for at least 22 of them before its first pass line. The incremental reroutes write no congestion report, so the overflow after the repair is not
known; the route's 423 tracks are the figure before it.

Not done: a fix for the north strip's overflow, and detailed routing (overflow is not zero). The short routes of
the probes run at other thread counts than the flow, and their figures differ from the full route's by up to a factor of two (R44: 618 short, 560 full; R43: 846 short, 393
full), so a probe decides only between large differences.
