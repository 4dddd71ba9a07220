Release notes
=============

Release 1.1
-----------

Release 1.1 of Agusan-EVB takes cells and power out of release 1.0 and keeps
its function, its outlines, its pins and the placement of the partitions.
It was made from a clean checkout of commit f0db7bb with an empty build
folder, by ``make signoff SIGNOFF_FLAGS="--record -j 8"``, ``signoff run
--release`` at both levels and ``make handoff``, in run r22
(:doc:`../runs/r22_release_1_1_rerun`). Run r21 had built the same layouts
with the same figures from commit 3d7d0b0, but lost its top release-bar
result (:doc:`../runs/r21_release_1_1`).

What changed from 1.0:

* Fine clock gates are instantiated in the RTL, 131 in each partition and 41
  in the top, in front of every register group of four bits or more that
  holds its value through an enable. Synthesis could infer none here,
  because every flop's clear comes through the reset synchronizer's
  test-mode bypass (plan, Clocks and clock gating, and run r18). The
  synthesized netlists of 1.1 are proved equal to the RTL of 1.0 (``make
  equiv-base-part``, ``equiv-base-top``), with ``scan_en`` held at 0 and
  the edge that releases the reset taken as settled. The testbench is that of
  1.0, unchanged.
* The reset net gets its buffer tree after global placement instead of
  inside it, the scan enable's tree is held on global routes, and one tie
  cell holds up to eight nearby SRAM pins (run r19).
* The top's route stage puts a delay cell in front of top registers whose
  input hold the flat timing of the whole block needs, a diode beside five
  partition pins, and repairs antennas once more on the routed wires (run
  r20).

Figures of the two releases (r17 and r22):

============================================== ================== ==================
Figure                                         Release 1.0        Release 1.1
============================================== ================== ==================
routed cells, partition and top                26,298, 15,463     22,633, 13,415
routed cells, block                            120,655            103,947
standard-cell area, block (um2)                2,263,615          2,155,306
workload power, standard cells (mW)            183.9              50.1
idle power, and its share of the workload's    23.8 mW, 13.0%     7.2 mW, 14.4%
worst setup, partition and top                 +0.419, +0.728 ns  +0.145, +0.545 ns
worst hold, partition and top                  +0.047, +0.069 ns  +0.050, +0.057 ns
flat setup and hold                            +0.445, +0.047 ns  +0.506, +0.050 ns
port register skew, flat, slow and fast        0.164, 0.129 ns    0.482, 0.151 ns
static IR drop, sum of both levels             0.473% (VSS)       0.349% (VSS)
mutants caught, partition and top              26, 26 of 30       25, 27 of 30
sign-off verdict                               PASS at both       OPEN at both
============================================== ================== ==================

Open items of 1.1:

* The partition's mutant bar is missed by one: 25 of 30 caught in the
  release run r22, where 26 are needed. Its whole run is therefore
  ``SIGNOFF OPEN``, and the top's ``levels`` check, which follows it, is
  open too. Both rows are in ``signoff/pending``, and the release bars fail
  on them. That three of the survivors change no port after reset is
  reasoning, not proof: sign-off's proof, which starts from all zeros,
  finds a difference for two of them and stays undecided for the third. The
  testbench is locked for this release. A candidate testbench in
  ``tb/next/`` catches the refill-order mutant, which can leave a link
  unread with hits queued, and reaches 26 of 30 (run r24); the lock has not
  been renewed with it.
* The ECO stage has now changed a routed top (24 slew violations mended in
  r21), but it still does not recover a detailed route that stops on an
  unreachable pin.
* The items that 1.0 left open and 1.1 did not touch stay as the README
  lists them.

After the release run, run r23 rebuilt the top's clock tree with the slow
corner's views alone and a skew bound of 0.10 ns, so that the top's
registers land at the partitions' mean arrival. The flat port-register skew
fell to 0.169 ns slow and 0.156 ns fast, the top's input delay cells went,
and its hold repair fell from 477 to 275 cells (13,202 routed cells in the
top). The partition is unchanged. The release bars have not been run on
these layouts.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 4801313. It rebuilds from a checkout of that commit
with an empty build folder by ``make signoff`` and ``make handoff``, as in
run r17, for example in a worktree of its own::

    git worktree add ../agusan-evb-1.0 4801313
    cd ../agusan-evb-1.0
    make signoff SIGNOFF_FLAGS=--record
    make handoff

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
