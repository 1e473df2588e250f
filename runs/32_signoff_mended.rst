Runs 32 to 35: whole sign-off runs of the four databases laid out from the mended RTL
=====================================================================================

The four databases of run 31 were built again from an empty build folder in a clean clone of commit ``586823f`` (the RTL of run 30 and the layout scripts of commit ``03510d7``), by::

   make -k -j3 gate eqm_1100-all eqm_compact-all
   make -k -j3 final check-backend check-floorplan scan-shift-final xprop kit kit-eco eco-before eco-after check-eco \
     check-eco-bad gate gate-before gate-after check-gate check-gate-bad gate-handoff check-views-bad

Every own figure of run 31 came out again: the register farthest from the mean of ``clk`` 22.9, 18.4 and 16.2 ps at SS, TT and FF (installed kit), 23.7, 19.5 and 17.5 ps (updated kit), 21.4, 20.3 and 20.2 ps (speed grade), 22.6, 18.1 and 17.8 ps (compact derivative); SLVT 1,854 of 84,204 standard cells (installed kit after the gate), 1,842 of 96,143 (updated kit), 4,849 of 95,845 (speed grade), 2,301 of 95,009 (compact derivative). Every own check passed and every failing case failed, but for one step of the first command: the speed grade's failing case of the views check (``check-views-bad``) started before the fast Liberty view that it reads had been written, since the make rule did not name that view, and stopped on the missing file. Commit ``81bbbb0`` names it; ``make -j2 eqm_1100-all eqm_compact-all`` then ran the step again, and it failed as it must (all four spoiled inputs refused).

The sign-off command then ran once for each database, one at a time, each with ``--record -j 8``, in the clean clone with its build folder. Each wrote its figures to ``runs/signoff.csv``, which this commit carries.

Run 32: installed-kit database, after the scan-out gate
-------------------------------------------------------

``signoff run signoff/eqm.toml --record -j 8`` took 71 minutes, its first 63 beside the rest of the build above.

::

   SIGNOFF PASS eqm-frozen: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of the checks::

   PASS  frozen       4 of 4 items passed, 478 s
   PASS  slack        36 of 36 items passed, 624 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  bench        16 of 16 items passed, 928 s
   PASS  rtl          6 of 6 items passed, 1501 s
   PASS  coverage     3 of 3 items passed, 1800 s
   PASS  ir           2 of 2 items passed, 2564 s
   PASS  gatesim      24 of 24 items passed, 3005 s
   PASS  routing      5 of 5 items passed, 3346 s
   PASS  drc          3 of 3 items passed, 3402 s
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3674 s
   PASS  clocks       16 of 16 items passed, 4261 s
   PASS  sdc          21 of 21 items passed, 4262 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The frozen check compares the database after the gate with the routed database that the gate ECO started from (``build/eqm/6_final.def``): pins, pin order, outline and placement, 0 changes each.

Worst setup at SS is +49.2 ps, from ``u_stamp.rate[32]`` to ``u_stamp.arithmetic[2].multiple[1].value[8]``, in the second stage of the stamping as in every earlier database. Worst hold at FF is +4.2 ps in both modes, on a scan path inside the ingress staging (``u_ingress_0.slot[0].word[0].stored[110]`` to the scan input of ``slot[0].word[1].stored[116]``); the flow repaired hold to 5 ps on its own extraction. Drop 1.41% on VDD (9.84 mV at ``u_desc.u_macro_3``) and 1.33% on VSS. Mutants: 29 of 30 (96.7%) and 17 of 20 in control logic (85%), with the survivors of run 30 (2, 93, 98, 102).

Run 33: updated-kit database, after the scan-out gate
-----------------------------------------------------

``signoff run signoff/eqm.toml -D variant=eco --record -j 8`` took 68 minutes, about 10 of them beside the speed grade's and the compact derivative's checks against the rebuilt updated-kit database (``make -j2 eqm_1100-release eqm_compact-release``), which passed: die, rows, pins, pin order, macros, blockages and supplies of the speed grade as in that database, and the derivative's pin order.

