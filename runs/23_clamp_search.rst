Run 23: the clamp run's clamp-edge search, cause and fix
========================================================

Run 21 failed the speed grade's bench, gate-level, coverage and mutants checks on one error of the clamp run at ``clk`` 0.909 ns::

   ERROR cycle 19289: bench: only 15 of 16 clamp-edge patterns found a cell time

That failure is the count check of the search firing on a bad input: the unfixed search at 0.909 ns. This record finds its cause from the search's own quantities, gives the fix in the testbench (commit ``6d19a28``), and sweeps the clamp run over six periods before and after it. Every figure here comes from the project's simulator on the RTL, with ``pclk`` at 10 ns, run as ``+test=clamp +period_ns=P`` on the bench's own file list; the quantities of the search were printed by a copy of the bench with display statements added, which is not committed.

The search
----------

In ``clamp_edges`` a pacer flow at the whole link (rate 16, one cell time) takes a cell on stream 3 in every cell time and holds the earliest head, so the catch-up allowance is 0 and the clamp lies at ``now`` + 376,831. For each of the 16 patterns, ``edge_gap`` looks for a number of pacer-only cell times (0 to 11) after which the last cell of flow *a* in the pattern lands 1 to 31 below the clamp or 1 to 2,047 above it. In its terms the distance is::

   distance = (later(last[a], now) - now) + (earlier + 1) * rate[a] - clamp_distance

