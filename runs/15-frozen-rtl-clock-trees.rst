R15 the frozen RTL with the new clock trees, through global route
=================================================================

A fresh clone of commit aaa3021 (the frozen RTL of R13 with the clock and reset trees of R14) ran ``make
global-route`` at 8 threads from 02:13 to 02:59, beside R14's sign-off run. Placement repeated R13's and CI's to
the picosecond (mclk -0.497 ns, TNS -23.3 ns, lclk +0.485, xclk +2.386).

.. list-table::
   :header-rows: 1

   * - After the tree, ss, placement parasitics
     - R15 (present trees)
     - R13 (earlier trees, same placement)
   * - mclk latency, min to max (skew)
     - 4.631 to 5.282 ns (0.651)
     - 4.725 to 6.489 ns (1.764)
   * - lclk
     - 3.000 to 3.457 ns (0.457)
     - 3.334 to 4.324 ns (0.990)
   * - xclk, mean
     - 2.877 to 3.179 ns (0.302), mean 3.105
     - 2.917 to 3.329 ns (0.412), mean 3.270
   * - hold buffers
     - 2,805
     - 3,859
   * - setup after the tree, worst / total
     - -1.795 / -434 ns
     - -2.305 / -620 ns
   * - global route overflow
     - 10,019 tracks (met1 4,310, met2 1,492, met3 3,186, met4 1,031)
     - 10,880 tracks

.. code-block:: text

   clock tree: mclk   13957 registers,  2236 buffers, 14 beside the root gate, 232 units below 7 levels
   mclk: 13943 registers, latency at slow 4.631 to 5.282 ns, mean 4.925 ns
   lclk: 1923 registers, latency at slow 3.000 to 3.457 ns, mean 3.260 ns
   xclk: 1060 registers, latency at slow 2.877 to 3.179 ns, mean 3.105 ns
   [INFO RSZ-0032] Inserted 2805 hold buffers.

On the frozen RTL the mclk skew is 0.051 ns over its 0.6 ns bound, where the one-gate variant's was within it
(R14, 0.538 ns), and mclk insertion is 1.1 ns over its 3.5 ns bound; lclk and xclk meet theirs. The run was not
routed, because its global route has the overflow of R13 and the router would not end in the time left. With
global-route parasitics setup reads -9.03 ns and hold -1.63 ns (R13: -8.00 and -0.61 ns), from the detours around
the overflowed corridor.
