Integration notes
=================

These notes are for the chip team that places 64 copies of the EQM, one at each fabric output link. The behaviour at the ports is given in the interface document, and the block's floorplan and clocking in the specification.

Release 1.1's two databases are handed over. The frozen database is the block as signed off on the installed kit. The ECO database is the same block after the kit update, signed off on the updated kit, and it is the one to integrate with that kit. Both carry a gate on each scan output (Kit update and the ECO database below). The speed grade and the compact derivative have sections of their own below.

Views
-----

``make gate-handoff`` writes and checks the views of both release 1.1 databases, in ``build/gate_frozen/handoff`` and ``build/gate_eco/handoff``. ``make handoff`` and ``make check-views`` do the same for one database folder, ``HANDOFF_DATABASE``, which is the release 1.1 frozen database unless set. The views of the two databases before the scan-out gate come from ``make handoff HANDOFF_DATABASE=build/eqm`` and ``make eco-handoff``. The speed grade's views come from ``make eqm_1100-all`` (or ``make eqm_1100-handoff``), in ``build/eqm_1100/handoff``, and the compact derivative's from ``make eqm_compact-all``, in ``build/eqm_compact/handoff``, each with the Liberty views on the updated kit. The views are built, not committed.

======================  ==========================================================================================
file                    contents
======================  ==========================================================================================
eqm.gds                 the block merged with the standard cells' layouts; the 12 macros (fakeram_256x128,
                        fakeram7_128x64) are abstract only in the kit and stay empty cells, to be filled by the
                        chip's stream with the kit's macro views
eqm.lef                 abstract: 774 signal pins on their edges and layers, VDD and VSS on M9 as the grid gives
                        them, obstructions over M1 to M8 but the northeast keep-out, which is open on M1 to M4
eqm_slow.lib,           timing models at SS, TT and FF for the functional mode, written one corner a session
eqm_typical.lib,        from the constraints without driving cells; the ECO database's models use the updated
eqm_fast.lib            kit's extraction
eqm.v                   the routed netlist, scan included, without taps and fill
eqm.spef                parasitics; ASAP7 has one set of extraction rules, so one SPEF serves every corner
eqm_func.sdc,           plain constraints of each mode (numbers only, no file outside itself, the reason of each
eqm_shift.sdc           exception as a comment)
======================  ==========================================================================================

The kit update and the ECO are scripts of this repository (``eco/kit.py``, ``eco/eco.tcl``). ``make kit`` builds the updated kit into ``build/kit`` from the installed platform, and ``make kit-eco`` builds the ECO database from the frozen one. ``make gate`` adds the scan-out gates to both (``eco/gate.tcl``).

The timing models carry no on-chip-variation derate, so the chip applies its own 5%, and the macro paths inside them rest on the macros' typical-only views with a 10% derate. They model the block with its propagated clock, so a port arc already holds the block's clock insertion.

Floorplan
---------

=================================  ==========================================================================
item                               value
=================================  ==========================================================================
die                                249.912 x 192.240 um (48,043 um²), origin at the southwest corner
core                               247.104 x 190.080 um, 1.404 um in from the east and west edges,
                                   1.080 um from the north and south edges
keep-out                           48.06 um square at the northeast corner, from (201.852, 144.180) um
pins, west                         xb_valid, xb_soc, xb_data, xb_credit on M4 and M6, stream 0 at the north
pins, east                         eg_valid, eg_soc, eg_data, eg_ready on M4 and M6, below the keep-out
pins, south                        APB, clocks, resets, test pins and scan on M5
signal layers                      M1 to M7; M8 and M9 hold power only
supply                             VDD and VSS on M9 straps of 10.8 um pitch, fed from bumps in rows 27 um
                                   apart with VDD and VSS alternating, 16 um pads
=================================  ==========================================================================

The keep-out holds no cell, row or M1 to M4 shape, so the chip can route the process monitor's and thermal sensor's sense lines through it on M1 to M4. The block's own signals cross it on M5 to M7.

