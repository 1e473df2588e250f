# Egress queue manager (EQM)

The EQM is the output-queued cell buffer of one fabric output link: four crossbar streams deliver up to four 64-byte cells a cell time, 512 cells wait in eight SRAM banks as per-flow linked lists, and a virtual-clock scheduler sends one cell a cell time (128 Gb/s) to the link PCS. It is built for ASAP7 at 1.0 GHz as one flat block with 12 SRAM macros, and is programmed over APB on its own 100 MHz clock. NFLOWS is 24. A speed grade, `eqm_1100`, runs the same RTL at 1.1 GHz (140.8 Gb/s) on the updated kit, in the same outline, pins and macro places. A compact derivative, `eqm_compact`, runs it at 1.0 GHz on the updated kit in the chip's smaller slot of 227.448 x 174.960 um, 83% of release 1.1's die.

![routed layout](runs/final_route.png)

The routed layout of the frozen database after the scan-out gate (run 31, built again for run 32; the picture that `make gate` draws, scaled to 600 pixels wide): eight banks in mirrored pairs along the north edge with the crossbar buses over them on M6, the empty northeast keep-out, and the four descriptor macros in the logic band. The ECO database keeps this floorplan (`runs/eco_route.png`), and the scan-out gate adds only 16 gates beside the south scan pins.

Release 1.1's targets are carried by two databases. The frozen database is the block on the installed kit, in the outline, pins and macro places frozen at release 1.0. The ECO database is the frozen one taken through the kit update by ECO (`eco/`): the updated kit bans SLVT sequential cells and inverting AND-OR and OR-AND gates of more than four inputs and adds 15% to the wire capacitance of M2 to M7, and the ECO replaced the frozen database's 11,947 banned gates by 23,894 cells and repaired timing on the new wires (run 31). Both are taken through a functional ECO (`make gate`) that holds each `scan_out` at 0 while `test_mode` is 0, as the RTL states: an AND of the chain's end and `test_mode` stands in front of each scan output's port buffer.

## State of this commit

This commit's RTL mends three faults of release 1.3 against the interface document (run 30, commit `9ceef0d`): the egress grants room while at most six words are owed to the link, its output slice included; a cell dropped by bank behind a bank drop of its own flow no longer moves the link time with a stamp that counts that drop; and a short APB reset no longer repeats the held access. The testbench has a case for each that fails on release 1.3's RTL. The placement stage's check for unconstrained endpoints also stops on a single one.

All four databases were laid out again from the mended RTL (run 31, layout scripts of commit `03510d7`), built again from an empty build folder, and each gave SIGNOFF PASS in a whole sign-off run of its own: the frozen database (run 32), the ECO database (run 33), the speed grade (run 34) and the compact derivative (run 35). The tables below give their figures, and `runs/signoff.csv` holds the sign-off command's main figures of these runs. This commit is not a release: it has had no release run from a clean clone with the release bars, so release 1.3 (commit `9e32d1d`) stays the latest release, and its databases carry the three faults.

## Targets and results

Release 1.1's targets, both databases after the scan-out gate ECO. Runs 32 and 33 are the whole sign-off runs of the two databases; run 31 laid them out and ran the project's own checks.

