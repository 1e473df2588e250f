Run 6: first whole sign-off run
===============================

The sign-off command ran whole on the layout of run 5 (``signoff run signoff/eqm.toml -j 8``, commit 0005e7d for the configuration). The checks below had ended when this record was written, 52 minutes into the run. The mutants check passed 56 minutes in. The timing audit at SS in both modes, which the clocks check needs, was still running after more than 40 minutes each. That check and the ones that follow it (clocks, sdc, constrained, exceptions, goals, record) have no verdict from this run.

=============  ======  ============================================================
check          result  figure or note
=============  ======  ============================================================
lock           pass    2 of 2
placement      pass    4 of 4
size           pass    2 of 2
structure      fail    18 unread inputs not listed (see below)
design         pass    14 of 14
grid           pass    7 of 7
crossings      pass    7 of 7, shift mode not searched
equiv          pass    6 of 6, compared with scan_en at 0
lvs            pass    7 of 7, the macros as black boxes
bench          pass    15 of 15
electrical     pass    13 of 13
parasitics     pass    3 of 3
slack          pass    36 of 36, every mode at SS, TT and FF
corners        pass    11 of 11
macros         pass    11 of 11
rtl            pass    6 of 6
coverage       pass    3 of 3
power          pass    4 of 4, 51.0 mW of cells at TT on the workload, macros aside
routing        pass    5 of 5
ir             pass    2 of 2, worst static drop 9.6 mV, 1.37% on VDD and on VSS
gatesim        pass    22 of 22, synthesized and final netlists
drc            pass    3 of 3
mutants        pass    2 of 2
antenna        n/a     the kit has no antenna rules
=============  ======  ============================================================

The structure check failed on the two low address bits and the upper 16 write-data bits of the APB, which no register reads. They are listed under ``[[allow]]`` with that reason since this run.

::

   FAIL  structure    5 of 6 items passed, 89 s
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[16], ...
   PASS  slack        36 of 36 items passed, 711 s
   PASS  ir           2 of 2 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 2997 s

The static drop was taken with the bumps on the 27 um checkerboard that the floorplan stage writes, and each bank at 2.5 mW and each descriptor macro at 1.2 mW, so the figure rests on the macros' abstract power and is an estimate. The slack figures of the macro paths rest on the typical-only SRAM views with the 10% derate and are estimates too.

Next: the clocks check's port audit takes longer than the rest of the run together, and needs a run with more time. The open checks are listed in ``signoff/pending``.
