Release notes
=============

Release 1.3
-----------

Release 1.3 is signed off at both levels in run r30
(:doc:`../runs/r30_signoff_pass`). Its layouts (commit 5cda163, made in
run r29, :doc:`../runs/r29_views_per_corner`) keep the RTL, testbench outcome,
function, outlines, pins and targets of 1.1 and 1.2 and change base
layers, so 1.3 is a new base release with new checksums:

* strip clusters of spare cells (an inverter, a buffer, NAND2, NOR2, a
  delay cell, an antenna diode and a tie cell, no flop) along all four
  edge strips of the top, so that every standard cell of the top lies
  within 150 um of a complete cluster (140.4 um, against 828.5 um in 1.2),
  at 2.71% of the top's other cells;
* the partition's tree stage takes its clusters out of the incremental
  placement and frees them for the tree, which brings the tree back to
  1.1's size (sign-off power 7.18 mW, against 8.84 in 1.2 and 7.57 in 1.1);
* the layout database keeps the kit LEF's via resistance, and the top's
  ECO repairs hold up to 0.08 ns;
* the timing views of both levels are written on each corner's own
  parasitics (the slow and fast views of 1.2 rested on the nominal
  extraction, so the partition's slow view was 0.069 ns early in its
  clock insertion, and the top's tree was balanced to it);
* the top's ECO balances the partitions' clock pins to the top's
  registers on the extracted wires (12 buffers), which brings the flat port
  register skew to 0.231 ns at the slow corner (0.428 in 1.2) and the
  hand-off's flat hold at the fast corner to +0.044 ns (+0.003 in 1.2);
* the bench in ``tb/`` is run r27's candidate.

Cost against 1.1 in r29: spare area 9,513 um2 in the partition (2.03%) and
8,099 um2 at the top (2.71%); the top's standard-cell area 306,467 um2
(281,816 in 1.1), about 700 cells of it hold buffers; workload power 49.59
mW against 1.1's 49.82 mW, idle power 7.14 against 7.19 mW (14.4%).

Sign-off (r30): a clean checkout of commit 9bfe741, which changes no
layout input of 5cda163, with an empty build folder, rebuilt both layouts
equal to the checksums and ran ``make signoff``: ``SIGNOFF PASS`` at
``evb_part`` (28 checks passed, on one core, mutant 17 proved equivalent
in 11.09 s) and at ``evb_top`` (29 passed), and every project check
passed. On the same build ``make handoff`` passed and the release bars
gave ``SIGNOFF PASS`` at ``evb_part`` (30 passed, mutant 17 proved in 9.03
s) and ``SIGNOFF PASS`` (31 passed) at ``evb_top``. In r29 the same proof had
stopped after 0.43 s, undecided, on the same inputs (Known weaknesses).

Rebuild: the partition's sign-off runs on one core, with nothing else on
the machine::

    git worktree add ../agusan-evb-1.3 9bfe741
    cd ../agusan-evb-1.3
    make signoff SIGNOFF_FLAGS="--record -j 4"     # starts with make layout-rebuild-check
    signoff run signoff/evb_part.toml --release -j 1 --out build/signoff_release/evb_part
    make handoff
    signoff run signoff/evb_top.toml --release -j 4 --out build/signoff_release/evb_top

Release 1.2
-----------

Release 1.2 adds spare cells to both levels, so that a logic fix after the
base masks are made needs new metal and via masks only, and keeps the
function, outlines, pins and targets of 1.1. Its layouts are those of
commit fc2275b. Run r26 (:doc:`../runs/r26_release_1_2`) made them from a
clean checkout with an empty build folder and ran ``make signoff``, with
the partition's sign-off on one core, and ``make handoff``; both whole
runs gave ``SIGNOFF PASS``. The release bars then gave ``SIGNOFF PASS`` at
both levels on the same build, from a checkout of commit 2d7baec, which
changes records and documents only. Every project check passed but the
top's spare reach: its 150 um bound is missed by the cells of the strips
along the west and east die edges (828.5 um), a target of this release
that stays open.

What changed from 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clusters of spare cells, made by the layout flow after global placement
  (plan, Spare cells): 49 in the partition and 43 in the top, each of an
  inverter, a buffer, NAND2, NOR2, AOI21, OAI21, XNOR2, MUX2, a scan flop
  of the design's style, a delay cell, two antenna diodes and three tie
  cells. Inputs are tied low, outputs open, and the flops' clock is tied
  off. The RTL, the testbench and the synthesized netlists are those of
  1.1, so the mutant draw, the coverage and both equivalences with 1.0
  carry over.
* ``make spare-report`` checks the spares at both levels, and the scan
  checks exempt exactly the listed spare flops.
* The GDS is written without time stamps, and the layouts rebuild byte for
  byte from an empty folder at their pinned thread count. The checksums
  are committed in ``flow/layout_checksums.txt``, and ``make
  layout-rebuild-check``, the first step of ``make signoff`` and of every
  metal-only fix, fails on any difference.
* ``make signoff`` runs the partition's sign-off on one core, where mutant
  17's proof ends within its CPU limit, and runs every project check even
  when one fails.
* The top frees its clusters before its clock tree, which flat timing
  needed (r26).

Figures of r26, against release 1.1 (r25):

============================================== ================== ==================
Figure                                         Release 1.1        1.2 layouts
============================================== ================== ==================
sign-off verdict, whole runs                   PASS at both       PASS at both
release bars                                   PASS at both       PASS at both
spares, partition and top                      none               49 and 43 clusters,
                                                                  1.97% and 2.94% area
largest distance to a complete cluster         none               141.5 um partition,
                                                                  828.5 um top (missed)
routed cells, partition and top                22,633, 13,202     24,174, 14,050
workload power, standard cells (mW)            49.8               55.5
idle power, and its share of the workload's    7.2 mW, 14.4%      7.5 mW, 13.5%
worst setup, partition and top                 +0.145, +0.431 ns  +0.331, +0.439 ns
worst hold, partition and top                  +0.050, +0.061 ns  +0.076, +0.069 ns
flat setup and hold                            +0.431, +0.050 ns  +0.439, +0.046 ns
port register skew, flat, slow and fast        0.169, 0.156 ns    0.428, 0.207 ns
partition utilization, routed                  48.4%              50.9%
mutants caught, partition and top              26, 27 of 30       26, 27 of 30
============================================== ================== ==================

How a metal-only fix uses the spares is in the plan (Spare cells,
Metal-only fixes) and the integration notes (Spare cells). Release 1.2's
layouts rebuild from commit fc2275b, or any later commit with the same
``flow/layout_checksums.txt``, with ``make layout-rebuild-check``.

Known weaknesses of 1.2, beyond those of 1.1 below:

* The top's spare reach is 828.5 um against 150 um: 592 cells in the 13 um
  strips along the west and east die edges (563 input buffers, 15 slew and
  14 repair buffers), where the spare flop (16.8 um) does not fit. The
  plan (Spare cells, Amount and spread) gives a way to close it that was
  not built.
* The partition's clock tree is 0.1 to 0.2 ns longer than 1.1's, which
  raised the workload power from 49.8 to 55.5 mW and the flat
  port-register skew from 0.169 to 0.428 ns (limit 0.6).
* The hand-off's flat timing on the flow's scaled SPEF leaves a hold margin
  of +0.003 ns (+0.046 ns on sign-off's extraction).
* The spare flops are on no clock; a fix that takes one routes a branch
  from the nearest leaf buffer, which the next timing run must judge.

Release 1.1
-----------

Release 1.1 of Agusan-EVB takes cells and power out of release 1.0 and keeps
its function, its outlines, its pins and the placement of the partitions.
It is commit 0a9b0e6, made from a clean checkout with an empty build
folder in run r25 (:doc:`../runs/r25_release_1_1`), one step after the
other with nothing else on the machine: ``make signoff
SIGNOFF_FLAGS="--record -j 4"``, ``signoff run --release -j 4`` on the
partition, ``make handoff`` and ``signoff run --release -j 4`` on the top.
Runs r21 and r22 built the same layouts but missed the partition's mutant
bar with the testbench of 1.0 (25 of 30, where 26 are needed), and r23
rebuilt the top's clock tree.

What changed from 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Fine clock gates are instantiated in the RTL, 131 in each partition and 41
  in the top, in front of every register group of four bits or more that
  holds its value through an enable, to cut the workload's power.
  Synthesis could infer none here, because every flop's clear comes through
  the reset synchronizer's test-mode bypass (plan, Clocks and clock gating,
  and run r18). The synthesized netlists of 1.1 are proved equal to the RTL
  of 1.0 (``make equiv-base-part``, ``equiv-base-top``), with ``scan_en``
  held at 0 and the edge that releases the reset taken as settled.
* The reset net gets its buffer tree after global placement instead of
  inside it, the scan enable's tree is held on global routes, and one tie
  cell holds up to eight nearby SRAM pins, to take out buffers and ties
  (run r19).
* The top's route stage puts a diode beside five partition pins and
  repairs antennas once more on the routed wires (run r20).
* The top's clock tree is built in a stage of its own with the slow
  corner's views alone and a skew bound of 0.10 ns (run r23). With both
  corners' views loaded, the tree builder had aimed the top's registers
  0.16 ns behind the partitions' own registers at the slow corner, which
  routing doubled; the flat port-register skew fell from 0.482 to 0.169 ns,
  the top's 22 input delay cells went and its hold repair fell from 477 to
  275 cells.
* The testbench adds one check to 1.0's: a ``refill_pairs`` round in the
  ``burst`` run, in which links 4, 0 and 3 of partition 0 queue 36 hits
  that leave two at a time from each head buffer behind a hit of link 8,
  and every hit must leave in time order within 160 cycles of the release.
  It checks the interface's refill rule (Agusan-EVB interface, Queues and
  head buffers: one queued hit a cycle for the head buffer with the most
  free entries) and catches partition mutant 3, an inverted level compare
  of the refill order that leaves a link unread with hits queued, on the
  RTL of 1.1 and of 1.0 (run r24). The ``burst`` watchdog rose from 9,000
  to 10,000 cycles for the longer run. The reference model and the
  package are those of 1.0, and every check of 1.0's bench is kept.
