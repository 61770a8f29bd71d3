Timpani-QLM clock and reset sheet
=================================

Timpani-QLM has three asynchronous functional clocks, each with its own active-low reset, and a scan clock. mclk
runs the queue core and the QDR interface, lclk the packet processor and scheduler ports, and xclk only the cell
bus. mclk and lclk meet only in the four crossing FIFOs, and xclk shares no path with either. The targets are
derived in the clock and reset specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Pin
     - Period
     - Uncertainty, setup / hold
     - Insertion delay at ss
     - Skew
     - Stops
   * - mclk
     - QDR controller, half its memory clock
     - mclk, south edge, met2
     - 12.0 ns (83.33 MHz)
     - 0.36 / 0.05 ns
     - at most 3.5 ns
     - at most 0.6 ns
     - only after qdr_cal_ack is high
   * - lclk
     - packet processor and scheduler
     - lclk, north edge, met2
     - 12.8 ns (78.125 MHz)
     - 0.384 / 0.05 ns
     - at most 3.5 ns
     - at most 0.6 ns
     - after any rising edge, high or low, for example when the ports shut down
   * - xclk
     - data-buffer controller
     - xclk, west edge, met3
     - 10.0 ns (100 MHz)
     - 0.30 / 0.05 ns
     - 3.0 ns within 0.25 ns
     - at most 0.5 ns
     - never
   * - tclk
     - tester
     - tclk, north edge, met2
     - 40.0 ns (25 MHz)
     - 1.2 / 0.05 ns
     -
     - port registers of all three domains within 1.2 ns
     - used in shift only

Insertion delay runs from the clock port to each register and SRAM clock pin of the domain, taken at
ss_100C_1v60 as the midpoint of early and late arrival. Skew is the spread of those pins at ss and at ff. The port
registers of one interface must be clocked within 0.5 ns of each other, and clock slew must stay within 150 ps at
tt.

The figures below are from runs R51 (after the clock tree, placement parasitics) and R52 (the same block routed,
with extracted parasitics), on the RTL and floorplan of commit 36036b3, at ss.

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest to latest sink after the tree (R51)
     - Earliest to latest sink routed (R52)
     - Skew routed
     - Against the target, routed
   * - mclk
     - 3.742 to 4.239 ns
     - 3.950 to 4.773 ns
     - 0.824 ns
     - latest sink 1.27 ns over 3.5 ns, skew 0.22 ns over
   * - lclk
     - 3.118 to 3.547 ns
     - 3.282 to 3.784 ns
     - 0.502 ns
     - latest sink 0.28 ns over 3.5 ns
   * - xclk
     - 2.745 to 3.033 ns
     - 2.920 to 3.783 ns
     - 0.862 ns
     - latest sink 0.53 ns after the window, skew 0.36 ns over

At ff every clock meets its skew limit when routed (mclk 0.481 ns, lclk 0.567 ns, xclk 0.367 ns). The routed
port-register skew at ss is 0.534 ns on mclk and 0.551 ns on lclk, and clock-pin slew reaches 254 ps at tt.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - Domain clocks
     - Clock gates
     - Reset synchronizers
     - Constraint file
   * - func
     - 0, 0
     - mclk, lclk, xclk
     - by their enables
     - in use
     - ``constraints/func.sdc``
   * - shift
     - 1, 1
     - tclk through each root mux
     - all open (test enable)
     - bypassed
     - ``constraints/shift.sdc``

``signoff/timpani_qlm.toml`` binds each mode to its file. The flow's placement, clock tree, global route and ECO
stages read ``constraints/flow_free_scan.sdc``, which leaves test_mode and scan_en free so that the shift paths are
repaired as well, and which serves no sign-off mode. In shift the tester holds the functional inputs and strobes
the outputs on tclk (0 to 5.8 ns in, 0 to 6.4 ns out).

Root clock gate and clock stop
------------------------------

The mclk root mux drives an ungated branch and the root clock gate (``u_mclk_gate``, sky130_fd_sc_hd__sdlclkp,
enabled by a register of the stop controller, test enable on scan_en). The stop controller and the mclk reset
synchronizer run on the ungated branch. The core, its SRAMs and the mclk sides of the crossing FIFOs run behind the
gate. qdr_cal_req has no synchronizer and is constrained as an mclk input (0 to 5.4 ns).