where ``earlier`` is the number of cells of flow *a* ahead of the last one in the pattern. A pacer-only cell time moves ``now`` by 16 and leaves ``last[a]``, so it lowers the distance by 16. A climb (three cells of flow *a* in one c3 with the pacer's cell) raises ``last[a]`` by three rates and ``now`` by 16: +56 at rate 24 and +104 at rate 40, until its third cell meets the clamp. Since the window below is 31 wide and a pacer-only cell time moves by 16, any distance from -1 up to 175 reaches that window within the 12 cell times that ``edge_gap`` tries; a distance below -31 never does, and needs climbs. Before the fix the search made at most 12 climbs for a pattern.

Where the search starts
-----------------------

Flow *a* reaches the clamp with its eight cells at rate 65,535 and is then programmed to its rate over APB. Its last finishing time stays where it was while the APB writes and ``quiet`` pass; ``now`` moves on by 16 in each cell time. With ``pclk`` at 10 ns, those writes take more ``clk`` cycles at 0.909 ns than at 1.0 ns, so more cell times pass before the search starts.

=========================================  =====================  =====================
flow 10 at rate 24                         clk 1.0 ns             clk 0.909 ns
=========================================  =====================  =====================
plan start: ``now``                        503,488                504,224
plan start: ``last[a]``                    879,727                880,399
plan start: ``last[a] - now``              376,239                376,175
plan start: clamp distance                 442,367 (allowance     442,367 (allowance
                                           4,096, queue empty)    4,096, queue empty)
first search: ``now``                      503,552                504,288
first search: ``last[a] - now``            376,175                376,111
first search: clamp distance               376,831 (allowance 0)  376,831 (allowance 0)
pattern 0 (a, a, low; below): distance     -608                   -672
climbs needed to reach -31 or more         11 (to +8)             12 (to 0)
searches the old loop allowed              12, placed after 11    12, each after a climb:
                                           climbs, at gap 1 (-8)  the 12th climb took it
                                                                  to 0, but no 13th search
=========================================  =====================  =====================

At 0.909 ns flow 10 starts 64 lower, four more cell times of APB writes, and after 11 climbs the first pattern stands at -56, out of reach of the window. The twelfth climb brings it to 0, from which one pacer-only cell time gives -16, inside the window; but the old loop ended with that climb and gave up the pattern. Flow 6 at rate 40 starts at -608 (1.0 ns) and -640 (0.909 ns), and six climbs of 104 reach +16 and -16, so it placed all 16 patterns at both periods.

Further climbs would always reach the window. Each climb that stays below the clamp raises the distance by three rates less one cell time, and once a climb's third cell meets the clamp, ``last[a]`` is ``now`` + 376,831 and, after the cell time, ``now`` + 376,815. From there a pattern's distance is (earlier + 1) x rate - 16: 8, 32 and 56 at rate 24, 24, 64 and 104 at rate 40. Each is above 0, so every pattern above the clamp is placed at gap 0, and every pattern below it is placed within 1 to 7 pacer-only cell times (8 to -8, 32 to -16, 56 to -8, 24 to -8, 64 to -16, 104 to -8). The search needs no other step; it needs as many climbs as the start state asks for, and that number follows the clock ratio.

The fix
-------

So the fix lets the climbs run until the pattern finds a cell time or a climb has met the clamp, after which one more search decides the pattern. The number of climbs is then set by the state, not by a constant: each climb below the clamp raises the distance (at rates above 16/3), so the loop ends. A new function, ``climb_meets_clamp``, tells whether the third cell of a climb meets the clamp, by the same test as ``meets_clamp`` with three rates; a climb whose three rates do not exceed one cell time could not raise the distance and counts as met. Nothing else changed: the 16 trials of each flow and their eight flow orders, the windows, ``edge_gap``, the pacer's catch-up check, the ``only N of 16`` failure, the egress order checks and every other run's stimulus and checks are as in release 1.1.

``git diff --stat 901cf40 -- tb/``::

    tb/eqm_tb.sv | 24 ++++++++++++++++++++++--
    1 file changed, 22 insertions(+), 2 deletions(-)

Changed blocks, all in ``tb/eqm_tb.sv``:

- ``clamp_edges``: a local ``at_clamp``, and the climb loop, from ``for (int attempt = 0; attempt < 12; attempt++)`` to a loop that ends when the pattern has a gap or the last climb met the clamp, with its comment.
- ``climb_meets_clamp``, new, called only by ``clamp_edges``.

``tb/eqm_model.sv``, ``tb/eqm_queue_probe.sv``, ``tb/tb.mk`` and ``tb/pending`` are unchanged. At 1.0 ns every pattern was placed within 12 searches before, so the search makes the same climbs, and every line of the clamp run's own log is as with release 1.1's bench.

Sweep
-----

The clamp run on the RTL, ``pclk`` 10 ns, with the bench of release 1.1 (``901cf40``) and with the fixed bench (``6d19a28``): patterns placed and climbs, flow 6 at rate 40 and flow 10 at rate 24.

==========  ====================================  ====================================
clk         release 1.1 bench                     fixed bench
==========  ====================================  ====================================
0.85 ns     16 and 6; 15 and 14; BENCH FAIL       16 and 6; 16 and 14; BENCH PASS
0.9 ns      16 and 6; 15 and 14; BENCH FAIL       16 and 6; 16 and 14; BENCH PASS
0.909 ns    16 and 6; 15 and 14; BENCH FAIL       16 and 6; 16 and 14; BENCH PASS
0.92 ns     16 and 6; 15 and 14; BENCH FAIL       16 and 6; 16 and 14; BENCH PASS
0.95 ns     16 and 6; 16 and 13; BENCH PASS       16 and 6; 16 and 13; BENCH PASS
1.0 ns      16 and 6; 16 and 13; BENCH PASS       16 and 6; 16 and 13; BENCH PASS
==========  ====================================  ====================================

Each cell reads: flow 6 placed and climbs; flow 10 placed and climbs. The fixed bench was also run at 0.5, 0.6, 0.7, 0.8, 1.1, 1.25, 1.5, 2.0 and 3.0 ns, on the open simulator of the bench's make rule: 16 of 16 for both flows at each, with 5 to 8 climbs for flow 6 and 11 to 18 for flow 10, and BENCH PASS.

All twelve runs of the fixed bench pass on the RTL at 1.0 ns and at 0.909 ns, on the project's simulator and on the open simulator of the bench's make rule (24 runs each). Their nine ``FIGURE`` lines are equal at both periods and to release 1.1's: ``accepted_per_cell_time`` 4.00, ``clamp_two_flow_ratio`` 15.95, ``empty_latency_cycles`` 15 and the rest.

What was not done here
----------------------

The gate-level runs, coverage and mutants at 0.909 ns are sign-off's checks and stand in run 24. The bench is locked again in the state in which it lands.
