Run 19: speed grade, first measurement
======================================

The speed grade ``eqm_1100`` was synthesized at 0.909 ns on the updated kit and taken through floorplan, placement and clock tree with 8 threads (``make eqm_1100-cts``, commit ``01176af``). Synthesis read the updated kit's slow-corner Liberty files with its banned masters barred, against ``constraints/eqm_1100_func.sdc``. Scan flip-flops, clock gates, 5% OCV and the 30 ps setup uncertainty were in from placement on.

Synthesis
---------

The synthesis estimate missed the clock by 178 ps, against 37 ps at 1.0 ns for release 1.1. Its worst path starts at a flip-flop that drives 69 pins and is left unbuffered until layout::

   80902 cells, 17708 of them registers, area 22647.3; the clock of 909 ps is missed by 178 ps
   the latest path runs from u_ingress_2/candidate_select[9]$_DFFE_PP_/QN to u_stamp/read[2].triple.value[16]$_DFFE_PP_/D

==============================  ===================  ======================
figure                          speed grade          release 1.1 (1.0 ns)
==============================  ===================  ======================
cells                           80,890               69,865
registers                       17,708               17,708
standard-cell area              10,263.9 um²         9,773.9 um²
SLVT share                      6.8%                 4.4%
==============================  ===================  ======================

Floorplan and placement
-----------------------

The floorplan stage built the die, rows, pins, keep-out, macro places and grid of release 1.1 from the frozen outline. The floorplan comparison with release 1.1's updated-kit database passed::

   PASS frozen.die: ( 0 0 ) ( 249912 192240 ) at 1000 units a micron
   PASS frozen.rows: 2453 rows, 0 differ
   PASS frozen.pins: 774 signal pins, 0 moved or missing [], 0 added []
   PASS frozen.pin_order: east 131, south 119, west 524
   PASS frozen.macros: 12 macros, 0 moved or missing []
   PASS frozen.blockages: 9 blockages as frozen

Utilization was 54.12% of the core less the keep-out at the floorplan and 56.43% placed, against 53.03% and 54.97% for release 1.0 (run 7). The scan stage gated the 16 scan outputs with ``test_mode``. Global routing of the placement used 28.1% of M6, with no overflow on any layer.

Placed timing at SS, on estimated wires with ideal clocks, was WNS -70.8 ps and TNS -815.8 ps. ``scripts/path_classes.tcl`` sorted the ends by class:

===================  ==========  =======  ===============================================================
class                worst (ps)  failing  worst path
===================  ==========  =======  ===============================================================
crossbar buses       -70.8       14       u_ingress_0.word_select[5] to u_buffer.channel[6].stored[124]
stamping             -58.6       7        u_stamp.now_cells[1] to u_stamp.now_cells[15]
flow-state update    -51.3       22       phase[1] to u_flows.record[3].last[0]
bank address         -24.1       1        phase[0] to u_buffer.bank_address[15]
descriptors          -5.3        5        u_desc.refill_entry[7] to u_desc.bypass_link[19]
scheduler min-find   +10.9       0        u_sched.stage1_stamp[28] to u_sched.stage2_data[5]
APB, core side       +11.0       0        phase[0] to u_apb.sent[31]
allocation           +25.4       0        phase[0] to u_alloc.free[76]
ports                +46.1       0        u_ingress_0.xb_credit to xb_credit[0]
read chain           +60.0       0        u_buffer.u_bank_0.u_ram/rd_out[50] to u_egress.capture_data[50]
egress               +61.0       0        u_egress.fifo_count[1] to u_egress.room
===================  ==========  =======  ===============================================================

Clock tree and repair
---------------------

Every failing class lies within 71 ps of the clock and ends at registers whose cones synthesis had sized for delay, so the first lever of the specification was taken in full before any other: the flow's setup repair after the clock tree, with SLVT allowed up to the aim of 25%. With propagated clocks the tree stage first read -287.4 ps at SS, since the macro clock pins and clock gates move after the tree is built. Repair then met setup and hold at SS and FF on estimated wires::

   cts.tree: slow    setup wns  -287.4 tns   -43971.8  hold wns  -80.4 tns -22922.2  (ps)
   cts: SLVT share 4.46% of the standard cells
   cts: slow    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   cts: fast    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   cts: 2615 cells added by hold repair

The macro clock leads on the tree's estimated wires were 51.6 ps or more at FF. No placement, repeater, useful-skew or RTL lever was needed, so none was tried. The stage repeats byte for byte at 8 threads: a second run from the floorplan gave the same placed database, and the thread count is pinned for the speed grade.
