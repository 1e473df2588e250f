Run 11: the ECO on the frozen routed database
=============================================

``make kit-eco`` took the frozen routed database of run 7 onto the updated kit of run 10, replaced its 12,452 banned gates, repaired and routed again (``eco/eco.tcl``, 4 threads, 98 s). ``make eco-after`` then measured the ECO database exactly as run 10 measured the frozen one, and ``make check-eco`` ran the project's checks on it. Three attempts decided the script.

Attempt 1: repair on global routes only
---------------------------------------

The first script replaced the gates, repaired setup and slew on global routes and routed the changed nets. Global routing read -12.9 ps at SS after the repair, the extracted wires -80.5 ps::

   eco.repair.global: slow    setup wns   -12.9 tns      -19.3  hold wns    0.0 tns      0.0  (ps)
   eco.route: slow    setup wns   -80.5 tns     -108.5  hold wns    0.0 tns      0.0  (ps)

The worst path ran from ``u_ingress_2.word_select[6]`` across the crossbar to ``u_buffer.channel[6].stored[41]``. The repair had put an INVx2 and an INVx1 (rebuffer21010, rebuffer21011) on the bus, which drove 29 fF and 13 fF of extracted wire with slews of 194 and 152 ps. On the estimates those wires were short. Fix: rounds on the extracted wires after detailed routing, in which setup is repaired with the extracted parasitics of the nets that stay.

Attempt 2: rounds on extracted wires
------------------------------------

One round took the ECO's own timing to +11.4 ps at SS with no hold end under 5 ps. A fresh session that read the written DEF and extracted it with the same rules read -1.0 ps and six slew misses (the worst 359.8 ps against 320 ps at rebuffer20762/A). Three causes were found in the reports.

* The delay cells had been released from the dont-use list for the whole script, so setup repair used HB1xp67 as buffers (rebuffer20909 and rebuffer20910 on the worst path, 103 ps for two stages).
* The layer RC values that the session sets for its estimates also land on the technology's layers, and extraction then took its wire and via resistance from them. A session reading the DEF takes wire resistance from the rules. On the same net the first segment read 17.1 ohm in both, the next ones 34.7 and 41.8 ohm against 45.3 and 35.3. Capacitances were equal to the last digit.
* No slew repair followed routing.

Fix: the delay cells are released only while hold cells are put in; each round repairs slew and capacitance first; extraction, in the ECO and in every measurement, takes wire resistance from the rules and via resistance from the kit's layer RC values (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8).

Attempt 3: the ECO as committed
-------------------------------

::

   eco.gates: 12452 gates replaced by 24904 cells
   eco.gates.global: slow    setup wns   -91.4 tns   -32766.4  hold wns    0.0 tns      0.0  (ps)
   eco.repair.global: slow    setup wns   -22.7 tns      -92.9  hold wns    0.0 tns      0.0  (ps)
   eco.route: 50167 nets on new, resized or moved cells to route again
   eco.route: 0 violations after detailed routing
   eco.route: slow    setup wns  -110.3 tns     -239.7  hold wns    0.0 tns      0.0  (ps)
   eco.round1: worst setup slack -110.3 ps, 6 hold ends under 5 ps
   eco.round1: 48 nets routed again, 0 violations
   eco.round2: worst setup slack 13.4 ps, 0 hold ends under 5 ps
   eco.cells: 13112 added, 14744 changed master, 426 moved, 730 removed against the frozen database

The gates became pairs as the specification describes. The most used were AND2 into AOI211 for AOI221 (4,118 over the flavours), OA22 into OAI31 for OAI322 (3,943, the only split of its groups that two allowed cells of four inputs can take) and OR2 into OAI211 for OAI221 (1,517). AOI322 became AO322 and an inverter (841) or AO22 into AOI31 (349), by the slack of its inputs. Global routing again underrated the new wires, and one round on the extracted wires (48 nets) closed setup with 13.4 ps to spare.

The ECO's own timing now equals that of a fresh session on the DEF. Of the 14,744 cells with a new master, 12,452 are the outer cells, which keep the replaced gates' names and places, and 2,292 were resized. The clock tree, the flip-flops and the macros were not touched, and no skew or macro lead needed a change.

=============================================  ============================  ============================
figure (updated kit, func mode)                frozen database (run 10)      ECO database (this run)
=============================================  ============================  ============================
banned instances                               12,452                        0
setup WNS at SS (own extraction)               +16.7 ps, TNS 0               +13.4 ps, TNS 0
setup WNS at SS, sign-off's slack check        not run                       +24.4 ps
crossbar buses, setup at SS                    +47.5 ps                      +31.0 ps
read chain, setup at SS                        +308.3 ps                     +304.5 ps
stamping, setup at SS                          +16.8 ps                      +13.4 ps
hold at FF (own extraction)                    +3.7 ps                       +5.2 ps
hold at FF, sign-off's slack check             not run                       +4.6 ps
scan inputs, hold at FF                        +4.4 ps                       +11.3 ps
slew, capacitance and fanout misses            0, 0, 0                       0, 0, 0
register farthest from the clock mean          25.5 ps SS, 20.9 FF           25.7 ps SS, 20.9 FF
least macro clock lead                         39.3 ps FF, 77.7 SS           40.0 ps FF, 78.6 SS
largest clock-pin slew at TT                   34.7 ps                       34.7 ps
standard cells                                 83,042                        95,424
utilization, routed, without taps and fill     56.10%                        58.50%
cells added, changed, moved, removed           n/a                           13,112, 14,744, 426, 730
nets routed again                              n/a                           50,167, then 48
SLVT share                                     1.99%                         1.62%
IR drop on VDD, sign-off                       1.41% (run 9, installed kit)  1.42% (run 13)
=============================================  ============================  ============================

Shift mode keeps over 5 ns of setup slack and the same hold figures. The sign-off figures come from ``signoff run signoff/eqm.toml -D variant=eco --only slack,electrical,parasitics,corners`` (all passed) and ``--only equiv,frozen,placement,routing,grid,macros,antenna``; the whole sign-off runs of the ECO database are runs 12 and 13.

``make check-eco`` passed: no banned instance; die, rows, the 774 signal pins and their order on each edge, the 12 macros and the 9 blockages as frozen; keep-out empty of cells, rows and M1 to M4 shapes; SLVT 1.62% with none in sequential or clock cells; and the scan shift simulation through all 16 chains of the ECO netlist (17,708 flip-flops in their order). ``make check-eco-bad`` saw the banned-cell check fail on the frozen database and the comparison fail on a copy with a bank moved 48 nm and a pin moved 288 nm.

The four-state reset simulation of the ECO netlist (``make eco-xprop``), written after this run, keeps every control output known after reset but finds ``scan_out`` unknown in functional mode, exactly as on the frozen routed netlist (``make xprop-final``): each chain ends on a flip-flop without reset. Both runs are listed misses in ``signoff/pending``.
