Run 15: scan-out gate ECO on both databases
===========================================

Release 1.0 drove each ``scan_out`` from the last flip-flop of its chain through the port buffer beside its south pin. In functional mode the 16 scan outputs therefore followed mission data, and the four-state run of both routed netlists found them unknown after reset (1241 misses, all ``scan_out``). The RTL ties them to 0. ``make gate`` (``eco/gate.tcl``, 4 threads) put an ``AND2x2_ASAP7_75t_L`` of the chain end and ``test_mode`` in front of each of the 16 port buffers on the two routed databases of release 1.0. Each database went into its own folder: ``build/gate_frozen`` from the frozen database on the installed kit, and ``build/gate_eco`` from the ECO database on the updated kit. Each took about 30 s.

First form
----------

The first form replaced each port buffer with the gate. It passed every project check and the sign-off command's equiv, rtl, structure and frozen checks. The whole sign-off run of the installed-kit database then failed one item, and was stopped::

   FAIL  electrical   12 of 13 items passed, 364 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

Every port must be driven by a buffer, and the command judges this rightly. The port buffer now stays, and the gate stands in front of it and takes over its input.

Result
------

Every gate found a free run of fill within a row of its buffer, and no other cell moved. Only the 33 touched nets were routed again: 16 chain-end nets, the 16 new nets from gate to buffer, and ``test_mode``. The ``scan_out`` nets kept their wires::

   gate.route: 33 nets to route again
   gate.route: 0 violations after detailed routing
   gate.cells: 18 fill_removed
   gate.cells: 16 gate_added
   gate.cells: 47 fill_added
   gate.cells: 81 instances changed, 0 of them not named by the ECO

The floorplan comparison of ``make check-gate`` read the installed-kit DEF against that of release 1.0::

   PASS frozen.instances: 209125 instances, 63 added, 18 removed, 0 changed master, 0 moved; 0 changed but not named [], 0 named but unchanged []
   INFO frozen.nets: 85513 nets, 33 with new wires or connections, 33 of the 33 that the ECO routes again, 0 others moved by the router []
   PASS frozen.connections: 0 nets outside the ECO's with other connections []
   PASS frozen.supplies: power and ground wires as released

==============================  =====================  =====================
change                          installed kit          updated kit
==============================  =====================  =====================
gates added                     16                     16
fill cells removed / added      18 / 47                18 / 47
instances changed               81, all named          81, all named
cells moved or resized          0                      0
nets routed again               33                     33
other nets with moved wires     0                      0
routing violations              0                      0
==============================  =====================  =====================

Timing
------

``make gate-before gate-after`` extracted each database with the rules of its kit and timed both modes at SS, TT and FF. Only the scan outputs changed. In functional mode they are now constants and have no timed path. In shift mode the gate adds 22 to 25 ps to their paths, which lengthens hold by about 10 ps and costs setup nothing that matters against a 10 ns period. The setup slack of the updated-kit database rose by 0.8 ps at SS because its worst path (``u_stamp.rate[32]`` to ``u_stamp.arithmetic[2].multiple[1].excess[9]``) is captured 0.9 ps later. A clock branch near the rerouted ``test_mode`` net lost some coupling.

==========================================  ===================  ===================  ===================  ===================
figure (own extraction)                     installed, 1.0       installed, 1.1       updated, 1.0         updated, 1.1
==========================================  ===================  ===================  ===================  ===================
func setup WNS at SS                        +28.1 ps             +28.0 ps             +13.4 ps             +14.2 ps
func hold WNS at FF                         +5.0 ps              +5.0 ps              +5.2 ps              +5.2 ps
func scan outputs, setup at SS              +159.1 ps            no timed path        +126.1 ps            no timed path
func scan outputs, hold at FF               +53.8 ps             no timed path        +52.5 ps             no timed path
shift setup WNS at SS (a scan output)       +5109.1 ps           +5084.3 ps           +5076.1 ps           +5054.3 ps
shift hold WNS at FF                        +5.0 ps              +5.0 ps              +5.2 ps              +5.2 ps
shift scan inputs, hold at FF               +5.1 ps              +5.2 ps              +11.3 ps             +11.3 ps
shift scan outputs, hold at FF              +53.8 ps             +64.3 ps             +52.5 ps             +62.9 ps
slew, capacitance and fanout misses         0                    0                    0                    0
==========================================  ===================  ===================  ===================  ===================

The worst shift-mode setup path ends at ``scan_out[13]`` (installed kit) and ``scan_out[5]`` (updated kit). The clock checks on the new extraction passed unchanged. These are the project's own figures. The sign-off command's figures are in run 16.

Checks
------

``make check-gate`` passed on both databases. Each part is listed with what it proves.

* Floorplan comparison, as above. Keep-out and chains: the chain trace passes the gate only where its other input is ``test_mode``, and finds 16 chains of the same lengths and order as the chain file.
* SLVT share as before (1.99% and 1.62%), and no banned instance on the updated kit.
* The gate check finds each ``scan_out`` driven, through its port buffer, by an AND of ``test_mode`` and the end of its own chain: 16 of 16 on both netlists.
* Scan shift of all 16 chains: PASS on both netlists.
* Four-state reset run: PASS on both netlists, with ``scan_out`` required to be 0 in every checked cycle.
* Equivalence with the RTL, ``scan_en`` and ``test_mode`` at 0, ``scan_out`` compared: equivalent on both.
* Equivalence with the release 1.0 netlist of the same database, ``test_mode`` at 1, register by register, every port and chain included: equivalent on both.

``make check-gate-bad`` ran the gate check on the release 1.0 routed netlist, where all 16 outputs failed ("with no gate under test_mode"). It also ran the equivalence with the RTL and ``scan_out`` on that netlist, which was not equivalent.
