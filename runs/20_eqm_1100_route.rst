Run 20: speed grade to GDS
==========================

The placed database of run 19 was taken through global and detailed routing, the ECO stage and the final stage (``make eqm_1100-final``, 8 threads). Two databases were made. The first (commit ``01176af``) repaired hold after routing to the 9 ps of the first settings. The second (commit ``6742873``) repaired it to 12 ps, because sign-off read the first 2.5 ps lower at a crossbar input. Everything else is the same in both, and both stages from floorplan to routing came out byte for byte alike.

Routing
-------

Global routing used 29.2% of M6 and no layer overflowed, against 28.5% of M6 for release 1.0's frozen database (run 7). Setup read -63.4 ps at SS on the global routes and was met after repair on them. Detailed routing ended with no violation in 54 s::

   route.global: slow    setup wns   -63.4 tns    -1131.1  hold wns    0.0 tns      0.0  (ps)
   route.repaired: slow    setup wns     0.0 tns        0.0  hold wns    0.0 tns      0.0  (ps)
   route: 0 violations after detailed routing

The ECO stage moved four clock gates whose registers had landed 8.4 to 13.0 ps off the mean, and the clock buffers of two macros whose leads at FF had fallen to 36.0 and 37.8 ps. It then put delay cells in front of every end under the hold margin on the extracted wires.

Hold margin
-----------

The first database met every own check, with hold +9.0 ps at FF. A sign-off run of its slack, electrical and clock checks passed, with setup +29.7 ps at SS and hold +6.5 ps at FF. That is 0.5 ps above the locked goal of 6 ps, at the first flip-flop behind a crossbar input::

   0.0065 Startpoint: xb_data[129] (input port clocked by clk) Endpoint: u_ingress_1.in_data[1]$_DFF_P_
   0.0074 Startpoint: xb_data[130] (input port clocked by clk) Endpoint: u_ingress_1.in_data[2]$_DFF_P_

Sign-off counts port budgets from its own mean clock arrival, and read this end 2.5 ps below the flow's extraction. The margin after routing was raised from 9 to 12 ps (``late_hold_margin`` in flow/eqm_1100.tcl). The second database took 356 delay cells in two rounds, where the first took 135::

   eco.hold: 339 hold ends under 12 ps
   eco.hold: at these ends now hold slack 12.2 ps and setup slack 91.5 ps at worst
   eco.hold: 351 cells added
   eco.hold: 683 nets routed again, 0 violations

=====================================  ====================  ====================
figure (own extraction)                9 ps margin           12 ps margin
=====================================  ====================  ====================
func setup WNS at SS                   +18.7 ps              +18.7 ps
func hold WNS at FF                    +9.0 ps               +12.0 ps
shift hold WNS at FF                   +9.0 ps               +12.0 ps
delay cells added after routing        135                   356
standard cells and ties                95,490                95,711
routing violations                     0                     0
=====================================  ====================  ====================

Own checks
----------

``make eqm_1100-check`` passed on the second database: outline, rows, pins, pin order, macros and blockages equal to release 1.1's updated-kit database, no banned instance, all 16 scan outputs gated, scan shift through all 16 chains (17,708 flip-flops in order), the four-state reset run with every control output known and ``scan_out`` at 0, the netlist equivalent to the RTL with ``scan_out`` compared, SLVT 4.43%, and the clock checks at each corner. Their failing cases (``make eqm_1100-check-bad``) all failed as they must. The scan-out gate check and the chain check had first failed on the speed grade: repair had carried ``test_mode`` to the gates through pairs of inverters, which both checks took only through buffers. They now follow inverter pairs, and each fails on a gate that sees ``test_mode`` through one inverter.
