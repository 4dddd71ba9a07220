r03: head buffer depth from the cell count
==========================================

``HEAD_DEPTH`` may lie between 2 and 4 and is set to bring the partition
nearest the specification's estimate of 17,000 placed cells. The r01
synthesis at depth 3 gave 22,750 cells, and the routed partition of the
depth-3 layout had 29,677 cells with clock, hold and port buffers (fill not
counted). A synthesis at depth 2, otherwise unchanged, gave:

============ ========= ========== ============= ==========================
Depth        Cells     Registers  Area (um2)    Layout estimate slack (ns)
============ ========= ========== ============= ==========================
3            22,750    4,680      584,573       +0.02
2            20,285    4,216      545,944       +0.008
============ ========= ========== ============= ==========================

The areas include the two SRAMs (192,533 um2). Depth 2 is the nearest to the
estimate, so the package sets it. All twelve testbench runs pass at depth 2
with the same figures as at depth 3 (888 hits per 1000 cycles, no lost hit,
1000 drain words per 1000 cycles, 16 cycles of latency), because the
aggregate rate does not depend on the depth.

Even at depth 2 the partition stays well above the estimate. The front
ends' pending-hit registers (456 flops) were not in the estimate, and
synthesis infers no fine clock gates with the reset synchronizer's test-mode
bypass in the reset path, so every enabled register group carries a
feedback multiplexer. A trial without the bypass inferred 751 gates and
saved about 4,500 cells; making the reset path acceptable to synthesis is
open.
