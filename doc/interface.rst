Interface
=========

The EQM is one slice of the fabric's egress side. It takes 64-byte cells from four crossbar streams, buffers up to 512 of them in per-flow lists, and sends one cell per cell time to the link PCS in virtual-clock order. This document gives what is seen at the ports and registers, fully enough to verify the block from. NFLOWS is 24, the smallest size in the range of 24 to 36, because it comes nearest the planned cell count.

A cell is four 128-bit words. A cell time is four cycles of ``clk``, phases c0 to c3. All times below are in ``clk`` cycles unless a ``pclk`` cycle is named.

Ports
-----

=================  ====  =====  ======  ================================================
port               dir   width  clock   function
=================  ====  =====  ======  ================================================
clk                in    1              core clock, 1.0 GHz
pclk               in    1              APB clock, 100 MHz, asynchronous to clk
rst_n              in    1              core reset, active low
presetn            in    1              APB reset, active low
xb_valid           in    4      clk     stream s carries a word in this cycle
xb_soc             in    4      clk     the word on stream s is word 0 of a cell
xb_data            in    512    clk     bits 128s+127 to 128s carry stream s
xb_credit          out   4      clk     one-cycle pulse grants stream s one cell
eg_valid           out   1      clk     a word is offered to the PCS
eg_soc             out   1      clk     the offered word is word 0 of a cell
eg_data            out   128    clk     the offered word
eg_ready           in    1      clk     the PCS takes the offered word
apb_psel           in    1      pclk    APB select
apb_penable        in    1      pclk    APB access phase
apb_pwrite         in    1      pclk    APB write
apb_paddr          in    12     pclk    byte address
apb_pwdata         in    32     pclk    write data
apb_prdata         out   32     pclk    read data
apb_pready         out   1      pclk    transfer ends in this cycle
apb_pslverr        out   1      pclk    the transfer that ends has failed
test_mode          in    1              0 in functional mode, 1 in test
scan_en            in    1              scan shift enable
scan_in            in    16             scan chain inputs (chain 15 on pclk)
scan_out           out   16             bit i is 0 while test_mode is 0, and the last
                                        flip-flop of chain i while test_mode is 1
=================  ====  =====  ======  ================================================

Every output except ``scan_out`` is driven from a flip-flop, and every input except the clocks, resets and test pins goes to a flip-flop first.

Crossbar streams
----------------

Framing
~~~~~~~

A word is a cycle in which ``xb_valid[s]`` is 1. A cell starts with a word whose ``xb_soc[s]`` is 1 and continues with exactly three more words on the next three cycles, each with ``xb_soc[s]`` at 0. Bits 5 to 0 of word 0 hold the flow index. The other bits of word 0 and all of words 1 to 3 are payload. The whole cell leaves unchanged, flow index included.

A cell is short when, in its word 1, 2 or 3, ``xb_valid[s]`` is 0 or ``xb_soc[s]`` is 1. A short cell is dropped and counted as DROP_SHORT, and its credit is returned. A word that has ``xb_soc[s]`` at 1 both ends a cell as short and starts a new one. A word with ``xb_soc[s]`` at 0 outside a cell is discarded and not counted.

Credits
~~~~~~~

Each stream has three staging slots, so the crossbar may hold at most three credits for it. The crossbar clears its credit counter for this slice whenever ``rst_n`` is low (an integration rule). After the core reset each stream receives three credit pulses on consecutive cycles. The first of them is on ``xb_credit`` no earlier than 64 and no later than 72 cycles after the first rising edge of ``clk`` at which ``rst_n`` is sampled high, so that a crossbar whose own reset synchronizer releases later does not lose them. After that, one credit is returned for each cell that the stream delivered with a credit, when the cell is committed (accepted or dropped at commit by index, limit or bank) or dropped as short. A cell sent without credit returns none, so the crossbar holds three credits on every stream whenever the stream is idle. A pulse lasts one cycle. Pulses of one stream may come on consecutive cycles. The credit of a short cell is on ``xb_credit`` two cycles after the cycle that cuts it, one cycle later for each other credit that the stream is due then.

