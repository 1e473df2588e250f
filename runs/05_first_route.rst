Run 5: first pass to GDS
========================

The trial netlist of run 2 went through the clock tree, repair at SS and FF, routing, one scripted ECO round on extracted wires, fill and stream-out (``make final check-backend handoff``, eight threads, commit 9d46454 for the layout scripts). Before this run the macros stood 0.032 um apart back to back, which left 11 router markers between their obstructions that no routing could clear. They now keep 0.072 um on the grid. Sign-off's port check had also failed 166 ports that switch without a buffer, so placement now buffers the ports.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built, then each is hung on the tree net that makes it lead the first register that feeds it. Across the twelve macros the lead is 48.9 to 74.1 ps at FF after the tree (design review R9 asks for at least 35 ps), so macro input hold closes with few buffers. The tree builder left 18 clock gates more than 8 ps off the clock's mean, and the flow moved each to another tree net.

========================================  ==========  ==========  ==========
clk figure                                SS          TT          FF
========================================  ==========  ==========  ==========
insertion delay (ps)                      320 to 369  245 to 283  205 to 238
skew (ps)                                 49.5        37.9        33.4
farthest register from the mean (ps)      27.1        23.0        20.7
largest clock-pin slew (ps)               45.7        37.3
========================================  ==========  ==========  ==========

Timing and routing
------------------

After the tree, before repair, setup missed by 381 ps at SS and hold by 77 ps. Repair at both corners cleared both with 2,286 hold cells, most on scan inputs and the first flip-flops of the chains. Global routing used 17% of the resources (26% on M6, which carries the crossbar buses over the bank field) with no overflow, and detailed routing ended with no violation. The ECO round moved three clock gates and added nine delay cells at hold ends under 2 ps.

==================================  ===========  ===========
figure (func)                       SS           FF
==================================  ===========  ===========
worst setup slack                   +51.2 ps     +266.2 ps
worst hold slack                    +16.5 ps     +2.2 ps
==================================  ===========  ===========

Shift mode has the same hold figures and over 5 ns of setup slack. SLVT is 1.0% of the standard cells (733 of 71,742), with none in flip-flops, latches, clock gates or clock cells. The layout holds 71,602 core cells, 140 tie cells, 6,516 taps and 107,782 fill cells.

These figures are the flow's own, on its extraction. The sign-off command's figures are in the record of the whole sign-off run. The macros have no layout in the kit, so they are empty cells in the GDS, and their timing rests on the typical-only views with a 10% derate, so the macro paths are estimates.
