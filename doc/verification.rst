Timpani-QLM verification
========================

The block is verified at three levels: Murphi models of its protocols, a self-checking testbench of the whole
RTL with a reference model, and the project's own netlist simulations. Sign-off checks of the netlists and the
layout are made by the ``signoff`` command and are not repeated here.

Protocol models
---------------

Two Murphi models in ``model/murphi`` are checked with rumur by ``make model``. A cover statement that is never
reached counts as an error, so neither model passes vacuously.

``messages.m`` holds the messages between the two clock domains and the QDR controller: the flush request and
acknowledge of a crossing FIFO with Gray pointers, a reset of either side at any time (also while the other clock is
stopped), QDR reads with in-order fixed-latency returns and the write-to-read window, reads outstanding across an
mclk reset, recalibration with a reset during it, and grants and releases. It checks that no stale entry is popped,
that no return is matched to the wrong read, that every pointer has exactly one owner, and that nothing deadlocks.
It models one FIFO each way at a depth of 2, with the enqueue and grant pair and the request and return pair as
separate scenarios, a QDR latency of 2, a write window of 3 and a WAIT of 3 cycles. The enqueue and grant scenario
has one pointer and one reset of either domain, and the other scenarios two resets. The packet processor may append
a grant in the cycle in which it takes it. The grant FIFO's mclk side marks its unread rows at a flush, and a rule
of its own walks them one at a time in grant order, so the walk may stall for any time. Each epoch of that FIFO
starts at the row of the last epoch's first unread grant. Its mclk side refills from its acknowledge on, or once its
own request has fallen after mrst_n, and a push waits while its own row is still to be walked. A flush that meets
that side still in its own reset flush walks every grant of the early refill, and the lclk side's flush leaves those
grants in place. A side whose own reset flush is still pending acknowledges at once. The enqueue FIFO's mclk side
counts nothing in that phase, and the pointers of the commands it then discards are lost. When a reset side lowers
its request, no stage of its pointer synchronizer may hold a pointer other than 0 that was captured before the other
side's clear. A grant is pushed in the cycle in which the FIFO has room, a cycle earlier than the RTL's registered
grant path allows. The core is abstract, and the free stacks, SEC-DED, the error table and the grant FIFO's output
register with the walk's shadow entry are left out. ``make -C model/murphi counterexample SET='NAME: VALUE'`` checks
the model with one constant changed and passes only if rumur finds an error trace, for example with
``COMMAND_STAGES: 3`` or with ``COMMAND_WAITS_FOR_GRANT_FLUSH: false``.

``pipeline.m`` holds the mclk pipeline cycle by cycle: the pending cache, the bookkeeping rows with borrow and
carry, the head-cache write queues, bypass, the fetch-pointer hand-off, fold slots and continuations. It checks
pointer ownership, that each descriptor returned is the one appended, per-queue order, and deadlock. It models 2
queues and 2 head-cache slots, with a low-part threshold of 2, a high part up to 2, a pending cache of 2 entries, a
window of 2, a hand-off queue of 3, a QDR latency of 2, a write window of 3 and one corrected error a run. The run from
empty queues has 4 pointers and a length limit of 3. Two runs start from a chain already built in one queue: one
append short of a carry, with 6 pointers and appends to that queue only, and a backlog of 4 drained without
appends, which borrows twice.
Inputs arrive one a cycle and fold slots are chosen by the environment. A dequeue entry is picked one cycle before
D0 decides on it, and a request is picked no earlier than the cycle after it enters the window. D0 sees its row with
every write in it, and the forwarding that gives it that row is checked by the RTL assertions. The model's
prefetcher picks its queue in the cycle of the take. The RTL picks it at S2, two cycles earlier and from rows that
lag, which is safe because P0 takes a queue only while its row as forwarded to that cycle allows it. Popped
pointers are freed at D0 rather than D2. The model matches the pending cache at E2, and the RTL at E1 with the E2
write forwarded, which the RTL assertions check against the entry that hits. The free-pointer manager, the configuration decoder, return-FIFO space, core_hold, resets and uncorrectable
errors are left out. Two queues cannot reach a four-way bank collision or a hand-off starved behind other queues'
fetches, so those two rules rest on analysis.

After the change to the stop controller's WAIT and to pp_core_ready, ``make model`` ran on a host loaded by two flow
runs. messages.m passed (2,017,639 states in 283 s at two threads). pipeline.m did not finish its liveness check
within the 300 s limit at two or at four threads, so it failed in those runs, and passed alone at six threads with
one flow run beside it (645,712 states in 233 s). Both models are near the five-minute limit on a shared host.

For the change to the flush handshake described under `Resume after a reset`_, messages.m was brought to the RTL's
timing: a reset side opens in the cycle in which its synchronizer shows the acknowledge low again, core_ready rises
once the mclk sides' own reset requests have fallen, and a domain may be reset again once its sides are open. The
RTL counted a flush's discards, and walked the grant FIFO, as soon as the side's own request had fallen, where the
model waited for the whole handshake. With the model made to count as the RTL did, rumur found that an mclk side
reset by mrst_n and flushed for an lrst_n in the edge after its request fell counted from a pointer view taken
before the other side's clear (DISCARDED_RETURNS up to 31 too high, or a walk over stale grant rows). The RTL now
waits for the whole handshake as the model does. In two runs of ``make model NUM_CORES=4`` messages.m then passed
(2,080,201 states at two threads, in 174 s and 146 s). pipeline.m, which the change leaves alone, ran out of its
300 s in the first at a host load of about 13 and passed in the second (645,712 states in 262 s, load about 10). With
``FULL_HANDSHAKE: false`` the counterexample target still finds an error (a reset side opens with a pointer from
before the flush).

With the free-pointer manager's stall level, input buffer and spill register changed, and the grant FIFO's recovery
walk made to wait for its stall, ``make model NUM_CORES=4`` passed on a host with a load of about 25: messages.m
with 2,017,639 states in 184 s and pipeline.m with 645,712 states in 280 s, each at two threads. Neither model holds
the free-pointer manager, and messages.m takes the recovery walk without the wait, which only delays it.

After the parked state was kept per queue (review row D12), ``make model NUM_CORES=4`` passed again on a host with a
load of about 8 (messages.m 2,017,639 states in 178 s, pipeline.m 645,712 states in 265 s, two threads each).
Neither model holds parked continuations, the release queue or the parking of a full head cache by P0, so those
rest on the prefetcher's assertions and the bench. An assertion build of the bench (Verilator with ``--assert``,
the eleven runs on seed 1) fired nothing, and each new assertion (release_overflow, parked_twice,
taken_while_parked, pop_event_select_stale) was seen failing on a copy of the RTL with its rule broken.

For the merged RTL, make assertions passed (all eleven runs on seed 1, 36 s on a warm build and 104 s from a
fresh one) and make assertions-bad failed stop_restart on ack_only_when_stopped as it must. Two runs of ``make model
NUM_CORES=4`` after the merge passed messages.m (2,080,201 states in 215 s and 209 s, two threads) and ran out of the
300 s limit in pipeline.m's liveness check (two threads, host load about 3 to 5). After pipeline.m was cut (below),
``make model NUM_CORES=2`` passed on commit 232f679, which holds the merged RTL, with two flow runs on the host:
pipeline.m with 166,042 states in 81 s and messages.m with 2,080,201 states in 274 s, one thread each, so messages.m
ends 26 s inside the limit under that load. The models themselves are unchanged since they last passed. Neither model holds the prefetcher's
release queue, so the fix of review row D16 rests on its assertions and test=secded.

Each counterexample became a written case in ``tests/cases/`` and a row of the review table.

The prefetcher's group copies of its class registers and its stored write-window matches (runs R38 and R39) keep
the cycle behaviour, and the bench gives the same figures line for line (cycles 48,382 in test=workload). Two
assertions hold them: class_copy_equal holds every group's copy to the class that S1 chooses, and pending_window,
p2_window and read_window_choice, which were there before, hold the stored matches to a full compare with the
window. ``make assertions`` passed on the window change (all twelve runs, 43 s on a warm build). On copies of the
RTL with a rule broken, class_copy_equal fired in test=workload when every copy preferred class 1 over class 0, and
pending_window fired in test=workload when the waiting entries' matches shifted the wrong way, while test=secded and
test=directed_queue passed that copy. Synthesis stops unless it finds the 96 copy flops, and a copy of
``flow/synth.tcl`` without the keep attribute stopped with six.


To bring pipeline.m back inside the limit, its run from empty queues was cut from 5 pointers and a length limit of 4
to 4 pointers and a limit of 3. That run held 575,293 of the 645,712 states (the carry start 66,975 and the backlog
start 3,444). The search took about 100 s of the 334 s in the first row below, and rumur's liveness check, which
proves the states back from the drained ones pass by pass, took the rest. Each candidate was built as ``make model``
builds it and run at two threads, at most two candidates at a time, on a host with a load of about 7 to 14:

.. list-table::
   :header-rows: 1

   * - Candidate
     - States
     - Time (s)
   * - none (5 pointers, limit 4)
     - 645,712
     - 334
   * - limit 3
     - 592,462
     - 265
   * - idle words undefined (E2 tail word before a pending-cache hit, QDR word once the successor is cached)
     - 603,188
     - 309
   * - no corrected error from empty queues
     - 335,199
     - 140
   * - 4 pointers and limit 3 (taken)
     - 166,042
     - 68

The corrected error was kept, because without it from empty queues no replay meets a fetch of the other queue at the
QDR read port. The cut leaves out the states of that run in which five pointers are in use at once, for example two
queues of two with an append in E1, or a queue at a limit of 4. The chain starts keep their 6 pointers. Every
invariant, cover and the liveness check are unchanged, and every cover is still reached.
``make -C model/murphi counterexample MODEL=pipeline SET='TAKE_AT_RETURN: false'`` finds an error trace in the cut
model (bookkeeping length differs from the queue). With ``BYPASS_FALLBACK: false`` the model finds no error, and with
``HANDOFF_ONLY_IDLE: false`` it only misses the cover of a held P2 read, with 5 pointers as with 4, so the model does
not show that these two rules are needed. Two runs of ``make model NUM_CORES=4`` then passed (two threads each):
messages.m with 2,080,201 states in 192 s and 215 s, and pipeline.m with 166,042 states in 62 s and 65 s, at a host
load of about 4 to 7 counting the runs themselves. messages.m is unchanged and now sets the time of ``make model``.

For the grant FIFO's walk beside the refill, the early refill and the immediate acknowledge of a side in its own
reset flush (RTL of commit 1fe09bb), messages.m was brought to the RTL as described above.
``make model NUM_CORES=4`` on commit 8b3b3d7 passed at a host load of about 6 to 9, messages.m with 1,432,496 states
in 121 s and pipeline.m with 166,042 states in 53 s, two threads each. The state count fell from 2,080,201 because
the stages captured before a clear now hold one value and the snapshot is kept only once a side's own handshake is
done. Each new rule constant was then set to false on its own with one thread, on commit 35aa416 or on working
versions up to commit 8b3b3d7, which change only the check at a reset side's request fall:

