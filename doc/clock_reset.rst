Timpani-QLM clock and reset specification
=========================================

Timpani-QLM has three functional clock domains and a scan clock. The main clock, mclk, runs the queue core and
can be stopped by the block itself for QDR recalibration. The port clock, lclk, runs the packet processor and
scheduler interfaces, and the cell bus clock, xclk, runs only the pass-through bus. Each domain has its own reset,
and any domain may be reset or stopped while the others run.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup / hold uncertainty
     - Source edge
     - Stops
   * - mclk
     - 83.33 MHz
     - 12.0 ns
     - 0.36 / 0.05 ns
     - south
     - through the root clock gate, during QDR recalibration
   * - lclk
     - 78.125 MHz
     - 12.8 ns
     - 0.384 / 0.05 ns
     - north
     - when the ports shut down
   * - xclk
     - 100 MHz
     - 10.0 ns
     - 0.30 / 0.05 ns
     - west
     - never
   * - tclk
     - 25 MHz
     - 40.0 ns
     - 1.2 / 0.05 ns
     - north
     - used in scan shift only

The functional clocks are asynchronous to each other. In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1,
and a clock mux at the root of each domain selects tclk. In ``func`` both are 0.

Clock structure
~~~~~~~~~~~~~~~

Each domain root has a clock mux (``qlm_clock_mux``). The mclk root continues with an ungated branch and with the
root clock gate (``qlm_clock_gate``, sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``). The stop
controller, the mclk reset synchronizer, the ``qdr_cal_ack`` register and the ``core_ready`` register that feeds
pp_core_ready's synchronizer are on the ungated branch. Every other mclk register, the SRAMs included, is behind the
gate. Register banks that load together under one enable are clocked
through local gates of the same cell: the cell bus stages and the FIFO storage rows through ``qlm_clock_gate``, and
the per-queue bookkeeping rows through gates that synthesis inserts. Each bookkeeping row has five field groups, each
written in the RTL under its own enable, and synthesis turns every enable into one gate with its test enable on
``scan_en``, 1,280 gates in all. The RTL of the rows therefore holds no gated clock, and its simulation evaluates
151 gated clocks instead of 1,431.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The insertion delay of a sink is the latency of the active clock edge from the clock port to the sink's clock pin,
the midpoint of its early and late arrival at ss_100C_1v60 with the SDC's derates. Every register and SRAM clock
pin of a domain is a sink. A limit bounds the latest sink of the domain, and a target holds every sink within its
tolerance. Skew is the spread between the earliest and the latest sink at ss and at ff.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay at ss
     - Skew
   * - mclk
     - at most 3.5 ns
     - at most 0.6 ns
   * - lclk
     - at most 3.5 ns
     - at most 0.6 ns
   * - xclk
     - 3.0 ns within 0.25 ns
     - at most 0.5 ns

The slew at every clock pin is at most 150 ps at tt. The registers that connect to one interface's ports (the
qdr\_ registers on mclk, the pp\_ registers on lclk, the cb\_ registers on xclk) are clocked within 0.5 ns of
each other, and in the shift mode tclk reaches the port registers of all three domains within 1.2 ns.

Reachable mclk insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The mclk pin lies on the south edge at x = 1,702 um, and the mclk sinks cover the whole core. The farthest are the
read clocks of the north head-cache macros (bank 0 high at 3.41 mm, Manhattan) and the storage rows of the
dequeue return FIFO in the north strip (2.72 mm, 83 registers behind each row gate). The bookkeeping rows in the
corridor hold 10,240 of the 13,943 mclk registers behind the 1,280 row gates, 1.5 to 2 mm from the pin.

The stages are costed at ss with the flow's placement estimate of clock wire (met3). A chain of clkinv_16 repeaters
crosses 1 mm in 0.50 ns at its best spacing of 0.7 to 1.1 mm (3.4 mm in 1.71 ns), and a clkinv_16 that drives a
branch of eight loads over a few hundred microns takes 0.2 to 0.45 ns. The latest sink of the tree of commit
c93d737 (make cts, placement parasitics, late arrival) passes these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire it drives (um)
     - Delay (ns)
     - Arrival (ns)
   * - port, driven by buf_4
     -
     - 16
     - 0.027
     - 0.027
   * - clock mux
     - mux2_4
     - 4
     - 0.301
     - 0.328
   * - root gate
     - sdlclkp_4
     - 11
     - 0.460
     - 0.788
   * - top tree, root inverter at the gate
     - clkinv_16
     - 1,184
     - 0.376
     - 1.165
   * - top tree, five more levels
     - clkinv_16
     - 8 to 248 each
     - 1.549
     - 2.714
   * - delay cell from the padding
     - clkbuf_2
     - 16
     - 0.451
     - 3.165
   * - branch
     - clkinv_16
     - 462
     - 0.429
     - 3.594
   * - branch
     - clkinv_16
     - 34
     - 0.242
     - 3.836
   * - row gate, eight registers
     - sdlclkp_4
     - 40
     - 0.459
     - 4.295
   * - clock pin of u_core.u_book.g_row[76].low[5]
     -
     -
     - 0.001
     - 4.296

