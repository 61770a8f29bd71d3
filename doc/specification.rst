Timpani-QLM specification
=========================

Timpani-QLM is the queue link-list manager of a 4x10GbE traffic manager. It keeps a singly linked list of
descriptors for each of 256 queues in an external QDR-II SRAM, hides the memory's latency with a head cache of four
entries a queue in on-chip SRAM, and grants free pointers to the packet processor. The block is implemented flat as
one level, ``timpani_qlm``, in sky130hd, and is signed off at ss_100C_1v60 with mclk at 83.33 MHz. A 528-bit cell
bus on its own clock passes through the outline in two register stages.

The ports, the command and return formats, the register map and the outcome of every collision seen at the ports
are given in the interface document (Timpani-QLM interface). This document describes the implementation.

Clocks, resets, the crossing FIFOs and clock stop are given in the clock and reset specification
(Timpani-QLM clock and reset specification). The units below run on the gated mclk unless stated.

Data structures
---------------

QDR entries
~~~~~~~~~~~

A QDR entry is 72 bits: 64 data bits and 8 check bits of a Hsiao (72,64) SEC-DED code whose check matrix has
odd-weight columns. A list entry at address A holds the pointer of A's successor in its queue (20 bits) and that
successor's descriptor (44 bits). An append of element (P, D) to a queue whose tail is T therefore writes entry T
with {P, D} and makes P the new tail, one write and no read.

A queue is a chain from its sentinel through its elements. After its first append a queue always holds one pointer
more than it has elements, except while the pointer of the element most recently dequeued is still needed: a
pointer is freed when its element has been dequeued and the element's successor has reached the head cache, by a
QDR read of the entry or by a bypass. Which of the two events comes second frees the pointer.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro and count
     - Organisation
     - Owner
   * - tail state
     - sky130_sram_1kbyte_1rw1r_32x256_8, 1
     - word per queue: tail pointer in 19:0, high part of the backlog in 25:20
     - enqueue engine
   * - head state
     - sky130_sram_1kbyte_1rw1r_32x256_8, 1
     - word per queue: fetch pointer in 19:0, the pointer whose entry holds the first element not yet in the head cache
     - prefetcher
   * - head cache
     - sky130_sram_2kbyte_1rw1r_32x512_8, 4
     - two banks of 512 x 64 (pairs of macros); slot s of queue q is in bank s[0], word {q, s[1]}; entry {pointer 20, descriptor 44}
     - prefetcher and enqueue bypass write, dequeue engine reads
   * - free-pointer cache
     - sky130_sram_2kbyte_1rw1r_32x512_8, 1
     - ring of 512 pointers
     - free-pointer manager

Port 0 of each macro only writes and port 1 only reads, both on gated mclk. A macro registers its inputs on the
rising edge and presents read data after the falling edge. The data is captured on the next rising edge by a
register placed at the macro's output pins, with no logic in between. A write presented in cycle t is seen by a read
presented in cycle t + 1 or later. A read presented in the same cycle as a write to the same word returns undefined
data, and every unit that can do that forwards the written value instead.

Per-queue bookkeeping
~~~~~~~~~~~~~~~~~~~~~

The engines are coupled through 18 bits of flops per queue (``qlm_queue_book``).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the queue has been appended to since the mclk reset
   * - count
     - 3
     - elements in the head cache, 0 to 4
   * - head
     - 2
     - head-cache slot of the first element
   * - fetching
     - 1
     - a QDR read for the queue is outstanding
   * - low
     - 7
     - low part of the backlog (elements in QDR not yet fetched)
   * - high_nonzero
     - 1
     - the high part of the backlog, kept in the tail state, is not 0
   * - borrow
     - 1
     - a borrow from the high part waits to be folded into the tail state
   * - sentinel
     - 1
     - the pointer of the last dequeued element waits for its successor to reach the head cache
   * - parked
     - 1
     - the queue's list is parked (see the prefetcher)

The backlog is 64 x high + low. Appends to QDR add to low and fetches take from it. When an append finds low at 127 it
carries: low becomes 64 and the same tail write adds 1 to high. When a fetch finds low at 0 with high_nonzero set it
borrows: low becomes 63 and the borrow flag is set, because the fetch path cannot write the tail state. A set
borrow flag is folded into the tail state by the enqueue engine, either in the queue's next append or in a fold slot
(below), which subtracts 1 from high and sets high_nonzero from the result. While a queue's borrow flag is set and
its low part is 1 or less, it is not fetched, so a second borrow can never meet an unfolded first one and the length
field never reads 1 for a queue that is left empty. The hysteresis
between 0 and 128 means that a queue's high part changes at most once in 64 operations, even at a standing backlog of
64.

