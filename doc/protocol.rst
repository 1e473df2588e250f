Per-flow list protocol
======================

The cells of each flow form a singly linked list in the shared buffer. The
flow record in flip-flops holds the first two cells and the last one, and the
descriptor macros hold the links from the second cell on. A link is written
through a queue in front of each macro, and is read back by the refill read
when its cell becomes the head. The rules below are exact. The flow-state and
descriptor RTL implements them as written, and the testbench checks against
them. They were model-checked with two Murphi models before the RTL was
written.

Flow record and descriptor entries
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - field
     - content
   * - ``head``
     - first cell, valid when ``count`` is 1 or more
   * - ``second``
     - second cell and its stamp, valid when ``count`` is 2 or more, except
       from the c3 of a dequeue that needs a refill until c2 of the next cell
       time
   * - ``tail``
     - last cell, valid when ``count`` is 1 or more (equal to ``head`` or
       ``second`` for counts 1 and 2)
   * - ``count``
     - number of cells in the list

The descriptor entry of cell P holds the pointer to the cell after P and
that cell's stamp. An entry is written only when a cell C is appended behind
P while the list already holds two or more cells. It is read at most once,
by the refill in the cell time after P becomes the head, and not again until
P is freed and used again. The entry of the tail is never read.

Dequeue and enqueue in c3
-------------------------

In c3 the winner of the cell time is dequeued first. The accepted cells of
the cell time are then appended one at a time in port order, each to the
list as the previous step left it. Let n be the count before the dequeue.

Dequeue:

- n = 1: the list becomes empty.
- n = 2: ``second`` becomes ``head``. No refill is needed.
- n of 3 or more: ``second`` becomes ``head`` and ``second`` is invalid. The
  new head is registered as the refill address for the next cell time.

Append of cell C to a list of m cells:

- m = 0: C becomes ``head``.
- m = 1: C becomes ``second``, with the stamp from stamping.
- m of 2 or more: a link write of C into the entry of ``tail`` is pushed to
  the queue of the macro that holds ``tail``.

In every case C becomes ``tail`` and ``count`` is incremented. For a winner
that also receives cells A, B, C and D in the same c3, this gives:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 32 16

   * - list before
     - new head
     - new second
     - link writes (entry gets pointer)
     - refill read
   * - empty
     - A
     - B
     - B gets C, C gets D
     - no
   * - X
     - A
     - B
     - B gets C, C gets D
     - no
   * - X Y
     - Y
     - A
     - A gets B, B gets C, C gets D
     - no
   * - X Y ... T
     - Y
     - from the refill of entry Y
     - T gets A, A gets B, B gets C, C gets D
     - entry Y

A flow that is not dequeued follows the same rules with n = m. Only a third
or later cell causes a link write, and a cell time produces at most four
link writes, one for each accepted cell.

Refill read
-----------

The refill macro of cell time k+1 is the macro that holds the refill
address registered in c3 of k. Its refill read is issued in c0 of k+1, and
its read data returns in c1. In the same c0, the address is compared with
every valid entry of that macro's link-write queue. On a match, the queued
pointer and stamp are registered and used in place of the read data. The
model checks that at most one queued entry can match. The selected data is
merged into ``second`` in c2. A flow can win again in k+1 because the merge
comes before its dequeue in c3.

The compare must be made on the queue as it stands in c0. The matching
entry can be written to the macro in c1 and leave the queue then, after the
macro has already read the old contents in c0.

No link write goes to the refill macro in c0, so a refill read never meets
a write in its own cycle. A link write pushed in the c3 that registers the
refill address never targets that address. The refilled flow holds two or
more cells after the dequeue, so its new head is neither its tail nor one
of its new cells.

When no refill is needed in a cell time, no macro reserves c0.

Link-write queues
-----------------

Each macro has a first-in first-out queue of four link writes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - macro in cell time k+1
     - c0
     - c1
     - c2
     - c3
   * - refill macro
     - refill read
     - link write
     - link write
     - link write
   * - every other macro, and all four when no refill is needed
     - link write
     - link write
     - link write
     - link write

Each slot writes the oldest queued entry, if there is one. The link writes
of a c3 are pushed in port order after that c3's own slot has been used, so
the earliest of them is written in c0 of the next cell time, or c1 in the
refill macro.

A queue holds at most four entries at the start of a cell time and drains
at least three in it, so the level left after the c3 slot is

   r = max(0, L - S)