.. list-table::
   :header-rows: 1

   * - Constant
     - Pointers
     - Result
   * - REFILL_AFTER_REQUEST_FALLS
     - 1
     - invariant "every pointer is in exactly one place" fails. After mrst_n a grant is pushed before the lclk
       side's flush, which discards it.
   * - PUSH_WAITS_FOR_WALK
     - 1
     - no error (1,235,830 states)
   * - PUSH_WAITS_FOR_WALK
     - 2
     - the same invariant fails. At the acknowledge for an lrst_n the refill overwrites a grant still to be walked.
   * - COMMAND_WAITS_FOR_WALK
     - 1 and 2
     - no error (the search with two pointers ran to its end at about 5.5 million states, and its liveness
       check was stopped)
   * - REFILL_FROM_ACKNOWLEDGE
     - 1 and 2
     - no error (1,258,191 states with one pointer, and a search of about 5.7 million states with two, whose
       liveness check was stopped)
   * - ACK_AT_ONCE_ONLY_IN_OWN_FLUSH
     - 1
     - no error (1,276,032 states)

The model takes a flop's change as settled at its own side's next edge, so an acknowledge raised one edge after the
clear is never caught before the cleared pointer, and the model cannot show that the three-cycle wait, or the case
in which it is skipped, is needed. With one pointer no grant is free while a row is still to be walked, so the
refill's wait for the walk shows only with two pointers, whose run does not fit the limit of ``make model``. The
core's wait for the walk gives no error even with two pointers, because its wait for the grant FIFO's flush already
lasts until the enqueue FIFO's own flush holds the commands from before the lrst_n, and every later command carries
a grant from a row already walked. COMMAND_STAGES: 3 and the constants FULL_HANDSHAKE, RESET_SPACING,
COMMAND_WAITS_FOR_GRANT_FLUSH, CORE_READY_OPENS_LATE, SNAPSHOT and DREQ_AFTER_RETURN_FLUSH set to false still give
errors. CORE_READY_CLEARED_BY_RESET: false gives none (1,278,283 states), and the search of the model before this
change found no error with it either (its liveness check was stopped), so it is now listed with the rules that the
model does not show to be needed. HOLD_IN_WAIT and DRAIN_FOLLOWS_REQUEST, which act on the QDR scenario alone, were
not run again.

The enqueue and grant scenario has one reset, so an lrst_n soon after an mrst_n and a flush during a walk are not
checked. With ``POINTER_RESETS: 2`` rumur finds a grant lost (37,876 states). After an mrst_n the grant FIFO's mclk
side lowers its request on the lclk side's acknowledge and refills. An lrst_n then drops that acknowledge and raises
the lclk side's request, and the flush for it starts while the mclk side is still releasing its own request, so the
grant pushed meanwhile is neither walked nor counted. In that RTL the walk, the row base and the discard count
waited for write_request_pending to be low, while the early refill waited only for write_request. The model pushes a
grant a cycle earlier than the RTL's registered grant path, so the case needs a bench run to confirm it. With
``POINTER_RESETS: 2`` the model also reported errors of its own making, because there a responding side's flush
removed entries that the other side pushed after it had refilled, and a flush on a side whose own flush was pending
marked no dropped entry lost.

For the walk of the early refill (RTL of commit 36036b3), messages.m was brought to the RTL as described above. A
flush that meets the grant FIFO's mclk side still in its own reset flush walks every grant of that refill, which the
constant WALK_IN_OWN_FLUSH turns off. The two errors of the model's own making were removed, because the RTL's read
side clears only its pointer at a flush and reads the grants of the early refill next, and the interface lets the
pointers of commands discarded without being counted be lost. The runs below used the rumur and compiler settings of
``make model`` on commit e96ed70, the first through ``make -C model/murphi`` and the others on copies with the
constants shown, at a host load of about 3 to 17. The last two rows are working versions that each lacked one of the
two corrections.

.. list-table::
   :header-rows: 1

   * - Model
     - Threads
     - Result
   * - ``POINTER_RESETS: 1``, as run by ``make model``
     - 2
     - no error, 1,432,496 states in 112 s, the same count as before the change
   * - ``POINTER_RESETS: 2``
     - 4
     - no error, 4,751,486 states in 366 s, liveness included and every cover reached
   * - ``POINTER_RESETS: 2`` and ``WALK_IN_OWN_FLUSH: false``
     - 1
     - invariant "every pointer is in exactly one place" fails (37,876 states), the lost grant described above
   * - ``POINTER_RESETS: 2``, the lclk side's flush deletes the early refill
     - 2
     - the same invariant fails (104,555 states). The lrst_n clears the lclk side's view of the mclk side's request,
       which it sees again after that request has fallen and a grant has been pushed.
   * - ``POINTER_RESETS: 2``, commands discarded in the own reset flush not lost
     - 2
     - the same invariant fails (726,178 states). A command that carries a grant of the early refill is discarded
       without being counted while the enqueue FIFO's mclk side still releases its request.

The lclk side can take a grant of the early refill before its reset while the mclk side still releases its request.
A copy of the two-reset model that stops at such a walk showed it (321,600 states at one thread). mclk makes no edge
while the lclk side sees the request fall, takes the grant and is reset, and the mclk side then sees the acknowledge
fall and the new request in the same edges. The walk returns that grant, which the packet processor dropped at
lrst_n with the others it held, so it is recovered and counted in RECOVERED_GRANTS as the interface allows for a
grant taken just before the reset. The two-reset run finds no pointer lost or doubled in this case. POINTER_RESETS
stays 1, because the two-reset run does not fit the 300 s limit of ``make model``. The model does not measure how
long before the reset an uncounted command was accepted, and pipeline.m, which the change leaves alone, was not run.

Testbench
---------

The testbench in ``tb/`` drives the block from the packet processor, scheduler, QDR controller and cell bus sides,
and checks every return against the reference model in ``model/qlm_model.sv``, which is written from the interface
document. The model holds the ordering rule as the interface states it: an append is seen by every request
accepted at least 8 lclk cycles after it, also while the enqueue port is back-pressured, a response waits at the
return port or mclk is stopped. A response to a command accepted before an lrst_n fails the run. Every run ends with
the pointer conservation check of the interface document. The QDR controller model fails a read of an address
written fewer than 8 cycles before, as the interface requires, and also one exactly 8 cycles after the write,
because the block holds a read while its address is in its window of eight writes. The runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - test=workload
     - full load over eight queue mixes, the rate figures, the activity for power, and three requests in a row to
       every queue, whose pops meet the refill started by the first, beside release-only commands that set
       free_stall. The backlogged mix fills every queue to 68
       elements and requests each once a pass. Three mixes then top six, eight and sixteen of those queues, drawn
       from at least two groups of 16, up to 96 and request each once a pass in a new order each pass, with the
       appends going to the same queues. After the rate figures every queue is filled to a backlog of 128, which
       carries, and requested down to a
       length of 63, which borrows and leaves the fold to a fold slot. The queues are filled one at a time, one
       of each group in turn, while the filled ones are requested, and the pops that leave fewer than 64
       elements check the length field exactly. Once the round robin has refilled the head caches, four
       requests in a row to every queue must each return within 14 lclk cycles. With no grant taken, every queue
       is then requested once a pass until the free ring spills, and the dequeue rate is measured over 600 cycles
       (dequeue_rate_dequeue_only). Last, every third queue is emptied and appends and requests go to uniformly
       random queues in every cycle, with the enqueue rate judged over two windows of 20,000 cycles (below)
   * - test=latency
     - request to return with the head cached and no contention
   * - test=stop_restart
     - mclk stopped through recalibration for 2,000 lclk cycles, lclk stopped for 2,000 mclk cycles, mrst_n and
       lrst_n each held for 1 to 12 cycles of their clock after the traffic drains, both released together
       after 1, 6 and 12 mclk cycles, an xrst_n, resume time
   * - test=reset_mid
     - each domain reset alone in mid-traffic, access in the first ready cycle, a reset while another clock is
       stopped, then mrst_n and lrst_n each held for 1 to 12 cycles of their clock in mid-traffic, resume time
   * - test=config
     - registers, invalid commands, release packets, counters, register reads among full-rate traffic (below)
   * - test=secded
     - single and double errors, statuses 1 and 2, counters. Then seven corrected elements that no request wants
       hold the error table, the 128 odd-numbered queues have their head caches emptied with a backlog left in
       QDR, and each is requested once, one at a time in a random order. Each of these dry requests must return
       within 64 lclk cycles (32 to 34 on seeds 1 to 4), which needs the dry-request pick, since the round robin
       may take up to 128 picks to reach a queue. Then continuations from corrupted next pointers, alone and in
       refill chains that run side by side (below)
   * - test=full_queue
     - a queue at 4,095 elements and the rejected append
   * - test=exhaust
     - unused pointers spent, grants from the free stacks with dequeues paused. Once the ring spills in the drain,
       96 held grants come back in a burst of release-only commands beside the dequeues, which sets free_stall,
       and every pointer is granted again afterwards
   * - test=directed_queue
     - review rows R1 to R4, R9, D1 and D6, pops of elements still in a head-cache bank's write queue,
       bypasses into one bank in most cycles among fetch returns, which fill that bank's write queue, and
       released reads of an entry written six cycles before, which wait in P2 on the write window, and appends
       requested 8 to 14 lclk cycles later (below)
   * - test=directed_reset
     - review rows R5 to R7, R10, D2 to D5 and M3, and DISCARDED_RETURNS past 4,096: 316 lrst_n pulses of one lclk
       cycle, each with 14 status-3 returns waiting, after which the counter must equal the returns discarded. The
       return offered on pp_dret_data when lrst_n falls is cleared with the lclk side and is not counted, because the
       count is made by the return FIFO's mclk side. An lrst_n in a burst of release-only commands beside dequeues
       from eight queues, so that the grant FIFO's recovery walk waits for free_stall. Four lrst_n pulses of 1 to 4
       lclk cycles with the grant FIFO full, each followed at once by a read of RECOVERED_GRANTS, which must
       already count every grant of the walk, and register responses waiting in the block at an lrst_n (below)
   * - test=capture
     - test mode with scan_en low: tclk on every domain, resets from the ports, outputs moving only after a
       rising edge of tclk

The rate windows are 1,000 lclk cycles for hot8 and for the backlogged mix, 600 for one backlogged queue and for
the six-, eight- and sixteen-queue mixes, and 500 for the uniform and balanced mixes, which run at the full rate.
Each window follows 200 cycles of its own traffic. The one backlogged queue is measured while the backlog fill appends to every other queue,
so the fill is that mix's enqueue traffic.

Six backlogged queues are the smallest spread for which the interface promises the full rate. The six-, eight- and
sixteen-queue mixes count toward the dequeue figure and print their own (dequeue_rate_six, dequeue_rate_eight and
dequeue_rate_sixteen). The appends pick their queue at random, so a backlog wanders during a mix. The top-up to 96
keeps every queue above 64, far more than a head cache holds, and every pop is refilled from QDR. Each mix follows
the ones before it, so it starts with the parking of the earlier mixes' queues left in place. The table gives the
figures of the RTL before and after the parked state was kept per queue (review row D12), from
``obj/bench +verilator+seed+N +test=workload +period_ns=12`` built from each RTL with the bench of this change:

.. list-table::
   :header-rows: 1

   * - Mix
     - Before, seeds 1 to 4
     - After, seeds 1 to 4
   * - six
     - 0.955, 0.997, 0.975, 0.963
     - 1.000, 1.000, 1.000, 1.000
   * - eight
     - 0.888, 0.892, 0.848, 0.890
     - 1.000, 1.000, 1.000, 1.000
   * - sixteen
     - 0.958, 0.958, 0.980, 0.958
     - 1.000, 1.000, 1.000, 1.000
   * - hot8
     - 0.902, 0.859, 0.883, 0.913
     - 0.886, 0.898, 0.891, 0.861
   * - backlog64
     - 1.000, 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000, 1.000
   * - uniform
     - 1.000, 1.000, 1.000, 0.996
     - 1.000, 1.000, 1.000, 0.996
   * - balanced
     - 1.000, 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000, 1.000
   * - one backlogged
     - 0.180, 0.178, 0.178, 0.177
     - 0.177, 0.178, 0.177, 0.177

Before the change the four parked entries held reads of queues of the earlier mixes, which were no longer requested,
so a return of the mix's queues that filled its head cache ended its list, and the queue was fetched again through
the refill path. A continuation held by free_stall ended its list the same way. hot8 picks its queue at random for
every request and stays a listed miss (review row D7). It sets the dequeue figure.

Before the same change, with a backlog of 64 in a quarter of the queues (four in every group) and the requests
spread over them once a pass, the dequeue rate was 0.983 over 1,000 cycles and pp_dreq_ready fell in 9 of them.
With the requests spread over the 16 queues of one group, each with a backlog of about 60, it was 0.8925 for group
14, 0.9000 for group 3 and 0.9200 for group 10 without queue 171, measured in windows of 400 cycles that follow the
workload's backlog64 window (seed 1), and pp_dreq_ready fell in 32 to 41 of them. These mixes have not been
measured since, and the bench holds no rate check for them. The workload's mix over all 256 queues runs at the full
rate.

Resume after a reset
~~~~~~~~~~~~~~~~~~~~

Resume is measured as the first transfer of the work that waited for the restart. After a reset release that is
the latest of the first grant offered (the first rising lclk edge with pp_grant_valid high), the first command
accepted and the first request accepted. The packet processor presents a register read and a request from the
reset on and holds pp_grant_ready high from the release, and a reset of both domains counts from the later
release. After an mclk restart, with QDR work waiting, it is the first QDR command, counted from the cycle in which
the block sees qdr_cal_req low. After an lclk restart it is the first transfer at the lclk ports, counted from its
first rising edge. A port that stayed ready through the stop does not count, and the figure is rounded up to whole
mclk cycles. The stop_restart and reset_mid runs fail when any case exceeds 16 mclk cycles, judged at the end of the
run after its conservation checks, and restart_resume_mclk is the stop_restart run's worst case.

On commit 04efbf3 (``obj/bench +verilator+seed+1 +test=NAME +period_ns=12`` of the assertion build) the commands and
requests come 9 to 14 mclk cycles after a reset release of one domain and 16 to 17 after both, and the grant sets
the figure:

.. list-table::
   :header-rows: 1

   * - Case
     - First grant (mclk cycles)
     - Run
   * - lrst_n of 1 to 12 lclk cycles after a drain
     - 23 to 35
     - stop_restart
   * - lrst_n of 1 to 12 lclk cycles in mid-traffic
     - 21 to 33
     - reset_mid
   * - mclk restart after an lrst_n during the stop
     - 36
     - reset_mid
   * - mrst_n of 1 to 12 mclk cycles, drained or in mid-traffic
     - 15 to 19
     - both
   * - mrst_n and lrst_n released together
     - 21 to 22
     - stop_restart
   * - lclk restart after an mrst_n during the lclk stop
     - 20
     - reset_mid

stop_restart ends with restart_resume_mclk 35 and fails in 19 of its 30 cases, reset_mid in 22 of 29. After an
lrst_n the grant FIFO's mclk side returns its unread grants to the free pool before it acknowledges the flush, and
only then refills. After an mrst_n the grant comes 14.4 to 18.2 mclk cycles after the release, counted at the first
edge at which pp_grant_valid is high, so most of those cases lie 1 to 3 cycles over the limit. The mclk restart
(2 cycles), the lclk restart (1) and xrst_n (6) are within it.

The figures and tables below were made with the earlier measure, the first rising edge at which an lclk port was
ready or transferred, or a QDR command was issued.

Two changes brought every case under 16 on that measure. First, the stop controller held the engines through its 16-cycle WAIT
after mrst_n, and pp_core_ready waited for the grant FIFO's recovery walk of up to 17 unread grants after lrst_n.
The WAIT now blocks only QDR reads (the engines are held in it only while qdr_cal_req is high, as the message model
already had it), and pp_core_ready leaves the grant FIFO's flush out, because that FIFO's read side presents nothing
until its flush is acknowledged and the core takes no command meanwhile.

Second, an mclk restart after an lrst_n that came while mclk was stopped still took 17 to 18 cycles. The lclk sides
raised their flush requests during the stop, and pp_core_ready came back two lclk cycles after lrst_n, because the
stopped mclk sides had not yet seen the requests. core_ready then included every mclk-side flush, so it fell when
the core clock restarted and the flushes began, and the lclk ports waited for a full round trip after their own
handshakes. In reset_mid with seed 1, counted in mclk cycles from the cycle in which qdr_cal_req is seen low:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - qdr_cal_req seen low, the gate enable rises
   * - 1
     - first core clock edge, the request synchronizers take the lclk sides' requests
   * - 3
     - the mclk sides start their flushes, core_ready falls
   * - 5.1
     - pp_core_ready falls on lclk
   * - 6
     - the acknowledges rise
   * - 8.3
     - the lclk sides see the acknowledges and lower their requests, and their FIFOs are ready
   * - 11
     - the mclk sides see the requests fall and lower their acknowledges
   * - 13
     - the mclk sides' flushes end after their two settling cycles
   * - 14
     - core_ready rises
   * - 15.8
     - pp_core_ready rises after its two synchronizer stages
   * - 16.8
     - first transfer, counted as 17

A reset side now stays closed after its request falls until its acknowledge synchronizer shows the acknowledge low
again, and opens in that cycle. This is the message model's FULL_HANDSHAKE rule, which the RTL had met only through
core_ready. core_ready waits only for the mclk sides' own reset requests, as in the model, so the flushes of an
lrst_n no longer lower it, and the dequeue port also waits for the return FIFO's lclk side, the model's
DREQ_AFTER_RETURN_FLUSH rule. In the same case the lclk ports now open when their own handshake is complete, after 8
mclk and 4 lclk cycles and three synchronizer waits of up to one period each, which comes to 12.3 to 15.4 mclk
cycles at any phase of the two clocks. With seed 1 the lclk requests fall at cycle 8.7, the acknowledges at 11, and
the first transfer comes at 14.0, with pp_core_ready high throughout.

The figures below were measured with the programs built by ``scripts/assertions.sh`` from each RTL version
(``obj/bench +verilator+seed+N +test=NAME +period_ns=12``), seeds 1 to 40 for the last two columns. The first
column is that of the runs before either change, with seed 1.

.. list-table::
   :header-rows: 1

   * - Event (run)
     - Before (mclk cycles)
     - After the WAIT change
     - Now
   * - mclk restart (stop_restart)
     - 2
     - 2 to 4
     - 2 to 4
   * - lclk restart (stop_restart)
     - 1
     - 1
     - 1
   * - mrst_n release (stop_restart)
     - 21
     - 9 to 11
     - 10 to 12
   * - lrst_n release (stop_restart)
     - 24
     - 13 to 14
     - 10 to 11
   * - xrst_n release (stop_restart)
     - 6
     - 6
     - 6
   * - mrst_n release in mid-traffic (reset_mid)
     - 22
     - 10 to 11
     - 10 to 11
   * - lrst_n release in mid-traffic (reset_mid)
     - 24
     - 13
     - 11
   * - xrst_n release in mid-traffic (reset_mid)
     - 6
     - 6
     - 6
   * - mclk restart after an lrst_n during the stop (reset_mid)
     - 29
     - 17 to 18
     - 14 to 15
   * - lclk restart after an mrst_n during the lclk stop (reset_mid)
     - not measured
     - 13
     - 13 to 14

With the RTL after the WAIT change, reset_mid now fails at the mclk restart after the lrst_n (17 cycles, seed 1).
In signoff's bench check restart_resume_mclk fell from 14 to 11.

The handshake change moves the start of every run after power-on as well, which acts on the random mixes like a new
seed. On the sign-off seed the enqueue rate reads 0.9983, the dequeue rate (hot8) 0.897 against 0.902, the
six-queue mix 0.9417 against 0.955 and the exhaust run's enqueue rate 0.916 against 0.924. Over seeds 1 to 4 hot8
read 0.859 to 0.913 before and 0.850 to 0.906 after, and the six-queue mix 0.955 to 0.997 before and 0.942 to 0.972
after. Neither change alters the block between resets.

Ordering, register responses and corrupted pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five phases judge rules of the interface that the random traffic rarely reaches. Each is the last phase of its run,
except the register reads, which come before test=config's traffic with back-pressure. In the phases that can meet
them, misses of the ordering rule are collected by the model and judged at the end of the phase, after the phase's
own figures, so that one run shows every case.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Judged
   * - test=directed_queue
     - An append to an empty queue, or to one of a single element, requested 8 to 14 lclk cycles after it was
       accepted: 48 times under full-rate traffic (appends with releases whose bypasses go to one head-cache bank
       among the fetch returns of six backlogged queues, a register read every 16 commands, a request in every
       cycle), and 7 times each with mclk stopped for a recalibration
     - no status 3 and no length short of the appends seen
   * - test=config
     - 4,000 lclk cycles of appends and requests in every cycle to uniformly random queues, empty ones included, with
       a FREE_COUNT read every 100 cycles that does not wait for its response
     - commands accepted at 0.99 a cycle or more, every response within 200 lclk cycles of its read
   * - test=directed_reset
     - Six lrst_n pulses of 1 to 4 lclk cycles while requests to 24 queues with cached heads fill the return FIFO
       and the dequeue window with pp_dret_ready low and three register reads wait for the return path, the last
       two with mclk stopped for a recalibration at the reset
     - no response to a read accepted before the reset, and the read presented from the reset on answered
   * - test=secded
     - 12 single-bit errors in the next-pointer field of a list entry that turn the pointer into the entry of
       another queue's full head cache, to which an append writes as the refill follows the raw pointer
     - no QDR read of that entry within 8 cycles of its write (QDR controller model)
   * - test=secded
     - Eight queues of 36 elements, every third QDR entry from the sixth on with a single-bit error in its next
       pointer (82 errors), requested four at a time in turn, nine rounds
     - every element returned once, in order and unaltered, CORRECTED_ERRORS equal to the QDR reads of entries
       that hold a single-bit error, pointer conservation, and that the phase reached its case (below)