The least insertion that this floorplan allows is set by the fixed stages (0.79 ns for port, mux and root gate),
the distance at 0.50 ns/mm and the stages that a group of sinks needs below its trunk:

.. list-table::
   :header-rows: 1

   * - Farthest sinks of
     - Distance
     - Fixed
     - Wire
     - Stages below
     - Least insertion
   * - return FIFO rows
     - 2.72 mm
     - 0.79 ns
     - 1.36 ns
     - branch, row gate, leaf (1.06 ns)
     - 3.21 ns
   * - head-cache read clock
     - 3.41 mm
     - 0.79 ns
     - 1.71 ns
     - branch, leaf (0.60 ns)
     - 3.10 ns
   * - bookkeeping rows
     - 1.7 mm
     - 0.79 ns
     - 0.85 ns
     - three levels to 1,280 gates, row gate (1.36 ns)
     - 3.00 ns

The latest mclk sink can therefore not arrive before about 3.2 ns, and the 3.5 ns limit leaves about 0.3 ns for
imbalance between branches. The binary top tree of that run takes six levels (1.93 ns) where the distance needs
about 1.2 ns, and two of its levels on the path above stand within 10 um of the level they drive. Before padding
its branches reach their registers at 2.15 to 4.01 ns (the mean of each branch, the earliest beside the root
gate), and the padding then raises every branch to the slowest.

The tree of commit c35a2eb (make cts, placement parasitics) builds mclk four levels up from the registers, so that
its top tree is four levels deep, and reaches its latest sink, a register of the dequeue return FIFO in the north
strip, at 3.92 ns. That row gate with its inverter and leaves takes 1.17 ns of it, against 0.76 ns for the gate
and leaf counted above, and the padding still aligns branch means rather than their latest registers.

.. list-table::
   :header-rows: 1

   * - After the tree, ss
     - Commit c93d737
     - Commit c35a2eb
   * - mclk, earliest to latest sink (skew)
     - 3.572 to 4.090 ns (0.519)
     - 3.377 to 3.923 ns (0.546)
   * - lclk
     - 2.255 to 2.646 ns (0.391)
     - 2.488 to 2.792 ns (0.304)
   * - xclk
     - 3.094 to 3.338 ns (0.244)
     - 2.946 to 3.186 ns (0.240)

