Design review
=============

The plan was reviewed in one round, before any design work, by reviewers given only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. The plan was then fixed, and the specification is the fixed plan. Every later change to the architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flow at rate 1/32 with a limit of 2 sends faster than its rate on an idle link. Each cell gains (increment - 16) on ``now``, and after 1,057 cells its stamps are more than 2^19 ahead. They then compare as earlier than a fresh stamp and win out of order. A rule on limit x increment neither prevented this nor allowed legal settings (increment 65,535 with limit 8 was refused).
     - high
     - Every new finishing time is clamped to now + 516,095. The error response on limit x increment is dropped. Changed by R13: ``now`` catches up first, and the clamp is at now + 376,831 plus the catch-up allowance.
     - bench runs test=clamp and test=wrap
   * - R2
     - ``eg_ready`` is held low for 32,768 cell times with a backlog. ``now`` moves past the queued heads by 2^19, and new cells overtake the backlog.
     - high
     - ``now`` is link time and advances only in a cell time with a dequeue or an empty buffer, so no stamp lags it by more than 8,192.
     - bench run test=backpressure
   * - R3
     - Words 0 to 2 of a cell arrive and ``xb_valid`` falls on word 3 in phase c3. The cell had already been committed and is sent with the previous cell's word 3.
     - high
     - A cell is committed only after its word 3 is registered. Latency becomes 12 to 15 cycles.
     - bench run test=short_cells
   * - R4
     - A core reset alone after an odd number of APB transfers clears the acknowledge toggle, and the last write is done again. An APB reset alone makes a phantom transfer. After a core reset alone the crossbar keeps its old credits, and legal cells are dropped.
     - high
     - The APB reset clears both ends of every crossing, and the core end answers every request pending across a core reset with ``apb_pslverr``, keeping the handshake's parity. The crossbar clears its credits for the slice with ``rst_n``, an integration rule in the interface document.
     - bench runs test=core_reset and test=apb_reset
   * - R5
     - Cells A and B of one flow arrive in one cell time and the macro that A must link into is full. A is held while B links into entry A, so the entry of the old tail is never written and the list breaks or reorders.
     - high
     - When any link-write queue could overflow, no cell of that cell time is committed. Held cells are stamped and allocated again in the next cell time. Superseded by R14: the queues are deep enough that none can overflow, so no cell is ever held.
     - model checks list_protocol and flow_pipeline, directed test list_stall_four_tails, bench run test=queue_stall
   * - R6
     - A read of bank 2 meets three sources at the single 2-to-1 multiplexer of channel 1. A chain of four 2-to-1 multiplexers cannot select among eight banks.
     - medium
     - The read chain is an AND-OR chain with one-hot bank selects, one AND-OR term per channel and four OR levels. A register on the chain, if timing needs it, makes the latency 13 to 16.
     - placed and routed timing at SS, bank to egress paths (runs 2 and 5, no register added, latency 12 to 15 in test=workload)
   * - R7
     - Eight backlogged flows with tails in macro 0 receive four cells in each of two cell times. With c0 reserved for the refill in every macro, the queue overflows and only three cells are accepted, in the normal state of 32 backlogged flows.
     - medium
     - Only the refill macro reserves c0, and the other macros take link writes in all four phases. The allocator keeps new cells away from a macro with a non-empty queue. The stall stays as the last resort, and the specification states its worst-case rate. Superseded by R14.
     - bench runs test=workload (4.0 accepted per cell time) and test=queue_stall (worst-pattern rate), directed tests list_refill_slot and list_stall_four_tails_empty_queue
   * - R8
     - The refill read the new second cell's entry, but the pointer and stamp needed are in the new head's own entry.
     - low
     - The refill reads the new head's entry, addressed by the old second pointer registered in c3.
     - model checks list_protocol and flow_pipeline, directed test list_refill_from_queue, bench run test=consecutive_wins
   * - R9
     - A macro clock offset of 40 ps built from buffers at SS is about 22 ps at FF. Hold at a bank input is then -3.5 ps with 5% OCV, 8 ps uncertainty and the 10% macro derate.
     - medium
     - The offset is specified at FF, at least 35 ps, which is about 65 ps at SS.
     - hold at FF after the clock tree and the ECO (run 5: every macro leads its feeding registers by 48.9 ps or more at FF, hold slack +2.2 ps)
   * - R10
     - A synchronous reset on every datapath flip-flop adds 5,900 to 8,000 gates that the unit table leaves out. With 12,600 flip-flops, 7,500 um² of standard cells leaves 0.074 um² for each other cell, smaller than any gate.
     - medium
     - Only control state is reset. The standard-cell area is derived from the flip-flop count, about 9,000 um².
     - first synthesis, cell, flip-flop and area counts against the unit table (run 2: 15,984 flip-flops, 8,478 um² before scan, NFLOWS 24)
   * - R11
     - With 10 um channels the bank row ends at x = 193.8 um, and the eastmost bank covers 11.8 x 43 um of the keep-out. The stated core of 225 x 173 um gives 54.4% utilization, not 53%.
     - medium
     - The outline is derived from 9,000 um² of cells (about 236 x 182 um, keep-out 45.5 um). The east end of the row is placed 2 um west of the keep-out.
     - floorplan check in CI (utilization, keep-out, bank positions), run 2: 53.1% at the floorplan
   * - R12
     - A min-find stage of two levels of 20-bit compare and select takes about 1,230 ps at SS in LVT and closes only with SLVT.
     - medium
     - The min-find is a tree of four-input nodes with six parallel compares, one level per cycle (32 to 8 to 2 to 1).
     - placed and routed timing at SS with the scheduler stages met, and the SLVT share check (run 5: 1.0%)

