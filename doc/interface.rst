Timpani-QLM interface
=====================

Timpani-QLM keeps the descriptor linked lists of 256 queues in an external QDR-II SRAM. The packet processor
enqueues descriptors and takes free pointers on the north edge, the scheduler requests dequeues on the same
edge, and the QDR controller on the south edge carries one 72-bit read and one 72-bit write per mclk cycle. A
528-bit cell bus passes from west to east on its own clock. This document gives everything that can be seen at
the ports and in the configuration registers.

Ports
-----

Every data port is sampled and driven by a register on its interface clock, except the asynchronous resets, the
static test inputs, and the lclk outputs that mrst_n closes (see `Resets`_). Inputs are sampled on the rising edge.
A valid/ready transfer takes place in a cycle in which both are high. Once pp_grant_valid or pp_dret_valid is high,
it stays high with its data unchanged until the transfer, except at a reset.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - mclk
     - in
     - 1
     - main clock, 83.33 MHz, from the QDR controller (south)
   * - mrst_n
     - in
     - 1
     - mclk domain reset, active low, asserted asynchronously (south)
   * - lclk
     - in
     - 1
     - packet processor and scheduler clock, 78.125 MHz (north)
   * - lrst_n
     - in
     - 1
     - lclk domain reset, active low, asserted asynchronously (north)
   * - xclk
     - in
     - 1
     - cell bus clock, 100 MHz (west)
   * - xrst_n
     - in
     - 1
     - xclk domain reset, active low, asserted asynchronously (west)
   * - tclk
     - in
     - 1
     - scan shift clock, 25 MHz, used only when test_mode is 1 (north)
   * - test_mode
     - in
     - 1
     - static, 1 selects tclk on every domain and bypasses the reset synchronizers (north)
   * - scan_en
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate, 0 in functional operation (north)
   * - scan_in
     - in
     - 14
     - scan chain inputs, on tclk (north)
   * - scan_out
     - out
     - 14
     - scan chain outputs, on tclk (north)

.. list-table:: Packet processor and scheduler, lclk, north edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - pp_enq_valid
     - in
     - 1
     - enqueue command valid
   * - pp_enq_ready
     - out
     - 1
     - enqueue command accepted when high
   * - pp_enq_data
     - in
     - 96
     - enqueue command, see `Enqueue command`_
   * - pp_grant_valid
     - out
     - 1
     - a free pointer is offered
   * - pp_grant_ready
     - in
     - 1
     - the packet processor takes the pointer
   * - pp_grant_ptr
     - out
     - 20
     - the free pointer
   * - pp_dreq_valid
     - in
     - 1
     - dequeue request valid
   * - pp_dreq_ready
     - out
     - 1
     - dequeue request accepted when high
   * - pp_dreq_queue
     - in
     - 8
     - queue to dequeue from
   * - pp_dret_valid
     - out
     - 1
     - dequeue return or configuration response valid
   * - pp_dret_ready
     - in
     - 1
     - the scheduler takes the return
   * - pp_dret_data
     - out
     - 84
     - return, see `Dequeue return`_
   * - pp_core_ready
     - out
     - 1
     - the mclk core is out of reset and its queue state is valid

.. list-table:: QDR controller, mclk, south edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - qdr_rd_valid
     - out
     - 1
     - read command
   * - qdr_rd_addr
     - out
     - 20
     - read address (one 72-bit entry)
   * - qdr_rdata_valid
     - in
     - 1
     - read data valid
   * - qdr_rdata
     - in
     - 72
     - read data
   * - qdr_wr_valid
     - out
     - 1
     - write command
   * - qdr_wr_addr
     - out
     - 20
     - write address
   * - qdr_wdata
     - out
     - 72
     - write data
   * - qdr_cal_req
     - in
     - 1
     - the controller requests a clock stop for recalibration
   * - qdr_cal_ack
     - out
     - 1
     - the block has drained and its core clock is stopped

.. list-table:: Cell bus, xclk
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - cb_in_valid
     - in
     - 1
     - cell valid (west)
   * - cb_in_data
     - in
     - 528
     - cell data (west)
   * - cb_out_valid
     - out
     - 1
     - cell valid, two xclk cycles after cb_in_valid (east)
   * - cb_out_data
     - out
     - 528
     - cell data, two xclk cycles after cb_in_data (east)

Enqueue command
---------------

