r30: sign-off passes at both levels on the layouts of 5cda163
=============================================================

Run r29 left the partition's whole run at ``SIGNOFF FAIL`` on its mutant
bar alone: sign-off's proof that mutant 17 changes no output stopped after
0.43 s at 8 timeframes, undecided, twice on the same build, and the item
stood in ``signoff/pending`` as a 'tool:' row. This run tries that row
again, empties the pending list, and repeats ``make signoff``, the
release bars and ``make handoff`` on the layouts of commit 5cda163, which
no commit since has changed.

The retry
---------

A mutants-only run of the partition on r29's build, at commit beb5d0c
(layout inputs as 5cda163), on one core with nothing else running::

    signoff run signoff/evb_part.toml --only mutants -j 1 --out build/retry_mut

ended ``PASS  mutants      2 of 2 items passed, 893 s`` (sign-off 1.6d,
wall time 14 min 55 s), with the note "nothing fails under the pending row
evb_part:mutants:all in signoff 1.6d: remove the row if its fault is
mended". Its proof of mutant 17 ran the same command as r29's (the same
``dprove`` line under a 20 s CPU limit) on the same mutated netlist
(``mutated.v`` and ``rtl11.sv`` of equal MD5 in both folders) and went on
past the timeframe limit::

    No output failed in 7 frames.  Time =     0.27 sec
    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =    12.06 sec

r29's two logs end after the second line (0.43 s and 0.34 s), with no
verdict. The cause of that early end was not found: the inputs and the
command were equal, and sign-off's log gives no exit status of the proof.
Commit 9bfe741 empties ``signoff/pending`` (the partition's row and the
top's ``levels`` row, which followed it). The weakness stays listed in
the release notes: the proof's result is not the same in every run on
the same inputs.

The runs
--------

A clean clone of 9bfe741 in ``/tmp`` with ``build/`` linked to an empty
folder, nothing else on the machine::

    make signoff SIGNOFF_FLAGS="--record -j 4"        # the partition at -j 1 (PART_SIGNOFF_JOBS)
    make handoff

and, on the same build from a clone of 9bfe741 beside the repository's
own checkout (the clone in ``/tmp`` has no lock to compare, so its whole
runs report ``lock`` as not applicable; ``signoff lock`` on 9bfe741 gave
``LOCK PASS``, 0 of 5 locked files missing or changed, 0 pending rows off
the locked list)::

    signoff run signoff/evb_part.toml --release -j 1 --out build/signoff_release/evb_part
    signoff run signoff/evb_top.toml --release -j 4 --out build/signoff_release/evb_top

================================================ ======= =================
Step                                             Exit    Time
================================================ ======= =================
mutants-only retry, beb5d0c, r29's build         0       895 s
``make signoff``, 9bfe741                        0       8,513 s
                                                         (07:19 to 09:41)
``make handoff``, 9bfe741                        0       224 s
partition release bars, one core, 9bfe741        0       3,925 s
                                                         (09:25 to 10:31)
top release bars, four cores, 9bfe741            0       1,088 s
                                                         (11:31 to 11:49)
================================================ ======= =================

The partition's release bars started while ``make signoff`` was in the
top's whole run and the project checks, and ``make handoff`` ran beside
them; their mutant check came about an hour later, alone on the machine.

``make layout-rebuild-check`` passed: the DEF and GDS of both levels equal
``flow/layout_checksums.txt`` (the checksums of 5cda163). ``--record``
wrote ``runs/signoff.csv`` equal to r29's, figure for figure, so the
committed file does not change.

Sign-off
--------

================================ ========================= =========================
Figure                           ``evb_part``              ``evb_top``
================================ ========================= =========================
Whole run                        SIGNOFF PASS, 28 passed   SIGNOFF PASS, 29 passed
Not applicable                   lock, frozen, rebuilt,    lock, frozen, rebuilt,
                                 levels, faults, record    faults, record
Setup, slow corner               +0.459 ns                 +0.363 ns
Hold, fast corner                +0.043 ns                 +0.116 ns
Power (workload)                 7.18 mW                   45.88 mW
Standard-cell area               479,118 um2               306,467 um2
Mutants (all draw)               26 of 30 caught,          27 of 30 caught
                                 mutant 17 proved
                                 equivalent in 11.09 s
Control mutants                  19 of 20 caught, 1 set    19 of 20 caught, 1 set
                                 aside                     aside (97)
Release bars                     SIGNOFF PASS, 30 passed,  SIGNOFF PASS, 31 passed
                                 mutant 17 proved in
                                 9.03 s
================================ ========================= =========================

The verdict lines of the four runs, as sign-off printed them::

    SIGNOFF PASS evb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS evb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evb_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's survivors are 21, 22, 26 and 27 and the top's 5, 8 and 24,
those of runs r25 to r29; the control survivors are 105 (partition) and
95 (top). The top's control mutant 97 (``cfg_pending`` stuck at 1 in a
partition's offset write) survived in r29 (18 of 20, 90%) and was set
aside by rule and redrawn in this run, on the same RTL and bench. The
top's ``levels`` check passed on the partition's report.

Project checks
--------------

Every project check of ``make signoff`` passed, with r29's figures: spares
141.3 and 140.4 um (2.03% and 2.71%), scan shift 4 and 18 chains, reset X,
floorplan, ``check-flat``, utilization, idle power, ``check-ir``, size
report, gate timing and the equivalence of both levels with release 1.0's
RTL. ``make handoff`` passed (3 min 44 s): 50 files, whose checksums equal
r29's but for ``doc/integration.rst`` and the order of lines in
``flat/summary.txt``; the hand-off's flat timing gives setup +0.275 ns and
hold +0.044 ns, port register skew 0.237 ns slow, 0.195 typical, 0.172
fast, and ``check-flat: PASS``.

Documents
---------

In the same session the interface specification's Full queues section
was corrected (commit beb5d0c, documents only). It gave 44 hits (with
``HEAD_DEPTH`` 2) as what any link whose items wait on another link holds
before its next hit waits in its front end, which is true only for two
links in partitions 0 and 1 or in partitions 2 and 3. It now states the
rule, 32 + ``HEAD_DEPTH`` hits, two more for each merge node below the
node where the two links meet and four more in the top's stream receiver
when the links are in different partitions, and a table of the five
cases (34, 36, 38, 44 and 46 hits). The rule was checked against the RTL
(the merge node's two-entry buffer, the stream receiver's head register
and three-entry queue, the shape of both trees); no simulation of the
case was run for it.

CI
--

``.ci/run`` on a clean clone of 3dc4aae (this run's commits but the
records and documents) with an empty HOME, beside the top's release
bars::

    ci: make ci exit 0 after 828 s
    ci: 1 passed, 0 failed

Not run and open
----------------

* The proof of partition mutant 17 ended undecided in r29 and proved in
  this run on the same inputs; the cause of r29's early end is not known.
  The partition's runs that hold the mutant check stay on one core with
  nothing beside them.
* ``make mutant-trace`` was not rerun.
* The placement-stage views of the partition, with which the top is
  synthesized, placed and checked early, still use the platform's
  estimated wire RC for every corner; they are not handed off.