The static drop was analysed with the supply entering at the bump points that the floorplan stage writes (``signoff/bumps.toml``, 128 points on VDD and 124 on VSS) and with each bank at 2.5 mW and each descriptor macro at 1.2 mW, as the macro power of the requirements states. The macros have no power views, so the drop is an estimate: 1.41% on VDD and 1.33% on VSS in the frozen database (run 32), and the same to 0.01% in the ECO database (run 33). A chip grid that feeds the block other than at these points needs its own analysis.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at up to 100 MHz, asynchronous to each other. Each has its own tree inside the block, rooted at its pin. The insertion delay is the mean arrival at the block's registers from the clock pin, as the sign-off command measured it.

=========  ==================  ==================  ==================  ========================
clock      frozen, SS          frozen, TT          frozen, FF          ECO, SS / TT / FF
=========  ==================  ==================  ==================  ========================
clk        314.4 ps            244.3 ps            205.5 ps            329.9 / 256.8 / 216.1 ps
pclk       103.7 ps            77.4 ps             62.3 ps             106.0 / 78.9 / 63.4 ps
=========  ==================  ==================  ==================  ========================

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. In the plain constraints each port delay names a reference register (``-reference_pin``), the register nearest the mean arrival at all three corners, so the block's insertion delay is part of each constraint. Seen from the clock pin, a crossbar input may arrive up to 550 ps after the edge plus the insertion delay of the corner (864.4 ps at SS and 755.5 ps at FF in the frozen database), and an output is valid at the pin by the insertion delay plus the period less its budget. The chip's tree must therefore deliver ``clk`` to the block's pin ahead of the crossbar's and the PCS's registers by the block's insertion delay, as if the pin were a register, for them to see the budgets below.

=======================================  =======================  =============================
ports                                    clock                    budget (max, from mean arrival)
=======================================  =======================  =============================
xb_valid, xb_soc, xb_data (in)           clk                      550 ps
xb_credit (out)                          clk                      500 ps
eg_ready (in), eg_valid, eg_soc,         clk                      350 ps
eg_data (out)
apb_* (in and out)                       pclk                     4.5 ns
scan_in[0..14]                           clk                      450 ps in functional timing
scan_out[0..14]                          clk                      4.5 ns, in shift timing only
scan_in[15]                              pclk                     4.5 ns
scan_out[15]                             pclk                     4.5 ns, in shift timing only
=======================================  =======================  =============================

From release 1.1 the scan outputs are constant 0 in functional mode, so the functional budget does not apply to them and they have no timed path there. Their budget applies in shift mode, where ``clk`` runs at 10 ns.

Every minimum delay is 0. ``rst_n`` and ``presetn`` are bounded to one ``clk`` period into their synchronizers and have no hold check.

Worst port timing
~~~~~~~~~~~~~~~~~

Worst slack of each port class, read from the per-endpoint tables of the sign-off runs (``timing/MODE/CORNER/sta.tsv``): setup at SS in functional mode, and for the scan outputs in shift mode, where they alone have a timed path.

=================  ===============================  ===============================  ===============================
setup at SS        release 1.1, installed kit       release 1.1, updated kit         speed grade ``eqm_1100``
                   (run 32)                         (run 33)                         (run 34)
=================  ===============================  ===============================  ===============================
xb_valid, xb_soc   +146.9 ps at xb_valid[1]         +127.5 ps at xb_valid[1]         +84.0 ps at xb_soc[0]
xb_data            +192.1 ps at xb_data[1]          +180.2 ps at xb_data[1]          +97.9 ps at xb_data[468]
xb_credit          +188.8 ps at xb_credit[0]        +169.5 ps at xb_credit[0]        +146.4 ps at xb_credit[0]
eg_ready           +189.2 ps                        +165.6 ps                        +137.5 ps
eg outputs         +342.2 ps at eg_data[92]         +318.5 ps at eg_data[92]         +292.7 ps at eg_data[72]
apb inputs         +5,350.2 ps at apb_pwdata[12]    +5,349.8 ps at apb_pwdata[12]    +5,328.9 ps at apb_psel
apb outputs        +5,323.7 ps at apb_pready        +5,320.0 ps at apb_pready        +5,313.7 ps at apb_prdata[9]
scan_in            +279.1 ps at scan_in[6]          +281.1 ps at scan_in[6]          +249.0 ps at scan_in[8]
scan_out, shift    +5,127.1 ps at scan_out[8]       +5,100.7 ps at scan_out[8]       +5,115.7 ps at scan_out[6]
=================  ===============================  ===============================  ===============================

