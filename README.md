# Egress queue manager (EQM)

The EQM is the output-queued cell buffer of one fabric output link: four crossbar streams deliver up to four 64-byte cells a cell time, 512 cells wait in eight SRAM banks as per-flow linked lists, and a virtual-clock scheduler sends one cell a cell time (128 Gb/s) to the link PCS. It is built for ASAP7 at 1.0 GHz as one flat block with 12 SRAM macros, and is programmed over APB on its own 100 MHz clock. NFLOWS is 24.

![routed layout](runs/final_route.png)

The routed layout of the frozen database (run 7: frozen RTL and outline of commit `84f585a`, layout scripts of `c91e0df`): eight banks in mirrored pairs along the north edge with the crossbar buses over them on M6, the empty northeast keep-out, and the four descriptor macros in the logic band. The ECO database keeps this floorplan (`runs/eco_route.png`).

Two databases are signed off. The frozen database is the block on the installed kit. The ECO database is the frozen one taken through the kit update by ECO (`eco/`): the updated kit bans SLVT sequential cells and inverting AND-OR and OR-AND gates of more than four inputs and adds 15% to the wire capacitance of M2 to M7, and the ECO replaced the frozen database's 12,452 banned gates and repaired timing on the new wires.

## Targets and results

| target | limit | frozen database, installed kit | ECO database, updated kit |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +37.6 ps (run 9) | +24.4 ps (run 13) |
| hold at FF, 8 ps uncertainty | slack at least 0 | +2.5 ps (run 9) | +4.6 ps (run 13) |
| accepted cells per cell time | at least 4.0 | 4.00, and 4.00 in the worst link-write pattern (run 9) | the same RTL, 4.00 and 4.00 (run 13) |
| sent cells per cell time | at least 1.0 | 1.00 (run 9) | 1.00 (run 13) |
| first word in to first word out, empty buffer | at most 16 cycles | 15, 12 to 15 by phase (run 9) | 15 (run 13) |
| virtual-clock sharing above rate (design review R13) | 16:1 for increments 1,024 and 16,384 | 15.95:1 (run 9) | 15.95:1 (run 13) |
| starting utilization of the core less the keep-out | 53% | 53.03% at the floorplan, 54.97% placed, 56.10% routed (run 7) | the same floorplan, 58.50% routed (run 11) |
| frozen outline (die area goal) | 48,042 to 48,044 um² | 48,043 um², 249.912 x 192.240 um (run 9) | 48,043 um², outline, pins and macros as frozen (runs 11, 13) |
| SLVT share of standard cells | at most 28% | 1.99% (run 7) | 1.62% (run 11) |
| banned instances on the updated kit | 0 | 12,452 (run 10) | 0 (run 11) |
| equivalence | to the RTL; ECO to the frozen netlist | proved to the RTL (run 9) | proved to the frozen routed netlist, scan included, and to the RTL (runs 11, 13) |
| clock skew, register farthest from the mean | 30 ps (5% of the period) | 26.7 ps at SS, 18.4 at TT, 19.7 at FF (run 7) | 25.7 ps at SS, 19.0 at TT, 20.9 at FF (run 11) |
| clock-pin slew at TT | at most 60 ps | 32.7 ps own, 33.4 sign-off (runs 7, 9) | 34.7 ps own, 35.8 ps sign-off (runs 11, 13) |
| macro clock lead at FF (design review R9) | at least 35 ps | 40.4 ps or more (run 7) | 40.0 ps or more (run 11) |
| RTL lines and branches covered by the bench | 90% each | 100% of lines and branches (run 9) | 100% (run 13) |
| mutants caught, all modules and control logic | 85% and 70% | 96.7% and 90% (run 9) | 96.7% and 90% (run 13) |
| scan shift, every chain, routed netlist | pattern and order | 16 chains, 17,708 flip-flops, all in order (run 7) | the same (run 11) |
| no control output unknown after reset | four-state | control outputs known on the RTL, the synthesized and the routed netlist; the routed netlist's scan_out is unknown (listed miss; runs 7, 14) | control outputs known; scan_out unknown as in the frozen routed netlist (listed miss; run 14) |
| placed cells | about 52,000 (estimate) | 83,042 (run 9; listed in `signoff/pending`) | 95,424 (run 13) |
| router violations | 0 | 0 (run 9) | 0 (run 13) |
| static IR drop per rail, banks 2.5 mW and descriptor macros 1.2 mW | at most 2% | 1.41% on VDD (run 9, estimate) | 1.42% on VDD (run 13, estimate) |
| sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (run 9); 29 with the release bars (run 14) | SIGNOFF PASS, 29 checks passed (run 13); 30 with the release bars (run 14) |

The figures come from the run table in `runs/runs.rst` and the records beside it, and the sign-off command's main figures of both databases are in `runs/signoff.csv`. Own figures (runs 7, 10 and 11) are the project's scripts on their own extraction; sign-off figures are the command's. Figures that rest on the macros' typical-only views (timing of macro paths, power, drop) are estimates. The frozen database is signed off by run 9 on the layout scripts of commit `c91e0df`, the ECO database by run 13 on the ECO scripts of commit `d0641d9`, and both again by the release run 14 from a clean clone of commit `96ab702`, with the same figures.

## Release 1.0