::

   SIGNOFF PASS eqm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of the checks::

   PASS  bench        16 of 16 items passed, 215 s
   PASS  frozen       4 of 4 items passed, 486 s
   PASS  slack        36 of 36 items passed, 511 s
   PASS  routing      5 of 5 items passed, 2018 s
   PASS  ir           2 of 2 items passed, 2265 s
   PASS  gatesim      24 of 24 items passed, 3325 s
   PASS  drc          3 of 3 items passed, 3491 s
   PASS  mutants      2 of 2 items passed, 3639 s
   PASS  clocks       16 of 16 items passed, 4053 s
   PASS  sdc          21 of 21 items passed, 4062 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Worst setup at SS is +30.5 ps, from ``u_stamp.rate[33]`` to ``u_stamp.arithmetic[2].multiple[1].excess[2]``, 18.7 ps less than on the installed kit from the wire capacitance that the kit update adds. Worst hold at FF is +2.6 ps in both modes, on a scan path in the crossbar write channel (``u_buffer.channel[1].stored[122]`` to the scan input of ``u_buffer.channel[1].writer[1]``); the kit ECO repaired hold to 5 ps on its own extraction. 96,159 placed cells, 13,519.6 um² of standard cells, 56.2% by sign-off's count. Drop 1.41% on VDD (9.86 mV) and 1.33% on VSS. Mutants as in run 32.

Port timing of runs 32 and 33
-----------------------------

Worst slack of each port class, read from the per-endpoint tables of each run (``timing/MODE/CORNER/sta.tsv``): setup at SS in mode func (the scan outputs in mode shift) and hold at FF, the same in both modes.

=================  ==============================  ==============================  ==============================  ==============================
port class         installed kit, setup            installed kit, hold             updated kit, setup              updated kit, hold
=================  ==============================  ==============================  ==============================  ==============================
xb_valid, xb_soc   +146.9 ps at xb_valid[1]        +12.6 ps at xb_soc[3]           +127.5 ps at xb_valid[1]        +15.3 ps at xb_soc[2]
xb_data            +192.1 ps at xb_data[1]         +7.8 ps at xb_data[452]         +180.2 ps at xb_data[1]         +9.1 ps at xb_data[9]
xb_credit          +188.8 ps at xb_credit[0]       +58.6 ps at xb_credit[3]        +169.5 ps at xb_credit[0]       +61.4 ps at xb_credit[3]
eg_ready           +189.2 ps                       +17.7 ps                        +165.6 ps                       +17.9 ps
eg outputs         +342.2 ps at eg_data[92]        +46.0 ps at eg_data[64]         +318.5 ps at eg_data[92]        +47.4 ps at eg_data[64]
apb inputs         +5,350.2 ps at apb_pwdata[12]   +4.5 ps at apb_pwdata[8]        +5,349.8 ps at apb_pwdata[12]   +4.4 ps at apb_pwdata[8]
apb outputs        +5,323.7 ps at apb_pready       +41.8 ps at apb_prdata[18]      +5,320.0 ps at apb_pready       +42.1 ps at apb_prdata[18]
scan_in            +279.1 ps at scan_in[6]         +7.6 ps at scan_in[2]           +281.1 ps at scan_in[6]         +8.4 ps at scan_in[5]
scan_out (shift)   +5,127.1 ps at scan_out[8]      +60.3 ps at scan_out[15]        +5,100.7 ps at scan_out[8]      +62.2 ps at scan_out[15]
=================  ==============================  ==============================  ==============================  ==============================

Release 1.1 sets no hold goal beyond a slack of 0, and both databases meet it; the APB input ``apb_pwdata[8]`` keeps 4.4 to 4.5 ps, under the 6 ps that the speed grade's and derivative's locked goal asks for flat chip timing.