Hold at FF is the same in both modes but for the scan outputs, which have a timed path only in shift mode.

=================  ===============================  ===============================  ===============================
hold at FF         release 1.1, installed kit       release 1.1, updated kit         speed grade ``eqm_1100``
                   (run 32)                         (run 33)                         (run 34)
=================  ===============================  ===============================  ===============================
xb_valid, xb_soc   +12.6 ps at xb_soc[3]            +15.3 ps at xb_soc[2]            +11.7 ps at xb_soc[1]
xb_data            +7.8 ps at xb_data[452]          +9.1 ps at xb_data[9]            +9.0 ps at xb_data[466]
xb_credit          +58.6 ps at xb_credit[3]         +61.4 ps at xb_credit[3]         +73.3 ps at xb_credit[2]
eg_ready           +17.7 ps                         +17.9 ps                         +11.7 ps
eg outputs         +46.0 ps at eg_data[64]          +47.4 ps at eg_data[64]          +48.9 ps at eg_data[49]
apb inputs         +4.5 ps at apb_pwdata[8]         +4.4 ps at apb_pwdata[8]         +12.6 ps at apb_paddr[6]
apb outputs        +41.8 ps at apb_prdata[18]       +42.1 ps at apb_prdata[18]       +47.3 ps at apb_prdata[10]
scan_in            +7.6 ps at scan_in[2]            +8.4 ps at scan_in[5]            +13.2 ps at scan_in[15]
scan_out, shift    +60.3 ps at scan_out[15]         +62.2 ps at scan_out[15]         +55.1 ps at scan_out[15]
=================  ===============================  ===============================  ===============================

The scan outputs are constant in functional mode and have no timed path there. The worst hold end of release 1.1's databases lies inside the block: +4.2 ps at FF in the installed-kit database and +2.6 ps in the updated-kit database, both on scan paths. The speed grade's worst hold end is a port, +9.0 ps at FF from ``xb_data[466]`` into its input flip-flop. Flat chip timing reads hold inside a block 4 to 6 ps worse than the block alone, so the chip's timing can find the release 1.1 databases' APB input ``apb_pwdata[8]`` and their worst inner ends short of hold; the speed grade keeps its locked goal of 6 ps.

Crossbar
--------

The crossbar must clear its credit counter for this slice whenever ``rst_n`` is low, and its counter must have left reset within 64 cycles of ``rst_n`` rising. The EQM sends each stream its three initial credits 64 to 72 cycles after ``rst_n`` rises, so a crossbar that synchronizes the reset on its own does not lose them. A crossbar that kept old credits across a core reset would send cells that the slice drops as sent without credit. Every cell that was sent with a credit returns one, including short and dropped cells, so an idle stream always holds three.

The crossbar may send a cell only while it holds a credit for that stream, and must answer a credit pulse with the word 0 that uses it within four cycles to keep the full rate of one cell a cell time on every stream. The slice returns a credit in the cycle after the cell's commit, which is at most seven cycles after its word 0.

``xb_valid``, ``xb_soc`` and ``xb_data`` are sampled by flip-flops next to the west edge, because the streams cross the die.

Link PCS
--------