.. list-table::
   :header-rows: 1

   * - Step
     - QDR controller
     - Timpani-QLM
   * - 1
     - raises qdr_cal_req and holds it
     - holds its engines, which take no new command, request or fetch, while operations already in a pipeline
       complete
   * - 2
     - accepts commands for up to 4 cycles more
     - waits until no read is outstanding and no write is queued, then closes the root gate and raises qdr_cal_ack
       in the same cycle
   * - 3
     - may stop mclk
     - the lclk ports keep running and back-pressure once the crossing FIFOs fill
   * - 4
     - restarts mclk and lowers qdr_cal_req
     - opens the gate and lowers qdr_cal_ack in the same cycle, and the first waiting QDR command follows within
       16 mclk cycles

The first QDR command followed the restart after 2 mclk cycles in test=stop_restart (``make ci`` on commit 5c86972). An mrst_n
during a stop lowers qdr_cal_ack and enables the gate at once. If qdr_cal_req is still high, the block stops again
after its 16-cycle reset wait and a drain, and mclk must run until then.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Synchronizer clock
     - func.sdc
     - shift.sdc
   * - mrst_n
     - south edge
     - mclk root, and a second synchronizer on lclk for pp_core_ready
     - at most 12.0 ns from the port, no hold check
     - input delay 0 to 5.8 ns on tclk
   * - lrst_n
     - north edge
     - lclk root
     - at most 12.8 ns from the port, no hold check
     - input delay 0 to 5.8 ns on tclk
   * - xrst_n
     - west edge
     - xclk root
     - at most 10.0 ns from the port, no hold check
     - input delay 0 to 5.8 ns on tclk

Each reset is asserted asynchronously and released through a two-stage synchronizer (``qlm_reset_sync``) on the
domain's muxed clock, two or three cycles after the port rises. Each tree must meet recovery within one period
of its clock at ss and ff, in both modes.

A reset clears only its own domain. SRAM contents and storage that is written before it is read have no reset.
Resets may be asserted at any time, alone or together, and released in any order. A domain must not be reset again
before its ports have become ready, because the flush handshake cannot tell one acknowledge from the next.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset side of each crossing FIFO flushes the other side through a four-phase handshake. The lclk ports open
and the first grant is offered within 16 mclk cycles of the release (at most 14.9 after a reset of one domain alone
and 15.5 with mrst_n and lrst_n released together, in test=stop_restart and test=reset_mid, ``make ci`` on commit
5c86972).

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
     - Accepted
     - Dropped
     - Outputs
   * - mrst_n
     - qdr\_
     - nothing, and qdr_rdata_valid is ignored until 16 mclk cycles after the release
     - the data of reads issued before the reset
     - qdr_rd_valid, qdr_wr_valid and qdr_cal_ack low, and no read until 16 cycles after the release
   * - mrst_n
     - pp\_
     - nothing until the ports open
     - commands and requests not yet taken by the core, returns and grants not yet delivered, and the grants that
       the packet processor holds
     - pp_core_ready falls as mrst_n is asserted, asynchronously to lclk, and pp_enq_ready, pp_dreq_ready,
       pp_grant_valid and pp_dret_valid fall with it. Afterwards every queue is empty. FREE_COUNT starts at 2^20
       and NEXT_UNUSED at 0, and they read 2^20 - 17 and 17 once the grant FIFO has filled.
   * - mrst_n
     - cb\_
     - unchanged
     - nothing
     - unchanged
   * - lrst_n
     - pp\_
     - nothing until the ports open
     - commands in the enqueue FIFO (DISCARDED_COMMANDS), requests not yet taken by the core (uncounted), returns
       of requests already taken (DISCARDED_RETURNS), and the grants that the packet processor holds
     - pp_core_ready and the four valid and ready outputs low. Grants left in the grant FIFO return to the free
       pool (RECOVERED_GRANTS) before the grant port opens.
   * - lrst_n
     - qdr\_
     - unchanged
     - nothing
     - unchanged, and commands already taken by the core are executed
   * - lrst_n
     - cb\_
     - unchanged
     - nothing
     - unchanged
   * - xrst_n
     - cb\_
     - nothing
     - cells in the two stages and cells offered during the reset
     - cb_out_valid low until two xclk cycles after the release, cb_out_data holding the last cell
   * - xrst_n
     - qdr\_, pp\_
     - unchanged
     - nothing
     - unchanged

The interface document lists the few commands and returns that the counters miss at an lrst_n, and the returns
that DISCARDED_RETURNS may count although they reached the port.
