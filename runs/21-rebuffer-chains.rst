R21 rebuffer chains taken out at placement
==========================================

The CI placement of commit 052ee0b, whose RTL differs from the one before only in the stop controller and the core
ready term, read mclk -1.413 ns against the -0.60 ns bound, where the commit before read -0.595 ns. The worst path
was not a logic path:

.. code-block:: text

   0.654    3.783 ^ _075176_/Y (sky130_fd_sc_hd__nor3_4)
   0.319    4.102 ^ rebuffer7134/X (sky130_fd_sc_hd__buf_1)
   0.211    4.313 ^ rebuffer7133/X (sky130_fd_sc_hd__buf_1)
   ...
   0.238   11.668 ^ rebuffer7079/X (sky130_fd_sc_hd__buf_1)
   0.323   12.330 v _112057_/Y (sky130_fd_sc_hd__o22ai_1)
   0.000   12.330 v u_core.u_dequeue.entry_tried[4]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
          -1.413   slack (VIOLATED)

repair_timing had strung 41 buf_1 rebuffers in series on the path from the core's fill queue to the dequeue
window's tried flags, and they took 7.5 ns. The placement stage now collects every rebuffer whose output drives
only another rebuffer, removes them, and runs repair_design and repair_timing once more with the same ten passes.
61 such rebuffers were found (the resizer reported 97 buffers removed), and none was left after the second repair.

.. list-table::
   :header-rows: 1

   * - Placed, ss_100C_1v60, commit 052ee0b's RTL
     - Without the chain removal (CI of 052ee0b)
     - With it (commit 4a2e90a)
   * - mclk WNS / TNS
     - -1.413 / -38.4 ns
     - -0.405 / -30.2 ns
   * - lclk / xclk WNS
     - +0.313 / +2.367 ns
     - +0.313 / +2.367 ns
   * - recovery (asynchronous group)
     - +1.051 ns
     - +1.051 ns
   * - cells / buffers
     - 85,897 / 13,497
     - 85,843 / 13,443
   * - placement stage time at 8 and 4 threads
     - 516 s
     - 491 s

The die comes from the synthesized area, which the RTL change moved by 0.4 um in width, so the IR feed points in
``signoff/timpani_qlm.toml`` and the scan-out crossing entry's chain ends were generated again from this placement.
Not checked: the chain removal on the earlier RTL's placement (R19's -0.595 ns), and its effect after the clock tree.