| target | limit | frozen database, installed kit | ECO database, updated kit |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +49.2 ps (run 32) | +30.5 ps (run 33) |
| hold at FF, 8 ps uncertainty | slack at least 0 | +4.2 ps on an ingress staging scan path (run 32) | +2.6 ps on a scan path in the crossbar write channel (run 33) |
| accepted cells per cell time | at least 4.0 | 4.00, and 4.00 in the worst link-write pattern (run 32) | 4.00 and 4.00 (run 33) |
| sent cells per cell time | at least 1.0 | 1.00 (run 32) | 1.00 (run 33) |
| first word in to first word out, empty buffer | at most 16 cycles | 15 (run 32) | 15 (run 33) |
| virtual-clock sharing above rate (design review R13) | 16:1 for increments 1,024 and 16,384 | 15.95:1 (run 32) | 15.95:1 (run 33) |
| starting utilization of the core less the keep-out | 53% | 53.08% at the floorplan, 55.02% placed (run 31); 54.0% routed by sign-off's count (run 32) | the same floorplan, 56.2% routed by sign-off's count (run 33) |
| frozen outline (die area goal) | 48,042 to 48,044 um² | 48,043 um², 249.912 x 192.240 um; pins and macros at the floorplan stage's fixed places (own floorplan check, run 31); the gate moved no pin, cell or edge (run 32) | 48,043 um², the same floorplan (run 31); the gate moved no pin, cell or edge (run 33) |
| SLVT share of standard cells | at most 28% | 2.20% (run 31) | 1.92% (run 31) |
| banned instances on the updated kit | 0 | 11,947 before the kit ECO (run 31) | 0 (run 31) |
| scan_out while test_mode is 0 | 0, as in the RTL | gated, proved equal to the RTL with scan_out (runs 31, 32) | gated, proved equal to the RTL with scan_out (runs 31, 33) |
| equivalence | to the RTL; each ECO to its start | to the RTL, and to the database before the gate with test_mode at 1, chains included (runs 31, 32) | to the frozen database's netlist, scan included, to the RTL, and to the database before the gate with test_mode at 1 (runs 31, 33) |
| clock skew, register farthest from the mean | 30 ps (5% of the period) | 22.9 ps at SS, 18.4 at TT, 16.2 at FF (run 31) | 23.7 ps at SS, 19.5 at TT, 17.5 at FF (run 31) |
| clock-pin slew at TT | at most 60 ps | 35.4 ps (run 32) | 37.0 ps (run 33) |
| macro clock lead at FF (design review R9) | at least 35 ps | 43.6 ps or more (run 31) | 44.0 ps or more (run 31) |
| RTL lines and branches covered by the bench | 90% each | 100% of 854 lines and 267 branches (run 32) | 100% of 854 lines and 267 branches (run 33) |
| mutants caught, all modules and control logic | 85% and 70% | 96.7% and 85% (run 32) | 96.7% and 85% (run 33) |
| scan shift, every chain, routed netlist | pattern and order | 16 chains, 17,708 flip-flops, all in order (run 31) | the same (run 31) |
| no output unknown after reset, scan_out at 0 | four-state | pass on the RTL, the synthesized and the routed netlist (run 31) | pass on the routed netlist (run 31) |
| placed cells | about 52,000 (estimate) | 84,204 (run 32; listed in `signoff/pending`) | 96,159 (run 33) |
| router violations | 0 | 0 (runs 31, 32) | 0 (runs 31, 33) |
| static IR drop per rail, banks 2.5 mW and descriptor macros 1.2 mW | at most 2% | 1.41% on VDD, 1.33% on VSS (run 32, estimate) | 1.41% on VDD, 1.33% on VSS (run 33, estimate) |
| sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (run 32) | SIGNOFF PASS, 29 checks passed (run 33) |

The figures come from the run table in `runs/runs.rst` and the records beside it, and the sign-off command's main figures of both databases are in `runs/signoff.csv`. Own figures (run 31) are the project's scripts on their own extraction; sign-off figures are the command's. Figures that rest on the macros' typical-only views (timing of macro paths, power, drop) are estimates. Runs 32 and 33 ran on the layout scripts of commit `03510d7`, the ECO scripts and sign-off variants of commit `586823f`.

The scan-out gate changes only the scan outputs. In functional mode they are constants and have no timed path. The sign-off command's constraint checks pass with them: every output keeps its delay, and no endpoint is unconstrained (73,870 timed endpoints in the frozen database, run 32). In shift mode sign-off reads scan output setup +5,127.1 ps at SS (`scan_out[8]`) and hold +60.3 ps at FF (`scan_out[15]`) in the frozen database, and +5,100.7 ps at `scan_out[8]` and +62.2 ps at `scan_out[15]` in the ECO database. The worst scan input hold at FF is +7.6 ps at `scan_in[2]` (frozen) and +8.4 ps at `scan_in[5]` (ECO).

## Speed grade eqm_1100

![speed grade layout](runs/eqm_1100_route.png)

