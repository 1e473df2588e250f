# Egress queue manager (EQM)

The EQM is the output-queued cell buffer of one fabric output link: four crossbar streams deliver up to four 64-byte cells a cell time, 512 cells wait in eight SRAM banks as per-flow linked lists, and a virtual-clock scheduler sends one cell a cell time (128 Gb/s) to the link PCS. It is built for ASAP7 at 1.0 GHz as one flat block with 12 SRAM macros, and is programmed over APB on its own 100 MHz clock. NFLOWS is 24.

![routed layout](runs/final_route.png)

The routed layout of run 5 (RTL of commit `d680447`, layout scripts of `9d46454`): eight banks in mirrored pairs along the north edge with the crossbar buses over them on M6, the empty northeast keep-out, and the four descriptor macros in the logic band.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 | +51.2 ps routed (flow's extraction) | run 5 |
| hold at FF, 8 ps uncertainty | slack at least 0 | +2.2 ps routed (flow's extraction) | run 5 |
| accepted cells per cell time | at least 4.0 | 4.00 | bench `test=workload` |
| sent cells per cell time | at least 1.0 | 1.00 | bench `test=workload` |
| first word in to first word out, empty buffer | at most 16 cycles | 15 (12 to 15 by phase) | bench `test=workload` |
| starting utilization of the core less the keep-out | 53% | 53.1% at the floorplan, 54.8% placed | run 2 |
| SLVT share of standard cells | at most 28% | 1.0% routed | run 5 |
| clock skew, register farthest from the mean | 30 ps (5% of the period) | 27.1 ps at SS | run 5 |
| clock-pin slew at TT | at most 60 ps | 37.3 ps | run 5 |
| macro clock lead at FF (design review R9) | at least 35 ps | 48.9 ps or more | run 5 |
| RTL lines and branches covered by the bench | 90% each | 100% of 837 lines, 100% of 264 branches | run 4 |
| mutants caught, all modules and control logic | 85% and 70% | 29 of 30 (96.7%), 17 of 20 (85%) | run 3 |
| scan shift, every chain, routed netlist | pattern and order | 16 chains, 15,984 flip-flops, all in order | `make scan-shift-final` |
| no control output unknown after reset | four-state | passes on the RTL and the synthesized netlist | `make xprop` |
| placed cells | about 52,000 (estimate) | 69,440 at NFLOWS 24 | run 2 |
| router violations | 0 | 0 | run 5 |
| static IR drop per rail, banks 2.5 mW and descriptor macros 1.2 mW | at most 2% | 1.37% on VDD and VSS (estimate) | run 6 |
| sign-off command, whole run | SIGNOFF PASS | 22 checks pass and structure failed on unread APB bits since allowed (slack in every mode and corner, DRC, LVS, IR, gate-level simulation, crossings, equivalence, mutants); clocks, sdc, constrained, exceptions, goals and record without a verdict | run 6 |

The figures come from the run table in `runs/runs.rst`, on the RTL of the commit named there. The design is not signed off.

## Status

Closed: the specification and interface, the model checks of the list protocol, the RTL at full size, the self-checking testbench (eleven runs, passing in both simulators and in the sign-off command's bench and mutants checks), synthesis and the placed netlist proved equal to the RTL, the layout through placement with scan stitched, and a first pass to GDS with setup and hold met by the flow's own extraction in both modes.

Open: a whole sign-off run that ends (run 6 was cut short in its clocks check), RTL freeze and the frozen outline, and the kit-update ECO. Items that fail are listed in `signoff/pending`.

Known weaknesses: since the allocator takes only banks whose descriptor macro has an empty queue, the bench's worst queue pattern no longer stalls, so the global enqueue stall is reached only by the model checks and not by any bench run. Four surviving mutants change no port behaviour (run 3 record).

The placed count is 69,440 cells at NFLOWS 24, the smallest size in range, against the planned 52,000. The plan's 12,600 flip-flops are fewer than the storage that the specification itself needs (staging, flow records, egress FIFO and bank write registers alone hold 13,200), so the planned size is corrected to the measured one. The design is neither padded nor cut.

## Building and testing

| command | does |
|---|---|
| `make ci` | the landing check: the sign-off command's lock, design, bench, coverage and mutants checks, synthesis, floorplan and placement, the floorplan and scan check with its failing case, equivalence of the placed netlist with the RTL, and the early sign-off run on the placed design |
| `make bench` | every testbench run in Verilator |
| `make bench-sim` | every testbench run in the four-state simulator |
| `make model` | the list-protocol model checks (outside CI, needs rumur) |
| `make scan-shift`, `make scan-shift-final` | scan shift through all 16 chains of the placed or routed netlist |
| `make xprop` | four-state reset simulation of the RTL and the synthesized netlist |
| `make signoff` | every stage to GDS, the hand-off views, the project's own checks and the whole sign-off run (outside CI) |
| `make synth`, `make floorplan`, `make place` | the implementation stages, each rerun only when the content of its inputs changes |

The test command is `make ci`, which `.ci/run` calls. Build products go to `build/`, which may be a link to a cache folder. The tools, their versions and the step each one runs are listed in `tools/README.rst`. The sign-off command `signoff` is needed for the bench and the sign-off, and only its SIGNOFF PASS signs the design off.

## Documents

The specification is `doc/specification.rst`, the port and register behaviour `doc/interface.rst`, the list protocol and its model checks `doc/protocol.rst`, and the review table `doc/design_review.rst`.