Run 34: speed grade eqm_1100
----------------------------

``signoff run signoff/eqm_1100.toml --record -j 8`` took 59 minutes, beside nothing else. The speed grade's locked goals (die, hold of at least 6 ps, cells per cell time, latency) are among the passed checks.

::

   SIGNOFF PASS eqm_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of the checks::

   PASS  bench        16 of 16 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  slack        36 of 36 items passed, 579 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  frozen       3 of 3 items passed, 612 s
   PASS  routing      5 of 5 items passed, 1871 s
   PASS  ir           2 of 2 items passed, 2060 s
   PASS  gatesim      24 of 24 items passed, 2479 s
   PASS  drc          3 of 3 items passed, 2718 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
           note: 87723 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2893 s
   PASS  clocks       16 of 16 items passed, 3462 s
   PASS  sdc          21 of 21 items passed, 3463 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Worst setup at SS: 0.027837 ns (at least 0), u_stamp.event_flow[9]$_DFFE_PP_/QN to u_flows.record[20].drops[15]$_DFF_P_/D. Worst hold at FF: 0.008962 ns (at least 0), xb_data[466] to u_ingress_3.in_data[82]$_DFF_P_/D; +16.6 ps at TT and +26.5 ps at SS. 95,845 placed cells, 13,080.2 um² of standard cells, 55.3% by sign-off's count; wire length 860,746 um; power at TT 89.7 mW (macros 64.3, sequential 12.7, clock 6.0, combinational 6.7, leakage 1.68 mW). Drop: VDD 1.5351 % (at most 2), 10.7 mV at u_desc.u_macro_3.u_ram (133.352, 42.672); VSS 1.4527 % (at most 2), 10.2 mV at u_desc.u_macro_0.u_ram (116.552, 63.984). Clock-pin slew at TT 35.6 ps. Coverage 100% of lines and 100% of branches; mutants 96.7% and 85% in control logic, survivors 2, 93, 98, 102.

Worst slack of each port class (setup at SS in mode func, the scan outputs in mode shift; hold at FF, both modes)::

   xb_valid, xb_soc   setup +84.0 ps at xb_soc[0]              hold +11.7 ps at xb_soc[1]
   xb_data            setup +97.9 ps at xb_data[468]           hold +9.0 ps at xb_data[466]
   xb_credit          setup +146.4 ps at xb_credit[0]          hold +73.3 ps at xb_credit[2]
   eg_ready           setup +137.5 ps at eg_ready              hold +11.7 ps at eg_ready
   eg outputs         setup +292.7 ps at eg_data[72]           hold +48.9 ps at eg_data[49]
   apb inputs         setup +5,328.9 ps at apb_psel            hold +12.6 ps at apb_paddr[6]
   apb outputs        setup +5,313.7 ps at apb_prdata[9]       hold +47.3 ps at apb_prdata[10]
   scan_in            setup +249.0 ps at scan_in[8]            hold +13.2 ps at scan_in[15]
   scan_out           setup +5,115.7 ps at scan_out[6]         hold +55.1 ps at scan_out[15]


Run 35: compact derivative eqm_compact
--------------------------------------

``signoff run signoff/eqm_compact.toml --record -j 8`` took 53 minutes, beside nothing else. The derivative's locked goals (the slot's die, hold of at least 6 ps, standard-cell area of at most 13,500 um², cells per cell time, latency) are among the passed checks.