The speed grade runs `clk` at 0.909 ns. It is synthesized on the updated kit and laid out inside release 1.1's outline, pins, keep-out and macro places (design in runs 19 and 20), and is implemented by `make eqm_1100-all` into `build/eqm_1100`. This commit's database was laid out from the mended RTL (run 31, layout scripts of commit `03510d7`), and its whole sign-off run gave SIGNOFF PASS with 29 checks passed (run 34). The own checks against the rebuilt updated-kit database of release 1.1 (`make eqm_1100-release`) passed: die, rows, pins, pin order, macros, blockages and supplies as in that database.

| target | limit | speed grade (updated kit) | release 1.1, updated kit |
|---|---|---|---|
| core clock setup at SS, 0.909 ns, 5% OCV, 30 ps uncertainty | slack at least 0, aim +10 ps | +27.8 ps (run 34), own extraction +18.5 ps (run 31) | +30.5 ps at 1.0 ns (run 33) |
| hold at every corner, 8 ps uncertainty | at least 6 ps (locked goal) | +9.0 ps at FF, +16.6 at TT, +26.5 at SS (run 34) | +2.6 ps at FF (run 33) |
| port budgets (550 ps in on the crossbar, 500 out on credits, 350 each way on egress, 4.5 ns on APB) | slack at least 0 | worst port setup +84.0 ps at xb_soc[0], hold +9.0 ps at xb_data[466] (run 34) | met (run 33) |
| scan shift at 10 ns | slack at least 0 | +5,115.7 ps setup at scan_out[6], hold +9.0 ps (run 34) | met (run 33) |
| crossings, constraints, exceptions | sign-off checks | pass (run 34) | pass (run 33) |
| accepted and sent cells per cell time | at least 4.0 and 1.0 | 4.00 and 1.00 (run 34) | 4.00 and 1.00 (run 33) |
| first word in to first word out | at most 16 cycles | 15 (run 34) | 15 (run 33) |
| testbench, twelve runs on the RTL and on the synthesized and routed netlists | every run passes | 12 of 12 on each (run 34) | 12 of 12 (run 33) |
| SLVT share of standard cells | at most 28%, aim 25% | 5.06% (run 31) | 1.92% (run 31) |
| banned instances | 0 | 0 (run 31) | 0 (run 31) |
| static IR drop per rail, banks 2.75 mW and descriptor macros 1.32 mW | at most 2% | 1.54% on VDD, 1.45% on VSS (run 34, estimate) | 1.41% at 2.5 and 1.2 mW (run 33, estimate) |
| signals on M1 to M7, keep-out free of cells and M1 to M4 | sign-off and own checks | pass (runs 31 and 34) | pass (run 33) |
| clock skew, register farthest from the mean | 30 ps | 21.4 ps at SS, 20.3 at TT, 20.2 at FF (run 31) | 23.7 ps at SS (run 31) |
| clock-pin slew at TT | at most 60 ps | 35.6 ps (run 34) | 37.0 ps (run 33) |
| macro clock lead at FF | at least 35 ps | 49.3 ps or more (run 31) | 44.0 ps or more (run 31) |
| outline: die area, width and height, pins and pin order of release 1.1 | 48,042 to 48,044 um², 249.912 x 192.240 um | 48,043 um², 249.912 x 192.240 um (run 34), pins and order as in release 1.1's rebuilt database (run 31) | the same |
| equivalence with the RTL, scan_out compared | equivalent | equivalent (runs 31 and 34) | equivalent (run 33) |
| scan shift, every chain, routed netlist | pattern and order | 16 chains, 17,708 flip-flops, in order (run 31) | the same (run 31) |
| four-state reset run, routed netlist, scan_out at 0 | no output unknown | pass (run 31) | pass (run 31) |
| RTL coverage and mutants | 90% each, 85% and 70% | 100% of lines and branches (854 and 267), 96.7% and 85% of mutants at 0.909 ns (run 34) | 100%, 96.7% and 85% (run 33) |
| DRC and LVS | clean | pass (run 34) | pass (run 33) |
| router violations | 0 | 0 (runs 31 and 34) | 0 (run 33) |

Beside release 1.1's updated-kit database, from the sign-off runs unless marked:

