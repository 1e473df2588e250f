Integration notes
=================

These notes are for the chip team that places 64 copies of the EQM, one at each fabric output link. The behaviour at the ports is given in the interface document, and the block's floorplan and clocking in the specification.

Crossbar
--------

The crossbar must clear its credit counter for this slice whenever ``rst_n`` is low, and its counter must have left reset within 64 cycles of ``rst_n`` rising. The EQM sends each stream its three initial credits 64 to 72 cycles after ``rst_n`` rises, so a crossbar that synchronizes the reset on its own does not lose them. A crossbar that kept old credits across a core reset would send cells that the slice drops as sent without credit. Every cell that was sent with a credit returns one, including short and dropped cells, so an idle stream always holds three.

The crossbar may send a cell only while it holds a credit for that stream, and must answer a credit pulse with the word 0 that uses it within four cycles to keep the full rate of one cell a cell time on every stream. The slice returns a credit in the cycle after the cell's commit, which is at most seven cycles after its word 0.

``xb_valid``, ``xb_soc`` and ``xb_data`` are sampled by flip-flops next to the west edge. Their budget is 550 ps of the 1,000 ps cycle, counted from the mean clock arrival at the block's registers, because the streams cross the die.

Link PCS
--------

The PCS abuts the east edge. ``eg_valid``, ``eg_soc`` and ``eg_data`` come from the output slice flip-flops at the pins and need 350 ps at the PCS. ``eg_ready`` drives only the enables of the two-entry output slice, and has 350 ps of the cycle before the block. Holding ``eg_ready`` low stops the link time ``now``, so a PCS that pauses the link for any length of time leaves the stamp order intact.

APB
---

``pclk`` is asynchronous to ``clk`` and runs at up to 100 MHz. Every access crosses to the core, so an access takes several ``pclk`` cycles. ``presetn`` must be held low for at least three ``pclk`` cycles. An access that is pending when the core is reset ends with ``apb_pslverr``. The APB ports have 4.5 ns each way.

Resets and test pins
--------------------

``rst_n`` and ``presetn`` are asynchronous at the pins, and both clocks must run while either is low. At power-up ``rst_n`` must stay low until at least six ``pclk`` cycles after ``presetn`` has gone low. Only the APB reset clears the core end of the APB crossing, and it takes about four ``pclk`` cycles to get there, so a shorter overlap could let the core see a request that the APB never made. The four-state reset simulation holds the first core reset for 60 ``clk`` cycles for this reason. ``test_mode`` and ``scan_en`` are static in each mode. In functional mode both are 0. In scan shift both are 1, both clocks run at 10 ns, and chain 15 is on ``pclk``.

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

Supply
------

The block takes VDD and VSS on M9 from bumps on a 27 um checkerboard, in the pattern that the floorplan stage writes with the power grid. M8 and M9 carry power only, and the block's signals stay on M1 to M7, so a chip route may cross it on M8 and M9 with power alone. The static drop inside the block is held within the share of the 2% limit per rail that the chip grants it.

Keep-out
--------

The northeast corner holds a square keep-out of one quarter of the block height on a side for the chip's process monitor and thermal sensor sense lines. It has no cells and no routing on M1 to M4. The block routes signals over it on M5 to M7 only.
