Run 26: compact derivative, floorplan, placement, clock tree and route
======================================================================

The compact derivative ``eqm_compact`` was synthesized at 1.0 ns on the updated kit and laid out in the chip's slot of 227.448 x 174.960 um with 8 threads (``make eqm_compact-STAGE``; RTL of commit ``84f585a``, layout scripts and settings of commit ``48be58e``). Five macro arrangements were judged at placement, one was taken to GDS, and the clock tree was then balanced again after the first routed database failed the own clock check. All figures below are the flow's own, on estimated wires up to the clock tree and on its own extraction after routing. The whole sign-off run is run 27.

Synthesis
---------

Synthesis read the updated kit's slow-corner Liberty files with its 99 banned masters barred, against ``constraints/eqm_func.sdc`` (1.0 ns). Its note::

   78849 cells, 17708 of them registers, area 22539.7; the clock of 1000 ps is missed by 101 ps, by an estimate of the layout

Cells, flip-flops and area by unit, from ``build/eqm_compact/1_synth_counts.txt`` (``scripts/cell_counts.tcl``; area without scan):

=============  ======  ==========  =========
unit           cells   flip-flops  area um²
=============  ======  ==========  =========
top            2,230   9           178.3
u_alloc        5,887   931         659.5
u_apb          2,363   410         277.6
u_buffer       9,708   1,153       1,013.9
u_desc         16,533  2,248       1,817.4
u_egress       3,357   1,437       584.6
u_flows        19,319  3,435       2,307.3
u_ingress_0    2,054   1,732       528.4
u_ingress_1    2,064   1,732       529.1
u_ingress_2    2,050   1,732       528.4
u_ingress_3    2,047   1,732       528.5
u_reset        7       7           2.0
u_sched        3,437   325         335.2
u_stamp        7,781   825         865.7
total          78,837  17,708      10,156.2
=============  ======  ==========  =========

The 12 macros take 12,680.4 um², and 4.1% of the cells are SLVT. Against the speed grade at 0.909 ns (run 19) synthesis has 2,053 cells and 107.7 um² less.

Floorplan
---------

The floorplan stage set the die, core and keep-out boxes of the plan and checked that the keep-out lies on the row and site grid::

   floorplan: die 227.448 x 174.960 um, core 224.640 x 172.800 um, keep-out 43.740 x 43.740 um at 183.708 131.220
   floorplan: cells 11447.2 um2, macros 12680.4 um2, core less keep-out 37011.7 um2, utilization 65.19%
   pdn: 24 VDD and 24 VSS bumps on a 27.0 um checkerboard

The utilization is counted as the specification's Floorplan section counts it: standard cells with flip-flops at their scan area, plus the macros, over the core less the part of the keep-out inside the core (42.336 x 42.660 um). The plan's figures of 64.3% and 65.7% divide by the core less the whole keep-out square (36,904.6 um²). By that count this synthesis gives 65.38%.

Macro places
------------

Five arrangements were placed from the same netlist and judged by their placed timing at SS (estimated wires, ideal clocks), the path classes (``scripts/path_classes.tcl``), the usage of the global route that follows placement, and the congestion map (``flow/congestion.tcl``, summed by ``scripts/congestion_summary.py``: the share of grid cells over 80% outside macros and keep-out). All have the bank row of release 1.1 along the north edge, in four mirrored pairs ending 2 um west of the keep-out, and the descriptor macros back to back in two columns. A ran with 8 threads and again with 4, with the same figures; B to E ran with 4 threads, and D again with 8 as the committed table, with the same figures.

===  ========  ===========  ========  ========  ======  ======  ====================  ================  =================
run  channel   descriptors  WNS (ps)  TNS (ps)  M4      M6      channels over 80%     band west / east  worst class
===  ========  ===========  ========  ========  ======  ======  ====================  ================  =================
A    9.968 um  middle       -35.5     -115.1    32.35%  33.67%  14.2/28.7/8.1/9.9%    2.4% / 1.8%       crossbar, 5 ends
B    8.000 um  middle       -29.8     -58.6     32.79%  35.46%  19.8/36.5/26.4/20.0%  2.9% / 1.6%       crossbar, 4 ends
C    9.968 um  30 um east   -57.6     -437.3    33.55%  36.70%  not mapped            not mapped        crossbar, 56 ends
D    9.968 um  25 um west   -50.9     -86.9     32.16%  32.11%  12.5/25.3/6.3/5.4%    3.4% / 0.6%       crossbar, 3 ends
E    8.000 um  25 um west   -18.6     -18.6     32.02%  32.96%  19.8/42.6/20.6/13.2%  3.0% / 0.7%       crossbar, 1 end
===  ========  ===========  ========  ========  ======  ======  ====================  ================  =================