| figure | speed grade (run 34) | release 1.1, updated kit (run 33) |
|---|---|---|
| placed cells | 95,845 | 96,159 |
| standard-cell area | 13,080.2 um² | 13,519.6 um² |
| utilization of the core less the keep-out | 54.14% at the floorplan, 56.48% placed (own figures, run 31); 55.3% routed by sign-off's count | 56.2% routed by sign-off's count |
| wire length | 860,746 um | 844,177 um |
| power at TT, total | 89.7 mW | 81.9 mW |
| of which macros, sequential, clock, combinational | 64.3, 12.7, 6.0, 6.7 mW | 58.6, 11.6, 5.3, 6.3 mW |
| leakage | 1.68 mW | 1.65 mW |
| static IR drop on VDD | 1.54% (10.7 mV) | 1.41% (9.9 mV) |

## Compact derivative eqm_compact

![compact derivative layout](runs/eqm_compact_route.png)

The compact derivative is the same RTL and testbench at NFLOWS 24 and 1.0 ns, synthesized on the updated kit and laid out in the slot that the chip's floorplan gives it: die 227.448 x 174.960 um, core and keep-out set by the plan, pins on release 1.1's edges and in its order, and macro places chosen at placement from the congestion map and the path classes (design in run 26; specification, Compact outline). It is implemented by `make eqm_compact-all` into `build/eqm_compact`. This commit's database was laid out from the mended RTL (run 31, layout scripts and settings of commit `03510d7`), and its whole sign-off run gave SIGNOFF PASS with 29 checks passed (run 35). Its pin order against release 1.1's rebuilt updated-kit database passed (`make eqm_compact-release`).

| target | limit | compact derivative (updated kit) | release 1.1, updated kit |
|---|---|---|---|
| core clock setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack at least 0 | +53.4 ps (run 35), own extraction +39.4 ps (run 31) | +30.5 ps (run 33) |
| hold at every corner, 8 ps uncertainty | at least 6 ps (locked goal) | +10.0 ps at FF, +16.5 at TT, +21.2 at SS (run 35) | +2.6 ps at FF (run 33) |
| port budgets (550 ps in on the crossbar, 500 out on credits, 350 each way on egress, 4.5 ns on APB) | slack at least 0 | worst port setup +143.8 ps at xb_valid[0], hold +10.0 ps at xb_data[95] (run 35) | met (run 33) |
| scan shift at 10 ns | slack at least 0 | +5,128.0 ps setup at scan_out[9], hold +10.0 ps (run 35) | met (run 33) |
| die area, width and height: the chip's slot | 39,793 to 39,795 um², 227.448 x 174.960 um | 39,794.3 um², 227.448 x 174.960 um (run 35) | 48,043 um², 249.912 x 192.240 um |
| pin edges and order of release 1.1 | the same | the same, 774 pins (run 31) | the reference |
| standard-cell area | at most 13,500 um², aim 12,800 | 12,981.3 um² (run 35) | 13,519.6 um² (run 33) |
| accepted and sent cells per cell time | at least 4.0 and 1.0 | 4.00 and 1.00 (run 35) | 4.00 and 1.00 (run 33) |
| first word in to first word out | at most 16 cycles | 15 (run 35) | 15 (run 33) |
| testbench on the RTL and the synthesized and routed netlists | every run passes | 12 of 12 on each (run 35) | 12 of 12 (run 33) |
| RTL coverage and mutants | 90% each, 85% and 70% | 100% of lines and branches (854 and 267), 96.7% and 85% of mutants (run 35) | 100%, 96.7% and 85% (run 33) |
| SLVT share of standard cells | at most 28%, aim 25% | 2.42% (run 31) | 1.92% (run 31) |
| banned instances | 0 | 0 (run 31) | 0 (run 31) |
| static IR drop per rail, banks 2.5 mW and descriptor macros 1.2 mW | at most 2% | 1.38% on VDD, 1.44% on VSS at the slot's 48 bumps (run 35, estimate) | 1.41% at 63 bumps (run 33, estimate) |
| clock skew, register farthest from the mean | 30 ps | 22.6 ps at SS, 18.1 at TT, 17.8 at FF (run 31) | 23.7 ps at SS (run 31) |
| clock-pin slew at TT | at most 60 ps | 30.2 ps (run 35) | 37.0 ps (run 33) |
| macro clock lead at FF | at least 35 ps | 49.1 ps or more (run 31) | 44.0 ps or more (run 31) |
| equivalence with the RTL, scan_out compared | equivalent | equivalent (runs 31 and 35) | equivalent (run 33) |
| scan shift, every chain, routed netlist; four-state reset run, scan_out at 0 | pattern and order; no output unknown | 16 chains, 17,708 flip-flops, in order; pass (run 31) | the same (run 31) |
| signals on M1 to M7, keep-out free of cells and M1 to M4 | sign-off and own checks | pass (runs 31 and 35) | pass (run 33) |
| DRC, LVS, router violations | clean, 0 | pass, 0 (runs 31 and 35) | pass, 0 (run 33) |

