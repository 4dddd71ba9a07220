r21: release 1.1
================

Release 1.1 was built from a clean checkout of commit 3d7d0b0 with an empty
build folder, by ``make signoff SIGNOFF_FLAGS="--record -j 8"``, then
``signoff run --release`` at both levels, ``make handoff`` and ``make
equiv-base-part equiv-base-top``. The later commits of the release add
the run records, the documents, the ``runs/signoff.csv`` that this run
wrote, and the ``gate-timing`` report; no file that the build reads
changed.

Sign-off
--------

``make signoff`` exited 0 after 3,433 s::

    SIGNOFF OPEN evb_part (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN evb_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's open item::

    OPEN  mutants      1 of 2 items passed, 955 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors were 3, 17, 21, 22, 26 and 27 (r18). Mutant 17 was proved
equivalent in the quiet runs of r18 and r20 and not within its minute here,
beside the other checks. The top caught 27 of 30 (19 of 20 control), and its
survivors (5, 8 and 24) only add clock edges.

``signoff run --release`` on the partition (644 s)::

    SIGNOFF FAIL evb_part (not signed off): 29 passed; failed: mutants

Its mutant check caught 25 of the 30 that ran, with mutant 17 proved
equivalent this time and replaced, still one short of the 26 the bar
needs. The top's ``--release`` run had not ended when the machine that ran
it was shut down, and its build folder was lost with it: the top has no
release-bar result from this run. Since its ``levels`` check follows the
partition's verdict, it could not have passed.

Figures
-------

=========================================== ==================== ====================
Figure                                      ``evb_part``         ``evb_top``
=========================================== ==================== ====================
worst setup, every mode and corner          +0.145 ns            +0.545 ns
worst hold                                  +0.050 ns            +0.057 ns
clock skew, port skew                       0.173, 0.099 ns      0.332, 0.181 ns
coverage, lines and branches                99.5%, 97.9%         99.8%, 99.1%
mutants, all and control                    24 of 30, 19 of 20   27 of 30, 19 of 20
power at the workload (sign-off)            7.57 mW              46.3 mW (block)
static IR drop (sign-off, VSS)              0.029%               0.302%
DRC, LVS, antennas                          clean                clean
=========================================== ==================== ====================

The partition's worst setup path runs from ``scan_in[1]`` to the first flop
of its chain under the 5.5 ns scan-input budget, in mode ``func`` at the
slow corner.

Project checks on the same layouts:

=========================== ======================================================
Check                       Result
=========================== ======================================================
``check-scan``              4 of 4 partition chains, 18 of 18 block chains
``check-reset-x``           8 of 8 control outputs known, RTL and partition netlist
``check-flat``              setup +0.506 ns, hold +0.050 ns, port register skew
                            0.482 ns slow and 0.151 ns fast (limit 0.6)
``floorplan-check``         27 of 27 partition items, 28 of 28 top items
``check-utilization``       partition 43.5% placed and 48.4% routed by the plan
                            (69.8% as sign-off counts)
``check-idle-power``        14.4% (7.20 of 50.08 mW, typical corner)
``check-ir``                partition 0.032%, top 0.318%, sum 0.349% (VSS)
``size-report``             every cell in a role; 22,633 and 13,415 routed
``gate-timing``             every gate enable, both modes, three corners: setup
                            +0.638 ns, hold +0.230 ns at worst
``equiv-base-part``,        EQUIVALENT (exit 0) at both levels against the RTL of
``equiv-base-top``          4801313, ``scan_en`` held at 0, the reset's edge settled
=========================== ======================================================

``make signoff`` ran every check above but ``gate-timing`` and the two
equivalence checks. ``gate-timing`` came in a later commit (2f0670e) and was
run with that commit's script on this run's layouts; the equivalence checks
ran in the same checkout after the hand-off.

Power of the whole block at the typical corner, from ``check-idle-power``::

    typical corner, mW                         idle     workload
    standard cells                             7.20        50.08
      clock tree                               4.48        24.44
      clock tree share                        62.2%        48.8%
      registers                                2.22        19.63
      other logic                              0.50         6.02

The ECO stage found nothing to repair in the partition. At the top it
found 24 pins over the slew limit on the extracted RC and mended them.
This is the first time the stage changed a routed top::

    Violations                 before    after
    max slew pins                  24        0
      added           9  sg13g2_buf_16 x1, sg13g2_buf_1 x3, sg13g2_buf_2 x3, sg13g2_buf_8 x2
      resized        11  ...
      rerouted       38 nets
    Router checks
      DRC violations              0
      antenna violations          0

Hand-off
--------

``make handoff`` wrote 48 files and ``MANIFEST.tsv`` into ``build/handoff``
in 211 s. The manifest names commit 3d7d0b0 as modified, since the run had
renewed ``runs/signoff.csv`` in the checkout. Its flat timing, on the flow's
extraction scaled to each corner, passed in all six sessions with setup
+0.434 ns and hold +0.063 ns and a port register skew of 0.535 ns slow and
0.167 ns fast. The four written SDC files read back on their netlists
alone::

    PASS evb_part_func.sdc
    PASS evb_part_shift.sdc
    PASS evb_top_func.sdc
    PASS evb_top_shift.sdc

The outlines, the pins and the placement of the partitions are those of
1.0: the ``PIN`` sections of both abstracts, antenna values aside, and the
positions and orientations of the four partitions and the two FIFO SRAMs in
the top's DEF are the same as in the 1.0 hand-off, and the generated pin map
is unchanged.

Release 1.0 and 1.1
-------------------

===================================== ================ ================
Figure                                1.0 (r17)        1.1 (r21)
===================================== ================ ================
routed cells, partition and top       26,298, 15,463   22,633, 13,415
routed cells, block                   120,655          103,947
placed cells, block                   111,708          94,555
standard-cell area, block (um2)       2,263,615        2,155,306
workload and idle power (mW)          183.9, 23.8      50.1, 7.2
idle over workload                    13.0%            14.4%
worst setup, partition and top (ns)   +0.419, +0.728   +0.145, +0.545
worst hold, partition and top (ns)    +0.047, +0.069   +0.050, +0.057
flat port register skew, slow (ns)    0.164            0.482
IR drop sum, own check (VSS)          0.473%           0.349%
verdict                               PASS, PASS       OPEN, OPEN
===================================== ================ ================

Not run: the kit's extra DRC rules on the top (its DRC runs the main rules,
as in 1.0), and the density check, which the release bars leave out.