The slice counts the credits that the crossbar holds. A cell whose word 0 arrives while that count is 0 was sent without credit. It is discarded with all its words, counted as DROP_CREDIT, and no credit is returned for it.

The staging depth follows from the credit loop. A cell whose word 0 is in cycle a is committed in cycle a+4 to a+7, and its credit pulse is on the port one cycle later. At full rate the cell three cells later is due at a+12, so the crossbar may take up to four cycles from a pulse to the word 0 that uses it. Two slots would need the credit by a+8, which a commit at a+7 cannot give.

Commit
~~~~~~

A cell is committed in the first phase c3 at or after the cycle in which its word 3 sits in the input flip-flops, which is cycle a+4 for a word 0 on the port in cycle a. Each stream commits at most one cell in a cell time, its oldest. In each c3 the candidate cells are decided in port order, stream 0 first. A candidate is:

1. dropped as DROP_INDEX when its flow index is not below NFLOWS;
2. dropped as DROP_LIMIT when its flow's cell count, plus the cells of the same flow already accepted by lower streams in this c3, is not below the flow's LIMIT;
3. dropped as DROP_BANK when no buffer bank can take it (see below);
4. otherwise accepted into its flow's list.

The cell count used is the count at the start of the cell time. A dequeue of the same flow in the same c3 does not make room until the next cell time. A dropped cell frees no resource for the next candidate except its bank, which it never took. Drops by limit and by bank also count in the flow's DROPS register.

Buffer banks
~~~~~~~~~~~~

The buffer has eight banks of 64 cells. A cell accepted in cell time k is written in cell time k+1, one bank for each cell. A bank can take a cell in cell time k when it has a free slot, is not the bank read in cell time k+1, and was not given to a lower stream in the same c3. The bank and slot that a cell takes are not visible at the ports.

A cell is therefore dropped by bank only when every bank left to it is full. Seven banks can be used and lower streams take at most three, so this needs at least four full banks. With fewer than 4 x 64 = 256 cells held no cell is dropped by bank. A cell is held from the c3 that accepts it to the c3 that dequeues it. Verification predicts limit drops exactly and accepts a bank drop only while the buffer holds 256 cells or more.

Stamps
~~~~~~

The link time ``now`` is a 20-bit value and a multiple of 16. It is 0 after the core reset. At the end of cell time k it advances by 16 when a cell was dequeued in k or no flow held a cell at the start of k, and by 16 x jump(k) in addition (below). A stamp has four fractional bits, so one cell time of link time is 16.

A cell accepted in cell time k into flow f gets the finishing time

    F = max(last(f), now) + (j + 1) x RATE(f)

where ``now`` is its value during cell time k, ``last(f)`` is the finishing time of the flow's last accepted cell (0 after the core reset), and j is the number of cells of flow f already accepted by lower streams in the same c3. The maximum is taken in modular order (below). After the cell, ``last(f)`` is F. While a flow holds no cell, ``last(f)`` is raised to ``now`` at the end of every cell time in which ``now`` has passed it. All sums are modulo 2^20.

F is then clamped with C = 376,831 and an allowance L(k) in cell times. Let m(k-1) be the earliest head finishing time among the flows that held a cell at the start of cell time k-1, whether or not that cell time dequeued, and d = (m(k-1) - now) mod 2^20.

==========================================  ==========================
case                                        L(k)
==========================================  ==========================
no flow held a cell at the start of k-1     4,096
0 < d < 2^19                                min(4,096, floor(d / 16))
otherwise                                   0
==========================================  ==========================

When (F - now) mod 2^20 is more than C + 16 L(k), F becomes now + C + 16 L(k). Over the candidates of cell time k that are not dropped by index or limit, jump(k) is the largest of floor(((F - now) mod 2^20) / 16) - 23,551 with the clamped F, and 0 when none is positive. It is at most L(k).

Stamp a comes before stamp b when (a - b) mod 2^20 is at least 2^19. These rules keep every live stamp within 2^19 of each other (the specification derives the bounds). A flow that keeps to its rate never meets the clamp and causes no jump. Two flows above their rates keep the ratio of their increments while the cells that each holds span at most C, that is while its cell count times its RATE is at most C = 376,831, because ``now`` then follows them instead of clamping them. A jump never takes ``now`` past the earliest head stamp, so the later cells of a flow whose queued cells span more than C + 16 L(k) are clamped, and the flow with the larger increment is then served more often than its increment gives.

