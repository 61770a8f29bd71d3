R06 placement of the restructured RTL
=====================================

``make place`` at 8 threads on commit e2ce1ec: the bookkeeping reads through decoded selects and column
reductions (``qlm_row_read``), the return row read a cycle ahead, the P1 slot from a registered take read,
the pop row read a stage ahead of the dequeue decision (DR stage), the grant-race fix of review row M3 and
chains that end on reset flops, at a placement density of 0.45. Placement took 374 s.

.. code-block:: text

   func   mclk          WNS   -3.018 ns  TNS   -289.588 ns     525 of  25043 endpoints failing
   func   lclk          WNS   -0.035 ns  TNS     -0.035 ns       1 of   3954 endpoints failing
   func   xclk          WNS    2.199 ns  TNS      0.000 ns       0 of   2655 endpoints failing
   func   asynchronous  WNS    1.787 ns  TNS      0.000 ns       0 of   5422 endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure
     - R04 (c1a246b)
     - R06 (e2ce1ec)
   * - mclk WNS / TNS (ns)
     - -7.90 / -4570
     - -3.02 / -290
   * - mclk failing endpoints
     - 2092
     - 525
   * - lclk WNS (ns)
     - -0.37
     - -0.04
   * - recovery and removal WNS (ns)
     - -1.10
     - +1.79
   * - cells
     - 72,608
     - 77,015
   * - flops
     - 14,303
     - 14,738
   * - buffers
     - 13,179
     - 14,095

Each 256-row read is now an AND-OR tree per bit behind a registered one-hot select of 16 groups and 16
members, so no queue-number bit fans out to a mux tree. On the step-by-step runs at 4 threads (density
0.62), the decoded selects took mclk from -7.90 to -2.63 ns, and the DR stage removed the pop-read family
from the worst paths (-3.88 to -3.08 ns); a run's WNS moved by up to 1.5 ns between placements with the same
logic on a path family that no edit touched.

The worst paths are now the P0 take read into the issue decision, at the bound's limit of what one cycle
holds: a registered select, four wire buffers, nine levels of the AND-OR tree and the decision::

   Startpoint: u_core.take_select[0]$_DFFE_PN1N_
   Endpoint: u_core.u_book.write_take$_DFF_PN0_
     0.900    0.900 v u_core.take_select[0]$_DFFE_PN1N_/Q (sky130_fd_sc_hd__sdfstp_1)
     ...
     1.177    7.606 ^ _094223_/Y (sky130_fd_sc_hd__nor4_4)
     ...
    13.962   data arrival time
    -3.018   slack (VIOLATED)

followed by take_select to p1_valid (-2.84 ns) and the S2 member pick from s1_class_select to member_next
(-2.05 ns). The fix is the one that the DR stage made for the pop read: read the take row a cycle ahead
and forward the writes landing meanwhile, and register the per-queue fetch eligibility for the member
pick. Both change the prefetcher's pipeline and were not made here, so mclk still misses its -0.60 ns
bound at placement.

The bench C++ build of the first version of the row reads took about 6 minutes, with 11 GB for each of
its four compilers, and ran the machine out of memory when two builds overlapped. Written as column
reductions in procedural loops, the same trees build in 40 s.

Checked on this placement: the floorplan check, the scan shift simulation through all 14 chains and the
four-state reset simulation (every control output known after reset), with its bad input failing.
