Run 22: release run of release 1.2
==================================

A clean clone of commit 593c299 was built by one command, with an empty build folder and a bare environment (``PATH``, ``HOME`` and ``TMPDIR`` only)::

   make -j3 signoff SIGNOFF_FLAGS=--release

It took 181.5 minutes and ended with exit code 2: the speed grade's sign-off run failed on the release bars, as below, and make stopped on it after both release 1.1 runs had passed. The build steps before the sign-off runs took 42 minutes with three jobs, while the landing check of the same commit ran beside them for 17 minutes. The three sign-off runs followed one at a time, of 51, 48 and 47 minutes.

Two earlier starts were stopped. The first, of commit 8bc2d14, was stopped after 12 minutes to add the power grid to the speed grade's floorplan comparison. The second, of commit ab7748d, was stopped after 30 minutes: inside the speed grade's own make, release 1.1's updated-kit database was a make target, which matched the release rules with the speed grade's folder as the design folder, so the kit ECO ran again on the speed grade's database and wrote over ``build/eco``. Commit 593c299 gives that make the database by its absolute path, so it is only read there.

Verdicts
--------

=============================================  ==================================================================
step                                           result
=============================================  ==================================================================
release 1.0 databases, the ECO and the gate    DEFs and netlists of ``build/eqm``, ``build/eco``,
ECO on each                                    ``build/gate_frozen`` and ``build/gate_eco`` byte for byte as in
                                               run 18
own checks of release 1.1 with failing cases   pass; check-gate-bad, check-eco-bad and check-views-bad failed as
                                               they must
speed grade to GDS                             DEF and netlist byte for byte as in run 20, 0 router violations
speed grade's own checks                       pass: floorplan, macros, blockages and grid as release 1.1's
                                               updated-kit database, no banned cell, 16 of 16 gates, scan shift,
                                               four-state run, RTL equivalence with scan_out, SLVT, clocks,
                                               keep-out; every failing case failed as it must
speed grade's hand-off views and check         pass; check-views-bad failed as it must
sign-off, installed kit, ``--release``         SIGNOFF PASS, 30 passed, every figure as in run 18 but the RTL
                                               simulation time
sign-off, updated kit, ``--release``           SIGNOFF PASS, 30 passed, every figure as in run 18 but the RTL
                                               simulation time
sign-off, speed grade, ``--release``           SIGNOFF FAIL, 26 passed: bench, gate-level,
                                               coverage and mutants fail on the locked
                                               testbench's clamp run as in run 21, and the
                                               release bars allow no open item; every other
                                               check passes, record 22 of 22 figures within 2%
                                               of run 21
=============================================  ==================================================================

::

   SIGNOFF PASS eqm-frozen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL eqm_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   real	181m28.925s

Release 1.1 therefore still builds byte for byte from the main line and signs off as before, with the gate ECO's failing cases still failing (finding S5). The speed grade is rebuilt exactly and passes every check that does not run the locked testbench's clamp run. Its sign-off figures equal run 21's but for the RTL simulation time. It is not signed off until that run passes at 0.909 ns.

