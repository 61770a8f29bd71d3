R49 Capped detailed route of R45's database, and the ECO round on it
===================================================================

R49 ran `make route` in a worktree of commit f243608 with the ECO stage of commit 1785cb3, on R45's saved
global-route database, at 12 threads with ``ROUTE_END_ITERATION=12``. At a pinned thread count the router repeats
exactly, and every pass gave R47's count. A first attempt capped at 14 was stopped during iteration 10 by a
probe's clean-up command that matched its process, and wrote nothing.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2656.
   [INFO DRT-0199]   Number of violations = 1717.
   [INFO DRT-0199]   Number of violations = 1359.
   route: 1359 violations after detailed routing
   route: done in 8944.4 s

The route stage then left out the diode repair, since 1,359 is over its limit of 1,000 markers, placed the fill
and wrote the first routed database of this floorplan (``build/flow/route/timpani_qlm.odb``, not committed).

.. list-table::
   :header-rows: 1

   * - Markers after iteration 12
     - Count
   * - corridor (y = 608 to 1,546 um)
     - 818
   * - side edges of the four rotated head-cache macros
     - 346
   * - south strip
     - 183
   * - south macro row and QDR gap
     - 12
   * - by layer: met1 / met2 / met3 / met4 / mcon
     - 907 / 86 / 22 / 341 / 3
   * - by type: spacing / short / NS Metal / other
     - 761 / 472 / 120 / 6

The met4 markers at the head-cache edges are R48's, on the old macro positions. The met1 markers of the corridor
and the south strip fell by about a third a pass through iterations 10 to 12 and had not stopped falling.

The ECO round
-------------

`make eco` ran on that database with ``ROUTE_END_ITERATION=1``. Extraction and timing before the round, worst
over the slow and fast corners:

.. code-block:: text

   eco: before the round
   worst slack max -1.826
   worst slack min -0.269
   tns max -723.606
   eco: 458 instances added, 6714 nets rerouted

R45's global-route parasitics gave -1.27 ns and TNS -96 ns for the same placement, so the routed wires are
longer than the global route's. The incremental detailed route after the repair left 80,259 markers after its
first pass and 32,049 after its second. The antenna check then found 2,411 nets over the ratio, the repair
inserted 16,336 diodes, and the detailed route after it stopped:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 96 DRT-0352

No final database was written, so GDS, the hand-off views, the top-level trial and the sign-off run did not run
on it. The cause is the 6,714 rerouted nets, on a block whose global route already had 423 tracks of overflow,
with only two router passes before the diodes were added. The round needs a routed database with few markers
and a bounded repair, and this floorplan is superseded by R48's macro positions, which have not been routed.

Not run
-------

Routed timing per corner and mode, the routed clock figures, IR drop, DRC, LVS and the layout picture of this
database were not made, for lack of time in the run's session.