The response bound follows from what can stand ahead of a read. It waits behind at most 15 commands in the enqueue
FIFO, and its response behind the 8 requests of the dequeue window, D1, D2 and the 16 returns of the return FIFO,
which with the crossings comes to about 50 lclk cycles. With requests only to queues that hold elements the longest
response was 21 lclk cycles. The limit of 200 leaves the block free in how it shares the return path.

In the corrupted-pointer phase the packet processor chooses two held pointers that differ in one bit, X for the
last cached element of one queue and X with that bit flipped for an element of another, whose entry carries the
error. The refill after four pops reads the entry before it in mclk cycle t, the corrupted one at t + 6 and X at
t + 12. The append that writes X is moved in each case by the distance it missed t + 12 by in the case before, both
seen at the QDR ports, so the write meets the read whatever the phase of the clocks.

In the refill-chain phase the bursts of four pops empty each queue's head cache, so its refill follows the chain
by continuations, and several chains run side by side, which keeps the QDR read port busy in most cycles. A
continuation sent from a corrupted pointer is dropped on return and read again from the corrected pointer. The
prefetcher tracks its reads in flight in eight places, so the eighth read after the dropped one takes its place,
and no read after it may be dropped with it. The phase fails unless some corrupted pointer was followed by a read
of its address and then of the corrected one within 16 reads, and unless for at least one of these the eighth
read after it went out in the cycle after the seventh. On seeds 1, 3, 5 and 9 of test=secded it counted 32, 34, 42
and 44 continuations read again, of which 11, 18, 24 and 26 had the eighth read in the next cycle, so the case
that matters arises in every run. The phase fails on a copy of the RTL whose drop flag is cleared at the tail only
in cycles without an accepted read (``if (!(accepted))`` at line 710 of ``qlm_prefetch.sv``): a refill is
dropped, its queue's requests are never answered, and the run stops with ``enqueue or dequeue script did not
complete`` on all four seeds. With the phase cut to one queue its reach check fails (``no read took the place of
a dropped continuation in the cycle after the read before it``), since one chain reads once every six cycles.

