Run 31: every database laid out again from the mended RTL
==========================================================

The RTL of run 30 was taken to GDS at every level from an empty build folder: release 1.1's installed-kit flow with its kit ECO and scan-out gate ECO on both databases, the speed grade ``eqm_1100`` and the compact derivative ``eqm_compact``, each with its own checks, their failing cases and the hand-off views. The first pass used the layout scripts of release 1.3 and failed the own clock check at two levels. The tree was then built as below, and the second pass ran on the layout scripts of commit ``03510d7`` and the own checks of commit ``1fe3841``. Figures are the flow's own, on its extraction. The sign-off command has not yet been run on these databases.
Clock tree
----------

On the mended netlists the layout scripts of release 1.3 left the register tree of ``clk`` off balance once routed. The own clock check read, register farthest from the mean:

=========================  ===========  ===========  ===========  ==============================
database                   SS           TT           FF           macro lead at FF
=========================  ===========  ===========  ===========  ==============================
installed kit              50.9 ps      37.4 ps      30.8 ps      35 ps or more
speed grade                48.8 ps      43.1 ps      41.3 ps      20.3 ps at u_buffer.u_bank_5
=========================  ===========  ===========  ===========  ==============================

Those two levels balance the tree by the flow's own moves on estimated wires: a clock gate or a leaf buffer whose registers arrive more than 8 ps from the mean is tied to another tree net. At the speed grade's tree stage five leaf buffers went onto one net, and each move, judged at the buffer's input, left the registers behind it later than before (``clknet_leaf_86_clk`` from +17.1 to +40.3 ps, ``clknet_leaf_85_clk`` from +17.4 to +41.5 ps). Once routed, leaves 80 to 88 arrived 40 to 46 ps late and leaves 62 to 67 36 ps early. The compact derivative, which leaves the balancing to the tree tool, kept 22.5 ps.

Trials, each from the placed databases of the first pass:

===============================================================  ====================  ====================
change                                                           installed kit, SS     speed grade, SS
===============================================================  ====================  ====================
flow's moves, a move that leaves its registers no nearer taken    49.9 ps               44.5 ps
back
flow's moves limited to tree nets within 60 um                   49.9 ps               44.5 ps
tree tool's balancing, as the compact derivative                 not run               31.9 ps
tree tool's balancing, then leaf buffers retied after routing    not run               58.3 ps
tree tool's balancing, tree built by skew alone                  22.9 ps               21.4 ps
===============================================================  ====================  ====================

A move judged by the arrival at the pin that it retaps does not see the delay that the longer input wire adds behind the buffer, so the moves after routing overshot as well (a leaf from -26.3 to +22.1 ps in the compact derivative), and several leaves went onto one leaf net. The tree tool, asked for a limit of 20 ps, reported that it kept 47 ps of it back for skew on purpose and that its tree of 27.3 ps might gain 25.3 ps in routing, which the routed speed grade showed (31.9 ps). Built by skew alone (the tool's option in ``tools/``), the tree kept every register within 23 ps of the mean at both levels. Release 1.1's levels and the speed grade now build their tree that way (``clock_balance`` and ``clock_tree_by_skew`` in flow/settings.tcl). The compact derivative keeps the tool's balancing with the data paths: built by skew alone its routed tree strayed 45.0 ps from the mean, against 22.6 ps without (``clock_tree_by_skew`` 0 in flow/eqm_compact.tcl). The flow's moves stay in flow/cts.tcl as an option, and the layouts of release 1.3 (commit ``9e32d1d``) ran them.

Scan-chain trace
----------------

On the second pass the own floorplan check of the routed speed grade and compact derivative failed ``scan.stitched``: chain 8 of ``eqm_1100`` stopped after 754 flip-flops and chain 3 of ``eqm_compact`` after 75. The timing repair had placed the kit's clock inverter ``CKINVDCx16`` on the chain's net (in ``eqm_1100`` between ``u_ingress_3.candidate_select[8]`` and ``u_ingress_1.candidate_select[0]``), and the trace followed only masters named BUF, INV and HB. The chain was whole. The trace of the floorplan check and of the scan-out gate check now follows CKINVDC as an inverter (commit ``1fe3841``); every own check of the four databases then passed, and every failing case still failed.

Figures
-------

=========================  ===============  ===============  ===============
figure                     installed kit    speed grade      compact
=========================  ===============  ===============  ===============
setup at SS, func          +39.5 ps         +18.5 ps         +39.4 ps
hold at FF after repair    at least 5 ps    at least 12 ps   at least 12 ps
register farthest from     22.9 / 18.4 /    21.4 / 20.3 /    22.6 / 18.1 /
the mean, SS / TT / FF     16.2 ps          20.2 ps          17.8 ps
SLVT share                 2.20%            5.06%            2.42%
utilization, floorplan     53.08% / 55.02%  54.14% / 56.48%  65.42% / 68.01%
and placed
=========================  ===============  ===============  ===============

Hold is the flow's repair margin, which each level's repair met with no end left under it. The kit ECO took the installed-kit database onto the updated kit, replacing its 11,947 banned gates by 23,894 cells, and the ECO database's own check read no banned instance and registers within 23.7, 19.5 and 17.5 ps of the mean at SS, TT and FF. The landing check (``.ci/run``) passed on a clean clone of ``1fe3841`` in 12 minutes 32 seconds.
