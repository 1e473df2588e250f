Run 10: the updated kit and the frozen database on it
=====================================================

``make kit`` built the updated kit from the installed platform into the build folder (commit 89a9b27), and ``make eco-before`` measured the frozen routed database of run 7 on it, with no edit. This is the "before" of the ECO.

The banned list is derived from the Liberty files by rule (specification, Kit update and ECO)::

   kit: banned AOI/OAI gates of over 4 inputs: 66 masters (LVT 22, RVT 22, SLVT 22)
   kit: banned SLVT clock gates: 10 masters (SLVT 10)
   kit: banned SLVT flip-flops: 17 masters (SLVT 17)
   kit: banned SLVT latches: 6 masters (SLVT 6)
   kit: banned masters in all: 99

The wire capacitance of M2 to M7 rose by 15% in the layer RC values, the LEF and the rules, and stayed on M1, M8 and M9 (sums of the coupling and fringe columns of each layer's tables)::

   kit: layer RC M2 (fF/um): 1.84542E-01 -> 2.12223E-01
   kit: LEF M2 CPERSQDIST (pF/um2): none -> 1.179018E-02
   kit: rules M1 coupling + fringe, summed over 160 rows: 6.671665E-03 -> 6.671665E-03
   kit: rules M2 coupling + fringe, summed over 244 rows: 1.386188E-02 -> 1.594117E-02
   kit: rules M8 coupling + fringe, summed over 205 rows: 1.366836E-02 -> 1.366836E-02

The frozen design holds 12,452 banned gates and no banned sequential cell, since flip-flops, clock gates and clock cells are LVT. The largest classes are AOI221 (4,118), OAI322 (3,943), OAI221 (1,517), AOI322 (1,190), OAI321 (879) and OAI32 (529), nearly all RVT. Synthesis had picked these complex gates freely, and a ban on them could not be foreseen at freeze.

The frozen database still meets every timing target on the new wires, with less margin. The crossbar buses lost 27 ps at SS against the flow's figure on the installed kit, the read chain 46 ps. The clock tree runs on M4 to M7 and slowed by about 15 ps at SS, evenly, so skew and macro leads hardly moved. The flow's timing of run 7 extracted with the platform's layer resistances. Both measures here extract as the ECO does, with wire resistance from the rules and via resistance from the kit's values, as a session reading the DEF does.

==============================================  ================================  ===============================
figure                                          frozen, installed kit (run 7)     frozen, updated kit (this run)
==============================================  ================================  ===============================
banned instances                                n/a                               12,452 (all AOI/OAI of 5 to 9 inputs)
setup WNS at SS, func                           +28.1 ps (flow), +37.6 (run 8)    +16.7 ps, TNS 0
crossbar buses, setup at SS                     +74.5 ps                          +47.5 ps
read chain, setup at SS                         +353.8 ps                         +308.3 ps
stamping, setup at SS                           worst path of run 8               +16.8 ps
hold at FF                                      +5.0 ps (flow), +2.5 (run 8)      +3.7 ps, TNS 0
scan inputs, hold at FF                         +2.5 ps (run 8)                   +4.4 ps
slew, capacitance and fanout misses             0                                 0, 0, 0
register farthest from the clock mean           26.7 ps SS, 19.7 FF               25.5 ps SS, 20.9 FF
least macro clock lead                          40.4 ps FF                        39.3 ps FF (bank 1), 77.7 SS
largest clock-pin slew at TT                    32.7 ps                           34.7 ps
clock insertion, mean at SS                     323.0 ps                          337.7 ps
SLVT share                                      1.99%                             1.99%
==============================================  ================================  ===============================

Shift mode has the same hold figures and over 5 ns of setup slack. The sign-off command was not run on the frozen database with the updated kit; the ECO database is what that kit signs off.
