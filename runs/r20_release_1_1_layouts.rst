r20: layouts of release 1.1
===========================

The fine gates of r18 and the layout changes of r19 came together in this
run. Both levels went to GDS, sign-off ran whole at each level, and the
project's own checks ran on the same layouts. Two faults came out and are
mended in the flow. Run r21 repeats everything from a clean checkout.

Flat hold at the top's inputs
-----------------------------

``make check-flat`` failed on hold at the slow corner::

    FAIL func_slow: hold slack -0.056 ns, evb_top link in, link_data[14] to u_cfg.tap_word[14]$_DFF_PP0_/D
    FAIL func_slow: hold slack -0.110 ns, all all all, scan_in[17] to g_receiver[0].u_strm_in.g_slot[2].entry[56]$_DFF_PP0_/SCD
    FAIL func_fast: hold slack -0.024 ns, all all all, scan_in[17] to g_receiver[0].u_strm_in.g_slot[2].entry[56]$_DFF_PP0_/SCD

The port-register skew across the block had risen from 0.164 to 0.558 ns
(limit 0.6). The clock arrival of every register in flat timing at the slow
corner showed why:

=================== =============== ===============
Registers           Release 1.0     This run
=================== =============== ===============
partitions, mean    1.932 ns        2.421 ns
top, mean           1.974 ns        2.730 ns
=================== =============== ===============

Inside each level the registers are balanced, but the fine gates made the
clock path deeper and the top's tree, balanced to the partitions' timing
views, now ends about 0.3 ns after the partitions' registers at the slow
corner (0.11 ns at the fast one). Flat timing counts the input budgets from
the mean arrival of every register of the block, where the top's own timing
counts them from its own registers alone, so input paths into the top's
registers had that much less hold than the top's run saw. The top's route
stage now puts a delay cell in front of every top register that an input
port reaches with under 0.35 ns of hold in the top's own timing (22 cells).
Flat hold then came to +0.050 ns and the port-register skew to 0.492 ns
slow and 0.113 ns fast. A trial that built the partition's tree without the
builder's hold waits moved nothing (the spread stayed, hold buffers rose
from 52 to 259) and was dropped.

Antennas into partition pins
----------------------------

The top's sign-off failed its antenna check::

    fail nets: 1 nets break an antenna rule: net5030 on Metal4 at u_part3/scan_in[2] (ratio 223.39, at most 200.00)

The router's own check had the same net at 195. Sign-off adds the ratio
that the partition's abstract gives for its own wires behind the pin (73 for
this pin, about 20 for most pins), and the router does not. A wider margin
for the repair on global routes (45%) did not reach this net, and with
diodes at the five pins whose own ratio is over 50 the next net failed
(``u_part3/stat_addr[0]``, 207). The top's route stage now keeps the diodes
at those five pins and, after detailed routing, repairs every net within
12% of the limit by the router's count and routes again. Sign-off's antenna
check then passed.

Sign-off and own checks
-----------------------

Before the two fixes, on the same RTL and partition:

======================= ======================================================
Check                   Result
======================= ======================================================
``evb_part`` whole run  28 passed; failed mutants (25 of 30) and record
``evb_top`` whole run   28 passed; failed antenna, levels (the partition's
                        verdict) and record; mutants 27 of 30 caught
check-scan              18 of 18 chains
check-reset-x           8 of 8 on the RTL and the partition netlist
check-idle-power        14.4% (7.20 of 50.11 mW)
check-flat              failed, as above
======================= ======================================================

After them the top passed ``--only antenna,slack,electrical,structure,
clocks,routing`` and check-flat passed. The record check fails until a run
renews ``runs/signoff.csv``, which r21 does.

The partition's mutant bar is missed by one: 25 of 30 caught, and 24 in a
run beside a layout, where one proof of equivalence did not end in time.
The survivors are listed in r18 and in ``signoff/pending``. The testbench
is locked for this release, so the row stays open.
