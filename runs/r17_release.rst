r17: release 1.0 from a clean checkout
======================================

The release run took a clean clone of commit 4801313 with an empty build
folder and ran ``make signoff SIGNOFF_FLAGS=--record`` (4,239 s) and then
``make handoff``. Both levels were synthesized, laid out to GDS through the
ECO stage, signed off one after the other and checked by every project
script. ``signoff run --release`` then ran at each level on the same build,
with a folder of its own.

Verdicts
--------

::

    SIGNOFF PASS evb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    signoff run signoff/evb_part.toml --release
    SIGNOFF PASS evb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/evb_top.toml --release
    SIGNOFF PASS evb_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole runs wrote ``runs/signoff.csv`` (``record`` is then not compared),
and the release runs compared their figures with it and passed ``record``.
The release bars leave the kit's extra DRC rules out above 10,000 cells and
check no density; the whole run of the partition ran the extra rules and
passed.

Sign-off figures
----------------

==================== ================= =================
Figure               ``evb_part``      ``evb_top``
==================== ================= =================
setup, worst         +0.419 ns         +0.728 ns
hold, worst          +0.047 ns         +0.069 ns
clock skew           0.265 ns          0.367 ns
port skew            0.088 ns          0.165 ns
lines, branches      99.5%, 98.1%      99.8%, 99.2%
mutants, control     86.7%, 95%        86.7%, 95%
power                36.7 mW           169.8 mW (block)
static IR drop       0.047%            0.409%
DRC, LVS             clean             clean
synthesized cells    20,058            10,503
routed cells         26,298            15,463
die area goal        1,192,191 um2     5,960,206 um2
==================== ================= =================

The testbench gave 888 hits per 1,000 cycles with none lost, a drain of
1,000 words per 1,000 cycles and a latency of 16 cycles.

Project checks
--------------

=========================== ======================================================
Check                       Result
=========================== ======================================================
``check-scan``              4 of 4 partition chains, 18 of 18 block chains
``check-reset-x``           8 of 8 control outputs known, RTL and partition netlist
``check-flat``              setup +0.445 ns, hold +0.047 ns, port register skew
                            0.164 ns slow and 0.129 ns fast (limit 0.6)
``floorplan-check``         27 of 27 partition items, 28 of 28 top items
``check-utilization``       partition 46.8% placed and 50.8% routed by the plan
                            (72.3% as sign-off counts)
``check-idle-power``        13.0% (23.83 of 183.92 mW, typical corner)
``check-ir``                partition 0.051%, top 0.430%, sum 0.473% (VSS)
``size-report``             every routed cell in a role
=========================== ======================================================

Every figure equals the one in r13, r14 or r15 on the same layouts: the
final DEFs of both levels are byte for byte those of r13.

Hand-off
--------

``make handoff`` wrote 48 files and ``MANIFEST.tsv`` into ``build/handoff``,
each with the commit, the rule that made it and its SHA-256. It took 314 s. Its flat timing, on the flow's
extraction scaled to each corner, passed in all six sessions with setup
+0.360 ns and hold +0.049 ns and a port register skew of 0.142 ns slow and
0.099 ns fast. The four written SDC files read back on their netlists alone::

    PASS evb_part_func.sdc
    PASS evb_part_shift.sdc
    PASS evb_top_func.sdc
    PASS evb_top_shift.sdc
    handoff_manifest: 48 files in build/handoff/MANIFEST.tsv, commit 4801313386ebe8687609e7bf295c16c92f9f2f01

The README's figures were compared with this run and agree with it.

Correction
----------

An earlier text of this record gave the partition's utilization as sign-off
counts it as 55.6%. ``check-utilization`` printed 72.3% in this run (routed
partition, from sign-off's report on the same layout), and the table above
now gives that figure and the routed figure by the plan (50.8%).
