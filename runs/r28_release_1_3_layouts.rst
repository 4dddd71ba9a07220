r28: layouts of release 1.3 before its release run
===================================================

This run builds the candidate layouts of release 1.3 and checks them
against the release's goals, short of the release run itself. Three
changes went into the layout flow, each in a commit of its own:

* spare clusters in the top's edge strips (commit eb9daca);
* the partition's clock tree stage with the clusters out of its
  incremental placement and free for the tree (commit d067a50);
* the layout database keeps the kit LEF's via resistance (commit 6dba01d),
  and the top's ECO repairs hold up to 0.08 ns wherever a scene's worst
  hold is under it (commit e0511d5).

The figures under "Integrated layouts" come from one build of commit
5022229 from an empty folder (``make layout-part layout-top``), and a clone
of the same commit built from another empty folder (``make
layout-checksums``) gave the same four checksums. The sections on the
partition's tree and the hand-off hold describe the trials that led to the
changes; their figures come from copies of r26's build and say so.

Integrated layouts
------------------

==================================================== ============ ============ ==================
Figure                                               1.1 (r25)    1.2 (r26)    this run
==================================================== ============ ============ ==================
spare clusters, partition and top                    none         49 and 43    49 and 68
spare area, partition and top                        none         1.97%, 2.94% 2.03%, 2.86%
largest distance to a complete cluster, partition    none         141.5 um     141.3 um
the same, top                                        none         828.5 um     140.4 um
sign-off power, partition (mW)                       7.57         8.84         7.18
workload power, standard cells (mW)                  49.82        55.45        48.19
idle power (mW) and idle ratio                       7.19, 14.4%  7.48, 13.5%  6.71, 13.9%
flow timing, partition: setup slow, hold fast (ns)   \-           \-           +0.437, +0.066
flow timing, top: setup slow, hold fast (ns)         \-           \-           +0.477, +0.095
flat setup and hold, sign-off's extraction (ns)      +0.431,      +0.439,      +0.432, +0.043
                                                     +0.050       +0.046
port register skew, flat, slow and fast (ns)         0.169, 0.156 0.428, 0.207 0.315, 0.192
hand-off flat hold, slow, typical, fast (ns)         \-           +0.052,      +0.203, +0.137,
                                                                  +0.014,      +0.044
                                                                  +0.003
routed DRC faults, partition and top                 0, 0         0, 0         0, 0
==================================================== ============ ============ ==================

Commands and their results on the build of 5022229:

* ``make spare-report floorplan-check check-scan``: PASS. ::

    spare area 9513 um2, 2.03% of 469605 um2 of other standard cells, bounds 1 to 3%
    largest distance from any of 23030 standard cells to a complete cluster: 141.3 um (_17485_), bound 150 um
    spare area 8099 um2, 2.86% of 283672 um2 of other standard cells, bounds 1 to 3%
    largest distance from any of 13463 standard cells to a complete cluster: 140.4 um (u_out_stage.first_word[40]$_DFF_PP0_), bound 150 um
    PASS scan/spares: 49 of 49 listed spare flops found and exempt (735 spares in build/evb_part/place/spares.tsv), 0 in chains, 0 with another cell , 0 spares not listed

* ``make check-idle-power``: PASS, 141 s. ::

    typical corner, mW                         idle     workload
    standard cells                             6.71        48.19
      clock tree                               4.00        22.51
    evb_top level, SRAMs included              1.25        17.31
    u_part0, SRAMs included                    1.31         7.72
    idle / workload, standard cells: 13.9%, limit 15%

* ``signoff run signoff/evb_part.toml --only power,parasitics -j 2``
  (SIGNOFF PARTIAL, as any run with ``--only``; both checks passed)::

    figures: power_mw=7.1817

* ``signoff run signoff/evb_top.toml --only parasitics -j 2``: parasitics
  3 of 3 passed. With both runs' extraction, ``make check-flat`` passed in
  97 s::

    port register skew (ns), limit 0.6
                  u_part0   u_part1   u_part2   u_part3   evb_top       all registers
    func_slow       0.145     0.145     0.145     0.145     0.197     0.315 2200, 2.523 to 2.838 ns
    func_fast       0.147     0.147     0.147     0.147     0.100     0.192 2200, 0.978 to 1.170 ns
    all      all            all       0.432      0.043     31.169      0.043

