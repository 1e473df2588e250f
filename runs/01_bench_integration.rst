Run 1: first testbench run on the whole RTL
===========================================

Every one of the eleven runs failed within its first commits. The bench infers the cell time of each commit from the credit pulse, which the interface places one cycle after the commit (phase c0). The RTL pulsed in c1.

::

   ERROR cycle 7037: eg_valid in cycle 7031, but no flow held a cell in the cell time of c3 7024
   ERROR cycle 7040: word 0 of cell 0 (flow 0) was due in cycle 7032
   note cycle 7159: lone cell with word 0 in c0: latency 14 cycles

The ingress counted a decided cell into its pending returns and issued the pulse from that counter, one cycle later. The fix issues the pulse from the decision itself when no earlier return is pending. This also gives the crossbar back the cycle of its credit loop that the specification budgets.

With the pulse fixed, ``test=apb`` and ``test=apb_reset`` still failed on CELLS, which read one to two below the cells held while cells arrived. Accept events reach the counters two cycles after their commit, but the dequeue was counted in its own cycle. The dequeue is now delayed by the same two cycles for this count.

::

   ERROR cycle 13973: register 00c read 51 between cycles 13897 and 13957, model has 53 53 53 53 53 52 ...

=================  ======  =====
figure             before  after
=================  ======  =====
runs passing       0       11
accepted per cell  n/a     4.00
sent per cell      n/a     1.00
empty latency      n/a     15
=================  ======  =====

The same eleven runs then passed in the four-state simulator. Not checked by this run: coverage, mutants and gate-level simulation.
