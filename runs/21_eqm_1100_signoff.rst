Run 21: speed grade, whole sign-off run
=======================================

``signoff run signoff/eqm_1100.toml --record -j 8`` ran on the second database of run 20 (commit ``6742873``) in 47 minutes. It passed 25 checks and failed four, all on one run of the locked testbench::

   FAIL  bench        15 of 16 items passed, 303 s
           fail run/test=clamp: BENCH FAIL: 1 errors in run clamp, after: ERROR cycle 19289: bench: only 15 of 16 clamp-edge patterns found a cell time
   FAIL  gatesim      22 of 24 items passed, 1765 s
   ERROR coverage     1 of 2 items passed, 190 s
   ERROR mutants      0 of 1 items passed, 459 s
   SIGNOFF FAIL eqm_1100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The clamp run
-------------

The clamp run programs flows over APB and then searches, in its own reference model, for cell times at which a flow's finishing time lands just below or just above the clamp. At 0.909 ns it found a cell time for 15 of the 16 patterns of flow 10 at rate 24 and gave up on one after 12 climbs. Every check of the design's outputs in the run passed, and this count is the run's only error. The gate-level runs of the synthesized and routed netlists stop at the same count, and the coverage and mutants checks stop because they need every run to pass with no mutant on.

The bench's own build from this run, with only the period changed, shows that the search depends on the clock and not on the layout:

==========  =====================================  ===========
clk period  clamp-edge patterns of flow 10 placed   verdict
==========  =====================================  ===========
1.0 ns      16 of 16, 13 climbs                    BENCH PASS
0.95 ns     16 of 16, 13 climbs                    BENCH PASS
0.92 ns     15 of 16, 14 climbs                    BENCH FAIL
0.909 ns    15 of 16, 14 climbs                    BENCH FAIL
0.9 ns      15 of 16, 14 climbs                    BENCH FAIL
0.85 ns     15 of 16, 14 climbs                    BENCH FAIL
==========  =====================================  ===========

``pclk`` stays at 10 ns, so each APB write that programs a flow takes more ``clk`` cycles at the faster clock, and the flows' finishing times differ where the search starts. The RTL is that of release 1.1, which passes all twelve runs at 1.0 ns (run 17). The bench is locked and is not edited here. The five failing items stand in ``signoff/pending``, and the speed grade is not signed off until the bench places every pattern at 0.909 ns.

Figures
-------

Every other check passed: lock, design, equivalence with the RTL (``scan_out`` compared), structure, crossings, frozen (pins, pin order and outline against release 1.1's updated-kit database), macros, placement, routing, grid, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, constraints, exceptions and goals. ``runs/signoff.csv`` holds the 20 recorded figures.

==============================================  ======================  ===========================
figure                                          speed grade (run 21)    release 1.1, updated kit
                                                                        (run 17)
==============================================  ======================  ===========================
setup at SS, func                               +29.7 ps                +25.4 ps (1.0 ns)
hold at FF / TT / SS                            +9.2 / +17.8 / +26.7    +4.6 ps at FF
setup at SS, shift                              +5,123.1 ps             +5,096.9 ps
worst port setup at SS                          +93.5 ps, xb_valid[0]   see integration notes
worst port hold at FF                           +10.0 ps, xb_valid[2]   see integration notes
clock-pin slew at TT                            34.0 ps                 35.8 ps
port skew                                       15.7 ps                 23.2 ps
static IR drop, VDD / VSS                       1.54% / 1.46%           1.42% on VDD
power at TT                                     90.0 mW                 82.2 mW
placed cells                                    95,711                  95,440
timed endpoints                                 73,870                  73,871
DRC violations                                  0                       0
==============================================  ======================  ===========================

Hold at FF by port class, from the per-endpoint tables of the run. Both modes read the same figures, since shift mode keeps the functional port delays and its scan ports add nothing worse:

=================  ===============================  ==================================
port class         worst hold at FF, func (ps)      worst hold at FF, shift (ps)
=================  ===============================  ==================================
xb_valid, xb_soc   +10.0 at xb_valid[2]             +10.0 at xb_valid[2]
xb_data            +10.9 at xb_data[4]              +10.9 at xb_data[4]
scan_in            +13.1 at scan_in[8]              +13.1 at scan_in[8]
apb inputs         +12.9 at apb_pwdata[9]           +12.9 at apb_pwdata[9]
eg_ready           +16.1                            +16.1
apb outputs        +50.0 at apb_prdata[0]           +50.0 at apb_prdata[0]
eg outputs         +56.0 at eg_data[55]             +56.0 at eg_data[55]
scan_out           no timed path                    +57.4 at scan_out[11]
xb_credit          +72.7 at xb_credit[3]            +72.7 at xb_credit[3]
=================  ===============================  ==================================

The worst setup path runs from ``u_stamp.rate[48]`` to ``u_stamp.arithmetic[3].multiple[3].excess[1]``, the second stage of the stamping, as in release 1.1. The worst hold end at FF is the shift input of ``u_ingress_0.slot[0].word[3].stored[114]``. The drop is an estimate, because the macros have typical-only views.
