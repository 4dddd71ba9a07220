r23: the top's clock tree balanced to the partitions
====================================================

Run r20 found that the top's registers end about 0.3 ns after the
partitions' at the slow corner, so the flat port-register skew rose from
0.164 ns in release 1.0 to 0.482 ns, and the top's route stage put 22 delay
cells in front of its input registers to keep flat hold. This run finds the
cause, mends it in the flow, and repeats both levels' whole sign-off runs
and every project check on the new top layout. The partition's layout and
the RTL did not change. The build folder was that of r22, so the
partition's stages, whose inputs had the same content, were not run again;
the top's stages ran from its placed database on.

Cause
-----

The top's tree treats each partition's clock pin as a sink whose insertion
delay comes from the partition's timing views (``max_clock_tree_path`` of
the clock pin, 1.80 ns rise at the slow corner for a sharp edge, 0.80 ns
at the fast one). The partition's own registers sit 1.85 ns behind the pin
at the slow corner in flat timing. The top's stage opened its database with
both corners' views loaded, as every stage after placement does.

We rebuilt the top's tree from the same placed database in two sessions
and read the arrivals on placement parasitics, one corner at a time:

========================================= ============== ==============
Mean arrival, slow corner (ns)            both corners   slow corner
                                          loaded         loaded alone
========================================= ============== ==============
partition clock pins                      0.615          0.488
top registers                             2.625          2.314
top registers after the pins              2.010          1.826
spine clock gate (clock pin)              1.116          0.819
========================================= ============== ==============

With both corners loaded, the builder aims the top's registers 2.01 ns after
the partitions' clock pins, 0.16 ns more than the partitions' registers
take, and it does so by reaching the top's coarse gate (``u_spine_gate``)
0.3 ns later, over two small inverters and buffers that the slow-only tree
does not have. Routing added about as much again, which is the 0.3 ns of
r20. The first session's tree is exactly the one of the r22 flow (same DEF
checksum). With the slow corner's views alone, the builder's target came to
1.83 ns, which is what the partition's registers take. Below the spine gate
the top's own tree is deep (eight to ten buffer levels to 1,598 sinks,
fine gates among them), but the root tree can start it early enough, so its
depth was not the limit.

Fix
---

The tree is now a stage of its own (``cts/1_tree``), which opens the placed
database with the slow corner's views alone and builds the tree. The
repair stage after it (``cts/evb_top``) reads that database with both
corners, as before. The top's route stage no longer adds delay cells at its
input registers.

With the tree at the partitions' mean, the top's own registers spread over
0.25 ns at the slow corner after routing, with the builder's skew bound of
0.15 ns. Two more trials on the same flow, judged by ``make check-flat`` on
the flow's SPEF:

=============== ========== ========== ============ ==========================
Skew bound      flat skew  flat skew  top hold     note
                slow (ns)  fast (ns)  repair cells
=============== ========== ========== ============ ==========================
0.15 ns         0.282      0.121      421          top registers 0.252 apart
0.10 ns         0.229      0.165      275          kept
0.07 ns         0.284      0.108      463          every register 0.25 ns later
=============== ========== ========== ============ ==========================

The top's tree now has a skew bound of 0.10 ns. At 0.07 ns the builder
deepened the whole tree, so that the partitions' clock pins moved as well.

Results
-------

From ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on commit 712e2a7
(exit 0, 3,855 s), with the sign-off runs' own extraction in flat timing:

=========================================== ================ ================
Figure                                      r22              r23
=========================================== ================ ================
mean clock arrival, slow: partitions, top   2.415, 2.720 ns  2.307, 2.296 ns
mean clock arrival, fast: partitions, top   1.061, 1.112 ns  1.030, 0.981 ns
flat port-register skew, slow and fast      0.482, 0.151 ns  0.169, 0.156 ns
flat setup and hold (``check-flat``)        +0.506, +0.050   +0.431, +0.050
top input delay cells                       22               0
top hold repair cells, routed               477              275
top clock tree cells                        755              741
top cells routed                            13,415           13,202
top sign-off setup and hold                 +0.545, +0.057   +0.431, +0.061
top sign-off power                          46.3 mW          46.1 mW
=========================================== ================ ================

Release 1.0 had 0.164 ns and 0.129 ns of flat skew (r17). The latest port
register is now ``waiting_q[3]`` of the top at the slow corner and a
partition's ``strm_item[27]`` at the fast one. The flat hold minimum stays
+0.050 ns, on a path inside a partition, and the top's link inputs now
have +0.132 ns of flat hold without the delay cells. The top's worst setup
in sign-off is now the enable of a fine gate in the epoch unit
(``u_epoch.out_word[27]`` to ``u_epoch.u_second_gate``, +0.431 ns), whose
clock pin sits higher in the tree than the registers behind it; in r22 it
was a path into the framer at +0.545 ns.

Both whole runs::

    SIGNOFF OPEN evb_part (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN evb_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's mutant check caught 24 of 30 on the locked testbench in
this run, against 25 in r22: sign-off's proof that mutant 17 changes no
output (14.6 s in r22) was cut off, as in r21, since the run shared the
machine with other runs, so the mutant counted as a survivor. The top's
``levels`` check follows the partition's verdict. Every other check passed at
both levels. The project's checks all passed on the same layouts:

===================== =====================================================
Check                 Result
===================== =====================================================
check-flat            setup +0.431 ns, hold +0.050 ns, skew 0.169 / 0.156
check-idle-power      14.4% (7.19 of 49.82 mW, clock tree 62.2% / 48.6%)
check-ir              sum 0.287% VDD, 0.346% VSS; top VSS 0.314%
check-utilization     48.4% routed, 43.5% placed (69.8% as sign-off counts)
check-scan            4 of 4 partition chains, 18 of 18 top chains
check-reset-x         8 of 8
floorplan-check       27 and 28 items
size-report           top 13,202 routed cells, 275 of them hold repair
gate-timing           setup +0.524 ns, hold +0.230 ns
equiv-base-part/top   EQUIVALENT with release 1.0
===================== =====================================================

Check-flat and the hand-off
---------------------------

``make check-flat`` reads each level's parasitics from the sign-off run
that holds the current layout, which extracts at each corner. The
hand-off's flat timing reads the flow's one nominal SPEF with its
capacitance scaled by 1.12 and 0.88 (the SPEF that goes with the hand-off),
and adds the typical corner. Netlists and constraints are the same, so the
skews differ only by the parasitics:

=================================== ================== =======================
Flat port-register skew (ns)        check-flat         hand-off, slow, typ,
                                    slow, fast         fast
=================================== ================== =======================
r22                                 0.482, 0.151       0.535, 0.289, 0.167
r23                                 0.169, 0.156       0.242, 0.111, 0.080
=================================== ================== =======================

The hand-off's flat timing of r23 gives setup +0.397 ns and hold +0.070 ns
(``make handoff`` on the same commit).

Not checked
-----------

The release bars were not run in this job; the locked testbench would fail
them on the partition's mutants as in r22. The fast-corner flat skew rose
from 0.151 to 0.156 ns, since the top's registers now lie 0.05 ns before
the partitions' there; no trial balanced both corners at once.