On the RTL of commit 04efbf3 the first four phases fail (``obj/bench +verilator+seed+1 +test=NAME +period_ns=12``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - test=directed_queue
     - 46 of the 48 full-rate cases return status 3 (the first 10 cycles after the append), all 7 stopped cases
       on empty queues return status 3 (the first 8 cycles after), and all 7 on queues of one element return
       length 0 where 1 is due
   * - test=config
     - commands accepted at 0.2587 a cycle, pp_enq_ready low in 3,165 cycles, the longest response 3,161 lclk
       cycles, and 105 requests miss an append
   * - test=directed_reset
     - 2 responses from before a reset leave after it, one in each case with mclk stopped. The four cases with
       mclk running pass.
   * - test=secded
     - the first case reads X 0 cycles after its write (``QDR read of address 843 0 cycles after its write`` at
       112,500.7 ns without assertions, read_with_write in the assertion build), on seeds 1, 2, 3, 4 and 9

With the ordering rule held without exception, test=config also fails in its traffic with back-pressure, whose
register reads hold the configuration decoder while pp_dret_ready is low (empty return for queue 217, whose element
was appended 9 cycles before the request, commit 176cbd9), and test=reset_mid needed the model's account of a queue
whose last elements are uncertain after an lrst_n (a pointer popped ahead of them only may be the sentinel).

One case was not made to fail. An lrst_n with mclk running, while register responses wait behind dequeues, did
not return a response from before the reset in the six forms tried (requests to random queues with reads every 40
lclk cycles, one backlogged queue requested in every cycle, and the form kept), because the flush took the
responses while the window emptied.

Enqueue rate over standing backlogs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last phase of test=workload judges the enqueue rate under uniform traffic once the queues hold backlogs in QDR.
Every third queue is first emptied of the backlog that the earlier phases leave. The packet processor then offers an
append in every lclk cycle and the scheduler a request, each to a uniformly random queue, and every grant and return
is taken. A request that finds its queue empty returns status 3, so the other queues keep their backlogs. After
3,000 cycles two windows of 20,000 lclk cycles are measured, and the run fails if the enqueue rate is below 0.999
in either. enqueue_rate_uniform_backlog is the lower window. The longest queue holds at most 124 elements at the
end on seeds 1 to 6, far below the length limit.

The emptied queues make the fault show within two windows. An append to a queue with no backlog in QDR hands the
queue's new tail to the prefetcher's head state, and that write must wait for a cycle in which no fetch return
writes the head state, which the returns of the backlogged queues take in about three mclk cycles of four (commit
e3d999c). While the hand-off queue is full the enqueue engine holds the command. From the workload's end state, in
which 248 queues hold more than 8 elements, few appends hand off, and in a run of six windows without the emptying
the prefetcher before commit e3d999c first fell below 0.999 in the third (1.0000, 1.0000 and 0.9989 on seed 1).

The rates below were measured with ``obj/bench +verilator+seed+N +test=workload +period_ns=12`` built by
``scripts/assertions.sh`` on commit b211140, once with the RTL as it is and once with ``qlm_prefetch.sv`` given as
a replacement in which the change of commit e3d999c (a hand-off queue of eight entries, E0 stopped at six, against
four and two) is reversed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before e3d999c
     - Now
   * - 1
     - 0.9981, 0.9972
     - 1.0000, 1.0000
   * - 2
     - 0.9990, 0.9964
     - 1.0000, 1.0000
   * - 3
     - 0.9982, 0.9990
     - 1.0000, 1.0000
   * - 4
     - 0.9990, 0.9992
     - 1.0000, 1.0000
   * - 5
     - 0.9988, 0.9992
     - 1.0000, 1.0000
   * - 6
     - 0.9974, 0.9987
     - 0.9998, 1.0000

On the sign-off seed the RTL before the change fails with ``BENCH FAIL uniform appends and requests over standing
backlogs: enqueue rate below 0.999 in windows 0 (0.9981) 1 (0.9972) of 20000 lclk cycles``, with pp_enq_ready low
in 38 and 55 cycles of the two windows, against none now. Seed 4 passes that RTL, so two windows catch the fault on
the sign-off seed and on five of the six seeds, not on every seed.

Free-pointer manager stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-backlogged mix measures the enqueue rate while the backlog fill appends to empty queues. Each such append
frees the queue's old tail, and together with the backlogged queue's frees about 0.99 pointers a cycle enter the
free-pointer manager's input buffer, which pops one. With the stall at more than four pointers, registered and
overshooting by two or three cycles, a monitor in a scratch build of the sign-off seed counted 21 mclk cycles of
stall in nine bursts against 11.7 spare cycles, and the enqueue FIFO, whose synchronizers hold about 7 of its 16
entries, ran full three times (pp_enq_ready low in 3 of 600 lclk cycles). The stall is now set at more than eight
pointers, the input buffer holds 40 entries, and recovered grants wait for the stall, which the specification's
count of the worst case needs. The figures are the workload's enqueue_rate, from ``obj/bench +verilator+seed+N
+test=workload +period_ns=12`` (seed 1 is the sign-off seed):

.. list-table::
   :header-rows: 1

   * - Seed
     - Stall at four, 20 entries
     - Stall at eight, 40 entries
   * - 1
     - 0.9950
     - 1.0000
   * - 2
     - 0.9983
     - 1.0000
   * - 3
     - 1.0000
     - 1.0000
   * - 4
     - 1.0000
     - 1.0000

A probe in a scratch build saw no stall in any of the workload's mixes on seeds 1 to 4, and at most 7 pointers
held.

Other workload figures moved with the stall level, on the same commands:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stall at four, seeds 1 to 4
     - Stall at eight with the spill register, seeds 1 to 4
   * - dequeue_rate_hot8
     - 0.9020, 0.8590, 0.8830, 0.9130
     - 0.9080, 0.8820, 0.8810, 0.8940
   * - dequeue_rate_six
     - 0.9550, 0.9967, 0.9750, 0.9633
     - 1.0000, 0.9917, 1.0000, 1.0000
   * - dequeue_rate_one_backlogged
     - 0.1800, 0.1783, 0.1783, 0.1767
     - 0.1783 on every seed

On that RTL a stall also kept returns from continuing their read chains, which may account for the six-queue mix's
gain. That was not traced. Since the parking per queue (review row D12) a continuation waits through the stall
instead.

With dequeues only and no grant taken, every free goes to the spill path once the ring holds more than 448
pointers (review D13). The path gathered three pointers in three cycles and wrote them in the fourth, so it drained
the buffer at three pointers in four mclk cycles, below the 15 in 16 that the dequeues free, and free_stall held the
dequeues. The stall level of 8 alone did not change that. A full node now moves into a spill register and is
written from there while the next is gathered. The workload's dequeue-only window reads:

.. list-table::
   :header-rows: 1

   * - RTL
     - dequeue_rate_dequeue_only
     - Seeds
   * - stall at four, 20 entries
     - 0.8017
     - 1 and 2
   * - stall at eight, 40 entries
     - 0.7967 to 0.7983
     - 1 to 4
   * - with the spill register
     - 1.0000
     - 1 to 4

With the spill register none of the workload's rate windows sets the stall, so three cases drive it. In the
workload's request bursts to every queue the packet processor returns each grant it takes in a release-only
command, and free_stall was set in 753 mclk cycles of that phase with at most 11 pointers held (seed 1). The exhaust
run releases 96 held grants beside its drain once the ring spills. In a scratch build with the stall taken out, the input buffer
took 52 pointers there and the run failed on a doubled grant. With the stall, free_stall was set in 51 mclk cycles
and at most 11 pointers were held (seed 1). In directed_reset an lrst_n falls 16 lclk cycles into a burst of 48
beside dequeues from eight queues, and the grant FIFO's recovery walk waited for the stall in 6 of its cycles
(seed 1).

An assertion build of the bench (Verilator with ``--assert`` over design.json's files and the bench's, top
timpani_qlm_tb, all 11 runs on seed 1 and the workload on seeds 2 to 4) fired nothing. Each new assertion of the
free-pointer manager was seen failing in a scratch copy of the RTL with one step broken: input_buffer_bound and
input_buffer_overflow with the stall taken out and the spill writes held, engine_free_after_stall with the engines
seeing the stall a cycle late, recovered_after_stall with the walk not waiting and a stall at any pointer held (run
reset_mid), and stalled_return_count with the dequeue pops and P0 not waiting for the stall.

Two weaknesses remain. The functional bench sees a lost or doubled free pointer only when the pointer is granted
again within the run, which only the exhaust run does: with the stall taken out and the spill writes held, the
workload passed with 67 pointers written into the 40 entries, and only the assertion build failed. And in
directed_reset, an lrst_n 6 to 9 lclk cycles into the release burst, before the stall has backed up the enqueue
FIFO, made the conservation check of the next case (R7) fail by one pointer, with the RTL before this change as
well (scratch runs, seed 1). The cause was the bench model's account of discarded commands, found later with the
RECOVERED_GRANTS phase's first form and described there. With the model corrected, a scratch copy of the bench with
the lrst_n 4 to 18 lclk cycles into the burst passes on seed 1 (4 to 12 failed before the correction). The run keeps
the lrst_n at 16 cycles, where the walk meets the stall.

Stall and parking together
~~~~~~~~~~~~~~~~~~~~~~~~~~

The free-pointer manager's stall and the parking per queue each passed the bench alone. Merged, test=secded stopped
in its uniform traffic with errors, 17 requests outstanding and the oldest for queue 114, with free_stall low. A
probe in a scratch copy of the prefetcher showed the state that held from 29.5 us to the watchdog at 68.0 us
(seed 1):

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - dequeue window
     - the oldest request, for queue 114, waiting dry with no read in flight
   * - release queue
     - 8 of 8, queue 114's release at the head, from a pop while the queue was parked
   * - P1 and P2
     - 0 and 4 reads, of queues 250, 50, 194 and 162, none the oldest request's
   * - error table
     - 7 of 8, elements of queues 42, 34, 170, 26, 106 and 138, none requested in the window

A P2 read that is not the oldest request's needs two free error-table places, and the release needed P1 and P2 to
hold three reads or fewer. A release had taken P2's last place, which a take leaves for the oldest request's read,
so nothing moved. With releases made to leave that place, seeds 7, 8, 9, 15 and 35 of the run still stopped, now
with the oldest request's release behind a release that P2 could not take. The head release now goes back to its
parked flag in that case (review row D16). In the assertion build, test=secded passed on seeds 1 to 40 and the
other runs on seeds 1 to 4, before test=secded gained its dry-request phase. With that phase, ``make assertions``
passes (all eleven runs, 104 s) and test=secded passes on seeds 1 to 4. Of the 40 seeds, 17 park a release again, 1 to 8 times a run, and the sign-off seed does not.
Two assertions in the prefetcher cover the class: oldest_place_kept (P1 and P2 hold at most three reads of other
queues while the oldest request waits dry) fires at 16.1 us of test=secded without the fix, and
oldest_release_bounded (the oldest request's queued release reaches P1 within 256 cycles outside stalls and holds)
fires on seeds 7, 8, 9, 15 and 35 with the head release never parked again.

The input buffer's worst case was counted again for the merged prefetcher (32 of 40 entries, specification). During
the stall no pop is made, and P0, the release queue and the waiting continuations start no read, so only the reads
in flight and those in P1 and P2 can free a pointer. stalled_return_count now checks 13 such frees. A probe of the
merged RTL (scratch build, seed 1) saw the stall set in 754, 64 and 11 mclk cycles of the workload, exhaust and
directed_reset runs, with at most 11, 11 and 10 pointers held, and no fetch return freed a pointer while the stall
was set, so the bench leaves that part of the count untested. A scratch copy whose prefetcher started reads during
the stall, with the stall level lowered to one pointer, still did not exceed 13 such frees, and stalled_return_count
at 13 has not been seen failing.

On the merged RTL with the fix, the workload reads dequeue_rate_hot8 0.869, 0.884, 0.881 and 0.864 on seeds 1 to 4
(``obj/bench +verilator+seed+N +test=workload +period_ns=12`` of the assertion build), against 0.886, 0.898, 0.891
and 0.861 with the parking per queue alone. The six-, eight- and sixteen-queue mixes, backlog64, uniform, balanced
and the dequeue-only window read 1.000 on every seed, and the one backlogged queue 0.1767.

Release decision timing
~~~~~~~~~~~~~~~~~~~~~~~

With the stall and the parking merged, ``make place NUM_CORES=4`` placed mclk at -1.813 ns, the figure of the CI
rehearsal. The worst path ran from the dequeue window's entry_leaving[0] through the oldest request's queue, its
compare with release_queue[release_head], release_issue and P0's hold into the 256-queue compares of the S2 group
picks (group_pick[0], 13.05 ns against 11.24 ns required). The prefetcher was changed in three steps, none of which
changes its behaviour in any cycle:

- The head release's match against the window's first two entries is registered from the values that the release
  queue, its head and the window will hold, so release_urgent selects a flag.
- The group picks for a held S1 are made beside the others, so P0's hold only selects among registered candidates,
  and an advanced group restarts after its own registered pick rather than after the shared member_found.
- The late pushes of the release queue only select precomputed match flags, the return's push is added last to the
  release count, and rotate_pick masks with compares instead of a shift. Yosys's share pass had merged the shifts of
  the two group-pick candidates under P0's hold and the advance select, which put both selects back in front of the
  picks.

The figures are from the summary of ``make place check-floorplan check-floorplan-cases NUM_CORES=4`` after each
step (the first row from ``make place NUM_CORES=4``). The three later runs passed the floorplan check and its four
bad cases.

.. list-table::
   :header-rows: 1

   * - RTL
     - mclk WNS / TNS (ns)
     - lclk WNS (ns)
     - xclk WNS (ns)
     - Utilization at the floorplan
     - Worst mclk path
   * - merged, before
     - -1.813 / -98.17
     - 0.220
     - 2.258
     - 46.5 %
     - entry_leaving[0] to group_pick[0]
   * - release match registered
     - -0.936 / -42.73
     - -0.038
     - 2.271
     - 46.6 %
     - p1_valid to group_pick[10]
   * - held picks apart
     - -1.084 / -26.46
     - -0.013
     - 2.272
     - 46.7 %
     - write_pop_select[42] to release_head_front[0], through return_room
   * - late selects last (kept)
     - -0.451 / -11.56
     - -0.017
     - 2.263
     - 46.8 %
     - s0_class_any[1] to s1_group_select[4]

In the kept RTL the worst mclk path is S1's class choice, whose net also feeds the 256 compares of the group picks,
so the group select is found at the end of their buffer tree. The next are a row of the book to continue_ok
(-0.360 ns) and the class to group_pick[25] (-0.255 ns). The lclk path is core_ready_lclk to the pp_dreq_ready
output, which the RTL changes do not touch and which read 0.220 ns in the first run. A fourth step registered the
class a second time for the 256 compares. It took the S1 path out of the 16 worst endpoints, but the run read mclk
-1.023 ns (TNS -24.43 ns), from fill_queue[4] to entry_blocked[0] through 41 buf_1 rebuffers in series (7.3 ns). The
place stage's chain removal had left 56 such links after its second repair. That step was not kept, and
the -0.40 ns aim is missed by 0.05 ns. Routed timing was not run.

The assertion release_urgent_stale checks in every cycle that release_urgent equals the compare of
release_queue[release_head] with oldest_queue, and member_pick_ahead still checks every S2 pick against one made from
the registered vector. ``make assertions`` passed after each step. In the assertion build of the kept RTL, test=secded
passed on seeds 1 to 40 and the workload on seeds 1 to 4, and the workload read the figures of the merged RTL (hot8
0.869, 0.884, 0.881 and 0.864, cycles 48,382 on seed 1). The same bench built with the merged RTL's prefetcher,
dequeue engine and core (``scripts/assertions.sh`` with those three files replaced) wrote the same log as the kept
RTL, apart from Verilator's run-time lines, for the eleven runs on seed 1, test=secded on seeds 1 to 40 and the
workload on seeds 2 to 4. The logs hold the bench's messages and figures, not a trace of every cycle.
release_urgent_stale was seen failing on two scratch copies: one without this cycle's pushes in the next head's
match (at 15.2 us of the workload and 62.2 us of directed_queue, while test=secded passed on seed 1), and one whose
registered match never follows the head's advance (at 4.8 us of test=secded). The pipeline model in
``model/murphi`` is unaffected because the cycle behaviour is unchanged, and ``make model`` was not run.

``signoff run signoff/timpani_qlm.toml --only lock,design,bench,coverage,mutants -j 4`` passed all 17 bench items
with rtl_simulation_s 36.4 s, coverage 98.9 % of lines and 98.5 % of branches, and mutants 26 of 30 and 18 of 20,
the survivors being those listed below. Its figures line reads dequeue_rate and dequeue_rate_hot8 0.869,
enqueue_rate 1, the other dequeue mixes 1 apart from one_backlogged 0.1767, cycles 48,382, dequeue latency 12 lclk
cycles, restart_resume_mclk 11 and exhaust_enqueue_rate 0.91.

Parked flags in the bookkeeping rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R32's global route put the worst congestion in the corridor where the prefetcher's 256 parked flags met the
256-queue picks, so the flag was moved into the bookkeeping rows with the selection logic that depends on it (see the
specification). The flag's writes now land a cycle after the decision and every read takes them as landing writes,
so the behaviour is meant to be unchanged in every cycle.

Two comparisons against main at commit e42765e were made, both on seed 1. The eleven runs of ``signoff run
signoff/timpani_qlm.toml --only lock,design,bench`` wrote the same logs apart from Verilator's run-time lines, with
the same figures (hot8 0.869, cycles 48,382). The same bench was also built with a scratch module, not kept, bound
into ``qlm_core``, which wrote at every mclk edge the core's outputs, the ports between its units and 20 prefetcher
signals (p0_release, pop_queued, room_queued, release_repark, p0_parked, the release count, the S0 group flags, the
S1 and S2 picks and P1). The eleven traces are identical, apart from p0_parked in the first cycle of the mid-run
resets of stop_restart and reset_mid. The P0 read now comes from registers without a reset, and its only use,
p0_release, is gated by p0_valid, which is 0 then.

``make assertions`` passed with 102 assertion statements, and ``make assertions-bad`` failed as it must. Of the new
assertions in ``qlm_queue_book``, take_parked_read, pop_parked_read, repark_select_stale and release_select_stale
were each seen failing on a scratch copy of the module with the forwarding or the registered select broken
(repark_select_stale on test=secded with seed 7). parked_twice and taken_while_parked moved from the prefetcher and
now read the rows' flags. They were not seen failing in their new place, because the three broken copies tried
(takes of any head cache parked, parking returns parked although their release was queued, releases at P0 not
cleared) tripped return_without_fetch, count_above_four_by_return and oldest_place_kept first.

``make place NUM_CORES=3`` and the short global route of the placed database (three threads, three congestion
iterations, nets of over 1,000 pins left out) gave:

.. list-table::
   :header-rows: 1

   * - At ss
     - main (commit e42765e)
     - parked flags in the rows
   * - placed mclk WNS / TNS (failing endpoints)
     - -0.451 / -11.56 ns (135)
     - -0.582 / -18.28 ns (223)
   * - placed lclk / xclk WNS
     - -0.017 / +2.263 ns
     - +0.002 / +2.271 ns
   * - cells, of which flops
     - 93,313, 17,626
     - 94,764, 17,886
   * - global route overflow, met1 / met2 / met3 / met4
     - 21,017: 11,394 / 3,864 / 4,494 / 1,265
     - 19,487: 10,072 / 4,649 / 3,455 / 1,311
   * - overflow in the square x 800 to 1,200 um, y 800 to 1,200 um
     - 5,216
     - 2,748
   * - wire length after global route
     - 12.22 m
     - 12.15 m

The square's figures are sums of the congestion report (``scripts/congestion_regions.py`` with that box), whose
total for main is 19,730 rather than the log's 21,017. The parked flags were named in 2,318 tile entries of that
square and now in about 130. The overflow that left the square partly returned in the squares east and north of it,
and the tiles over the head-cache macros (8,795 tracks on zero-capacity tiles against 6,650) take the rest.

The paths through the parking and the class choice became faster (s1_group_select from -0.451 to +0.223 ns,
continue_ok from -0.360 to +0.004 ns, and the old parked flags, at -0.096 ns, are gone), group_pick stays at -0.251
ns against -0.255 ns, but placed mclk is worse.
Its worst path runs from ret_drop through the place count of the error table to qdr_rd_addr[17] (-0.582 ns, -0.095 ns
in main), with an inverter of the decoded-return flag placed 700 um west, among the dequeue engine's cells. Next are
the enqueue FIFO's handover pointer (-0.399 ns), pop_read_select (-0.393 ns, -0.076 ns in main), grant_pointer
(-0.292 ns) and the group write values of the rows (-0.261 ns, -0.197 ns in main). The figures are repeatable: main
placed again with ``NUM_CORES=3`` gave the same -0.451 ns. The clock tree, the flow's own global route and detailed
routing were not run on this RTL.

``signoff run signoff/timpani_qlm.toml --only lock,design,bench,coverage,mutants -j 3`` passed all 17 bench items
with the same logs as above, rtl_simulation_s 26.2 s, coverage 98.9 % of lines (1,542 of 1,559) and 98.5 % of
branches (584 of 593), and mutants 26 of 30 and 17 of 20. The changed design gives signoff a different draw. The
lclk reset stage, the grant FIFO's write_blocked and the hand-off compare survive as before (listed below). The
new survivors are member_next[56] stuck at 0, the grant return's walk_ready stuck at 1, the release-queue room
compare of room_queued inverted, and, in the control draw, the repark hit of the pop's parked-flag forwarding stuck
at 0 (``qlm_queue_book.sv`` line 314). member_next[56] is bit 0 of group 14's round-robin position, here cleared
whenever S2 advances another group, which is close to the group 14 row below, and walk_ready is the row of the
recovery walk. The other two are listed below with what was found. None of the four has a better test yet.

The new survivors were studied with a scratch copy of the RTL, not kept, in which each mutation is switched on by
a plusarg, built with Verilator and ``--no-assert`` against the bench of this branch, and with probes that print
the release queue's count and the events that make each mutation matter. The probes read inside the RTL and serve
only to find the cases. The bench itself was not changed:

- With the room compare inverted, a parking return that finds room is queued only when the release queue is full, so
  its entry overwrites the head release, whose queue is left fetching with no read and no parked flag. In test=secded
  on seeds 9, 17, 18, 22 and 24, where that happens in the phase of errors under uniform traffic, the run then fails
  with no dequeue return for 3,000 lclk cycles. The unmutated RTL meets a full release queue at a parking return with
  room on 9 of seeds 1 to 24, but not on seed 1. The mutant changes the traffic before that point, so seeds 7 and 8,
  which meet it unmutated, pass with the mutant. Added phases of loaded traffic over 32 queues, for 40 to 120 rounds
  with up to six corrected errors a round or with four to six unrequested corrected elements held in the error table,
  met the case in at most one of seeds 1 to 6 unmutated, and never on seeds 1 and 2 with the mutant. They were not
  kept. A directed way to fill the release queue while a parked continuation returns with room was not found. When
  the queue is not full, the mutant leaves the queue parked with room and P0 releases it later, which moved the
  workload's six-queue mix from 1.0000 to 0.9983 with pp_dreq_ready never low (signoff's mutant log). That is a
  return moved across the window's edge and is not a check the interface supports.
- The repark hit matters when the release at the head goes back to its flag in the cycle in which the same
  queue's pop is at D1. Releases go back to their flags on seed 1 of test=secded in its dry-request phase, and the
  pop meets one on seed 15 alone of seeds 1 to 24. That run passes with the mutant.
- member_next[56] stuck at 0 and walk_ready stuck at 1 pass the workload and directed_reset on seed 1.

A twelfth bench run, test=secded on Verilator seed 9 (``+test=secded +verilator+seed+9`` in design.json, after
signoff's own ``+verilator+seed+1``, which it overrides), now meets that case. On the scratch build the run passes
unmutated and fails with the room compare inverted, on the same command line that signoff writes in the run's
``.cmd`` file. ``signoff run signoff/timpani_qlm.toml --only lock,design,bench`` passed all 18 bench items with
rtl_simulation_s 37.4 s on a host with two flow runs at 15 threads. The other three survivors have no better
test yet.
``make ci`` on a fresh clone of commit f141cea with an empty HOME then gave coverage 98.9 % of lines and 98.5 % of
branches, mutants 27 of 30 and 17 of 20, and rtl_simulation_s 44.0 s for the twelve runs. The room compare is no
longer among the survivors. member_next[56], walk_ready, the lclk reset stage, the repark hit, the grant FIFO's
write_blocked and the hand-off compare are.

Run time
~~~~~~~~

A run's time is set by the evaluation of the design, not by the testbench (about 3% of a run, perf on the workload
run). Verilator checks every gated clock in its active region at every time step, so the gated clocks of the RTL
set the cost of a step. The steps are the clock edges (mclk every 6 ns, lclk every 6.4 ns, xclk every 5 ns) and the
SRAM models' output changes after the edges.

The bookkeeping rows held five ``qlm_clock_gate`` instances each, 1,280 of the RTL's 1,431 gated clocks, and all runs
took 75.6 s together against the 40 s target. One gate a row with the fields held by enables ran in about a quarter
of the time, but added 10,315 cells of hold muxes and 43% of global-route overflow (run R14), and was taken back.
The rows are now written with one enable for each field group, and synthesis turns each enable into a clock gate of
the same cell with its test enable on ``scan_en`` (``flow/synth.tcl``), so the netlist keeps its five gates a row
and the RTL has 151 gated clocks. The synthesized netlist has 79,078 cells against 78,217, with the same 16,926
flops and 1,431 clock gates.

The testbench keeps the number of time steps down in three ways:

- A clock's loop runs only in the runs in which that clock toggles, tclk in the capture run and mclk, lclk and xclk
  in the others. A stopped mclk or lclk waits for its restart and then rises on its own grid of edges, so a stop
  adds no steps of its own.
- xclk runs at 40 ns in the config, secded, full_queue, directed_queue and directed_reset runs. The cell bus shares
  no logic with the other domains. It runs at 10 ns in the workload, latency, stop_restart, reset_mid and exhaust
  runs, and the workload gives the power activity.
- The refill probe of the workload starts once no QDR read has been issued for 32 mclk cycles, at most 1,000. The
  round robin issues reads only while a head cache has room and its queue has a backlog. With the stall at more
  than eight pointers and no release-only commands beside the request bursts, the read chains refilled the caches
  themselves in 48 cycles, the round robin was hardly used, and a mutant that hides queue 204 from the round robin
  survived. The release-only commands set the stall, which then ended chains and brought the round robin back into
  use, so that the probe was done after 530 to 553 cycles on seeds 1 to 4 (the probe had run into its limit of
  400 at the stall level of four). Since continuations wait through the stall, the merged RTL refills the caches
  after 44 mclk cycles (seed 1), mostly through the read chains. The mutant of queue 204 is not in the current
  draw, and whether a run would catch it now has not been checked.

The times below were measured with ``obj/bench +verilator+seed+1 +test=NAME +period_ns=12`` from the project's
root (the command in ``run.test=NAME.log.cmd``), the programs of both RTL versions in turn, one run at a time, on a
host with a load of about 6 from a placement run. Both programs give the same figures and the same log apart from
the run times.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates in the RTL (s)
     - Gates from synthesis (s)
   * - workload
     - 30.7
     - 7.9
   * - latency
     - 1.8
     - 0.5
   * - stop_restart
     - 3.6
     - 1.5
   * - reset_mid
     - 3.6
     - 1.3
   * - config
     - 1.2
     - 0.5
   * - secded
     - 2.4
     - 1.0
   * - full_queue
     - 4.9
     - 1.5
   * - exhaust
     - 4.6
     - 1.5
   * - directed_queue
     - 4.9
     - 1.5
   * - directed_reset
     - 17.7
     - 8.1
   * - capture
     - 0.3
     - 0.2
   * - all runs
     - 75.6
     - 25.4

directed_reset is the longest run after the workload because of its DISCARDED_RETURNS phase, which simulates
274 µs of 316 lclk reset pulses to carry the counter past 4,096. The workload's backlog fill is 17,408 appends at
one an lclk cycle (223 µs), the full queue takes 4,095 appends (52 µs), and the two stops take 2,000 cycles each.

The workload's carry and borrow phase fills every queue to 133 elements, since a full head cache and its parked read
hold five, and requests it down to 63, in 18,661 lclk cycles (239 µs). Each queue needs 70 pops, so the request
port sets its length. In the bench check of ``signoff run signoff/timpani_qlm.toml --only lock,design,bench`` the
workload run took 14.1 s with the phase and 7.3 s without it, and the times of the eleven runs added up to 32.5 s
against 23.6 s. With the eight- and sixteen-queue mixes the workload run took 13.2 s and the eleven runs 29.1 s of
rtl_simulation_s (``signoff run ... --only lock,design,bench,coverage,mutants``, host load about 15).

With the free-pointer manager's changes and the stall cases, the bench check of ``signoff run
signoff/timpani_qlm.toml --only lock,design,bench,coverage,mutants`` gave rtl_simulation_s 25.0 s for the eleven
runs, the workload 12.9 s and directed_reset 4.5 s, on a host with a load of about 20 (the check took 149 s with
the build, coverage 160 s).

On the merged RTL with the fix of review row D16, rtl_simulation_s was 33.2 s before test=secded gained its
dry-request phase, 41.9 s with the phase over 249 queues, and 33.6 s with the phase over the 128 odd-numbered
queues (``signoff run signoff/timpani_qlm.toml --only lock,design,bench``, host load about 4). The figures line of
that check reads dequeue_rate_hot8 and dequeue_rate 0.869, enqueue_rate 1, dequeue_rate_six, _eight, _sixteen,
_backlog64, _uniform, _balanced and _dequeue_only 1, dequeue_rate_one_backlogged 0.1767, cycles 48,382, dequeue
latency 12 lclk cycles, restart_resume_mclk 11 and exhaust_enqueue_rate 0.91. Coverage reached 98.9 % of lines and
98.5 % of branches, and the mutants 26 of 30 and 18 of 20, in the full check with the 249-queue phase
(``--only lock,design,bench,coverage,mutants``). Neither has been run again on the 128-queue phase.

The workload's uniform phase over standing backlogs takes 47,377 lclk cycles (606 µs), 43,000 of them for the two
windows and their warm-up and the rest for the emptying of every third queue and the closing conservation check.
``signoff run signoff/timpani_qlm.toml --only lock,design,bench -j 3`` on commit b211140 passed all 18 bench items
with rtl_simulation_s 30.8 s against 21.6 s for commit ce1cc10 without the phase, run in turn on the same host, with
the same figures apart from bench_cycles (95,765 against 48,388) and the new enqueue_rate_uniform_backlog. Alone on
the assertion build, the workload run took 16.7 s against 8.5 s.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The mutants drawn by ``signoff`` that no run catches are listed with the reason. The first four are of the main
draw, in which 26 of 30 are caught, and the last two of the control draw, in which 18 of 20 are caught
(``signoff run signoff/timpani_qlm.toml --only lock,design,bench,coverage,mutants`` on the merged RTL with the fix of
review row D16). The parked flags in the rows give another draw with four new survivors, two of which are the
group 14 and walk_ready rows below, and the other two are the last two rows. The merged draw added the
dry-request member compare of queue 139 stuck at 0, which survived the first merged run (25 of 30). A
dry-request phase of test=secded over 249 queues caught it in signoff's check. The phase now covers the 128
odd-numbered queues to keep the runs under 40 s, and that version was checked only with a scratch copy whose compare
for queue 139 is broken, where the queue's request waited 109 lclk cycles for the round robin against the limit of
64. The DISCARDED_RETURNS phase of directed_reset catches the counter's bit-12 adder stuck at 0, and the carry and
borrow phase of the workload catches the borrow flag of row 99 written only when its enable is off. That mutant
survived the fill to 132 once P0 parked full head caches, because a queue then reached a length of 132 with a backlog
of 127 and never carried.

The stored write-window matches of the P2 entries stuck at 0 (``|p2_match[entry]`` in p2_conflict,
``qlm_prefetch.sv`` line 648) survived every run. A P2 read compares its address with the whole window in its first
cycle in P2, and no P2 read reaches P2 earlier than six cycles after a write of its address, because the refill, the
round robin and a release all wait for the bookkeeping row or the return to show the append. None did in the twelve
runs, counted with a probe in a scratch copy of the prefetcher (not kept). The stored matches therefore decide only
once the write is seven cycles old, and the mutant then sends the read 8 cycles after the write. The interface
allows that, so the QDR controller model now also fails a read at exactly that distance, which the block's own
window forbids. test=directed_queue gained a phase in which a request releases a parked read, an append during that
read writes the old tail, the read's return parks the new entry and a second request releases it at once. Two append
distances, three request distances and four lclk phases make 24 cases, 5 of which hold a P2 read on its stored match
(the same probe). The phase adds 27 µs to the run's 85 µs. A scratch copy of ``qlm_prefetch.sv`` with the stored
matches replaced by 1'b0 was built without assertions, as signoff builds the bench. On it, directed_queue fails at
52,032.7 ns with "QDR read of address 196 8 cycles after its write, inside the block's write window", and the other
eleven runs pass. An earlier form of the phase, run alone, passed that copy without the new model check. A second
copy with the waiting continuations' matches stuck at 0 (pending_conflict, line 646) fails the workload at 14,520.7
ns and directed_queue at 41,928.7 ns, in the new phase, both on a read 6 cycles after its write, so the workload
already caught that mutant. ``make bench`` (``signoff run ... --only lock,design,bench,coverage,mutants`` with three
cores) then passed all 18 bench items with rtl_simulation_s 16.6 s, coverage 98.8 % of lines (1,545 of 1,563) and
98.5 % of branches (592 of 601), and mutants 27 of 30 and 17 of 20. Its mutant 28, the stored P2 matches, fails
directed_queue on the same line as the scratch copy, and the survivors are the six listed below under the rows for
group 14, walk_ready, the lclk reset stage, the repark hit, the grant FIFO's write_blocked and the hand-off compare.
``make assertions`` passed.

The six were studied again with signoff's own mutated design, the ``mutants/mutated.v`` of a check of commit
b026643, built with the bench of this change by signoff's bench command, in which ``+signoff_mutant=N`` switches on
mutant N of ``mutants.csv``. Each of the twelve runs with a survivor switched on was compared line by line with the
same run without one, on seed 1. member_next[56] (mutant 5), the repark hit (90) and the lclk reset stage (25)
change no line of any run. walk_ready (21) changes only the timing of test=directed_reset, write_blocked (100) that
of test=directed_reset and test=reset_mid, and the hand-off compare (101) that of test=secded on both of its seeds.
The logs hold the bench's messages and figures, not a trace of the ports.

In test=reset_mid the read of IDENT among the first commands after the lrst_n was answered 8 lclk cycles earlier
with write_blocked stuck at 0, because it reached the core while the grant FIFO was still flushing. The interface
now states that no command accepted after an lrst_n is executed before that flush has completed, which a packet
processor relies on when it reads RECOVERED_GRANTS to learn how many pointers the reset returned.
test=directed_reset gained four lrst_n pulses of 1 to 4 lclk cycles with the grant FIFO full and no grant held, each
followed at once by a read of RECOVERED_GRANTS, which must equal the value read 64 mclk cycles later. The RTL reads
17 and 17 after every pulse. A scratch copy of the RTL with the term left out (``assign enqueue_valid =
enqueue_fifo_valid;`` in ``timpani_qlm.sv``), built by the command of signoff's bench build, fails ``obj/bench
+verilator+seed+1 +test=directed_reset +period_ns=12`` at 240,470.5 ns with "RECOVERED_GRANTS read 16 by the first
command after lrst_n and 17 later", and passes test=reset_mid. Mutant 100 of signoff's mutated design fails in the
same way on seeds 1 to 6, after the first or the second pulse, and with no mutant the phase passes on the same
seeds. The read misses only the last grant of the walk, so the margin is one mclk cycle. The grant FIFO's
write_blocked was no longer a survivor in that draw, but it is one in the draw of commit 36036b3 (row below).

A first form of that phase took 24 grants before each of its four resets, so that the packet processor dropped them.
Its conservation check after the fourth reset failed by one pointer (FREE_COUNT 1,048,337 against at least
1,048,338) once NEXT_UNUSED had moved from 218 to 239, and two more of the pointers that the model held as uncertain
from the run's earlier resets had been granted again. The same check passed after each of the first three resets and
with the last three alone. That form was first kept behind a plusarg, ``obj/bench +verilator+seed+1
+test=directed_reset +grant_resets +period_ns=12``, which failed at 249,494.5 ns with "pointer conservation:
FREE_COUNT 1048337, expected 1048338 to 1048339", and on seeds 2 to 6 with the same figures.

The fault was in the bench model, and the block meets the interface. A probe in a scratch copy of the bench followed
every pointer through the grant FIFO's writes, the packet processor's takes, the four free lanes into the
free-pointer manager and the recovery walk, and compared the result with the model's states at each conservation
check. One pointer differed: 154, which the model held free and the block did not. It was granted in lclk cycle
17,946, in the 80 cycles of grants before the release burst of the case "lrst_n while the free-pointer manager
stalls", and its release command was accepted in cycle 18,097, 57.6 ns (4.8 mclk cycles) before lrst_n fell. The core
took the commands up to the release of 153 and discarded the releases of 154 to 158, the last five accepted, all
within five mclk cycles of the reset. DISCARDED_COMMANDS counted three of them, which the interface allows, because
a command accepted less than five mclk cycles before an lrst_n may be discarded uncounted. The block never freed 154
again, so the pointer is lost to it, as the interface states for the pointers of discarded commands.

The model had two faults. It took the newest commands, as many as DISCARDED_COMMANDS counted, as discarded and every
older one as executed, but the uncounted discards are the newest and the counted ones older. And its copy of the
commands was made a cycle before the reset, so it missed the release of 158, accepted in the reset's own cycle. It
took the releases of 155 to 157 as discarded and freed 154. The check of that case still passed, because eleven of
its twelve uncertain pointers were free in the block. The four resets of the first form granted those again, and
once only 158 was left uncertain, the model's free count was one above the block's.

The model now keeps the last 20 commands as the lrst_n falls, with its cycle. The newest commands, as many as
DISCARDED_COMMANDS counted, are discarded. As many older ones as were accepted within 8 lclk cycles of the reset
(RESET_UNCOUNTED_LCLK, which covers five mclk cycles with margin, as the 8 cycles of grants do for four) stay
uncertain, and only the rest are taken as executed. The same command then passed on seeds 1 to 6.

signoff allows no more than the 12 bench runs that design.json already lists, so the first form became a second
round of the phase in test=directed_reset itself, and the plusarg was removed. The first round is the kept phase,
unchanged up to its conservation check. In the second, the packet processor takes 24 grants before each of the four
pulses. The run passes on seeds 1 to 6, and the check after the second round finds FREE_COUNT 1,048,337 against
1,048,354 free in the model, 17 of them in the grant path, with two pointers uncertain (seed 1). The model before
the correction fails the same run at 258,518.5 ns with the figures above. The run now ends at 323 µs instead of
313 µs.
``signoff run signoff/timpani_qlm.toml --only lock,design,bench -j 3`` on commit 0b2d89d passed all 18 bench items
with rtl_simulation_s 14.9 s. A first try with the second form as a thirteenth run in design.json failed the design
item bench/runs ("13 runs (at most 12)") and passed the bench with rtl_simulation_s 17.1 s. ``signoff run
signoff/timpani_qlm.toml --only lock,design,bench,coverage,mutants -j 3`` on commit b663325 passed them with
rtl_simulation_s 15.9 s, coverage 98.8 % of lines and 98.5 % of branches, and mutants 27 of 30 and 18 of 20 with the
same five survivors as before (5, 21, 25, 90 and 101). The assertion build (``scripts/assertions.sh`` on three cores)
passed test=directed_reset, and its other runs were not repeated.

The hand-off compare of signoff's draw is that of entry 1 of the hand-off queue alone (``mutated.v`` replaces the
compare of entry 1), so a take is refused while entry 1 waits, not while any entry does. A hand-off waits only in
cycles in which a fetch return writes the head state. A phase of test=directed_queue, not kept, appended once to
each of 208 full head caches with no backlog, so that a hand-off was made in almost every cycle, gave eight queues
with four cached elements their fifth element among those appends, and requested the eight once a round. With one
round to release their reads and four rounds 60 cycles later, the 32 returns took 31 lclk cycles with no mutant and
with each survivor, and the lclk ports with the hand-off mutant did not differ from those without it in any cycle of
the phase, so the takes that the mutant delays lie on the path of no return. With five rounds in a row the RTL
itself took 48 lclk cycles, because each release waited four cycles behind P0's parking takes, so that form is no
full-rate case. A take is needed only to park a full head cache after its first append to QDR, or to refill a queue
that such an append left unparked, and the pops of parked queues, which make the head-state writes that hold a
hand-off, leave the hand-off queue one cycle in 16 to drain. No sequence was found that holds entry 1 long enough
for a return to wait on it.

