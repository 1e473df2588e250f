Run 2: trial netlist through placement
======================================

The whole RTL was synthesized at the slow corner and placed on the derived floorplan with scan flip-flops swapped in and 16 chains stitched. ``make place`` reached global placement, repair and detailed placement, with ideal clocks.

Size and NFLOWS
---------------

Synthesis at the three ends of the range gave the counts below (same RTL and script). Each flow costs about 950 cells, so NFLOWS 24 comes nearest the planned 52,000 placed cells, and the design was set to 24.

======  =========  ==========  ===========  ===========
NFLOWS  cells      flip-flops  area (um2)   SLVT share
======  =========  ==========  ===========  ===========
24      60,259     15,984      8,478        4.1%
32      67,732     17,224      9,425        4.4%
36      74,459     17,878      10,088       7.4%
======  =========  ==========  ===========  ===========

Placed, the design holds 69,440 standard cells (6,516 taps and the 12 macros aside), 34% above the plan. The plan's 12,600 flip-flops are fewer than the storage that the specification needs. Staging (6,144), flow records (about 3,400 at 24 flows), the egress FIFO and slice (1,437) and the bank write registers (1,153) already hold 12,100, and ASAP7 flip-flops have only an inverting output, which adds an inverter to most of them. The planned size is therefore corrected to the measured one.

Timing and congestion
---------------------

=========================================  ==========================
figure                                     value
=========================================  ==========================
WNS, TNS at SS, ideal clocks               0 ps, 0 ns
worst path                                 staging select to bank channel register, +13 ps
utilization of the core less the keep-out  53.1% at floorplan, 54.8% placed
SLVT share                                 5.1% of standard cells
global-route overflow                      0
tightest area                              (120.8, 152.8) um, 122% of what detailed routing can fill
=========================================  ==========================

The worst paths run from the ingress staging selects through the write crossbar to the channel registers between the banks. The tightest global-route area lies in the channel between banks 4 and 5, where the write bus of 512 bits drops from M6 into the channel. About 5% of the die is above what detailed routing can fill, all of it in the bank channels. This is the first figure to watch when routing.

Not run: clock tree, hold, routing, DRC and the sign-off command's timing checks.
