r07: mutant runs and the testbench changes they called for
==========================================================

``signoff run ... --only lock,design,bench,mutants`` at both levels. A
mutant sits in one instance (for example ``u_part3.g_link[0]``, link 24), so
a scenario that touches a few links leaves most of them unexercised.

============ ================ ================ ================ ================
Level        All, before      Control, before  All, after       Control, after
============ ================ ================ ================ ================
evb_top      20 of 30         12 of 20         23 of 30         18 of 20
evb_part     18 of 30         18 of 20         25 of 30         19 of 20
============ ================ ================ ================ ================

The bars are 26 of 30 and 14 of 20. The "before" partition run was at
``HEAD_DEPTH`` 3, so the two partition columns are not strictly comparable.

What the survivors showed, and what the testbench gained:

* Second CRC failures, hunting slides and K-word sync were tried on a few
  links only. Two failures in a row, a bad hit after a K word and a good hit
  after a K word now reach every link, and so do a dropped word and a K word
  inside a hit.
* The first stage of the reset synchronizer without a reset left a level
  out of reset one edge early, unseen. A reset asserted with full
  synchronizers now sends a word on the last in-reset edge.
* The epoch's next-count register was checked across one wrap only. Presets
  of 0xFFFFFFE, 0x1FE and 0xFFFFFE are each followed by two wraps.
* A ``LINK_ENABLE`` rewrite that restarts a silent timer is tested with a
  20-step limit over five rounds of writes.
* Closed flags that hold the merge are caught by a model check that fails
  when a merged hit stays inside while the output idles for 200 cycles.

The seven survivors at the top and five in the partition were traced one by
one. Clock-gate wake terms stuck at one only add clocking. The queue
writer's round-robin pointer changes only which link's write goes first
within eight cycles, and no drop depends on it. A repeated offset write
stores the same value. Two closed-flag mutants move a flag within the
interface's six-cycle allowance. One survivor does change the ports: with
the partition's status read enabled every cycle, a dump can show a drop
count one lower or higher, because the counter moves while the dump reads
it. The interface does not fix the cycle in which each register of a dump
is read, so no check can tell the two apart. Fixing that cycle in the
interface would make it testable. The misses stand in ``signoff/pending``.

The twelve runs took 2.42 s together in the simulator before and 3.95 s
after.
