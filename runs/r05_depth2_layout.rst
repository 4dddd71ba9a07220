r05: both levels at HEAD_DEPTH 2, RTL to GDS
============================================

The whole flow from a clean synthesis at ``HEAD_DEPTH`` = 2 (commit after
r03), with the r04 stage scripts unchanged: ``make layout-part layout-top``,
4 threads, about six minutes for both levels.

The partition outline follows from the smaller scan-swapped area and is now
1460.16 x 801.36 um, and the top die 3020.64 x 1942.92 um. Utilization after
placement is 47.5% by the plan's definition (448,600 um2 of cells over
944,181 um2 of core without the SRAMs) and 56.4% as sign-off counts it. The
floorplan check passes 27 items at the partition and 28 at the top.

=========== ============= ============ ============ ============ ============ ========= ===== ======= ============
Level       Placed WNS    Setup slow   Hold slow    Setup fast   Hold fast    Overflow  DRC   Cells   Area (um2)
=========== ============= ============ ============ ============ ============ ========= ===== ======= ============
evb_part    +0.599        +0.845       +0.212       +1.712       +0.072       0         0     26,628  494,446
evb_top     -0.089 (est.) +0.871       +0.236       +2.305       +0.091       0         0     15,329  297,669
=========== ============= ============ ============ ============ ============ ========= ===== ======= ============

Slack in ns, after extraction by the flow with nominal RC. The top is timed
with the partition's routed views, not flat. The top's placed worst path is
a partition's ``scan_out`` to the block pin in functional mode, timed on the
placed partition's model with ideal clocks. It closes once the tree exists.
Register clock latency is 1.39 to 1.62 ns in the partition and 2.24 to 2.47
ns at the top.

Against r04 the partition lost 3,049 cells and 49,170 um2, and its setup
slack moved from +0.864 to +0.845 ns. The routed partition is still 9,600
cells above the 17,000 estimate, mostly clock, hold and port buffers (about
6,300) and the enable multiplexers that fine clock gates would remove.
