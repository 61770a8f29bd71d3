R08 placement of the take and member-pick stages, from a fresh clone
====================================================================

``make ci`` through ``.ci/run`` on a fresh clone of commit 67283bd with an empty HOME, at 8 threads, in
21 min 28 s: bench, coverage and mutants, placement, the floorplan check with its three bad inputs, and
``signoff run --early``, all passing. The RTL adds two stages to the prefetcher over R06: the take row is
read a stage ahead of the issue decision (PR stage), with the writes landing meanwhile forwarded as the DR
stage does for the pop read, and the S2 member pick and dry-queue check use the per-queue fetch
eligibility registered a cycle earlier (1,024 flops without reset).

.. code-block:: text

   func   mclk          WNS   -2.108 ns  TNS   -509.320 ns     695 of  27247 endpoints failing
   func   lclk          WNS    0.185 ns  TNS      0.000 ns       0 of   3954 endpoints failing
   func   xclk          WNS    2.196 ns  TNS      0.000 ns       0 of   2655 endpoints failing
   func   asynchronous  WNS    1.310 ns  TNS      0.000 ns       0 of   5463 endpoints failing

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (e2ce1ec)
     - R08 (67283bd)
   * - mclk WNS / TNS (ns)
     - -3.02 / -290
     - -2.11 / -509
   * - mclk failing endpoints
     - 525 of 25,043
     - 695 of 27,247
   * - lclk WNS (ns)
     - -0.04
     - +0.19
   * - recovery and removal WNS (ns)
     - +1.79
     - +1.31
   * - cells / flops
     - 77,015 / 14,738
     - 77,532 / 15,840
   * - dequeue rate, eight hot queues
     - 0.825
     - 0.821

The take-read endpoints of R06 (write_take -3.02 ns, p1_valid -2.84 ns) and the member pick (-2.05 ns on
R06, -3.18 ns once the take read had moved) no longer fail. The worst paths are now the prefetcher's
read-port choice (pending_turn to p2_urgent, -2.11 ns), the enqueue lookup read into looked_up (-2.05 ns)
and the read-port counter, then the pending-address, QDR tag and pending-cache families at -1.9 to -1.5 ns.
No RTL on those families changed, and they were near -1.0 ns on R06, so part of the rise in TNS is the
spread between placements of the extra 1,100 flops; no second placement was run to separate it. A take now
starts one cycle later, which costs the eight-hot-queue mix 0.004 of dequeue rate.

mclk still misses its -0.60 ns bound at placement. The lookup read is the last 256-row read still in its
decision's cycle, and the read-port choice is the prefetcher's own arbitration.

Bench, coverage and mutants on this commit: every run passes; coverage 98.8% of lines and 98.0% of
branches; mutants 26 of 30 (bar 26) and 15 of 20 in control logic (bar 14); the runs took 62 s in all.
Not run: the clock tree and routing of this RTL.
