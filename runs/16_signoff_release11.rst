Runs 16 and 17: whole sign-off runs of the release 1.1 databases
================================================================

Run 16 ran ``signoff run signoff/eqm.toml --record -j 8`` on the installed-kit database of run 15 (``build/gate_frozen``), and run 17 ran ``signoff run signoff/eqm.toml -D variant=eco --record -j 8`` on the updated-kit database (``build/gate_eco``). Both variants compare ``scan_out`` in the equivalence and RTL checks with ``scan_en`` and ``test_mode`` at 0, and their frozen tables start from the release 1.0 database of the same kit, keeping pins, pin order, outline and placement. The ECO variant's reference netlist is the installed-kit netlist of release 1.1, scan included.

An earlier whole run of the installed-kit database, on the first form of the ECO (a gate in place of each port buffer), failed ``electrical`` on the port-buffer rule and was stopped after 6 minutes. Run 15 records it.

Verdicts
--------

Run 16 took 50 minutes and run 17 took 48::

   SIGNOFF PASS eqm-frozen: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eqm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========  ======================================================  ======================================================
check       run 16, installed kit                                   run 17, updated kit
==========  ======================================================  ======================================================
frozen      4 of 4: pins, pin order, outline and placement as in    4 of 4, the same against the release 1.0 ECO database;
            release 1.0; 16 cells added, 0 removed, resized or      16 added, 0 removed, resized or moved, 33 nets
            moved, 33 nets rerouted
equiv       6 of 6 with ``scan_en`` and ``test_mode`` at 0          6 of 6: 184 of 184 outputs and 17,708 registers equal
                                                                    to the installed-kit netlist of release 1.1
rtl         6 of 6 with ``scan_en`` and ``test_mode`` at 0,         6 of 6, the same
            184 of 184 outputs, ``scan_out`` among them
structure   7 of 7, no constant output                              7 of 7
slack       36 of 36: setup +37.6 ps at SS, hold +2.6 ps at FF      36 of 36: setup +25.4 ps at SS, hold +4.6 ps at FF
electrical  13 of 13, every port behind a buffer                    13 of 13
clocks      16 of 16: port registers within 21.7 ps of the mean,    16 of 16: within 23.2 ps, clock-pin slew 35.8 ps
            clock-pin slew 33.4 ps at TT
ir          1.41% on VDD, 1.33% on VSS                              1.42% on VDD
power       81.3 mW at TT                                           82.2 mW at TT
gatesim     24 of 24, synthesized and final netlist                 24 of 24
mutants     96.7% over all modules, 90% in control logic            96.7% and 90%
drc, lvs    pass (the deck on 100 of 500 windows)                   pass
==========  ======================================================  ======================================================

Scan ports
----------

The sign-off command's timing of the scan ports, read from its per-endpoint tables (``timing/MODE/CORNER/sta.tsv``), against the release 1.0 runs of the same databases:

=====================================  ==================  ==================  ==================  ==================
slack                                  installed, 1.0      installed, 1.1      updated, 1.0        updated, 1.1
=====================================  ==================  ==================  ==================  ==================
func scan_out setup at SS              +191.0 ps           no timed path       +170.1 ps           no timed path
func scan_out hold at FF               +63.5 ps            no timed path       +66.9 ps            no timed path
shift scan_out setup at SS             +5,141.0 ps         +5,113.7 ps         +5,120.1 ps         +5,096.9 ps
shift scan_out hold at FF              +63.5 ps            +73.5 ps            +66.9 ps            +77.5 ps
scan_in hold at FF (both modes)        +2.5 ps, [7]        +2.6 ps, [7]        +10.5 ps, [10]      +10.4 ps, [10]
=====================================  ==================  ==================  ==================  ==================

In functional mode the scan outputs are constants under ``test_mode`` at 0, and the sign-off command times nothing at them. It judges this correctly. Its constraint checks found every output with its output delay and no unconstrained endpoint, and its timed endpoints fell from 73,887 to 73,871, the 16 scan outputs. No pending row is needed for them. The hold slack of the whole installed-kit database stays at the first flip-flop of ``scan_in[7]``. It rose by 0.1 ps where the rerouted ``test_mode`` net changed the coupling beside that path.

Against release 1.0
-------------------

================================  ===================  ===================  ===================  ===================
figure (sign-off)                 installed, 1.0       installed, 1.1       updated, 1.0         updated, 1.1
================================  ===================  ===================  ===================  ===================
setup WNS at SS                   +37.6 ps             +37.6 ps             +24.4 ps             +25.4 ps
hold WNS at FF                    +2.5 ps              +2.6 ps              +4.6 ps              +4.6 ps
placed cells                      83,042               83,058               95,424               95,440
cell area                         12,438.2 um²         12,439.6 um²         13,514.1 um²         13,515.6 um²
signal wire                       812,295 um           812,563 um           832,259 um           832,529 um
power at TT                       81.31 mW             81.31 mW             82.2 mW              82.2 mW
IR drop, VDD                      1.41%                1.41%                1.42%                1.42%
================================  ===================  ===================  ===================  ===================

The updated-kit database gained 1.0 ps of setup at SS, on the path that run 15 found 0.8 ps better by the project's own extraction: the capture clock of ``u_stamp.arithmetic[2].multiple[1].excess[9]`` arrives later, after the rerouted ``test_mode`` net left a clock branch.

Both runs wrote their main figures to ``runs/signoff.csv`` (``--record``), which the release run compares.