Beside release 1.1's updated-kit database:

| figure | compact derivative | release 1.1, updated kit (run 33) |
|---|---|---|
| die area | 39,794.3 um², 8,249 um² (17.2%) less | 48,043 um² |
| utilization of the core less the keep-out | 65.42% at the floorplan, 68.01% placed (own figures, run 31); 66.6% routed by sign-off's count (run 35) | 53.08% at the floorplan (run 31), 56.2% routed by sign-off's count |
| placed cells | 95,009 (run 35) | 96,159 |
| standard-cell area | 12,981.3 um² (run 35) | 13,519.6 um² |
| wire length | 831,757 um (run 35) | 844,177 um |
| power at TT, total | 82.2 mW (run 35) | 81.9 mW |
| of which macros, sequential, clock, combinational | 58.6, 11.4, 6.1, 6.0 mW | 58.6, 11.6, 5.3, 6.3 mW |
| static IR drop on the worst rail | 1.44% on VSS (10.1 mV) | 1.41% on VDD (9.9 mV) |

The slot holds 48 bumps against 63, and the grid of release 1.1 keeps the drop under 2% without a change. The compact derivative leaves the balancing of the clock tree to the tree tool with the data paths, where release 1.1's levels and the speed grade build it by skew alone (run 31; `tools/`).

## Releases

Release 1.3 is commit `9e32d1d`. It signs off four databases: both release 1.1 databases and the speed grade, rebuilt, and the compact derivative `eqm_compact`. Its release run (run 28), `make -j3 signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder and a bare environment, took 385 minutes and ended with exit code 0. Release 1.1's two databases and the speed grade came out byte for byte as release 1.2's commit `8509b09` builds them (netlists, DEFs and SPEF; GDS files but for their dates), built again on the same machine because the caches of run 25 were not kept, and all four databases gave SIGNOFF PASS with 30 checks passed, the record among them: every recorded figure of release 1.1 and the speed grade as in runs 16, 17 and 24, and the compact derivative's as in run 27. The commits after `9e32d1d` add the area recovery trial (run 29), which no release target reads, and the RTL mends of run 30 with the layouts of run 31, which runs 32 to 35 sign off outside a release run (State of this commit above). Record: `runs/28_release13.rst`.

Release 1.2 is commit `8509b09`. It signs off three databases: both release 1.1 databases, rebuilt, and the speed grade `eqm_1100`. Its release run (run 25), `make -j3 signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder and a bare environment, took 182 minutes and ended with exit code 0. Both release 1.1 databases came out byte for byte as in run 18 (GDS files but for their dates) and gave SIGNOFF PASS with 30 checks passed, every figure as in run 18 but the RTL simulation time. The speed grade came out byte for byte as in run 20 and gave SIGNOFF PASS with 30 checks passed, every figure as in run 24. Record: `runs/25_release12.rst`.

The first release run of release 1.2, of commit `593c299` (run 22), ended with exit code 2 on the clamp-run miss: the testbench's clamp-edge search placed 15 of 16 patterns at 0.909 ns, so the speed grade's bench, gate-level, coverage and mutants checks failed while both release 1.1 databases passed. Commit `8509b09` fixes the search (run 23); its other changes, the clock check's RC values and one reader of the banned masters, leave every database byte for byte as it was. Record: `runs/22_release12.rst`.

