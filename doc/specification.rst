Specification
=============

The egress queue manager (EQM) is the output buffer of one fabric output link. Up to four 64-byte cells arrive in each cell time on four crossbar streams, and one cell leaves on a 128-bit stream to the link PCS. A cell is four 128-bit words, so a cell time is four cycles of the 1.0 GHz core clock and the link runs at 128 Gb/s. Cells wait in a shared buffer of 512 cells. The cells of each flow form a singly-linked list, and the scheduler sends the head cell with the earliest virtual-clock finishing time. The chip has 64 slices of this block.

The block is one flat level, and its top module is ``eqm``. It holds about 52,000 placed cells and 12 SRAM macros. No unit is hardened separately, because a partition boundary would cut either the scheduler loop (flow state, min-find, descriptor macros, flow state) or the crossbar buses, which run from the west edge over the SRAM field to the egress at the east edge.

The behavior at the ports and registers is given in the interface document. This document gives the design that produces it. The list protocol between the flow state and the descriptor macros, with its model checks, is given in the protocol document.

NFLOWS was planned at 32 and may be set from 24 to 36. After the first synthesis it was set to 24, the value in range whose placed count comes nearest 52,000. Even at 24 the block places about 69,000 cells, so the planned size is corrected to the measured one (run 2 in the run records), and the design is neither padded nor cut.

Units
-----

=====================  ==============  ==========================================================  ==============  =================  ==========
unit                   module          contents                                                    planned cells   synthesized cells  flip-flops
=====================  ==============  ==========================================================  ==============  =================  ==========
ingress (four)         eqm_ingress     input flip-flops at the pins, three staging slots,          9,500           8,155              6,928
                                       alignment to the cell time, header decode, credit return
stamping               eqm_stamp       finishing times and limit checks of up to four cells        9,000           7,397              825
                                       in a cell time
allocator              eqm_alloc       eight 64-bit free-cell bitmaps, bank choice                 3,000           6,029              931
buffer                 eqm_buffer      eight banks, write crossbar, read AND-OR chain              4,500           8,679              1,153
descriptors            eqm_desc        four macros, link-write queues, refill reads                2,000           12,576             2,248
flow state             eqm_flows       NFLOWS flow records, four enqueue ports, one dequeue        17,500          16,403             3,435
                                       port, idle flows raised to ``now``
scheduler              eqm_sched       min-find over NFLOWS head stamps                            5,000           3,057              325
egress                 eqm_egress      output FIFO of two cells, two-entry output slice            2,200           3,223              1,437
control                eqm_apb         APB registers, counters, clock-domain crossings             3,500           2,308              410
resets                 eqm_reset       reset synchronizers of both clocks and of the APB                           7                  7
                                       reset into ``clk``
top level              eqm             cell-time phase, credit release, and the cells that                         2,031              9
                                       synthesis did not name after a unit
total                                                                                              56,200          69,865             17,708
=====================  ==============  ==========================================================  ==============  =================  ==========

The planned counts are for NFLOWS 32 and add up to about 56,000 cells before clock tree and repair. About 12,600 of them are flip-flops, which take about 4,600 um² as scan flip-flops. The standard-cell area is therefore near 9,000 um², and this figure sizes the floorplan below. Stamping is part of the ingress unit of the requirements, and egress and control serve the whole block.

The last two columns count the synthesized netlist of the frozen RTL at NFLOWS 24, as synthesis builds it with ``make synth``, without its 12 macros. The requirements estimate about 52,000 placed cells, while this netlist has 69,865 cells and the routed layout holds 82,902 core cells (run 7 in the run records). The descriptor unit has grown most, because the link-write queues of the second design review hold 15 entries each and compare every entry for the refill bypass.

Memories, clock gates and synchronizers are instantiated only through wrappers.

================  =========================================================================
wrapper           contents
================  =========================================================================
eqm_sram_bank     one fakeram_256x128 bank, chip enable forced low while ``scan_en`` is 1
eqm_sram_desc     one fakeram7_128x64 descriptor macro, same chip-enable rule
eqm_clock_gate    one LVT integrated clock gate (ICGx1_ASAP7_75t_L) with a test enable
eqm_sync          two-flip-flop synchronizer
================  =========================================================================

Flip-flops
~~~~~~~~~~

The flip-flop count follows from the storage of the units. In the formulas, D = NFLOWS/2 + 3 is the depth of a link-write queue, and n1 and n2 are the numbers of min-find nodes in levels 1 and 2 (6 and 2 at NFLOWS 24).

================================  ==================================  ==========
storage                           formula                             NFLOWS 24
================================  ==================================  ==========
staging slots                     4 x 3 x 4 x 128                     6,144
flow records                      141 x NFLOWS                        3,384
link-write queues                 4 x (36 D + 4)                      2,176
bank write registers              8 x 128                             1,024
egress FIFO                       8 x 129                             1,032
port registers                    4 x 130 + 3 x 130                   910
free-cell bitmaps and allocation  8 x 64 + 9 x 40 + 59                931
stamping pipeline                 constant                            825
min-find pipeline                 32 n1 + 34 n2 + NFLOWS + 41         325
other pipeline and control        4 x NFLOWS + 444                    540
APB registers and counters        constant                            406
synchronizers                     5 x 2 + 1                           11
total                                                                 17,708
================================  ==================================  ==========

A flow record has the 141 bits of the flow-state table. Its second-valid bit is held as a refill flag of the flow, beside the record. A queue entry holds a 7-bit descriptor entry, a 20-bit stamp and a 9-bit pointer, and each queue has a level counter, which takes 5 bits from NFLOWS 26 on. The port registers are the input flip-flops of the four streams (128 data bits, valid and start of cell) and the capture, output and slice registers of the egress. The allocation row holds the bitmaps, the nine precomputed assignments of four picks and the lowest free slot of each bank. The other pipeline and control registers are the candidate selects of each stream (NFLOWS bits), the staging and credit control, the addresses and enables of the bank channels, the refill and bypass registers, the FIFO pointers and the cell-time phase. The synchronizers are the five eqm_sync instances and the ``pclk`` register of the APB reset that feeds one of them.

The derived total equals the measured 17,708, and each row matches the netlist registers of its storage, so synthesis neither removed nor duplicated a flip-flop. The first five rows alone hold 13,760 flip-flops at NFLOWS 24, more than the 12,600 planned at NFLOWS 32.

Cell time
---------

Every bank access starts on a cell-time boundary. The four cycles of a cell time are phases c0 to c3, and all units keep to this schedule.

=====  ======================  ===================================  ===============================  ===============================================
phase  scheduler               flow state                           descriptor macros                allocator and buffer
=====  ======================  ===================================  ===============================  ===============================================
c0     min-find level 1                                             refill read (refill macro)       word 0 written and read
c1     min-find level 2                                             link writes, refill data out     word 1 written and read
c2     min-find level 3,       refill data merged                   link writes                      word 2 written and read
       winner known
c3                             dequeue of the winner, enqueue of    link writes                      word 3 written and read, allocation for the
                               up to four cells, idle flows raised                                   next cell time selected
=====  ======================  ===================================  ===============================  ===============================================

In normal operation a cell moves through the block as follows. Its words enter the input flip-flops of its stream and are kept in a staging slot. In the first c3 after its word 3 has been registered the cell is committed. Stamping has computed its finishing time and limit check in the cycles before, and the allocator gives it a bank and a slot. The flow state appends the cell to its flow in the same c3, and the staging slot writes its words into the bank in the next cell time, word w in phase cw. The flow now takes part in the min-find. When it wins, its head cell is read from its bank in the cell time after the win, word w in phase cw, and passes the read chain to the egress.

Memories and address map
------------------------

==================  ===============  ==================  ==============================================
instance            macro            size                contents
==================  ===============  ==================  ==============================================
bank 0 to 7         fakeram_256x128  16.72 x 84.0 um     64 cells of four 128-bit words
descriptor 0 to 3   fakeram7_128x64  16.72 x 21.6 um     one 64-bit entry for each cell of banks 2m
                                                         and 2m+1
==================  ===============  ==================  ==============================================

Both macros are single-ported, with all signal pins on the west edge in M4 and obstructions on M1 to M4. Their Liberty views are typical only. Sign-off derates them by 10%, so read data is valid 240 ps after the clock edge (218 ps typical) and each input needs 55 ps of setup and of hold (50 ps typical). Every figure in this document that rests on these views is an estimate. The kit ships only an empty simulation stub of fakeram7_128x64, so the project supplies the simulation models of both macros.

A cell address is 9 bits.

=========================  ==========================================
address                    composition
=========================  ==========================================
cell address               bank in bits 8:6, slot in bits 5:0
bank address of word w     {slot, w}, 8 bits
descriptor macro           bank[2:1] (cell address bits 8:7)
descriptor entry           {bank[0], slot}, 7 bits
=========================  ==========================================

The entry of cell X is written when cell Y is linked behind X. It holds the address of Y and the finishing time of Y, so one read of a flow's new head entry refills both the pointer and the stamp of its second cell.

========  ======================================
bits      descriptor entry field
========  ======================================
8:0       address of the next cell
28:9      finishing time of the next cell
63:29     0
========  ======================================

Neither memory is cleared by reset. A descriptor entry is always written before it is read, and a bank slot before its cell is read. The protocol document proves the first of these.

Descriptor slots and link-write queues
--------------------------------------

Each descriptor macro does one access in each phase. A winner that holds three or more cells needs a refill read, which goes to the refill macro of the next cell time. That macro is known in c3 of the cell time before. When no refill is needed, no macro reserves c0.

=====  ===============  ================
phase  refill macro     other macros
=====  ===============  ================
c0     refill read      link write
c1     link write       link write
c2     link write       link write
c3     link write       link write
=====  ===============  ================

A flow with one cell holds it as head. With two it holds head and second, and the second is the tail. Only the third and later cells of a flow cause a link write, into the entry of the current tail in the macro of the tail's bank. Up to four link writes are pushed in each c3, in port order. Each macro has a link-write queue of D = NFLOWS/2 + 3 entries in front of it (15 at NFLOWS 24, 21 at 36), and each slot of the macro writes the oldest queued entry. A refill read whose entry is still queued takes the queued data, not the macro's. An entry is written only once while it is queued, so at most one queued write matches.