``signoff run signoff/timpani_qlm.toml --only lock,design,bench -j 3`` on commit bfcc00f, which holds the new phase,
passed all 18 bench items with rtl_simulation_s 14.7 s (15.2 s before the phase, on the same host). ``signoff run
signoff/timpani_qlm.toml --only lock,design,bench,coverage,mutants -j 3`` on the same commit passed them with
rtl_simulation_s 15.8 s, coverage 98.8 % of lines (1,545 of 1,563) and 98.5 % of branches (592 of 601), and mutants
27 of 30 and 18 of 20 in the same draw as before. Its mutant 100, write_blocked, fails test=directed_reset, and the
survivors are member_next[56], walk_ready and the lclk reset stage in the main draw and the repark hit and the
hand-off compare in the control draw, each with its row below. ``make assertions`` passed all twelve runs, run on
three cores (``taskset -c 0-2``).

The grant FIFO's recovery walk looks for the next row still to be walked (rows_before in ``qlm_cdc_fifo.sv``), and
finds it two or more rows ahead only when a flush starts while the walk of the last one still runs, so that the
unread rows of two epochs wait with a gap between them. Signoff's draw of commit 36036b3 inverted bit 1 of that
function's distance of 3 for the walk (mutant 28), and no run met the case. test=stop_restart now ends with twelve
triple lrst_n pulses of one lclk cycle, 15 or 16 and then 6 to 11 lclk cycles apart. At those spacings the second
flush finds 13 grants unread with the lclk output register loaded, and the third comes before the lclk side has
reopened, so the walk passes over three rows after the second epoch's rows. The packet processor takes no grant
meanwhile, so the conservation check that follows has no uncertain pointer. A probe in a scratch copy of the bench
(not kept) counted that distance of 3 in 6 of the twelve cases where the phase was first placed, at the start of
test=directed_reset, and in none of the other runs. A scratch copy of ``qlm_cdc_fifo.sv`` that takes the distance
as 1 returns six pointers twice at the end of stop_restart and fails it with "pointer conservation: FREE_COUNT
1048533, expected 1048527 to 1048527", and signoff's mutant 28 fails the same way.