.. list-table:: pp_enq_data
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 95:87
     - queue
     - 0 to 255 for a data queue, 256 for configuration, 257 to 511 invalid
   * - 86:85
     - opcode
     - see the table below
   * - 84
     - release_valid
     - the command also returns one unused pointer to the free pool
   * - 83:64
     - release_ptr
     - the pointer returned when release_valid is 1
   * - 63:44
     - pointer
     - append: the granted pointer of the new element; configuration: a tag copied into the response
   * - 43:0
     - descriptor
     - append: the descriptor stored with the element; configuration: register address in 43:32 and write data in 31:0

.. list-table:: Opcodes
   :header-rows: 1

   * - Queue
     - Opcode
     - Action
   * - 0 to 255
     - 0
     - append the element {pointer, descriptor} at the tail of the queue
   * - 0 to 255
     - 1
     - no append, only the release field acts
   * - 256
     - 0
     - register read, answered with status 4
   * - 256
     - 1
     - register write, answered with status 5
   * - 256
     - 2
     - no operation, only the release field acts (the release packet)
   * - any other
     - any other
     - invalid: the whole command is dropped, release included, and the invalid-command counter increments

An append to a queue that already holds 4,095 elements is rejected. Its pointer goes back to the free pool, its
release field still acts, and the rejected-append counter increments. A release of a pointer that the packet
processor does not hold corrupts the free pool, and the block does not check for it.

Pointers reach the packet processor only through grants. Every granted pointer must come back exactly once, as the
pointer of an append or as a release. Grants are offered in no particular order.

Dequeue request and return
--------------------------

A dequeue request names one queue. Every request is answered with exactly one return, and configuration reads and
writes are answered on the same port.

Dequeue return
~~~~~~~~~~~~~~

.. list-table:: pp_dret_data
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 83:80
     - status
     - see the table below
   * - 79:72
     - queue
     - the requested queue; 0 for a configuration response
   * - 71:64
     - length
     - elements left in the queue after this dequeue, see `Length field`_; 0 for a configuration response
   * - 63:44
     - pointer
     - the element's pointer; for a configuration response, the command's tag
   * - 43:0
     - descriptor
     - the element's descriptor; for a configuration response, the register address in 43:32 and the data in 31:0

.. list-table:: Return status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - element returned
   * - 1
     - element returned, a single-bit error in its QDR entry was corrected
   * - 2
     - element returned as read, its QDR entry had an uncorrectable error
   * - 3
     - empty: the queue held no element when the request was evaluated, pointer and descriptor are 0
   * - 4
     - configuration read response, data in 31:0
   * - 5
     - configuration write acknowledge, data in 31:0 is the command's write data, also when the register ignores
       the write

Status codes 6 to 15 are not used, so bit 83 is always 0.

Length field
~~~~~~~~~~~~

The length field is 0 exactly when the dequeue left the queue empty. While fewer than 64 of the queue's elements
wait in QDR it gives the number of elements left. With 64 or more waiting in QDR it reads 255. After a fetch has
taken the queue's backlog below a multiple of 64 and until that borrow is folded into the tail state, it may read
any value from 1 up to the number left. An empty return (status 3) has length 0.

Ordering
~~~~~~~~

Returns for one queue leave in request order. Returns for different queues may leave in any order, but a
request is never overtaken by more than seven later requests. Configuration responses leave in the order of their
commands, and their order against dequeue returns is free.

A request is evaluated when it reaches the head of its queue's requests in the dequeue window. It returns status 3
when the queue then holds no element, no fetch for it is outstanding and it has no backlog in QDR. Such a request
changes no queue state.

An append is seen by every dequeue request that is accepted at least 8 lclk cycles after the append was accepted.
For a request accepted earlier than that, whether it sees the append is free. An append and a dequeue request for
the same queue in the same cycle therefore have no defined order.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

One append and one dequeue can be accepted in every lclk cycle. A dequeue request whose queue's head entry is held in
the head cache returns within 14 lclk cycles of its acceptance when nothing else is waiting, counted from the lclk
edge that accepts the request to the first edge at which pp_dret_valid presents its return. A queue whose head must
come from QDR delivers one element per QDR round trip (6 mclk cycles), so a scheduler that requests one backlogged
queue on every cycle sees about 0.18 returns per lclk cycle. Requests spread over at least six backlogged queues, each
requested once in every round of requests, run at the full rate. Requests that pick one of a few backlogged queues at
random for every request can ask one queue for more than its round trips deliver, and over eight such queues they run
at about 0.9 returns per lclk cycle.

Free-pointer grants
-------------------