Release 1.1 is commit `901cf40`. It signs off the frozen database and the ECO database after the scan-out gate ECO, so that `scan_out` is 0 in functional mode as the RTL states. Its release run (run 18) built everything from a clean clone with an empty build folder by one command, `make -j3 signoff SIGNOFF_FLAGS=--release`, in 132 minutes: both release 1.0 databases, the ECO on each, their views and own checks with the failing cases, and both whole sign-off runs with the release bars. Both gave SIGNOFF PASS with 30 checks passed (the record among them), the four databases came out byte for byte as in runs 15 to 17, and every sign-off figure equals the table above. The run ended with exit code 0 and no listed failure. Record: `runs/18_release11.rst`.

Release 1.0 is commit `96ab702`. It signs off the frozen database on the installed kit and the ECO database on the updated kit, and stays buildable from that commit. Its release run (run 14), `make -j2 signoff SIGNOFF_FLAGS=--release` from a clean clone in 129 minutes, gave SIGNOFF PASS on both (29 and 30 checks passed) and ended with the then listed miss of the four-state runs of both routed netlists (`scan_out` unknown in functional mode), which release 1.1 closes. Record: `runs/14_release.rst`.

## Status

RTL freeze is declared at commit `84f585a`, with the frozen outline above (derivation in `doc/specification.rst`, Frozen outline). After it an RTL change needs a reason from a report, a review or a failing test. Neither the kit update nor the scan-out gate changed RTL or tests, other than the four-state bench, which now also requires `scan_out` at 0. Release 1.2 changes no RTL; in the testbench it changes only the clamp-edge search (run 23). After release 1.3 the RTL changed for three faults found against the interface document, each with a testbench case that fails before the mend (run 30), and every database was laid out again from it (run 31) and signed off (runs 32 to 35).

Closed: the specification and interface with both design reviews (R1 to R17), the model checks of the list protocol, the RTL at full size, the self-checking testbench (twelve runs), synthesis and the placed netlist proved equal to the RTL, the frozen database to GDS and signed off, the kit update and the ECO database signed off on it, the scan-out gate on both databases with its proofs, the hand-off views of both release 1.1 databases with their own check, the speed grade `eqm_1100` at 0.909 ns signed off with its own checks and views (runs 24 and 25), the compact derivative `eqm_compact` in the chip's smaller slot signed off with its own checks and views (runs 26 to 28), the release run of release 1.3 with all four databases (run 28), the three RTL mends after it with their testbench cases (run 30), all four databases laid out again from the mended RTL (run 31) and each signed off by a whole sign-off run (runs 32 to 35), and the project's own checks (floorplan and keep-out, floorplan of each ECO against its start, banned instances, the scan-out gate, scan shift on every routed netlist, four-state reset simulation of the RTL, the synthesized netlist and both routed netlists of release 1.1, SLVT share, clock skew and macro leads, pin sides).

Open: a release run of this commit with the release bars, from a clean clone by one command, which has not been made, so release 1.3 stays the latest release; and the planned cell count (an estimate, in `signoff/pending`).

