Run 7: frozen RTL to GDS
========================

The RTL of the second design review (R13 to R17: the catch-up of ``now``, link-write queues of 15 entries without the global stall, initial credits after 64 cycles) went from synthesis to GDS with ``make final handoff check-backend`` on four threads. The first pass (commit ffb068f) met setup and hold but failed the flow's clock check. The leaf balancing of commit 16bd169 fixed that, and the outline was then frozen (commit 84f585a). The frozen layout is identical to the derived one, to the byte in the final DEF. The first whole sign-off run on it then read one input port 0.8 ps short of hold at FF (below), and the late hold margin was raised from 2 to 5 ps (commit c91e0df). The figures below are those of that last layout unless a column says otherwise.

Netlist
-------

==========================  ==========  ==========
figure                      run 5       run 7
==========================  ==========  ==========
synthesized cells           60,259      69,865
flip-flops                  15,984      17,708
standard-cell area (um²)    8,478       9,774
descriptor unit cells       3,943       12,576
core cells after routing    71,602      82,902
==========================  ==========  ==========

The growth is almost all in the descriptor unit, whose four queues now hold 15 entries of 36 bits each, with a bypass compare on every entry and the slot decode for four pushes a cycle. The stamping unit grew by about 1,300 cells for the catch-up. Flip-flops are counted at their scan area for the outline, 11,064.8 um², which gives the frozen die of 249.912 x 192.240 um at 53.03% utilization (54.97% after placement).

Clock tree
----------

The first pass left the branch of stream 3's input flip-flops and eleven leaves near it 25 to 36 ps early at SS, since the builder had balanced that branch against macro pins that were off the net while it worked. The flow's clock check failed:

::

    FAIL clocks.clk.slow.skew: skew 55.0 ps, farthest register 34.3 ps from the mean (limit 30)

Leaf buffers whose registers arrive more than 8 ps from the mean are now moved like the clock gates, and none of the leaves that are off is taken as a new driver (a first try that allowed it only passed the error on to the leaves it had chosen, 38.6 ps). 20 of 22 leaves moved.

========================================  ==========  ==========  ==========
clk figure, run 7                         SS          TT          FF
========================================  ==========  ==========  ==========
insertion delay (ps)                      296 to 343  227 to 261  183 to 219
skew (ps)                                 46.2        34.8        35.3
farthest register from the mean (ps)      26.7        18.4        19.7
largest clock-pin slew (ps)               41.5        32.7        28.9
least macro lead over its registers (ps)  73.6        53.7        40.4
========================================  ==========  ==========  ==========

Timing and routing
------------------

Repair after the tree added 2,372 hold cells, and the late hold round 139 more. Global routing used 18.4% of the resources (28.5% on M6) with no overflow, and detailed routing and the ECO rounds ended with no violation. The ECO round moved 12 clock gates that routing had left more than 8 ps off the mean.

==================================  ===========  ===========
figure (func)                       SS           FF
==================================  ===========  ===========
worst setup slack                   +28.1 ps     +276.6 ps
worst hold slack                    +8.4 ps      +5.0 ps
==================================  ===========  ===========

The first whole sign-off run on the frozen layout (stopped once this was seen) failed one hold end at FF in both modes:

::

    fail hold/func/FF: -0.000812 ns (at least 0), xb_data[2] to u_ingress_0.in_data[2]$_DFF_P_/D; 1 of 36732 endpoints miss

The flow's own timing gave this path +1.9 ps, above the late hold margin of 2 ps that the routed ECO round repairs to, so it was left alone. Sign-off counts the port budget from its own mean clock arrival, which lies 2.7 ps from the flow's reference register here. With the margin at 5 ps the ECO round put delay cells on 128 ends in its first pass and 3 in its second, rerouted their nets with no violation, and left every end at 5.0 ps or more.

The worst setup paths are the stamping unit's second stage (rate register to the catch-up excess). The crossbar buses keep +74.5 ps (staging slot to bank write registers) and the read chain +353.8 ps at SS, both over the 30 ps that the specification asks at freeze. Shift mode has the same hold figures and over 5 ns of setup slack. SLVT is 1.99% of the standard cells (1,652 of 83,042), with none in flip-flops, latches, clock gates or clock cells. The scan shift simulation passes through all 16 chains of the routed netlist, and the four-state reset simulation passes on the RTL and the synthesized netlist.

These figures are the flow's own, on its extraction. The sign-off command's figures are in the record of run 8. The README picture is the flow's routed picture reduced to 600 pixels wide and 64 colours (``convert 6_final.png -resize 600x -colors 64``).