The grant port offers one free pointer per transfer. Pointers come from the free-pointer cache, then from pointers
never used since the mclk reset, in ascending order from the value of register NEXT_UNUSED, then from the free stacks
in QDR. pp_grant_valid stays low while none is available. The 2^20 pointers are shared by all queues, and one queue
holds at most 4,095 elements.

Pointer conservation
~~~~~~~~~~~~~~~~~~~~

With all ports idle for 64 mclk cycles, every pointer is in exactly one of these places:

- held by the packet processor (granted and not yet returned);
- offered on the grant port and not yet taken: the grant FIFO and its output register hold up to 17, and are full
  whenever the free pool is not empty;
- an element of a queue;
- the sentinel of a queue that has been appended to since the mclk reset and is now empty, one per such queue;
- the pointer of a queue's last dequeued element, while its next element waits in QDR for a fetch, as it can at
  rest while the error table (the status of up to eight cached elements read with an error) is full;
- the free pool, whose size is register FREE_COUNT.

FREE_COUNT starts at 2^20 after an mclk reset. It falls by one for each pointer moved into the grant FIFO and rises
by one for each pointer freed. Lost pointers show as a shortfall in the sum.

Configuration registers
-----------------------

A configuration command is an enqueue command on queue 256. Registers are 32 bits wide, and unused high bits read as
0. Counters saturate at their largest value and are cleared by a write of any value. Unlisted addresses read as 0
and ignore writes, but are answered.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - IDENT
     - read
     - 0x514C_0100
   * - 0x001
     - FREE_COUNT
     - read
     - pointers in the free pool, 21 bits
   * - 0x002
     - NEXT_UNUSED
     - read and write
     - next never-used pointer, 21 bits (2^20 when all are spent). A write uses bits 20:0 of its data, and a value
       of 2^20 or more there sets 2^20. A write of a higher value also lowers FREE_COUNT by the number of pointers
       skipped, and a write of a lower value is ignored.
   * - 0x003
     - INVALID_COMMANDS
     - counter
     - invalid commands dropped, 16 bits
   * - 0x004
     - REJECTED_APPENDS
     - counter
     - appends rejected at a full queue, 16 bits
   * - 0x005
     - CORRECTED_ERRORS
     - counter
     - QDR reads that returned a corrected single-bit error, free-stack nodes and reads whose data is dropped
       included, 16 bits
   * - 0x006
     - UNCORRECTABLE_ERRORS
     - counter
     - QDR reads that returned an uncorrectable error, free-stack nodes and reads whose data is dropped included,
       16 bits
   * - 0x007
     - DISCARDED_RETURNS
     - counter
     - dequeue returns discarded because of an lclk reset, 16 bits
   * - 0x008
     - DISCARDED_COMMANDS
     - counter
     - commands discarded from the enqueue FIFO because of an lclk reset, 16 bits
   * - 0x009
     - RECOVERED_GRANTS
     - counter
     - grants returned to the free pool from the grant FIFO because of an lclk reset, 16 bits

A read counts the events of every command accepted before it, except that REJECTED_APPENDS may miss a rejection of
the command just before the read. Events that do not come from commands have no fixed order against a read, apart
from the recovered grants that `First access after a reset`_ orders.

QDR controller
--------------

The controller accepts one read and one write in every mclk cycle and needs no flow control. Read data for a read
command presented in cycle t is presented with qdr_rdata_valid in cycle t + 4, and reads return in order. A read of an
address that was written fewer than 8 cycles earlier may return the old contents, so the block never issues such a
read. Writes are posted.

An entry holds 64 data bits and 8 check bits of a Hsiao (72,64) SEC-DED code in 71:64. Check bit 64 + i is the XOR
of the data bits selected by mask i: 0xF100_0000_001F_FFFF, 0xE300_000F_FFE0_003F, 0xC700_3FF0_03E0_07C1,
0x8F0F_C0F0_3C20_7842, 0x1F71_C711_C443_8884, 0x3EB6_5926_488C_9108, 0x7CDA_AA4A_9115_2210, 0xF8ED_348D_221A_4420
(i = 0 to 7). A single-bit error is corrected, and a double-bit error is detected and reported.

A list entry at address A holds the pointer of A's successor in 63:44 and its descriptor in 43:0. A free-stack node
holds the next node in 63:44 and two free pointers in 43:24 and 23:4, with 3:0 at 0. A free-stack node with an
uncorrectable error is counted and used as read, so the free pool may then lose pointers or take in pointers that
are in use.

Recalibration
~~~~~~~~~~~~~