The queue length is 64 x (high - borrow) + low + count + fetching. An append that finds the length at 4,095 is
rejected.

Several units update one queue's row in the same cycle: an append or a fold from the enqueue engine, a fetch issue
and a fetch return from the prefetcher, and a pop from the dequeue engine. Each field's next value is the sum of
their effects, all computed from the row as it stood at the start of the cycle:

- count adds bypass and return and subtracts pop; head adds pop;
- low adds an append to QDR and subtracts a fetch issue, and carries or borrows only on an append at 127 without a
  fetch, or a fetch at 0 without an append;
- fetching is set by an issue and cleared by a return without a continuing issue;
- sentinel is set by a pop that empties the head cache when no bypass or return arrives in the same cycle, and is
  cleared by the bypass or return that frees it.

The decisions of the units never conflict on one queue: a bypass needs no backlog and no fetch in flight, an issue
needs a backlog and none in flight, and a return needs one in flight.

The row writes of a cycle are registered and land in the rows at the end of the next cycle. The values and write
enables are registered once for each group of 16 rows, a copy holding zero unless its group is written, so that
each crosses the row area once per group rather than once per row. Every read compares
its queue with the landing writes and takes their values, so a read always sees the row with every earlier decision
in it. A read takes its queue as a select made of a one-hot group bit for each group of 16 and, for each group, the
member number gated by that group's bit, and each bit is an AND-OR over the 256 rows. Each group decodes its 16 rows
from its own member number, so only the 16 group bits and four member bits of each group cross the row area, where
a one-hot member would send 16 lines over every group. The PR and DR selects are registered with their queue numbers. The E1 and
return reads take 256 row enables, decoded a cycle ahead (from the E0 queue and from the head of the reads in flight)
and registered one flop per row, so the read starts next to its rows and the select is not spread over the row area
in the cycle of the read. Every
read is made one cycle before its use and registered with the writes landing meanwhile: the enqueue engine's at E1,
the fetch return's at the raw return, the prefetcher's at PR and the dequeue engine's at DR. The enqueue and return
reads make their compares against the writes landing in the cycle of use in the cycle of the read. P0 and D0 make
their own, so the take row at P0 and the pop row at D0 are the registered read, then the writes that landed at the
end of PR or DR, then those landing at the end of the cycle of use.

The parked flag is written by the prefetcher alone: set by a parking return, a take of a full head cache and a
release sent back, and cleared by a pop that queues a release and by a release at P0. These writes are registered
with the others, with a copy of their enables for each group of 16, and land at the end of the next cycle. A flag
set and cleared in the same cycle ends set. Each row applies its landing writes to its flag and forms from the result
and its other fields its own selection flags: fetchable, or parked with fewer than four cached elements, and one
class bit for each cached count (four counting as three). The row also registers the fetchable flag for the
dry-request check of the next cycle. Each group of 16 rows ORs its class bits into four group flags. So the flag and
the logic that depends on it sit with the rows, and the prefetcher takes the 64 group flags, the class bits of its
group picks and single-queue reads. The flags of the P0 queue and of the queue popped in the last cycle are read with
the take and pop rows and forwarded like their other fields, and the dry-request check is an AND-OR read of the
registered flags.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - enqueue engine
     - qlm_enqueue
     - gated mclk
   * - pending-pointer cache
     - qlm_pending_cache
     - gated mclk
   * - per-queue bookkeeping
     - qlm_queue_book
     - gated mclk
   * - head-cache prefetcher
     - qlm_prefetch
     - gated mclk
   * - head cache
     - qlm_head_cache
     - gated mclk
   * - dequeue engine
     - qlm_dequeue
     - gated mclk
   * - free-pointer manager
     - qlm_free_manager
     - gated mclk
   * - QDR interface
     - qlm_qdr_interface
     - gated mclk
   * - configuration decoder
     - qlm_config
     - gated mclk
   * - stop controller
     - qlm_stop_control
     - ungated mclk
   * - crossing FIFO
     - qlm_cdc_fifo
     - both sides
   * - cell bus pipeline
     - qlm_cell_bus
     - xclk

Enqueue engine
~~~~~~~~~~~~~~

The enqueue engine is a three-stage pipeline and takes at most one operation a cycle.

- E0 takes a command from the enqueue FIFO, or a fold operation, presents the tail-state read for its queue and
  decodes the queue into the E1 row enables.
- E1 waits for the tail-state word, which is captured at the end of the cycle. It reads the queue's bookkeeping row
  and matches the queue against the pending-pointer cache, and registers both.
- E2 selects the tail state, decides, and updates the pending cache, the tail state, the bookkeeping and the QDR
  write in the same cycle.

