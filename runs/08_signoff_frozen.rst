Run 8: whole sign-off run on the frozen design
==============================================

The sign-off command ran whole on the layout of run 7 (``signoff run signoff/eqm.toml -j 8 --record``, layout scripts of commit c91e0df, pending list of a5aab6e, frozen RTL and outline of 84f585a). It ended after 78 minutes with SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The run wrote its main figures to ``runs/signoff.csv``, which later runs are compared with.

::

   SIGNOFF PASS eqm-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======  ================================================================================
check          result  figure or note
=============  ======  ================================================================================
lock           pass    2 of 2
placement      pass    4 of 4
size           pass    2 of 2, 69,865 synthesized cells
structure      pass    7 of 7, the 18 unread APB input bits listed with their reason
design         pass    14 of 14
grid           pass    7 of 7
crossings      pass    7 of 7, shift mode not searched
equiv          pass    6 of 6, compared with scan_en at 0
lvs            pass    7 of 7, the macros as black boxes
electrical     pass    13 of 13
parasitics     pass    3 of 3
slack          pass    36 of 36: setup +37.6 ps at SS and hold +2.5 ps at FF (func), shift the same hold
corners        pass    11 of 11
bench          pass    16 of 16, twelve runs
rtl            pass    6 of 6
macros         pass    11 of 11
coverage       pass    3 of 3, 850 of 850 lines and 265 of 265 branches
power          pass    4 of 4, 81.3 mW on test=workload at TT (macros from their stated power)
ir             pass    2 of 2, 9.89 mV (1.41%) on VDD and 9.29 mV (1.33%) on VSS
routing        pass    5 of 5
gatesim        pass    24 of 24, synthesized and final netlists
drc            pass    3 of 3, on 100 of 500 windows
mutants        pass    29 of 30 (96.7%) over all modules, 17 of 20 (85%) in control logic
exceptions     pass    3 of 3
clocks         pass    16 of 16: port registers within 21.7 ps of the mean at SS, TT clock slew 33.4 ps
constrained    pass    19 of 19
sdc            pass    21 of 21
goals          pass    3 of 3: 4.00 accepted and 1.00 sent per cell time, latency 15 cycles
antenna        n/a     the kit has no antenna rules
=============  ======  ================================================================================

The clocks check has a verdict for the first time. Its timing audit reads every port bit (752) before and after the exceptions, about 36 minutes each time at SS, so it had run past the 60-minute time-out in an earlier try. The configuration now sets ``patience = 3``.

A first whole run on the layout before the late hold round (stopped 32 minutes in, once this was seen) failed one hold end at FF, xb_data[2] to its input flip-flop by 0.8 ps, which the flow had read as +1.9 ps. Run 7 gives the cause and the repair. In this run the worst hold end at FF is a scan input (scan_in[7] to its first flip-flop, +2.5 ps) and the worst setup path the stamping unit's second stage (+37.6 ps at SS).

Notes the command printed, left as they are:

* The bank and descriptor macros have typical timing views only, so the paths that touch them are estimates, as are their power and drop.
* The DRC deck ran on 100 of the die's 500 windows. 88,334 markers lie in 14 rules that stock blocks break too and are not judged.
* Activity for power comes from a run without cell delays, so glitch power is left out.
* Equivalence is proved with scan_en at 0, and crossings are checked for structure only.

The four surviving mutants are the bank-1 word order in eqm_buffer (writes and reads use the same permuted counter) and three registers loaded every cycle with the value that they load in their phase (u_desc.refill_entry, u_alloc's free-slot registers, u_sched.winner_select). None of them changes the ports.