The controller raises qdr_cal_req and holds it. The block stops issuing reads and writes, waits for every
outstanding read to return, raises qdr_cal_ack and stops its core clock. The controller may then stop mclk. When
qdr_cal_req falls, the block restarts its core clock and lowers qdr_cal_ack in the same cycle, and traffic resumes
within 16 mclk cycles. That is, when QDR work waits, the first QDR command is issued within 16 mclk cycles of the
cycle in which the block sees qdr_cal_req low. The lclk ports keep running throughout and back-pressure once the
crossing FIFOs fill.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock, so a domain
leaves reset two or three of its cycles after the port rises. While a domain is in reset its ports accept no transfer
and its valid and ready outputs are low.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Seen at the ports
   * - mrst_n
     - the core: queue state, pending cache, head-cache bookkeeping, free pool, counters, and through the flush
       handshake the lclk sides of the four crossing FIFOs
     - every queue is empty. FREE_COUNT starts at 2^20 and NEXT_UNUSED at 0, and they read 2^20 - 17 and 17 once
       the grant FIFO has filled. pp_core_ready falls as mrst_n is asserted, asynchronously to lclk, and
       pp_enq_ready, pp_dreq_ready, pp_grant_valid and pp_dret_valid fall with it. The packet processor
       must then drop every grant it holds and every request it has outstanding. Commands and requests accepted
       before the reset and not yet taken by the core are discarded.
   * - lrst_n
     - the lclk interface logic, and through the flush handshake the mclk sides of the four crossing FIFOs
     - queue contents are kept. Commands already taken by the mclk core are executed, and those still in the
       enqueue FIFO are discarded and counted in DISCARDED_COMMANDS, though a command accepted less than five core
       clock cycles before the reset may be discarded without being counted. Their pointers are lost, as are the
       grants that the packet processor held. Grants still in the grant FIFO return to the free pool and are
       counted in RECOVERED_GRANTS. So may a grant taken less than four core clock cycles before the reset, and a
       command that carries such a grant is then discarded and never executed. Commands accepted and grants taken
       while the block is stopped for recalibration fall inside these windows. Every dequeue request already taken
       by the core completes, but its return is discarded and counted in DISCARDED_RETURNS, and the element it
       removed is lost. A configuration command already taken by the core is executed, and its response is
       discarded and counted in DISCARDED_RETURNS, so no response to a command accepted before the reset leaves
       after it. The count may also take in returns that reached pp_dret_data less than three core clock
       cycles before lrst_n fell, or while the core clock was stopped, whether they were taken or not. A return
       standing on pp_dret_data since earlier is dropped uncounted.
   * - xrst_n
     - the cell bus pipeline
     - cb_out_valid is low from the reset until two xclk cycles after its release; nothing else changes

The packet processor is reset with lrst_n or shut down before it, and it drops every grant it holds at that time.
Before an orderly shutdown it should return held grants with release packets.

After mrst_n the block waits 16 mclk cycles before it issues its first QDR read, and ignores qdr_rdata_valid during
that time, so that reads issued before the reset cannot be taken for new ones. Appends, dequeues and grants go on
meanwhile, since an empty queue needs no read. A reset while qdr_cal_req is high
leaves the block in the stopped state with qdr_cal_ack high after the same wait.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lclk ports become ready once the flush handshakes of the enqueue, request and return FIFOs have completed,
within 16 mclk cycles of the reset release. The grant port offers its first grant once the grant FIFO's flush has
completed and the FIFO has refilled. After an lrst_n the FIFO's unread grants return to the free pool meanwhile,
and no command accepted after the lrst_n is executed before they have all returned, so a register read in the first
of them already counts those grants in RECOVERED_GRANTS. An
append in the first cycle in which pp_enq_ready is high is accepted and executed. A dequeue request in the first
ready cycle after an mrst_n returns status 3. A flush requested while the other domain's clock is stopped completes
when that clock restarts, and the ports then become ready within 16 mclk cycles of the restart, counted for mclk
from the cycle in which the block sees qdr_cal_req low.

Clock stop and restart
~~~~~~~~~~~~~~~~~~~~~~

mclk stops only through the recalibration handshake. lclk may stop, high or low, after any rising edge and restart
at any time, with no pulse shorter than half its period. The lclk inputs are not sampled while it is stopped, and
its crossing FIFOs hold their contents. The mclk core keeps working on what it has taken and waits for space in
the return and grant FIFOs. xclk never stops.

Cell bus
--------

cb_in_valid and cb_in_data pass through two xclk register stages to cb_out_valid and cb_out_data. The data registers
load only when the valid input of their stage is 1, so cb_out_data holds the last cell while cb_out_valid is 0.