Known weaknesses:
- The bank that a cell takes is not visible at the ports, so the bench's worst link-write pattern reaches a queue level of 8, not the bound of 15; the bound is shown by the model check at its own size and asserted in every run of the project's bench builds (the sign-off command's bench reads only the ports and leaves it out).
- Surviving mutants change no port behaviour (bank 1's word order, and registers loaded every cycle with the value they load in their phase); run 8 and run 9 records.
- An APB access that overlaps a short core reset may be served before or after it instead of ending with an error; it is never lost or repeated (interface, Resets).
- Equivalence with the RTL runs with two clocks and x in the RTL treated as free, so glitches and crossings are not proved by it. The scan check covers shift only, at zero delay.
- Hold at FF keeps only 4.2 ps in the frozen database and 2.6 ps in the ECO database, both on scan paths inside the block, and the APB input `apb_pwdata[8]` keeps 4.5 and 4.4 ps (runs 32 and 33). Release 1.1 asks for a slack of 0; flat chip timing reads hold inside a block 4 to 6 ps worse than the block alone.
- At release 1.1's two levels the flow's scan stage ends each chain on a buffer, and the gate on each scan output comes from the gate ECO on the routed database (`make gate`); the speed grade and the compact derivative take the gate into the scan stage (`scan_out_gate`).
- Found and fixed: the testbench's search for clamp-edge cell times made at most 12 climbs for a pattern, and where a flow starts depends on the ratio of `clk` to `pclk`, so at 0.92 ns and below it placed 15 of 16 patterns (runs 21 and 22). It now climbs until each pattern is placed or a climb meets the clamp (run 23).
- The testbench waits half a clock period at its 1 ps precision, so `+period_ns=0.909` runs the speed grade's functional runs at 0.910 ns, as the sign-off command notes; timing at 0.909 ns is signed off by the timing checks (runs 24 and 34).
- The speed grade's own hold repair after routing aims at 12 ps, and sign-off reads +9.0 ps at FF at its worst end, the crossbar input `xb_data[466]` into its input flip-flop `u_ingress_3.in_data[82]`, against the 6 ps goal (run 34).
- The compact derivative misses its standard-cell area aim of 12,800 um² by 181.3 um² (12,981.3 um², run 35), under the 13,500 um² goal; half of its area is scan flip-flops. Downsizing after routing, tried outside the release on release 1.3's database (`make eqm_compact-downsize`, run 29), gave 12,752.6 um² there at +11.0 ps of setup at SS and +11.3 ps of hold at FF by the flow's own extraction, 0.7 ps under the flow's hold margin; it is not signed off and has not been run on this commit's database.
- The compact derivative's worst hold end keeps +10.0 ps at FF, the crossbar input `xb_data[95]` into its input flip-flop `u_ingress_0.in_data[95]`, against the 6 ps goal (run 35).
- On the mended RTL the sign-off command's mutants check caught 29 of 30 mutants (96.7%) and 17 of 20 in control logic (85%) in run 30 and in the sign-off runs of all four databases (runs 32 to 35); the survivors are 2 (`rtl/eqm_buffer.sv:59`), 93 (`rtl/eqm_desc.sv:68`), 98 (`rtl/eqm_alloc.sv:23`) and 102 (`rtl/eqm_sched.sv:219`, `u_sched.root_step` stuck at 1). No test for them was added with the three mends, whose change took in no other work; they stay listed.
- The egress room case reads only the ports: in the patterns of one low cycle in 2 to 5 the skipped cell times of release 1.3 gave the same words in the same cycles, so the case fails only in the patterns where they can be seen (run 30).
- The short APB reset case found its 15 ns pulse taken by the synchronizer in every repetition, so a missed pulse was not exercised (run 30).
- The timing repair may place the kit's clock inverter CKINVDC on a data or scan net; the own scan trace follows it since commit `1fe3841` (run 31).
- The congestion map that chose the compact derivative's macro places is OpenROAD's global route of the placed DEF, on its own grid and capacities; it ranks regions and arrangements, and the flow's own global route gives the usage per layer (run 26).
- A stage's stamp holds its inputs' paths as well as their SHA-256 sums, so a stage runs again when `BUILD` is spelled another way (a link, or the folder it names), with the same result.

The placed count is 84,204 cells at NFLOWS 24, the smallest size in range, against the planned 52,000: 84,188 laid out from the mended RTL and the 16 gates (runs 31 and 32). The plan's 12,600 flip-flops are fewer than the storage that the specification itself needs (17,708 at NFLOWS 24, derived in the specification, Units), and the link-write queues that the second review called for added about 9,000 cells, so the planned size is corrected to the measured one. The design is neither padded nor cut. The ECO database holds 96,159 placed cells, because every banned gate became two (run 33).

## Building and testing

| command | does |
|---|---|
| `make ci` | the landing check: the sign-off command's lock, design, bench, coverage and mutants checks, synthesis, floorplan and placement, the floorplan and scan check with its failing case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design; then the same for the speed grade, with its design and bench checks at 0.909 ns and its floorplan held to release 1.0's, and beside it for the compact derivative, with its design check, its floorplan check's failing cases and its pin order held to release 1.1's |
| `make bench` | every testbench run in Verilator |
| `make bench-sim` | every testbench run in the four-state simulator |
| `make model` | the list-protocol model checks (outside CI, needs rumur) |
| `make scan-shift`, `make scan-shift-final` | scan shift through all 16 chains of the placed or routed netlist |
| `make xprop` | four-state reset simulation of the RTL and the synthesized netlist |
| `make signoff` | releases 1.1 to 1.3: both release 1.0 databases, the scan-out gate ECO on each, the speed grade, the compact derivative, their hand-off views, the project's own checks and the whole sign-off run of each release 1.1 database, of the speed grade and of the compact derivative (outside CI; `SIGNOFF_FLAGS=--release` for the release bars, `--record` to renew `runs/signoff.csv`) |
| `make kit`, `make kit-eco` | the updated kit into `build/kit`, and the release 1.0 ECO database into `build/eco` |
| `make eco-before`, `make eco-after`, `make check-eco`, `make check-eco-bad` | the frozen and the ECO database measured on the updated kit, the ECO database's own checks and their failing cases |
| `make gate` | the scan-out gate ECO on both release 1.0 databases, into `build/gate_frozen` and `build/gate_eco` |
| `make gate-before`, `make gate-after` | timing of both modes at SS, TT and FF before and after the gate ECO, on each database's kit |
| `make check-gate`, `make check-gate-bad` | the own checks of both release 1.1 databases (floorplan and instances against release 1.0, gates, equivalences, scan shift, four-state run), and the failing cases on the release 1.0 netlist |
| `make gate-handoff`, `make handoff` | the hand-off views of both release 1.1 databases with their check, into `build/gate_frozen/handoff` and `build/gate_eco/handoff` (`doc/integration.rst`); `make handoff` writes those of `HANDOFF_DATABASE`, the installed-kit one unless set |
| `make check-views`, `make check-views-bad` | the views held to the layout and the block's timing, and the check's failing cases |
| `make model-faults` | the model checks' expected failures, such as a link-write queue one entry short |
| `make synth`, `make floorplan`, `make place` | the implementation stages, each rerun only when the content of its inputs changes |
| `make eqm_1100-STAGE` | a stage of the speed grade into `build/eqm_1100`, such as `make eqm_1100-place`, at its pinned 8 threads |
| `make eqm_1100-all` | the speed grade to GDS, its own checks and their failing cases, and its hand-off views into `build/eqm_1100/handoff` |
| `make eqm_1100-ci` | the speed grade's part of the landing check |
| `make eqm_compact-STAGE`, `make eqm_compact-all`, `make eqm_compact-ci` | the same for the compact derivative, into `build/eqm_compact` at 8 threads |
| `make congestion`, `make pin-map` | the congestion map of a placed design by floorplan region, and the pin map of a routed one (`make eqm_compact-congestion`, for example) |
| `make compact-bumps` | the compact slot's bump list, `signoff/bumps_compact.toml` |
| `make eqm_compact-downsize` | the area recovery trial on the compact derivative's routed database, into `build/eqm_compact/5_downsize.odb`; no release target reads it; run 29 ran it at commit `0fe0573` on release 1.3's database |

The test command is `make ci`, which `.ci/run` calls. From a clean clone of commit `9a0c88e` with an empty environment (no `HOME` contents, `PATH` and `TMPDIR` only) it passed every part, the speed grade's and the compact derivative's included, in 24 minutes 12 seconds, with nothing beside it (after runs 32 to 35). Build products go to `build/`, which may be a link to a cache folder. The tools, their versions and the step each one runs are listed in `tools/README.rst`. The sign-off command `signoff` is needed for the bench and the sign-off, and only its SIGNOFF PASS signs the design off.

## Documents

The specification is `doc/specification.rst`, the port and register behaviour `doc/interface.rst`, the list protocol and its model checks `doc/protocol.rst`, the review table `doc/design_review.rst`, and the notes for the chip team `doc/integration.rst`. Each run that decided something has a record in `runs/`.
