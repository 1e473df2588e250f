Run 27: compact derivative, whole sign-off run
==============================================

``signoff run signoff/eqm_compact.toml --record -j 8`` on the database of run 26 (commit ``48be58e``'s layout scripts and settings; the later commits up to this record change documents, the pin map and the landing check only). It took 51 minutes, the last 14 beside a landing check from a clean clone, and renewed ``runs/signoff.csv`` with the derivative's 21 figures.

Verdict
-------

::

   SIGNOFF PASS eqm_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of the checks, with the notes that bear on the figures::

   PASS  equiv        6 of 6 items passed, 343 s
   PASS  slack        36 of 36 items passed, 384 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  frozen       1 of 1 items passed, 402 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 515 s
   PASS  bench        16 of 16 items passed, 538 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  power        4 of 4 items passed, 831 s
   PASS  routing      5 of 5 items passed, 1043 s
   PASS  ir           2 of 2 items passed, 1224 s
           note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 96 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 1988 s
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2221 s
   PASS  clocks       16 of 16 items passed, 3063 s
   PASS  sdc          21 of 21 items passed, 3064 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared

The record check is not applicable because ``runs/signoff.csv`` held no figure of ``eqm_compact`` before this run; from now on it compares them.

Figures
-------

Beside release 1.1's updated-kit database and the speed grade, from their sign-off runs:

==============================================  ======================  ======================  ======================
figure                                          compact (run 27)        release 1.1, updated    speed grade (run 21)
                                                                        kit (run 17)
==============================================  ======================  ======================  ======================
die                                             227.448 x 174.960 um    249.912 x 192.240 um    249.912 x 192.240 um
die area                                        39,794.3 um²            48,043 um²              48,043 um²
clock period                                    1.0 ns                  1.0 ns                  0.909 ns
setup slack at SS, func                         +32.3 ps                +25.4 ps                +29.7 ps
hold slack at FF / TT / SS                      +9.1 / +14.9 / +22.9    +4.6 ps at FF           +9.2 / +17.8 / +26.7
scan shift setup at SS                          +5,171.4 ps             +5,096.9 ps             +5,123.1 ps
standard-cell area                              12,848.3 um²            13,515.6 um²            13,117.5 um²
placed cells                                    92,740                  95,440                  95,711
utilization (sign-off's count)                  66.2%                                           
wire length                                     788,983 um              832,529 um              858,876 um
power at TT                                     81.6 mW                 82.2 mW                 90.0 mW
of which macros, sequential, clock, comb.       58.6, 11.4, 5.6, 6.0    58.6, 11.5, 5.7, 6.2    64.3, 12.6, 6.3, 6.8
leakage                                         1.65 mW                 1.65 mW                 1.67 mW
static IR drop, worst rail                      1.45% (VSS, 10.2 mV)    1.42% (VDD)             1.54% (VDD)
clock-pin slew at TT                            26.2 ps                 35.8 ps                 34.0 ps
mean clock arrival of clk, SS / TT / FF         301.3 / 225.2 / 184.0   
DRC and router violations                       0 and 0                 0 and 0                 0 and 0
==============================================  ======================  ======================  ======================

The drop is 1.38% on VDD (9.64 mV) and 1.45% on VSS (10.2 mV), with the supply entering at the 48 bumps of the slot (96 feed points on each net) and each bank at 2.5 mW and each descriptor macro at 1.2 mW. The plan had expected about 1.9% on VDD by scaling release 1.1's drop with the bump count; the grid spreads the current better than that, so no strap was strengthened. Both power and drop are estimates, since the macros have typical-only views and no power views.

The worst setup path at SS runs from ``u_stamp.rate[32]`` to ``u_stamp.arithmetic[2].multiple[1].value[6]``, the second stage of the stamping, as in release 1.1 and the speed grade. The worst hold end, +9.1 ps at FF in both modes, is ``u_ingress_0.slot[2].word[3].stored[100]``, fed from the input flip-flop of ``xb_data[100]``: a short register-to-register path inside the ingress staging, which the denser placement shortened.

Port timing by class
--------------------

Read from the per-endpoint tables of the run (``timing/MODE/CORNER/sta.tsv``). Shift mode keeps the functional port delays against the 10 ns clock, so its hold figures equal the functional ones, and it adds the scan outputs.

=================  ===============================  ===============================  ===============================
port class         setup at SS, func                hold at FF, func                 hold at FF, shift
=================  ===============================  ===============================  ===============================
xb_valid, xb_soc   +100.5 ps at xb_valid[0]         +19.8 ps at xb_valid[2]          +19.8 ps at xb_valid[2]
xb_data            +150.4 ps at xb_data[5]          +9.8 ps at xb_data[21]           +9.8 ps at xb_data[21]
xb_credit          +169.9 ps at xb_credit[0]        +59.6 ps at xb_credit[3]         +59.6 ps at xb_credit[3]
eg_ready           +216.3 ps                        +36.8 ps                         +36.8 ps
eg outputs         +268.0 ps at eg_data[29]         +70.6 ps at eg_data[79]          +70.6 ps at eg_data[79]
apb inputs         +5,315.1 ps at apb_paddr[4]      +9.7 ps at apb_paddr[11]         +9.9 ps at apb_paddr[11]
apb outputs        +5,255.4 ps at apb_prdata[0]     +66.8 ps at apb_pready           +66.8 ps at apb_pready
scan_in            +317.3 ps at scan_in[11]         +12.0 ps at scan_in[14]          +12.0 ps at scan_in[14]
scan_out           no timed path                    no timed path                    +43.4 ps at scan_out[1]
=================  ===============================  ===============================  ===============================

Every port class keeps more than the 6 ps hold goal. The scan outputs' shift setup is +5,171.4 ps at ``scan_out[12]``.

Standard-cell area
------------------

The locked goal holds the standard-cell area to 13,500 um², met with 651.7 um² to spare, and the plan aims at 12,800 um². The aim is missed by 48.3 um² (0.4%). By an own count of the routed database, the scan flip-flops take 6,458.4 um² (17,708 cells), inverting AND-OR and OR-AND gates 3,125.6 um², buffers and inverters 1,348.9 um² (clock tree included), and the hold cells 164.5 um² (2,353 cells). The flow's setup repair followed by its power recovery (``repair_timing -recover_power 100``), tried in a scratch copy of the clock-tree stage, left the area unchanged at 25,522 um² with macros, so it gives no area here. Against the speed grade's database the derivative has 269.2 um² less, and against release 1.1's updated-kit database 667.3 um² less, because synthesis on the updated kit maps directly to allowed cells where the kit ECO split each banned gate into two.

Mutants
-------

96.7% over all modules and 90% in control logic. The three survivors are those of release 1.1 and the speed grade: mutant 2 (``rtl/eqm_buffer.sv:59``), mutant 93 (``rtl/eqm_desc.sv:68``) and mutant 98 (``rtl/eqm_alloc.sv:23``).

Landing check
-------------

``.ci/run`` from a clean clone of commit ``cc8c660`` with an empty environment passed every part, the derivative's design check, placement, floorplan check and its failing cases, pin order, equivalence of the placed netlist and early sign-off run included, in 18 minutes 47 seconds, its first 14 minutes beside this run. The derivative's part alone, from an empty build folder, took 7 minutes 13 seconds.
