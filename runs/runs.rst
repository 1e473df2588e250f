Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in mode func, on the installed kit up to run 9 and on the updated kit from run 10. Area is the standard-cell area over the core less the keep-out, with the macros. Figures that rest on the typical-only SRAM views (derated 10%) are estimates.

====  ==========  =================  ===========  =========  =========  ========  ==========  =====  ==============================
run   RTL commit  stage reached      WNS (ps)     TNS (ns)   hold (ps)  overflow  DRC count   cells  utilization
====  ==========  =================  ===========  =========  =========  ========  ==========  =====  ==============================
1     ba4a773     bench only         n/a          n/a        n/a        n/a       n/a         n/a    n/a
2     d680447     global placement   0            0          not run    0         not run     69440  54.8% (53.1% at floorplan)
3     1a97b65     bench and mutants  n/a          n/a        n/a        n/a       n/a         n/a    n/a
4     1a97b65     coverage           n/a          n/a        n/a        n/a       n/a         n/a    n/a
5     d680447     GDS                +51.2        0          +2.2 (FF)  0         0 (router)  71602  flow figures, see record
6     d680447     sign-off, partial  met          0          met        0         0 (deck)    71602  IR drop 1.37%, see record
7     84f585a     GDS                +28.1        0          +5.0 (FF)  0         0 (router)  82902  54.97% placed (53.03% at floorplan)
8     84f585a     sign-off, whole    +37.6        0          +2.5 (FF)  0         0 (deck)    82902  SIGNOFF PASS, IR drop 1.41%, see record
9     84f585a     sign-off, whole    +37.6        0          +2.5 (FF)  0         0 (deck)    83042  SIGNOFF PASS on the renewed limits
10    84f585a     frozen on new kit  +16.7        0          +3.7 (FF)  0         n/a         83042  12,452 banned gates, own figures
11    84f585a     ECO to GDS         +13.4        0          +5.2 (FF)  0         0 (router)  95424  58.50% routed, own figures
12    84f585a     ECO sign-off       +24.4        0          +4.6 (FF)  0         failed      95424  stopped: LVS on a GDS without vias
13    84f585a     ECO sign-off       +24.4        0          +4.6 (FF)  0         0 (deck)    95424  SIGNOFF PASS, IR drop 1.42%
14    84f585a     release, both      +37.6/+24.4  0          +2.5/+4.6  0         0 (deck)    both   SIGNOFF PASS twice (--release)
15    84f585a     gate ECO, both     +28.0/+14.2  0          +5.0/+5.2  0         0 (router)  both   16 gates, 33 nets, own figures
16    84f585a     sign-off, whole    +37.6        0          +2.6 (FF)  0         0 (deck)    83058  SIGNOFF PASS, release 1.1 frozen
17    84f585a     ECO sign-off       +25.4        0          +4.6 (FF)  0         0 (deck)    95440  SIGNOFF PASS, release 1.1 ECO
18    84f585a     release, both      +37.6/+25.4  0          +2.6/+4.6  0         0 (deck)    both   SIGNOFF PASS twice (--release), 1.1
19    84f585a     eqm_1100, CTS      -70.8 pl.    -0.82 pl.  met, est.  0         n/a         80890  54.12% at floorplan, 56.43% placed
20    84f585a     eqm_1100, GDS      +18.7        0          +12.0 FF   0         0 (router)  95711  58.05% routed, own figures
21    84f585a     eqm_1100 sign-off  +29.7        0          +9.2 (FF)  0         0 (deck)    95711  25 passed, clamp run fails (listed)
22    84f585a     release, three     in record    0          in record  0         0 (deck)    all    1.1 PASS twice, eqm_1100 FAIL (bench)
23    84f585a     bench, clamp run   n/a          n/a        n/a        n/a       n/a         n/a    search fixed, 16 of 16, 0.85-1.0
24    84f585a     eqm_1100 sign-off  +29.7        0          +9.2 (FF)  0         0 (deck)    95711  SIGNOFF PASS, 29 passed
25    84f585a     release, three     in record    0          in record  0         0 (deck)    all    SIGNOFF PASS three times, 1.2
26    84f585a     eqm_compact, GDS   -50.9 pl.    -0.09 pl.  +12.0 FF   0         0 (router)  92740  65.19% at floorplan, 67.79% placed
27    84f585a     eqm_compact s/o    +32.3        0          +9.1 (FF)  0         0 (deck)    92740  SIGNOFF PASS, 29 passed, IR 1.45%
28    84f585a     release, four      in record    0          in record  0         0 (deck)    all    SIGNOFF PASS four times, 1.3
29    84f585a     eqm_compact area   +11.0 own    0          +11.3 FF   0         0 (router)  92740  12,752.6 um2, not signed off
30    9ceef0d     bench, mends       n/a          n/a        n/a        n/a       n/a         n/a    12 of 12 runs, 3 fail before
31    9ceef0d     all four, GDS      +39.5/+18.5  0          met, own   0         0 (router)  all    own checks pass, not signed off
32    9ceef0d     frozen sign-off    +49.2        0          +4.2 (FF)  0         0 (deck)    84204  SIGNOFF PASS, 29 passed
33    9ceef0d     ECO sign-off       +30.5        0          +2.6 (FF)  0         0 (deck)    96159  SIGNOFF PASS, 29 passed
34    9ceef0d     eqm_1100 sign-off  +27.8        0          +9.0 (FF)  0         0 (deck)    95845  SIGNOFF PASS, 29 passed
35    9ceef0d     eqm_compact s/o    +53.4        0          +10.0 FF   0         0 (deck)    95009  SIGNOFF PASS, 29 passed
====  ==========  =================  ===========  =========  =========  ========  ==========  =====  ==============================