where L is the level at the start of the cell time and S is 3 for the
refill macro and 4 otherwise. r is at most 1, and only the refill macro can
have r = 1. Both the allocator and the stall test use r, and it is known in
c0.

Four entries are enough, and four is the smallest depth that works. With
three, four link writes into one empty queue can never be accepted, so the
stall repeats forever (test ``list_stall_four_tails_empty_queue``).

Allocation
----------

A bank is eligible for a new cell only if its macro has r = 0, the bank is
not read in the coming cell time, it has a free cell, and no other cell of
this cell time was placed in it. At most one macro has r = 1, so at least
five of the eight banks are eligible whenever they have free cells.

This rule makes the stall test independent of placement. A link write into a
new cell of this cell time lands in a macro with r = 0, which can take the
four link writes that a cell time can produce.

Enqueue stall
-------------

The candidates of a cell time are all cells presented on the four ports.
This is the set that stamping works on, taken before limit checks, bank
choice or the winner are known. For each macro, let T be the number of
flows that

- have at least one candidate,
- hold two or more cells at the start of the cell time, counted before any
  dequeue, and
- have their tail in that macro.

If r + T is greater than 4 for any macro, no cell is enqueued in that cell
time. The dequeue and the refill read go ahead as usual. Every candidate
stays on its port, is stamped and allocated again, and is a candidate in
the next cell time.

With r at most 1, a stall needs T = 4. That is four candidates of four
different flows, all with their tails in the refill macro, and that macro
must have started the cell time with four entries. A stall therefore
happens only when all four ports hold a candidate. No new cell can join the
held ones, and the order within each flow is kept (test
``list_stall_four_tails``). The queues hold at most one entry each at the
start of the next cell time, so r = 0 everywhere and that cell time never
stalls. Over any two consecutive cell times with four cells presented in
each, at least four cells are therefore accepted, apart from limit and bank
drops. The worst-case rate is 2.0 cells per cell time.

The test must use r and the full depth. A test that keeps a spare entry,
for example r + T > 3, stalls on four link writes into an empty queue and
never releases them (test ``list_stall_four_tails_empty_queue``).

Models
------

Both models are in ``protocol/`` and are run by ``make model``, which fails
on any violated property and on any cover point that is never reached.
``make model-faults`` builds edited copies of them, each of which must
fail with its own message. Both models are at the same size.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size in both models
   * - tracked flows
     - 2, with their lists, entries and order fully checked
   * - other flows
     - any port may carry a cell of another flow, whose only effect is one
       link write into a chosen macro, counted in T
   * - descriptor macros
     - 2, each serving two banks
   * - buffer
     - 4 banks of one cell each
   * - ports
     - 4 enqueue ports, 1 dequeue port
   * - queue depth
     - 4
   * - drops
     - any candidate may be dropped, standing for limit and bank drops

``list_protocol.m`` is the message-level model. One step is a phase of a
cell time: a cell arriving on one port, the schedule decision with the
stall test, the placement of one port, and the commit of c3 followed by the
refill read, the link-write slots and the merge. The refill request and the
refill data are messages, and each is checked to be expected by the flow
that receives it.

``flow_pipeline.m`` is the cycle-level model. One step is one of c0 to c3,
with the refill address, read data, bypass and return registers, the queue
slots of each cycle, and the merge in c2. In c3 each port is placed in a
step of its own. The stall decision and the read bank are registered in c2.

Both models check:

- ownership: a cell is in exactly one list or free, no link write lands on
  a free cell, and no cell is freed while a write to its entry is queued,
- data: the refill returns the pointer to the cell that follows the new
  head in arrival order, and every entry in the list, in memory or still
  queued, points to the next cell,
- order: each flow's cells leave in arrival order, and a later cell never
  passes a held one,
- progress: a flow is never dequeued while its refill is outstanding, no
  queue overflows, and no cell time after a stall stalls again.

``list_protocol.m`` also checks that from every reachable state all lists
can empty (a Rumur liveness property). In ``flow_pipeline.m`` the winner is
forced whenever a flow holds cells, so the checks above already imply that
the lists empty once arrivals stop.

Cover points, each of which must be reached: a full queue, refill data taken
from the queue, a stall, and a flow dequeued and enqueued in the same c3
from counts 1, 2 and 3 or more.

