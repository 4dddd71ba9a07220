Partition port budgets
======================

The four copies of ``evb_part`` are hardened once and placed four times, so
one set of port constraints has to close in every context. Each port group
gets a share of the 7.35 ns cycle at the partition pins, and the top gets the
rest. The budgets live in ``constraints/evb_part_ports.sdc``, which both
partition modes read.

How the delays count
--------------------

Every port delay counts from the mean arrival of ``clk`` at the partition's
registers (``at_mean_arrival clk``), not from the clock pin. Before the clock
tree is built that is the ideal edge. After it, the reference is the register
nearest the mean, so each copy is judged against its own tree. The difference
between the copies' trees and the top's is held by the skew target for port
registers (0.6 ns across all four copies and the top, from flat timing).

A budget leaves the partition the cycle less the port delay and the 0.22 ns
setup uncertainty. For example, with 4.41 ns of output delay on
``strm_data`` the partition's own path from the clock to the pin must arrive
within 7.35 - 4.41 - 0.22 = 2.72 ns of the mean clock arrival.

Minimum delays are 0 on every port. The other side then launches no earlier
than the mean arrival, and hold across the boundary is checked again in flat
timing with the real trees.

Starting split
--------------

===================== ====================================== ====== =========== ==========
Group                 Ports                                  Dir    Max (ns)    Min (ns)
===================== ====================================== ====== =========== ==========
link                  ``link_data``, ``link_k``,             in     3.5         0
                      ``link_valid``
stream                ``strm_ready``                         in     0.6 T       0
stream                ``strm_data``, ``strm_valid``,         out    0.6 T       0
                      ``strm_closed``
configuration         ``cfg_valid``, ``cfg_addr``,           in     0.6 T       0
                      ``cfg_wdata``
status                ``stat_valid``, ``stat_addr``          in     0.6 T       0
status                ``stat_data``, ``stat_flags``          out    0.6 T       0
scan and test         ``scan_in``, ``scan_en``,              in     5.0         0
                      ``test_mode``
scan and test         ``scan_out``                           out    5.0         0
===================== ====================================== ====== =========== ==========

T is the clock period, so the stream, configuration and status groups have
4.41 ns in functional mode and 24 ns in scan shift.

Link inputs arrive 2.9 ns after the clock at the block pins, which is the
specification's limit for the receivers at the die edge. The link pins of
every copy face the die edge, across the 30 um ring of port buffers, so we
give the top 0.6 ns for the port buffer and that short wire. The partition
captures each link input in a register before use, so the 3.63 ns left
inside is ample.

Every ``strm_``, ``cfg_`` and ``stat_`` port has a register on both sides, so
the only paths across these pins run from a register in one level to a
register in the other. The partition's port registers are placed at the pin
edge, and 40% of the cycle (2.94 ns) covers the clock-to-output time, an
output buffer and a short wire. The top gets 60% (4.41 ns) because its side
holds the long wires from the pins at the die centre to the merge and
configuration logic in the spine, and the configuration bus fans out from one
decoder to all four copies.

The scan and test pins are 4.0 ns from the clock at the block pins by the
specification. They enter on the north edge and run down the north channel to
the partitions, and the south copies lie about 1.1 mm from that edge, so we
give the top 1.0 ns and the partition sees 5.0 ns. In functional mode the
scan ports are timed like any other port, with ``scan_en`` and ``test_mode``
held at 0.

``rst_n`` has no clocked budget. It is asynchronous, reaches only the reset
synchronizer in functional mode and every flop in test mode, and is bounded
with ``set_max_delay -ignore_clock_latency``. The partition takes 40% of a
cycle from its pin (2.94 ns, or 16 ns in shift), and the top bounds the whole
path from its own pin at one cycle.

Inputs are driven by ``sg13g2_buf_2``, and by ``sg13g2_buf_4`` on ``clk``
and ``rst_n``. Every output drives 20 fF. The same numbers stand as the
port entries of the partition's sign-off configuration, which holds the SDC
to them.

Rebudget
--------

After the first flat timing with extracted parasitics across both levels we
reset the budgets once from the measured slack and close again. A change is
one edit in ``constraints/evb_part_ports.sdc`` (``link_delay``, the 0.6
share, ``test_delay``) and the matching entry of the partition's sign-off
configuration.

The tables give the worst setup slack at the slow corner, per port group and
instance, from flat timing. The slack columns are filled from the first flat
timing with extracted parasitics, and again after the rebudget.

Link
~~~~

========== ========== ============== ========== ==============
Instance   Delay (ns) Slack (ns)     Delay (ns) Slack (ns)
           first      first          rebudget   rebudget
========== ========== ============== ========== ==============
u_part0    3.5
u_part1    3.5
u_part2    3.5
u_part3    3.5
========== ========== ============== ========== ==============

Stream
~~~~~~

============== ========== ============== ========== ==============
Instance       Delay (ns) Slack (ns)     Delay (ns) Slack (ns)
               first      first          rebudget   rebudget
============== ========== ============== ========== ==============
u_part0 in     4.41
u_part0 out    4.41
u_part1 in     4.41
u_part1 out    4.41
u_part2 in     4.41
u_part2 out    4.41
u_part3 in     4.41
u_part3 out    4.41
============== ========== ============== ========== ==============

Configuration
~~~~~~~~~~~~~

========== ========== ============== ========== ==============
Instance   Delay (ns) Slack (ns)     Delay (ns) Slack (ns)
           first      first          rebudget   rebudget
========== ========== ============== ========== ==============
u_part0    4.41
u_part1    4.41
u_part2    4.41
u_part3    4.41
========== ========== ============== ========== ==============

Status
~~~~~~

============== ========== ============== ========== ==============
Instance       Delay (ns) Slack (ns)     Delay (ns) Slack (ns)
               first      first          rebudget   rebudget
============== ========== ============== ========== ==============
u_part0 in     4.41
u_part0 out    4.41
u_part1 in     4.41
u_part1 out    4.41
u_part2 in     4.41
u_part2 out    4.41
u_part3 in     4.41
u_part3 out    4.41
============== ========== ============== ========== ==============

Scan and test
~~~~~~~~~~~~~

============== ========== ============== ========== ==============
Instance       Delay (ns) Slack (ns)     Delay (ns) Slack (ns)
               first      first          rebudget   rebudget
============== ========== ============== ========== ==============
u_part0 in     5.0
u_part0 out    5.0
u_part1 in     5.0
u_part1 out    5.0
u_part2 in     5.0
u_part2 out    5.0
u_part3 in     5.0
u_part3 out    5.0
============== ========== ============== ========== ==============