Scheduling
~~~~~~~~~~

In every cell time the scheduler picks, among the flows that hold a cell at the start of the cell time, the one whose head cell has the earliest finishing time, and the lower flow index on equal stamps. The winner is dequeued in c3 of the same cell time. Its cells leave in the order in which they were accepted. A flow that wins in cell time k may win again in cell time k+1.

A cell time has a winner whenever a flow holds a cell and at most six words of the cells dequeued before it have not moved on the egress at the start of its c3. With seven or more such words it has no winner, because the output slice and the FIFO hold ten words between them and the cell needs four places even if ``eg_ready`` stays low from then on.

Egress stream
-------------

A word moves in a cycle in which ``eg_valid`` and ``eg_ready`` are both 1. ``eg_soc`` is 1 with word 0. Once ``eg_valid`` is 1, ``eg_valid``, ``eg_soc`` and ``eg_data`` hold until the word moves. The words of a cell leave in order and the cells of the block never interleave.

With ``eg_ready`` held at 1 the egress never holds back the scheduler. Word 0 of a cell dequeued in the c3 of cycle t is offered in cycle t+4 and words 1 to 3 in the three cycles after it.

``eg_ready`` reaches only a two-entry output slice next to the pins. With ``eg_ready`` low the slice and a FIFO of two cells fill, and the scheduler then stops dequeuing. No word is lost, repeated or reordered, however long ``eg_ready`` stays low.

Latency. With no cell held and ``eg_ready`` at 1, a cell whose word 0 is on ``xb_data`` in cycle a has its word 0 on ``eg_data`` in cycle a+12 to a+15, according to the phase of cycle a. The limit is 16.

Throughput. The block accepts four cells a cell time, one on each stream, and sends one cell a cell time, as long as no cell is dropped.

APB registers
-------------

The APB follows the AMBA APB protocol with wait states and error response. Addresses are byte addresses of 32-bit registers, and bits 1 and 0 of ``apb_paddr`` are ignored. Unused bits read as 0. Every access is served by the core across the clock-domain crossing, so ``apb_pready`` stays low for several ``pclk`` cycles of each access.

============  ============  =======  ===========  ==================================================
address       name          access   reset        contents
============  ============  =======  ===========  ==================================================
0x000         ID            RO       0x0045514D   block identifier
0x004         CONFIG        RO       NFLOWS       bits 5:0 NFLOWS
0x008         NOW           RO       0            bits 19:0 the link time ``now``
0x00C         CELLS         RO       0            bits 9:0 cells held in the buffer
0x010         ENQUEUED      RO       0            cells accepted, 32-bit count
0x014         SENT          RO       0            cells dequeued for sending, 32-bit count
0x018         DROP_INDEX    RO       0            drops by flow index, 32-bit count
0x01C         DROP_LIMIT    RO       0            drops by limit, 32-bit count
0x020         DROP_BANK     RO       0            drops by bank, 32-bit count
0x024         DROP_SHORT    RO       0            short cells, 32-bit count
0x028         DROP_CREDIT   RO       0            cells sent without credit, 32-bit count
0x100 + 16f   RATE          RW       0x0200       bits 15:0 rate increment of flow f
0x104 + 16f   LIMIT         RW       0x010        bits 9:0 cell limit of flow f
0x108 + 16f   DROPS         RO       0            bits 15:0 drops of flow f by limit or bank
0x10C + 16f   COUNT         RO       0            bits 9:0 cells held by flow f
============  ============  =======  ===========  ==================================================

All counters wrap. A core reset clears every register above to its reset value, RATE and LIMIT included, because they are part of the flow state. An APB reset alone changes none of them.

An access ends with ``apb_pslverr`` at 1, and has no effect, when its address is not in the table, names a flow not below NFLOWS, writes a read-only register, or finds the core in reset. ``apb_prdata`` is 0 with an error.

