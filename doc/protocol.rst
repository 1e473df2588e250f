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
every valid entry of that macro's link-write queue, all D of them. On a
match, the queued pointer and stamp are registered and used in place of the
read data. An entry is written only once while it is queued, so at most one
entry can match, and the models check this. The selected data is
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

Each macro has a first-in first-out queue of D = NFLOWS/2 + 3 link writes,
which is 15 at NFLOWS 24 and 21 at NFLOWS 36. This bound is derived in
Specification, section Descriptor slots and link-write queues. No traffic
can fill a queue past D, so every cell time commits its candidates and no
enqueue waits for a queue. There is no enqueue stall.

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

The queue of a macro M is filled to D by the following pattern. At the
start every flow holds two or more cells with its tail in M, and the queue
of M is empty. In each of NFLOWS/2 consecutive cell times, two flows
receive two cells each. The first cell of each is placed in a bank of M and
the second outside M, so both link writes of each flow go into M, and M
takes four in the cell time. The winner of each of these cell times holds
three or more cells, with its head outside M and its second cell in M, so M
is the refill macro in the next cell time and writes three entries in it.
After the n-th cell time the queue holds n + 3 entries, and after the last
one it holds D. The models reach D at their own size and overflow with one
entry less.

Allocation
----------

A bank can take a new cell in cell time k when it has a free slot, is not
the bank read in cell time k+1, and was not given to a lower port in the
same c3. The allocator does not look at the link-write queues. Because the
four new cells of a cell time take distinct banks and a macro serves two
banks, a cell time adds at most two new tails to one macro.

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
     - 3, each holding two or more cells. A cell of another flow links
       behind its flow's tail, in the macro that holds the tail, and
       becomes the new tail in the macro where it is placed. Only the
       number of these tails in each macro is kept, and all three start in
       macro 0.
   * - NFLOWS
     - 5
   * - descriptor macros
     - 3, each serving two banks
   * - buffer
     - 6 banks, one tracked cell in each of banks 0 to 3, and room for cells
       of other flows in every bank
   * - ports
     - 4 enqueue ports, 1 dequeue port
   * - queue depth
     - D = 5/2 + 3 = 5, with 5/2 rounded down
   * - drops
     - any port may stay empty, which stands for idle ports and for limit
       and bank drops

The models need three macros for a queue to reach its bound. The pattern
above needs a cell time in which the winner's head lies outside M and the
four new cells take four other banks, two of them in M, which is five
banks. With two macros, a cell time with a winner leaves three banks for
new cells, so a queue takes four link writes only in a cell time without a
winner. The next cell time then has no refill and four slots, and no queue
passes four entries for any number of flows. The four tracked cells limit
both the link writes of the tracked flows and the refills that they cause,
so more flows do not raise the deepest queue. With three other flows
(NFLOWS 5, D = 5) the models reach the bound, and with four or five
(D = 6) the deepest queue found in ``flow_pipeline.m`` is 5 entries.

``list_protocol.m`` is the message-level model. A cell time takes these
steps:

- the refill read, the four link-write slots and the merge, followed by the
  schedule decision,
- the placement of each port in turn, with a cell of a tracked flow, a cell
  of another flow or none, in any order,
- the commit of c3.

The refill request and the refill data are messages, and each is checked
to be expected by the flow that receives it.

``flow_pipeline.m`` is the cycle-level model. One step is one of c0 to c3,
with the refill address, read data, bypass and return registers, the queue
slots of each cycle, and the merge in c2. In c3 each port is placed in a
step of its own.

Both models check:

- ownership: a cell is in exactly one list or free, no link write lands on
  a free cell, and no cell is freed while a write to its entry is queued,
- data: the refill returns the pointer to the cell that follows the new
  head in arrival order, and every entry in the list, in memory or still
  queued, points to the next cell,
- order: each flow's cells leave in arrival order,
- depth: no queue ever holds more than D entries. The modelled queues have
  room for D + 4 entries, so an overflow fails this invariant and not an
  array bound,
