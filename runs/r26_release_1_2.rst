r26: release 1.2 with spare cells
=================================

Release 1.2 adds spare cells to both levels for metal-only fixes (plan,
Spare cells) and keeps the function, outlines, pins and targets of 1.1. The
RTL, the testbench and the synthesized netlists are those of 1.1. The
layouts were made from a clean checkout of commit fc2275b, a fresh clone
with ``build/`` linked to an empty folder. Each step ran with nothing else
on the machine, the partition's sign-off runs on one core and the top's on
four::

    make signoff SIGNOFF_FLAGS="--record -j 4"        # the partition at -j 1 (PART_SIGNOFF_JOBS)
    signoff run signoff/evb_part.toml --release -j 1 --out build/signoff_release/evb_part
    make handoff
    signoff run signoff/evb_top.toml --release -j 4 --out build/signoff_release/evb_top

The partition's whole run on one core took 2 h 4 min (its DRC alone 56
min), which left no room for the partition's release bars in the first
session. ``make handoff`` and a first run of the top's release bars ran
after ``make signoff`` and the CI run, each alone on the machine; that
top run compared with 1.1's record and is not counted (Top release bars,
first run). In a second session the same clone was brought forward to
commit 2d7baec, which adds only this record, the renewed
``runs/signoff.csv``, documents and pictures to fc2275b (no layout input
changed; the build's ``layout_checksums.txt`` still equalled the committed
one), and the release bars of both levels ran on the same build, the
partition's first, one after the other with nothing else on the machine.

================================================ ======= =================
Step                                             Exit    Time
================================================ ======= =================
``make signoff`` (layouts, rebuild comparison,   2       9,834 s
whole runs, every project check), fc2275b                (23:39 to 02:23)
``make handoff``, fc2275b                        0       203 s
top release bars, first run, not counted         1       1,429 s
partition release bars, one core, 2d7baec        0       4,212 s
                                                         (03:27 to 04:38)
top release bars, four cores, 2d7baec            0       1,424 s
                                                         (04:38 to 05:02)
================================================ ======= =================

``make signoff`` exited 2 because one project check failed, the spare
report at the top (below). Both whole runs passed, and every other project
check passed.

Layouts before the release
--------------------------

The spare stage went through four layouts of both levels in the working
build before the release commit. Each finding changed the flow:

* Sites taken from the cells' positions after global placement fell inside
  the top's partitions, where global placement had left cells overlapping
  the blocks, and the partition's incremental placement after its regions
  are removed carried clusters up to 257 um apart. The sites now come from
  the placeable area, with the spots where a whole cluster fits on rows,
  and the clusters are locked in place.
* A spot grid of 10 um found no spot in the top's channel, 20 um wide
  between the halos. It is 2 um now.