The channel column gives channels 0 to 3 from west to east, and M4 and M6 are the usage of the global route that follows placement. No arrangement had overflow on any layer. Every failing end was in the crossbar class, from the ingress write pointers or the egress's ``room`` to the staging registers of the east channels (``u_buffer.channel[6..7].stored``), within the reach of the setup repair that follows the clock tree (the speed grade closed -70.8 ps so, run 19).

- Narrower channels (B, E) shorten the bank row from 174 to 166 um, so the east channels come closer to the ingress and the crossbar paths gain 6 to 32 ps, and the strip west of bank 0 widens from 6 to 14 um. But the channel logic keeps its cells, and the channels' share of grid cells over 80% rises to 13 to 43% from 5 to 29%.
- With the descriptor columns in the middle (A, B), the descriptor logic (16,500 cells, 2,005 um²) was placed 70 um east of its macros, beside the allocation, and the band's east half was the warmer (1.8% over 80%). With the columns 25 um west (D, E) it sits beside its macros (centroid x 84 um against 204 um), the flow state, allocation and scheduler take the east half, and its share over 80% falls to 0.6%, with M6 at its lowest.
- Moving the columns east (C) crowded the band's east half further and failed 56 crossbar ends.

D was taken: release 1.1's channel width, which keeps the channels' congestion lowest, and the descriptor columns 25 um west of the middle. Its table of places is in flow/eqm_compact.tcl, and the floorplan check holds the layout to it.

Placed figures of D, and its congestion map by region (``make eqm_compact-congestion``)::

   wns max -50.90
   tns max -86.85
   place: utilization of the core less the keep-out 67.79%
   congestion: M6 over the bank row  45140 cells  mean  78.4%  90th  94.3%  over 80%  56.1% of cells
   congestion: west strip    2072 cells  mean  38.6%  90th  66.7%  over 80%   2.4% of cells
   congestion: channel 0     2664 cells  mean  63.3%  90th  82.9%  over 80%  12.5% of cells
   congestion: channel 1     2664 cells  mean  61.6%  90th  88.6%  over 80%  25.3% of cells
   congestion: channel 2     2516 cells  mean  54.4%  90th  75.7%  over 80%   6.3% of cells
   congestion: channel 3     2516 cells  mean  43.4%  90th  73.0%  over 80%   5.4% of cells
   congestion: east strip     444 cells  mean  22.7%  90th  40.5%  over 80%   0.0% of cells
   congestion: band west    27116 cells  mean  41.3%  90th  65.7%  over 80%   3.4% of cells
   congestion: band east    31442 cells  mean  43.0%  90th  61.1%  over 80%   0.6% of cells

The congestion map is OpenROAD's global route of the placed DEF, on its own grid of 0.57 um and its own capacities, so its figures rank regions and arrangements; the flow's own global route gives the usage per layer (32.1% of M6 for D). The floorplan check passed on the floorplan and on the placement (boxes, keep-out, pins, 12 macros at their set places, 16 chains), and the pin order of all 774 signal pins is that of release 1.1.

.. image:: eqm_compact_place.png

.. image:: eqm_compact_congestion.png

Clock tree
----------

The first database took the flow's clock balancing of release 1.1: after the tree builder, clock gates and then leaf buffers whose registers lie more than 8 ps from the mean at SS are hung on other tree nets. It closed setup and hold through the ECO stage, but the own clock check failed at every corner on extracted wires (farthest register 39.3 ps from the mean at SS, 32.5 ps at TT, 30.2 ps at FF; limit 30 ps). Arrivals at SS measured at each step of the tree stage (nominal, estimated wires):

=================================  ============  ==============  =============
step                               mean (ps)     earliest        latest
=================================  ============  ==============  =============
tree builder                       310.2         -18.9           +29.0
after 35 clock gates moved         312.7         -33.2           +18.0
after 68 of 99 leaves moved        335.7         -41.8           +51.3
end of the stage                   350.2         -41.6           +42.6
=================================  ============  ==============  =============

In the denser slot the builder left far more branches off the mean than in the speed grade (35 gates and 99 leaves against 4 and 6). As the leaves were hung on trunk nets the mean moved by 23 ps, so registers that had been on it were left behind, and the moved leaves overshot.

