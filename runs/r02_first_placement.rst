r02: first placement of both levels
===================================

Both levels placed from the r01 netlists with scan flops swapped and
stitched, at the slow corner with ideal clocks (4 threads, seed 1; two clean
runs gave identical DEF, LEF, Liberty and reports). The partition took 21 s
and the top 14 s.

Outlines
--------

The partition outline follows from the scan-swapped cell area: 460,112 um2 x
1.18 growth through the tree, over 0.52, plus 192,533 um2 of SRAM, on a width
of two SRAMs and a 40 um gap. That gives a die of 1460.16 x 873.18 um (core
1445.76 x 858.06 um). The top die is two partitions, a 39.84 um channel and a
30.24 um ring across, and two partitions, a 279.72 um spine and the ring up:
3020.64 x 2086.56 um. The partition is 93 um taller than the first estimate,
because the pending-hit registers and the unreduced enable muxes came on top
of the estimate.

Results
-------

========== ============ ========== ================================================ ===========
Level      Func WNS     TNS        Worst path                                       Shift WNS
========== ============ ========== ================================================ ===========
evb_part   +0.465 ns    0          merge-node flop to ``scan_out[3]`` (test budget) +9.79 ns
evb_top    +0.740 ns    0          stream receiver entry to ``scan_out[17]``        +33.39 ns
========== ============ ========== ================================================ ===========

The worst register-to-register path in the partition is the SRAM read into
the refill capture register, +0.59 ns. The top's figures rest on the
partition's placed timing model with ideal clocks, so they are estimates.

Utilization after placement is 47.7% by the plan's definition (500,038 um2 of
cells over the core less the SRAMs) and 55.8% as sign-off counts it (cells
and SRAMs over the core). The outline was sized for 51.8% after the tree.

Decisions
---------

Placement regions keep the link front ends west and the head buffers and
merge tree east, each with the logic that feeds only it. They cost 0.31 ns
of slack (0.78 to 0.47 ns) and keep the planned arrangement. Fences with only
the named flops gave bins of 90 to 105% density at the fence edge, and
including the fan-in cones brought the worst 50 um bin to 73%. A lower
global-placement overflow target at the top (0.03) was tried and dropped, as
it gave 0.45 ns against 0.75 ns.

The power-grid generator placed no vias on the partitions' TopMetal1 supply
pins, with or without a macro grid, so the top's grid script places them
itself (3,876 vias).

Not checked here: the fast corner, hold, the clock tree, routing, IR drop and
the top's shift timing, which reuses the functional partition model.