* Flat timing as the hand-off does it (``make check-flat FLAT=build/hoflat
  FLAT_CORNERS="slow typ fast" FLAT_PART_RUNS= FLAT_TOP_RUNS=
  FLAT_KEEP_SPEF=1``, the flow's SPEF scaled to each corner): PASS in 154
  s. Worst hold +0.203 ns slow, +0.137 ns typical and +0.044 ns fast, the
  fast one from ``u_part0/g_link[6].u_link_rx.pending_item[42]`` to the
  partition SRAM's ``A_DIN[17]``; worst setup +0.345 ns.
* ``make check-utilization`` failed, because it reads the placement
  utilization from a whole sign-off run's report and only the power and
  parasitics checks had run (``FAIL no placement utilization in
  build/signoff/evb_part/report.json``). The plan's figure it printed is
  44.5%. It runs again in the release run.
* ``make layout-rebuild-check``: ``PASS layouts equal to
  flow/layout_checksums.txt``.

Every goal of release 1.3 that these runs measure is met but one: the
flat port register skew at the slow corner, 0.315 ns against 0.25 ns.

Port register skew at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition alone stays within 0.145 ns, and the top's own registers
within 0.197 ns; the skew over both comes from the top's registers
arriving later than the partitions': partition port registers 2.523 to
2.675 ns, the top's 2.641 to 2.838 ns, mean insertion 2.63 ns in the
partitions and 2.72 ns at the top. Attempt 3 below, built before the via
resistance changed, gave 0.222 ns on sign-off's extraction with the same
partition tree stage.

The top's tree is balanced to the insertion delay of the partition's
timing views, which come from the routed partition and its extraction,
and so include the via resistance since commit 6dba01d. The tree builder
estimates the top's own clock wires from the clock wire resistance per
micron of the platform's RC file, which has no vias in it. The top's
routed clock nets carry it: of the 750 clock nets in the top's SPEF, the
most frequent resistor values are 20 ohm (1,748) and 40 ohm (1,100), the
resistance of one and two Via1 to Via4 cuts. A likely cause of the late
top registers is therefore that the tree builder does not see the via
resistance on the top's own clock nets while the partitions' latency
includes it. This was read from the extraction and the flat report; no
run has tested it, and no attempt to close the skew was built on these
layouts. The goal stands open at 0.315 ns with this cause unconfirmed.

Spares in the top's edge strips
-------------------------------

The plan (Spare cells, Strip clusters) gives the strip mix and its budget.
A strip cluster holds an inverter, a buffer, NAND2, NOR2, a delay cell, an
antenna diode and a tie cell, 59.9 um2, without a flop, since no clock
tree reaches the strips. The strip clusters stand evenly spaced in six
strip boxes: the west and east halves beside the partitions' rows and the
south and north strips between the ring's left and right parts, at most
2 x 142 um apart along each (``spare_strip_reach``, the largest spacing
that keeps every point of a strip within 149.4 um of a cluster's farthest
cell). Interior sites that the strips make redundant were dropped. The
partition's placed DEF was unchanged by this commit.

A first version covered only the west and east strips. The spare report
then failed on the clock and repair buffers of the south and north ring
(up to 522.5 um from a complete cluster), so all four sides got strip
clusters. On the final build the strip clusters lie 279.7 um apart on the
west and east strips and about 270 um on the south and north ones; the
report lists each gap.

Both scan checks now exempt the listed spares by name and by cell, and
fail on an unlisted spare: ``make scan-spares-bad`` builds a partition and
a top spare list each short of one entry, and both the floorplan check's
``scan/spares`` and ``check-scan`` fail on each. ``make spare-report-bad``
has a second case, the spare list given twice (3.95% of the other cells),
which fails on the share bound of 1 to 3%. Both targets passed, which
means each bad input failed as it should.

Hold margin of the hand-off views
---------------------------------

The hand-off of 1.2 found +0.003 ns of flat hold at the fast corner on the
flow's scaled SPEF, against +0.046 ns on sign-off's extraction, on the
path from ``scan_in[17]`` through its input buffer to the scan input of
``g_receiver[0].u_strm_in.g_slot[2].entry[56]``. A copy of r26's build
showed two causes:

* Every layout stage sourced the platform's RC file, whose via lines put 2
  ohm a cut on Via1 to Via4 (0.4 and 0.22 ohm on the top vias) into the
  layout database, where the kit's LEF gives 20 ohm (4 and 2.2). Summed
  over all nets, the flow's SPEF had 23% of sign-off's resistance in the
  partition and 28% at the top; every clock arrived early, and this
  accounted for 0.016 ns of the 0.043 ns gap. Commit 6dba01d puts the
  LEF's cut resistance back after the RC file in every stage.
* The router's extraction gives 2.7% (top) and 2.9% (partition) more
  capacitance than sign-off's from the same rules and DEF, 7% more on the
  median clock net (``clknet_8_0__f_clk`` 285.7 fF against 233.5 fF).
  This part was not changed.

The top's ECO repaired hold only where an endpoint failed, up to 0.03 ns,
and flat timing counts the top's port delays from a mean clock over both
levels, which the ECO cannot see. Commit e0511d5 has it repair hold up to
0.08 ns whenever a scene's worst hold is under that. On a trial build with
the via fix, the strips and 1.2's partition tree, the ECO added 10 cells
and the hand-off-style flat hold came to +0.220, +0.114 and +0.036 ns at
slow, typical and fast. On this run's layouts it is +0.203, +0.137 and
+0.044 ns, meeting the +0.020 ns of the goal at each corner the hand-off
writes. ``make handoff`` itself did not run on these layouts.

The partition's clock tree
--------------------------

The figures in this section come from a build started from r26's build of
fc2275b, with the tree stage and all after it run again on the changed
flow, before the via resistance and the strip clusters went in.

Cause
~~~~~

Both releases build the tree in three passes (the innermost clock gates
first, then the core gate, then the clock port). In 1.1 the first pass
stayed balanced::

    [INFO CTS-0911] The tree is balanced: skew on purpose would shorten pulses, or move
    registers that have to keep their time (pulses lack 0 ps more; moves of 99 ps, where 89 may be).

In 1.2 the same pass planned skew on purpose::

    [INFO CTS-0920] The tree has skew on purpose, planned within 92 ps; -max_skew 0 asks
    for none. Hold is left to repair_timing.

Every fine gate's registers then spread over about 70 ps instead of 5 ps,
leaf clusters split (60 registers behind ``u_strm_item_gate`` took 22 leaf
buffers against 11), the trunk below the core gate had to balance the
uneven branches, and the clock port's tree waited for the latest of them.
The latency rose by about 0.2 ns in every part of the core alike (mean
arrival of the west, middle and east thirds 1.958, 1.946 and 1.949 ns in
1.1, 2.162, 2.157 and 2.160 ns in 1.2), so no one region of clusters was to
blame.

============================================ ============== ==============
Tree stage of the partition                  1.1 (r25)      1.2 (r26)
============================================ ============== ==============
first pass                                   balanced       skew on purpose
tree buffers                                 1,192          1,617
trunk buffers below the core gate            94             164
hold cells, tree stage and routed            21, 52         125, 395
registers moved over 5 um in legalization    62             118
registers' mean move in the tree stage's     79 um          77 um
incremental placement
============================================ ============== ==============

The tree stage ran again from 1.2's placed database with one change at a
time:

=============================================================== =============== ======= ============
Change                                                          First pass      Buffers Latency (ns)
=============================================================== =============== ======= ============
none                                                            skew on purpose 1,617   1.91 to 2.15
every spare cell deleted before the incremental placement       balanced        1,213   1.71 to 1.85
every spare cell deleted just before the tree                   skew on purpose 1,562   1.98 to 2.25
the eight second clusters deleted before the placement          skew on purpose 1,497   1.89 to 2.15
all clusters but the second ones deleted before the placement   skew on purpose 1,546   2.09 to 2.36
the spare flops deleted before the placement                    skew on purpose 1,476   2.00 to 2.27
clusters freed before the placement and left free               balanced        1,164   1.85 to 2.09
=============================================================== =============== ======= ============

The tree builder's view of the spares is not the cause. With every spare
gone just before the tree, the tree was as long, and with the spare flops'
clock pins taken off their tie nets (on the flow of attempt 2 below) it did
not change at all. What the clusters do is stand locked in the incremental
placement that spreads the cells once the regions are removed. Their
absence there restored a balanced tree.

Since one placement can fall either way, the flow drew the incremental
placement's seed six times for each flow (``global_placement
-random_seed``, the tree stage only):

