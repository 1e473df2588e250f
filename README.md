# Egress queue manager (EQM)

The EQM is the output-queued cell buffer of one fabric output link: four crossbar streams deliver up to four 64-byte cells a cell time, 512 cells wait in eight SRAM banks as per-flow linked lists, and a virtual-clock scheduler sends one cell a cell time (128 Gb/s) to the link PCS. It is built for ASAP7 at 1.0 GHz as one flat block with 12 SRAM macros, and is programmed over APB on its own 100 MHz clock. NFLOWS is 24.

![routed layout](runs/final_route.png)

The routed layout of run 7 (frozen RTL and outline of commit `84f585a`, layout scripts of `c91e0df`): eight banks in mirrored pairs along the north edge with the crossbar buses over them on M6, the empty northeast keep-out, and the four descriptor macros in the logic band.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +37.6 ps | run 8 (flow: +28.1 ps, run 7) |
| hold at FF, 8 ps uncertainty | slack at least 0 | +2.5 ps | run 8 (flow: +5.0 ps, run 7) |
| accepted cells per cell time | at least 4.0 | 4.00, and 4.00 in the worst link-write pattern | bench `test=workload`, `test=queue_stall` |
| sent cells per cell time | at least 1.0 | 1.00 | bench `test=workload` |
| first word in to first word out, empty buffer | at most 16 cycles | 15 (12 to 15 by phase) | bench `test=workload` |
| virtual-clock sharing above rate (design review R13) | 16:1 for increments 1,024 and 16,384 | 15.95:1 | bench `test=clamp` |
| starting utilization of the core less the keep-out | 53% | 53.03% at the floorplan, 54.97% placed | run 7 |
| frozen outline | derived at 53% | die 249.912 x 192.240 um, core 247.104 x 190.080 um, keep-out 48.06 um | run 7 |
| SLVT share of standard cells | at most 28% (aim 22% at freeze) | 1.99% routed | run 7 |
| clock skew, register farthest from the mean | 30 ps (5% of the period) | 26.7 ps at SS, 18.4 at TT, 19.7 at FF | run 7 |
| clock-pin slew at TT | at most 60 ps | 32.7 ps | run 7 |
| macro clock lead at FF (design review R9) | at least 35 ps | 40.4 ps or more | run 7 |
| RTL lines and branches covered by the bench | 90% each | 100% of 850 lines, 100% of 265 branches | run 8 |
| mutants caught, all modules and control logic | 85% and 70% | 29 of 30 (96.7%), 17 of 20 (85%) | run 8 |
| scan shift, every chain, routed netlist | pattern and order | 16 chains, 17,708 flip-flops, all in order | `make scan-shift-final`, run 7 |
| no control output unknown after reset | four-state | passes on the RTL and the synthesized netlist | `make xprop`, run 7 |
| placed cells | about 52,000 (estimate) | 82,902 at NFLOWS 24 (listed in `signoff/pending`) | run 7 |
| router violations | 0 | 0 | run 7 |
| static IR drop per rail, banks 2.5 mW and descriptor macros 1.2 mW | at most 2% | 1.41% on VDD, 1.33% on VSS (estimate: macro power as stated) | run 8 |
| sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 with nothing to judge | run 8 |

The figures come from the run table in `runs/runs.rst`. Flow figures are the flow's own timing on its extraction; the sign-off command's are those of run 8, recorded in `runs/signoff.csv`. The design is signed off by run 8, on the layout of commit `c91e0df` with the sign-off configuration and pending list of commit `a5aab6e`.

## Status

RTL freeze is declared at commit `84f585a`, with the frozen outline above (derivation in `doc/specification.rst`, Frozen outline). After it an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface with both design reviews (R1 to R17), the model checks of the list protocol with queues of NFLOWS/2 + 3 entries and no stall, the RTL at full size, the self-checking testbench (twelve runs, passing in both simulators and in the sign-off command's bench), synthesis and the placed netlist proved equal to the RTL, the layout to GDS with setup, hold and clock checks met, and the project's own checks (floorplan and keep-out, scan shift on the routed netlist, four-state reset simulation, SLVT share, clock skew and macro leads, pin sides). The whole sign-off run 8 passed in both modes at SS, TT and FF.

Open: the planned cell count (an estimate; `signoff/pending`) and the kit-update ECO. Items that fail stand in `signoff/pending`.

Known weaknesses:
- The bank that a cell takes is not visible at the ports, so the bench's worst link-write pattern reaches a queue level of 8, not the bound of 15; the bound is shown by the model check at its own size and asserted in every run of the project's bench builds (the sign-off command's bench reads only the ports and leaves it out).
- Four surviving mutants change no port behaviour (bank 1's word order, and three registers loaded every cycle with the value they load in their phase); run 8 record.
- An APB access that overlaps a short core reset may be served before or after it instead of ending with an error; it is never lost or repeated (interface, Resets).
- Equivalence runs with two clocks and x in the RTL treated as free, so glitches and crossings are not proved by it. The scan check covers shift only, at zero delay.
- A stage's stamp holds its inputs' paths as well as their SHA-256 sums, so a stage runs again when `BUILD` is spelled another way (a link, or the folder it names), with the same result.

The placed count is 82,902 cells at NFLOWS 24, the smallest size in range, against the planned 52,000. The plan's 12,600 flip-flops are fewer than the storage that the specification itself needs (staging, flow records, egress FIFO and bank write registers alone hold 13,200), and the link-write queues that the second review called for added about 9,000 cells, so the planned size is corrected to the measured one. The design is neither padded nor cut.

## Building and testing

| command | does |
|---|---|
| `make ci` | the landing check: the sign-off command's lock, design, bench, coverage and mutants checks, synthesis, floorplan and placement, the floorplan and scan check with its failing case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design |
| `make bench` | every testbench run in Verilator |
| `make bench-sim` | every testbench run in the four-state simulator |
| `make model` | the list-protocol model checks (outside CI, needs rumur) |
| `make scan-shift`, `make scan-shift-final` | scan shift through all 16 chains of the placed or routed netlist |
| `make xprop` | four-state reset simulation of the RTL and the synthesized netlist |
| `make signoff` | every stage to GDS, the hand-off views, the project's own checks and the whole sign-off run (outside CI, about 80 minutes for the sign-off run; add `--record` by hand to renew `runs/signoff.csv`) |
| `make model-faults` | the model checks' expected failures, such as a link-write queue one entry short |
| `make synth`, `make floorplan`, `make place` | the implementation stages, each rerun only when the content of its inputs changes |

The test command is `make ci`, which `.ci/run` calls. From a clean clone of commit `b619669` with an empty environment it passed every part in 15 minutes 45 seconds. Build products go to `build/`, which may be a link to a cache folder. The tools, their versions and the step each one runs are listed in `tools/README.rst`. The sign-off command `signoff` is needed for the bench and the sign-off, and only its SIGNOFF PASS signs the design off.

## Documents

The specification is `doc/specification.rst`, the port and register behaviour `doc/interface.rst`, the list protocol and its model checks `doc/protocol.rst`, the review table `doc/design_review.rst`, and the notes for the chip team `doc/integration.rst`. Each run that decided something has a record in `runs/`.
