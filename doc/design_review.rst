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

Speed grade
-----------

The speed grade (Speed grade in the specification) and its locked limits were reviewed in one round before any work on it, by a reviewer who had no part in them. The review worked its cases against the records of the released design and the updated kit's technology LEF, and reported only faults that it could show. The speed grade's design or its limits were then fixed, as the specification now gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A hold margin of 5 ps at FF was first asked for, to cover flat chip timing, which reads hold inside a block 4 to 6 ps worse than the block alone. An end at +5.0 ps is then at -1.0 ps in the chip. Nothing held the block to the margin either. Release 1.0's flow repaired hold to 5.0 ps, and sign-off read +2.5 ps at ``scan_in[7]`` (runs 7 and 8), because it counts the port budgets from its own mean clock arrival.
     - high
     - A locked goal holds the sign-off hold slack (``hold_slack_ns``) at 6 ps or more at every corner. The constraints keep the specification's 8 ps of hold uncertainty, so the constraints handed to the chip stay true. The flow repairs hold to 10 ps after the clock tree and to 12 ps on the extracted wires after routing.
     - sign-off goals check on ``eqm_1100`` (``hold_slack_ns`` at least 0.006), hold by mode and corner in the record of the speed grade's sign-off run (runs 21 and 24: +9.2 ps at FF, +17.8 ps at TT, +26.7 ps at SS)
   * - S2
     - The outline was sized for 53% with release 1.0. The updated kit's allowed cells take about 1,000 um² more than the banned gates that they replace (12,438 to 13,514 um², run 13), so the speed grade starts near 55%, and a floorplan check held to 53% ±0.5% fails on every landing.
     - medium
     - The speed grade's utilization is reported at the floorplan and after routing, and the outline is its bound. The floorplan check of release 1.1 keeps its 53%.
     - floorplan check of ``eqm_1100`` (utilization reported, outline, macros and keep-out checked), utilization in the records of runs 19 and 20 (run 19: 54.12% at the floorplan, 56.43% placed)
   * - S3
     - The locked outline goal bounded only the die area, so a rotated die of 192.240 x 249.912 um, or one of 240.0 x 200.18 um, passed. Pins, pin order and macro places were not held at all.
     - medium
     - Locked goals on the die width and height as well. The frozen table of the sign-off configuration holds pins, pin order and outline to release 1.1's updated-kit database, and the floorplan comparison holds the macro places and the keep-out to it.
     - sign-off goals on die area, width and height, the frozen table of signoff/eqm_1100.toml (pins, pin order and outline against release 1.1's updated-kit database), the floorplan comparison (compare_floorplan.py) with its failing case in ``make check-eco-bad`` (run 19: passed; frozen table passed in runs 21 and 24)
   * - S4
     - Two crossbar levers could not work as written. M7 is vertical, so over the banks only M6 carries the west-to-east buses, with about 1,140 free tracks for 640 bits, too few to space all of them wide. Staging at the west end does not shorten the worst path, which ends in the channel of banks 6 and 7, about 120 um further east.
     - medium
     - Repeaters in the four channels, wider spacing only on the bits that the reports name, and staging placed along the field so that the cycle from the input flip-flops to the staging slot carries part of the wire.
     - placed and routed timing of the crossbar class at SS, and M6 use at global route (runs 19 and 20: -70.8 ps placed, met after the repair that follows the clock tree, 29.2% of M6 at the global routing of run 20 with no overflow)
   * - S5
     - Moving the scan-out gate into the scan stage that all levels share would put 16 gates into the release 1.0 databases that ``make signoff`` rebuilds. The gate ECO of release 1.1 would then add a second gate, the databases would differ from runs 15 to 17, and the check that the release 1.0 netlist fails the gate check would pass.
     - medium
     - The gate is a setting of the scan stage, off unless a level turns it on, and only the speed grade does. Release 1.1 is still built from the ungated chains and its ECO.
     - the setting ``scan_out_gate`` in flow/settings.tcl (0) and flow/eqm_1100.tcl (1), and the release run that rebuilds the release 1.1 databases, byte for byte as in run 18, with ``make check-gate-bad`` still failing as it must (runs 22 and 25)

Compact outline
---------------

The compact derivative (Compact outline in the specification) and its locked limits were reviewed in one round before any work on it, by a reviewer who had no part in them. The review worked its cases against the requirements, the plan, the limits and the released design's records, and reported only faults that it could show. The plan or the limits were then fixed, as the specification now gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan set 65% starting utilization and a new outline after RTL freeze, while requirement 4 sets 53% and fixes the outline at RTL freeze, and the plan also said that every target of the requirements stays. At 53% the speed grade's 11,553 um² of standard cells needs a die of about 49,050 um², far above the 40,400 um² ceiling of the first limits.
     - high
     - The derivative is a new level in a slot that the chip's floorplan gives it. Requirement 4's 53% and frozen outline still bind release 1.1 and the speed grade, which keep them. The derivative's starting utilization follows from its slot and is reported. The RTL stays frozen.
     - floorplan check of ``eqm_compact``, which reports the utilization at the floorplan and placed instead of judging it (run 26: 65.19% and 67.79%); the release run of release 1.3, which rebuilt release 1.1's two databases and the speed grade byte for byte as release 1.2's commit builds them (run 28)
   * - C2
     - The first limits bounded die area (at most 40,400 um²) and aspect only, and the floorplan stage derived the die from the synthesized area. 11,553 um² gives 228.150 x 175.500 um and 11,064.8 um² gives 226.044 x 173.880 um. Both passed, yet every pin, the keep-out edge and every bump moved with the synthesis. A larger outline, the plan's last lever, would fail the ceiling and could never pass the release bars.
     - medium
     - The slot is fixed before any work at 227.448 x 174.960 um, on the row and site grid, with a keep-out of 43.740 um. Die area, width and height are locked goals. A larger slot would be a new decision of the chip with new limits, and a miss after three attempts stays listed.
     - sign-off goals on die area, width and height (run 27: 39,794.3 um², 227.448 x 174.960 um); the floorplan check of the set die, core, keep-out and macro places, with its failing case (``make eqm_compact-check-floorplan-bad`` and ``compact-floorplan-bad``: a bank moved into the keep-out, a cell in the keep-out, a crossbar pin on the east edge) (run 26)
   * - C3
     - The plan named the crossbar inputs as the worst hold class. In the speed grade's sign-off the worst hold was +9.2 ps at FF on a shift path into the ingress staging registers, and in release 1.1 +2.6 ps at ``scan_in[7]``. A denser placement shortens chain wires most, and the 6 ps goal binds shift mode too.
     - low
     - Hold at FF is read in both modes, scan inputs and chain paths included, and the speed grade's repair margins of 10 and 12 ps are used from the first run.
     - hold classes at FF in both modes on the flow's extraction (run 26: chain paths +12.0 ps, scan inputs +12.4 ps, crossbar inputs +12.4 ps) and hold by mode, corner and port class in the sign-off record (run 27: +9.1 ps at FF in both modes on an ingress staging path, ``scan_in`` +12.0 ps, ``xb_data`` +9.8 ps, APB inputs +9.7 ps)