::

   SIGNOFF PASS eqm_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpt of the checks::

   PASS  frozen       1 of 1 items passed, 525 s
   PASS  slack        36 of 36 items passed, 525 s
           note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
   PASS  bench        16 of 16 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 554 s
   PASS  routing      5 of 5 items passed, 1361 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  gatesim      24 of 24 items passed, 2151 s
   PASS  drc          3 of 3 items passed, 2385 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128
           note: the deck ran on 83 of the die's 414 windows; --seed draws others
           note: 69446 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  clocks       16 of 16 items passed, 3180 s
   PASS  sdc          21 of 21 items passed, 3188 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Worst setup at SS: 0.053418 ns (at least 0), u_stamp.rate[48]$_DFFE_PP_/QN to u_stamp.arithmetic[3].multiple[1].excess[5]$_DFFE_PP_/D. Worst hold at FF: 0.009987 ns (at least 0), xb_data[95] to u_ingress_0.in_data[95]$_DFF_P_/D; +16.5 ps at TT and +21.2 ps at SS. 95,009 placed cells, 12,981.3 um² of standard cells, 66.6% by sign-off's count; wire length 831,757 um; power at TT 82.2 mW (macros 58.6, sequential 11.4, clock 6.1, combinational 6.0, leakage 1.65 mW). Drop: VDD 1.3844 % (at most 2), 9.69 mV at u_desc.u_macro_1.u_ram (97.112, 55.728); VSS 1.4366 % (at most 2), 10.1 mV at u_desc.u_macro_0.u_ram (80.312, 55.344). Clock-pin slew at TT 30.2 ps. Coverage 100% of lines and 100% of branches; mutants 96.7% and 85% in control logic, survivors 2, 93, 98, 102.

Worst slack of each port class (setup at SS in mode func, the scan outputs in mode shift; hold at FF, both modes)::

   xb_valid, xb_soc   setup +143.8 ps at xb_valid[0]           hold +16.6 ps at xb_soc[2]
   xb_data            setup +183.3 ps at xb_data[47]           hold +10.0 ps at xb_data[95]
   xb_credit          setup +173.9 ps at xb_credit[0]          hold +67.6 ps at xb_credit[3]
   eg_ready           setup +161.8 ps at eg_ready              hold +24.7 ps at eg_ready
   eg outputs         setup +204.9 ps at eg_data[9]            hold +93.5 ps at eg_data[71]
   apb inputs         setup +5,292.9 ps at apb_penable         hold +11.9 ps at apb_paddr[5]
   apb outputs        setup +5,261.8 ps at apb_prdata[26]      hold +57.9 ps at apb_prdata[0]
   scan_in            setup +294.8 ps at scan_in[11]           hold +12.1 ps at scan_in[15]
   scan_out           setup +5,128.0 ps at scan_out[9]         hold +49.9 ps at scan_out[1]


Standard-cell area
~~~~~~~~~~~~~~~~~~

The derivative keeps 12,981.3 um² of standard cells, under the 13,500 um² goal and 181.3 um² over the plan's aim of 12,800 um², where release 1.3's layout (run 27) kept 12,848.3 um². Its setup at SS is +53.4 ps, against +32.3 ps in run 27. The downsizing trial of run 29 was not run on this database, so the aim stays missed and is listed in the README.

Summary
-------

=====================  ============  ============  =============  =============
figure                 frozen (32)   ECO (33)      eqm_1100 (34)  compact (35)
=====================  ============  ============  =============  =============
verdict                PASS, 29      PASS, 29      PASS, 29       PASS, 29
minutes                71            68            59             53
setup at SS            +49.2 ps      +30.5 ps      +27.8 ps       +53.4 ps
hold at FF             +4.2 ps       +2.6 ps       +9.0 ps        +10.0 ps
placed cells           84,204        96,159        95,845         95,009
standard cells (um²)   12,491.8      13,519.6      13,080.2       12,981.3
power at TT            81.1 mW       81.9 mW       89.7 mW        82.2 mW
worst drop             1.41% VDD     1.41% VDD     1.54% VDD      1.44% VSS
clock-pin slew, TT     35.4 ps       37.0 ps       35.6 ps        30.2 ps
=====================  ============  ============  =============  =============

The four runs together took 251 minutes. No database needed an ECO after routing: each met every check as laid out in run 31.
