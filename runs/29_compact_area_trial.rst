Run 29: compact derivative, area recovery trial on the routed database
======================================================================

``make eqm_compact-downsize`` (script ``flow/downsize.tcl`` of the commit that adds this record, 8 threads, about 2 minutes) on the compact derivative's ECO database of the release run of release 1.3 (run 28, commit ``9e32d1d``), copied into a scratch build folder. It writes ``5_downsize.odb`` and ``5_downsize.spef`` beside the ECO database and changes neither that database nor any later stage. The trial is lever 4 of the plan (Compact outline, Levers): downsizing after routing on paths with slack, with hold held at its margin. It is not part of release 1.3 and is not signed off. All figures are the flow's own, on its own extraction, with the scan enable free as in the flow's repairs.

Why
---

The derivative meets the locked goal on standard-cell area, 13,500 um², and misses the plan's aim of 12,800 um² by 48.3 um² (12,848.3 um², run 27). The first attempt, the repair's power recovery in a scratch copy of the clock-tree stage, gave no area (run 27). The flow's repairs size cells and buffer nets for the slow corner, and no stage of the flow sizes a cell down after routing, so cells that the later stages left with slack keep their size.

What the script does
--------------------

- Every combinational cell with more than 80 ps of setup slack at its output is a candidate for the next smaller master of the same function and threshold flavour among the masters that the repairs may use. Flip-flops, macros, dont_touch cells, hold cells, clock gates, tie cells, cells on a clock or port net and cells with two outputs are passed by.
- Candidates are stepped in batches of 200, most slack first. A batch that leaves the design under 20 ps of setup at SS, or under the late hold margin of 12 ps at FF or SS, is taken back and tried cell by cell.
- The fill is taken out and put back, the nets on changed cells lose their wires and are routed again, and the design is extracted.

Result
------

::

   downsize.before: standard-cell area 12848.3 um2, setup 23.2 ps at SS, hold 12.0 ps at FF, 23.2 ps at SS
   downsize: 5607 cells with more than 80.0 ps of setup slack at their output have a smaller master
   downsize: 5372 cells stepped down, 235 taken back
   downsize.step:  1772 INVx2_ASAP7_75t_L to INVx1_ASAP7_75t_L, 25.8 um2
   downsize.step:   765 INVx3_ASAP7_75t_L to INVx2_ASAP7_75t_L, 11.2 um2
   downsize.step:   648 BUFx3_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 9.4 um2
   downsize.step:   500 INVx4_ASAP7_75t_L to INVx3_ASAP7_75t_L, 7.3 um2
   downsize.estimated: standard-cell area 12752.6 um2, setup 20.0 ps at SS, hold 12.0 ps at FF, 23.2 ps at SS
   downsize: 9104 nets routed again, 0 violations
   downsize.routed: standard-cell area 12752.6 um2, setup 11.0 ps at SS, hold 11.3 ps at FF, 23.6 ps at SS
   downsize.worst: 11.0 ps at SS, u_ingress_1.word_select[7]$_DFF_P_/QN to u_buffer.channel[6].stored[113]$_DFF_P_/D

Of the cells passed by, 62,505 already have the smallest master that the repairs may use: the repairs may use no ``xp`` master, and synthesis chose them for most of the logic (``OAI22xp33_ASAP7_75t_L`` alone is 18,162 cells of the database). 2,698 have 80 ps of slack or less, 18,770 are flip-flops, macros or dont_touch cells, 2,445 hold cells, clock gates or tie cells, 1,828 are on a clock or port net and 691 have two outputs.

- Area: 95.7 um² less, 12,848.3 to 12,752.6 um², 47.4 um² under the aim. The own count takes the same cells as sign-off's (12,848.3 um² in run 27 for the final database made from the same ECO database). The trial database was not taken through the final stage or signed off.
- Setup at SS: +23.2 to +11.0 ps by the own extraction. On the wire estimate of the changed cells the trial kept 20.0 ps; routing 9,104 nets again cost 9 ps more on the ingress word selects, high-fanout nets to the buffer channels. Sign-off has read setup about 9 ps better than the own extraction on this database (run 27), so about +20 ps is expected. This is not measured.
- Hold at FF: 12.0 to 11.3 ps by the own extraction, 0.7 ps under the late margin, because the margin was held on estimated wires. Sign-off has read hold at FF about 3 ps under the own figure (+9.1 against +12.0 ps, run 27), which would leave about 8 ps against the 6 ps goal. This is not measured.
- Routing: 0 violations.

What it shows, and what was left alone
--------------------------------------

Lever 4 reaches the area aim in the own figures, at a cost of about 12 ps of setup and with hold 0.7 ps under the flow's margin. It was not taken into release 1.3: release 1.3's release run of commit ``9e32d1d`` was under way, and the trial would have changed the derivative's database after its whole sign-off run. A later release can take the step into the ECO stage before its hold pass, so that hold is repaired on the extracted wires after it, and sign off the result. Until then the area aim stays missed by 48.3 um² in the signed-off database.
