r18: fine clock gates in the RTL
================================

Release 1.0 had no fine clock gates: synthesis took no register enable, so
3,829 of the partition's 4,225 flops held their value through their own
next-state logic. This run found why, put the gates into the RTL and proved
the new RTL equal to that of release 1.0.

Why synthesis takes no enable
-----------------------------

Each trial synthesized the partition of release 1.0 with a copy of the
synthesis script outside the project (tools, Clock gating, gives each
setting):

============================================================ =====================
Trial                                                        Gates inferred
============================================================ =====================
as released                                                  none
without the setting that leaves registers below RTL gates    none
the same, and registers not kept                             none
reset bypass taken out of the RTL, settings as released      none
bypass taken out, registers below RTL gates allowed          656 (3,662 flops)
bypass taken out, registers neither kept nor held back       654 (3,642 flops)
bypass as an instantiated multiplexer cell, kept             none
bypass kept, the SDC's exceptions on ``rst_n`` taken out     none
bypass kept, reset input not named                           none
bypass kept, gates that the reset shuts, or power as goal    none
============================================================ =====================

Two causes act together. Every flop's clear comes through the reset
synchronizer's test-mode bypass, and synthesis keeps the hold multiplexer of
an enable behind a clear that is neither a reset input nor a register. And
every register sits below a coarse or port-capture gate, which the script
tells synthesis to leave alone. The bypass hands ``rst_n`` to the flops in
test mode, so it stays, and the fine gates went into the RTL.

Gates
-----

Each register group of four bits or more with an enable got its own
``evb_clock_gate`` below the gate that clocked it before, with ``scan_en``
as its test enable. The group loads its next value at every edge that the
gate passes. Register names, widths, reset values and ports did not change.
The head buffer entries and merge node entries take a pop late in the cycle,
so their gates open on an earlier superset and the pop still chooses load or
hold at the flops (1,752 flops in the partition). The counters of one-bit
events add a constant one behind their gate, which opens only on an event or
a clear.

``make size-report`` on the synthesized netlists of commit f8f3b16:

======================== ======= ======= ======= ============== =========
Unit                     Flops   Gates   Gated   Flops per gate Held left
======================== ======= ======= ======= ============== =========
link front ends          1,288   32      1,128   8 to 57        8
partition registers      918     52      788     4 to 32        16
queue writer             3       0       0       \-             3
queue memory             96      16      96      6              0
refill                   65      0       0       \-             6
head buffers             928     16      912     57             13
merge nodes              861     14      840     60             13
partition stream output  64      1       60      60             0
**partition**            4,225   131     3,824                  59
stream receivers         1,032   0       0       \-             23
spine merge nodes        380     6       372     62             6
epoch                    271     4       269     21 to 84       2
framer                   260     6       253     16 to 64       7
output FIFO              156     3       80      8 to 64        12
output stage             261     4       256     64             2
configuration            110     9       85      5 to 16        0
status                   183     9       170     8 to 64        5
**top**                  2,659   41      1,485                  57
======================== ======= ======= ======= ============== =========

"Held left" counts the flops behind no fine gate that still take their own
output back within two cells: one- to three-bit state and valid flags, and
the port-capture registers. The receivers' data registers were on their own
port-capture gates in 1.0 already.

Synthesis
---------

================================ =============== =============== =============== ===============
Figure                           Partition 1.0   Partition 1.1   Top 1.0         Top 1.1
================================ =============== =============== =============== ===============
standard cells (sign-off count)  20,058          17,302          10,503          8,613
flops                            4,225           4,225           2,659           2,659
clock gates                      13              144             25              66
cell area, SRAMs included (um2)  547,622         524,458         393,558         378,033
estimate's worst slack (ns)      +0.03           +0.02           +0.09           +0.03
================================ =============== =============== =============== ===============

The top's latest path in the estimate now ends at a gate enable
(``u_epoch.out_word[30]`` to ``u_epoch.u_second_gate``), the partition's at a
data pin in a link front end.

Function and equivalence
------------------------

====================================================== ==========================================
Check                                                  Result
====================================================== ==========================================
``signoff run ... --only design,bench``, both levels   PASS, 15 of 15 runs each
equivalence of each new netlist with the new RTL       EQUIVALENT (exit 0)
``make equiv-base-part``, ``equiv-base-top`` (new      EQUIVALENT (exit 0), with ``scan_en`` held
netlist against the RTL of 4801313)                    at 0 and the reset's edge settled
``make check-reset-x``                                 8 of 8 on the RTL and the partition netlist
====================================================== ==========================================

Against release 1.0 the check first found two differences, and both are
expected. In scan shift every fine gate opens and its group loads, where the
1.0 registers held. And each wrapper holds its gate open in reset, so a
gated flop sees the edge at which the reset releases, and the checker let
that edge load the flop. In silicon the clear is still asserted at that
edge, as sign-off's removal check on every clear makes sure, so the base
check holds ``scan_en`` at 0 and takes the edge as settled (tools,
Equivalence). With both, the two levels prove equal to release 1.0.

Mutants
-------

The draw follows the changed RTL. On the new RTL of the top alone (with the
partition of 1.0) the top caught 26 of 30 (18 of 20 control); with both
levels new it caught 27 of 30 in r20 and r21. The partition caught 25 of 30
in a quiet run and 24 of 30 in runs beside other work, where mutant 17's
proof of equivalence did not end in its minute (19 of 20 control). The
survivors of the partition:

======= ==================================================================
Mutant  Change and why no run fails
======= ==================================================================
3       refill level mask inverted; the refill order makes no port
        difference, as in 1.0
17      the link's ``cleared`` term stuck at 1; proved equivalent when
        the machine is quiet
21      a drop counter's gate held open; the counter then adds zero
22      the link's ``cleared`` term stuck at 0; the coarse gate opens more
        often, which adds clock edges only
26      a link's running CRC without its reset; the first word of each
        group starts the CRC afresh, so the reset value is never read
27      a merge node's empty flag for the next cycle stuck; the kind of
        early closed flag that 1.0's mutant 25 was
======= ==================================================================

The reasons in the table are the design's reasoning, not proof. Sign-off's
own proof, which starts from all zeros rather than from reset, finds a
difference for 21 and 22 (its logs assert the miter in the first and the
fifth cycle) and reaches its conflict limit on 26 (logs of a mutants-only
run on commit 75ef044, with and without ``patience = 3``). Mutant 17's
proof ended in 10 s with the longer time-out and undecided without it, so
the partition's configuration sets it. The testbench is locked for this release, so no test was added.