Release 1.0 is commit `96ab702` (tag `v1.0`). It signs off the frozen database on the installed kit and the ECO database on the updated kit. Its release run (run 14) built everything from a clean clone with an empty build folder by one command, `make -j2 signoff SIGNOFF_FLAGS=--release` in 129 minutes: the frozen database, its views and own checks, the kit update, the ECO database, its views and own checks, and the sign-off command with the release bars on each database. The frozen database gave SIGNOFF PASS with 29 checks passed, the ECO database SIGNOFF PASS with 30 checks passed (the frozen-layout comparison among them), and every figure equals the table above. The run ends with the listed miss of the four-state runs of both routed netlists (`scan_out` unknown in functional mode). Record: `runs/14_release.rst`.

## Status

RTL freeze is declared at commit `84f585a`, with the frozen outline above (derivation in `doc/specification.rst`, Frozen outline). After it an RTL change needs a reason from a report, a review or a failing test. The kit update changed no RTL and no test.

Closed: the specification and interface with both design reviews (R1 to R17), the model checks of the list protocol, the RTL at full size, the self-checking testbench (twelve runs), synthesis and the placed netlist proved equal to the RTL, the frozen database to GDS and signed off, the kit update and the ECO database signed off on it, the hand-off views of both databases with their own check, and the project's own checks (floorplan and keep-out, frozen floorplan of the ECO database, banned instances, scan shift on both routed netlists, four-state reset simulation of the RTL and the synthesized netlist, SLVT share, clock skew and macro leads, pin sides).

Open: the planned cell count (an estimate) and the four-state simulation of the routed netlists, which finds `scan_out` unknown (both in `signoff/pending`).

Known weaknesses:
- The bank that a cell takes is not visible at the ports, so the bench's worst link-write pattern reaches a queue level of 8, not the bound of 15; the bound is shown by the model check at its own size and asserted in every run of the project's bench builds (the sign-off command's bench reads only the ports and leaves it out).
- Surviving mutants change no port behaviour (bank 1's word order, and registers loaded every cycle with the value they load in their phase); run 8 and run 9 records.
- An APB access that overlaps a short core reset may be served before or after it instead of ending with an error; it is never lost or repeated (interface, Resets).
- Equivalence with the RTL runs with two clocks and x in the RTL treated as free, so glitches and crossings are not proved by it. The scan check covers shift only, at zero delay.
- The four-state reset simulation fails on both routed netlists (`make xprop-final`, `make eco-xprop`, listed in `signoff/pending`): each `scan_out` follows the last flip-flop of its chain, which has no reset, so it is unknown in functional mode until that flip-flop is written. Every control output is known. The RTL and the synthesized netlist, which has no chains yet, pass. `make signoff` runs both and ends with their failure.
- Hold at FF keeps only 2.5 ps in the frozen database (at the first flip-flop of scan_in[7]) and 4.6 ps in the ECO database.
- A stage's stamp holds its inputs' paths as well as their SHA-256 sums, so a stage runs again when `BUILD` is spelled another way (a link, or the folder it names), with the same result.

The placed count is 83,042 cells at NFLOWS 24 (82,902 logic cells and 140 tie cells), the smallest size in range, against the planned 52,000. The plan's 12,600 flip-flops are fewer than the storage that the specification itself needs (17,708 at NFLOWS 24, derived in the specification, Units), and the link-write queues that the second review called for added about 9,000 cells, so the planned size is corrected to the measured one. The design is neither padded nor cut. The ECO database holds 95,424 placed cells, because every banned gate became two.

## Building and testing

| command | does |
|---|---|
| `make ci` | the landing check: the sign-off command's lock, design, bench, coverage and mutants checks, synthesis, floorplan and placement, the floorplan and scan check with its failing case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design |
| `make bench` | every testbench run in Verilator |
| `make bench-sim` | every testbench run in the four-state simulator |
| `make model` | the list-protocol model checks (outside CI, needs rumur) |
| `make scan-shift`, `make scan-shift-final` | scan shift through all 16 chains of the placed or routed netlist |
| `make xprop` | four-state reset simulation of the RTL and the synthesized netlist |
| `make signoff` | both databases to GDS, the kit update, the hand-off views of both, the project's own checks and the whole sign-off run of each database, then the four-state runs of the routed netlists (outside CI, about 2 hours 20 minutes with `-j2`; `SIGNOFF_FLAGS=--release` for the release bars, `--record` to renew `runs/signoff.csv`) |
| `make kit`, `make kit-eco` | the updated kit into `build/kit`, and the ECO database into `build/eco` |
| `make eco-before`, `make eco-after` | the frozen and the ECO database measured on the updated kit |
| `make check-eco`, `make check-eco-bad` | the project's checks of the ECO database, and their failing cases on the frozen database and a spoiled copy |
| `make handoff`, `make eco-handoff` | the hand-off views of each database, into `build/eqm/handoff` and `build/eco/handoff` (`doc/integration.rst`) |
| `make check-views`, `make check-views-bad` | the views held to the layout and the block's timing, and the check's failing cases |
| `make model-faults` | the model checks' expected failures, such as a link-write queue one entry short |
| `make synth`, `make floorplan`, `make place` | the implementation stages, each rerun only when the content of its inputs changes |

The test command is `make ci`, which `.ci/run` calls. From a clean clone of commit `8fec50e` with an empty environment it passed every part in 10 minutes 46 seconds. Build products go to `build/`, which may be a link to a cache folder. The tools, their versions and the step each one runs are listed in `tools/README.rst`. The sign-off command `signoff` is needed for the bench and the sign-off, and only its SIGNOFF PASS signs the design off.

## Documents

The specification is `doc/specification.rst`, the port and register behaviour `doc/interface.rst`, the list protocol and its model checks `doc/protocol.rst`, the review table `doc/design_review.rst`, and the notes for the chip team `doc/integration.rst`. Each run that decided something has a record in `runs/`.