* ``make mutant-trace`` compares the output pins of the block and of every
  partition, cycle by cycle in every bench run, with and without a
  sign-off mutant (``verif/``).

Figures
~~~~~~~

============================================== ================== ==================
Figure (r17 and r25)                           Release 1.0        Release 1.1
============================================== ================== ==================
sign-off verdict, whole runs                   PASS at both       PASS at both
release bars                                   PASS at both       PASS at both
routed cells, partition and top                26,298, 15,463     22,633, 13,202
routed cells, block                            120,655            103,734
workload power, standard cells (mW)            183.9              49.8
idle power, and its share of the workload's    23.8 mW, 13.0%     7.2 mW, 14.4%
worst setup, partition and top                 +0.419, +0.728 ns  +0.145, +0.431 ns
worst hold, partition and top                  +0.047, +0.069 ns  +0.050, +0.061 ns
flat setup and hold                            +0.445, +0.047 ns  +0.431, +0.050 ns
port register skew, flat, slow and fast        0.164, 0.129 ns    0.169, 0.156 ns
clock gate setup and hold                      not run            +0.524, +0.230 ns
static IR drop, sum of both levels             0.473% (VSS)       0.346% (VSS)
mutants caught, partition and top              26, 26 of 30       26, 27 of 30
control mutants, partition and top             19, 19 of 20       19, 19 of 20
coverage, lines and branches, partition        99.5%, 98.1%       99.5%, 97.9%
coverage, lines and branches, top              99.8%, 99.2%       99.8%, 99.1%
============================================== ================== ==================