Before the pulses the packet processor takes and releases grants twice, so that the grant path holds no never-used
pointer, and an lrst_n settles the releases through DISCARDED_COMMANDS. The model accepts never-used pointers only
in order with one jump at each lrst_n, but repeated walks return them to the free-pointer cache in another order,
which the interface allows. A first form of the phase without that step failed the unmutated RTL with "never-used
pointer 16 granted out of order, 5 expected". That form ran at the start of test=directed_reset, where it also
moved the later case "lrst_n while the free-pointer manager stalls" in time, and walk_ready stuck at 1 (mutant 21)
then passed that run. With directed_reset unchanged, mutant 21 fails it with "no dequeue return for 3000 lclk
cycles". ``signoff run signoff/timpani_qlm.toml --only lock,design,bench,mutants --out build/signoff-mut`` on commit
874106f passed all 18 bench items with rtl_simulation_s 31.3 s and mutants 26 of 30 and 18 of 20, with the
survivors 1, 3, 25 and 29 in the main draw and 90 and 103 in the control draw. The assertion build passed all twelve
runs on four cores.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - member compare stuck at 1 in the prefetcher's dry-request check, so that any queue of the group counts
       as fetchable
     - A dry request whose own queue cannot be fetched then holds S1 for one cycle while another queue of its group
       can, and P0 drops it. A request is offered once, and again only after an append to its queue, so each offer
       costs at most one round-robin pick, and pops start their own refills. With six queues of one group requested
       in every cycle and a seventh kept dry by six outstanding requests and an append in every cycle, a third of
       the round-robin picks are lost over 600 lclk cycles, yet the dequeue rate and the QDR read count stay within
       2 % of those of the unmutated RTL.
   * - first stage of the lclk copy of the mrst_n synchronizer never reset
     - It matters only when the core_ready synchronizer still captures a high core_ready at the first lclk edge
       after mrst_n falls, which takes the delay of the reset tree. In zero-delay simulation the synchronizer is
       clear by the edge at which the mutant opens the ports, and the interface bounds the time to ready only from
       above. With mrst_n falling on an lclk edge the synchronizer does capture the old high core_ready, but its
       output falls at the second edge, the edge at which the mutant's core_open rises, and core_ready itself
       rises only after the flushes, so pp_core_ready never rises early. On signoff's mutated design no line of
       the twelve runs changes.
   * - bit 0 of group 14's round-robin position stuck at 0 while the position is held (measured with one clock
       gate a row, the draw of run R14's RTL)
     - The position falls back to an even member in every cycle in which S2 does not advance the group. After an
       even member is taken and a cycle passes without a pick in the group, such as a held P0, the next pick names
       that queue again while it sits in PR or P0 and is dropped. Once the queue is fetching the search moves on, so
       the fetches keep their order and single S2 cycles are lost. With the requests spread over the 16 queues of
       group 14 the dequeue rate is 0.8925 with and without the mutant, a recalibration among those requests is
       followed by the same QDR reads in the same cycles, and the head caches refill after the workload's bursts in
       231 mclk cycles against 229. On signoff's mutated design of the current RTL no line of the twelve runs
       changes, since the position is wrong only once group 14 has gone two cycles without a pick, and matters
       only while the queue it names still shows as fetchable.
   * - walk_ready stuck at 1 in the grant return, so that the grant FIFO's recovery walk goes on while
       free_stall is set
     - The wait is needed by the input buffer's bound in the specification, which counts no pops, for a
       recalibration drain in spill mode with the grant FIFO full. Everywhere else the buffer's pop takes the
       recovered grants, and such a drain lasts a few cycles at the fixed QDR read latency of 4, so a walk that
       does not wait leaves the buffer far below its 40 entries and the ports unchanged. On the merged RTL the
       count without pops is 32, and the walk's up to 21 grants could take it past 40 only in a stalled run in
       which no pointer is popped and every other source frees at its limit, which no run can arrange at the
       ports. In directed_reset, whose walk waits for the stall in 6 cycles, the walk going on made the stall
       last 22 cycles against 11 with at most 11 pointers held (scratch build of the free-pointer manager's
       change before the merge, seed 1). The assertion recovered_after_stall catches it in the assertion build,
       which signoff's mutants check does not use. On signoff's mutated design only test=directed_reset changes,
       ending after 23,802 lclk cycles against 23,787, and its counts and checks are unchanged. While the grant
       FIFO flushes the core takes no command, so the buffer's pops are stopped only by core_hold, which lasts
       until the reads in flight have returned and then stops the walk with the clock.
   * - bit 3 of the row index stuck at 1 at the distance of 6 in the grant FIFO's room search (walk_room_next in
       ``qlm_cdc_fifo.sv``)
     - The room then reads 7 or more where the next row to be walked lies 6 rows ahead. In the runs the writer
       trails the walk by 3 rows, and by up to 5 when a flush blocks it while the walk goes on, so no run reached
       a room of 6 (a probe in a scratch copy of the bench, not kept, counted rooms of 0 to 4 in
       test=directed_reset with the pulses of the new phase, and one of 5 in a sweep of pulse spacings). A grant
       sent on a room that is too large meets a space of 0 at its row and is held by the grant return, so it is
       not lost while that queue has room.
   * - spill write of the free-pointer manager left out of the prefetcher's compare of a read with the writes
       presented in the same cycle (``write_presented_valid[1]``, ``qlm_prefetch.sv`` line 310)
     - Not studied.
   * - grant FIFO's write_blocked stuck at 0 in the core's command gate (``timpani_qlm.sv`` line 340)
     - Not studied again on this RTL. The RECOVERED_GRANTS phase of test=directed_reset, which caught it in an
       earlier draw, passes with it.
   * - prefetch hand-off compare stuck at 1
     - A take is refused while entry 1 of the hand-off queue waits, which lasts a few cycles. The refill order
       changes, but no return crosses a latency bound or a rate figure, and a phase of full head caches handed
       over in almost every cycle gave the same ports (above).
   * - release-queue room compare inverted in room_queued
     - Not equivalent. A parking return that finds room while the release queue is full overwrites the head
       release, and that queue's requests are never answered (test=secded fails on seeds 9, 17, 18, 22 and 24).
       The run test=secded on seed 9 was added for it and fails with the mutant on the scratch build. No
       directed sequence that fills the release queue at such a return was found.
   * - repark hit of the pop's parked-flag forwarding stuck at 0
     - The pop then queues no release, and its queue keeps the flag that the repark set, a state that a full
       release queue also leaves. P0 or the dry-request pick releases the queue later, so only the refill time
       changes, and no interface bound covers it. The case occurs on seed 15 of test=secded, which passes with
       the mutant. On signoff's mutated design no line of the twelve runs changes.

