Run 30: three RTL faults, their mends and the testbench cases
=============================================================

Three faults in the RTL of release 1.3, each a departure from the interface document, were reproduced in simulation. Each was mended in the RTL (commit ``9ceef0d``) and given a testbench case that fails on the RTL before the mend and passes after it (commits ``ecaf54b`` to ``f9c98dd``). Every figure here is the project's bench in Verilator at ``clk`` 1.0 ns and ``pclk`` 10 ns (``make bench``), on the RTL of ``71b2c76`` before the mend and of ``f9c98dd`` after it. The sign-off command takes at most twelve runs, so each case runs as a second part of an existing run, after a core reset where it needs reset values.

Egress room
-----------

The scheduler dequeued only while the egress FIFO and the read chain held at most four words, so the words in the output slice were not counted. While the slice holds one word its second entry is free and the FIFO drains into it, so a cell fits whenever at most six words are owed in all, since the slice and the FIFO hold ten. With ``eg_ready`` low one cycle in every seven or more, cell times in which the cell fitted had no winner, and the link carried less than the PCS took.

The egress now keeps one count of the words owed to the link (read chain, FIFO and slice), raised by four at each dequeue and lowered by each word that moves, and grants room while at most six are owed at the start of c3. ``eg_ready`` now also reaches this count, beside the slice.

The backpressure run releases a held backlog over all flows with ``eg_ready`` low one cycle in every 2, 3, 4, 5, 7, 8, 9 and 13, about 2,000 cycles each, and follows from the egress alone the latest schedule that the rule allows. Before the mend::

   ERROR cycle 166560: eg_ready low one cycle in 7: 95 of 499 cell times with cells waiting and at most six words owed had no winner, the first at c3 164383 with 6 words owed, word 0 of the next cell in cycle 164391, due by 164390

==========================  ==========  ==========
ready cycles with a word    before      after
==========================  ==========  ==========
one low cycle in 2 to 5     1.000       1.000
one low cycle in 7          0.945       1.000
one low cycle in 8          0.953       1.000
one low cycle in 9          0.959       1.000
one low cycle in 13         0.918       0.972
==========================  ==========  ==========

``FIGURE egress_room_ready_share`` gives the lowest share. In the patterns of one low cycle in 2 to 5 the egress shows the same words in the same cycles under either rule, so the skipped cell times there cannot be seen at the ports, and the case fails only where they can (four of eight patterns).

Jump of a cell dropped by bank
------------------------------

The jump of ``now`` was taken over the candidates that passed the index and limit checks, with each candidate's finishing time counting the lower candidates of its flow that passed them, including those then dropped by bank. A cell behind a bank drop of its own flow was therefore stamped as if that drop had been accepted, and could move ``now`` by up to the whole allowance. A cell that finds no bank leaves none for the streams above it, so such a cell is always dropped by bank as well, and its true stamp equals that of the lowest bank drop of its flow. The commit stage now leaves out of the jump every candidate that has a lower candidate of its own flow that passed and was not accepted. Accepted cells are unchanged.

After the drops run, the case fills the buffer to 512 cells with the egress held, sets the allowance to 4,051 cell times by the earliest head, and brings the last finishing time of flow 5 (RATE 0x9C40) to 376,031 ahead of ``now``. One cell of flow 5 on each stream in one c3 is dropped by bank. By the rule each has j = 0 and ``now`` jumps by 2,450 cell times. Before the mend::

   ERROR cycle 58607: NOW went from 123b0 to 220e0 after four cells of flow 5 were dropped by bank in one c3, a jump of 4051 cell times; expected 1bcd0, a jump of 2450

After it, ``now`` moves by 2,450 cell times and DROP_BANK rises by 4.

Short APB reset
---------------

The APB reset cleared the request toggle of the crossing one ``pclk`` cycle after the core end of the crossing entered its reset, and the core end left its reset one ``pclk`` cycle after the APB reset ended. After an APB reset of one ``pclk`` cycle the core end therefore started again a whole ``pclk`` period before the toggle fell. It saw the old toggle against its cleared acknowledge and executed the held request, and executed it again when the toggle fell. With two cycles the toggle and the core end's reset changed on the same ``pclk`` edge and raced through their synchronizers.

The request toggle is now cleared by the crossing reset itself, and the core end is held in reset by a ``pclk`` register that stays set for one cycle after the crossing reset ends, so the cleared toggle has passed its synchronizer before the core end starts again. The register replaces the one that delayed the toggle's clear, so the ``pclk`` flip-flops stay at 99.

After the APB reset run, the case writes RATE of flow 0 as 0x1234 after an even count of transfers, resets the core for 50 ns, and pulls ``presetn`` low for 15 ns across one ``pclk`` edge or two, from twelve places ahead of the edge, with ``pclk`` moved 0.45 ns against ``clk`` in each repetition. Before the mend all six one-edge repetitions failed::

   ERROR cycle 47768: RATE of flow 0 read 00001234 with pslverr 0 after a core reset and a presetn pulse of 15 ns across 1 pclk edges, 9.0 ns ahead of the first (pclk 0.25 ns after clk); expected 00000200 without error

After it, all twelve read 0x00000200 without error. In these simulations the 15 ns pulse was always taken by the synchronizer, so the case of a missed pulse was not reached, and it would read 0x0200 as well.

Runs before and after
---------------------

=================  ===========================  =======================
run                RTL before the mend          RTL after the mend
=================  ===========================  =======================
test=drops         BENCH FAIL, 2 errors         BENCH PASS
test=backpressure  BENCH FAIL, 4 errors         BENCH PASS
test=apb_reset     BENCH FAIL, 12 errors        BENCH PASS
other nine runs    BENCH PASS                   BENCH PASS
=================  ===========================  =======================

The three cases also passed at ``clk`` 0.909 ns, the speed grade's period.

The sign-off command's lock, design, bench, coverage and mutants checks on the mended RTL and bench (``--only lock,design,bench,coverage,mutants``) passed: 100% of lines and branches, and 29 of 30 mutants caught over all modules (96.7%) and 17 of 20 in control logic (85%), with survivors 2 (``rtl/eqm_buffer.sv:59``, bank 1's word order), 93 (``rtl/eqm_desc.sv:68``), 98 (``rtl/eqm_alloc.sv:23``) and 102 (``rtl/eqm_sched.sv:219``), the last three registers or steps that act every cycle as they act in their phase.

The placement stage's check for unconstrained endpoints matched only the timer's wording for two or more (commit ``fb15b32``). It now also matches "There is 1 unconstrained endpoint", as a test of the pattern on both wordings and on a report without the line showed.
