R11 placement of the pipelined read ports, from a fresh clone
=============================================================

``.ci/run`` on a fresh clone of commit 8edd036 with an empty HOME, at 8 threads, in 20 min 9 s: bench,
coverage and mutants, placement, the floorplan check with its three bad inputs, and ``signoff run --early``,
all passing. Over R08, the RTL registers more of each mclk decision a cycle ahead:

- the enqueue lookup read takes 256 row enables registered from the E0 queue, and the pending-cache match and
  select are registered at E1 with the E2 write forwarded;
- the prefetcher checks every read candidate against the QDR write window before the read-port choice, keeps
  a registered window match for each stored address, and adds accepted reads to the committed count a cycle late;
- the S2 member pick registers every group's next queue in the chosen class a cycle ahead, so that S2 selects one
  of 16 registered picks, and the return row is read through registered row enables;
- the free manager forms its stall and ring count for either grant-room value, and the head cache picks its
  forwarded entry in one AND-OR select.

Each step kept every bench figure and added assertions for its forwarding or rebuilt terms, each seen failing
on a deliberately broken copy (notes in the commit messages).

.. code-block:: text

   func   mclk          WNS   -0.597 ns  TNS    -34.024 ns     295 of  26987 endpoints failing
   func   lclk          WNS    1.170 ns  TNS      0.000 ns       0 of   3954 endpoints failing
   func   xclk          WNS    2.156 ns  TNS      0.000 ns       0 of   2655 endpoints failing
   func   asynchronous  WNS    1.859 ns  TNS      0.000 ns       0 of   5472 endpoints failing
   shift  tclk          WNS   15.355 ns  TNS      0.000 ns       0 of  33686 endpoints failing
   shift  asynchronous  WNS   22.996 ns  TNS      0.000 ns       0 of   5480 endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure
     - R08 (67283bd)
     - R11 (8edd036)
   * - mclk WNS / TNS (ns)
     - -2.11 / -509
     - -0.60 / -34
   * - mclk failing endpoints
     - 695 of 27,247
     - 295 of 26,987
   * - lclk / xclk WNS (ns)
     - +0.19 / +2.20
     - +1.17 / +2.16
   * - recovery and removal WNS, func (ns)
     - +1.31
     - +1.86
   * - cells / flops
     - 77,532 / 15,840
     - 83,127 / 15,710
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 17 of 20

The worst mclk families of this placement, from ``report_checks -format end`` over 400 endpoints:

.. code-block:: text

   -0.597   41 u_core.u_prefetch.group_pick
   -0.440    1 u_core.handoff_ready
   -0.413   12 u_core.u_prefetch.s1_starving_select
   -0.323    1 u_free.ring_read_pointer
   -0.290    6 u_core.pop_read_select
   -0.283   15 qdr_rd_addr
   -0.282   72 u_core.u_prefetch.handoff_entry_pointer

mclk now meets its -0.60 ns bound at placement, by 3 ps. The same netlists placed at 4 threads during the
steps gave -1.2 to -1.7 ns, set by the S2 pick family whose RTL had not changed between those placements, so the
spread between placements (up to about 1.5 ns) is as large as the margin. The worst family is the new group pick,
through the dry-request check over the 256 fetch flags into the group's advance. The bench runs took 63 s in
signoff's measure, over the 40 s target.

The short global route of R09 (3 overflow iterations, clock nets unbuffered) on this placement left 84,746 tracks
of overflow (met1 43,950, met2 18,085, met3 17,422, met4 5,289) against 85,583 on R08's, so the added registers
neither relieve nor crowd the hot spot. Not run on this RTL: the clock trees and detailed routing.