The pending-pointer cache holds the tail state {queue, tail, high} of the last ``PENDING_ENTRIES`` operations, one
entry per queue. At E1 the queue is compared with every entry, and the state of the entry that hits is registered
for E2. A hit gives the newest state, and a miss means that
the queue's last update was at least ``PENDING_ENTRIES`` operations ago, so the captured SRAM word is current. The
operation writes its new state into the entry at the allocation pointer and invalidates the entry that hit, so the
entries stay in age order and the one overwritten is always the oldest. The E2 write of a cycle is forwarded to the
E1 match of the same cycle: an operation on the queue being written hits the new entry, and an operation on the
queue whose entry is being overwritten misses. So the tail of one append is passed to a following append to the same
queue with no stall. ``PENDING_ENTRIES`` may be 24 to 48 and is 24, the
value nearest the planned instance count; the pipeline needs at least 2.

At E2 an append of (P, D) to queue q, whose tail is T:

1. is rejected if the queue holds 4,095 elements: P is freed;
2. is bypassed into the head cache if the queue is not valid, or has no backlog, no fetch in flight and fewer than
   four cached elements: the element is written to slot head + count, no QDR write is made, and T is freed if the
   queue's sentinel flag is set or a pop empties its head cache in the same cycle;
3. is otherwise written to QDR at T with {P, D}. If the backlog was 0, T becomes the fetch pointer: it is passed to
   the prefetcher through the fetch-pointer hand-off queue (8 entries), which the prefetcher writes into the head
   state in a cycle in which no fetch return writes it.

In all three cases an existing borrow is folded, P becomes the tail and valid is set (a rejected append changes no
state). A release field frees its pointer. Commands on queue 256 go to the configuration decoder, and invalid
commands only increment a counter.

Fold slots: in one mclk cycle in 16 the enqueue engine takes a fold operation instead of a command, if any queue's
borrow flag is set. The queue is the lowest-numbered one with its flag set two cycles before the slot, and the fold reads and writes that queue's
tail state through the same pipeline. A fold whose flag has already been cleared by an append does nothing. Because
mclk is 16/15 of lclk, these cycles cost no enqueue throughput.

E0 takes an operation only when the units that E2 will use can accept it with two operations already in the
pipeline: space in the free-pointer manager's input, the head-cache write queue, the hand-off queue and the
configuration decoder, and no ``core_hold``.

Head-cache prefetcher
~~~~~~~~~~~~~~~~~~~~~

A queue can be fetched when it is valid, has a backlog that it can take from, no fetch in flight, no fetch-pointer
hand-off waiting, and the error table (below) has room. A queue with four cached elements is taken only to park its
list (below) and counts as holding three. The prefetcher refills
first the queue that will run dry earliest, judged from the dequeue window: it first takes the oldest waiting request
whose queue has no cached element and can be fetched, then the fetchable queue with the fewest cached elements,
round robin among equals. The round robin runs over groups of 16 queues and keeps its own position in each group, so
that no queue waits behind another for ever. A pop starts the refill of its queue directly. One place in the error
table and one P2 slot are kept for the read of the oldest dry request, because a table full of elements that no
request wants would otherwise stop the window.

- S0 registers, for each cached count, which groups hold a fetchable queue, from the group flags that the
  bookkeeping rows form. Each group of 16 queues has its own copy of these class flags and of the class that S1
  holds, so that its member selects are driven from beside its rows.
- S1 picks the class and the group from the values registered in the cycle before. In the same cycle, the next queue
  of every group in that class is found from the current flags and registered. A group that S2 advances in that
  cycle is searched from its new position, which follows its registered pick. While P0 waits, S1 holds its class
  and the picks registered are those of the held class. Both sets of picks are found in every cycle, and the wait,
  which is known late, only chooses between them.
- S2 takes the registered pick of its group, so a pick can name a queue that has just become unfetchable. A queue in
  PR or P0 is not picked again.
- PR reads the row of the queue and registers it together with the writes landing at the end of the cycle.
- P0 checks the queue against its row as forwarded to the cycle, sets fetching and takes one element from the
  backlog. While a continuation takes the bookkeeping write, or a released continuation takes the head-state read
  (below), S1, S2, PR and P0 wait, and the P0 row is registered again as it stands at the end of the cycle, so that
  the next cycle adds only its own landing writes.
- P1 reads the head state, which is captured at the end of the cycle.
- P2 presents the QDR read of the fetch pointer, with the queue as its tag. It is held while its address is in the
  QDR write window or is that of a write presented in the cycle (below), or a continuation takes the read slot, and
  P0 and P1 then wait.