A rate of 16 gives a flow the whole link and the reset value 0x0200 gives it 1/32. A RATE of 0 gives every cell of the flow the stamp max(last, now). A LIMIT of 0 drops every cell of the flow.

Order of requests on one resource
---------------------------------

================================================  ============================================================================
requests that meet                                outcome
================================================  ============================================================================
several cells of one flow in one c3               accepted in port order, stamps max(last, now) + RATE, + 2 x RATE, and so on
drops by limit and by bank in one c3              decided in port order; a dropped cell does not count toward j or the count
an enqueue and a dequeue of one flow in one c3    both take effect; the limit check sees the count before the dequeue
a link write and a refill read of one entry       the read returns the written data (internal, not visible at the ports)
an APB write of RATE or LIMIT and an enqueue      cells committed after the transfer ends use the new value, cells
                                                  committed before its setup phase the old one, and cells in between either
a counter read and increments of the counter      the value at one cycle between the setup phase and the end of the transfer.
                                                  All increments of one c3 take effect in the same cycle.
two transfers                                     APB is one transfer at a time, so order is the bus order
================================================  ============================================================================

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins and active low. Each passes a two-flip-flop synchronizer in its own domain, so the block enters and leaves reset two to three cycles of its clock after the pin. The clock must run during reset. At power-up ``rst_n`` must stay low until at least six ``pclk`` cycles after ``presetn`` has gone low, so that the APB reset has cleared both ends of the crossing before the core leaves reset. In test mode (``test_mode`` at 1) the synchronizers are bypassed and each reset comes straight from its pin.

``rst_n`` must be held low for at least four ``clk`` cycles. The crossbar is not in the slice's clock domain, and the slice enters reset two to three ``clk`` edges after the pin, so after a shorter pulse a credit that the slice decided before its reset can be on ``xb_credit`` after the pin has risen again, and a crossbar that clears its credit counter while ``rst_n`` is low counts it on top of the three initial credits. ``presetn`` must be held low for at least two ``pclk`` cycles. A shorter pulse may be missed as a whole, and every pulse that the synchronizer takes resets both ends of the APB crossing, so no access is repeated.

While the core is in reset, the crossbar and egress ports take no transfer. ``xb_credit`` and ``eg_valid`` are 0, and words on ``xb_*`` are ignored. A core reset clears the buffer, the flow state, the registers and the link time, and discards every cell in staging, in the buffer and in the egress. An APB access whose request reaches the core while the core is in reset ends with ``apb_pslverr`` and has no effect. The request of an access leaves at the end of its first access cycle and takes two to three ``clk`` cycles through its synchronizer, so an access that overlaps a short core reset may instead be served before the reset (its effect then cleared by it) or after it, normally. Every access either takes effect exactly once or ends with ``apb_pslverr``, and none is lost without an error or repeated.

While the APB is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. An APB reset alone leaves traffic running with the programmed rates and limits. The APB reset, synchronized into ``clk``, resets both ends of every crossing between the two domains. A core reset leaves the APB end as it is, and the core end answers every request that is pending or that arrives during the core reset with an error, keeping the handshake's parity, so no handshake is left half done. An access in the first ``pclk`` cycle after either reset ends is served normally if the core is out of reset when its request reaches it.

Test mode
---------

In scan shift (``scan_en`` and ``test_mode`` at 1) both clocks run at 10 ns, every flip-flop is on one of 16 chains, and no SRAM is read or written. Chains 0 to 14 hold ``clk`` flip-flops and chain 15 ``pclk`` flip-flops. The flip-flops are scan cells whose only output is inverting, so a chain may invert the data that it shifts. The chain order is written by the layout flow.

``scan_out[i]`` is 0 whenever ``test_mode`` is 0, in functional mode and in reset alike. Whenever ``test_mode`` is 1 it carries the output of the last flip-flop of chain i. Chains 0 and 15 deliver the complement of the data shifted in, and the others the same value. This holds from release 1.1, where a gate under ``test_mode`` drives each scan output. In the layouts of release 1.0 ``scan_out`` followed the last flip-flop of its chain in functional mode as well, and was unknown after reset where that flip-flop has no reset.