The PCS abuts the east edge. ``eg_valid``, ``eg_soc`` and ``eg_data`` come from the output slice flip-flops at the pins. ``eg_ready`` drives the enables of the two-entry output slice and the count of words owed to the link beside it. Holding ``eg_ready`` low stops the normal advance of the link time ``now`` by 16 a cell time, so a PCS that pauses the link for any length of time leaves the stamp order intact. A jump for cells that arrive far ahead of ``now`` still moves it, never past the earliest head stamp.

APB
---

Every access crosses to the core, so an access takes several ``pclk`` cycles. ``presetn`` must be held low for at least two ``pclk`` cycles. A shorter pulse may be missed as a whole, and every pulse that the block takes resets both ends of the crossing. An access that is pending when the core is reset ends with ``apb_pslverr``, or, if it overlaps a short core reset, is served before or after it. It is never lost or repeated.

Resets and test pins
--------------------

``rst_n`` and ``presetn`` are asynchronous at the pins, and both clocks must run while either is low. ``rst_n`` must be held low for at least four ``clk`` cycles, so that no credit pulse that the slice decided before its reset reaches the crossbar after the pin has risen. At power-up ``rst_n`` must stay low until at least six ``pclk`` cycles after ``presetn`` has gone low. Only the APB reset clears the core end of the APB crossing, and it takes about four ``pclk`` cycles to get there, so a shorter overlap could let the core see a request that the APB never made. ``test_mode`` and ``scan_en`` are static in each mode. In functional mode both are 0.

Scan
----

Every flip-flop is on one of 16 chains. Chains 0 to 14 hold the ``clk`` flip-flops, 1,173 on chain 0 and 1,174 on each of the others, and chain 15 holds the 99 ``pclk`` flip-flops. In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns, so one load takes 1,174 cycles, 11.7 us. The chains invert in the order that the chain file gives: chains 0 and 15 deliver the complement of what was shifted in, the others the same value. ``test_mode`` bypasses the reset synchronizers, and ``rst_n`` and ``presetn`` must be held high while the chains shift. The shift constraints are ``eqm_shift.sdc``. Every macro's chip enable is held low while ``scan_en`` is 1, so shifting neither reads nor writes a memory. The ECO database keeps the frozen chains and their order.

From release 1.1 a two-input AND of the chain's end and ``test_mode`` stands in front of the port buffer of each ``scan_out`` pin. With ``test_mode`` at 0 every scan output is constant 0, so the routes to the test controller do not toggle with mission data and carry no unknown into the chip's gate-level simulation. With ``test_mode`` at 1 each scan output follows the end of its chain as before, and the chains keep their order, lengths and inversions. In the layouts of release 1.0 the scan outputs followed the chains in functional mode as well. In shift mode the gate adds one gate delay to each scan output, and it adds 16 loads on ``test_mode`` along the south edge. ``test_mode`` is static in each mode and is not timed.

Drivers and loads
-----------------

The constraints assume the drivers and loads below at the ports. A different driver or load at the chip level needs the block's timing views to be regenerated.

===============================================  =====================  ========
ports                                            driver                 load
===============================================  =====================  ========
every input, clocks and resets included          BUFx4_ASAP7_75t_L
xb_credit, apb_prdata, apb_pready, apb_pslverr                          4 fF
scan_out                                                                4 fF
eg_valid, eg_soc, eg_data                                               2 fF
===============================================  =====================  ========

Estimates
---------

The bank and descriptor macros have typical-only timing views and no power views. Every path that starts or ends at a macro is therefore timed on the typical view with a 10% derate at all corners, and the block's power and static drop take the macros at the power stated above. These figures are estimates until the macros have views at each corner.

Kit update and the ECO database
-------------------------------

The updated kit bans SLVT flip-flops, latches and clock gates, and inverting AND-OR and OR-AND gates of more than four inputs, and raises the wire capacitance of M2 to M7 by 15%. The frozen database holds 11,947 banned gates and no banned sequential cell. In the ECO database each is replaced by two allowed cells, and setup and hold were repaired on the new parasitics (run 31).

