Runs 12 and 13: whole sign-off runs of the ECO database
=======================================================

Both ran ``signoff run signoff/eqm.toml -D variant=eco -j 8 --record`` on the ECO database of run 11, with the updated kit's LEF, Liberty at SS, TT and FF and extraction rules, the frozen table against the frozen routed database, and the frozen routed netlist as the reference of the equivalence check.

Run 12
------

LVS failed, and the run was stopped 18 minutes in, once the cause was clear::

   FAIL  lvs          5 of 7 items passed, 836 s
           fail gds/wires: 2359057 wires, vias or pins of the database are missing from the GDS
           fail opens: 97699 of 97881 nets open

The ECO's GDS had been streamed with the updated technology LEF given by a relative path, which the stream script looks up beside the DEF. It found no LEF there, so it could not name the vias' layers and dropped every via and wire, with warnings only (``Cannot determine routing layers for via``). The GDS was 116 MB against 145 MB for the frozen one. The make rule now gives the LEF by its absolute path. The new GDS holds 1,438,918 instances and passed LVS alone in 3 minutes before run 13 started. The checks that had ended by then (timing, equivalence, frozen, placement, power) passed.

Run 13
------

43 minutes::

   SIGNOFF PASS eqm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============  ======  ================================================================================
check          result  figure or note
=============  ======  ================================================================================
frozen         pass    3 of 3: pins, pin order and outline as in the frozen routed database
equiv          pass    6 of 6: the ECO netlist equal to the frozen routed netlist, scan included
rtl            pass    6 of 6: the ECO netlist equal to the RTL, with scan_en at 0
corners        pass    17 of 17, each corner on the updated kit's Liberty (banned cells marked dont_use)
slack          pass    36 of 36: setup +24.4 ps at SS, +218.7 at TT, +265.7 at FF; hold +4.6 ps at FF,
                       +6.5 at TT, +10.3 at SS (func and shift alike)
electrical     pass    13 of 13
clocks         pass    16 of 16: port registers within 23.2 ps of the mean, TT clock slew 35.8 ps
ir             pass    2 of 2: 9.91 mV (1.42%) on VDD
power          pass    4 of 4: 82.2 mW at TT, of which 58.6 mW the macros at their stated power
routing        pass    5 of 5, 832,259 um of signal wire
drc            pass    3 of 3, on 100 of 500 windows
lvs            pass    7 of 7, the macros as black boxes
gatesim        pass    24 of 24, frozen and ECO netlists
bench          pass    16 of 16
coverage       pass    3 of 3, 100% of lines and branches
mutants        pass    96.7% over all modules, 90% in control logic (the survivors of run 9)
goals          pass    5 of 5, die area 48,043 um²
=============  ======  ================================================================================

The ECO database keeps 95,424 placed cells and 13,514 um² of cell area, against 83,042 cells and 12,438 um² in the frozen database. The mean ``clk`` arrival at the registers rose from 316.6 to 331.8 ps at SS, from 239.4 to 250.8 ps at TT and from 196.6 to 205.7 ps at FF, all from the new wire capacitance of the unchanged tree. The run wrote the ECO database's main figures to ``runs/signoff.csv`` beside the frozen database's.

=========================================  ======================  ======================
figure (sign-off)                          frozen, run 9           ECO, run 13
=========================================  ======================  ======================
banned instances (own check)               12,452 on the new kit   0
setup WNS at SS                            +37.6 ps                +24.4 ps
hold WNS at FF                             +2.5 ps                 +4.6 ps
TNS, setup and hold                        0                       0
port registers from the mean arrival       21.7 ps                 23.2 ps
clock-pin slew at TT                       33.4 ps                 35.8 ps
IR drop, VDD                               1.41%                   1.42%
power at TT                                81.3 mW                 82.2 mW
placed cells                               83,042                  95,424
router violations, DRC markers             0, 0                    0, 0
=========================================  ======================  ======================

The frozen column is on the installed kit; run 10 gives the frozen database on the updated kit from the project's own measures. The notes are those of run 9: typical-only macro views, 100 of 500 DRC windows, activity without glitches.
