Run 15: scan-out gate ECO on both databases
===========================================

Release 1.0 drove each ``scan_out`` from the last flip-flop of its chain through the port buffer beside its south pin, so in functional mode the 16 scan outputs followed mission data, and the four-state run of both routed netlists found them unknown after reset (1241 misses, all ``scan_out``). The RTL ties them to 0. ``make gate`` (``eco/gate.tcl``, 4 threads) replaced each of the 16 port buffers with ``AND2x2_ASAP7_75t_L`` of the chain end and ``test_mode`` on the two routed databases of release 1.0, each into its own folder: ``build/gate_frozen`` from the frozen database on the installed kit and ``build/gate_eco`` from the ECO database on the updated kit. Each took about 30 s.

Every gate found room on its buffer's own sites and the one filler cell next to them, and no other cell moved. Only the 33 touched nets were routed again (16 chain-end nets, 16 ``scan_out`` nets and ``test_mode``)::

   gate.route: 33 nets to route again
   gate.route: 0 violations after detailed routing
   gate.cells: 16 fill_removed
   gate.cells: 16 buffer_removed
   gate.cells: 16 gate_added
   gate.cells: 44 fill_added
   gate.cells: 92 instances changed, 0 of them not named by the ECO

The floorplan comparison of ``make check-gate`` read both DEFs against those of release 1.0::

   PASS frozen.instances: 209108 instances, 60 added, 32 removed, 0 changed master, 0 moved; 0 changed but not named [], 0 named but unchanged []
   INFO frozen.nets: 85497 nets, 33 with new wires or connections, 33 of the 33 that the ECO routes again, 0 others moved by the router []
   PASS frozen.connections: 0 nets outside the ECO's with other connections []
   PASS frozen.supplies: power and ground wires as released

==============================  =====================  =====================
change                          installed kit          updated kit
==============================  =====================  =====================
gates added                     16                     16
port buffers removed            16                     16
fill cells removed / added      16 / 44                16 / 47
instances changed               92, all named          95, all named
nets routed again               33                     33
other nets with moved wires     0                      0
routing violations              0                      0
==============================  =====================  =====================

Timing
------

``make gate-before gate-after`` extracted each database with the rules of its kit and timed both modes at SS, TT and FF. Only the scan outputs changed. In functional mode they are now constants and have no timed path. In shift mode their hold grew by about 1 ps. The setup slack of the updated-kit database rose by 0.8 ps at SS because its worst path (``u_stamp.rate[32]`` to ``u_stamp.arithmetic[2].multiple[1].excess[9]``) is captured 0.9 ps later: a clock branch near the rerouted ``test_mode`` net lost some coupling.

==========================================  ===================  ===================  ===================  ===================
figure (own extraction)                     installed, 1.0       installed, 1.1       updated, 1.0         updated, 1.1
==========================================  ===================  ===================  ===================  ===================
func setup WNS at SS                        +28.1 ps             +28.1 ps             +13.4 ps             +14.2 ps
func hold WNS at FF                         +5.0 ps              +5.0 ps              +5.2 ps              +5.2 ps
func scan outputs, setup at SS              +159.1 ps            no timed path        +126.1 ps            no timed path
func scan outputs, hold at FF               +53.8 ps             no timed path        +52.5 ps             no timed path
shift setup WNS at SS                       +5109.1 ps           +5103.4 ps           +5076.1 ps           +5075.4 ps
shift hold WNS at FF                        +5.0 ps              +5.0 ps              +5.2 ps              +5.2 ps
shift scan inputs, hold at FF               +5.1 ps              +5.1 ps              +11.3 ps             +11.3 ps
shift scan outputs, hold at FF              +53.8 ps             +54.9 ps             +52.5 ps             +53.6 ps
slew, capacitance and fanout misses         0                    0                    0                    0
==========================================  ===================  ===================  ===================  ===================

The worst shift-mode setup path ends at ``scan_out[13]`` (installed kit) and ``scan_out[5]`` (updated kit), 5.7 and 0.7 ps later than before through the gate. The clock checks on the new extraction passed unchanged. These are the project's own figures. Sign-off's come from runs 16 and 17.

Checks
------

``make check-gate`` passed on both databases. Each part is listed with what it proves.

* Floorplan comparison, as above. Keep-out and chains: the chain trace passes the gate only where its other input is ``test_mode``, and finds 16 chains of the same lengths and order as the chain file.
* SLVT share as before (1.99% and 1.62%), and no banned instance on the updated kit.
* The gate check finds each ``scan_out`` driven by an AND of ``test_mode`` and the end of its own chain: 16 of 16 on both netlists.
* Scan shift of all 16 chains: PASS on both netlists.
* Four-state reset run: PASS on both netlists, with ``scan_out`` required to be 0 in every checked cycle.
* Equivalence with the RTL, ``scan_en`` and ``test_mode`` at 0, ``scan_out`` compared: EQUIVALENT on both.
* Equivalence with the release 1.0 netlist of the same database, ``test_mode`` at 1, register by register, every port and chain included: EQUIVALENT on both.

``make check-gate-bad`` ran the gate check on the release 1.0 routed netlist, where all 16 outputs failed ("with no gate under test_mode"). It also ran the equivalence with the RTL and ``scan_out`` on that netlist, which was not equivalent. The sign-off command's equiv, rtl, structure and frozen checks passed on both databases in partial runs before the whole runs. Both compared ``scan_out`` with ``scan_en`` and ``test_mode`` at 0, and the frozen check allowed only the 16 replaced buffers.