Run 1 is the first testbench run on the whole RTL (record ``01_bench_integration.rst``). Run 2 is the trial netlist through placement, with ideal clocks (record ``02_trial_place.rst``). Run 3 is the sign-off mutants check after the bench was given the stimulus that its survivors needed (record ``03_mutants.rst``). Run 4 is the sign-off coverage check on the bench of run 3, which covered 837 of 837 lines and 264 of 264 branches, with no exclusion. Run 5 takes the netlist to GDS (record ``05_first_route.rst``). Run 6 is the first whole sign-off run, of which the clocks and constraint checks had not ended (record ``06_signoff_first.rst``). Run 7 takes the RTL of the second design review to GDS and freezes the outline (record ``07_frozen_route.rst``). Run 8 is the whole sign-off run on it, which passed (record ``08_signoff_frozen.rst``, figures in ``signoff.csv``). Run 9 is the whole sign-off run of the frozen database, rebuilt from a clean build folder, on the limits that gained the frozen outline (record ``09_signoff_frozen_limits.rst``). Run 10 measures the frozen database on the updated kit (record ``10_kit_update.rst``), and run 11 is the ECO that takes it onto that kit (record ``11_kit_eco.rst``). Runs 12 and 13 are the whole sign-off runs of the ECO database, of which run 12 was stopped on a broken GDS (record ``13_signoff_eco.rst``). Run 14 is the release run of release 1.0: a clean clone through ``make signoff`` with the release bars on both databases (record ``14_release.rst``). Run 15 is the scan-out gate ECO of release 1.1 on both databases, with the own timing of both before and after it (record ``15_scan_gate_eco.rst``; the installed-kit figures before the slash). Runs 16 and 17 are the whole sign-off runs of the two release 1.1 databases (record ``16_signoff_release11.rst``, figures in ``signoff.csv``). Run 18 is the release run of release 1.1: a clean clone of commit 901cf40 through ``make signoff`` with the release bars (record ``18_release11.rst``). Runs 19 to 21 are the speed grade ``eqm_1100`` at 0.909 ns on the updated kit, timed at 0.909 ns: its synthesis, placement and clock tree with the path classes (record ``19_eqm_1100_first.rst``), its route to GDS with the hold margin raised after a first sign-off read (record ``20_eqm_1100_route.rst``), and its whole sign-off run (record ``21_eqm_1100_signoff.rst``). Run 22 is the release run of release 1.2: a clean clone of commit 593c299 through ``make signoff`` with the release bars on all three databases (record ``22_release12.rst``). Run 23 finds why the testbench's clamp-edge search missed one pattern at 0.92 ns and below, fixes it and sweeps the clamp run from 0.85 to 1.0 ns (record ``23_clamp_search.rst``). Run 24 is the speed grade's whole sign-off run with the fixed bench, on the database of run 20 (record ``24_eqm_1100_signoff_bench.rst``). Run 25 is the release run of release 1.2: a clean clone of commit 8509b09 through ``make signoff`` with the release bars on all three databases, which all passed (record ``25_release12.rst``). Run 26 is the compact derivative ``eqm_compact`` at 1.0 ns on the updated kit in the chip's smaller slot: its synthesis, the macro arrangements judged at placement, the clock tree balanced again, and its route to GDS with the own checks (record ``26_eqm_compact_first.rst``; WNS and TNS placed, hold on the flow's extraction). Run 27 is its whole sign-off run (record ``27_eqm_compact_signoff.rst``, figures in ``signoff.csv``). Run 28 is the release run of release 1.3: a clean clone of commit 9e32d1d through ``make signoff`` with the release bars on all four databases, beside a build of release 1.2's commit that serves as the byte-for-byte reference (record ``28_release13.rst``). Run 29 is an area recovery trial on the compact derivative's released ECO database, outside the release: cells with setup slack to spare step down to a smaller master and their nets are routed again (record ``29_compact_area_trial.rst``; own extraction, standard-cell area in the last column). Run 30 mends three RTL faults of release 1.3 (egress room, the jump of a cell dropped by bank, a short APB reset) and adds a testbench case for each that fails before the mend (record ``30_rtl_mend.rst``). Run 31 lays out all four databases again from the mended RTL, with the clock tree built by the tree tool and the own scan trace following the kit's clock inverter (record ``31_mended_layouts.rst``; setup of the installed kit and the speed grade at SS by the flow's own extraction); they are signed off by runs 32 to 35. Runs 32 to 35 are the whole sign-off runs of the four databases of run 31, built again from an empty build folder: the frozen database, the ECO database, the speed grade and the compact derivative (record ``32_signoff_mended.rst``, figures in ``signoff.csv``; run 32 is on the installed kit).