The queue is deep enough for any pattern, so every cell time commits its candidates and nothing waits for a queue. The refill macro has three write slots in its cell time and the others have four. A link write goes into the macro of a flow's tail and moves that tail to the new cell, so it uses up one tail in the macro. A cell time adds at most two new tails to one macro, because the four new cells take distinct banks and a macro serves two banks, and a flow with two new cells in one c3 links the second behind the first in that same c3. Take n consecutive cell times in which a queue never empties. It receives at most 4n writes, and at most NFLOWS + 2n, since no more than NFLOWS tails can lie in it at the start. Up to the n-th push it has had at least 3(n - 1) slots. After the n-th push it therefore holds at most min(n + 3, NFLOWS - n + 3) entries, which is largest at n = NFLOWS/2 and there equals NFLOWS/2 + 3. The project's testbench builds assert this bound on every queue in every run (the sign-off command's bench reads only the ports and leaves it out), and test=queue_stall drives a pattern that aims link writes at one macro. The bank that a cell takes is not visible at the ports, so that run steers its cells by the bank order above and reaches a level of 8, not the bound. The model check of the protocol document reaches the bound at its own size. The protocol document gives the exact rules of the queues, the bypass and the refill, and the model check of the depth.

An earlier form of the design had queues of four entries, steered new cells away from a macro whose queue was not empty, and held every enqueue of a cell time that could overflow a queue. That stall cost a whole cell time on all four streams, so the worst-case rate fell to 2.0 cells per cell time, below the four of the requirements (Requirements, item 3). It was removed with the deeper queues.

Flow state
----------

The flow state holds one record for each flow in flip-flops. It has four enqueue ports and one dequeue port, all written in c3.

==================  =====  ================================================================
field               bits   contents
==================  =====  ================================================================
head                9      address of the head cell
second              9      address of the second cell
tail                9      address of the tail cell
head stamp          20     finishing time of the head cell
second stamp        20     finishing time of the second cell
last                20     finishing time of the last accepted cell
rate                16     rate increment (RATE register)
count               10     cells held (COUNT register)
limit               10     cell limit (LIMIT register)
drops               16     drops by limit or bank (DROPS register)
valid               2      head valid, and second valid (low while a refill is outstanding)
==================  =====  ================================================================

A record is 141 flip-flops, and 24 records are 3,384. The second cell's pointer and stamp are kept beside the head's, so a winning flow moves to its next cell in c3 without a memory read and can win again in the next cell time. The refill read of the new head's entry, addressed by the old second pointer registered in c3, is issued in c0 of the next cell time and merged in c2, before the flow can be dequeued again. This is the four-cycle loop of the requirements (Requirements, item 3).

The four enqueue ports and the dequeue port may all name one flow in one c3. The dequeue is then applied first and the accepted cells are appended after it in port order, so a flow that held two cells takes a new cell as its second without a link write.

At the end of every cell time, each flow that holds no cell after the dequeue and the enqueues of that c3, and whose last finishing time is behind the new ``now``, has last set to the new ``now``. ``now`` can move by up to 65,552 in one cell time (below), so every idle flow is raised in the same step, and its last finishing time never ages out of the compare window. Without the raise, a flow idle for more than 2^19 of link time would have a last finishing time that compares as ahead of ``now``, and its next cell would be clamped behind every other flow. The raise keeps such a flow on the virtual clock, and the interface document states it as part of the stamp rule.

Stamps
------

Stamps and ``now`` are 20-bit values with four fractional bits, so one cell time of link time is 16. A flow with a rate ρ, as a fraction of the link, has a rate increment of 16/ρ. The 16-bit increment therefore gives rates from the whole link (16) down to about 1/4,096 of it (65,535). The finishing time is that of the virtual clock (Output-Buffer ATM Packet Switching for Integrated-Services Communication Networks, section IV.B). The interface document gives its exact form, with several cells of one flow in one cell time.

``now`` is link time and always a multiple of 16. It advances by 16 at the end of each cell time in which a cell is dequeued or the buffer is empty, so this normal advance stops while the PCS holds the link. It also catches up with flows that run ahead of it, as given below, and such a jump still moves ``now`` while the link is held, never past the earliest head stamp.

Stamp a comes before stamp b when (a - b) mod 2^20 is at least 2^19. This order is correct only while all live stamps lie within 2^19 of each other. A flow that sends faster than its rate while the link has spare capacity gains on ``now`` without bound, so new finishing times must be held within a window ahead of ``now``. A plain clamp at a fixed distance ahead of ``now`` would keep the window, but once two such flows both reach it their new cells all get the same clamped stamp, and service follows arrival order. Two flows with increments of 1,024 and 16,384, each refilled as soon as a cell leaves, reach the clamp after about 550 cell times and are then served 1:1 where the virtual clock gives 16:1. Their stamps could still be compared with each other, and only ``now`` had fallen behind. ``now`` therefore moves forward by what a new stamp would exceed the window, as far as the queued cells allow, and only the rest is clamped.

The rule uses C = 376,831 and, for cell time k, the earliest head stamp m(k-1) of the cell time before (the min-find's result, whether or not its winner could be dequeued). With d = (m(k-1) - now) mod 2^20, the catch-up allowance L in cell times is the smaller of 4,096 and d/16 rounded down when 0 < d < 2^19, 0 when m(k-1) is not after ``now``, and 4,096 when no flow held a cell at the start of cell time k-1. A finishing time F more than C + 16L ahead of ``now`` is clamped to now + C + 16L. The jump, in cell times, is the largest amount by which (F - now)/16 exceeds 23,551 (0x5BFF), over the candidates that pass the index and limit checks, and is never more than L. At the end of the cell time ``now`` advances by 16 times the jump, on top of its normal 16.

Two bounds keep the live stamps within 2^19 of each other.

* No stamp is more than C ahead of ``now``, because ``now`` takes the jump that the furthest new stamp needs.
* A jump never takes ``now`` more than 16 past m(k-1). A cell held at the start of cell time k-1 is therefore passed by ``now`` only through the normal 16 a cell time while the cells queued ahead of it are sent, and at most 511 are. A cell committed in cell time k-1 or k is outside m(k-1) and can be passed by two jumps of at most 65,536 before it is counted. No live stamp lags ``now`` by more than 2 x 65,536 + 32 + 8,176 = 139,280, and C + 139,280 is below 2^19.

A flow that keeps to its rate never meets the clamp or causes a jump, so the catch-up and the link-time ``now`` change the virtual clock only where its stamps could no longer be compared. With the two flows above, ``now`` follows their stamps, nothing is clamped and the service stays at 16:1 (test=clamp). Before the clamp, F - ``now`` is below 2^20 (at most C from last, plus four increments of 65,535), so the difference taken modulo 2^20 is its true value and the clamp is a single compare.

Stamping takes two cycles before the commit. The first reads last, rate, count and limit of each candidate's flow through 32-to-1 multiplexers. The second adds, takes the modular maximum, applies the clamp and checks the limit. A candidate behind k accepted candidates of its own flow uses (k + 1) times the increment and the count plus k. A cell behind a cell of its own flow that was dropped by bank in the same c3 has the same stamp as that cell, because neither counts the other, so the jump takes only the lower of the two. The allowance and the clamp threshold are computed from registered values before the second stage, and the jump is taken from the registered stamps after it.

Scheduler
---------

The min-find is a tree of four-input nodes with one level in each of c0, c1 and c2. Each node makes its six pairwise 20-bit modular compares in parallel and passes on the smallest stamp with its flow index, the lower index on equal stamps. Empty flows do not take part.

=======  ====================  ====================
NFLOWS   level 1 to 2 to 3     nodes per level
=======  ====================  ====================
24       24 to 6 to 2 to 1     6, 2, 1
32       32 to 8 to 2 to 1     8, 2, 1
36       36 to 9 to 3 to 1     9, 3, 1
=======  ====================  ====================

A node with two levels of two-input compare and select was found to need about 1,230 ps at SS in LVT (design review, R12), so every level has a cycle of its own. A cell time has no winner when no flow holds a cell or when more than six words of earlier cells are still owed to the link at its c3.

Allocation
----------

Each bank has a 64-bit bitmap of free slots. A slot is freed when its cell is dequeued in c3, because that bank is the read bank of the next cell time and takes no write before the read is done. A cell takes the lowest free slot of its bank.

The bank that a cell may take depends on the winner, which is known only in c2. The allocator therefore computes the whole assignment for each of the eight banks that could be read in the next cell time, and a ninth for a cell time without a read, during c0 to c2. Each assignment gives the candidates, in port order, distinct banks that have a free slot and are not that read bank, each candidate taking the first such bank in the order 0, 2, 4, 6, 1, 3, 5, 7. The order spreads the cells of one cell time, and the link writes that later follow them, over the four descriptor macros. In c3 the winner's head bank (a 32-to-1 multiplexer of three bits) selects one of them, so c3 holds only that multiplexer and a 9-to-1 select. The selected bank and slot are registered in the bank channels. Seven banks are open to the four writers whenever they have free slots (eight in a cell time without a read), and at most five banks are busy in a cell time. A cell is dropped by bank only when every bank left to it is full, which needs four full banks, so no cell is dropped by bank while fewer than 256 cells are held.

Latency
-------

The empty-buffer latency follows from the schedule above. Cycle a is the cycle in which word 0 is on ``xb_data``.

==============  ============================================================
cycle           event
==============  ============================================================
a               word 0 on ``xb_data``
a+1             word 0 in the input flip-flops
a+4             word 3 in the input flip-flops
B-1             commit and enqueue, in the first c3 at or after a+4
B (a+5 to a+8)  write cell time starts, flow in the min-find
B+3             the flow wins and is dequeued in c3
B+4             c0 of the read cell time, bank captures the read address
B+5             read data passes the read chain
B+6             word 0 in the egress registers
B+7             word 0 on ``eg_data``
==============  ============================================================

First word in to first word out is B+7 - a, which is 12 to 15 cycles according to the phase of cycle a. The requirements allow 16 (Requirements, item 3). One register on the read chain would make it 13 to 16 and uses up the margin, so it is the only stage that may be added, and only if the read chain cannot close in one cycle.

Ingress and credits
-------------------

Each stream has input flip-flops at its pins and three staging slots of four words. The credit for a cell is returned when the cell is committed in c3, not when its last word leaves the slot. The crossbar can then send the next cell while the committed one drains into its bank.

The staging depth follows from the credit loop that the interface document derives. A cell whose word 0 is on the port in cycle a is committed at a+4 to a+7, and its credit pulse is on the port at a+5 to a+8. At full rate the cell three cells later is due at a+12. With three slots the crossbar must therefore turn a credit pulse into the word 0 that it pays for within four cycles, and this is assumed of the crossbar. It cannot do so within the pulse's own cycle, because the output budget of ``xb_credit`` and the input budget of ``xb_data`` add up to 1,050 ps. With two slots the crossbar would need no time at all, which is impossible. A crossbar loop longer than four cycles needs one more slot for every four cycles.

A slot counts as free from the commit of its cell. Word w of a committed cell must leave the slot by phase cw of its write cell time. The credit pulse is in c0 of that cell time, and the earliest cell that it admits writes its word w into the slot at the end of cycle c0 + 2 + w. The draining cell therefore needs no slot of its own.

A cell is checked and committed only after its word 3 has been registered, so a short cell never reaches the flow state. Every cell that used a credit returns exactly one: an accepted cell, a cell dropped at commit (by index, limit or bank) and a short cell. A cell sent without credit returns none. The credits that the crossbar holds therefore stay at three on every stream once traffic stops, and the testbench checks this at the end of every run.

The three initial credits of each stream are held back after the core reset until a counter of 64 cycles has run out, and are then sent on consecutive cycles. The crossbar synchronizes ``rst_n`` on its own and may clear its credit counters a few cycles after the block, so credits sent at once could be lost, and a stream without credit never sends a cell that would return one. The interface document gives the cycles, and the integration notes the rule for the crossbar.

Egress
------

The read data passes an AND-OR chain eastward to the egress registers. The bank selects are one-hot. Each bank channel forms the AND-OR term of its pair and ORs it into the chain, so the westmost bank passes one AND-OR level and four OR levels. The egress has a FIFO of two cells and a two-entry output slice next to the east pins. ``eg_ready`` drives the slice and the count of words owed to the link, both beside the pins, so its 350 ps budget ends there. The count covers the read chain, the FIFO and the slice, which hold ten words between them, and the scheduler dequeues only while at most six are owed, so the four words of the cell fit even if ``eg_ready`` stays low.

Control and clock-domain crossings
----------------------------------

The control unit holds the APB port on ``pclk`` and the block counters on ``clk``. Every access crosses to the core. A write takes effect at the next cell-time boundary, so the cells of one cell time see one value. A read asks the core for a snapshot and holds ``apb_pready`` low until the snapshot returns.

===================================  ==========  ==========  ==========================================================
crossing                             from        to          method
===================================  ==========  ==========  ==========================================================
APB request (address, data, write)   pclk        clk         held in pclk registers, request toggle through eqm_sync
APB response (read data, error)      clk         pclk        held in clk registers, acknowledge toggle through eqm_sync
core reset                           clk         pclk        synchronized core reset through eqm_sync
APB reset                            pclk        clk         synchronized APB reset through eqm_sync
``rst_n``                            pin         clk         reset synchronizer (eqm_sync)
``presetn``                          pin         pclk        reset synchronizer (eqm_sync)
===================================  ==========  ==========  ==========================================================

The payload of a request or a response is held stable from before its toggle changes until the other side has taken it, so only the toggles need synchronizers. The two clocks are asynchronous. Every path between them, and from the reset pins, is bounded to one ``clk`` period and has no hold check. The bound is shorter than the two receiving-clock cycles that a toggle takes through its synchronizer, so the payload has settled when it is taken.

Clocks, resets and modes
------------------------

=======  ============  ===============  ================  ==========================
clock    port          period in func   period in shift   notes
=======  ============  ===============  ================  ==========================
clk      clk           1.0 ns           10 ns             core
pclk     pclk          10 ns            10 ns             APB, asynchronous to clk
=======  ============  ===============  ================  ==========================

=======  =============  ==============  ============================================
mode     ``scan_en``    ``test_mode``   use
=======  =============  ==============  ============================================
func     0              0               operation, timed at SS, TT and FF
shift    1              1               scan shift, both clocks at 10 ns
=======  =============  ==============  ============================================

Setup and hold are signed off at SS (0.63 V, 100 C), TT and FF with 5% OCV. Setup is critical at SS and hold at FF. Clock uncertainty is 30 ps for setup and 8 ps for hold on both clocks.

``rst_n`` and ``presetn`` are asynchronous at the pins. Each passes the two-flip-flop synchronizer of its domain for both assertion and release, so the clock must run during reset. Control flip-flops (valid bits, pointers, counts, credit counters, queue levels, free bitmaps and state machines) have a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. Datapath registers have none. In test mode each synchronizer is bypassed and the reset comes from its pin. The APB reset is also synchronized into ``clk`` and clears both ends of every crossing. The core reset is not taken into ``pclk``, because the APB side cannot know when the core's synchronizer releases, and clearing the APB end from it would fail an access in the first ``pclk`` cycle after the reset. Instead the core end answers every request that is pending or arrives during the core reset with an error, and keeps the handshake's parity, so no handshake is left half done.

A reset pulse shorter than two cycles of its clock may be missed by the synchronizer. For ``presetn`` that is harmless, because the whole APB domain then misses it, and a pulse of two ``pclk`` cycles or more is always taken. ``rst_n`` must be held low for at least four ``clk`` cycles. The crossbar is outside the slice's domain and the slice enters reset two to three edges after the pin, so after a shorter pulse a credit that the slice decided before its reset can reach a crossbar that has already cleared its counter. The APB reset clears the request toggle at the APB end and holds the core end in reset from before the toggle falls until a ``pclk`` cycle after its last clear, so the cleared toggle has passed its synchronizer when the core end starts again. The core end then never sees a request that the APB did not make, whatever the width of the pulse that the APB synchronizer took. A core reset of a few cycles that falls between two ``pclk`` edges changes neither end of the APB crossing, and an access pending across it ends with an error like any other.

=======================================  ================================================  ================================================
state                                    core reset alone                                  APB reset alone
=======================================  ================================================  ================================================
staging, credits, egress                 emptied, crossbar and egress ports idle           unchanged, traffic runs on
buffer free bitmaps, link-write queues   all slots free, queues empty                      unchanged
bank and descriptor contents             kept, never read before written                   unchanged
flow records, RATE and LIMIT             cleared to reset values                           unchanged
``now``, counters                        cleared                                           unchanged
crossing ends                            core end answers with an error, parity kept       both ends cleared
APB port                                 pending access ends with ``apb_pslverr``          idle, outputs 0
=======================================  ================================================  ================================================

A write that is in flight when only the APB is reset either takes effect in the core or is lost. Its transfer never completed on the bus, so either outcome is allowed. The interface document gives what each reset shows at the ports.

Clock gating
------------

Every gate is an eqm_clock_gate, with ``scan_en`` on its test enable, so all gated registers shift in scan mode.

=====================================  ========  ==========================================================
gated registers                        gates     enabled when
=====================================  ========  ==========================================================
one flow record                        NFLOWS    the record is written in c3, merged or programmed
one word of an ingress staging slot    48        the word is written into the slot
write registers of one bank            8         the bank is written in the coming cell time
one word of the egress FIFO            8         the word is pushed
APB transfer registers                 4         the request, held request, read data or response is loaded
=====================================  ========  ==========================================================

Scan
----

Every flip-flop is a scan flip-flop and lies on one of 16 chains. Chains 0 to 14 hold ``clk`` flip-flops and chain 15 holds ``pclk`` flip-flops, so no chain crosses a clock and none needs a lockup latch. The 17,708 flip-flops of NFLOWS 24 give 1,173 or 1,174 on each ``clk`` chain and 99 on chain 15, so one load takes about 11.7 us at 10 ns.

Scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement. The ``clk`` chains take columns of equal length from west to east, each in strips that run up and down in turn, so both ends of a chain face its pins on the south edge. The layout flow writes the chain order. No chain ends on the first stage of a synchronizer, because the wire to ``scan_out`` would load the flip-flop that has to resolve metastability. While ``scan_en`` is 1 every macro's chip enable is held low in its wrapper, so shifting neither writes nor reads a memory. ``scan_en`` reaches every scan flip-flop and clock gate and is given a buffer tree.

While ``test_mode`` is 0 every ``scan_out`` is 0, as the RTL ties it. The RTL has no chains, so the scan stage of the layout flow (``stitch_scan_chains`` in flow/scan.tcl) replaces each tie with a buffer from the last flip-flop of its chain, and the flow later places a port buffer (a BUFx2 named outputNNNNN) beside each ``scan_out`` pin on the south edge. In the routed databases of release 1.0 the scan outputs therefore carry mission data in functional mode. They are unknown after reset where the last flip-flop has no reset, and the layout differs from the RTL at 16 ports. At the chip these outputs run to the test controller, where they cost power on long routes as they toggle, and their unknowns spread through the chip's gate-level simulation.

From release 1.1 a two-input AND of the chain's end and ``test_mode`` (AND2x2_ASAP7_75t_L, named scan_out_gate_N) stands in front of the port buffer beside each south scan pin. The port buffer stays, because every port must be driven by a buffer and not by logic. ``scan_out[i]`` is 0 whenever ``test_mode`` is 0 and equals the last flip-flop of chain i, through the same path as before, whenever ``test_mode`` is 1. Shift and capture are unchanged. The chains keep their order, their lengths and their inversions (chains 0 and 15 deliver the complement of what was shifted in, and the others the same value).

Two forms were weighed, a gate beside each pin and a reorder of each chain's tail so that the chain ends on a flip-flop with reset.

==========================  ==============================================  ==============================================
form                        ``scan_out`` in functional mode                 cost
==========================  ==============================================  ==============================================
gate beside each pin        0, as in the RTL                                one AND2x2 per chain in front of the port
                                                                            buffer, one gate delay in shift mode, 16 more
                                                                            loads on ``test_mode``
chain ending on a reset     known only after reset, toggles with mission    a reset flip-flop near each scan pin, a new
flip-flop                   data, differs from the RTL                      chain order and new chain lengths
==========================  ==============================================  ==============================================

The reorder would keep ``scan_out`` free of unknowns only after reset and would not hold it at 0, so the gate was chosen. It is the LVT flavour of the port buffer. The 16 new loads put ``test_mode`` on one net of about 240 um along the south edge, which is not timed because ``test_mode`` is constant in both modes.

The scan stage of the flow keeps the ungated chains for release 1.1, so a clean build still reproduces the layouts of release 1.0, and the gate is added by the ECO below (Scan-out gate ECO). A full implementation takes the gate into the scan stage itself with the setting ``scan_out_gate``, which only the speed grade turns on (Speed grade).

Timing
------

Port budgets
~~~~~~~~~~~~

The external delays are the specification's limits. They count from the mean clock arrival at the registers, so the clock insertion delay cancels out. The time left inside the block is the period less the external delay and the 30 ps setup uncertainty. The sign-off command also holds the clock arrival at every port register close to that mean, so the tree must keep port registers near its average latency.

==========================  ======  =====  ==========  ========  ==========  ======================================
ports                       edge    clock  direction   external  left        plan
==========================  ======  =====  ==========  ========  ==========  ======================================
xb_valid, xb_soc, xb_data   west    clk    in          550 ps    420 ps      flip-flops within a few um of the pins
xb_credit                   west    clk    out         500 ps    470 ps      flip-flop at the pin
eg_valid, eg_soc, eg_data   east    clk    out         350 ps    620 ps      output slice at the pins
eg_ready                    east    clk    in          350 ps    620 ps      output slice only
apb_*                       south   pclk   in and out  4.5 ns    5.47 ns     registers near the pins
==========================  ======  =====  ==========  ========  ==========  ======================================

Internal budget
~~~~~~~~~~~~~~~

=================================  ===================  ===========================================================
path                               time                 plan
=================================  ===================  ===========================================================
min-find                           3 cycles             one level of four-input nodes in each cycle
flow record update in c3           1 cycle              dequeue and up to four enqueues, flow state local
allocation in c3                   1 cycle              select among eight precomputed assignments, launch
                                                        flip-flops in the bank channels
stamping                           2 cycles             32-to-1 reads, then add, compare, clamp and limit check
refill read to merge               2 cycles             macro read in c0, data registered in c1, merged in c2
bank read to egress registers      1,035 ps at SS       240 ps in the macro, one AND-OR and four OR levels, about
                                                        160 um of wire, egress setup
channel flip-flops to macros       850 ps at SS         short paths, macro clock 65 ps early, 55 ps macro setup
=================================  ===================  ===========================================================

The time on the bank read path is the 1,000 ps period less 30 ps of uncertainty, plus the 65 ps by which the macro clock leads at SS. At RTL freeze the slow corner must keep at least 30 ps of setup slack on the crossbar buses and the read chain. The kit update adds 15% to the wire capacitance of M2 to M7, and these wire-dominated paths are where it lands. The margin covers that rise on up to about 200 ps of wire delay.

Clock tree
~~~~~~~~~~

The tree tool builds the register tree by skew alone, within a limit of 20 ps on estimated wires, and evens out the standing tree by its own moves. The SRAM clock pins are taken off the clock net while it works and hung on afterwards (Macro clock offset below). After routing, the flow moves each clock gate whose registers stray more than 8 ps from the mean to another tree net by the extracted arrivals, and then each macro's clock buffer that leads by less than 35 ps at FF. The project's clock check holds every register within 30 ps of its clock's mean arrival at SS, TT and FF, on the extracted wires. The layouts up to release 1.3 also moved gates and leaf buffers on the tree's estimated wires. On the mended netlists those moves left registers up to 51 ps off the mean once routed, and the tool's balancing with the tree built by skew alone kept them within 22.9 ps in the installed-kit database and 21.4 ps in the speed grade at SS (run 31).

Macro clock offset
~~~~~~~~~~~~~~~~~~

The macros need 55 ps of hold (derated) at every corner, and about 1,400 macro inputs come from flip-flops a few um away. A delay chain on each input would cost thousands of cells. The macro clock pins are therefore placed on the register tree so that their clock arrives at least 35 ps ahead of the flip-flops that drive their inputs (the bank channel flip-flops and the descriptor queue flip-flops) at FF, which is about 65 ps at SS. The offset is set at FF because a delay built from buffers shrinks by about half from SS to FF. The review case (design review, R9) had -3.5 ps of hold at an offset of 22 ps at FF, so 35 ps gives about 9.5 ps of hold slack. The offset costs setup only on the short paths into the macros and helps the read path.

Vt policy
~~~~~~~~~

Flip-flops, latches, clock gates and clock-tree cells are LVT. SLVT is used only in combinational cells. The specification's limit is 28% SLVT, and the block is held to 22% at freeze. The 6% between them, about 3,000 cells, is kept for the kit update to recover timing. Because no sequential cell is SLVT, the update's ban on SLVT flip-flops, latches and clock gates finds none in the frozen design.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of width W = 1.3 H. The keep-out is a square of side H/4 at the northeast corner, so the core less the keep-out has an area of 1.3 H² - H²/16 = 1.2375 H². The 12 macros take 12,681 um² (8 x 16.72 x 84.0 plus 4 x 16.72 x 21.6). With a standard-cell area A_std, a utilization of 53% gives::

    H = sqrt((A_std + 12681) / (0.53 x 1.2375))

The planned A_std of 9,000 um² gives H = 181.8 um, W = 236.4 um and a keep-out of 45.5 um. Standard cells then fill about 32% of the area that the macros and the keep-out leave. The outline is set from the standard-cell area of the first synthesis, which replaces the planned 9,000 um² in the formula, and is frozen at RTL freeze.

The floorplan stage solves the same balance with a core margin of 1.08 um at the top and bottom and 1.3 times that at the sides, takes the keep-out as a quarter of the die height, counts flip-flops at the area of their scan versions, and snaps the core to whole row pairs. For 9,000 um² this gives a core of about 236 x 181 um in a die of about 239 x 184 um. The other figures in this section are those of the planned outline.

Frozen outline
~~~~~~~~~~~~~~

The outline was frozen with the RTL (RTL freeze below). The frozen netlist has 11,064.8 um² of standard cells with its flip-flops counted as scan flip-flops, so the formula gives H = sqrt((11,064.8 + 12,680.4) / (0.53 x 1.2375)) = 190.3 um and W = 247.4 um. Snapped to row pairs and the site, the floorplan stage gives the boxes below, which are set in the layout settings and no longer derived.

================  ============================================  ==============
box               corners (um)                                  size (um)
================  ============================================  ==============
die               (0, 0) to (249.912, 192.240)                  249.912 x 192.240
core              (1.404, 1.080) to (248.508, 191.160)          247.104 x 190.080
keep-out          (201.852, 144.180) to (249.912, 192.240)      48.060 x 48.060
================  ============================================  ==============

The die area is 48,043 um², and the core less the keep-out is 44,777.6 um², which the cells and macros fill to 53.03% at the floorplan.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that sets the frozen outline, after the second design review (R13 to R17) and a pass of its netlist to GDS with setup, hold and the flow's clock checks met. From then on an RTL change needs a reason from a report, a review or a failing test, and is recorded in the run records with it.

After release 1.3 three faults were mended this way, each with a testbench case that fails before the mend (run 30): the egress room rule, the jump of a cell dropped by bank behind a bank drop of its flow, and the reset order of the APB crossing. Every database was laid out again from the mended RTL (run 31) and signed off (runs 32 to 35). The frozen outline, pins and macro places are unchanged.

Bank row
~~~~~~~~

The eight banks stand in one row along the north edge, west of the keep-out, in four mirrored pairs. Pair m holds banks 2m and 2m+1, pair 0 at the west end. In each pair the two banks face each other with their pin edges across a vertical channel of 7 to 10 um. The channel holds the banks' write registers, the 4-to-1 write multiplexers and the pair's read AND-OR term.

The row is 8 x 16.72 = 133.76 um of macros plus four channels, which is 161.76 to 173.76 um. Its east end is placed 2 um west of the keep-out, at x = 188.9 um in the planned outline. Its west end follows from the channel width, at x = 15.1 um for 10 um channels and x = 27.1 um for 7 um channels. The strip west of the row holds the input flip-flops of stream 0. The banks reach down to about y = 97.8 um, which leaves the logic band about 95 um high.

The write bus of 512 bits and the read chain of 128 bits cross the field on M6, with M5 and M7 drops into the channels. These are the 1,500 wires of the requirements (Requirements, item 7), and the global-route congestion over the field is the first figure to be judged after placement.

Logic band, descriptors, egress and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic band below the bank row holds, from west to east, the ingress and stamping, the flow state around the descriptor macros, the scheduler and allocator, and the egress. The four descriptor macros stand back to back in two columns of two at the middle of the band. The west column faces west and the east column faces east, so the pins of every macro face flow-state logic, because their reads lie in the scheduler loop. Other wires cross the macros on M5 to M7.

The egress fills the column under the keep-out, east of the bank row (x above 189 um and y below 130 um in the planned outline), next to the east pins. Control sits at the middle of the south edge, beside the APB pins.

Keep-out
~~~~~~~~

The keep-out holds no rows, cells or taps, and a routing blockage covers M1 to M4 and their vias. Signals may cross it on M5 to M7, and the power grid above M4 continues over it. The chip routes the sense lines of its process monitor and thermal sensor through it.

Pins
~~~~

=======  ===========================================================  =====  ========  ==============================================
edge     ports                                                        pins   layers    order
=======  ===========================================================  =====  ========  ==============================================
west     xb_valid, xb_soc, xb_data, xb_credit                         524    M4, M6    stream 0 at the north end, stream 3 at the
                                                                                       south, each credit beside its stream
east     eg_valid, eg_soc, eg_data, eg_ready                          131    M4, M6    below the keep-out
south    apb_*, clk, pclk, rst_n, presetn, test_mode, scan_en,        119    M5        APB, clocks, resets and chain 15 in the
         scan_in, scan_out                                                             middle, the other chains beside their columns
north    none                                                         0
=======  ===========================================================  =====  ========  ==============================================

A stream takes a quarter of the west edge, about 45 um for 131 pins, which is one pin every 0.35 um over two layers. The east pins have the 136 um below the keep-out.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry power only.

Power grid
----------

=====================  ===============================================================
layer                  use
=====================  ===============================================================
M1, M2                 follow-pins along the standard-cell rows, stopped at the keep-out
M5, M6                 straps, M5 also over each macro to its M4 power pins
M7, M8, M9             mesh
=====================  ===============================================================

The supply enters on M9 at the chip's bumps, not at every strap. Bump sites stand on a square grid with a pitch of 27 um, centered on the block and continued over the keep-out. The pitch is five M9 strap spacings of 5.4 um, an odd number, so the rail alternates from column to column. Odd rows are shifted by one strap, which makes a checkerboard of VDD and VSS bumps. Each bump feeds the strap under its 16 um pad at four points, and these feed points are the sources of the IR-drop analysis. The pitch is the planned value and is made finer only if the analysis asks for it.

The block is signed off as one level, so its whole IR-drop allowance of 2% on each rail is spent between the feed points and the cell pins. The analysis takes every bank at 2.5 mW and every descriptor macro at 1.2 mW, each as if accessed, which is 24.8 mW of macro power. The standard-cell power comes from the activity of the saturating workload run of the testbench.

Kit update and ECO
------------------

After closure the foundry's late release is applied. ``make kit`` builds the updated kit from the installed ASAP7 platform into the build folder, and nothing of the kit is kept in the repository. The update bans some cells and raises the unit-length wire capacitance of M2 to M7 by 15%, while M1, M8 and M9 and every resistance stay as they are.

Banned cells
~~~~~~~~~~~~

The banned list is derived from the Liberty files of the three flavours that the flow uses (RVT, LVT and SLVT) at SS, TT and FF, by rule and not by name.

* A cell of an SLVT library with an ``ff`` or ``latch`` group or a ``clock_gating_integrated_cell`` attribute is a banned sequential cell. Scan flip-flops are flip-flops by this rule.
* A single-output cell of any flavour whose function is negative unate in every input, depends on every input, and whose complement has at least two prime implicants, one of them with two or more literals, is an inverting AND-OR or OR-AND gate. Plain NAND and NOR gates fail the last condition. Such a gate with more than four inputs is banned.

The rule gives 99 masters: 17 SLVT flip-flops, 6 SLVT latches, 10 SLVT clock gates and 22 gates in each flavour (AOI221, AOI222, AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332, AOI333, OAI221, OAI222, OAI311, OAI32, OAI321, OAI322, OAI33, OAI331, OAI332, OAI333, A2O1A1O1I, in each drive). The updated Liberty files mark every banned master ``dont_use``, so that no repair of the ECO or of a later flow can choose one.

Wire capacitance
~~~~~~~~~~~~~~~~

The installed technology LEF gives no wire capacitance and no resistance, so the update writes one term on each of M2 to M7 and nothing on the other layers. It is ``CAPACITANCE CPERSQDIST`` equal to the platform's layer RC capacitance per micron, raised by 15%, divided by the layer's default width. A wire of default width then has exactly the per-micron capacitance that the flow's estimates use, and no edge term is written. No tool of the flow reads these values (the flow sets layer RC values and extracts with rules), but a tool that reads the LEF alone sees the update.

==========  =================  ==================  ==================  ===================
layer       width (um)         kit (fF/um)         updated (fF/um)     CPERSQDIST (pF/um²)
==========  =================  ==================  ==================  ===================
M2          0.018              0.1845              0.2122              1.179E-02
M3          0.018              0.1540              0.1770              9.836E-03
M4          0.024              0.1894              0.2178              9.077E-03
M5          0.024              0.1716              0.1973              8.222E-03
M6          0.032              0.1761              0.2026              6.330E-03
M7          0.032              0.1470              0.1691              5.284E-03
==========  =================  ==================  ==================  ===================

The layer RC values of M2 to M7 are raised by 15%, and so are the flow's averaged signal and clock wire values, which stand for routes on those layers. The extraction rules tabulate a wire's capacitance under its own layer, as coupling to its neighbours and fringe to the layers around it, against spacing. In every table of a wire on M2 to M7 both the coupling and the fringe terms are raised by 15%, so the total capacitance of each such wire rises by exactly 15% whatever its neighbours. The resistance column and the resistance tables are unchanged, and the tables of wires on M1, M8 and M9 are copied unchanged. The capacitance between an M1 wire and an M2 wire is tabulated twice, under each wire's layer, and only the M2 entry is raised.

Replacement of banned gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each banned gate is replaced by two allowed cells of its own flavour: an inner cell over some of its input groups (the pins that share a letter) feeding an outer cell over the rest. ``make kit`` finds, for each way of splitting the groups, the pair of least area whose function equals the gate's over all input values, or the non-inverting twin of the gate followed by an inverter, and proves each pair again in every flavour. AOI221, for example, becomes AND2 into AOI211 when A1 and A2 are the inner inputs, AO21 into AOI21 for A1, A2 and C, AO22 into NOR2 for A1 to B2, or AO221 into an inverter. The ECO takes, for each instance, the way whose inner inputs have the most setup slack, so that the latest input keeps one stage to the output. The outer cell takes the gate's name and place, and the inner cell is placed beside it.

ECO stage
~~~~~~~~~

``make kit-eco`` runs on the frozen routed database as ``make`` builds it, and writes its own database into the build folder. The frozen database, RTL and scripts are not changed. The ECO changes no RTL and no test, so it needs no patch.

1. The frozen database takes the updated LEF's capacitance, the updated Liberty files and the new layer RC values, and is extracted with the new rules. Extraction takes the wire resistance from the rules and the via resistance from the kit's layer RC values, as a fresh session that reads the DEF does, so that the ECO's own timing equals that of the database it writes.
2. Every SLVT sequential cell is swapped to its LVT twin in place (the frozen design has none).
3. Every banned gate is replaced as above. The fill is taken out, and only new and changed cells are legalized, with every other cell locked.
4. Setup, slew, capacitance and fanout are repaired on global routes by sizing and buffering, and again only new and changed cells are legalized.
5. The rows are filled, the nets on new, changed or moved cells lose their wires and are routed again, and the design is extracted with the new rules.
6. Rounds on the extracted wires follow, up to four, until setup has 5 ps to spare and no end is under 5 ps of hold. Each repairs slew and capacitance, then setup with a margin of 10 ps, puts delay cells in front of ends under 5 ps of hold, legalizes the new cells, routes their nets again and extracts. The delay cells serve hold alone and are barred from every other repair. A round that does not improve a negative setup slack stops the ECO with an error, and so does an SLVT share over 28%.
7. The ECO database is written as DEF, netlist, SPEF on the new rules and GDS.

Outline, rows, pins and their order, the keep-out and the macros are not touched, and ``make check-eco`` compares them with the frozen database. The clock tree is changed only where a measured skew or macro lead needs it, and the updated kit's extraction needs no change (run 11). The thread count is fixed by ``THREADS``, so the ECO repeats exactly.

The ECO database has its own sign-off variant, ``eco``, with the same locked limits and the updated kit's LEF, Liberty and extraction rules at SS, TT and FF. In release 1.0 its frozen table started from the frozen routed database and kept its pins, pin order and outline, and its equivalence check proved the ECO netlist equal to the frozen routed netlist, scan included. Release 1.1 points both sign-off variants at the gated databases (Scan-out gate ECO below). The variant's own target, no banned instance, is the project's check ``banned instances``.

Scan-out gate ECO
-----------------

Release 1.1 adds the scan-out gate (Scan above) to both routed databases of release 1.0 as a functional ECO. ``make gate`` runs eco/gate.tcl on a closed routed database and writes a new database into a folder of its own. The frozen database on the installed kit (``build/eqm``) gives ``build/gate_frozen``, and the release 1.0 ECO database on the updated kit (``build/eco``) gives ``build/gate_eco``. The release 1.0 databases are not changed.

1. The released database is read, extracted with the rules of its own kit and timed. The wire resistance comes from the rules and the via resistance from that kit's layer RC values.
2. A gate is placed in front of the port buffer of each ``scan_out``, on the nearest sites within four rows of the buffer that hold only fill, and takes over the buffer's input. Only the fill under the gate's sites is removed, and no other cell is moved.
3. The gaps left beside the gates are filled.
4. The 33 touched nets (16 chain-end nets, the 16 new nets from gate to port buffer, and ``test_mode``) lose their wires and are routed again.
5. The supplies are connected and checked.
6. Every instance that changed is compared with the list of what the ECO names (gates added, fill removed, fill added). Any other change stops the stage with an error.
7. The database, DEF, netlist and SPEF are written, and make streams the GDS.

``THREADS`` fixes the thread count. The stage takes about 30 s a database on 4 threads.

==================================  ==================  ==================
ECO result                          build/gate_frozen   build/gate_eco
==================================  ==================  ==================
kit                                 installed           updated
released database                   build/eqm           build/eco
gates added                         16                  16
fill cells removed                  18                  18
fill cells added                    47                  47
instances changed                   81                  81
nets routed again                   33                  33
other nets with moved wires         0                   0
routing violations                  0                   0
==================================  ==================  ==================

Updated-kit database
~~~~~~~~~~~~~~~~~~~~

The updated-kit database of release 1.1 is the gate ECO applied to the released ECO database, not the kit ECO run again on the gated frozen database. The kit ECO replaces 13,112 cells and routes about 50,000 nets again, and running it again for 16 gates would reopen every figure of the updated-kit database. The gate ECO keeps every other instance and wire of each released database, so each release 1.1 database is compared with its own release 1.0 database and proved against it. Both databases carry the same change, and the sign-off variant ``eco`` proves the updated-kit netlist of release 1.1 equal to the installed-kit netlist of release 1.1, scan included.

Checks
~~~~~~

``make check-gate`` runs the checks below on each release 1.1 database, and ``make check-gate-bad`` shows that the gate check and the equivalence with the RTL fail on the routed netlist of release 1.0.

==============================  ==================================================================  ======================================
check                           what it proves                                                      result
==============================  ==================================================================  ======================================
floorplan comparison            die, rows, pins, pin order, macros, blockages, supply wires and     pass on both
                                every instance and net that the ECO does not name equal to the
                                release 1.0 database of the same kit (compare_floorplan.py
                                ``--changes``)
keep-out and chains             check_floorplan.tcl, whose chain trace passes a gate only where     pass on both
                                its other input is ``test_mode``
SLVT share, banned instances    SLVT share within 28%, and no banned cell on the updated kit        pass on both
scan-out gate                   each ``scan_out`` driven by an AND of ``test_mode`` and the end     pass on both, fails on all 16 outputs
                                of its own chain, through buffers, inverters and delay cells        of the release 1.0 routed netlist
                                (scripts/check_scan_gate.py)
equivalence with the RTL        ``scan_en`` and ``test_mode`` at 0, ``scan_out`` compared           equivalent on both, not equivalent
                                                                                                    for the release 1.0 routed netlist
equivalence in test mode        against the release 1.0 netlist of the same database with           equivalent on both
                                ``test_mode`` at 1, register by register, every port and every
                                chain compared
scan shift simulation           all 16 chains with the release 1.0 order, lengths and inversions    PASS on both
four-state reset simulation     ``scan_out`` exactly 0 in every checked cycle while ``test_mode``   PASS on both, 1241 misses (all
                                is 0                                                                ``scan_out``) on the release 1.0
                                                                                                    routed netlist
==============================  ==================================================================  ======================================

The four-state testbench ends with a count of its misses by port, in the form ``N misses (an output unknown or wrong in a checked cycle): scan_out in N clk cycles``.

The equivalence and RTL checks of the sign-off command now hold ``scan_en`` and ``test_mode`` at 0 and compare ``scan_out``, and only ``scan_in`` is listed as inserted in both variants. The frozen check of each variant compares the pins, pin order, outline and placement of the release 1.1 database with those of its release 1.0 database, and needs no exception, since no cell of the release 1.0 database is moved or removed.

Timing
~~~~~~

``make gate-before`` and ``make gate-after`` time each database before and after the ECO, extracted with the rules of its kit. These are the ECO's own figures, not the sign-off command's.

============================================  ==========================  ==========================
figure                                        installed kit               updated kit
============================================  ==========================  ==========================
scan outputs, functional setup at SS          159.1 ps, then untimed      126.1 ps, then untimed
scan outputs, shift setup at SS               5109.1 ps to 5084.3 ps      5076.1 ps to 5054.3 ps
scan outputs, shift hold at FF                53.8 ps to 64.3 ps          52.5 ps to 62.9 ps
scan inputs, hold at FF                       5.1 ps to 5.2 ps            11.3 ps, unchanged
worst functional setup at SS                  28.1 ps to 28.0 ps          13.4 ps to 14.2 ps
============================================  ==========================  ==========================

Before the ECO the scan outputs were timed as mission outputs. After it they are constant 0 under ``test_mode`` at 0 and have no timed path in functional mode. In shift mode the gate adds 22 to 25 ps to each scan output's path. Outside the scan outputs every figure moves by less than 1 ps.

Speed grade
-----------

The speed grade ``eqm_1100`` is this block implemented again for a ``clk`` of 0.909 ns (1.1 GHz), for a derivative of the chip whose fabric runs at that clock. A cell time is then 3.636 ns, and each slice carries 140.8 Gb/s. The RTL is the project's at NFLOWS 24, with the top module ``eqm`` as one flat level. Releases 1.2 and 1.3 laid it out from the RTL of release 1.1, and run 31 from the mended RTL (RTL freeze). The speed grade takes the slot of release 1.1 in the chip floorplan, so its outline, pins, keep-out and macro places are those of release 1.1's updated-kit database. The standard cells, scan chains, clock tree and routing inside the outline are implemented again from synthesis, on the updated kit only.

``make eqm_1100-STAGE`` runs one stage of the flow for the speed grade into ``build/eqm_1100`` (``make eqm_1100-place``, for example). The settings of flow/eqm_1100.tcl are read after the common ones. The sign-off configuration is signoff/eqm_1100.toml, with the locked limits of signoff/eqm_1100.limits.toml.

Clocks and modes
~~~~~~~~~~~~~~~~

=======  ============  ===============  ================  ==========================
clock    port          period in func   period in shift   notes
=======  ============  ===============  ================  ==========================
clk      clk           0.909 ns         10 ns             core
pclk     pclk          10 ns            10 ns             APB, asynchronous to clk
=======  ============  ===============  ================  ==========================

The modes are those of release 1.1. In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1. The functional constraints are constraints/eqm_1100_func.sdc, which differ from those of release 1.1 only in the period of ``clk``, and the shift constraints are those of release 1.1. Setup and hold are signed off at SS (0.63 V, 100 C), TT and FF with 5% OCV, and the clock uncertainty stays at 30 ps for setup and 8 ps for hold.

Kept from release 1.1
~~~~~~~~~~~~~~~~~~~~~

==============  ==========================================================================
item            as in release 1.1
==============  ==========================================================================
RTL             NFLOWS 24 and every port's cycle behaviour, four cells accepted and one
                sent per cell time, the four-cycle scheduler loop, at most 16 cycles from
                first word in to first word out
testbench       the same runs and checks; only the clamp run's search for
                clamp-edge cell times changed (Changed below)
ports           774 signal pins with their edges, layers, shapes and order
outline         die 249.912 x 192.240 um, not rotated, with the same core and rows
macros          the 12 macros at the places and orientations of release 1.1
keep-out        the square at the northeast corner, with no cells and no routing on M1 to M4
power grid      the same layers, straps and bump points, built by the same stage
port budgets    the same external delays in absolute time (Port budgets at 0.909 ns below)
signal layers   M1 to M7, with M8 and M9 for power only
==============  ==========================================================================

Locked goals of the sign-off configuration hold the die area, width and height. Its frozen table holds the pins, the pin order and the outline to release 1.1's updated-kit database, and the floorplan comparison (compare_floorplan.py) holds the macro places, the keep-out's blockages and the power grid's wires to the same database.

Changed
~~~~~~~

========================  ======================================  ==========================================
item                      release 1.1                             speed grade
========================  ======================================  ==========================================
``clk`` period in func    1.0 ns                                  0.909 ns
kit                       installed, and updated by ECO           updated, from synthesis on
macro power for the drop  the figures of the requirements         scaled with the access rate (IR drop below)
scan-out gate             added by the gate ECO                   made by the scan stage
utilization               53% at the floorplan                    set by the outline (Utilization below)
hold repair margins       5 ps                                    above 6 ps (Hold margin below)
SLVT aim                  22%                                     25% (Vt policy below)
clamp-edge search         at most 12 climbs for a pattern         climbs until the pattern is placed or a
                                                                  climb meets the clamp (Testbench below)
========================  ======================================  ==========================================

The updated kit is the one of Kit update and ECO above. Its technology LEF, layer RC values and extraction rules carry 15% more wire capacitance on M2 to M7, and its Liberty files mark the banned masters ``dont_use``.

The scan stage makes the gate of release 1.1 when the setting ``scan_out_gate`` is on, and only flow/eqm_1100.tcl turns it on. ``stitch_scan_chains`` then places an AND2x2_ASAP7_75t_L named scan_out_gate_N between the end of chain N and its port buffer, with ``test_mode`` on its other input, so ``scan_out`` is 0 while ``test_mode`` is 0, as in release 1.1. The setting is off by default, because the release 1.1 databases are still built from the ungated chains of release 1.0 and gated by their ECO, and a gate from the scan stage would give them a second one. The chains of the speed grade are stitched again on its own placement, 15 on ``clk`` and one on ``pclk``, and its chain file gives their order.

Port budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The external delays stay as in release 1.1 in absolute time, because they are the time of wires and neighbours outside the block, which does not scale with the clock. The time left inside the block is therefore 91 ps shorter than in Port budgets above on every ``clk`` port except the scan ports, whose external delay is 45% of the period in each mode (constraints/eqm_interfaces.sdc). The internal budget is the period less the external delay, and less the 30 ps setup uncertainty.

==========================  =====  =====  ==========  =========  ====================  ==========
ports                       clock  mode   direction   external   period less external  less 30 ps
==========================  =====  =====  ==========  =========  ====================  ==========
xb_valid, xb_soc, xb_data   clk    func   in          550 ps     359 ps                329 ps
xb_credit                   clk    func   out         500 ps     409 ps                379 ps
eg_valid, eg_soc, eg_data   clk    func   out         350 ps     559 ps                529 ps
eg_ready                    clk    func   in          350 ps     559 ps                529 ps
apb_*                       pclk   both   in and out  4.5 ns     5.5 ns                5.47 ns
scan_in[0..14]              clk    func   in          409.05 ps  499.95 ps             469.95 ps
scan ports 0 to 14          clk    shift  in and out  4.5 ns     5.5 ns                5.47 ns
scan port 15                pclk   both   in and out  4.5 ns     5.5 ns                5.47 ns
==========================  =====  =====  ==========  =========  ====================  ==========

The functional constraints also give ``scan_out[0..14]`` an output delay of 409.05 ps, but the scan-out gate holds them at 0 in ``func``, so they have no timed path there. In ``shift`` the other ports keep their functional delays against the 10 ns clock.

Path classes
~~~~~~~~~~~~

At 0.909 ns every ``clk`` path has 91 ps less than at 1.0 ns. The updated-kit database of release 1.1 keeps +25.4 ps of setup at SS (run 17), so its layout would miss the new period by about 66 ps.

The first measurement (run 19) synthesized the RTL against the functional constraints of the speed grade, on the slow-corner Liberty files of the updated kit with the banned masters barred, and took it through the floorplan and placement. The floorplan comparison with release 1.1's updated-kit database passed (same die, rows, 774 signal pins, pin order and 12 macros).

===================================  ====================  =====================
figure                               speed grade (run 19)  release 1.1 (run 7)
===================================  ====================  =====================
clock period                         0.909 ns              1.0 ns
synthesized cells                    80,890                69,865
registers                            17,708                17,708
standard-cell area                   10,263.9 um²          9,774 um²
SLVT share of synthesized cells      6.8%
synthesis estimate of setup slack    -178 ps               -37 ps
===================================  ====================  =====================

The worst path of the synthesis estimate runs from u_ingress_2/candidate_select[9], a flip-flop that drives 69 pins and is unbuffered in synthesis, to u_stamp/read[2].triple.value[16]. Placement ran global placement, the scan stitching with the 16 output gates, the port buffers, design repair and detailed placement. Timed with estimated wires at SS and with ideal clocks, it had a WNS of -70.8 ps and a TNS of -815.8 ps. The path-class report (scripts/path_classes.tcl) sorts the ends as below. The crossbar class holds the paths from the ingress staging slots to the bank write registers (u_buffer.channel[b].stored), and the bank address class those of the buffer control.

==================  ==========  ============  ================================================================  ===========================
class               worst (ps)  failing ends  worst path                                                        lever that closed it
==================  ==========  ============  ================================================================  ===========================
crossbar buses      -70.8       14            u_ingress_0.word_select[5] to u_buffer.channel[6].stored[124]     setup repair after the tree
stamping            -58.6       7             u_stamp.now_cells[1] to u_stamp.now_cells[15]                     setup repair after the tree
flow-state update   -51.3       22            phase[1] to u_flows.record[3].last[0]                             setup repair after the tree
bank address        -24.1       1             phase[0] to u_buffer.bank_address[15]                             setup repair after the tree
descriptors         -5.3        5             u_desc.refill_entry[7] to u_desc.bypass_link[19]                  setup repair after the tree
scheduler min-find  +10.9       0             u_sched.stage1_stamp[28] to u_sched.stage2_data[5]                none needed
APB, core side      +11.0       0             phase[0] to u_apb.sent[31]                                        none needed
allocation          +25.4       0             phase[0] to u_alloc.free[76]                                      none needed
ports               +46.1       0             u_ingress_0.xb_credit to xb_credit[0]                             none needed
read chain          +60.0       0             u_buffer.u_bank_0.u_ram/rd_out[50] to u_egress.capture_data[50]   none needed
egress              +61.0       0             u_egress.fifo_count[1] to u_egress.room                           none needed
==================  ==========  ============  ================================================================  ===========================

The levers are tried in the order below. A later one is used only where the reports show that the earlier ones cannot close a class.

1. Synthesis for delay at the new period, with LVT first and SLVT where a cone needs it, followed by the flow's setup repair after the clock tree with SLVT allowed up to the aim of 25%.
2. Placement that follows the data flow inside the fixed outline and macro places, with the staging registers along the bank field, so that the cycle from the input flip-flops to the staging slot carries part of the wire to the eastern channels, and with the stamping unit beside the flow state.
3. Repeaters on the crossbar buses in the four channels. Over the banks only M6 can carry the west-to-east buses, so wider spacing is kept for the bits that the reports name.
4. Useful skew on the few critical launch and capture registers, within the hold margin (Hold margin below).
5. A change of the RTL, only for a class that the reports show 1 to 4 cannot close. It must keep every port's cycle behaviour, the four-cycle loop and the latency, be proved equivalent to the RTL of release 1.1 where it is a pure retiming, and pass the locked testbench unchanged.

Synthesis had already mapped for delay at the new period, so the synthesis estimate and the five failing classes of the path-class report called for the rest of the first lever, the flow's setup repair after the clock tree. After the clock tree and its repair the design met setup and hold at SS and FF on estimated wires, with SLVT at 4.46% of the standard cells (run 19). The crossbar and stamping classes needed no placement, repeater or useful-skew lever, and no RTL change. Global routing of the speed grade used 29.2% of M6 with no overflow (run 20), against 28.5% for release 1.0's frozen database (run 7), so no bus bit needed wider spacing. The routed database met setup with +18.7 ps at SS on the flow's own extraction (run 20) and +29.7 ps in sign-off (run 21), where the worst path is again the second stage of the stamping (``u_stamp.rate[48]`` to ``u_stamp.arithmetic[3].multiple[3].excess[1]``).

Vt policy
~~~~~~~~~

The specification's limit is 28% SLVT of the standard cells. The speed grade aims at 25% at most, so that a later ECO has 3% to use. The flow withholds SLVT from its repairs once the share reaches 25%, and where setup repair takes the share past it, cells with slack to spare go back to LVT. The clock-tree stage stops with an error above 28%. LVT is unrestricted, and RVT is not used in repairs. Flip-flops, clock gates and clock-tree cells are LVT only.

No banned master of the updated kit is used anywhere. The updated Liberty files bar them from synthesis, and flow/eqm_1100.tcl adds the kit's banned list to the cells that every repair must not use. Synthesis, the flow's repairs and the ECO's checks read that list with one reader, flow/banned.tcl.

Hold margin
~~~~~~~~~~~

Flat chip timing reads hold inside a block 4 to 6 ps worse than the block alone. A locked goal of the speed grade therefore holds the sign-off hold slack at 6 ps or more at every corner. The constraints keep the 8 ps hold uncertainty of the specification, so the constraints handed to the chip stay true.

The margin is made by the flow. It repairs hold to 10 ps after the clock tree, and after routing it puts delay cells in front of every end under 12 ps on the extracted wires (flow/eqm_1100.tcl), where release 1.1 used 5 ps for both. The higher margins cover sign-off, which reads port paths up to about 3 ps below the flow's extraction, because it counts the port budgets from its own mean clock arrival. On xb_data[2] the difference was 2.7 ps (run 7), and where release 1.0's flow left every end at 5.0 ps or more, sign-off read +2.5 ps at scan_in[7] (runs 7 and 8). The first routed database of the speed grade was repaired to 9 ps after routing, and sign-off read +6.5 ps at xb_data[129] at FF (run 20), so the margin after routing was raised to 12 ps. On that database sign-off read hold +9.2 ps at FF, +17.8 ps at TT and +26.7 ps at SS (run 21).

Macro clock lead
~~~~~~~~~~~~~~~~

The macros keep a clock lead of at least 35 ps at FF over the registers that drive their inputs (Macro clock offset above). The flow keeps it with the settings of release 1.1 (``macro_clock_lead`` in flow/settings.tcl, 35, 48 and 55 ps). After the tree is built, the clock pin of each macro is driven by a buffer of its own, hung on the tree net that puts the macro 55 ps ahead of the earliest of the registers that feed it, at FF without derates, and at least 48 ps ahead on the tree's estimated wires. The extra margin is kept because up to 25 ps of lead has been lost from estimate to extraction. After routing the flow measures the leads on the extracted wires and moves the buffer of any macro under 35 ps to another tree net, in up to four rounds. In the first round a lead within 5 ps of 35 ps is moved too, because routing the new branch again shifts it by a few ps.

IR drop
~~~~~~~

The drop analysis takes each bank at 2.75 mW and each descriptor macro at 1.32 mW, each as if accessed. These are the 1.0 GHz figures of 2.5 and 1.2 mW scaled with the access rate, and they add up to 27.28 mW of macro power against 24.8 mW. The supply enters at the bump points of release 1.1, and the limit stays at 2% on each rail.

Utilization
~~~~~~~~~~~

The outline was sized for 53% of the core less the keep-out with the frozen netlist of release 1.0 (Frozen outline above). The speed grade keeps that outline, so its utilization follows from the cells that it needs. The allowed cells of the updated kit take more area than the banned masters that they replace (12,438 to 13,514 um² from the frozen database of release 1.0 to its ECO database, run 13), and synthesis at 0.909 ns needs more area than at 1.0 ns (Path classes above).

================  ====================  ===========================
stage             speed grade (run 19)  release 1.0 outline (run 7)
================  ====================  ===========================
floorplan         54.12%                53.03%
placed            56.43%                54.97%
================  ====================  ===========================

The floorplan check of release 1.1 still holds the utilization at 53% ±0.5%. The floorplan check of the speed grade reports the figure at the floorplan instead of judging it (``utilization_judged`` in flow/eqm_1100.tcl), and checks the outline, the macro places and the keep-out as before. The routed figure, 58.05% (run 20), is taken from the final stage's cell area. The outline is its bound.

Testbench
~~~~~~~~~

The speed grade runs the testbench's runs at 0.909 ns, with ``pclk`` at 10 ns. The last part of the clamp run programs flows over APB and then searches, in a copy of the reference model, for cell times at which a flow's finishing time lands 1 to 31 below or 1 to 2,047 above the clamp. Where no cell time serves, three cells of the flow in one cell time (a climb) raise its finishing time towards the clamp. How far below the clamp the flow starts depends on how many cell times the APB writes take, and so on the ratio of the two clocks. At 0.909 ns flow 10 starts four cell times lower than at 1.0 ns, and its first pattern needs a search after a twelfth climb. The search of release 1.1 made at most 12 climbs for a pattern and searched no more after the twelfth, so it placed 15 of 16 patterns at 0.92 ns and below (runs 21 and 23).

In release 1.2 the search climbs until the pattern finds a cell time or a climb meets the clamp. From the clamp every pattern of both flows finds a cell time within seven cell times, so the search places all 16 patterns at any ratio of the clocks; it was run from 0.5 to 3.0 ns (run 23). Nothing else in the testbench changed, and at 1.0 ns its stimulus is that of release 1.1.

Compact outline
---------------

The compact derivative ``eqm_compact`` is this block implemented again for a smaller slot in the chip's floorplan: 227.448 x 174.960 um (39,794 um², 83% of release 1.1's 48,043 um²), at the same 1.0 GHz, on the updated kit. The chip's 64 slices then take 2.55 mm² where they took 3.07 mm². The RTL and testbench are the project's at NFLOWS 24, with the top module ``eqm`` as one flat level, and the testbench runs at ``clk`` 1.0 ns. Release 1.3 laid it out from the RTL of release 1.2, and run 31 from the mended RTL (RTL freeze). The pin places and the macro places are new; the edges, the pin order, the aspect ratio and the keep-out rule stay. Everything inside the slot is implemented again from synthesis: macro places, standard-cell placement, scan chains, clock tree, power grid and routing.

``make eqm_compact-STAGE`` runs one stage of the flow for the derivative into ``build/eqm_compact`` at 8 threads (``make eqm_compact-place``, for example). The settings of flow/eqm_compact.tcl are read after the common ones. The sign-off configuration is signoff/eqm_compact.toml, with the locked limits of signoff/eqm_compact.limits.toml. The clocks, modes, constraints and port budgets are those of release 1.1 (constraints/eqm_func.sdc and eqm_shift.sdc).

The slot
~~~~~~~~

The slot is the chip's, fixed before any work on this level and not derived from a synthesis result. The derivative is a level of its own, so requirement 4's 53% starting utilization and its outline fixed at RTL freeze still bind release 1.1 and the speed grade, which keep theirs. The boxes are set in flow/eqm_compact.tcl, and the floorplan stage and the floorplan check hold the layout to them.

==========  ======================================  ==================================================
box         corners (um)                            derivation
==========  ======================================  ==================================================
die         (0, 0) to (227.448, 174.960)            the chip's slot, 1.3:1, not rotated
core        (1.404, 1.080) to (226.044, 173.880)    release 1.1's margins, 1.080 um at the top and
                                                    bottom and 1.3 x 1.080 = 1.404 um at the sides;
                                                    640 rows of 0.270 um, 4,160 sites of 0.054 um
keep-out    (183.708, 131.220) to (227.448,         a quarter of the die height, 43.740 um, on a side
            174.960)                                at the northeast corner; 3,376 sites and 482 rows
                                                    from the core's corner, so on the site and row grid
==========  ======================================  ==================================================

The keep-out holds no rows, cells or taps, and a routing blockage covers M1 to M4 and their vias, as in release 1.1. The rows end at its west edge from the row just below it up.

Utilization
~~~~~~~~~~~

The starting utilization follows from the slot and synthesis, and is reported, not aimed at. It is counted as in Floorplan above: the standard cells with flip-flops at their scan area, plus the 12 macros, over the core less the part of the keep-out inside the core, 224.640 x 172.800 - 42.336 x 42.660 = 37,012.5 um².

==================  ==========================  ==================================================
stage               utilization (run 26)        figures
==================  ==========================  ==================================================
floorplan           65.19%                      11,447.2 um² of cells, 12,680.4 um² of macros
placed              67.79%
==================  ==========================  ==================================================

Counted over the core less the whole keep-out square (36,904.6 um²), as the plan first counted it, the same floorplan is at 65.38%.

Synthesis
~~~~~~~~~

Synthesis reads the updated kit's slow-corner Liberty files with its banned masters barred, against the functional constraints at 1.0 ns. It trades the time that the clock leaves for area, so it recovers area once timing is met. The first synthesis (run 26) has 78,837 cells, 17,708 flip-flops and 10,156.2 um² of standard cells without scan, 107.7 um² less than the speed grade's at 0.909 ns, and misses 1.0 ns by 101 ps by its estimate of the layout. Its cells by unit are in the record of run 26. The standard-cell area of the routed database is held by a locked goal to 13,500 um² at most (release 1.1's updated-kit database has 13,515.6 um²), and aimed at 12,800 um².

Floorplan
~~~~~~~~~

The derivative keeps release 1.1's topology, which follows the data flow: the bank row along the north edge west of the keep-out in four mirrored pairs, with each pair's write and read logic in the channel between its banks, the logic band below it from ingress in the west to egress in the east, the descriptor macros back to back in the band, and control at the middle of the south edge. The macro places are set in a table in flow/eqm_compact.tcl, and the floorplan check holds each macro to it.

==================  =========================================  ====================================================
macros              places (lower left, um)                    orientation
==================  =========================================  ====================================================
banks 0 to 7        x 7.824, 34.512, 51.312, 78.000, 94.800,   even banks mirrored (MY), pins east; odd banks R0,
                    121.488, 138.288, 164.976; y 89.856         pins west; each pair faces across its channel
descriptor macros   x 71.952 (0, 2) and 88.752 (1, 3);         west column R0, pins west; east column MY,
                    y 44.928 (0, 1) and 23.232 (2, 3)           pins east; back to back
==================  =========================================  ====================================================

The bank row runs from 7.824 to 181.696 um and ends 2 um west of the keep-out. Its channels are 9.968 um, release 1.1's setting of 10 um rounded down to the track grid, and the back-to-back gap of each pair is 0.080 um. The logic band below the row is 88.8 um high, against 105 um in release 1.1.

The channel width and the descriptor places were chosen at placement from the congestion map and the path classes (run 26):

- Channels of 8 um shorten the row by 8 um and bring the channels of banks 6 and 7 closer to the ingress, so the crossbar paths into them gained 6 to 32 ps at placement. But the channel logic keeps its cells, and the channels' share of grid cells over 80% on the congestion map rose from 5 to 29% to 13 to 43%. The crossbar class was within the reach of the setup repair after the clock tree at either width, so the channels keep release 1.1's width.
- With the descriptor columns in the middle of the band, the placer put the descriptor logic (16,500 cells) 70 um east of its macros, beside the allocation, in the band's warmer east half. With the columns 25 um west of the middle, the descriptor logic sits beside them, the flow state, allocation and scheduler take the east half, its share of grid cells over 80% falls from 1.8% to 0.6%, and M6 use at the global route of the placement falls from 33.7% to 32.1%. Columns further east failed 56 crossbar ends.

The pins keep release 1.1's edges, layers and order, spread over the new edges by the same rules (Pins above): the four crossbar streams on the west edge, 524 pins on 172.8 um of core height, one every 0.33 um over M4 and M6; the egress on the east edge below the keep-out, 131 pins on 129.1 um; APB, clocks, resets, test pins and scan on the south edge. The landing check and the sign-off configuration's frozen table hold the pin edges and order to release 1.1's (``make compact-floorplan``, ``keep = ["pin_order"]``).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid has the layers, straps and pitches of release 1.1 (Power grid above), built by the same stage over the new core. The bumps stand on the same 27 um checkerboard, centered on the new die and continued over the keep-out: 24 on VDD and 24 on VSS, against 32 and 31 in release 1.1, with four feed points on the M9 strap under each 16 um pad (signoff/bumps_compact.toml, written by ``make compact-bumps``). The macros are taken at the power of the requirements, 2.5 mW for each bank and 1.2 mW for each descriptor macro, at 1.0 GHz. By scaling the drop of release 1.1 with the bump count, the plan expected about 1.9% on VDD against the 2% limit, with stronger straps on M7 to M9 as the first lever before any change of the bump pitch. Sign-off read 1.38% on VDD and 1.45% on VSS (run 27, an estimate, since the macros have no power views), so the grid of release 1.1 stands unchanged.

Clock tree
~~~~~~~~~~

The denser placement left the tree builder's branches behind clock gates and its ungated leaves up to 29 ps from the registers' mean arrival, and the flow's moves of gates and leaves (Macro clock lead and Clock gating above) then left registers from -42 to +51 ps off the mean (run 26). The derivative therefore left the balancing to the tree tool, which evens out the standing tree by its own moves, judged by skew alone and held to the tree's skew limit. From the mended RTL every level does so (Timing, Clock tree). The macro clock leads are then set as before. The own clock check holds the register farthest from the mean to 30 ps at each corner and the macro leads to 35 ps at FF, on the updated kit's RC values and the extracted wires.

Kept from the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stage gates each ``scan_out`` with ``test_mode`` (``scan_out_gate``). Hold is repaired to 10 ps after the clock tree and 12 ps after routing, so that sign-off keeps the locked 6 ps at every corner. SLVT is aimed at 25% with the limit of 28%, and every repair bars the updated kit's banned masters.

Risks and levers
~~~~~~~~~~~~~~~~

==================  ===============================================================  ==========================================
risk                first figure read                                                  run 26
==================  ===============================================================  ==========================================
band congestion     overflow and the congestion map at placement                     no overflow; band 0.6 to 3.4% over 80%
crossbar buses      M6 use at global route, crossbar class at SS                     32.9% of M6 routed globally; met
east pins           egress port slack, pin access at detailed route                  over 60 ps setup, +31.5 ps hold; 0 DRC
IR drop             drop on each rail at the first routed database                   1.38% VDD, 1.45% VSS (run 27)
hold                hold at FF in both modes, scan inputs and chain paths            +12.0 ps at FF (chain), own extraction
==================  ===============================================================  ==========================================

Of the plan's levers the first two served: synthesis on the updated kit with area recovery, and the floorplan chosen at placement, closed timing and routing with the flow's placement density and repair as they stand; the clock tree needed the change above. Sign-off (run 27, and the release run, run 28) read setup +32.3 ps at SS, hold +9.1 ps at FF, +14.9 ps at TT and +22.9 ps at SS, and 12,848.3 um² of standard cells, under the 13,500 um² goal and 48.3 um² over the aim of 12,800 um². The flow's power recovery after setup repair gave no area (run 27). Downsizing after routing (the fourth lever), tried on the released database outside the release (``make eqm_compact-downsize``, run 29), stepped 5,372 cells down to the next smaller master and gave 12,752.6 um², 47.4 um² under the aim, at +11.0 ps of setup at SS and +11.3 ps of hold at FF by the flow's own extraction, after 9,104 nets were routed again. It is not signed off and not in release 1.3; a later release can take it into the ECO stage ahead of the hold pass. Laid out again from the mended RTL (run 31), the derivative read setup +53.4 ps at SS, hold +10.0 ps at FF, +16.5 ps at TT and +21.2 ps at SS, and 12,981.3 um² of standard cells at sign-off (run 35).

Verification
------------

A reference model of the block is written from this document and the interface document before the RTL. It takes the cells and APB transfers seen at the ports and predicts every output, the register values and the drops. The self-checking testbench compares the block with it at every port and is written by an engineer other than the RTL's author. Each run is selected by ``+test=NAME`` and prints its measured figures. Every run also checks that no link-write queue exceeds its depth and that the crossbar holds three credits on every stream once traffic has stopped.

=====================  ======================================================================================
testbench run          checks
=====================  ======================================================================================
test=workload          empty-buffer latency of a lone cell at each phase, then four streams at full rate
                       over all flows (accepted and sent per cell time), then a steady load for power
test=consecutive_wins  one flow winning in consecutive cell times
test=drops             drops by index, limit and bank, with the counters; after a core reset, four cells of
                       one flow dropped by bank in one c3 with the buffer full and the link held, where
                       ``now`` must jump by the stamp of one cell (j = 0) and not of the fourth
test=queue_stall       link writes aimed at one macro, accepted rate and the deepest link-write queue
test=clamp             a flow far above its rate against the clamp, then conforming flows, and two flows
                       above their rates (increments 1,024 and 16,384) served 16:1 past 3,000 cell times,
                       then 16 patterns of each of two flows (rates 40 and 24) whose finishing times land
                       1 to 31 below or 1 to 2,047 above the clamp, found by a search in the reference
                       model and checked by the egress order
test=backpressure      ``eg_ready`` low for more than 2^15 cell times with a backlog; after a core reset, a
                       held backlog released with ``eg_ready`` low one cycle in every 2, 3, 4, 5, 7, 8, 9 and
                       13, where every cell time with cells waiting and at most six words owed at its c3 must
                       have a winner, and the share of ready cycles that carry a word
test=short_cells       short cells of each length ending at each phase, words outside a cell, no credit,
                       then full rate on the same stream
test=apb               identity, decode, errors and programming in mid-traffic
test=core_reset        core reset alone in mid-traffic after odd and even transfer counts, with and without
                       an access in flight, then an access in the first cycle after it ends; a 6 ns core reset
                       between two ``pclk`` edges with a write pending, at both parities
test=apb_reset         APB reset alone, the same cases, and a ``presetn`` pulse shorter than a ``pclk`` period;
                       then a RATE write, a core reset and a ``presetn`` pulse across one or two ``pclk``
                       edges at twelve phases of ``pclk`` against ``clk``, after which RATE must read its
                       reset value
test=late_credit       the crossbar's credit counters leave reset 60 cycles after the block, then full rate
test=wrap              idle flows past 2^19 of link time, and backlogged and over-rate flows across the wrap
=====================  ======================================================================================

The list protocol, with four enqueue ports, one dequeue port, the link-write queues, the bypass and the refill reads, is model-checked at its smallest colliding size before the flow-state and descriptor RTL is written. The protocol document gives the two models (list_protocol and flow_pipeline, run by ``make model``), what they leave out, and the directed tests made from their counterexamples.

The sign-off command checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at all corners, port budgets, electrical limits, the power grid and IR drop, and DRC and LVS. The project's own scripts cover the rest.

==================================  ===========================================================================
own check                           what it measures
==================================  ===========================================================================
scan shift simulation               a pattern shifted through every chain in shift mode
four-state reset simulation         no control output unknown after either reset, and ``scan_out`` at 0
                                    while ``test_mode`` is 0
keep-out                            no cell, row, tap or M1 to M4 shape inside the keep-out
SLVT share                          SLVT cells at most 28%, and no SLVT sequential cell
banned instances                    none on the updated kit (ECO database), and seen to fail on the frozen one
frozen floorplan                    die, rows, pins and their order, macros and blockages of the ECO database
                                    equal to the frozen database's
ECO netlist equivalence             the ECO netlist proved equal to the RTL with ``scan_en`` at 0
scan-out gate                       every ``scan_out`` an AND of ``test_mode`` and the end of its own chain
utilization                         53% of the core less the keep-out
clock skew and insertion delay      both clocks, and the macro clock offset at FF and SS
pin sides                           every port on its edge and layer as in the pin table
==================================  ===========================================================================

Planned and measured figures
----------------------------

Every figure in this document is planned unless a run is named for it. Measured figures are added here with the run that gave them.

======================================  ==========================  ==================  ==============================
figure                                  planned                     limit               measured (run)
======================================  ==========================  ==================  ==============================
placed cells                            about 52,000                                    82,902 after routing (7)
standard-cell area                      9,000 um²                                       9,774 um², 11,065 um² as scan (7)
outline                                 236.4 x 181.8 um                                249.9 x 192.2 um, frozen (7)
utilization                             53%                                             53.03%, 54.97% placed (7)
SLVT share at freeze                    22%                         28%                 1.99% (7)
setup slack on buses and read chain     30 ps or more at SS                             +74.5 ps and +353.8 ps (7)
same, frozen database on updated kit                                                    +47.5 ps and +308.3 ps (10)
same, ECO database on updated kit                                                       +31.0 ps and +304.5 ps (11)
banned instances on the updated kit                                 0                   12,452 frozen (10), 0 ECO (11)
standard cells of the ECO database                                                      95,424 (11)
SLVT share of the ECO database          22%                         28%                 1.62% (11)
macro clock offset                      35 ps at FF, 65 ps at SS    35 ps at FF         40.4 ps at FF, 73.6 at SS (7)
static IR drop                                                      2% on each rail     1.41% VDD, 1.33% VSS (8)
accepted cells per cell time            4.0                         4.0                 4.00 (bench)
sent cells per cell time                1.0                         1.0                 1.00 (bench)
worst-pattern accepted rate             4.0                                             4.00 (bench)
empty-buffer latency                    12 to 15 cycles             16 cycles           12 to 15 (bench)
placed cells, mended RTL                                                                84,204 frozen (32), 96,159 ECO (33)
buses and read chain, mended RTL        30 ps or more at SS                             +98.6 and +351.6 ps frozen, +59.0
                                                                                        and +311.3 ps ECO (31)
banned instances, mended RTL                                        0                   11,947 frozen, 0 ECO (31)
SLVT share, mended RTL                  22%                         28%                 2.20% frozen, 1.92% ECO (31)
macro clock offset, mended RTL          35 ps at FF                 35 ps at FF         43.6 ps frozen, 44.0 ps ECO (31)
static IR drop, mended RTL                                          2% on each rail     1.41% VDD, 1.33% VSS (32, 33)
======================================  ==========================  ==================  ==============================

References
----------

* Output-Buffer ATM Packet Switching for Integrated-Services Communication Networks, section IV.B (Virtual Clock), section V.A (linked lists of FIFO queues) and section V.C (implementation of Virtual Clock).
* The technical report on buffered Clos switches, appendix B.2 (buffer management), for the static per-flow limits.
* Requirements: egress queue manager (EQM), items 1 to 7.