=====================================  =========================================================================
what                                   in the ECO database
=====================================  =========================================================================
outline, rows, pins and their order    as frozen
macros, keep-out, blockages            as frozen
clock tree and flip-flops              as frozen; ``clk`` insertion 329.9 ps at SS against 314.4 ps, from the
                                       new wire capacitance
scan chains                            as frozen, same order
standard cells                         96,143 before the scan-out gate: 11,955 added, 13,448 with another
                                       master, 10 moved, none removed
SLVT share                             1.92%
netlist                                proved equal to the frozen routed netlist, scan included
scan outputs                           gated by ``test_mode`` from release 1.1, as in the frozen database
=====================================  =========================================================================

Release 1.1 holds two databases, ``build/gate_frozen`` on the installed kit and ``build/gate_eco`` on the updated kit, each with its hand-off views from ``make gate-handoff``. The scan-out gate ECO (``make gate``) makes them from the routed databases before the gate, the frozen database in ``build/eqm`` and the ECO database in ``build/eco``. It places a gate in front of the port buffer of each scan output on sites that held fill, fills the gaps beside it and routes the nets of the gates again (35 in the installed-kit database, 34 in the updated-kit one, runs 32 and 33). No other cell is moved and no other net's wires change. Outside the scan outputs, the timing measured after the gate equals that before it on both kits (run 31). The updated-kit netlist of release 1.1 is proved equal to its installed-kit netlist, scan included.

Speed grade
-----------

The speed grade ``eqm_1100`` is the same block for a ``clk`` of 0.909 ns (1.1 GHz), implemented again from synthesis on the updated kit. It has no database on the installed kit. It keeps the outline, the pins with their order, the keep-out and the macro places of release 1.1's updated-kit database, so it drops into the slot of release 1.1 without a change to the chip's floorplan or pin connections. The specification gives its design (Speed grade). This commit's speed grade is signed off by run 34.

===============================  =======================================  =======================================
item                             release 1.1                              speed grade
===============================  =======================================  =======================================
``clk`` in functional mode       1.0 ns                                   0.909 ns
``clk`` in shift mode, ``pclk``  10 ns                                    10 ns
kit                              installed or updated                     updated only
port budgets                     the table in Clocks above                the same in absolute time
``scan_in[0..14]`` in func       450 ps                                   409.05 ps, 45% of the period
macro power for the drop         2.5 mW a bank, 1.2 mW a descriptor       2.75 mW a bank, 1.32 mW a descriptor
                                 macro                                    macro
outline, pins, keep-out, macros  the table in Floorplan above             the same
``scan_out`` in func             0, from the gate ECO                     0, from the scan stage
===============================  =======================================  =======================================

The external delays that the crossbar, the PCS and the APB see are those of release 1.1, counted from the mean clock arrival at the block's registers. The share left inside the block is 91 ps shorter on every ``clk`` port except the scan ports, which after the 30 ps setup uncertainty leaves 329 ps after a crossbar input, 379 ps before ``xb_credit`` and 529 ps on the egress stream. The chip's tree must still deliver ``clk`` to the block's pin ahead of the neighbours' registers by the block's insertion delay, which is longer than release 1.1's because the speed grade has its own tree:

=========  =================  =================  =================
clock      SS                 TT                 FF
=========  =================  =================  =================
clk        332.3 ps           248.3 ps           202.6 ps
pclk       101.1 ps           74.2 ps            59.1 ps
=========  =================  =================  =================

These are the mean arrivals at the registers from the clock pins in the speed grade's sign-off run (run 34).