- progress: a flow is never dequeued while its refill is outstanding, all
  lists can empty from every reachable state (a Rumur liveness property),
  and no state is a deadlock (Rumur's default check).

Cover points, each of which must be reached: a queue holding D entries,
refill data taken from the queue, and a flow dequeued and enqueued in the
same c3 from counts 1, 2 and 3 or more.

What the models leave out
-------------------------

- Stamps and the min-find. The winner is any tracked flow that holds
  cells. Other flows never win, so the refill macro is always set by a
  tracked flow.
- Egress back-pressure. The dequeue port always serves.
- Lists longer than four cells, and tracked cells in the banks of macro 2.
- The lists of other flows, which are reduced to the macros of their tails.
  A flow with fewer than two cells, whose next cell makes no link write, is
  not modelled.
- Free slots for cells of other flows. Every bank has room for them.
- In ``flow_pipeline.m``, port order. Cells of other flows take the low
  ports and flow 0 comes before flow 1, so a tracked link write always
  queues behind the other flows' writes of its c3, which is the harder case
  for the bypass.
- Cell data, APB and resets.

Results
-------

Measured with ``make model`` (``THREADS`` = 4, code compiled with
``cc -O2 -mcx16 -pthread``) on a machine shared with other jobs. The whole
target took 4 minutes 21 seconds, including generation and compilation.
The liveness proof takes most of each time (about 90 s of
``list_protocol`` and 85 s of ``flow_pipeline``).

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - model
     - states
     - rules fired
     - time
   * - ``list_protocol``
     - 3,605,275
     - 8,733,059
     - 130 s
   * - ``flow_pipeline``
     - 2,546,323
     - 6,723,854
     - 113 s

An earlier form of ``list_protocol`` with two cells per bank had explored
478 million states after 30 minutes without finishing, and was cut to one
cell per bank.

Fault runs
----------

``make model-faults`` edits each model with sed at build time and expects
the message shown. The whole target took 1 minute 32 seconds. The states
explored up to the error vary from run to run, because the four threads
reach it at different points, and the table gives one run.

.. list-table::
   :header-rows: 1
   :widths: 25 23 30 12 10

   * - copy
     - edit
     - message
     - states
     - time
   * - ``list_depth_four``
     - queue depth NFLOWS/2 + 2, which is 4
     - invariant "link-write queue within its depth" failed
     - 2,568,648
     - 21 s
   * - ``list_no_bypass``
     - refill ignores the queue
     - refill read returns an unwritten entry
     - 84,482
     - below 1 s
   * - ``pipeline_depth_four``
     - queue depth NFLOWS/2 + 2, which is 4
     - invariant "link-write queue within its depth" failed
     - 1,729,968
     - 19 s
   * - ``pipeline_no_bypass``
     - refill ignores the queue
     - refill read returns an unwritten entry
     - 881,944
     - 9 s
   * - ``pipeline_write_in_refill_slot``
     - refill macro also writes in c0
     - link write and refill read in one cycle of a single-port macro
     - 8,433
     - below 1 s

Both depth copies fail with the same three cell times, in which A and B
are the tracked flows.

1. No flow holds a cell. A receives three cells, its head outside macro 0
   and the other two in the two banks of macro 0, and B receives one cell.
   The link write of A's second cell is written in the next cell time.
2. A wins, so its second cell becomes its head and macro 0 is the refill
   macro of cell time 3. Four cells of other flows link into macro 0,
   behind the three tails there and behind one of these cells that was
   placed in macro 0. The queue holds four entries.
3. Macro 0 writes three entries and keeps one. B wins, with its head
   outside macro 0. Three cells of the one other flow whose tail is still
   in macro 0 link into it one behind the other, the first two placed in
   macro 0, and A's new cell links behind A's tail. The queue holds five
   entries.

In cell times 2 and 3 macro 0 takes eight link writes, four behind tails
that lay in it at the start of cell time 2 and four behind cells placed in
it in the same two cell times, and writes three of them. A depth of
NFLOWS/2 + 2 is therefore one entry short.

Directed tests
--------------

Each counterexample found while writing the models is a directed test for
the testbench. Placement is the allocator's choice, so each test picks its
flows from the reference model's view of where tails and new cells lie, and
repeats the pattern until the stated condition holds. Each test has a cover
point on its condition. In every test, each flow's cells must leave in
arrival order, no cell may be lost, and every cell presented must be
enqueued in its own cell time unless it is dropped by limit or bank.

``list_refill_from_queue``
   From ``list_no_bypass`` and ``pipeline_no_bypass``. Flow A receives
   three cells in cell time 1, the second and third in one macro M. In
   cell time 2 A wins, three other flows whose tails lie in M present one
   cell each on ports 0 to 2, and A presents a cell on port 3. Four link
   writes are then queued in M, A's last. In cell time 3 M is the refill
   macro and writes the first three, and A wins again. In cell time 4 the
   refill of the entry of A's third cell must take its data from the
   queue. A's four cells leave in arrival order.

``list_stall_four_tails``
   From ``list_depth_four`` and ``pipeline_depth_four``. Four link writes
   are queued in macro M in cell time k, and the winner of k holds three or
   more cells with its second cell in M, so M is the refill macro in k+1.
   In cell time k+1, four flows with two or more cells and tails in M
   present one cell each on ports 0 to 3. All four are enqueued in k+1,
   and M's queue holds five entries after that c3.

``list_stall_four_tails_empty_queue``
   With every queue empty, four flows with two or more cells and tails in
   one macro present one cell each in the same cell time. All four are
   enqueued in that cell time, and the queue holds four entries.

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
