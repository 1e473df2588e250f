Run 9: whole sign-off run of the frozen database on the renewed limits
======================================================================

The locked limits gained the frozen outline as a goal (die area 48,042 to 48,044 um²). The frozen database was rebuilt from a clean build folder with ``make final handoff check-backend`` (4 threads, 8 minutes from the RTL to GDS), which gave the layout of run 7 again, with the same cell count, timing and clock figures. The sign-off command then ran whole on it (``signoff run signoff/eqm.toml -j 8 --record``, commit 92f50ae for the limits, layout scripts of c91e0df), 51 minutes::

   SIGNOFF PASS eqm-frozen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 8's, so ``runs/signoff.csv`` was written again unchanged. The goals check now holds five items, the die area among them (48,043 um²).

=========================  ==============================================================
figure                     value
=========================  ==============================================================
setup slack                +37.6 ps at SS, +235.4 at TT, +277.2 at FF (func)
hold slack                 +2.5 ps at FF, +7.4 at TT, +11.5 at SS (func and shift)
register clock arrival     mean 316.6 ps at SS, 239.4 at TT, 196.6 at FF (clk)
port registers             within 21.7 ps of the mean clock arrival
clock-pin slew at TT       33.4 ps
IR drop                    9.89 mV (1.41%) on VDD
power at TT                81.3 mW, of which 58.6 mW the macros at their stated power
die area                   48,043 um² (249.912 x 192.240 um)
placed cells               83,042 (82,902 logic cells and 140 tie cells)
coverage                   100% of lines and branches
mutants                    96.7% over all modules, 90% in control logic
=========================  ==============================================================

The notes are those of run 8: typical-only macro views, 100 of 500 DRC windows, activity without glitches, equivalence with ``scan_en`` at 0.