A grid analysis of the chip takes the speed grade's macros at the power in the table, which is that of release 1.1 scaled with the access rate. With the same bump points the block's own static drop is 1.54% on VDD and 1.45% on VSS (run 34, an estimate), and its power at TT is 89.7 mW, of which 64.3 mW is the macros (run 34, against 81.9 mW for release 1.1's updated-kit database, run 33).

Each ``scan_out`` is 0 while ``test_mode`` is 0, as in release 1.1, through the same AND of the chain's end and ``test_mode`` in front of the port buffer. The chains are stitched again on the speed grade's own placement, so their order, lengths and inversions must be taken from its own chain file and not from that of release 1.1.

Compact derivative
------------------

The compact derivative ``eqm_compact`` is the same block at 1.0 GHz in the chip's smaller slot, implemented again from synthesis on the updated kit. It has no database on the installed kit. Its ports, clocks, modes, constraints and port budgets are those of release 1.1, and its pins stand on the same edges, on the same layers and in the same order, spread over the new edges. The specification gives its design (Compact outline).

===============================  =======================================  =======================================
item                             release 1.1, updated kit                 compact derivative
===============================  =======================================  =======================================
die                              249.912 x 192.240 um, 48,043 um²         227.448 x 174.960 um, 39,794 um²
core                             (1.404, 1.080) to (248.508, 191.160)     (1.404, 1.080) to (226.044, 173.880)
keep-out                         48.060 um square at the northeast        43.740 um square at the northeast
                                 corner, from (201.852, 144.180)          corner, from (183.708, 131.220)
bumps                            32 VDD and 31 VSS on a 27 um             24 VDD and 24 VSS on a 27 um
                                 checkerboard                             checkerboard
macros                           bank row from x 25.968, descriptor       bank row from x 7.824, descriptor
                                 columns in the middle of the band        columns 25 um west of the middle
``clk``, ``pclk``, modes         1.0 ns and 10 ns, ``func`` and           the same
                                 ``shift``
``scan_out`` in func             0, from the gate ECO                     0, from the scan stage
===============================  =======================================  =======================================

Pin map
~~~~~~~

Positions are the pin centers along their edge, in um from the die's south-west corner, as ``make eqm_compact-pin-map`` reads them from the routed DEF (``scripts/pin_map.py``; run 26, and the same on the database of run 31). Each group is ordered along its edge as in release 1.1; the abstract and the DEF give every pin's shape.

======  ======================================  ========  ====  ==========================
edge    group                                   layers    pins  from, to (um)
======  ======================================  ========  ====  ==========================
west    stream 0: xb_credit[0], xb_soc[0],      M4, M6    131   y 173.724 down to 130.860
        xb_valid[0], xb_data[127:0]
west    stream 1: the bits [1] and              M4, M6    131   y 130.524 down to 87.660
        xb_data[255:128]
west    stream 2: the bits [2] and              M4, M6    131   y 87.324 down to 44.460
        xb_data[383:256]
west    stream 3: the bits [3] and              M4, M6    131   y 44.124 down to 1.260
        xb_data[511:384]
east    eg_ready, eg_soc, eg_valid,             M4, M6    131   y 129.660 down to 1.596
        eg_data[127:0]
south   scan_in[0], scan_out[0] to              M5        14    x 4.620 to 88.668
        scan_in[6], scan_out[6]
south   apb_paddr, apb_penable, apb_prdata,     M5        81    x 92.604 to 131.004
        apb_pready, apb_psel, apb_pslverr,
        apb_pwdata, apb_pwrite
south   clk, pclk, presetn, rst_n, scan_en,     M5        8     x 131.484 to 134.844
        scan_in[15], scan_out[15], test_mode
south   scan_in[7], scan_out[7] to              M5        16    x 138.396 to 223.212
        scan_in[14], scan_out[14]
======  ======================================  ========  ====  ==========================

The west pins alternate between M4 and M6, one every 0.33 um; the east pins likewise over the 129 um below the keep-out. No pin stands on the north edge or beside the keep-out.

Bump map
~~~~~~~~

The drop was analysed with the supply entering at 48 bumps, four feed points on the M9 strap under each 16 um pad (signoff/bumps_compact.toml, written by ``make compact-bumps`` from the floorplan stage). The bumps stand in six rows at y = 19.98, 46.98, 73.98, 100.98, 127.98 and 154.98 um, eight to a row, alternating between the nets at a pitch of 27 um:

========================  ====================================  ====================================
rows                      VDD bumps at x (um)                   VSS bumps at x (um)
========================  ====================================  ====================================
y 19.98, 73.98, 127.98    44.604, 98.604, 152.604, 206.604      17.604, 71.604, 125.604, 179.604
y 46.98, 100.98, 154.98   23.004, 77.004, 131.004, 185.004      50.004, 104.004, 158.004, 212.004
========================  ====================================  ====================================

The grid is continued over the keep-out on M5 to M9, and the last row's bumps at x 185.004 and 212.004 stand over it. A chip grid that feeds the block other than at these points needs its own analysis.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

The external delays that the crossbar, the PCS and the APB see are those of release 1.1 (Clocks above), counted from the mean clock arrival at the block's registers. The derivative has its own tree, so the chip's tree delivers ``clk`` to the block's pin ahead of the neighbours' registers by these insertion delays, the mean arrivals at the registers from the clock pins in the derivative's sign-off run (run 35):

=========  =================  =================  =================
clock      SS                 TT                 FF
=========  =================  =================  =================
clk        317.5 ps           238.8 ps           195.8 ps
pclk       143.2 ps           106.8 ps           86.1 ps
=========  =================  =================  =================

Worst port timing by class, from the per-endpoint tables of run 35. Shift mode keeps the functional port delays against the 10 ns clock, and adds the scan outputs; hold at FF is the worse of the two modes.

=================  ===============================  ===============================
port class         setup at SS, func                hold at FF, both modes
=================  ===============================  ===============================
xb_valid, xb_soc   +143.8 ps at xb_valid[0]         +16.6 ps at xb_soc[2]
xb_data            +183.3 ps at xb_data[47]         +10.0 ps at xb_data[95]
xb_credit          +173.9 ps at xb_credit[0]        +67.6 ps at xb_credit[3]
eg_ready           +161.8 ps                        +24.7 ps
eg outputs         +204.9 ps at eg_data[9]          +93.5 ps at eg_data[71]
apb inputs         +5,292.9 ps at apb_penable       +11.9 ps at apb_paddr[5]
apb outputs        +5,261.8 ps at apb_prdata[26]    +57.9 ps at apb_prdata[0]
scan_in            +294.8 ps at scan_in[11]         +12.1 ps at scan_in[15]
scan_out           +5,128.0 ps at scan_out[9],      +49.9 ps at scan_out[1], shift
                   shift; no timed path in func
=================  ===============================  ===============================

Every port keeps more than the 6 ps of hold that flat chip timing needs beside the block's own. The block's worst setup is +53.4 ps at SS in the stamping (``u_stamp.rate[48]`` to ``u_stamp.arithmetic[3].multiple[1].excess[5]``), and its worst hold end is the port above, +10.0 ps at FF from ``xb_data[95]`` into its input flip-flop (run 35).

A grid analysis of the chip takes the macros at the power of the requirements, 2.5 mW for each bank and 1.2 mW for each descriptor macro. With the bump points above the block's own static drop is 1.38% on VDD and 1.44% on VSS (run 35, an estimate), and its power at TT is 82.2 mW, of which 58.6 mW is the macros (run 35, against 81.9 mW for release 1.1's updated-kit database, run 33).

The chains are stitched again on the derivative's own placement, 15 on ``clk`` and one on ``pclk``, each ``scan_out`` gated by ``test_mode`` in the scan stage, so their order, lengths and inversions must be taken from the derivative's own chain file (``build/eqm_compact/4_cts_scan_chains.txt``) and not from that of release 1.1.

Keep-out
~~~~~~~~

The square from (183.708, 131.220) to the die's north-east corner holds no cell, row or tap and no shape on M1 to M4 or their vias, so the chip can route the process monitor's and thermal sensor's sense lines through it on M1 to M4, as in release 1.1. The block's own signals and its power grid cross it on M5 and above.
