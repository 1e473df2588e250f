Run 25: release run of release 1.2
==================================

A clean clone of commit ``8509b09`` was built by one command, with an empty build folder and a bare environment (``PATH``, ``HOME`` and ``TMPDIR`` only, ``HOME`` an empty folder)::

   make -j3 signoff SIGNOFF_FLAGS=--release

It took 182.4 minutes (10,946 s) and ended with exit code 0. The build steps before the sign-off runs took 43 minutes with three jobs, while the landing check of the same commit ran beside them from its own clean clone and passed in 16 minutes 16 seconds. The three sign-off runs followed one at a time, of 46 minutes (installed kit), 43 minutes (updated kit) and 50 minutes (speed grade).

Commit ``8509b09`` holds the fixed clamp-edge search of the testbench (run 23), the pending list without the speed grade's five rows, the clock check on the level's own RC values and the one reader of the banned masters (run 24). It differs from ``593c299``, the commit of run 22, in nothing else that the build reads.

Verdicts
--------

=============================================  ==================================================================
step                                           result
=============================================  ==================================================================
release 1.0 databases, the ECO and the gate    netlists, DEFs and SPEF of ``build/eqm``, ``build/eco``,
ECO on each                                    ``build/gate_frozen`` and ``build/gate_eco`` byte for byte as in
                                               run 18; their GDS files equal once the dates of the library and
                                               its structures are left out
own checks of release 1.1 with failing cases   pass; check-eco-bad, check-scan-gate-bad, check-gate-bad and
                                               check-views-bad failed as they must; the clock check gave the
                                               same 54 verdicts and figures as in run 18 on each of the seven
                                               measurements (the frozen database, and before
                                               and after the kit ECO and each gate ECO)
speed grade to GDS                             synthesized netlist, routed netlist, DEF and SPEF byte for byte as
                                               in run 20, GDS equal but for its dates, 0 router violations
speed grade's own checks                       pass, with the clock check's 54 verdicts and figures as in run 20;
                                               every failing case failed as it must (floorplan, SLVT, clocks,
                                               keep-out, chains, inverted scan gate, grade check)
speed grade's hand-off views and check         pass; check-views-bad failed as it must
sign-off, installed kit, ``--release``         SIGNOFF PASS, 30 passed; every one of 117 figures as in run 18
                                               but the RTL simulation time; the same 52 mutants with the same
                                               verdicts
sign-off, updated kit, ``--release``           SIGNOFF PASS, 30 passed; every one of 117 figures as in run 18
                                               but the RTL simulation time; the same 52 mutants with the same
                                               verdicts
sign-off, speed grade, ``--release``           SIGNOFF PASS, 30 passed, the record among
                                               them (23 of 23 figures as in runs/signoff.csv);
                                               every one of 117 figures as in run 24 but the
                                               RTL simulation time; the same 52 mutants with
                                               the same verdicts
=============================================  ==================================================================

::

   SIGNOFF PASS eqm-frozen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   EXIT 0 after 10946 s

The GDS files were compared record by record with the dates of each ``BGNLIB`` and ``BGNSTR`` record set to zero; the comparison reads the two release 1.1 GDS files of the updated kit, before and after the gate ECO, as different, as it must. All other files named above were compared byte for byte.

Figures against the README
--------------------------

Each figure of the README's tables for release 1.1 and the speed grade, as this run gave it. The release 1.1 columns equal runs 16, 17 and 18, and the speed grade's equals runs 21 and 24.

==========================================  ====================  ====================  ======================
figure (sign-off)                           installed kit         updated kit           speed grade, 0.909 ns
==========================================  ====================  ====================  ======================
setup at SS, func                           +37.6 ps              +25.4 ps              +29.7 ps
hold at FF / TT / SS                        +2.6 / +7.4 / +11.5   +4.6 / +6.5 / +10.3   +9.2 / +17.8 / +26.7
setup at SS, shift                          +5,113.7 ps           +5,096.9 ps           +5,123.1 ps
static IR drop on VDD                       1.41%                 1.42%                 1.54%
power at TT, of which macros                81.3, 58.6 mW         82.2, 58.6 mW         90.0, 64.3 mW
leakage at TT                               1.65 mW               1.65 mW               1.67 mW
clock-pin slew at TT                        33.4 ps               35.8 ps               34.0 ps
port skew                                   21.7 ps               23.2 ps               15.7 ps
placed cells                                83,058                95,440                95,711
standard-cell area                          12,439.6 um²          13,515.6 um²          13,117.5 um²
wire length                                 812,563 um            832,529 um            858,876 um
die area                                    48,043 um²            48,043 um²            48,043 um²
timed endpoints                             73,871                73,871                73,870
lines and branches covered                  100% and 100%         100% and 100%         100% and 100%
mutants caught, all and control             96.7% and 90%         96.7% and 90%         96.7% and 90%
accepted and sent cells per cell time       4.00 and 1.00         4.00 and 1.00         4.00 and 1.00
first word in to first word out             15 cycles             15 cycles             15 cycles
sharing above rate (clamp run)              15.95:1               15.95:1               15.95:1
DRC violations, router violations           0 and 0               0 and 0               0 and 0
==========================================  ====================  ====================  ======================

Release 1.1 keeps every figure with the fixed bench: twelve runs pass at 1.0 ns on the RTL and on both netlists of each database, and coverage and mutants are as in run 18, which is what the fix gives, since at 1.0 ns its stimulus is that of release 1.1. The speed grade is signed off with the release bars, with no open item.
