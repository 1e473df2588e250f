Run 24: speed grade, whole sign-off run with the fixed bench
============================================================

``signoff run signoff/eqm_1100.toml --record -j 8`` ran on the speed grade's database of run 20, unchanged, with the testbench of commit ``6d19a28`` (run 23) and the pending list without the speed grade's five rows (commit ``2743899``). It took 51 minutes and gave SIGNOFF PASS::

   PASS  bench        16 of 16 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 2526 s
   ...
   SIGNOFF PASS eqm_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four checks that failed in run 21 now pass: bench, gate-level simulation on both netlists, coverage and mutants. The other 25 checks pass as in run 21.

Function at 0.909 ns
--------------------

====================================  =========================================  ==========================================
figure                                speed grade, 0.909 ns (run 24)              release 1.1, 1.0 ns (runs 17 and 18)
====================================  =========================================  ==========================================
testbench runs on the RTL             12 of 12                                   12 of 12
gate-level, synthesized netlist       12 of 12, each from seed1, seed2, seed3    12 of 12
                                      and all ones
gate-level, routed netlist            12 of 12, the same four starts             12 of 12
lines covered                         850 of 850 (100%)                          850 of 850 (100%)
branches covered                      265 of 265 (100%)                          265 of 265 (100%)
mutants caught, all modules           29 of 30 (96.7%, at least 85)              29 of 30 (96.7%)
mutants caught, control logic         18 of 20 (90%, at least 70), 1 proved      18 of 20 (90%), 1 proved equivalent,
                                      equivalent, 1 set aside                    1 set aside
clamp-edge patterns placed            16 of 16 for flow 6 (6 climbs) and         16 of 16 and 16 of 16 (6 and 13
                                      flow 10 (14 climbs)                        climbs)
``FIGURE`` lines of the bench         as at 1.0 ns (accepted 4.00, sent 1.00,    
                                      latency 15, clamp ratio 15.95, ...)
====================================  =========================================  ==========================================

The mutants check drew the same 52 mutants as the ECO database's run at 1.0 ns in run 18, and every one has the same verdict. The three survivors are those of release 1.1: mutant 2 (``rtl/eqm_buffer.sv:59``, bit 1 of the bank address increment inverted at a cell's end), mutant 93 (``rtl/eqm_desc.sv:68``, ``u_desc.commit_step`` stuck at 1 as the refill entry's condition) and mutant 98 (``rtl/eqm_alloc.sv:23``, ``u_alloc.scan_step`` stuck at 1). No mutant survives at 0.909 ns that is caught at 1.0 ns, so no test was added to the bench. Six caught mutants were caught first by another run than at 1.0 ns; the check runs the twelve runs side by side, and at 1.0 ns the two databases' runs also differ there.

The bench check notes that ``+period_ns=0.909`` applies a clock of 0.91 ns: the bench's clock generator waits half a period at its 1 ps precision, 455 ps. The functional runs are therefore 1 ps a cycle slower than the speed grade's clock; timing at 0.909 ns is signed off by the timing checks, which read 0.909 ns. The clock generator is outside the search and is left as it is.

Layout and timing
-----------------

Every figure of the layout, timing and power is that of run 21, from the same database: setup +29.7 ps at SS (func), hold +9.2, +17.8 and +26.7 ps at FF, TT and SS, shift setup +5,123.1 ps, clock-pin slew 34.0 ps, port skew 15.7 ps, IR drop 1.54% (10.8 mV), power 90.0 mW at TT (64.3 mW macros), 95,711 placed cells, 73,870 timed endpoints, 0 DRC violations, utilization 55.34% of the core. ``runs/signoff.csv`` was renewed with ``--record``: it gains ``bench_clamp_two_flow_ratio`` (15.95), which run 21 could not record, and every other figure of the speed grade is unchanged.

Review changes of release 1.2
-----------------------------

Two changes that the review of release 1.2 asked for were made beside this run (commits ``436f3d8`` and ``54abe43``). Neither changes a netlist or a layout.

- The clock check (scripts/check_clocks.tcl) takes the level's own layer RC values, ``rc_script`` of the flow settings: the updated kit's for ``eqm_1100``, as flow/eqm_1100.tcl names it, and the installed kit's for release 1.1, as before. Run again on the speed grade's routed database and its extraction at SS, TT and FF, it gives the same 54 verdicts and figures, line for line, as the run 20 check did with the installed kit's values: clock skew 39.6 ps at SS with the farthest register 23.1 ps from the mean (limit 30), 18.1 ps at TT and 19.1 ps at FF, and the least macro lead 47.7 ps at FF (least 35). The parasitics annotate every net, so the RC values are not used. Release 1.1's levels take the same values as before, so its clock verdicts cannot change; the release run (run 25) shows them.
- One reader of the updated kit's banned masters, flow/banned.tcl, serves synthesis (tools/synth.tcl), the speed grade's repairs (flow/eqm_1100.tcl) and the ECO's checks (eco/kit.tcl), in place of three copies. With the updated kit's list of 99 masters it gives the same list, in the same order, as the old readers: the repairs' 108 patterns and synthesis's 103 were compared word for word. The speed grade's synthesis, run again with the new reader into a scratch folder, gave a netlist and constraints byte for byte equal to run 20's (the list of Liberty files differs only in the folder). The release run (run 25) rebuilds every database with both changes.