What the models leave out
-------------------------

- Stamps and the min-find. The winner is any flow that holds cells.
- Egress back-pressure. The dequeue port always serves.
- Lists longer than four cells. A new cell placed in the refill macro next
  to two cells of the refilling flow needs more cells than the models have,
  so the allocation rule that prevents it is argued above and is not
  checked.
- The lists of other flows. Their cells are reduced to link writes.
- In ``flow_pipeline.m``, port order. Cells of other flows take the low
  ports, so a tracked link write always queues behind them, which is the
  harder case for the bypass. With tracked cells first, the bypass case was
  never reached.
- In ``flow_pipeline.m``, the liveness property. It did not finish in five
  minutes (3.6 million states, liveness proved at about 5,000 states a
  second).
- Cell data, bank conflicts other than the read bank, APB and resets.

Results
-------

Measured with ``make model`` (``THREADS`` = 4, code compiled with
``cc -O2 -mcx16 -pthread``). The whole target took 3 minutes 50 seconds,
including generation and compilation.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - model
     - states
     - rules fired
     - time
   * - ``list_protocol``
     - 8,799,478
     - 12,389,678
     - 98 s
   * - ``flow_pipeline``
     - 3,620,905
     - 5,324,971
     - 114 s

An earlier form of ``list_protocol`` with two cells per bank had explored
478 million states after 30 minutes without finishing, and was cut to one
cell per bank.

Fault runs
----------

``make model-faults`` edits each model with sed at build time and expects
the message shown.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - copy
     - edit
     - message
   * - ``list_depth_three``
     - queue depth 3
     - enqueue stalled in two cell times in a row
   * - ``list_no_stall``
     - stall test never fires
     - link-write queue overflow
   * - ``list_no_bypass``
     - refill ignores the queue
     - refill read returns an unwritten entry
   * - ``pipeline_no_bypass``
     - refill ignores the queue
     - refill read returns an unwritten entry
   * - ``pipeline_write_in_refill_slot``
     - refill macro also writes in c0
     - link write and refill read in one cycle of a single-port macro

Directed tests
--------------

Each counterexample found while writing the models is a directed test for
the testbench. Placement is the allocator's choice, so each test picks its
flows from the reference model's view of where tails and new cells lie, and
repeats the pattern until the stated condition holds. Each test has a cover
point on its condition. In every test, each flow's cells must leave in
arrival order, no cell may be lost, and a held cell must be enqueued in the
next cell time.

``list_refill_from_queue``
   From ``list_no_bypass`` and ``pipeline_no_bypass``. Flow A receives one
   cell in cell time 1 and three cells on ports 0 to 2 in cell time 2, in
   which it wins. The second and third of those three cells must lie in one
   macro M. In
   cell time 3, three other flows whose tails lie in M present one cell
   each on ports 0 to 2, A presents a cell on port 3, and A wins. Four
   link writes are then queued in M, A's last. In cell time 4, M is the
   refill macro, four other flows with tails in M present a cell each
   (a stall), and A wins again. In cell time 5 the refill of A's entry
   must take its data from the queue. A's five cells leave in arrival
   order.

``list_stall_four_tails``
   From ``list_no_stall``. Four link writes are queued in macro M in cell
   time k, and the winner of k holds three or more cells with its second
   cell in M, so M is the refill macro in k+1. In cell time k+1, four flows
   with two or more cells and tails in M present one cell each on ports 0
   to 3.
   Cell time k+1 stalls and enqueues nothing. In k+2 the four held cells
   are enqueued in port order and k+2 does not stall.

``list_stall_four_tails_empty_queue``
   From ``list_depth_three`` and from a stall test that kept a spare entry.
   With every queue empty, four flows with two or more cells and tails in
   one macro present one cell each in the same cell time. All four are
   accepted in that cell time without a stall.

``list_refill_slot``
   From ``pipeline_write_in_refill_slot``. A flow with three or more cells
   wins while link writes are queued in the macro of its second cell. In c0
   of the next cell time that macro performs only the refill read, and its
   queued writes are made in c1 to c3. The flow's next cell is correct when
   it wins again.

``list_dequeue_and_enqueue``
   The table of the c3 rules. For each list of 0, 1, 2 and 3 cells, the
   flow wins and receives one to four cells in the same c3, for every
   number of cells. The new head, second cell and link writes match the
   table, and all cells leave in arrival order.