- A pass that moved leaf buffers again on extracted wires, in the ECO stage, left registers from -53 to +44 ps off the mean and cost 23.6 ps of setup at SS through the hold cells that followed. It was not kept.
- The committed fix leaves the balancing to the tree tool (setting ``clock_balance`` = ``tool``, the hook ``tool_even_clock_tree``), which evens out the standing tree by its own moves, judged by skew alone. It changed 92 clock cells and connections: -16.7 to +27.0 ps after it, and -15.6 to +19.3 ps at the end of the stage.

Route and ECO
-------------

Figures of the committed database (``make eqm_compact-final``)::

   cts: SLVT share 2.35% of the standard cells
   cts: 2088 cells added by hold repair
   route.global: slow    setup wns   -17.1 tns      -27.1  hold wns    0.0 tns      0.0  (ps)
   route.global: fast    setup wns     0.0 tns        0.0  hold wns   -8.5 tns    -15.2  (ps)
   route.repaired: slow    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   route: 0 violations after detailed routing
   eco.hold: 220 cells added
   eco.hold: 4 cells added
   final.func: slow    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   final.func: fast    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   final.shift: slow    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   final.shift: fast    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   finish: 92600 CORE, 140 CORE_TIELOW, 12 BLOCK, 6000 CORE_WELLTAP, 96630 CORE_SPACER

Global route usage: M2 17.37%, M3 26.18%, M4 32.12%, M5 14.60%, M6 32.87%, M7 14.75%, no overflow. The first database, with the flow's clock balancing, read -43.5 ps of setup at SS at global route and needed 1,076 hold cells in the ECO stage.

Path classes on the final database and its own extraction (``scripts/path_classes.tcl``). Setup at SS, ends within 60 ps: stamping +23.2 ps (64 ends), flow state +51.2 ps (4 ends); every other class has more. Hold at FF, ends within 60 ps, the same in ``func`` and ``shift`` but for the outputs:

============  ==========  ========================================================================
class         worst (ps)  worst end
============  ==========  ========================================================================
chain         +12.0       u_egress.capture_data[59] to u_egress.entry[4].stored_data[89]/SI
registers     +12.3       u_ingress_1.in_data[75] to u_ingress_1.slot[1].word[0].stored[75]
crossbar in   +12.4       xb_data[408] to u_ingress_3.in_data[24]
scan in       +12.4       scan_in[10] to u_apb.response_data[20]/SI
APB in        +12.5       apb_pwdata[0] to u_apb.data_in[0]
macros        +27.2       u_buffer.channel[0].stored[112] to u_buffer.u_bank_0.u_ram/wd_in[112]
egress in     +31.5       eg_ready to u_egress.eg_data[89]
outputs       +40.9 func  u_ingress_3.xb_credit to xb_credit[3]; +24.7 in shift, to scan_out[1]
============  ==========  ========================================================================

Own checks (``make eqm_compact-all``)
-------------------------------------

- Floorplan check on the floorplan, the placement and the final layout: 0 failed. Its failing case (a bank moved half into the keep-out, a cell moved into the keep-out, ``xb_valid[0]`` moved to the east edge) failed keepout.instances (2 instances), pins.sides, pins.streams, macros.banks and macros.places. The pin order against release 1.1 passed and failed on the same spoiled layout (frozen.pin_order).
- SLVT 1.75% of 92,740 standard cells, none clocked; its failing case failed.
- Clocks on the updated kit's RC values and the SPEF: farthest register 22.8 ps from the mean at SS, 19.9 ps at TT, 19.8 ps at FF; largest clock-pin slew at TT 26.0 ps; least macro lead at FF 48.2 ps (``u_bank_2``). Its failing case failed.
- Keep-out: no wire, via or pin on M1 to M4 inside; its failing case failed. Chain check's failing case failed.
- No banned instance; 16 of 16 scan outputs gated by ``test_mode``; scan shift of all 16 chains on the routed netlist: PASS (17,708 flip-flops, 1,254 cycles); four-state reset run with every ``scan_out`` at 0: PASS; the routed netlist equal to the RTL with ``scan_out`` compared: EQUIVALENT.
- Hand-off views written one corner a session and checked; their failing case failed.

Seen along the way
------------------

A call of the pin-order target through ``make eqm_compact-compact-floorplan`` before its reference was named by absolute path made the derivative's make build the default reference, release 1.1's updated-kit database, with the derivative's settings. That carried the first database through routing and stopped in the gate ECO script with an error. No file of release 1.1's databases changed (its DEF compared equal to run 25's). The targets now take the reference by absolute path, so it is never rebuilt from the derivative's make.

.. image:: eqm_compact_route_run26.png
