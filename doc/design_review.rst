Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each
finding below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers
it. Rows D1 to D7 came from a second reading of the plan, its specification and the bench, rows M1 to M11 from
the Murphi models, and rows P1 to P6 from cases worked at the ports of the finished block. Bench runs are named by their plusargs (``test=NAME``), and written test cases by their file in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Queue 7 holds 200 elements and every request is for it. Each read needs the next pointer from the one
       before, so the queue yields one element per QDR round trip, about 0.18 per lclk cycle.
     - serious
     - None possible with one chain and 64 bits of state a queue. The round trip is kept to 6 mclk cycles by reading
       from the raw next pointer, ECQF fetches from the request window, and returns may pass each other across queues
       within a window of eight. The single-queue mix stays a listed miss.
     - test=workload, figure dequeue_rate_one_backlogged
   * - R2
     - A bypass into slot 1 of queue 3 and a fetch return for slot 3 of queue 9 reach bank 1 in one cycle.
       Without a queue the enqueue stalls in about 11% of cycles.
     - serious
     - Two-entry write queue per bank, returns first, forwarding to the pop read.
     - test=workload; test=directed_queue, same-bank case
   * - R3
     - Queue 12 has three elements cached and the fourth being fetched, so its backlog reads 0. A bypass of the
       fifth would overtake the fourth.
     - serious
     - Bypass only with no backlog, no fetch in flight and a free slot.
     - test=directed_queue; pipeline model
   * - R4
     - At a standing backlog of 64 every fetch borrows and every append carries, so the tail state's ports carry
       twice the append rate.
     - serious
     - Seven-bit low part with hysteresis (borrow at 0, carry at 128) and a borrow flag folded later.
     - test=workload, mix backlog64
   * - R5
     - lrst_n falls just before an mclk edge while the enqueue engine pops the enqueue FIFO, and a stale command is
       appended again.
     - serious
     - A reset clears only its own domain. The other side flushes synchronously through a request and acknowledge
       handshake, and both sides stay not ready until it completes.
     - test=reset_mid; message model
   * - R6
     - The packet processor holds grants 517 and 518 across an mrst_n, and the restarted unused-pointer counter
       grants them again.
     - serious
     - pp_core_ready falls during an mclk reset, and the packet processor drops every grant it holds.
     - test=reset_mid, test=stop_restart
   * - R7
     - Each lrst_n loses up to 8 grants and 8 commands, and at full occupancy the pointer space has no slack.
     - serious
     - Unread grants in the grant FIFO return to the free pool, release fields return held grants, FREE_COUNT shows
       the loss, and every run ends with a conservation check.
     - every run (conservation check); test=reset_mid
   * - R8
     - With the unused pointers spent and dequeues paused, a single free list read one node at a time supports
       under half the append rate.
     - serious
     - Four free stacks in QDR, read in rotation, three pointers a node.
     - test=exhaust
   * - R9
     - Four elements of queue 3 are bypassed, then the fifth goes to QDR at the old tail, which only the enqueue
       engine knows.
     - serious
     - The enqueue engine passes the old tail to the prefetcher through a hand-off queue, and the prefetcher writes
       it into the head state.
     - test=directed_queue; pipeline model
   * - R10
     - An mrst_n with qdr_cal_req high and reads outstanding lets the block acknowledge with reads in flight.
     - minor
     - The stop controller starts in WAIT after a reset and acknowledges only after the longest read latency.
     - test=directed_reset; message model
   * - D1
     - A queue of 300 is drained with no new appends. After the first borrow, low reaches 0 again before an append
       has folded the borrow, and a one-bit flag cannot record a second.
     - serious
     - Fold slots: in one mclk cycle in 16 the enqueue engine folds a waiting borrow through its own pipeline, and
       a queue with a waiting borrow and no low part is not fetched.
     - test=directed_queue, drain of 300; pipeline model
   * - D2
     - An lrst_n clears the enqueue FIFO's write pointer, and the mclk side sees it before the flush request and
       pops an old command.
     - serious
     - The reset sets the flush request flop itself, pops are blocked from the synchronized request, and the Gray
       pointers have one synchronizer stage more than the request.
     - test=reset_mid; message model
   * - D3
     - Three prefetch reads are outstanding at an mrst_n, and their data returns into an emptied tag FIFO.
     - serious
     - For 16 mclk cycles after an mclk reset no QDR read is issued and qdr_rdata_valid is ignored.
     - test=directed_reset; message model
   * - D4
     - A dequeue waits for QDR at an lrst_n. The flush completes first, and the late return reaches the restarted
       scheduler.
     - serious
     - The flush marks every request the dequeue engine holds, and their returns are dropped and counted.
     - test=directed_reset; message model
   * - D5
     - Commands still in the enqueue FIFO at an lrst_n are said to be executed, but the flush discards them.
     - moderate
     - Only commands already taken by the mclk core are executed. Those in the FIFO are discarded and counted, and
       their pointers are lost like grants held at the reset.
     - test=directed_reset
   * - D6
     - The outcome of a request to an empty queue was not defined. If it waited for an element, eight such requests
       would block every queue.
     - serious
     - A request that finds its queue empty returns status 3 at once, in order within its queue, and changes no
       state.
     - test=directed_queue; test=reset_mid
   * - D7
     - Eight backlogged queues take every request in random order. Each queue's list is followed one read per round
       trip of 6 mclk cycles, each head cache holds four elements, and no request may be overtaken by more than seven
       later ones, so a run of requests to one queue empties its cache and holds the window. An ideal cycle model of
       these limits gives 0.92 to 0.98 dequeues per lclk cycle, against 1.0 without the ordering bound.
     - serious
     - Partly fixed. With the parking of row D12, eight backlogged queues requested once a pass in a new order each
       pass run at 1.000 on seeds 1 to 4 (test=workload, dequeue_rate_eight, 0.848 to 0.892 before). With the queue
       picked at random for every request (hot8) a request finds its head cache empty in about one D0 decision in
       nine, and such a decision pops nothing, against the one in 16 that mclk leaves spare. The cycle model of
       ``model/dequeue_rate.py`` gives 0.914 for hot8 with a window of 8, 0.934 with 16 and 0.932 with 32, so the
       window stays at 8. hot8 stays a listed miss at 0.861 to 0.898 on seeds 1 to 4 (0.859 to 0.913 before).
     - test=workload, figures dequeue_rate_hot8 and dequeue_rate_eight; model/dequeue_rate.py --sizing
   * - D8
     - The per-queue bookkeeping in flops is read by four 256-row ports (lookup, take, pop, return) and feeds the
       256-way fetch selection. Placed, one such read costs 8 to 9 ns at ss_100C_1v60, so a decision in the same
       mclk cycle misses the period by up to 8 ns, and the read trees overflow global routing over the rows
       (362,570 tracks in run R05).
     - serious
     - Reads through registered one-hot group and member selects and AND-OR column reductions, the return row read a
       cycle ahead, and the pop row read a stage ahead of the dequeue decision (DR stage): mclk -3.02 ns and
       124,479 tracks of overflow (runs R06, R07). The take read (PR stage) and the fetch member pick from registered
       eligibility followed (run R08, mclk -2.11 ns), then the lookup and return reads through registered row
       enables and the S2 pick from registered group picks (run R11, mclk -0.60 ns). The overflow sat where the rows'
       write logic and the 256-queue reductions meet, which no placement setting removed (run R09), and left the
       router with 1.15 million markers (run R10). Global routes of R11's placement with chosen nets taken out showed
       the shares (run R12): the queue selects' 16 member lines, which every group of rows decodes, the write values
       and enables sent to every row, and the cell bus. The selects now carry a member number per group, gated by
       the group bit, the write values and enables are registered once per group beside its rows, and the fold search
       registers each group's lowest borrowing queue: overflow 82,798 to 15,349 tracks in the same short global route,
       and 10,880 in the flow's global route (run R13). What is left is mostly the cell bus (row D10).
     - runs R04 to R11; SVA on every port read and its forwarding
   * - D9
     - Sixty-four queues, four in every group, each hold a backlog of 64, and the requests visit each of them once a
       pass in random order. The dequeue rate is 0.983 over 1,000 lclk cycles and pp_dreq_ready falls in 9 of them,
       although the interface promises the full rate for requests spread over six or more backlogged queues. Over
       128 or 256 such queues the rate is 1.000. With six backlogged queues requested in a random order each pass,
       the rate was 0.85 to 0.86 over 600 lclk cycles.
     - serious
     - The error table's room count held a returned read's place for one cycle after its decoded return, so the
       continuation of a read returning right behind it was refused in about one return in eighteen, and that queue
       restarted through the refill path 9 to 37 mclk cycles later. The read slot was used in 0.81 of the cycles. An
       error-free decoded return now gives its place back in its own cycle, with the late error flags choosing
       between compares formed from flops. From a fresh start six queues then run at 1.000 in one, three or six
       groups on seeds 1 to 7, and 64 queues at 1.000; hot8 rises from 0.819 to 0.894. The group rotation made no
       difference. In the workload, after the earlier mixes, the six-queue mix reads 0.93 to 0.97 (0.85 before),
       for the reason in row D12.
     - test=workload, figure dequeue_rate_six; bench variants with 6, 7, 8, 12, 16 and 64 queues, measured and not
       kept as runs
   * - D10
     - With the per-group row writes, the cell bus is most of the global-route overflow left: 17,346 tracks with the
       bus, 4,525 with its nets left out (run R12), and the router's first iteration leaves 413,068 markers, half of
       them met1 shorts, where the bus crosses the rows (run R13).
     - serious
     - Partly fixed. The bus in two bands of adjacent met3 tracks along the corridor's edges, with and without the
       bands kept free of other cells, gave 21,537 and 22,508 tracks (run R12), so the plan's spread bus stays.
       Spread over the corridor's full height it gave 14,074 against 15,349, and cell padding or routability-driven
       placement at best 10,428, for 1.4 ns of placed mclk slack (run R16). Most of what is left is horizontal, in
       the corridor that the bus shares with the rows, so the corridor's met3 tracks are the limit. Layer
       adjustments cannot add tracks there. A second router iteration on R17's global route raised the markers
       from 414,641 to 424,248, so router time does not help either. The bus is now shared over the south strip,
       the corridor and the north strip (96, 337 and 96 bits), which took the overflow from 11,076 tracks (run R19)
       to 7,401 on the same placement flow (R20) and to 2,718 together with the removal of rebuffer chains (R22).
       On the fixed outline 2,360 tracks are left (R23): in columns of the corridor's core logic at x = 750 to
       1,100 um and 1,300 to 1,500 um, over the east head-cache channel's mouth in the north strip, where the
       enqueue FIFO's storage meets the high band, and on tiles of no capacity across one head-cache macro. A
       taller north strip took 42% off the strip's overflow but added more in the shorter corridor (R24), and the
       bus stages moved near the die's edges left the corridor's columns where they were and doubled the total
       (R25, R26), so what is left is the core logic's own demand. The detours that the overflow forces, round the
       south macro row and through the macros, cost up to seven times a net's estimated capacitance and are where
       setup is lost at global route (R23), and R19's wires inside the SRAMs were the router's unresolved detours
       through them. Main's RTL with the reworked trees leaves 7,325 and 8,156 tracks (R29, R30): about 2,900 in the
       corridor, whatever the tree, and 2,673 and 3,526 on the zero-capacity tiles across ``g_bank[1].u_high``, where
       met1 routes join cells in the channels on both sides of the macro. Those cells are the north strip's
       overflow: with the channels closed to them, 254 cells found no site (R31), and a 200 um strip cost the
       corridor more than it saved (R33). With the parking per queue of row D12 the total is 17,989 (R32), the
       corridor west of its centre rising from about 1,800 to 8,100 tracks where the 256 parked flags feed the
       queue picks. The crossing cells were not the strip's overflow but logic that the placer set in the channels,
       the bank multiplexer beside the other bank's capture registers among it. With no rows in the north channels
       apart from the capture registers' own, and the parked flags kept in the bookkeeping rows, the total is
       17,076 (R35): the crossing of ``g_bank[0].u_low`` falls from 1,473 to 17 tracks and of ``g_bank[1].u_high``
       to 1,847, but the corridor holds 10,292 and the south rises from 729 to 3,803 around the QDR gap and over
       the head-state macro. Traced to the cells that drive them, four broadcast selects of the prefetcher (the
       class that S1 picks and holds, about 500 member selects each, spread over all 16 groups) held 13% of the
       corridor's overflowed tile entries, and the comparators of the QDR write window a quarter of the south's
       (R37). With a copy of those registers in each group, stored window matches shifted with the window, 200 cell
       bus bits in the south strip and 48 in the north strip, the total is 1,895 (R38 to R41), most of it in one
       column of the corridor and the south strip beside the head-state macro's north-east corner. Routability mode
       clears the corridor but sends the spread cells into the south strip beneath the macros, and with that strip
       blocked during global placement and the bus registers in three lanes of their columns the total is 423 (R42
       to R45), in single tiles in the north strip and at the macros' pin edges, for placed mclk at -0.96 ns.
       The south macros' top edges on a route tile line and a north band of 24 bits gave 859 (R46). The detailed
       router on R45's global route came down from 215,760 markers to 894 (R47). Its met1 markers in the
       corridor and the QDR gap keep falling with each pass, but about 340 met4 markers at the pins of the rotated
       head-cache macros, whose met4 pins lie across met4's preferred direction, do not. They come from stubs that
       the router runs from half-track access points beside the macros' obstructions. With a met4 track 0.08 um
       inside each side edge and the pin centres on met3 tracks it puts a via3 in the pin instead, which clears the
       read-port edges and leaves 11 to 15 markers on each write-port edge in one-macro probes (R48), and the
       floorplan places the north row that way. Routing stays on the pending list.
     - runs R12, R13, R16, R17, R19, R20, R22, R23 to R26, R29 to R48
   * - D11
     - Five clock gates in each of the 256 bookkeeping rows made 1,431 gated clocks in the RTL. Verilator evaluates
       every one at each time step, so the bench runs took 42 to 76 s against 40, and the tree builder balanced
       1,280 gated branches of two to eight registers.
     - minor
     - Fixed. The rows are written with one enable for each field group, and synthesis turns each enable into a
       gate of the same cell with its test enable on scan_en, so the netlist keeps five gates a row and the RTL has
       151 gated clocks. All runs took 25.4 s against 75.6 s on one host. One gate a row with the fields held by
       enables had been tried first and taken back, as it added 10,315 cells of hold muxes, 15,598 tracks of
       global-route overflow against 10,880 (run R13) and placed mclk -1.56 ns against -0.50 (run R14).
     - bench run time in doc/verification.rst; runs R13, R14, R19
   * - D12
     - Twelve to sixteen backlogged queues requested in random order each pass dequeue at 0.95 to 0.98 with the D9
       fix, against the full rate that the interface promises. The four-entry table of parked continuations
       overflows (731 chain ends in 4,266 mclk cycles with 16 queues), and each such queue restarts through the
       refill path about 40 mclk cycles later. Group placement makes no difference. The same table also stays full
       of reads for queues whose head caches are full and that are no longer requested: when the workload's
       six-queue mix starts, all four entries hold such reads, 45 of 1,140 returns can neither continue nor park,
       and the mix reads 0.93 to 0.97.
     - serious
     - Fixed. The cycle model of ``model/dequeue_rate.py``, within 0.03 of the bench figures, rated the candidates:
       a table of 16 leaves the six-queue mix after backlog64 at 0.984, and giving up a waiting entry needs its take
       undone. The parked state is now a flag per queue, with the pointer in the head state, so no queue's parking
       holds up another's. A continuation held by free_stall waits instead of ending its list, and P0 parks the full
       head caches that a backlog fill leaves, which would otherwise need a refill each in the first pass of
       backlog64 while parking returns hold P0 (0.88 to 0.91 in that mix without it). Releases queue in 8 entries
       and never hold a pop: a first version that held pops while releases waited deadlocked test=secded, whose
       error table was full of elements that only those pops would free. Six, eight and sixteen backlogged queues
       run at 1.000 on seeds 1 to 4, backlog64 stays at 1.000.
     - test=workload, figures dequeue_rate_six, dequeue_rate_eight and dequeue_rate_sixteen; test=secded;
       prefetcher assertions on the parked flags and the release queue
   * - D13
     - With dequeues only and backlogs of 220, the free ring passes 448 pointers and spill mode drains the free
       input buffer at three pointers in four mclk cycles. free_stall then rises in 47 cycles of 4,000 and ends 34
       read chains, and the dequeue rate is 0.87 to 0.88. With no grant taken at all, as in the workload's
       dequeue-only window, it was 0.80 (0.8017 on seeds 1 and 2), and the stall level of 8 alone left it there.
     - minor
     - Fixed. A gathered node moves into a spill register and is written from there while the next is gathered,
       so spill mode drains the buffer at one pointer a cycle as long as each node is written within three cycles.
       The dequeue-only window reads 1.000 on seeds 1 to 4.
     - test=workload, figure dequeue_rate_dequeue_only
   * - D14
     - Traffic resumed 21 mclk cycles after an mrst_n release and 24 after an lrst_n release, against 16. The stop
       controller held the engines for its whole WAIT, although only QDR reads must wait, and pp_core_ready waited
       for the grant FIFO's walk of its unread grants. After that fix an mclk restart after an lrst_n that came
       during the stop still took 17 to 18 cycles, because the mclk sides saw the flush requests only when the core
       clock restarted, and their flushes lowered pp_core_ready for a full round trip after the lclk sides had their
       acknowledges.
     - moderate
     - Fixed. The WAIT holds the engines only while qdr_cal_req is high, and pp_core_ready leaves out the grant
       FIFO's flush. A reset side now stays closed until it sees its acknowledge fall, and pp_core_ready waits only
       for the mclk sides' own reset requests, so an lrst_n flush no longer lowers it. Resume is 10 to 12 cycles
       after an mrst_n release, 10 to 11 after an lrst_n release, 14 to 15 after the mclk restart and 13 to 14 after
       an lclk restart that follows an mrst_n (seeds 1 to 40). Every measured case fails its run above 16.
     - test=stop_restart, test=reset_mid; messages model
   * - D15
     - The free-pointer manager's input buffer of 20 with the stall at more than four relied on its pops. With
       the ring above 448, core_hold holding the spill writes and the grant FIFO full, nothing is popped, while
       fetch returns (up to 20 reads held by the prefetcher) and the grant FIFO's recovery walk after an lrst_n (up
       to 21 grants) are not stopped by the stall. Counted without pops, it could be asked for 35 pointers
       besides the walk's. No run had shown it.
     - moderate
     - Fixed. Recovered grants wait for the stall, and the buffer holds 40 entries against a worst case of 32 at
       the stall level of 8, counted without pops in the specification. The count was 39 before the parking per queue
       (row D12), when waiting continuations were read during the stall and four parked continuations were
       counted. The count's steps are assertions.
     - SVA input_buffer_bound, stalled_return_count, engine_free_after_stall, recovered_after_stall; test=exhaust
       (release burst, fails on a doubled grant with the stall taken out); test=directed_reset (lrst_n during the
       stall)
   * - D16
     - After the free-pointer manager's stall and the parking per queue were merged, test=secded stopped with 17
       requests outstanding, the oldest for queue 114, in its uniform traffic with errors. Queue 114 had been
       parked with a full head cache, its pops had queued its release and emptied the cache, and the release stood
       at the head of the full release queue. A release entered P2 while P1 and P2 held three reads, so P2 held
       four reads of other queues, which go out only with two error-table places free. The table held seven
       elements of queues that no request in the window wanted, and only the pops of queue 114's request could
       make way for them. With the first part of the fix, seeds 7, 8, 9, 15 and 35 of the same run stopped with
       the oldest request's release behind another release that P2 had no place for.
     - serious
     - Fixed. A release keeps P2's last place for the oldest dry request's read, as a take does, unless it is the
       release of that request's queue. When that release waits behind a release that P2 cannot take, the release
       at the head goes back to its parked flag and P0 releases it later. In the assertion build test=secded
       passed on seeds 1 to 40 and every other run on seeds 1 to 4, before test=secded gained its dry-request
       phase, and with that phase on seeds 1 to 4.
     - test=secded; SVA oldest_place_kept (fires at 16.1 us of test=secded without the fix) and
       oldest_release_bounded (fires on seeds 7, 8, 9, 15 and 35 of test=secded with the head release never
       parked again)
   * - M1
     - After a second mrst_n during a flush, the reset side completes on the acknowledge left over from the first.
     - serious
     - The reset side becomes ready only when the acknowledge has risen and fallen again. The crossing FIFO's responding side also stays blocked for one or two cycles after the request falls and flushes again if it rises.
     - flush_second_mrst; messages model; test=reset_mid
   * - M2
     - A domain reset again before its previous flush has completed cannot tell an old acknowledge from a new one.
     - moderate
     - None in the block: the integration notes require that a domain is not reset again until its ports are ready.
     - flush_second_lrst; messages model
   * - M3
     - A grant taken and used in an append within about one cycle of lrst_n is also recovered from the grant FIFO, so one pointer is both free and in a queue. Commands still in the enqueue FIFO are lost.
     - serious
     - The enqueue FIFO's write pointer has a fourth synchronizer stage and the core takes no command while the grant FIFO's mclk side flushes, so a command is taken only once the recovery walk's view holds the read of its grant. A command whose grant is recovered is discarded. The acknowledge synchronizer on that side has a third stage, so the cleared pointer still fills the longer synchronizer before the request falls. Resetting the lclk sides of the two FIFOs with mrst_n alone was not taken, because it changes what an lrst_n does at the ports.
     - case lrst_grant_race (tests/cases); messages model; test=directed_reset (a grant appended at once with lrst_n 0 to 4 lclk cycles later, ten trials)
   * - M4
     - A short mrst_n pulse leaves pp_core_ready high long enough for a stale grant to be appended.
     - serious
     - mrst_n also drives a reset synchronizer on lclk, which closes pp_core_ready and the four ports at once. They open one lclk cycle after it releases, because a high core_ready caught as the pulse cleared it can stay in the core_ready synchronizer until then.
     - short_mrst_core_ready; messages model; test=reset_mid
   * - M5
     - DISCARDED_RETURNS counted with a pointer that was cleared in the same cycle reads wrong.
     - minor
     - The count uses the synchronized pointer from the cycle before the request was seen. The interface states which returns near the reset the count may also take in, and that a return standing on pp_dret_data since earlier is dropped uncounted. test=directed_reset checks the exact count over 316 resets with pp_dret_ready low.
     - lrst_discarded_returns; test=directed_reset
   * - M6
     - pp_dreq_ready rises before the return FIFO has flushed, and the restarted scheduler's first request is discarded.
     - serious
     - pp_dreq_ready is gated by pp_core_ready, which waits for the mclk sides' flushes after an mrst_n, and by the
       return FIFO's lclk side, which stays closed until its own flush is complete.
     - dreq_ready_after_return_flush; test=reset_mid
   * - M7
     - An mclk reset while qdr_cal_req is high lets QDR writes reach the controller during recalibration.
     - serious
     - The core is held in WAIT as well as in DRAIN and STOPPED.
     - recal_mrst_writes; test=directed_reset
   * - M8
     - qdr_cal_req falls during DRAIN and qdr_cal_ack then rises with no request.
     - minor
     - DRAIN returns to RUN when the request falls.
     - recal_request_falls_in_drain
   * - M9
     - A continuation takes its element from the backlog a cycle before the return is counted, so the length reads one short and a queue can reach 4,096 elements.
     - serious
     - The continuation takes its element in the cycle the return is counted.
     - continuation_length; test=full_queue
   * - M10
     - Two returns and two bypasses to one bank on consecutive cycles overflow a two-entry write queue, and a hand-off queued behind a fetch can overwrite a newer fetch pointer.
     - serious
     - Write queues of four entries with E0 taking a command only while each bank holds at most one queued write, and hand-off only with no fetch in flight. Shown by analysis: the two-queue model cannot reach either case.
     - head_cache_bank_collision; handoff_behind_fetch; test=directed_queue
   * - M11
     - An mclk side reset by mrst_n is flushed for an lrst_n in the cycle after its own request falls. Its held view of
       the lclk pointer can still be from before the lclk side's clear, so DISCARDED_RETURNS grows by up to 31, or
       the grant FIFO walks stale rows and frees pointers that are in use.
     - serious
     - A side counts and walks at a flush only once its own handshake is complete, when its true count is 0.
     - flush_count_after_request_fall; messages model
   * - P1
     - An append to an empty queue is accepted at lclk cycle n and a request for it at n + 8. E0 is held for eight
       mclk cycles by a head-cache write queue, or mclk restarts with both waiting and the request crosses a cycle
       earlier, so D0 decides the request before the append's bookkeeping lands and returns status 3 (or a length
       one short).
     - serious
     - Each request carries the count of commands that the enqueue FIFO took eight lclk cycles before it, and DS
       picks it only once E0 has taken them.
     - test=directed_queue; the same runs on R52's final netlist (gatesim)
   * - P2
     - A register read every 100 lclk cycles among full-rate appends and dequeues. A response took the return path
       only in cycles without a completed request, the decoder's response queue filled and its command held the
       enqueue FIFO: appends fell to 0.26 a cycle and a response waited over 3,000 lclk cycles.
     - serious
     - A waiting response takes the return path ahead of D0, whose request is picked again.
     - test=config; the same runs on R52's final netlist (gatesim)
   * - P3
     - Register reads wait behind dequeues when lrst_n pulses, and the first response after the reset answers a read
       from before it (mclk stopped for recalibration at the reset).
     - serious
     - The responses of configuration commands that E0 took before the enqueue FIFO's flush are dropped and counted
       in DISCARDED_RETURNS.
     - test=directed_reset; the same runs on R52's final netlist (gatesim)
   * - P4
     - A corrected error in a next pointer names the tail that an append writes in the same cycle, and the
       continuation reads it in that cycle (read_with_write).
     - minor
     - Every read source is also compared with the writes that can enter the write register at that edge, and a
       match holds the read a cycle.
     - test=secded; the same runs on R52's final netlist (gatesim)
   * - P5
     - Uniform appends and requests with backlogs in QDR: E0 waits for the four-entry fetch-pointer hand-off queue,
       and the enqueue rate falls to 0.996 in some 20,000-cycle windows.
     - serious
     - A hand-off queue of eight entries, with E0 stopped at six.
     - test=workload; the same runs on R52's final netlist (gatesim)
   * - P6
     - Resume measured as the first grant, command and request after a reset release: the first grant came 25 to 34
       mclk cycles after an lrst_n, because the grant FIFO walked its unread grants back before acknowledging and
       refilled only after the handshake, and 18 to 21 with both resets released together.
     - serious
     - The walk runs beside the refill, each epoch starting at the first unread row, the refill starts from the
       acknowledge, and a side in the flush of its own reset acknowledges at once.
     - test=stop_restart; test=reset_mid; messages model; the same runs on R52's final netlist (gatesim)
