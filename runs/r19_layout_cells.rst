r19: cells that the layout adds
===============================

Release 1.0 routed 26,298 cells in the partition and 15,463 in the top, of
which 7,337 and 5,533 the layout had added. This run read where the added
cells sit and which paths they serve, on the RTL of release 1.0, and took
out what no path needed. The constraints did not change.

Placement buffers
-----------------

The 4,033 ``rebuffer`` cells of the placed partition are not setup repair.
Timing-driven global placement repairs slew, load and fan-out as it places,
and names its buffers ``rebuffer``, so the size report counted them as setup
repair. The placer's log gives 20,495 um2 for that repair, 17.3% of the
cell area, and timing was met by a wide margin right after it.

====================================================== ================
Buffers of the placed partition (1.0)                  Count
====================================================== ================
on ``scan_en`` (4,239 loads; 605 needed for fan-out)   721
on the reset (4,236 loads; 604 needed for fan-out)     708
behind tie cells                                       152
on nets of 8 loads or fewer, mostly over 300 um long   about 2,600
====================================================== ================

The last group is needed: removed in a scratch session, they brought back
1,288 slew violations (the SRAM inputs have a limit of 0.6 ns) and a worst
slack of -9.1 ns. The reset tree is the waste. Built on the rough placement
and repaired again after it, it came out 18 buffers deep with 1,360 buffers,
and it held the placed partition's worst path of 1.0 (-0.241 ns of
recovery). The reset net now stays out of the placer's repair and gets its
tree from repair once the cells stand: 773 buffers, 8 deep.

A second waste came at global route. Repair of the design rules there added
357 buffers, 282 of them on the ``scan_en`` tree, on nets of seven or eight
loads with slews of 0.2 to 0.4 ns and no limit broken. That tree is built at
placement and repaired after the clock tree, and it is now held on global
routes: 250 buffers fewer in the partition and 110 in the top.

Tie cells
---------

Repair at placement gave every constant SRAM pin a tie cell of its own (515
in the partition, 508 in the top). One tie cell now holds up to eight pins
of one SRAM (the fan-out limit of the SDC and the Liberty) within 80 um of
each other along the pin edge, one row past the halo. ``A_DLY`` and
``B_DLY`` stay tied high.

Clock tree
----------

With fewer placement buffers the partition's rows had more room, and the
tree builder then aimed its leaves at a sharper slew and gave the core
clock 1,200 leaf buffers of four registers each. A slew aim of 0.1 ns at the
registers gives it 680 of seven again, and sign-off's clock slew is 39 ps
(limit 150). The top keeps the builder's own aim, which gave it the smaller
tree.

Results
-------

``make size-report`` and ``signoff run ... --only
slack,electrical,structure,clocks`` on the layouts of this run (RTL of
release 1.0):

====================== =============== =============== =============== ===============
Role                   Partition 1.0   Partition r19   Top 1.0         Top r19
====================== =============== =============== =============== ===============
setup repair           4,298           3,605           3,054           2,538
design-rule repair     1,337           1,309           517             900
tie cells              517             69              510             68
clock tree             779             765             630             563
hold repair            62              76              139             172
routed cells           26,298          25,141          15,463          14,854
placed cells           24,496          23,511          13,724          13,279
worst setup (ns)       +0.419          +0.377          +0.728          +0.328
worst hold (ns)        +0.047          +0.042          +0.069          +0.086
====================== =============== =============== =============== ===============

Design-rule repair grows at placement because the reset tree is built
there now. The port buffers were read too: each of them drives a switching
port, which sign-off wants buffered, so they stay.

Tried and not kept
------------------

============================================ =====================================================
Change                                       Result
============================================ =====================================================
no repair inside global placement            861 placed cells fewer, but the clock tree grew to
                                             1,143 cells and the routed area by 13,750 um2
only the placer's second repair pass         +15.4% area in that pass, clock tree 1,364 cells
spend slack on area in repair                140 cells fewer, placed worst slack -1.91 ns
no extra derate in the synthesis estimate    317 cells more, estimate's slack 0.03 to 0.007 ns
false path on the reset pins in placement    top setup +0.509 to +1.071 ns, but partition
                                             +0.627 to +0.433 ns and both levels larger
blockage over the south channel mouth        global route overflow 108
============================================ =====================================================

Power, IR drop, DRC, LVS and the bench were not run on these layouts; the
RTL of release 1.1 came in before they would have been, and run r20 has
them.