One further report was not a fault. It held that the kit has no view of fakeram7_128x64. The kit has its LEF and Liberty views but only an empty simulation stub, so the project supplies the simulation model.

Second round
------------

A second review of the plan worked five more cases through it. Each of them held for the plan. Three needed a change of the design, and two were already handled by the specification, which the testbench now shows.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Two flows above their rates on a link with spare capacity (increments 1,024 and 16,384, each refilled as soon as a cell leaves) run ahead of ``now`` by about 16,000 every 17 cell times. After about 550 cell times both reach the clamp, every new cell gets the same clamped stamp, and the link serves them 1:1 where the virtual clock gives 16:1.
     - high
     - ``now`` catches up by what a new stamp would exceed the window, at most 4,096 cell times in a cell time and never more than 16 past the previous cell time's earliest head stamp, and only the rest is clamped (now + 376,831 plus the allowance). Idle flows are raised to ``now`` at the end of every cell time, in place of the sweep.
     - bench run test=clamp (two-flow ratio), test=wrap
   * - R14
     - Eight backlogged flows have their tails in macro 0. Four link writes in one cell time leave one entry after the refill macro's three slots, and four more in the next cell time would overflow four entries, so the stall holds every stream for a cell time. Four cells a cell time are not met.
     - high
     - Queues of NFLOWS/2 + 3 entries, which no pattern can overflow (the specification derives the bound). The stall, the STALLS register and the allocator's queue rule are removed.
     - queue-depth assertion in every bench run, bench run test=queue_stall (4.0 accepted per cell time), model check flow_pipeline with the new depth and its overflow at one entry less
   * - R15
     - The crossbar synchronizes ``rst_n`` on its own and its credit counter leaves reset a few cycles after the slice. The slice's initial credit pulses arrive while the counter is still held at zero, and the stream never sends again.
     - high
     - The initial credits are sent 64 to 72 cycles after ``rst_n`` rises. The integration notes require the crossbar's counters to leave reset within 64 cycles.
     - bench run test=late_credit
   * - R16
     - A short cell has used a credit. If its credit is not returned, two short cells hours apart starve the stream. If every dropped cell returned one, a cell sent without credit would create an extra credit.
     - high
     - Already in the specification: every cell that used a credit returns exactly one, whether accepted, dropped at commit or short, and a cell sent without credit returns none.
     - credit count checked at the end of every bench run, test=short_cells with full rate afterwards
   * - R17
     - A core reset of 6 ns falls between two ``pclk`` edges while an APB write is pending. If the core reset cleared the core end of the handshake and not the APB end, the write would be lost without an error, or the last access repeated.
     - high
     - Already in the specification: the core reset clears neither end of the crossing, and the core end answers every request pending across it with ``apb_pslverr``. Only the APB reset, taken from its own synchronizer, clears both ends.
     - bench runs test=core_reset (short pulse, both parities) and test=apb_reset (short ``presetn`` pulse)