Assertion build
~~~~~~~~~~~~~~~

signoff builds the bench without Verilator's ``--assert``, so the 102 assertion statements of 12 RTL modules are
checked by ``make assertions``, which ``make ci`` runs. ``scripts/assertions.sh`` builds the bench from
design.json's files with ``--assert``, with behavioural models of the three kit cells that the RTL instantiates
(``scripts/kit_cells.sv``) and the kit's SRAM models with their access messages turned off, on four threads. The
largest generated file, the bench's main process, is compiled without optimisation, which takes about 30 s against
3.5 min at -O1. The script runs every run of design.json, four at a time with ``+verilator+seed+1`` and the first
clock's period. On commit b211140 they took 32 s of run time together and 17 s on four threads, set by the workload
at 16 s, so no run is worth leaving out. The target fails when the build fails, when an assertion fires, or when a
run does not end with BENCH PASS.

The runs start with Verilator's default register values (``+verilator+rand+reset+1``, as in signoff's bench). With
every register random at the start (``+verilator+rand+reset+2``), the free-pointer manager's ``ring_overflow``
assertion fires at 7 ns, before the reset has acted. Whether the assertion should be held off until the first reset
or a register lacks its reset was not traced, and it is listed as a weakness.

``make assertions-bad`` builds the same bench with a copy of ``qlm_stop_control.sv`` in which
``ack_only_when_stopped`` has its gate term inverted (``tests/cases/assertions/ack_only_when_stopped.sed``), from
the good build's objects so that only the changed code is compiled again, and passes only if stop_restart then fails
on that assertion. From a clean build folder, on a host whose load fell from 14 to 7 meanwhile:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - build
     - 81
   * - the eleven runs (workload 17 s, directed_reset 7 s, the rest 2 s or less)
     - 18
   * - build of the bad copy
     - 44
   * - its stop_restart run, stopped by the assertion at 8,287 ns
     - 0
   * - ``make assertions-bad``, which runs ``make assertions`` first
     - 145

Netlist simulations
-------------------

``make scan-sim`` writes the netlist of a placed or routed database, traces each scan chain, and shifts a pattern
through all of them in Icarus with test_mode and scan_en at 1. ``make reset-sim`` runs the netlist of the placed
database (or the netlist or database given as RESET_NETLIST) in Icarus with the kit's cell models, and fails on any
unknown value on a control output, the scan outputs included. Each chain ends on a flop with an asynchronous reset
whose data input no storage without a reset and no SRAM output reaches, through logic or through other registers,
so scan_out is known in functional mode from the reset on. The stitcher does not trace the enables of clock gates,
and this simulation covers them. ``make scan-sim-bad`` and
``make reset-sim-bad`` run the same checks on a netlist with one chain broken and on one with a reset tied off, and
must see them fail.
