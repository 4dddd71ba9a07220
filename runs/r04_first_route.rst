r04: first clock tree, routing and GDS of both levels
=====================================================

Both levels of the depth-3 design (RTL of commit 0a51c14 with the scan
outputs wired) taken from the r02 placement through clock tree, repair,
global and detailed routing, antenna repair, fill and GDS, with the
partition's views written one corner a session. The partition stages took
33, 17 and 23 s, the top's 32, 20 and 19 s (4 threads).

Partition
---------

====================================== ============ ============ ============ ============ ========= ===== =======
Stage                                  Setup slow   Hold slow    Setup fast   Hold fast    Overflow  DRC   Cells
====================================== ============ ============ ============ ============ ========= ===== =======
tree, before repair                    -0.329       -0.248       +1.497       -0.097       \-        \-    28,926
tree, after repair                     +0.772       +0.225       +1.497       +0.100       \-        \-    29,267
global route, after repair, antennas   +0.725       +0.218       +1.645       +0.062       0         \-    29,677
final, extracted                       +0.864       +0.253       +1.702       +0.094       0         0     29,677
====================================== ============ ============ ============ ============ ========= ===== =======

Top (timed by the partition's views, not flat)
----------------------------------------------

====================================== ============ ============ ============ ============ ========= ===== =======
Stage                                  Setup slow   Hold slow    Setup fast   Hold fast    Overflow  DRC   Cells
====================================== ============ ============ ============ ============ ========= ===== =======
tree, before repair                    +0.154       -0.399       +1.832       -0.167       \-        \-    14,681
tree, after repair                     +0.846       +0.268       +2.111       +0.100       \-        \-    14,917
global route, after repair             +0.759       +0.242       +2.183       +0.090       0         \-    15,208
final, extracted                       +0.909       +0.249       +2.394       +0.084       0         0     15,215
====================================== ============ ============ ============ ============ ========= ===== =======

Slack in ns. Register clock latency is 1.44 to 1.68 ns in the partition and
1.87 to 2.07 ns at the top. The partition's views give a clock insertion of
about 1.56 ns at the slow corner.

What the reports showed and what changed
----------------------------------------

* The placement regions stacked clock and repair buffers at their edges, 300
  to 800 um from their loads, and crowded the middle third of the core. The
  tree stage removes the regions and spreads the cells incrementally. Regions
  only during global placement would serve better and are left for the next
  placement run.
* At the top the placer filled the north channel with stream receiver
  registers, and global routing overflowed by 1,971 tracks at its mouth. A
  placement blockage over the channel and lower route reserves (0.2 on
  Metal2 and Metal3) cleared it.
* In the partition 1 to 3 tracks of overflow stayed beside the power strap
  columns with reserves of 0.65 and 0.5 on Metal2 and Metal3. Both are now
  0.4.
* The scan enable reached its flops at 1.18 to 1.23 ns of slew, over the 1 ns
  limit, since the constraints hold it constant and repair skipped it. It is
  now repaired with the case analysis lifted.
* No port had a buffer, and sign-off's electrical check failed 43 ports. The
  tree stage adds them, a ``sg13g2_buf_4`` at each partition output.

Sign-off of the partition
-------------------------

The whole ``signoff run`` of the partition took 31 minutes and ended
``SIGNOFF FAIL``. Twenty checks passed: lock, design, size, equiv,
crossings, placement, macros, grid, routing, antenna, drc, lvs, corners,
parasitics, slack (setup +0.735 ns slow, hold +0.072 ns fast), clocks (skew
0.237 ns, port skew 0.106 ns, clock slew 49 ps), electrical, sdc,
constrained and exceptions. The failures::

    bench       every run: expected header(loss 0 k 12 start 1000), seen header(loss 0 k 0 start 0)
    rtl         16 of 4,681 registers differ (u_regs.expired_q[*])
    structure   constant outputs strm_data[3:0], unread inputs cfg_wdata[31:20]
    record      no row in runs/signoff.csv

The bench failure was the testbench's first reset falling before the
synchronizers had filled, fixed in the testbench since. Coverage, mutants,
gatesim, power and ir failed with it. The rtl check compared a netlist from
before the change of the silent-timeout write rule with the RTL after it.
The two structure items are the stream's four zero bits and the
configuration bits that no partition register uses, now listed with their
reasons. The top had only ``--only slack,electrical`` (setup +0.927 ns slow,
hold +0.081 ns fast, by the partition's views).

Not checked: flat timing across the levels, the top's DRC, LVS, antenna, IR
and grid, the stricter antenna deck on the top's GDS, and equivalence of the
routed netlists.