The read port takes a new continuation first, then the waiting continuations and replays in rotation, then the P2
reads, the urgent one first. Every one of these addresses (the raw next pointer, four waiting, four P2 entries and
the head-state word) is compared with the QDR write window in parallel, and the port choice only selects the
result. A waiting or loaded P2 address keeps one match bit for each place of the window, loaded from the compare of
the address it was written from and shifted along with the window in every cycle, so that only the newest write is
compared in the cycle of the read. Each source is also compared with the two writes that can enter the QDR write
register in the same cycle: the tail of an append in E2 and the spill node waiting for the port. A correct next
pointer never names such an entry, but a corrupted one can. Their valids come from flops, so that the late write
choice stays off the read decision, and a read of the tail of an append that is then rejected or bypassed waits a
cycle as well. The P2 compare is made on the head entry's address, which flops select. A read whose chosen address
is in the window or is that of a presented write is not presented in that cycle, and the port is not given to the
next source.

A list is followed one read at a time. When a fetch returns, the raw next pointer is available one cycle before the
SEC-DED result. If the queue still has a backlog to take from and will have room for one more element, the prefetcher
issues the next read from the raw pointer in that cycle (a continuation, ahead of any P2 read), and keeps fetching
set. During free_stall the continuation is not presented and waits among the waiting continuations, so that a stall
does not end the list. Otherwise it writes the next pointer into the head state and clears fetching. The corrected
entry is written to the head-cache slot head + count. If the correction changed the next pointer and a continuation
was issued, the continuation's return is dropped when it arrives and the read is issued again from the corrected
pointer. A QDR round trip from one read to the next of the same queue is 6 mclk cycles.

A continuation whose return fills the head cache is parked. The return takes the element from the backlog as a
continuation does, fetching stays set, and the corrected next pointer is written into the head state. The
queue's bookkeeping row holds one parked flag, so every queue can be parked at once and a queue that is no longer
requested holds nothing that others need. The next pop of a parked queue releases the continuation, and a return
that finds room when it is decoded, because a pop came after the raw decision, releases it at once.

A queue whose head cache is full and whose list has ended, as after a backlog fill without requests, is fetchable
with the lowest class. P0 takes its element and parks it without a read, so that its first pop releases a read
instead of starting a refill. A parking return holds P0 for its take, and without this a first pass over many such
queues would wait for refills at the rate P0 finds free cycles.

Released continuations wait in a queue of 8 entries and clear their parked flags. The oldest one reads the head state
in place of P0 when P0 is empty or waits for a continuation, or once it has waited four cycles, and then goes through
P1 and P2 like a refill whose element is already taken, with the slot that its pop freed. Like a take, it needs P2 to
hold at most two reads with P1's, or three if it belongs to the oldest dry request's queue. A release that finds the
queue full keeps its flag, and a parked queue with room is selected like a fetchable one. P0 then releases it without
a take, with the slot formed at P1 as for a refill. Pops are never held for releases, because the reads that would
free the release queue can wait for error-table places that only pops give back. For the same reason the oldest dry
request's release must not wait behind a release that P2 has no place for: the release at the head then goes back
to its parked flag, one a cycle, until the oldest request's release is at the head.

The release decision holds P0 and S1, so it must be known early in the cycle. The oldest request is the first entry
of the dequeue window, or the second while the first leaves. The match of the head release's queue against each of
those two entries is registered in the cycle before, from the values that the release queue, its head pointer and
the window will hold (a release pushed in that cycle is taken into account). The decision then only selects one of
the two flags and gates it with the oldest request's blocked flag, and it is the same in every cycle as a compare
made in the cycle itself.

An element read with an error carries its status (1 or 2) in a table of 8 entries, keyed by queue and slot, until it
is popped. A fetch is issued only while the table has room for every read outstanding. A read stops being
outstanding in the cycle of its decoded return if that return has no error, so the continuation of a read returning
in that cycle can take its place. An uncorrectable entry is
delivered as read, and its raw next pointer is followed.

Head cache
~~~~~~~~~~

Each bank takes at most one write a cycle, from a four-entry write queue, and E0 takes a command only while every
bank holds at most one queued write. A fetch return and a bypass can arrive for the same bank in the same cycle, and
the return is queued first. The pop read is forwarded from the write queue and from a
write presented in the same cycle, so an element can be popped in the cycle after it arrived.
The youngest queued write to the word is forwarded. Each entry is matched and ordered against the head of the queue
on its own, so the data is taken with one AND-OR select. The room for E0 is registered from both banks and is formed
for a bypass into either bank before the bypass is known.

Dequeue engine
~~~~~~~~~~~~~~

