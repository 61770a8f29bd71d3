R12 congestion shares and the per-group row writes
==================================================

R10 routed the R08 RTL with 84,692 tracks of global-route overflow over the bookkeeping rows, and R09 showed that
no placement setting moved it. These runs measured which nets make up that overflow and then cut it in the RTL.
Every figure here is from a short global route of a placed database: 3 overflow iterations, the flow's layer
adjustments, 4 threads. Until the first RTL step the clock nets, which have no tree before the clock stage, were
routed as they stand; from then on the three nets with over 1,000 pins (the unbuffered mclk, lclk and xclk nets)
were left out, because one of them stopped the router with GRT-0229 on a later placement. R11's placement read
84,746 the first way and 82,798 the second.

Shares
------

On R11's placement (commit 8edd036), chosen nets and their repair buffer trees were disconnected before the global
route. The queue selects are every register of type ``queue_select_t`` that reaches the rows and the prefetcher's
256-queue reductions, the enables are the registered row enables of the lookup and return reads.

.. list-table::
   :header-rows: 1

   * - Nets left out
     - Overflow (tracks)
   * - none
     - 84,746
   * - the cell bus (1,058 registers' nets and their buffers)
     - 37,619
   * - every select and enable
     - 24,484
   * - the cell bus, selects and enables
     - 6,828
   * - the bookkeeping selects only (write, take, pop, fetch, lookup)
     - 46,783
   * - the prefetcher's selects only
     - 60,885
   * - the write values sent to every row
     - 53,083
   * - the row outputs to the prefetcher (cached counts, fetchable, ready flags, borrows)
     - 62,444
   * - the lookup and return row enables
     - 77,853

The selects dominate. A select was a one-hot group of 16 and a one-hot member, and each of the 16 member lines ran
to one row in every group, so every select sent 16 lines over the whole row area. The write values and the port
enables went to every row as well.

RTL steps
---------

Each step kept every bench figure and the bench cycle count, and an assertion build of the bench (Verilator with
``--assert``, 11 runs) fired nothing. Each new assertion was seen failing on a copy of the RTL with the step broken.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Overflow
     - mclk / lclk WNS at placement (ns)
   * - e89bd5c
     - selects carry a member number for each group, gated by the group bit, so each group decodes its own rows
     - 42,371 (clock nets routed)
     - -2.28 / +0.18
   * - 78b7a3d
     - write values registered once per group beside its rows, a copy holding zero unless its group is written
     - 23,289
     - -1.29 / -0.26
   * - 89c6db3
     - the enqueue fold search registers each group's lowest borrowing queue
     - 17,346
     - -0.86 / -0.09
   * - 1ddb84f
     - the write enables registered once per group as well (integrated with the scan chain-end rule, 06df90c)
     - 15,349
     - -0.50 / +0.49

The first step's placement missed mclk by 2.28 ns on the fold search, whose group number drove a 16-way mux over
all 256 borrow bits through 4 ns of buffers. That search now picks among 16 registered members. The gating of each
copy by its group keeps synthesis from merging the copies back into one register, which Yosys does for registers
with equal inputs.

On 89c6db3's placement the cell bus, left out, took the overflow from 17,346 to 4,525 tracks, so the bus is now
most of what is left. Two floorplans were tried on the same RTL: the bus pins in two bands of adjacent met3 tracks
along the corridor's south and north edges (21,537), and the same bands kept free of other cells through global
placement (22,508, mclk -1.11 ns). Both were worse than the bus spread over the corridor, because the bands took
the logic's room next to the SRAM rows, so the plan's spread bus stays.

.. list-table::
   :header-rows: 1

   * - R11 (82,798 tracks)
     - 1ddb84f (15,349 tracks)
   * - .. image:: 12-congestion-r11.png
     - .. image:: 12-congestion-per-group.png

The maps sum the overflow of each global-route tile over the layers, in full red at 20 tracks. The hot spot left
of the core's centre is gone. What remains is spread over the corridor, where the cell bus crosses it, and over
the head-cache SRAMs' pins at the north.

Not checked here: the probe's overflow is that of 3 iterations, which the flow's global route (15 iterations, with
the clock trees) lowers further; the full pass R13 measures it.
