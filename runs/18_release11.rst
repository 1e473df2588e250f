Run 18: release run of release 1.1
==================================

A clean clone of commit 901cf40 was built by one command, with an empty build folder and a bare environment. Only ``PATH``, ``HOME``, ``TMPDIR``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` were set::

   make -j3 signoff SIGNOFF_FLAGS=--release

It took 131.8 minutes and ended with exit code 0, with no listed failure. The build steps before the sign-off runs took 34 minutes with three jobs. The installed-kit database's release run took about 56 minutes, and the updated-kit database's about 42.

A first start, on commit ea6ffb5, was stopped after one minute, once it was clear that the integration notes of that commit still named ``build/eqm/handoff`` as the place of ``make handoff``. Commit 901cf40 corrects that sentence and changes nothing else.

Verdicts
--------

=============================================  ==================================================================
step                                           result
=============================================  ==================================================================
frozen database to GDS                         82,902 core cells and 140 ties, 0 router violations, as run 7
frozen database's own checks                   floorplan with its failing case, keep-out, SLVT 1.99%, clocks,
                                               scan shift, four-state runs of the RTL and synthesized netlist
updated kit and ECO database of release 1.0    99 banned masters; ECO in 98 s, the same cells as run 11; own
                                               checks and failing cases pass
scan-out gate ECO, installed kit               27 s: 16 gates, 18 fill cells removed, 47 added, 81 instances
                                               changed, 33 nets, 0 violations
scan-out gate ECO, updated kit                 29 s: the same counts
check-gate, both databases                     pass: instances and floorplan as release 1.0, gates 16 of 16,
                                               scan shift, four-state run, both equivalences proved
check-gate-bad                                 the gate check fails on all 16 outputs of the release 1.0
                                               netlist, and the equivalence with scan_out finds a difference
hand-off views of both databases and check     pass; check-views-bad failed as it must
sign-off, installed kit, ``--release``         SIGNOFF PASS, 30 passed (record: 23 of 23 figures within 2%)
sign-off, updated kit, ``--release``           SIGNOFF PASS, 30 passed (frozen 4 of 4, record 23 of 23)
=============================================  ==================================================================

::

   SIGNOFF PASS eqm-frozen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   real	131m46.289s

The FAIL lines in the log all come from the failing cases, which must fail. These are the banned-cell check on the frozen database, the spoiled floorplan, abstract, Liberty and constraints, and the gate check on the release 1.0 netlist.

Differences from the README
---------------------------

The DEFs and netlists of all four databases came out byte for byte the same as those in the working build folder that runs 15 to 17 used. These were the frozen and ECO databases of release 1.0 and both databases of release 1.1. The gate ECO's change lists, the own checks of both release 1.1 databases and their timing before and after the ECO were also the same. Each sign-off run reported 117 figures, and every one equals run 16 or run 17 except the RTL simulation time, which was 14.5 and 16.1 s against 16.4 and 17.1 s. So the README's figures stand as they are.