Requests enter a window of 8 entries in order, each with a 4-bit sequence number, and a request is admitted only while
it is within 8 of the oldest request not yet done, so no return is overtaken by more than seven later requests. In
each cycle the engine picks the oldest entry that is the oldest for its queue among the entries not in DR or D0 and
is not waiting for its queue to change. The entry's row is read at DR and decided at D0. A pop is made when the
queue has a cached element, and an empty return when it holds nothing at all. Otherwise the entry waits in the window
until an element arrives in its queue's head cache. The engine takes a new operation only with room for its return
in the return FIFO, counting those in its pipeline. A waiting configuration response takes the return path ahead of
D0, whose request is then picked again, so one response leaves every three mclk cycles at most and no response waits
behind dequeues.

Each request carries the count of commands that the enqueue FIFO had accepted eight lclk cycles before the request
(8 bits, counted from the FIFO's last flush). On entry to the window the distance from the commands that E0 has taken
gives the number the request must still wait for. A distance above the FIFO's depth means E0 is already past it. An
entry is picked at DS only once E0 has taken those commands in an earlier cycle, so D0 sees the appends' bookkeeping
writes. A request can reach the window one mclk cycle before a command accepted well ahead of it, after a clock
restart, because the enqueue FIFO's write pointer has a fourth synchronizer stage. The count is therefore limited, one
cycle after entry, to the commands then waiting in the enqueue FIFO, which also bounds the wait when the 8-bit count
has wrapped. A flush of the enqueue FIFO clears every wait, since the commands it discards are never taken.

The responses of configuration commands that E0 took before a flush of the enqueue FIFO (an lrst_n) are dropped at
D1 and counted in DISCARDED_RETURNS. The engine counts the configuration commands between E1 and D1, and takes that
count at the flush as the number of responses to drop.

- DS picks an entry, or the request entering the window, and registers its queue and select.
- DR reads the row of that queue and registers it together with the writes landing at the end of the cycle.
- D0 merges the registered row with the writes landing at the end of D0 and decides. It presents the head-cache read
  of slot head, and updates count, head and sentinel. An entry of the same queue may be in DR behind an entry in D0,
  and its row at D0 takes the pop of the entry before it from the landing writes.
- D1 waits for the entry, which is captured at the end of the cycle.
- D2 formats the return and pushes it into the return FIFO, and frees the popped pointer if its successor was already
  cached when the pop was made (count of 2 or more).

The length field is formed at D1 from the row as D0 saw it. It is 255 when high_nonzero is set and borrow is not, or
when low is 64 or more, and low + count - 1 + fetching otherwise. The element of an outstanding fetch is not counted
as waiting in QDR. A request marked by an
lclk flush completes but pushes no return, and is counted in DISCARDED_RETURNS.

The window of 8 and the parking of continuations were sized with the cycle model in ``model/dequeue_rate.py``. It
holds the window, the head caches, the QDR round trip of 6 mclk cycles, the error-table places, parking and release,
the refill path with its holds, and free_stall at the rate the bench shows. Against the bench figures of the RTL
before the change (``python3 model/dequeue_rate.py --calibrate``, 12 seeds) its means lie within 0.012 of the
measured means for hot8 and for 6, 8 and 16 backlogged queues, 0.022 above for the six-queue mix after backlog64 and
0.034 below for 12 queues. The RTL built to the chosen rules reads 1.000 for 6, 8 and 16 queues and for backlog64,
as the model gives, and 0.861 to 0.898 for hot8 on seeds 1 to 4, 0.03 below the model. The table gives dequeues per lclk cycle over 4,000 cycles, as the mean and the lowest of 12 seeds
(``python3 model/dequeue_rate.py --sizing --seeds 12``). The backlogged queues are requested once a pass in a new
order each pass, and hot8 picks its queue at random for every request. Rates above 1 count requests that waited
before the window began.

.. list-table::
   :header-rows: 1

   * - Window
     - Parking
     - 6 queues after backlog64
     - 8 queues
     - 16 queues
     - 256 queues (backlog64)
     - hot8
   * - 8
     - table of 4 (before)
     - 0.984, 0.971
     - 0.999, 0.995
     - 0.973, 0.962
     - 1.000, 1.000
     - 0.909, 0.887
   * - 8
     - table of 16
     - 0.984, 0.971
     - 0.999, 0.990
     - 0.998, 0.992
     - 1.000, 1.000
     - 0.911, 0.882
   * - 8
     - table of 16, an entry given up after 200 cycles
     - 0.996, 0.985
     - 0.999, 0.990
     - 0.998, 0.992
     - 1.000, 1.000
     - 0.911, 0.882
   * - 8
     - per queue
     - 0.995, 0.989
     - 0.999, 0.997
     - 0.990, 0.972
     - 0.957, 0.954
     - 0.903, 0.891
   * - 8
     - per queue, continuations wait through free_stall
     - 1.000, 0.999
     - 1.000, 1.000
     - 1.001, 0.999
     - 0.957, 0.954
     - 0.915, 0.903
   * - 8
     - per queue, continuations wait, full head caches parked by P0 (chosen)
     - 1.000, 0.999
     - 1.000, 1.000
     - 1.000, 0.999
     - 1.000, 1.000
     - 0.914, 0.901
   * - 16
     - as chosen
     - 1.000, 1.000
     - 1.000, 1.000
     - 1.000, 0.999
     - 1.000, 1.000
     - 0.934, 0.921
   * - 32
     - as chosen
     - 1.000, 1.000
     - 1.000, 1.000
     - 1.000, 0.999
     - 1.000, 1.000
     - 0.932, 0.919

A table of parked reads fills with reads of queues that are no longer requested, which a six-queue mix after
backlog64 meets, and giving an entry up needs its take undone. With the parked state kept per queue, lists end only
in free_stall and in the first pass after a backlog fill, and the last two rules remove those. The window stays at 8,
because no larger window brings hot8 near the full rate: with requests picked at random over eight queues, a request
finds its head cache empty, or follows one that did, in 0.12 of the D0 decisions, and each such decision pops
nothing, against the 1 in 16 spare decisions that mclk leaves over lclk (``python3 model/dequeue_rate.py --queues 8
--order iid --appends --window 32 --per-queue --stall-park --park-full --seeds 12``: 0.120 of mclk cycles, rate
0.928). A window of 16 would raise hot8 by about 0.02 and change the return order that the interface gives.

Free-pointer manager
~~~~~~~~~~~~~~~~~~~~

Freed pointers arrive from five sources, at most one from each in a cycle: the dequeue engine, fetch returns, the
enqueue engine's bypassed or rejected pointer, release fields, and the grants recovered from the grant FIFO after an
lclk reset. They pass an input register and enter an input buffer of 40 entries in five banks of eight, filled in
turn so that no bank takes two in a cycle. The manager stalls the engines (free_stall) while the buffer and the input
register hold more than eight pointers. The stall is registered from the buffer after this cycle's pop together with
the frees arriving in the cycle, so it is set in exactly the cycles that start with more than eight. The frees are
counted as a thermometer and the grant room is applied last, because both arrive late, and the ring count is formed
for either grant-room value in the same way. Recovered grants wait while the stall is set: the grant FIFO's recovery
walk and the return of the grants that the FIFO refused during its flush both hold.

Grants are taken from the input buffer first, then from the free-pointer cache ring, then from NEXT_UNUSED. When the
ring holds more than 448 pointers, the buffer's pointers are gathered in threes, and each full node moves into a
spill register, from which it is written to one of four free stacks in QDR (one write) while the next node is
gathered. When the ring holds fewer than 64, NEXT_UNUSED is spent and a stack is not empty, a node is read (the
stacks in rotation, so four reads can be outstanding) and its three pointers go into the ring. FREE_COUNT counts
grants and frees.

The buffer pops at most one pointer a cycle, into a grant, the ring or a spill node:

.. list-table::
   :header-rows: 1

   * - Mode
     - Pop rate
   * - ring at 448 or fewer
     - one a cycle, except in a cycle in which a ring read, issued two cycles before while the buffer was empty,
       takes the grant port
   * - ring above 448
     - one a cycle while each node is written within three cycles of the one before
   * - ring above 448, write port held by enqueue writes or by core_hold
     - grants only, once the gathered node and the spill register are full

The buffer's size is set by the frees that can still arrive once the stall is set, counted with no pop at all,
which covers a recalibration drain in spill mode with the grant FIFO full. In the last cycle v without the stall the
buffer and the input register hold at most eight pointers. The engines check the stall two cycles before they free
a pointer. While the stall is set no pop is made, and no read starts from P0, from the release queue or from the
waiting continuations, so parked queues, queued releases and waiting continuations free nothing. The fetch returns
after v are therefore those of the raw return in v and of the reads in flight or in P1 and P2 at the end of v, and
each frees at most one pointer.

.. list-table::
   :header-rows: 1

   * - Source
     - Stall checked
     - Frees from cycle v on
   * - dequeue engine
     - at D0, two cycles before the free at D2
     - 3 (v to v + 2)
   * - bypassed or rejected pointer and release field
     - at E0, two cycles before the frees at E2
     - 6 (v to v + 2)
   * - recovered grants
     - in the cycle of the free
     - 1 (v)
   * - fetch returns
     - reads start only from P2 and the reads in flight
     - 1 in v and 13 after it: the raw return in v (1), reads in flight (8), P1 and P2 (4)

The buffer and the input register therefore hold at most 8 + 3 + 6 + 1 + 14 = 32 pointers, eight fewer than the
buffer's 40 entries. The bound depends on the prefetcher's read places that the stall does not hold, and grows by
one for each such place added. Assertions check each step of the count in the testbench's assertion build: no
engine frees a pointer two cycles after a stalled cycle and no recovered grant arrives in one, a stalled run sees
at most 13 fetch-return frees, and the pointers held never exceed 19 plus those frees.

QDR interface
~~~~~~~~~~~~~

Writes come from the enqueue engine, which has priority, and from stack spills. Reads come from prefetch
continuations, from P2 reads and from stack refills, in that order, except that a refill goes first while the ring
holds fewer than 16 pointers. A read whose address was written in any of the last 8 cycles, or may be written in the
same cycle, is held. The interface makes this check for refills, and passes its write window (the output register
and the seven writes before it) and the two writes that may enter the output register in the cycle (an append in E2
and the waiting spill node) to the prefetcher, which checks its own reads before it presents them. Commands leave
through output registers, SEC-DED check bits are added on the way out, and an in-order tag FIFO of 8 entries matches
returns to their readers. Read data is captured in an input register, its raw next pointer is passed on at once, and
the decoded entry follows one cycle later. The interface reports idle when the tag FIFO is empty and no write is
queued.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

The decoder executes one command at a time from the enqueue engine and answers through a two-entry response queue
into the dequeue engine. It holds the event counters.

Cell bus pipeline
~~~~~~~~~~~~~~~~~

Two stages, each a valid flop reset by xrst_n and 528 data flops without reset that load when that stage's valid
input is 1, through a local clock gate. The stages are placed at one third and two thirds of the width.

Dequeue latency budget
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - request into the FIFO
     - 1 lclk
     - 12.8 ns
   * - write pointer synchronizer, with the crossing
     - 4 mclk
     - 48.0 ns
   * - window entry, DR and D0
     - 3 mclk
     - 36.0 ns
   * - D1 and D2
     - 2 mclk
     - 24.0 ns
   * - write pointer synchronizer, with the crossing
     - 4 lclk
     - 51.2 ns
   * - output register
     - 1 lclk
     - 12.8 ns
   * - total
     -
     - 184.8 ns, 14.4 lclk cycles

The requirement is 14 lclk cycles (180 ns). The sum in the table takes both crossings at their worst phase, which no
request meets. The return is written on an mclk edge at most 12.8 + 12.0 + 8 x 12.0 = 120.8 ns after the request,
and the lclk edge at 128.0 ns samples it with 7.2 ns to spare, so the return leaves at most 128.0 + 38.4 + 12.8 =
179.2 ns (14 lclk cycles) after the request. The margin is small because the three-stage pointer synchronizers
that make the flush safe cost one cycle on each side, and DR costs one mclk cycle.

Pointer space
-------------

256 full queues hold 4,095 elements each and one sentinel each, 256 x 4,096 = 2^20 pointers, so the 20-bit pointer
space has no slack at full occupancy. Apart from uncorrectable QDR errors, pointers are lost only by resets: the
pointers of the commands discarded from the enqueue FIFO at an lclk reset (up to 16 commands, each with its pointer
and release pointer), and the grants that the packet processor held. FREE_COUNT shows the shortfall, and the packet
processor returns held grants with release fields before an orderly shutdown.

Floorplan and power
-------------------

The outline is fixed at the frozen RTL's first synthesis. Its cells (772,262 um2) and the seven macros
(1,804,117 um2) fill 46% of a near-square core, which gives a core of 5,147 sites by 871 rows (2,367.62 x
2,369.12 um) and, 5 um outside it, a die of 2,377.74 x 2,380.00 um (5,659,021 um2). The flow holds these numbers,
so a later netlist moves neither the die, the pins, the macros nor the IR feed points, and its starting utilization
is measured against this core. Placement and its repair raise the utilization to about 51%. Signals are routed on met1 to met4, and
met5 is left to the chip grid.

.. list-table::
   :header-rows: 1

   * - Region (from north to south)
     - Height
     - Contents
   * - north strip
     - 145 um
     - the lclk sides of the FIFOs, the pp\_, scan and test pins
   * - north macro row
     - 683.1 um (y = 1,546.47 to 2,229.57 um)
     - the four head-cache macros, turned so that their long side is vertical, in pairs whose read ports face a
       shared channel
   * - corridor
     - 938.5 um (y = 608.0 to 1,546.47 um)
     - the pending cache, the bookkeeping rows, the engines, the prefetcher, the free-pointer manager, the
       configuration decoder, and the cell bus with its two stages
   * - south macro row
     - 418.2 um (y = 189.8 to 608.0 um)
     - the tail-state and head-state macros from the west, and the free-pointer cache in the east, unturned, with
       the QDR datapath gap between them (x = 1,092.0 to 1,621.5 um)
   * - south strip
     - 184 um
     - the QDR command and data registers, SEC-DED and the qdr\_ pins beneath the QDR gap, and beneath the macros
       only the bus band, its repeaters and the wires to the macros' write ports

The macros stand 67.6 to 68.3 um from the core's west and east edges, one strap pitch plus a halo and a strap width,
so that a met4 strap always runs between a macro and the core edge. The three channels of the north row are 188.5 um
wide, above the 80 um that both ports' pins and the read capture registers need, and the two state macros stand
60 um apart. Each macro has a 10 um halo, and soft blockages 30 um deep keep the global placer out of the
channel mouths.

The north channels have no standard-cell rows, apart from one short row for each head-cache capture register. That
row stands beside the register's data pin, outside the halo, holds a tap and the register, and runs on to the middle
of the channel so that its rails cross the met4 straps there. A blockage covers the rest of it. Logic placed in
these channels joined cells on both sides of a macro, and those nets could not be routed around the 683 um macro
(run R34). The same holds for the south strip beneath the state macros and the free-pointer cache: logic placed
there reached the corridor only around the macros, and its nets crossed the head-state macro (runs R41 and R42).
Hard blockages keep global placement out of that part of the strip, and they are taken out before repair, so that
the bus band's repeaters can be legalized onto its rows. Global placement runs in routability mode at a target
density of 0.45, which with the strip blocked inflates the cells of the corridor's congested bins and spreads them
into its emptier ends. The capture registers of the south macros are set beside their pins before global placement in the same
way, and held there through it. Scan chains run in horizontal bands, but across each macro row they turn into
vertical columns, so that no chain link steps over a macro. Macro tops stand 0.8 um above a multiple of 6.9 um, since
tops at other offsets (2.5 and 3.6 um) leave global-route overflow at the macros' pins.

Turned, a head-cache macro has its met4 data pins across met4's preferred direction, and the router reaches
them cleanly only with a via3 in the pin on a met4 track 0.08 um inside the side edge, with the pin centre on a
met3 track (run R48). Each head-cache macro is therefore moved by less than one met4 pitch west and less than half
a met3 pitch north or south from its row position, so that its east edge lies 0.08 um past a met4 track. Its width
is 452.76 met4 pitches, so one met4 track is added 0.08 um inside its west edge. The north row then stands at
x = 72.52, 677.88, 1,282.32 and 1,887.68 um and y = 1,546.47 um. Because these edges are off the site grid, a
row end beside a macro can lie over 14 um from its last tap, and a tap is added at every such end.

The cell bus's 529 signals run straight from the west pins to the east pins, one met3 track each, shared over the
three channels that cross the die from west to east. The low 200 data bits run through the south strip (pins on
adjacent tracks from 25 to 160 um), the high 48 through the north strip (pins 2.04 um apart from 2,250 to 2,345 um),
and the other 280 bits, valid, xclk and xrst_n through the corridor, whose 1,380 met3 tracks at the 0.68 um pitch
they share with the core logic at one track in four (pins 2.72 um apart from y = 602 to 1,369 um). The south strip
took its 200 bits and the north strip gave up half of its band once the prefetcher's changes had cleared the south
strip and the bus was the first named source of the corridor's and the north strip's overflow (runs R40 and R41). The two stages stand in columns
100 um wide at one third and two thirds of the core's width, each register on the row nearest its bit's pins. At 60 um the second stage's
column was filled with registers, and its met1 left a line of horizontal overflow down the column (run R43). The
corridor's horizontal tracks are the block's limiting routing resource (review D10).

The block's grid is met1 rails (0.48 um) along the rows and met4 straps 1.6 um wide at a 55.2 um pitch, which are
also its supply pins. Each macro's met4 ring is joined to the straps beside it. Static IR drop is judged with the
supply fed where the chip's met5 straps cross the block's met4 straps, at the pitch given in the integration notes,
with 5 mW for each active macro, and must stay within 2.5% of each rail.

Test
----

Full scan uses sky130_fd_sc_hd__sdfrtp and sdfxtp flops, swapped in by the flow. Fourteen chains of about 1,000
flops each (eleven on mclk, two on lclk, one on xclk) stay inside one clock domain, so no lockup latch is needed.
Each chain ends on a flop that stays known after reset and is not the first stage of a synchronizer, so scan_out is
known in functional mode from the reset on. Such a flop has an asynchronous reset, and neither storage without a
reset nor an SRAM output reaches its data input, through logic or through other registers. scan_in and scan_out
are declared in the RTL, with scan_out tied low until the chains are stitched.
