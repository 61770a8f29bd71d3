R09 placement probes against the bookkeeping hot spot
=====================================================

R07's global route left 124,479 tracks of overflow, most of it in four 200 um tiles left of the core's
centre. These probes asked whether placement settings alone can clear that hot spot. Each probe placed
the same floorplan with ``flow/place.tcl`` at 4 threads and changed one setting, then ran a short global
route of the placed database (3 overflow iterations, the flow's layer adjustments, clock nets not yet
buffered). Overflow figures are therefore comparable between probes but lower than a full global route's.
The first four probes used the R06 netlist (commit e2ce1ec), the last the R08 netlist (commit 67283bd).

.. list-table::
   :header-rows: 1

   * - Probe
     - Cell area after global placement
     - mclk WNS after placement repair (ns)
     - Overflow (met1 / met2 / met3 / met4)
     - Wire (m)
   * - density 0.45 (flow setting), R06 netlist
     - +0%
     - -2.75
     - 123,647 (60,066 / 31,770 / 23,877 / 7,934)
     - 11.68
   * - density 0.30
     - +0%
     - -5.26
     - 76,495 (38,838 / 16,402 / 16,965 / 4,290)
     - 13.23
   * - routability-driven, density 0.45
     - +114%
     - -6.11
     - not routed
     - not routed
   * - routability-driven, density 0.35
     - +102%
     - -5.68
     - not routed
     - not routed
   * - density 0.45, R08 netlist
     - +0%
     - -1.89 (-2.11 after the report's parasitics)
     - 85,583 (41,958 / 18,548 / 18,747 / 6,330)
     - not read

.. code-block:: text

   routability-driven, density 0.45:
   [INFO GPL-1014] Final placement area: 1717894.49 (+113.92%)
   [INFO RSZ-0038] Inserted 12363 buffers in 9968 nets.

Summed over 200 um tiles, the overflow of the densest tile fell from 7,312 to 3,800 at density 0.30, but
the hot spot stayed at (600 to 1200, 800 to 1200) um, while the rows themselves spread over the whole
corridor. Of the 11,672 cells in the 400 um square at (800 to 1200, 800 to 1200) um on the R06 placement,
7,273 carry no source name. A forward trace from a quarter of them to the first named register gave these
sinks: the bookkeeping rows' cached-count bits (554), the other row fields (476), the prefetcher's S0
group reductions (258), the enqueue fold registers (248) and the take select (104). The hot spot is
therefore where the rows' write logic and the 256-queue reductions meet. Their nets converge there
however loosely the cells are placed, so a lower density spreads the cells without moving the
convergence, and it cost 2.5 ns of mclk slack.

Routability-driven placement inflated every cell by about half and doubled the placed area, so repair
then added 5,000 more buffers and lost 3 to 4 ns. Instance padding on the row registers
(``set_placement_padding -instances``, 8 sites a side) gave the same global placement, cell for cell, as
the probe without it, so the global placer does not take instance padding, and a local spread of the rows
is not available from placement settings.

Decision: the flow keeps density 0.45 without routability mode. The R08 netlist's own restructuring took
31% off the probe's overflow, which is the direction that works. The remedy for the rest is in the RTL
(review row D8): broadcast fewer values to the 256 rows, and reduce each group of 16 queues beside its rows
so that only group results travel to the prefetcher. The first full pass (R10) runs on this placement with
the overflow that it has.