Surviving mutants and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition (26 of 30 caught; mutant 17 proved equivalent by sign-off):

* 21, a drop counter's fine gate held open after reset: the counter takes
  extra edges with no clear and no increment, and loads its own value.
* 22, a link's wake term stuck at 0: the link's coarse gate opens every
  cycle while the link is disabled, and in a cycle with every wake term low
  each core register already keeps its value.
* 26, a link's CRC register without its reset: the first word of every
  group starts the CRC from 0 and writes the register, which is read only
  at the group's later words.
* 27, a merge node's closed flag that rises a cycle early while the node is
  still valid: its parent reads it only together with the node's valid
  flag, and the state is the same again a cycle later.

For all four, ``make mutant-trace`` shows no pin of the block or of a
partition differing in any of the twelve bench runs, in both draw orders
(r25). This is reasoning with traces, not proof: sign-off's proof, which
starts from all zeros rather than from reset, finds a difference for 21
and 22 and stays undecided for 26 and 27.

Top (27 of 30 caught): survivors 5, 8 and 24 only add clock edges (a head
buffer's wake inverted, the spine's wake with one term stuck at 1, a link's
wake term that ignores the link's enable; run r12), and ``make
mutant-trace`` shows no block pin differing for 5 and 8 (r25; the top's
mutated netlist is flat, so the partitions' pins are not traced there).

Known weaknesses
~~~~~~~~~~~~~~~~

* The ``refill_pairs`` round reaches the starving state through a hit order
  tuned to this design's refill and merge timing, which the interface does
  not fix. A design with other timing would pass the check, but the round
  might not reach the state that exposes a wrong refill order there.
* Its 160-cycle bound is a margin over this design's 58 cycles, since the
  interface gives no refill latency.
* Sign-off's proof of partition mutant 17 took 10.6 to 14.5 s of its 20 s
  CPU limit in r25's passing runs (9.03 to 12.06 s in r30), and more than
  20 s on a loaded machine (r21, r23) and in three runs on an otherwise
  idle one (r25); ``patience`` does not lengthen it. In both runs of r29 it
  stopped after 0.43 s, undecided at 8 timeframes, on the inputs that r30
  proved, for a cause not found. The partition then falls to 25 of 30,
  under the bar. ``make ci`` leaves the partition's mutant check out for
  that reason.
* The top's control mutant 97 survived in r29 (18 of 20) and was set aside
  by rule and redrawn in r30 (19 of 20) on the same RTL and bench.
* The bench's stimulus depends on the simulator's order of evaluating a
  function's arguments (``random_hit``), and in the project simulator's
  order the ``stall`` run fails the reference model's discarding-start
  estimate, which misses a merge wait; a probe shows the design following
  its rule (r25).
* The flat port-register skew at the fast corner rose from 0.151 to
  0.156 ns, since the top's tree is balanced at the slow corner; 0.6 ns is
  allowed.
* The idle ratio is 14.4% against 15%: a margin of 0.6 points, against 2.0
  in 1.0.
* The head buffer and merge node entries keep their hold multiplexers
  behind a superset gate.
* The top's DRC runs the kit's main rules only, and the release bars leave
  out the extra rules and the density check.
* The hand-off SPEF of the slow and fast corners are scaled from one
  nominal extraction.
* The ECO stage does not recover a detailed route that stops on an
  unreachable pin (DRT-1231).
* The cycle model that found the ``refill_pairs`` round is not in the
  repository (r24).

Rebuilding releases 1.0, 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release rebuilds from a checkout of its commit with an empty build
folder, for example in a worktree of its own. Release 1.0 is commit
4801313 (run r17)::

    git worktree add ../agusan-evb-1.0 4801313
    cd ../agusan-evb-1.0
    make signoff SIGNOFF_FLAGS=--record
    make handoff

Release 1.1 is commit 0a9b0e6 (run r25)::

    git worktree add ../agusan-evb-1.1 0a9b0e6
    cd ../agusan-evb-1.1
    make signoff SIGNOFF_FLAGS="--record -j 4"
    signoff run signoff/evb_part.toml --release -j 4 --out build/signoff_release/evb_part
    make handoff
    signoff run signoff/evb_top.toml --release -j 4 --out build/signoff_release/evb_top

Release 1.2 is commit fc2275b's layouts (run r26); 2d7baec and later
commits with the same layout inputs rebuild them byte for byte, to these
checksums (router 0.25.0, four threads; GDS writer KLayout 0.30.12), which
``flow/layout_checksums.txt`` held up to release 1.3's candidate::

    3c446e5a37891ea0dff079350313a390  build/evb_part/final/evb_part.def
    43997c8d015d06610b478b79334d1d49  build/evb_part/final/evb_part.gds
    1c25d1a50f30d7e1654fa9f19705f66a  build/evb_top/final/evb_top.def
    9897d345821b52f8ceda6dd555caae9e  build/evb_top/final/evb_top.gds

The partition's sign-off runs on one core::

    git worktree add ../agusan-evb-1.2 2d7baec
    cd ../agusan-evb-1.2
    make signoff SIGNOFF_FLAGS="--record -j 4"     # starts with make layout-rebuild-check
    signoff run signoff/evb_part.toml --release -j 1 --out build/signoff_release/evb_part
    make handoff
    signoff run signoff/evb_top.toml --release -j 4 --out build/signoff_release/evb_top

Run these with nothing else on the machine, for mutant 17's proof.

Release 1.0
-----------

Release 1.0 of Agusan-EVB is the frozen RTL with both levels laid out to
GDS, signed off as recorded below, and handed over as the views that ``make
handoff`` builds. It was made from a clean checkout of commit 4801313
with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record`` and
``make handoff``, in run r17 (:doc:`../runs/r17_release`).

Contents
~~~~~~~~

* The RTL of ``evb_top`` and ``evb_part`` (``rtl/``), frozen since the
  commit that registers ``strm_waiting`` on the free-running clock, with the
  self-checking testbench and reference model (``tb/``) and the ordering
  models (``model/``).
* The constraints of both levels in modes ``func`` and ``shift``
  (``constraints/``) and the partition's budget record (:doc:`budgets`).
* The flow from synthesis to GDS, with the ECO stage on the routed database
  of each level (``flow/``, ``tools/``), and the sign-off configuration with
  the project's own checks (``signoff/``).
* The hand-off views in ``build/handoff``: GDS, abstracts, Liberty and SPEF
  per corner, routed netlists of both levels, the flat netlist with its
  timing reports, the written SDC of each level and mode, the pin map and
  scan chains, with ``MANIFEST.tsv`` naming the commit, the rule and the
  checksum of every file. :doc:`integration` says how chip integration uses
  them.

Figures
~~~~~~~

Sign-off gave ``SIGNOFF PASS`` at both levels in the whole runs of ``make
signoff``, and again with the release bars (``signoff run --release``).
The main figures of run r17:

============================================== ============================
Figure                                         Value
============================================== ============================
worst setup, partition and top                 +0.419 ns, +0.728 ns
worst hold, partition and top                  +0.047 ns, +0.069 ns
flat setup and hold across both levels         +0.445 ns, +0.047 ns
port register skew, flat, slow and fast        0.164 ns, 0.129 ns
throughput, drain and latency                  888 hits and 1,000 words per
                                               1,000 cycles, 16 cycles
mutants caught, all and control                86.7% and 95% at both levels
coverage, lines and branches                   99.5%, 98.1% partition;
                                               99.8%, 99.2% top
idle power                                     13.0% of the workload's
static IR drop, partition, top and sum         0.051%, 0.430%, 0.473% (VSS)
power of the block, typical corner             169.8 mW
routed cells, partition and top                26,298 and 15,463
outlines                                       1,460.16 x 816.48 um and
                                               3,020.64 x 1,973.16 um
============================================== ============================

The README's table gives every target beside its figure.

Open items
~~~~~~~~~~

* Fine clock gates are not inferred by synthesis, so the registers keep
  their enable multiplexers (``fine_clock_gates`` in the pending list). Idle
  power meets its target without them.
* The surviving mutants and the limits of the order guarantee listed in the
  README stay as they are in this release.
* The hand-off SPEF of the slow and fast corners are scaled from one
  nominal extraction, and the top's DRC at release leaves out the kit's extra
  rules and the density check (the partition's own run checks the extra
  rules).
