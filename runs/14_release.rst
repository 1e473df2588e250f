Run 14: release run of release 1.0
==================================

A clean clone of commit 96ab702 was built with an empty build folder and a bare environment (only ``PATH``, ``HOME``, ``TMPDIR``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set), by one command::

   make -j2 signoff SIGNOFF_FLAGS=--release

It built the frozen database from the RTL to GDS, its hand-off views and their check with the failing cases, the frozen database's own checks, the updated kit, the ECO database, both databases measured on the updated kit, the ECO database's own checks with their failing cases, its hand-off views and their check, and then ran the sign-off command whole on each database with the release bars (``--release``), followed by the four-state runs of both routed netlists. It took 128.6 minutes and ended with exit code 2, from the listed misses below.

Two earlier starts were stopped and are part of this record. The first, on commit 21fb727, failed after 8 minutes: under ``make -j2`` the ECO stage started before the frozen database existed (``ORD-0007 build/eqm/6_final.odb does not exist``), because the ECO's stamp did not name its inputs as prerequisites. The second was stopped at once, when the same reading showed that ``scan-shift-final`` called an inner make with no prerequisites of its own, which a parallel make could run beside the outer make's own build of the same stages. Commits 223637a and 96ab702 mend both.

Verdicts
--------

=============================================  ==================================================================
step                                           result
=============================================  ==================================================================
frozen database to GDS                         82,902 core cells, 0 router violations, flow timing as run 7
frozen hand-off views and check                pass; failing cases failed as they must
frozen own checks                              floorplan, keep-out, SLVT 1.99%, clocks, scan shift, four-state
                                               runs of the RTL and the synthesized netlist: pass
updated kit                                    99 banned masters
frozen database on the updated kit             12,452 banned instances, setup +16.7 ps at SS, hold +3.7 ps at FF
ECO database                                   setup +13.4 ps, 13,112 cells added, the same as run 11 to the cell
ECO own checks and failing cases               pass: no banned instance, floorplan as frozen, scan shift of the
                                               ECO netlist, equivalence with the RTL; failing cases failed
ECO hand-off views and check                   pass
sign-off, frozen database, ``--release``       SIGNOFF PASS, 29 passed (record: 23 of 23 figures within 2%),
                                               51 minutes
sign-off, ECO database, ``--release``          SIGNOFF PASS, 30 passed (frozen 3 of 3, record 23 of 23), 38 minutes
four-state runs of both routed netlists        fail on ``scan_out`` only, as listed in ``signoff/pending``;
                                               every control output known
=============================================  ==================================================================

Differences from the README
---------------------------

Every figure that the two sign-off runs report equals that of runs 9 and 13, the one exception being the RTL simulation time (11.7 and 13.3 s against 16.6 and 14.4 s). The ECO stage gave the same cells, slack and counts as run 11, and both databases' measures on the updated kit (runs 10 and 11) came out the same line for line. So the README's figures stand as they are.

::

   SIGNOFF PASS eqm-frozen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eqm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   xprop on build/eqm/6_final.v: FAIL
   xprop on build/eco/6_final.v: FAIL

The two four-state runs fail as they did when they were written: ``scan_out`` follows the last flip-flop of each chain, which has no reset, so it is unknown in functional mode until that flip-flop is written, while ``xb_credit``, ``eg_valid``, ``eg_soc``, ``eg_data`` with its valid and the APB outputs are known. They are the listed miss ``xprop_routed``, and ``make signoff`` ends with their failure. Nothing else failed. The release bars did not stop on the pending list's own rows (``placed_cells``, ``xprop_routed``), which the sign-off command does not judge.

The frozen database's release run took 51 minutes and the ECO database's 38. The build steps before them took 39 minutes with two jobs.