* The tie nets had the names of their tie cells. Sign-off's parasitics
  check then found 147 nets of the partition and 129 of the top
  unannotated, and its structure, equivalence, power and IR checks stopped
  on the netlist ("Cannot add cell ... because a signal with the same name
  was already created"). The nets are now named ``spare_NN_low_K``.
* ``make check-flat`` stopped in every session on the spare flops, which no
  clock reaches (flat timing leaves them out now), and then failed: port
  register skew 0.604 ns at the slow corner, over the 0.6 ns limit, and
  hold -0.062 ns (slow) and -0.027 ns (fast) from ``scan_in[17]`` to a
  stream receiver flop of the top. The top's registers came 2.979 ns after
  the clock port on average against the partitions' 2.617 ns; in r25 the
  two were 2.296 and 2.307 ns. Freeing the top's clusters before its tree
  gave skew 0.540 ns and hold +0.003 ns. Freeing the partition's before its
  tree made its tree worse (latency 1.96 to 2.27 ns, against 1.91 to 2.15
  locked and 1.80 to 1.92 in 1.1), so the partition keeps them locked.

Repeatable layouts
------------------

The GDS is now written without time stamps. Three builds from empty
folders gave the same bytes for both levels' final DEF and GDS: two scratch
clones of the release commit's layout sources, whose checksums were
committed as ``flow/layout_checksums.txt``, and the release run itself,
whose ``make signoff`` starts with ``make layout-rebuild-check``::

    PASS layouts equal to flow/layout_checksums.txt

The committed checksums, with the versions and thread count that made
them::

    # router 0.25.0 source=a6fef608b6be, 4 threads
    # GDS writer KLayout 0.30.12
    3c446e5a37891ea0dff079350313a390  build/evb_part/final/evb_part.def
    43997c8d015d06610b478b79334d1d49  build/evb_part/final/evb_part.gds
    1c25d1a50f30d7e1654fa9f19705f66a  build/evb_top/final/evb_top.def
    9897d345821b52f8ceda6dd555caae9e  build/evb_top/final/evb_top.gds

The check was seen to fail on a build with one setting changed, against
the committed checksums. After the release bars, a scratch clone of
3e5b4dd (the same layout inputs as fc2275b) with the top's
``spare_reach`` at 134 um instead of 135 um, built from an empty folder
(220 s), gave::

    6,7c6,7
    < 1c25d1a50f30d7e1654fa9f19705f66a  build/evb_top/final/evb_top.def
    < 9897d345821b52f8ceda6dd555caae9e  build/evb_top/final/evb_top.gds
    ---
    > 6a028cc99f8ffebb4fdca3f9b2aaa48b  build/evb_top/final/evb_top.def
    > 86ae682a781fcfd109998741d32ec44a  build/evb_top/final/evb_top.gds
    FAIL layouts differ from flow/layout_checksums.txt

The partition, built in the same empty folder, matched. With the setting
put back, the same build reran the top's stages (74 s) and gave::

    PASS layouts equal to flow/layout_checksums.txt

so the failure came from the changed setting alone. An earlier trial of
the same change ran against the checksums of cfe5a44, before the last tree
change.

Sign-off
--------

The whole runs::

    SIGNOFF PASS evb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's run on one core took 7,460 s; its mutant check caught 26
of 30 and 19 of 20 control, with the same survivors as r25 (21, 22, 26, 27
and control 105), and the proof of mutant 17 ended well inside its limit::

    PASS  mutants      2 of 2 items passed, 7460 s
    proof17.log: Networks are equivalent.  Time =    14.74 sec

The top caught 27 of 30 and 19 of 20 control (survivors 5, 8, 24 and
control 95, as in r25). Excerpts of the partition's run::

    PASS  drc          3 of 3 items passed, 5038 s
    PASS  lvs          10 of 10 items passed, 5278 s
    PASS  slack        39 of 39 items passed, 6365 s
    PASS  gatesim      24 of 24 items passed, 6804 s

Project checks
--------------

Excerpts of ``make signoff``::

    spares of evb_part: 735 cells in 49 clusters, 49 complete
    spare area 9513 um2, 1.97% of 481955 um2 of other standard cells
    largest distance from any of 23439 standard cells to a complete cluster: 141.5 um (g_link[4].u_link_rx.assembly[23]$_DFF_PP0_), bound 150 um
    synthesized netlist: 0 spares
    PASS spares of evb_part
    spares of evb_top: 645 cells in 43 clusters, 43 complete
    spare area 8348 um2, 2.94% of 283743 um2 of other standard cells
    largest distance from any of 13405 standard cells to a complete cluster: 828.5 um (input4786), bound 150 um
    synthesized netlist: 0 spares
    FAIL input4786 lies 828.5 um from the nearest complete cluster, bound 150
    port register skew (ns), limit 0.6
                  u_part0   u_part1   u_part2   u_part3   evb_top       all registers
    func_slow       0.230     0.230     0.230     0.230     0.195     0.428 2200, 2.461 to 2.889 ns
    func_fast       0.206     0.206     0.206     0.206     0.108     0.207 2200, 1.020 to 1.227 ns
    all      all            all       0.439      0.046     31.638      0.046
    check-flat: PASS
    routed      24174       491468      1158574       192533     50.9%     72.3%
    check-utilization: PASS
    idle / workload, standard cells: 13.5%, limit 15%
    check-idle-power: PASS
    sum        VSS        3.970    0.331%       3%
    check-ir: PASS
    scan shift: 4 passed, 0 failed
    scan shift: 18 passed, 0 failed
    reset x: 8 passed, 0 failed
    28 passed, 0 failed
    29 passed, 0 failed
    size-report: PASS
    gate-timing: PASS
    equiv-base-part: Verdict: EQUIVALENT (exit 0)
    equiv-base-top:  Verdict: EQUIVALENT (exit 0)

The top's spare report fails on the reach bound only. Its report gives the
cells beyond 150 um::

    592 cells beyond 150 um, by name: input 563, load_slew 15, rebuffer 14

All of them stand in the strips between the die edge and the partitions'
halos along the west and east edges, 13 um wide, where the link ports'
input buffers sit and where no cluster fits, since the spare flop is 16.8
um wide. Every other cell of the top, the spine's logic and the output
stage included, lies within 150 um of a complete cluster. The bound is a
target of this release, so it stays open with this figure.

The scan checks exempted exactly the listed spare flops (``scan/spares: 49
of 49`` in the partition and 43 of 43 in the top, 0 in chains). Both were
seen to fail on a spare list short of one flop (``make scan-spares-bad``)::

    left out: spare_00_sdfrbpq_1_0
    FAIL scan/coverage: 4225 of 4226 scan flops in chains, 0 in more than one
    FAIL evb_part: flop spare_00_sdfrbpq_1_0 has SCE from cell sg13g2_tielo spare_00_tie_0
    PASS both scan checks fail on the short spare list

and the spare report on a copy of the partition's DEF with cluster 00
deleted and one spare output wired onto a design net (``make
spare-report-bad``), on the layouts before the tie nets were renamed::

    FAIL 15 spares removed: spare_00_a21oi_1_0 spare_00_antennanp_0 ...
    FAIL 1 spare pins wired into the design: spare_01_inv_2_0/Y on _00001_
    FAIL input4917 lies 173.4 um from the nearest complete cluster, bound 150
    PASS the damaged layout fails the spare report

Figures
-------

======================================= ================== ==================
Figure                                  r25 (1.1)          r26 (1.2 layouts)
======================================= ================== ==================
sign-off verdict, whole runs            PASS, PASS         PASS, PASS
release bars                            PASS, PASS         PASS, PASS
worst setup, partition and top (ns)     +0.145, +0.431     +0.331, +0.439
worst hold, partition and top (ns)      +0.050, +0.061     +0.076, +0.069
flat setup and hold (ns)                +0.431, +0.050     +0.439, +0.046
port register skew, flat, slow and      0.169, 0.156       0.428, 0.207
fast (ns)
clock gate setup and hold (ns)          +0.524, +0.230     +0.517, +0.250
mutants of 30 and control of 20,        26, 19             26, 19
partition (17 proved, CPU s)            (12.68)            (14.74 whole run,
                                                           14.06 release
                                                           bars)
mutants of 30 and control of 20, top    27, 19             27, 19
coverage lines and branches, partition  99.5%, 97.9%       99.5%, 97.9%
coverage lines and branches, top        99.8%, 99.1%       99.8%, 99.1%
sign-off power, partition and block     7.57, 46.1         8.84, 51.3
(mW)
sign-off leakage, partition and top     6.84, 4.30         7.31, 4.42
(uW)
workload and idle power, standard       49.82, 7.19        55.45, 7.48
cells (mW)
idle ratio, check-idle-power            14.4%              13.5%
static IR drop, sum (VSS)               0.346%             0.331%
utilization, routed                     48.4%              50.9%
routed cells, partition and top         22,633, 13,202     24,174, 14,050
spares, partition and top               none               735, 645 cells
                                                           (49, 43 clusters)
spare area, partition and top           none               1.97%, 2.94%
largest distance to a cluster,          none               141.5, 828.5 um
partition and top
scan chains, reset outputs              4/4, 18/18; 8/8    4/4, 18/18; 8/8
floorplan items                         27, 28             28, 29
equivalence with 1.0, partition, top    EQUIVALENT, both   EQUIVALENT, both
======================================= ================== ==================

Beyond the spares, the layouts changed as a new placement does. The
partition's routed cell area grew by 23,737 um2, 9,513 um2 of it spares and
the rest a larger clock tree and repair: its tree's latency at the slow
corner spans 1.91 to 2.15 ns against 1.80 to 1.92 ns in 1.1, which took
the flat port-register skew from 0.169 to 0.428 ns and the workload power
from 49.82 to 55.45 mW (clock tree 29.67 mW). Setup and hold improved at
both levels. The idle ratio fell, since the workload rose more than the
idle power. ``runs/signoff.csv`` was renewed by ``--record``.

The pictures of the README and the plan were drawn again from this run's
final DEFs (``make doc-picture``), with the spare clusters in light blue.

Hand-off
--------

After ``make signoff`` and the CI run, ``make handoff`` ran on the same
build with nothing beside it and exited 0 after 203 s, with 50 files (the
two spare lists added to r25's 48), each named with commit fc2275b
(``runs/r26_handoff_manifest.tsv``, as ``make handoff`` wrote it). Its flat
timing on the flow's scaled SPEF gave setup +0.386 ns and hold +0.003 ns,
and a port register skew of 0.540 ns slow, 0.293 ns typical and 0.190 ns
fast; all four written SDC files read back, and the pin map matched the
routed top (690 signal pins). That hold margin of 3 ps is the thinnest
figure of the release; sign-off's own extraction gives +0.046 ns for the
same flat check. The hand-off ran before the partition's release bars,
against the order of r25, because those could not run in the first
session.

Top release bars, first run
---------------------------

The top's release bars first ran alone on the machine and failed on one
check, ``record``, with every other check passed::

    PASS  mutants      2 of 2 items passed, 1426 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       22 of 24 items passed, 0 s
            fail cell_area_um2: 2.9209e+05, recorded as 2.8182e+05 (within 5.64e+03)
            fail power_mw: 51.253, recorded as 46.067 (within 0.921)
    SIGNOFF FAIL evb_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``record`` compares the run with ``runs/signoff.csv``. ``make signoff``
had renewed that file in the checkout with ``--record``, but before
``make handoff`` the file was set back to the release commit's, which
holds 1.1's figures, so the bars compared 1.2's layouts with 1.1's record.
The renewed file was then committed (it equals the ``--record`` output).
This run is recorded and its verdict is not counted.

Release bars
------------

On the clone brought forward to 2d7baec, with the committed
``runs/signoff.csv`` and r26's build, nothing else on the machine, the
partition's release bars on one core and then the top's on four::

    SIGNOFF PASS evb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evb_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 4,212 s. Its mutant check drew the same mutants
as the whole run and caught 26 of 30 and 19 of 20 control, with the same
survivors (21, 22, 26, 27 and control 105), and the proof of mutant 17
ended inside its limit::

    PASS  mutants      2 of 2 items passed, 4208 s
    proofs/proof17.log: Networks are equivalent.  Time =    14.06 sec
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

The top's run took 1,424 s; 27 of 30 and 19 of 20 control caught, the
survivors those of the whole run (5, 8, 24 and control 95)::

    PASS  mutants      2 of 2 items passed, 1419 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

Both ``record`` checks compared with the committed ``runs/signoff.csv``:
cell area 4.9147e5 and 2.9209e5 um2, power 8.8406 and 51.253 mW, setup
+0.3312 and +0.4392 ns, hold +0.0765 and +0.0694 ns. Sign-off's static IR
drop was 0.030% in the partition and 0.287% in the top. ``signoff/pending``
is empty.

Bench candidate
---------------

The bench candidate of r27 stays in ``tb/next/``; this run used the locked
bench in ``tb/``.

Not run, and open
-----------------

* The top's reach bound, missed for the 592 cells of the west and east edge
  strips, as above. This is the one target of the release that is not
  met; every sign-off check and every other project check passed. The
  plan (Spare cells, Amount and spread) gives a way to close it in a later
  layout, strip clusters with a flop of the kit's non-scan kind, which was
  not built.

CI
--

``.ci/run`` on a clean clone of fc2275b with an empty HOME, after
``make signoff`` had ended, exited 0 after 911 s::

    29 passed, 0 failed
    ci: make ci exit 0 after 909 s
    ci: 1 passed, 0 failed

After the release bars, ``.ci/run`` on a clean clone of 3e5b4dd (this
record's first completion) with an empty HOME exited 0 after 914 s::

    29 passed, 0 failed
    ci: make ci exit 0 after 912 s
    ci: 1 passed, 0 failed
