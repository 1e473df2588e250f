Run 3: mutants left by the bench
================================

The sign-off mutants check on commit 1a97b65 caught 23 of the 30 mutants drawn over all modules, three short of the bar of 26, and passed the control draw with 17 of 20. Ten mutants survived. Each one was applied to a scratch copy of the RTL and run against the bench, to find which port behavior it breaks and which stimulus shows it. The RTL is unchanged.

Six of the survivors break port behavior that the bench did not reach.

=====================  =================================================  ==================================================  ===================
mutant                 effect                                             seen at the ports as                                caught by
=====================  =================================================  ==================================================  ===================
eqm_alloc.sv:205       a read of bank 5 also frees slot 63                a new cell overwrites a held one, whose words       test=drops
(stuck at 1)                                                              leave wrong
eqm_alloc.sv:205       slot 32 of bank 4 is never freed                   the second fill holds 511 cells, and DROP_BANK      test=drops
(stuck at 0)                                                              and CELLS differ
eqm_alloc.sv:203       slot 42 of bank 5 is taken without a cell when     the same, already in the first fill                 test=drops
                       the bank rests at that level for a cell time
eqm_stamp.sv:204       the clamp is taken up to 31 below now + 516,095    order against a clamped flow of lower index         test=clamp
                       for the second cell of a flow on stream 1
eqm_stamp.sv:121       the clamp is missed up to 2,047 above it           order against a clamped flow of higher index        test=clamp
eqm_reset.sv:46        in test mode the APB end of the crossing stays     no APB access ends in test mode                     test=apb_reset
                       in reset while ``presetn`` is high
=====================  =================================================  ==================================================  ===================

::

   ERROR cycle 42003: register 020 read 358 between cycles 41927 and 41987, model has 357 357 357 ...
   ERROR cycle 42073: register 00c read 1ff between cycles 41997 and 42057, model has 200 200 200 ...
   ERROR cycle 4259: egress word 0 in cycle 4247: cell 733 of flow 6 due, got soc 1 and word 0 of cell 734 of flow 5
   ERROR cycle 30307: apb transfer at 004 got no apb_pready in 200 pclk cycles

Bench changes
-------------

In test=drops the fill with the egress held now sends one cell in every other cell time, so that every bank rests for a cell time at each level on its way to full. The buffer is then taken through two rounds in which three streams fill it while the egress runs, keep it full, thin it out and empty it, and it is filled a second time, which must again reach 512 cells. Near full the bank that a cell takes cannot be predicted, and the interface document (Buffer banks) allows a bank drop there. The model therefore leaves the outcome of such a cell open, for flows with a RATE of 0 only, and settles it by the cell that the egress sends four cycles after the dequeue. A cell of such a flow is stamped max(last, now) whether or not the cell before it was dropped, so no later stamp depends on the open outcome. Register reads are not checked while an outcome is open.

In test=clamp two flows with a RATE of 0xFFFF always meet the clamp, so their cells of one c3 take exactly now + 516,095. A third flow, between them by index, is given cells in the same c3 whose own finishing time lands 1 to 31 below that value or 1 to 2,047 above it. The cell time of each pattern is found on a copy of the model. Equal stamps go to the lower index, so the egress order shows on which side of the clamp each cell fell. There are 32 patterns at two rates, with the middle flow on each stream and as the first to third cell of its flow in the c3.

In test=apb_reset the APB reset cases are repeated in test mode, where each reset comes straight from its pin. ``test_mode`` changes only while both resets are held. The bench expects the initial credits two cycles earlier in test mode, because the synchronizer is bypassed.

Mutants with no port effect
---------------------------

Four survivors change no port behavior. Each was run against every bench run in a scratch copy that also kept the original logic beside the mutated one, to count where the two differ.

=====================  =========================================================================================  ========================================
mutant                 reason                                                                                     scratch count over the eleven runs
=====================  =========================================================================================  ========================================
eqm_buffer.sv:59       The words of each cell go to bank addresses 0, 3, 2, 1 instead of 0, 1, 2, 3. A bank       77,839 accesses at a permuted address,
                       is written or read by one cell in a cell time, and reads use the same order as writes,     every run passes
                       so the same word returns.
eqm_desc.sv:54         The refill address is loaded in every cycle, not only in c3. The winner stays registered   487 cycles differ, none in c0 or c1 of
                       until the end of c2, and a flow that needs a refill has its second pointer written only    a cell time with a refill
                       by the merge, so the register differs only in cell times without a refill, whose read
                       data is never merged.
eqm_alloc.sv:25        The lowest free slot of each bank is sampled in every cycle, not only at the end of c0.    no cycle differs
                       The free bitmaps change only at the end of c3, so every sample equals the one at the end
                       of c0.
eqm_flows.sv:242       The sweep also sets last(f) of flow 11 to now while the flow holds cells. It does so only  162 such sweeps, every run passes
                       where last(f) is behind now, and stamping uses only max(last(f), now) with a now that
                       never moves back, so no finishing time changes. The interface document (Stamps) gives
                       the same reason for idle flows.
=====================  =========================================================================================  ========================================

The allocator and sweep mutants concern one bank, slot or flow each. The mutant of slot 63 was also tried on bank 0, that of slot 42 on banks 0 and 7, and that of offset bit 7 on every stream, and the bench caught each of them.

Results
-------

======================================  ===========  ===========
figure                                  before       after
======================================  ===========  ===========
mutants caught over all modules         23 of 30     29 of 30
mutants caught in control logic         17 of 20     17 of 20
test=drops (Verilator)                  0.7 s        1.1 s
test=clamp (Verilator)                  0.2 s        0.3 s
test=apb_reset (Verilator)              0.7 s        1.1 s
all eleven runs (Verilator)             13.7 s       14.2 s
======================================  ===========  ===========

The two control mutants that the check proved equivalent are unchanged. All eleven runs pass in Verilator and in the four-state simulator. The sign-off check of the bench and mutants failed only on the pending row for mutants, which no longer had a failure under it, and the row was removed. The check was not repeated after that. Coverage and gate-level simulation were not run.