============================================================== =============== ==============
Tree stage                                                     Skew on purpose Tree buffers
============================================================== =============== ==============
1.1, its own placement                                         2 of 6          1,167 to 1,516
1.2                                                            6 of 6          1,456 to 1,617
clusters out of the placement, back before legalization        1 of 6          1,181 to 1,556
the same, clusters free for the tree (this run's flow)         0 of 4          1,171 to 1,197
============================================================== =============== ==============

With the clusters locked for the tree, the trunk below the core gate took
97, 118, 140 and 76 buffers in four draws. Free, it took 80, 94, 64 and 89.

Fix
~~~

The partition's tree stage (``flow/evb_part/cts.tcl``) takes the clusters
out before the regions are removed and the cells spread, and puts them
back, locked, on their own spots before legalization, with their tie nets
and dont_touch as before. The clusters are then freed for the tree, as the
top's tree stage does, and locked again once it stands. 24 spare cells of
six clusters moved along their rows, by 9.1 um at most. Every cluster
stays complete and the spare list of the placement still holds.
Attempts
~~~~~~~~

Three versions ran through routing at both levels, each followed by ``make
check-idle-power check-flat spare-report`` and sign-off's power check
alone (``signoff run signoff/evb_part.toml --only power``):

1. Clusters out of the incremental placement, its legalization and the
   tree, back before repair. The tree was balanced and small, but the
   partition came out early (1.71 to 1.85 ns), the top's latest registers
   (``waiting_q``) could not follow, and the trunk took 124 buffers.
2. Clusters out of the incremental placement only, locked for the tree.
3. As 2, with the clusters free for the tree. This is the fix.

=============================================== ============ ============ ============ ============ ============
Figure                                          1.1 (r25)    1.2 (r26)    attempt 1    attempt 2    attempt 3
=============================================== ============ ============ ============ ============ ============
latency at the tree stage, slow (ns)            1.80 to 1.92 1.91 to 2.15 1.71 to 1.85 1.95 to 2.17 1.93 to 2.18
tree buffers                                    1,192        1,617        1,213        1,191        1,171
hold cells, routed                              52           395          79           178          142
sign-off power, partition (mW)                  7.57         8.84         7.95         7.59         7.18
workload power, block (mW)                      49.82        55.45        51.68        50.59        48.49
idle power (mW) and idle ratio                  7.19, 14.4%  7.48, 13.5%  7.33, 14.2%  7.38, 14.6%  6.92, 14.3%
flat port-register skew, slow and fast (ns),    0.169, 0.156 0.428, 0.207 \-           \-           0.222, 0.165
sign-off extraction
the same on the flow's SPEF                     \-           \-           0.303, 0.082 0.265, 0.144 0.245, 0.152
spare reach (um) and area share                 \-           141.5, 1.97% 141.3, 2.02% 141.3, 2.03% 141.3, 2.03%
=============================================== ============ ============ ============ ============ ============

The goals of 1.3 for the partition are met by attempt 3 alone: sign-off
power at most 7.80 mW, workload power at most 51.3 mW, idle power at most
7.41 mW, idle ratio at most 15%, flat skew at most 0.25 ns at both corners,
spare reach at most 150 um and spare area 1 to 3%. Flat timing of attempt
3 on sign-off's extraction (parasitics checks of both levels) gives setup
+0.398 ns and hold +0.034 ns, the latter at ``scan_in[17]`` into a stream
receiver flop of the top. Attempts 1 and 2 were timed on the flow's SPEF
only, which gave larger skews than sign-off's extraction in r23.

Excerpts of attempt 3::

    figures: power_mw=7.1791
    idle / workload, standard cells: 14.3%, limit 15%
    func_slow       0.152     0.152     0.152     0.152     0.222     0.222 2200, 2.489 to 2.711 ns
    func_fast       0.163     0.163     0.163     0.163     0.084     0.165 2200, 0.971 to 1.136 ns
    largest distance from any of 23000 standard cells to a complete cluster: 141.3 um (_17485_), bound 150 um
    spare area 9513 um2, 2.03% of 469367 um2 of other standard cells

The partition's routed layout has 23,735 cells (24,174 in 1.2) and no
DRC fault, setup +0.431 ns and hold +0.096 ns in the flow's timing, and its
ECO found nothing to mend. The top's ECO mended 22 violations, as in r25
and r26.


On the integrated layouts of this run, with the via resistance and the
strip clusters added, the partition still meets its power goals and its
own skew (0.145 ns), but the skew over all registers at the slow corner
rose to 0.315 ns (section "Port register skew at the slow corner").

Not checked
-----------

Neither level's whole sign-off run, ``make signoff``, the release bars,
``make handoff``, ``check-ir``, ``check-reset-x``, ``gate-timing``,
``size-report`` nor the equivalence checks ran on these layouts; the
release run does them. ``check-utilization`` failed here for want of a
whole run's report (above). The seed draws of the tree stage are one
stage's; the skew figures vary with the placement by about as much as the
margin under the 0.25 ns goal. The cause given for the slow-corner skew
over all registers is read from the extraction and not tested.

CI
--

``.ci/run`` on a clean clone of commit 18e51cc with an empty HOME exited 0
after 853 s of ``make ci``::

    ci: make ci exit 0 after 853 s
    ci: 1 passed, 0 failed