The tree of run R30 (commit 6afb69a, on R29's placement, placement parasitics) clones every mclk
gate that drives more than 16 registers, so that each local group of its registers has a gate of its own on the
same enable and test enable. The return FIFO's rows are then clocked through gates of at most 16 registers
instead of one gate, an inverter and leaves. The two upper mclk levels take four branches in place of eight, and
each unit below the top tree is padded by its latest register rather than its mean. The latest sink is again a
return FIFO register in the north strip (``u_return_fifo.g_row[12].row_data[63]``, late arrival, wire as the
half-perimeter of the net):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire it drives (um)
     - Delay (ns)
     - Arrival (ns)
   * - port, driven by buf_4
     -
     - 16
     - 0.027
     - 0.027
   * - clock mux
     - mux2_4
     - 7
     - 0.301
     - 0.328
   * - root gate
     - sdlclkp_4
     - 11
     - 0.463
     - 0.791
   * - top tree, root inverter at the gate
     - clkinv_16
     - 1,603
     - 0.495
     - 1.286
   * - top tree, four more levels
     - clkinv_16
     - 262 to 924 each
     - 1.405
     - 2.691
   * - branch, four loads
     - clkinv_16
     - 714
     - 0.411
     - 3.102
   * - branch
     - clkinv_16
     - 130
     - 0.306
     - 3.408
   * - branch
     - clkinv_16
     - 71
     - 0.158
     - 3.566
   * - row gate clone, ten registers
     - sdlclkp_4
     - 150
     - 0.522
     - 4.088

The row gate now takes 0.52 ns, within the 0.76 ns counted above for gate and leaf. The eight inverters between
the root gate and the row gate still take 2.78 ns, where the 2.4 mm from the pin need about 1.2 ns, so this
register's insertion delay is 3.89 ns, 0.39 ns above the limit. Before padding, the latest registers of the units
below the top trees ranged from 2.25 to 3.89 ns, and padding leaves the latest where it was. The table compares
the tree with R29's, built by the stage of commit 93b00e9 on the same placement.

.. list-table::
   :header-rows: 1

   * - After the tree, ss, R29's placement
     - R29
     - R30
   * - mclk, earliest to latest sink (skew)
     - 3.775 to 4.274 ns (0.499)
     - 3.392 to 3.891 ns (0.499)
   * - lclk
     - 2.444 to 2.876 ns (0.431)
     - 2.444 to 2.876 ns (0.431)
   * - xclk
     - 2.842 to 3.110 ns (0.267)
     - 2.842 to 3.111 ns (0.269)
   * - tclk in shift, spread of the domains' means
     - 0.147 ns
     - 0.055 ns

Resets
~~~~~~

Each domain has an active-low reset port, asserted asynchronously and released through a two-stage synchronizer
(``qlm_reset_sync``) on the domain's muxed clock. In ``test_mode`` a mux bypasses the synchronizer, so that the reset
tree is driven from the port and recovery and removal are timed against tclk. A reset clears only the registers of
its own domain. Storage arrays that are always written before they are read (FIFO rows, pending-cache data, cell bus
data) have no reset. SRAM contents are never cleared, and a per-queue valid bit marks a queue as empty until its
first append.

Each reset tree is a buffered net from its synchronizer and must meet recovery within one period of its clock at
ss and ff, in both modes.

Crossing FIFOs and the flush handshake
--------------------------------------

Four FIFOs cross between lclk and mclk.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Direction
     - Width
     - Depth
     - Storage
   * - enqueue command
     - lclk to mclk
     - 96
     - 16
     - lclk flops
   * - dequeue request
     - lclk to mclk
     - 16
     - 16
     - lclk flops
   * - dequeue return
     - mclk to lclk
     - 84
     - 16
     - mclk flops
   * - free-pointer grant
     - mclk to lclk
     - 20
     - 16
     - mclk flops

Each FIFO keeps its storage on the write side, read by a mux on the read side, and passes Gray-coded pointers through
three-stage synchronizers. The enqueue command FIFO's write pointer has a fourth stage, for the grant recovery
described below. The read data is qualified by the synchronized write pointer, so it is stable for at least one
read-side cycle before it is used. A dequeue request is stored with the count of commands that the enqueue FIFO
accepted at least eight lclk cycles earlier, which the dequeue engine compares with the commands that the enqueue
engine has taken (see the specification's dequeue engine).

A FIFO's two sides are reset by different resets and are flushed together by a four-phase handshake. A side whose
domain is reset clears its pointer, and its reset also sets its flush request flop. The other side takes the request
through a two-stage synchronizer, one stage fewer than the pointers have, so the request always arrives no later
than the cleared pointer. From the cycle in which the synchronized request is high, that side pushes and pops
nothing. It then clears its own pointer, and three cycles later raises its acknowledge, so that the cleared pointer
has passed its synchronizer before the acknowledge is seen. A side that is still in the flush of its own reset
acknowledges at once, because its pointer was cleared at that reset and has not moved since. The reset side lowers
its request when the synchronized acknowledge is high, and the other side then lowers its acknowledge and resumes. The reset side stays not ready
until its acknowledge synchronizer shows the acknowledge low again, and opens in that cycle, so that its ports
become ready only once the handshake is complete and a later reset of its domain cannot be answered by the old
acknowledge. The other side stays blocked for one cycle (two on a FIFO's read side) after it sees the request fall,
and flushes again if the request rises in that time. The acknowledge synchronizer has one stage fewer than the
pointer synchronizer on the same side (three on the enqueue FIFO's mclk side, two elsewhere). Even when the reset
side's clock stops between the other side's clear and its acknowledge, and both are then caught in the same cycle,
the cleared pointer fills the pointer synchronizer by the cycle in which the request falls. A flush requested while
the other clock is stopped completes when that clock restarts.

The grant FIFO's mclk side starts to refill as soon as the new epoch has begun on both sides: as the responding
side once it has raised its acknowledge, and as the reset side once its request has fallen. Its lclk side takes
nothing until its own handshake is complete, so the first grant is waiting there when the grant port opens.

A flush on the mclk side of a FIFO also has a side effect there:

- the enqueue command FIFO counts the commands it discards in DISCARDED_COMMANDS, and the dequeue engine drops the
  responses of the configuration commands that the core took before the flush;
- the dequeue return FIFO counts the returns it discards in DISCARDED_RETURNS, and tells the dequeue engine to mark
  every request that it holds, so that their returns are dropped and counted as well;
- the free-pointer grant FIFO passes every grant that the lclk side had not yet read, as far as the mclk side knows,
  back to the free-pointer manager, one in each cycle without free_stall, and counts them in RECOVERED_GRANTS. The
  walk does not hold the handshake. It takes the grant of the read side's output register first and then the
  unread grants in their order. Each epoch of the FIFO starts at the row of the last epoch's first unread grant,
  so the refill writes the rows in the order in which the walk frees them, and a push waits only while its own
  row is still to be walked. A flush that starts during a walk adds its own rows.

The walk takes its view of the lclk read pointers from the cycle before the request was seen, because the cleared
pointers can reach the synchronizer outputs in the same cycle as the request. Grants that the lclk side had read but
whose read had not yet crossed are therefore also recovered. This is safe because the packet processor drops its
grants at lrst_n, and because no command that carries such a grant is executed:

- the fourth stage on the enqueue FIFO's write pointer makes a command visible to the core one mclk cycle later than
  a grant read in the same lclk cycle becomes visible to the grant FIFO's mclk side;
- the core takes no command while the grant FIFO's mclk side is flushing or walking, because the requests of the two
  FIFOs pass separate synchronizers and can be seen a cycle apart.

A command that reaches the core before the grant FIFO's request was seen therefore carries a grant whose read is in
the walk's view. A command whose grant was recovered is still in the enqueue FIFO when that FIFO's flush starts, and
is discarded.

``pp_core_ready`` is the mclk core's ready state, taken to lclk through a two-stage synchronizer. The core is ready
one cycle after its reset has been released, once the mclk sides of the enqueue, request and return FIFOs have
lowered the flush requests of that reset. The flushes that an lrst_n starts on the mclk sides do not lower it,
because each lclk side stays closed until its own handshake is complete. The grant FIFO's flush is not waited for,
because its lclk side presents no grant until that flush is acknowledged and the core takes no command while it
and its walk run. The dequeue request port
also stays closed until the return FIFO's lclk side has completed its flush, so that no return of a new request can
meet that flush. mrst_n also drives a reset synchronizer on lclk, so that pp_core_ready falls in the instant the
core's reset is asserted rather than two lclk cycles later. pp_core_ready rises no earlier than one lclk cycle after
that synchronizer releases, because a core_ready caught high just as a short mrst_n pulse cleared it can stay in the
core_ready synchronizer until then. The four lclk ports are gated by pp_core_ready, so none accepts a transfer while
the core is in reset.

Stop controller
---------------

The stop controller runs on the ungated mclk branch and has the states RUN, DRAIN, STOPPED and WAIT.

.. list-table::
   :header-rows: 1

   * - State
     - Gate
     - qdr_cal_ack
     - Leaves when
   * - WAIT (after mrst_n)
     - open
     - 0
     - 16 cycles have passed. QDR reads are blocked and qdr_rdata_valid is ignored, and the engines run unless
       qdr_cal_req is high. Next state DRAIN if qdr_cal_req is high, else RUN.
   * - RUN
     - open
     - 0
     - qdr_cal_req rises (next DRAIN)
   * - DRAIN
     - open
     - 0
     - the core holds all new QDR work and the QDR interface reports no outstanding read and no queued write (next
       STOPPED), or qdr_cal_req falls first (next RUN, with no acknowledge)
   * - STOPPED
     - closed
     - 1
     - qdr_cal_req falls (next RUN, gate opens and ack falls in the same cycle)

In DRAIN the stop controller raises ``core_hold``, which stops the engines from taking new commands, requests and
fetches. Operations already in a pipeline complete and may issue their QDR writes, at most 4 cycles after
qdr_cal_req rises. The gate enable is a register on the ungated branch, and the clock gate latches it, so the core
clock stops cleanly. Because the gated registers do not see qdr_cal_req, nothing in the core needs to know that its
clock stopped.

