Run 28: release run of release 1.3
==================================

A clean clone of commit ``9e32d1d`` was built by one command, with an empty build folder and a bare environment (``PATH``, ``HOME`` and ``TMPDIR`` only, ``HOME`` an empty folder)::

   make -j3 signoff SIGNOFF_FLAGS=--release

It took 385.2 minutes (23,110 s) and ended with exit code 0. The build steps before the sign-off runs took 71 minutes with three jobs: their first 28 minutes beside a build of release 1.2's commit ``8509b09`` from its own clean clone (the reference below), and their last 20 minutes and the first 3 of the first sign-off run beside the landing check of ``9e32d1d`` from a third clean clone, which passed in 23 minutes 9 seconds. The four sign-off runs followed one at a time, of 77 minutes (installed kit), 64 minutes (updated kit), 91 minutes (speed grade) and 81 minutes (compact derivative); in each, the clock audits of the slow corner took an hour or more. The area recovery trial of run 29 ran beside the first sign-off run for about 25 minutes, in its own scratch folder.

This machine was started afresh for this session, and the build caches of runs 18, 20 and 25 were not kept. Release 1.2's databases were therefore built again from its commit ``8509b09`` on this machine, by ``make final kit-eco gate`` and ``make eqm_1100-final`` from a clean clone with the same bare environment, and serve as the reference: run 25 showed that commit's databases byte for byte as in runs 18 and 20.

Verdicts
--------

=============================================  ==================================================================
step                                           result
=============================================  ==================================================================
release 1.0 databases, the ECO and the gate    synthesized, placed and routed netlists, every DEF and every SPEF
ECO on each                                    of ``build/eqm``, ``build/eco``, ``build/gate_frozen`` and
                                               ``build/gate_eco`` byte for byte as the reference's; their GDS
                                               files equal once the dates of the library and its structures
                                               are left out
speed grade to GDS                             synthesized, placed and routed netlists, DEF and SPEF of
                                               ``build/eqm_1100`` byte for byte as the reference's, GDS equal but
                                               for its dates
compact derivative to GDS                      0 router violations; clock check: register farthest from the mean
                                               22.8 ps at SS, as in run 26; equivalence with the RTL, scan shift
                                               of all 16 chains and the four-state reset run pass
own checks with their failing cases            pass; the 20 failing cases failed as they must: release 1.1's
                                               check-eco-bad, check-scan-gate-bad, check-gate-bad and
                                               check-views-bad; for the speed grade and for the compact
                                               derivative each check-floorplan-bad, check-slvt-bad,
                                               check-clocks-bad, check-keepout-bad, check-chains-bad,
                                               check-scan-gate-inverted and check-views-bad; the speed grade's
                                               grade-check-bad and the derivative's compact-floorplan-bad
hand-off views and their check, four levels    pass
sign-off, installed kit, ``--release``         SIGNOFF PASS, 30 passed, the record among them (23 of 23 figures
                                               as in ``runs/signoff.csv``)
sign-off, updated kit, ``--release``           SIGNOFF PASS, 30 passed, the record among them (23 of 23)
sign-off, speed grade, ``--release``           SIGNOFF PASS, 30 passed, the record among them (23 of 23)
sign-off, compact derivative, ``--release``    SIGNOFF PASS, 30 passed, the record among them (21 of 21 figures as in run 27)
=============================================  ==================================================================

::

   SIGNOFF PASS eqm-frozen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   EXIT 0 after 23110 s

The GDS files were compared record by record with the dates of each ``BGNLIB`` and ``BGNSTR`` record set to zero; the comparison reads the updated-kit database's GDS before and after the gate ECO as different, as it must. All other files named above were compared byte for byte: 34 files of the five release 1.2 databases.

Figures
-------

Each figure of the README's tables, as this run gave it (``report.json`` of each run). Release 1.1's columns equal runs 16 to 18 and 25, the speed grade's runs 21, 24 and 25, and the compact derivative's run 27, all but the RTL simulation time and the compact derivative's control mutants (below).

=====================================  ===================  ===================  ====================  ====================
figure (sign-off)                      installed kit        updated kit          speed grade           compact derivative
=====================================  ===================  ===================  ====================  ====================
setup at SS, func                      +37.6 ps             +25.4 ps             +29.7 ps              +32.3 ps
hold at FF / TT / SS                   +2.6 / +7.4 / +11.5  +4.6 / +6.5 / +10.3  +9.2 / +17.8 / +26.7  +9.1 / +14.9 / +22.9
setup at SS, shift                     +5,113.7 ps          +5,096.9 ps          +5,123.1 ps           +5,171.4 ps
static IR drop                         1.41%                1.42%                1.54%                 1.45%
power at TT, of which macros           81.3, 58.6 mW        82.2, 58.6 mW        90.0, 64.3 mW         81.6, 58.6 mW
leakage at TT                          1.64 mW              1.65 mW              1.67 mW               1.65 mW
clock-pin slew at TT                   33.4 ps              35.8 ps              34.0 ps               26.2 ps
port skew                              21.7 ps              23.2 ps              15.7 ps               17.0 ps
placed cells                           83,058               95,440               95,711                92,740
standard-cell area                     12,439.6 um²         13,515.6 um²         13,117.5 um²          12,848.3 um²
wire length                            812,563 um           832,529 um           858,876 um            788,983 um
die area                               48,043 um²           48,043 um²           48,043 um²            39,794.3 um²
timed endpoints                        73,871               73,871               73,870                73,871
lines and branches covered             100% and 100%        100% and 100%        100% and 100%         100% and 100%
mutants caught, all and control        96.7% and 90%        96.7% and 90%        96.7% and 90%         96.7% and 85%
accepted and sent cells per cell time  4.00 and 1.00        4.00 and 1.00        4.00 and 1.00         4.00 and 1.00
first word in to first word out        15 cycles            15 cycles            15 cycles             15 cycles
sharing above rate (clamp run)         15.95:1              15.95:1              15.95:1               15.95:1
DRC violations, router violations      0 and 0              0 and 0              0 and 0               0 and 0
=====================================  ===================  ===================  ====================  ====================

The compact derivative's mutants differ from run 27 in one draw: mutant 102 (``rtl/eqm_sched.sv:219``, ``u_sched.root_step`` stuck at 1), which the other three runs of this release run set aside by the sign-off command's rule and redrew, was kept and survived, so control logic reads 85% (17 of 20) against 90% in run 27 and the 70% bar. The testbench is locked, so no test was added, and the survivor is listed in the README.

The run closes release 1.3 with no open item: all four databases are signed off with the release bars, and release 1.1's two and the speed grade are the databases of release 1.2, byte for byte.
