r24: a candidate testbench for the surviving partition mutants
==============================================================

The locked testbench catches 25 of the 30 mutants that sign-off draws in the
partition of release 1.1, where 26 are needed (r22). The testbench stays
locked for release 1.1, so the better test goes into a candidate testbench
in ``tb/next/``, which holds all three files of the bench with the same
module and package names. Copying ``tb/next/*`` over ``tb/`` is all that a
renewal of the bench needs, together with taking out the pending row that
the locked bench's survivors left (see Renewal below). This run records the
candidate's difference from the locked bench, the survivors of both
releases' draws, and the candidate's runs on the RTL of release 1.1 and
release 1.0.

Change to the bench
-------------------

================================== =================================== ============
Change                             Interface rule it checks            Mutant
================================== =================================== ============
``refill_pairs`` round in the      Queues and head buffers: one        partition 3
``burst`` run: links 4, 0 and 3 of queued hit is read a cycle into     (1.1 and
partition 0 queue 36 hits that     the head buffer with the most free  1.0)
leave two at a time from each      entries. Merge order: every hit
head buffer, and every hit must    leaves in time order (the bench's
leave, in time order, within 160   true-time check)
cycles of the release
``burst`` watchdog 9,000 to        none; the run is 780 cycles         none
10,000 cycles                      longer, and the margin stays about
                                   1,130 cycles
================================== =================================== ============

``evb_ref_model.sv`` and ``evb_tb_pkg.sv`` are unchanged copies. The
watchdog is the only changed line of the locked bench, and the commit that
adds the round says why. Every check, assertion, scoreboard comparison and
stimulus of the locked bench is kept.

Mutant 3 inverts one of the sixteen level compares of the refill order:
local link 4 at two free entries. Link 4 with one free entry then jumps the
queue, and link 4 with two free entries is in no level mask, so it is never
read again. Once link 4 is popped twice in a row while a lower link with two
free entries takes the read, link 4 holds the merge with queued hits and an
empty head buffer, and the partition stops. The round drives exactly that:
the runs of links 4, 0 and 3 leave in the merge order 4 4 0 0 3 3, behind a
hit of link 8 that releases them, with every stamp in one window so that no
header or trailer holds the stream back. The design lets all 36 hits out 58
cycles after the release. Under mutant 3::

    CHECK FAILED [cycle 8480] refill pairs: 10 of 36 hits of links 4, 0 and 3 had not left 160 cycles after link 8 released them; the partition must read one queued hit a cycle for the head buffer with the most free entries (Agusan-EVB interface, Queues and head buffers)

Run r16 had found no port difference for this mutant and judged the
starving state unreachable. It is reachable: random interleavings reach it
about once in several hundred trials, and the round was found with a cycle
model of the queues, refill, head buffers, merge tree and stream receiver
that gives the same pops cycle by cycle as the simulator.

Survivors
---------

Mutants 21, 22, 26 and 27 survive the candidate too. No port shows them
after reset:

* 21, a drop counter's fine gate held open after reset (link 4): the
  counter then takes extra edges with no clear and no increment, and loads
  its own value, saturated or not. During reset its asynchronous reset
  holds it either way.
* 22, a link's wake term ``cleared`` stuck at 0 (link 7): the coarse gate
  opens every cycle while the link is disabled. In a cycle with every wake
  term low each core register already keeps its value, so the extra edge
  changes nothing.
* 26, a link's CRC register without its reset (link 2): the first word of
  every group starts the CRC from 0 and writes the register, which is read
  only at the group's later words. The word count is 0 after reset, after a
  K word, after a disable and after each group, so the reset value is never
  read.
* 27, a merge node's closed flag without ``!second_valid`` (node 3, the
  root's right child): the flag differs only in the cycle after the node is
  popped with its second entry full and both children closed. The node is
  valid in that cycle, the root reads the flag only as ``right_valid ||
  right_closed``, which is true either way, and the root's own closed flag
  stays low because its buffer is full, it moves, or its left child is
  neither valid nor closed. The only other reader is the core's wake, which
  gains an edge. The next cycle both designs hold the same state again.

For each of the four, the pins of the block and of every partition
(``out_*``, ``status_flags``, ``strm_*``, ``stat_*``) were traced cycle by
cycle in all twelve runs, with and without the mutant. No line differs,
although the mutant's state differs in 5 of the 12 runs for 27, in 8 for 22
and in every run for 21. Mutant 3 differs by 97 lines in the ``burst`` run.
Sign-off's proof starts from all zeros, which is no reset state: it finds a
difference for 21 and 22 and stays undecided for 26 and 27 at its conflict
limit. That these four change no port after reset is reasoning with traces,
not proof.

Mutant 17 is equivalent, and sign-off proves it in about 15 s on a quiet
machine and replaces it with another draw. On a loaded machine the proof is
cut off and 17 counts as a survivor, as in r21 and r23. The partition's
figure therefore moves between 25 and 26 of 30 with the machine's load, not
with the bench. The runs below were made one at a time on an otherwise idle
machine.

Runs
----

The candidate was copied over ``tb/`` of two scratch copies: one of
commit d097833 with this layout's build folder (release 1.1's RTL and the
r23 layouts), and one of commit 4801313 (release 1.0). Each run had its own
``--out`` folder and ran alone on the machine:

================ ===== =========================== ============ ============ ====================
RTL              Level Only                        Mutants all  Control      Lines, branches
================ ===== =========================== ============ ============ ====================
1.1              part  design, bench, coverage,    26 of 30     19 of 20     99.5%, 97.9%
                       mutants (``-j 4``)          (17 proved
                                                   equivalent)
1.1              part  the same and gatesim        25 of 30     19 of 20     99.5%, 97.9%
                       (``-j 8``)                  (17's proof
                                                   cut off)
1.1              top   design, bench, coverage,    27 of 30     19 of 20     99.8%, 99.1%
                       mutants, gatesim (``-j 8``)
1.0              part  design, bench, coverage,    27 of 30     19 of 20     99.5%, 98.1%
                       mutants (``-j 8``)          (9 proved
                                                   equivalent)
1.0              top   design, bench, coverage,    26 of 30     19 of 20     99.8%, 99.2%
                       mutants (``-j 8``)          (5 proved
                                                   equivalent)
================ ===== =========================== ============ ============ ====================

Every bench run passed on the RTL at both levels of both releases, and the
gate-level runs (``gatesim``, 24 items at each level) passed on the
netlists of 1.1. The partition of 1.1 reaches 26 of 30 when mutant 17's
proof ends, and the top keeps the locked bench's 27 of 30 and 19 of 20. On
release 1.0 the partition rises from the 26 of r16 to 27 and the top stays
at 26, so the new round judges the interface's refill rule and not 1.1's
implementation.

The survivors' rows of the 1.1 partition (``mutants.csv``)::

    17,all,equivalent,,"rtl/evb_link_rx.sv:269: '!in_sync && word_count == 2'd0 && !skip_next' stuck at 1 in ..."
    21,all,survived,,"rtl/evb_clock_gate.sv:14: '!rst_n' inverted in 'enable || !rst_n', in the logic of u_regs.g_link_counters[4].g_counter[0].u_counter_gate.gated_clk"
    22,all,survived,,"rtl/evb_link_rx.sv:269: '!in_sync && word_count == 2'd0 && !skip_next' stuck at 0, in the logic of g_link[7].u_link_rx.cleared"
    26,all,survived,,rtl/evb_link_rx.sv:207: g_link[2].u_link_rx.crc is never reset
    27,all,survived,,"rtl/evb_merge_node.sv:114: '!second_valid' stuck at 1, in the logic of g_node[3].u_merge_node.buffer_empty_next"
    105,control,survived,,"rtl/evb_queue_wr.sv:72: u_queue_mem.u_sram_high.write_enable stuck at 1 as the condition of 'last_link <= write_link;', ..."

and of 1.0 (the same mutants in 1.0's line numbers where they exist)::

    part 17,all,survived   rtl/evb_link_rx.sv:227: ... stuck at 1 ..., g_link[7].u_link_rx.cleared
    part 21,all,survived   rtl/evb_link_rx.sv:227: ... stuck at 0 ..., g_link[7].u_link_rx.cleared
    part 25,all,survived   rtl/evb_merge_node.sv:91: '!second_valid' stuck at 1, g_node[3].u_merge_node.buffer_empty_next
    top  6,all,survived    rtl/evb_head_buf.sv:89: u_part3.g_head[1].u_head_buf.wake inverted
    top  9,all,survived    rtl/evb_clock_gate.sv:14: '!rst_n' inverted, u_part3.g_head[0].u_head_buf.core_clk
    top  10,all,survived   rtl/evb_top.sv:420: '|node_moving' stuck at 1, spine_wake
    top  26,all,survived   rtl/evb_link_rx.sv:230: '!enable' stuck at 1, u_part3.g_link[3].u_link_rx.wake

In 1.0, sign-off's proof of mutant 17 ended undecided in this run and in
an earlier one at ``-j 4``, so it counts as a survivor there, as in r16.
The top's survivors of both releases only add clock edges (r12).

Bench time, the sum of the twelve runs' wall times in the bench check's
logs, each level's bench run alone at ``-j 4``:

=========== ======== ========== ====================================
Level       Locked   Candidate  ``burst`` run, locked and candidate
=========== ======== ========== ====================================
partition   9.56 s   14.23 s    0.42 s (58 us), 0.76 s (64 us)
top         13.60 s  13.93 s
=========== ======== ========== ====================================

The ``burst`` run is the only one that grew; the rest of the spread is
the machine's noise (an earlier pair of quiet runs gave 14.77 s and
14.66 s at the partition, 15.62 s and 15.36 s at the top). Every total is
under 40 s.

Renewal
-------

With the candidate over ``tb/``, the partition's mutant check meets its bar,
and sign-off then fails the pending row ``evb_part:mutants:all``, under
which nothing fails any more. The renewal takes that row and
``evb_top:levels``, which follows the partition's verdict, out of
``signoff/pending``. In the scratch copies of these runs the first row was
taken out.

Weaknesses
----------

* The round reaches the starving state through a hit order tuned to this
  design's refill and merge timing, which the interface does not fix. A
  design with other timing would still pass the check, but the round might
  not reach the state that exposes a wrong refill order there.
* The 160-cycle bound is a margin over the design's 58 cycles, since the
  interface gives no refill latency.
* Control mutant 105, the queue writer's round-robin pointer loading on a
  condition stuck at 1, still survives. The control bar is met with 19 of
  20.
* The lock check was left out of these runs by ``--only``, since the
  candidate differs from the locked bench.
* The cycle model that found the round was a one-off script. It is not in
  the repository, and nothing rebuilds its result; what it modelled is the
  queues, refill, head buffers, merge tree and stream receiver of one
  partition, and it was checked only by giving the simulator's pops on the
  round's stimulus. The round itself stands in the bench, where sign-off
  runs it.
* The port traces of this record were one-off scripts too. Their
  comparison is now in the repository as ``make mutant-trace``
  (``verif/mutant_trace.py``), added after this run; see the addendum.

Addendum: the port traces in the repository (run r25)
-----------------------------------------------------

``make mutant-trace`` runs each of the twelve runs of sign-off's mutant
check with and without a mutant, on sign-off's own mutated netlist, and
compares the output pins of the block and of all four partitions cycle by
cycle. Run r25 gives, on the bench of release 1.1:

* mutants 21, 22, 26 and 27: no pin differs in any run, with the bench's
  random draws in sign-off's order and in the project simulator's order;
* mutant 3: 296 of the ``burst`` run's 8,648 cycles differ, from cycle
  8,352, in the run whose ``refill_pairs`` round catches it.

On the bench of release 1.0, mutant 3 changes no pin in any run, in either
draw order. The figure of 97 differing lines in ``burst`` given above came
from the one-off script, whose bench and draw order were not recorded, and
was not rebuilt. That the four survivors change no port after reset remains
reasoning with traces, not proof.
