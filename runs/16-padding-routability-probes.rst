R16 placement probes against the overflow left on the frozen RTL
================================================================

The frozen RTL's global route leaves about 10,000 tracks of overflow (R13, R15), and the router's first iteration
leaves 413,068 markers, half of them met1 shorts. Each probe placed R15's floorplan (the frozen RTL, commit
aaa3021's flow) with ``flow/place.tcl`` at 3 threads with one setting changed, then ran the short global route of
R09 and R12 on the placed database (3 overflow iterations, the flow's layer adjustments, 2 threads), with the one
unbuffered net of over 1,000 pins left out, since the tree is not built yet. The base row is the same short route of
R15's own placement, which the flow placed at 8 threads; placed again at 3 threads it gave the same slack to the
picosecond (-0.497 ns, TNS -23.344 ns). mclk slack is the placement report's, at ss. The last probe changed the
floorplan's pin placement and ran the floorplan stage again.

.. list-table::
   :header-rows: 1

   * - Probe
     - Area seen by the global placer
     - mclk WNS / TNS (ns)
     - Overflow (met1 / met2 / met3 / met4)
     - Wire (m)
   * - base: density 0.45, no padding (the flow)
     - 907,507 um2
     - -0.497 / -23
     - 15,349 (8,201 / 2,693 / 3,562 / 893)
     - 11.21
   * - padding 2 sites a side in global placement, 1 in legalization
     - 1,354,181 um2 (+49%)
     - -1.168 / -107
     - 11,275 (4,215 / 5,374 / 728 / 958)
     - 12.94
   * - padding 4 sites a side in global placement, 2 in legalization
     - 1,748,594 um2 (+93%)
     - -1.245 / -120
     - 25,145 (5,289 / 15,293 / 569 / 3,994)
     - 14.28
   * - routability-driven, RUDY estimate
     - +51% after inflation
     - -1.926 / -75
     - 10,428 (3,920 / 5,001 / 780 / 727)
     - 13.07
   * - routability-driven, global-route estimate
     - +101% after inflation
     - -1.973 / -309
     - 58,542 (18,061 / 31,623 / 2,855 / 6,003)
     - 15.85
   * - cell bus pins and stage registers spread over the whole corridor (618 to 1,536 um, 2 or 3 met3 tracks a
       bit) in place of 602 to 1,322 um at 2 tracks a bit
     - 907,507 um2
     - -0.672 / -29
     - 14,074 (8,147 / 2,043 / 3,292 / 592)
     - 11.32

.. code-block:: text

   base:      Total   2918301   1279116   43.83%   14 / 12 / 15349
   padding 2: Total   2920521   1515652   51.90%   12 / 14 / 11275
   routability-driven (RUDY):
   [INFO GPL-1014] Final placement area: 1372818.35 (+51.27%)
   [INFO RSZ-0038] Inserted 9853 buffers in 8260 nets.
   Total   2917362   1533033   52.55%   14 / 15 / 10428

Summed over 400 um tiles, the base overflow sits in the corridor between x = 800 and 1200 um (3,678 tracks in the
tile at y = 1200 to 1600 um). Padding 2 and the RUDY-driven placement take that tile to a few hundred tracks, but the
cells they spread move overflow into the south strip and the QDR gap (x = 1600 to 2400 um, y below 800 um), and
every probe adds 15 to 40% of wire. In the flow's full global route of R15, 7,261 of the 9,529 tracks in the congestion
report are horizontal, and the nets named most often in the overflowed tiles are the rows' unnamed logic, the rows' low
backlog bits, the first cell-bus stage's outputs and cb_in_data. The corridor's horizontal tracks are the limit,
and the cell bus takes 529 of them along its whole width (review D10).

The router's markers of R14 (the one-gate variant, 32,406 markers in its own report after one iteration) tell the
same story at a finer grain: 9,657 of them, 6,411 of those met1 shorts, lie in the 600 um square at x = 200 to
800 um and y = 800 to 1400 um, on the rows' logic, their low backlog bits and cb_in_data.

Spreading the bus over the corridor's full height lowers its share of the met3 tracks from one in two to about
two in five, and the hot tile falls from 3,678 to 2,614 tracks. The whole overflow falls by 8%, 11,447 of it still
horizontal, for 1% more wire and a placement whose mclk slack lands 0.18 ns lower.

Decision: the flow keeps density 0.45 without padding or routability mode, and the bus pins as they are. The best
probe cuts the short route's overflow by 32% but loses 1.4 ns of placed mclk slack against the -0.60 ns bound, the
bus spread gains 8%, and none clears the corridor.
With the RTL restructuring of R08 to R12, the bus bands of R12 and these placement probes, three different ways
of clearing the corridor have been tried, so routing stays on the pending list with its best figure and cause.
Not checked: a detailed route of any probe, and padding limited to the corridor, which the global placer does not
take per instance (R09).
