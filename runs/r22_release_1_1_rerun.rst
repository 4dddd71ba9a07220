r22: release 1.1, whole run again
=================================

Run r21 lost the top's release-bar result and its build folder when the
machine that ran it was shut down. This run repeats the release from a clean
checkout of commit f0db7bb with an empty build folder:
``make signoff SIGNOFF_FLAGS="--record -j 8"``, then ``signoff run
--release -j 8`` on the partition, ``make handoff``, and ``signoff run
--release -j 8`` on the top, one after the other. Since r21, the
partition's configuration sets ``patience = 3`` (see Mutants below) and
``make signoff`` also runs ``gate-timing`` and the two equivalence checks
against release 1.0; no file that the layout reads changed.

Sign-off
--------

``make signoff`` exited 0 after 3,580 s::

    SIGNOFF OPEN evb_part (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN evb_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's open item::

    OPEN  mutants      1 of 2 items passed, 812 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The release bars of the partition (777 s, exit 1)::

    FAIL  mutants      1 of 2 items passed, 772 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL evb_part (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars of the top (915 s, exit 1)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail evb_part: build/signoff/evb_part/report.json says OPEN
    SIGNOFF FAIL evb_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every other release bar of the top passed, its mutants among them (27 of
30, 19 of 20 control). The ``levels`` check follows the partition's whole
run, which is OPEN on its mutants, so neither level is signed off.

Mutants
-------

Two mutants-only runs on commit 75ef044, one with ``patience = 3`` and one
without, drew the same 30 mutants. With the longer time-out, sign-off's
proof that mutant 17 changes no output ended in about 10 s, and the run
caught 25 of 30 with mutant 17 replaced; without it the proof was cut off
and the run caught 24 of 30, as the whole run of r21 did. The partition's
configuration now sets ``patience = 3``, and this run's whole run and
release bars both gave 25 of 30.

The same runs' proof logs for the other survivors: the miter of mutant 21
is asserted in the first cycle and that of 22 in the fifth, from the
proof's start of all zeros, so sign-off finds them not equivalent; mutant
26 reaches the proof's conflict limit undecided. That these three change no
port after reset (run r18) is reasoning, and stays unproved.

Figures
-------

Every figure of sign-off and of the project checks equals that of r21 on
the same layouts: setup +0.145 and +0.545 ns, hold +0.050 and +0.057 ns,
clock skew 0.173 and 0.332 ns, port skew 0.099 and 0.181 ns, coverage
99.5% and 97.9% (partition), 99.8% and 99.1% (top), sign-off power 7.57 mW
(partition) and 46.3 mW (block), sign-off IR drop 0.029% and 0.302%;
``check-flat`` setup +0.506 ns, hold +0.050 ns, port register skew 0.482 ns
slow and 0.151 ns fast; ``check-idle-power`` 14.4% (7.20 of 50.08 mW);
``check-ir`` sum 0.349% (VSS); ``check-utilization`` 48.4% routed and
43.5% placed; ``size-report`` 22,633 and 13,415 routed cells; scan 4 of 4
and 18 of 18 chains; reset 8 of 8; floorplan 27 and 28 items. The only
change is the partition's mutant figure: 83.3% (25 of 30) against 80.0%,
and 95% of the control mutants in both. The top caught 27 of 30 (90%) and
19 of 20.

The two checks that ``make signoff`` runs since this commit::

    level     mode   corner            gates    setup at                             hold at
    evb_part  func   slow_1p08V_125C     144    0.916 u_core_gate.u_cell/GATE        0.573 u_ready_gate.u_cell/GATE
    evb_part  func   fast_1p32V_m40C     144    1.965 u_regs.u_cfg_gate.u_cell/GATE  0.230 u_ready_gate.u_cell/GATE
    evb_top   func   slow_1p08V_125C      66    0.638 u_epoch.u_second_gate.u_cell/GATE  0.820 u_out_stage.u_ready_gate.u_cell/GATE
    evb_top   func   fast_1p32V_m40C      66    3.072 u_out_stage.u_ready_gate.u_cell/GATE  0.325 u_cfg.u_tap_gate.u_cell/GATE
    gate-timing: PASS

    equiv-base-part: EQUIVALENT (exit 0)
    equiv-base-top:  EQUIVALENT (exit 0)

(``gate-timing`` prints both modes at all three corners; the lines above
are an excerpt.)

The partition's timing views were each written in a session of their own,
so the fast view carries the fast corner's delays: the clock to
``strm_valid`` arc starts at 2.700 ns in the slow view, 1.724 ns in the
typical and 1.167 ns in the fast.

The ECO stage again found nothing to repair in the partition and mended
the same 24 slew pins at the top (9 buffers added, 11 resized, 0 DRC and
antenna violations after).

Hand-off
--------

``make handoff`` exited 0 after 255 s with 48 files and ``MANIFEST.tsv``
on commit f0db7bb, unmodified this time: the run's ``runs/signoff.csv``
equals the committed one. Its flat timing gave setup +0.434 ns, hold
+0.063 ns and a port register skew of 0.535 ns slow, 0.289 ns typical and
0.167 ns fast, and all four written SDC files read back (PASS), as in r21.

Not run: the kit's extra DRC rules on the top and at the release bars,
which sign-off leaves out above 10,000 cells, and the density check.
