r29: timing views on each corner's parasitics, the top laid out again on them
==============================================================================

Each corner's Liberty view of both levels was written on the nominal
extraction, the same SPEF for the slow, typical and fast view. The
hand-off's SPEF, flat timing and sign-off time the slow corner with the
capacitance scaled by 1.12 and the fast one by 0.88, so the delivered slow
view described a layout with about 12% less wire capacitance than the slow
SPEF beside it, and the fast view one with 12% more. The top balanced its
clock tree to the partition's slow view and timed the partitions by these
views. This run shows the fault, the mend and the layout made on the mended
views.

Commits:

* 5d84014: ``flow/common/corner_spef.py`` writes
  ``final/LEVEL_CORNER.spef`` (the nominal extraction with ``C_UNIT``
  scaled by the corner's factor), and each view session reads its own
  corner's file. The integration notes say which parasitics the views rest
  on.
* 156b4c2: ``make view-probe`` sets each level's slow and fast view beside
  timing of the routed level on the nominal and on the corner's own SPEF.
* c7a56fb: the top's ECO balances the partitions' clock pins to the top's
  registers on the extracted wires (section "The top's tree on the new
  views").
* 5cda163: the new layout checksums.

The partition's DEF and GDS do not change (its views come after them); the
top's do. The layouts of 5cda163 were built three times from empty
folders with equal checksums: in the main build, in a clone (``make
layout-part layout-top``), and in the release run's own folder, whose
``make layout-rebuild-check`` passed.

The fault before the mend
-------------------------

``make view-probe`` on the layouts of b63d335 (run r28's, checksums
8d5b2e7e/01f5d1af and 33bda7c3/898d048c), with that commit's views, in a
clone built from an empty folder. Each block gives the view's clock
insertion (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``,
rising, at clock slew 0) and its rising clock-to-output arc at 0.020 pF,
then the same figures timed on the routed level in a session set up as the
view's (port drivers left out, no derates), once on the nominal extraction
and once on the corner's own SPEF. All in ns::

    evb_part slow: clock insertion min and max, clk to strm_valid
        1.3499   2.0870   3.0335  view evb_part_slow.lib
        1.3499   2.0870   3.0337  timed on evb_part.spef (nominal)
        1.4065   2.1560   3.1487  timed on evb_part_slow.spef
    evb_part fast:
        0.6097   0.9506   1.3349  view evb_part_fast.lib
        0.6097   0.9506   1.3349  timed on evb_part.spef (nominal)
        0.5844   0.9212   1.2865  timed on evb_part_fast.spef
    evb_top slow: clock insertion min and max, clk to out_valid
        1.8046   2.7569   4.9496  view evb_top_slow.lib
        0.4211   2.7568   4.9494  timed on evb_top.spef (nominal)
        0.4433   2.8670   5.1598  timed on evb_top_slow.spef
    evb_top fast:
        0.8145   1.2715   2.1131  view evb_top_fast.lib
        0.1933   1.2715   2.1147  timed on evb_top.spef (nominal)
        0.1836   1.2325   2.0266  timed on evb_top_fast.spef

Every view equals the nominal timing and misses its own corner's: the
partition's slow view is 0.069 ns early in its latest clock insertion and
0.115 ns early in ``strm_valid``, its fast view 0.029 and 0.048 ns late;
the top's slow view 0.110 and 0.210 ns early, its fast view 0.039 and
0.087 ns late. At the top the timed minimum stops at the partitions' clock
pins, while the view's adds the partition's own minimum, so only the
latest insertion and the arc compare there.

The top's tree on the new views
-------------------------------

With 5d84014 the partition's slow view gives a latest insertion of 2.156
ns (2.087 before), and the top was laid out again on it (build of 156b4c2
from an empty folder). The tree builder answered the 0.069 ns with two more
levels of delay chain on the top's branches (path depth 3 to 21, against 4
to 19; 63 tree cells against 44). Timed without derates at the slow corner:

==================================================== ============ ============
Clock arrival (ns), slow corner, no derates          r28 layouts  156b4c2
==================================================== ============ ============
partitions' clock pins, tree stage (estimate)        0.593-0.595  0.699-0.707
top's registers, median, tree stage (estimate)       2.723        3.078
pin plus the view's insertion at the pin's slew      2.71         2.90
partitions' clock pins, routed (slow SPEF)           0.556-0.561  0.654-0.655
top's registers, median, routed (slow SPEF)          2.806        3.205
==================================================== ============ ============

The builder left the top's registers 0.18 ns after the partitions' latest
registers where it had left them 0.01 ns after, and routing slowed the
top's long branches by 0.13 ns while the short ones to the partitions got
0.05 ns faster. The builder's own report holds the offset (``The tree of
clk has a skew of 291.3 ps``, 217.7 ps before) and still passes it against
``-max_skew``. Its wait for hold (``CTS-0957``, 454 ps) is in both builds
and is not the cause: a trial with ``-no_tree_balance`` put the top's
median at 3.101 ns. ``repair_clock_tree -max_skew 0.10 -judge_by skew``
changed nothing. On 156b4c2's layouts:

* ``make check-flat`` on sign-off's extraction passed, with a port
  register skew of 0.567 ns at the slow corner (2.651 to 3.218 ns) and
  0.316 ns at the fast one, against 0.315 and 0.192 ns on r28's layouts,
  and flat hold +0.023 ns at the top's link inputs.
* The hand-off's flat timing (``make check-flat FLAT_CORNERS="slow typ
  fast" FLAT_PART_RUNS= FLAT_TOP_RUNS= FLAT_KEEP_SPEF=1``, the flow's SPEF
  scaled) failed: ``FAIL func_slow: port register skew 0.621 ns over 0.6``,
  flat hold +0.002 ns. ``make handoff`` would stop there.
* Sign-off's top timing (``--only parasitics,timing``): setup +0.364 ns,
  hold +0.103 ns (+0.432 and +0.109 on r28's layouts).

Commit c7a56fb mends the offset where the wires are known, in the top's
ECO on the routed database: it reads ``max_clock_tree_path`` of ``clk``
from the partition's slow view and, timing on the extracted wires, puts
``sg13g2_buf_4`` cells in front of each partition's clock pin, one at a
time, until the partition's latest register (the pin's arrival and the
view's insertion at the pin's slew, derated as the clock path) comes
within half a buffer's delay of the mean clock arrival at the top's own
registers. The hold repair then runs on the moved clocks. From the ECO
report of the release build::

    Partition clock pins: mean clock of the top's registers less a partition's latest, slow corner (ns)
      pin                before    after  buffers
      u_part0/clk         0.358   -0.047        3
      u_part1/clk         0.367   -0.036        3
      u_part2/clk         0.374   -0.031        3
      u_part3/clk         0.383   -0.021        3


The same ECO report::

    mode   corner rc           setup      hold     setup      hold
    func   slow   max          0.268     0.138     0.266     0.291
    func   typ    nominal      1.592     0.059     1.646     0.205
    func   fast   min          2.126     0.014     2.179     0.120
    added         727  sg13g2_buf_4 x15, sg13g2_buf_16 x1, sg13g2_buf_2 x4, sg13g2_buf_8 x2, sg13g2_buf_1 x704, sg13g2_dlygate4sd2_1 x1
    rerouted     1427 nets
    DRC violations              0

Of the 704 ``sg13g2_buf_1``, 702 are hold buffers: about 340 on the
partitions' link inputs, whose capture clock now comes later, and the
rest on scan data inputs of the top short of the ECO's 0.08 ns hold
margin. Without the balancing the ECO added 273 cells (218
``sg13g2_buf_1``). The top's standard-cell area is 306,467 um2 (303,469
without the balancing, 291,772 in r28).

After the mend
--------------

``make view-probe`` on the release build: each view now equals timing on
its own corner's SPEF (ns)::

    evb_part slow:   view 1.4065 2.1560 3.1509   timed on evb_part_slow.spef 1.4065 2.1560 3.1487
    evb_part fast:   view 0.5845 0.9212 1.2865   timed on evb_part_fast.spef 0.5844 0.9212 1.2865
    evb_top slow:    view 2.3932 3.2111 5.6019   timed on evb_top_slow.spef  0.9518 3.2111 5.6015
    evb_top fast:    view 0.9957 1.3844 2.1958   timed on evb_top_fast.spef  0.4018 1.3844 2.1971

The views' clock insertion, before (r28's layouts and views) and after
(this run), min and max of ``clk`` at clock slew 0, in ns:

============== ============== ==============
View           before         after
============== ============== ==============
evb_part slow  1.350, 2.087   1.407, 2.156
evb_part fast  0.610, 0.951   0.585, 0.921
evb_top slow   1.805, 2.757   2.393, 3.211
evb_top fast   0.815, 1.272   0.996, 1.384
============== ============== ==============

The top's views change twice over: they now rest on the corner's SPEF, and
they describe the new top, whose partitions sit about 0.4 ns (slow) later
behind their clock buffers and whose own tree is longer.

Boundary slacks
---------------

``make boundary-slack`` (worst setup and hold in ns of the paths into and
out of each partition's pins, the partitions timed by their views of the
corner, the top on its own SPEF of the corner, func mode, derates and
uncertainty of the constraints). Column 1 is r28's layouts with their
views, timed on the corner's SPEF (a clone of b63d335); column 2 the
layouts of 156b4c2 (views mended, no balancing); column 3 this run's
(5cda163). The reset input has no hold path.

Slow corner:

======== ========== ======= ====== ======= ====== ======= ======
instance group      setup 1 hold 1 setup 2 hold 2 setup 3 hold 3
======== ========== ======= ====== ======= ====== ======= ======
u_part0  link       2.1316  0.4751 1.8165  0.7019 2.2086  0.3362
u_part0  strm_out   4.4427  0.4668 4.3121  0.7333 3.8724  0.9697
u_part0  strm_ready 4.8848  1.2104 4.7427  1.2874 5.1348  0.8552
u_part0  cfg        3.7969  0.9982 3.4849  1.0872 3.8768  0.6562
u_part0  stat_in    5.0058  0.8383 4.6968  0.9620 5.0888  0.5300
u_part0  stat_out   4.3931  0.5551 4.3630  0.8458 3.9253  1.2381
u_part0  scan_in    1.1270  0.8639 0.8894  1.0979 1.2818  0.6654
u_part0  scan_out   1.2176  0.7987 0.9906  1.1090 0.9588  1.1169
u_part1  link       2.1755  0.4853 1.8604  0.7051 2.2272  0.3239
u_part1  strm_out   4.0530  0.4809 4.1675  0.6226 3.7619  0.9411
u_part1  strm_ready 4.8376  1.2424 4.7069  1.3107 5.0707  0.9088
u_part1  cfg        4.0869  1.0173 3.7576  1.1008 4.1242  0.6967
u_part1  stat_in    5.0010  0.8719 4.7001  1.0008 5.0668  0.5966
u_part1  stat_out   4.7566  0.5295 4.7308  0.8478 4.3260  1.2152
u_part1  scan_in    0.9047  1.1783 0.5754  1.2858 0.9422  0.8825
u_part1  scan_out   0.9881  0.9756 0.8632  0.9540 0.7749  1.1750
u_part2  link       2.1812  0.4789 1.8616  0.7038 2.2547  0.3370
u_part2  strm_out   4.2160  0.5905 4.1815  0.6017 3.7502  0.8504
u_part2  strm_ready 4.3903  1.6123 4.2937  1.6556 4.6867  1.2224
u_part2  cfg        3.2614  1.1374 3.0420  1.2318 3.4349  0.7988
u_part2  stat_in    3.6688  1.4276 3.3815  1.6148 3.7766  1.1827
u_part2  stat_out   4.4892  0.7264 4.0341  1.1818 3.6001  1.5751
u_part2  scan_in    1.0602  0.8762 0.8837  1.2234 1.2785  0.7252
u_part2  scan_out   1.2019  0.9462 1.0614  0.8695 0.8681  1.0333
u_part3  link       2.1752  0.4857 1.8609  0.7047 2.2274  0.3238
u_part3  strm_out   3.9065  0.5649 4.0381  0.6720 3.6338  0.8759
u_part3  strm_ready 4.6346  1.4126 4.4436  1.5314 4.8101  1.1275
u_part3  cfg        3.2510  1.2131 3.0383  1.2667 3.4046  0.8677
u_part3  stat_in    3.6665  1.3457 3.3840  1.5123 3.7525  1.1085
u_part3  stat_out   4.3317  0.6846 4.2416  1.1280 3.8375  1.4952
u_part3  scan_in    0.8471  0.9283 0.6313  1.1927 0.9977  0.7884
u_part3  scan_out   0.9522  1.0658 0.9431  0.9440 0.7086  1.1348
======== ========== ======= ====== ======= ====== ======= ======

Fast corner:

======== ========== ======= ====== ======= ====== ======= ======
instance group      setup 1 hold 1 setup 2 hold 2 setup 3 hold 3
======== ========== ======= ====== ======= ====== ======= ======
u_part0  link       3.3686  0.1648 3.1939  0.3207 3.3540  0.1880
u_part0  strm_out   5.9393  0.2619 6.0600  0.2308 5.8835  0.3359
u_part0  strm_ready 6.2597  0.4199 6.1390  0.5341 6.2990  0.3576
u_part0  cfg        5.9281  0.3397 5.7759  0.4886 5.9359  0.3125
u_part0  stat_in    6.3203  0.2837 6.1056  0.4436 6.2656  0.2671
u_part0  stat_out   5.9684  0.2289 6.0544  0.2972 5.8764  0.4572
u_part0  scan_in    2.3304  0.2599 2.1679  0.3949 2.3281  0.2182
u_part0  scan_out   2.2998  0.3261 2.2895  0.3791 2.3187  0.3882
u_part1  link       3.3642  0.1696 3.1925  0.3221 3.3455  0.1882
u_part1  strm_out   5.8130  0.2546 5.9633  0.2017 5.7945  0.3288
u_part1  strm_ready 6.2411  0.4325 6.1219  0.5449 6.2738  0.3770
u_part1  cfg        6.0013  0.3255 5.8303  0.4768 5.9832  0.3081
u_part1  stat_in    6.3134  0.2908 6.1084  0.4594 6.2613  0.2904
u_part1  stat_out   6.0908  0.2198 6.1742  0.2971 6.0054  0.4501
u_part1  scan_in    2.2699  0.3783 2.1524  0.5375 2.3047  0.3688
u_part1  scan_out   2.2168  0.3925 2.2882  0.3130 2.2385  0.3827
u_part2  link       3.3666  0.1670 3.1937  0.3207 3.3545  0.1895
u_part2  strm_out   5.8697  0.2627 5.9426  0.1893 5.7659  0.2965
u_part2  strm_ready 6.0737  0.5740 5.9705  0.6739 6.1313  0.4965
u_part2  cfg        5.7361  0.4032 5.6063  0.5548 5.7670  0.3775
u_part2  stat_in    5.8525  0.5055 5.6490  0.6702 5.8098  0.4932
u_part2  stat_out   6.0818  0.3482 5.9861  0.4354 5.8085  0.5962
u_part2  scan_in    2.3371  0.2574 2.2030  0.4380 2.3638  0.2313
u_part2  scan_out   2.2978  0.3848 2.3187  0.2791 2.2756  0.3507
u_part3  link       3.3641  0.1651 3.1930  0.3215 3.3458  0.1879
u_part3  strm_out   5.7635  0.2595 5.9257  0.2208 5.7573  0.3222
u_part3  strm_ready 6.1614  0.5010 6.0261  0.6262 6.1789  0.4578
u_part3  cfg        5.7300  0.4291 5.6040  0.5646 5.7567  0.4010
u_part3  stat_in    5.8532  0.4676 5.6510  0.6394 5.8038  0.4709
u_part3  stat_out   5.9807  0.3320 6.0607  0.4250 5.8924  0.5777
u_part3  scan_in    2.2740  0.3017 2.0885  0.4509 2.2412  0.2823
u_part3  scan_out   2.1984  0.4297 2.3301  0.3072 2.2068  0.3861
======== ========== ======= ====== ======= ====== ======= ======

At the fast corner the partitions' stream outputs lost 0.03 to 0.07 ns of
hold from column 1 to column 2: the fast view now gives the partitions'
launch its own, earlier clock, which the old view hid. The balancing
(column 3) moved the partitions' clocks later, and the paths out of them
gained. The paths into them went the other way: the link inputs, at 0.32
ns of hold in column 2, are at 0.19 ns in column 3 after the ECO's hold
repair.

Flat timing
-----------

Worst slack (ns) per instance and port group, setup at the slow corner and
hold at the fast one, same three columns. On sign-off's extraction (``make
check-flat``; column 3 from the release run):

======= ============= === ======= ====== ======= ====== ======= ======
owner   group         dir setup 1 hold 1 setup 2 hold 2 setup 3 hold 3
======= ============= === ======= ====== ======= ====== ======= ======
u_part0 link          in  2.315   0.141  2.260   0.145  2.290   0.148
u_part0 stream        in  5.042   0.424  4.822   0.511  5.212   0.335
u_part0 stream        out 4.266   0.254  4.269   0.248  3.831   0.355
u_part0 configuration in  3.827   0.348  3.533   0.467  3.923   0.292
u_part0 status        in  5.108   0.313  4.745   0.424  5.135   0.248
u_part0 status        out 4.218   0.209  4.319   0.313  3.883   0.472
u_part0 scan          in  1.275   0.229  1.340   0.217  1.370   0.176
u_part0 scan          out 1.218   0.444  0.821   0.665  1.174   0.544
u_part1 link          in  2.355   0.146  2.305   0.146  2.309   0.147
u_part1 stream        in  5.007   0.433  4.785   0.523  5.146   0.356
u_part1 stream        out 3.882   0.254  4.133   0.215  3.731   0.345
u_part1 configuration in  4.139   0.333  3.832   0.463  4.196   0.296
u_part1 status        in  5.104   0.317  4.749   0.440  5.113   0.272
u_part1 status        out 4.582   0.201  4.693   0.314  4.292   0.465
u_part1 scan          in  1.047   0.332  1.008   0.363  1.012   0.330
u_part1 scan          out 0.980   0.510  0.715   0.608  0.997   0.540
u_part2 link          in  2.361   0.143  2.307   0.145  2.338   0.149
u_part2 stream        in  4.563   0.567  4.380   0.647  4.771   0.470
u_part2 stream        out 4.036   0.267  4.155   0.208  3.727   0.313
u_part2 configuration in  3.278   0.432  3.079   0.535  3.470   0.359
u_part2 status        in  3.773   0.537  3.415   0.652  3.808   0.476
u_part2 status        out 4.373   0.350  3.995   0.450  3.564   0.610
u_part2 scan          in  1.216   0.219  1.332   0.277  1.365   0.192
u_part2 scan          out 1.195   0.500  0.919   0.588  1.071   0.506
u_part3 link          in  2.356   0.136  2.306   0.146  2.309   0.147
u_part3 stream        in  4.803   0.496  4.521   0.603  4.884   0.436
u_part3 stream        out 3.728   0.261  4.005   0.239  3.605   0.338
u_part3 configuration in  3.268   0.457  3.075   0.543  3.438   0.381
u_part3 status        in  3.772   0.496  3.418   0.620  3.782   0.453
u_part3 status        out 4.230   0.335  4.210   0.441  3.811   0.593
u_part3 scan          in  0.966   0.261  1.070   0.273  1.073   0.240
u_part3 scan          out 0.945   0.549  0.789   0.600  0.922   0.540
evb_top link          in  2.315   0.093  2.260   0.023  2.290   0.147
evb_top output        in  2.298   0.156  2.442   0.056  2.083   0.191
evb_top output        out 1.047   0.265  0.633   0.346  0.987   0.212
evb_top status        out 0.798   0.493  0.700   0.591  1.064   0.457
all     all           all 0.432   0.043  0.364   0.023  0.363   0.043
======= ============= === ======= ====== ======= ====== ======= ======

On the flow's SPEF scaled to the corner, as handed off (``make check-flat
FLAT_CORNERS="slow typ fast" FLAT_PART_RUNS= FLAT_TOP_RUNS=
FLAT_KEEP_SPEF=1``; column 3 from ``make handoff`` of the release build):

======= ============= === ======= ====== ======= ====== ======= ======
owner   group         dir setup 1 hold 1 setup 2 hold 2 setup 3 hold 3
======= ============= === ======= ====== ======= ====== ======= ======
u_part0 link          in  2.293   0.146  2.244   0.148  2.274   0.151
u_part0 stream        in  4.954   0.453  4.748   0.531  5.140   0.355
u_part0 stream        out 4.318   0.224  4.315   0.231  3.876   0.336
u_part0 configuration in  3.796   0.365  3.485   0.489  3.877   0.313
u_part0 status        in  5.068   0.328  4.697   0.444  5.088   0.268
u_part0 status        out 4.297   0.195  4.364   0.297  3.927   0.457
u_part0 scan          in  1.275   0.225  1.325   0.222  1.356   0.181
u_part0 scan          out 1.207   0.443  0.843   0.671  1.172   0.544
u_part1 link          in  2.335   0.151  2.288   0.150  2.292   0.151
u_part1 stream        in  4.908   0.466  4.713   0.541  5.076   0.374
u_part1 stream        out 3.931   0.223  4.169   0.202  3.765   0.328
u_part1 configuration in  4.076   0.350  3.757   0.477  4.123   0.309
u_part1 status        in  5.063   0.335  4.700   0.460  5.066   0.291
u_part1 status        out 4.663   0.186  4.732   0.298  4.329   0.450
u_part1 scan          in  1.037   0.343  1.003   0.361  1.008   0.328
u_part1 scan          out 0.979   0.509  0.714   0.604  0.988   0.539
u_part2 link          in  2.341   0.148  2.289   0.148  2.320   0.152
u_part2 stream        in  4.461   0.605  4.301   0.668  4.694   0.491
u_part2 stream        out 4.092   0.228  4.182   0.190  3.751   0.296
u_part2 configuration in  3.260   0.446  3.044   0.555  3.436   0.378
u_part2 status        in  3.746   0.550  3.385   0.671  3.779   0.494
u_part2 status        out 4.404   0.310  4.036   0.435  3.602   0.596
u_part2 scan          in  1.188   0.222  1.312   0.265  1.345   0.194
u_part2 scan          out 1.192   0.500  0.912   0.571  1.079   0.507
u_part3 link          in  2.335   0.140  2.288   0.149  2.292   0.151
u_part3 stream        in  4.705   0.533  4.451   0.621  4.817   0.453
u_part3 stream        out 3.783   0.225  4.039   0.221  3.637   0.322
u_part3 configuration in  3.249   0.472  3.040   0.565  3.406   0.402
u_part3 status        in  3.744   0.512  3.387   0.640  3.755   0.472
u_part3 status        out 4.257   0.294  4.244   0.426  3.841   0.578
u_part3 scan          in  0.979   0.261  1.066   0.273  1.070   0.240
u_part3 scan          out 0.943   0.547  0.794   0.598  0.922   0.542
evb_top link          in  2.293   0.073  2.244   0.002  2.274   0.135
evb_top output        in  2.393   0.110  2.521   0.026  2.162   0.161
evb_top output        out 0.903   0.291  0.527   0.370  0.883   0.236
evb_top status        out 0.756   0.521  0.653   0.598  1.020   0.463
all     all           all 0.345   0.044  0.276   0.002  0.275   0.044
======= ============= === ======= ====== ======= ====== ======= ======

Port register skew (ns), slow and fast, same columns:

================================== ============ ============ ============
Parasitics                         r28 layouts  156b4c2      this run
================================== ============ ============ ============
sign-off's extraction              0.315, 0.192 0.567, 0.316 0.231, 0.157
flow SPEF scaled (hand-off)        0.397, 0.210 0.621, 0.333 0.237, 0.172
================================== ============ ============ ============

The run
-------

On a clean clone of 5cda163 with ``build`` linked to an empty folder::

    make signoff SIGNOFF_FLAGS="--record -j 4"

It rebuilt both levels (``PASS layouts equal to flow/layout_checksums.txt``)
and ran the partition's whole run on one core, which failed on its mutant
bar after 7,452 s, so make stopped (128 min in all). On the same build the
remaining steps of ``make signoff`` ran by hand: the top's whole run
(``signoff run signoff/evb_top.toml --record -j 4``, 1,487 s), then the
project checks in two ``make -k`` calls, the second after the top's run
(``size-report`` from 722b8f5, which gives the ECO's clock pin buffers a
role; it had failed on them first: ``clock_balance_u_part0_0 (sg13g2_buf_4)
has no role``). Then, from a checkout of e6cacf8, which adds ``make
boundary-slack``, ``make view-probe boundary-slack`` and ``make handoff``
(229 s).

Partition, 28 passed::

    PASS  slack        39 of 39 items passed, 4197 s
    PASS  power        3 of 3 items passed, 5118 s
    PASS  gatesim      24 of 24 items passed, 6724 s
    FAIL  mutants      1 of 2 items passed, 7452 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 17 (all): rtl/evb_link_rx.sv:269: '!in_sync && word_count == 2'd0 && !skip_next' stuck at 1 ...
    SIGNOFF FAIL evb_part (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's proof that mutant 17 changes no output ended after 0.43 s::

    dprove -r -m -j -F 2 -V 0 -A 8 -E 500
    No output failed in 7 frames.  Time =     0.43 sec
    Reached limit on the number of timeframes (8).

In runs r25 to r27 the same proof, on the same RTL, ended ``Networks are
equivalent`` after 10.6 to 14.7 s, and 17 counted as proved; sign-off's
help says that a proof still undecided after about a minute leaves a
survivor. A mutants-only rerun on the same build (``make
bench-part-mutants``, 1,037 s, nothing else running) gave the same 25 of
30 and the same 0.43 s. The bench and the RTL are those of r27, which
caught 26 of 30. The item is in ``signoff/pending`` with a reason that
starts with 'tool:'; a whole run reads that list at its start, so this
run's verdict stays FAIL.

The project's own proof stands in for it (commits 5f25ec1 and fd3e13a):
``make equiv-mutant-part`` writes the RTL with mutant 17 applied as a text
edit (``verif/mutant_edits.tsv``) and proves the synthesized partition of
5cda163's RTL equal to it, with the scan enable held at 0 and from a
reset, as the equivalence with release 1.0 is proved. Run on a clone of
the same inputs::

    Verdict: EQUIVALENT (exit 0)          mutant 17, 185 s
    Verdict: NOT-EQUIVALENT (exit 1)      mutant 22 (make equiv-mutant-part-bad)
    PASS the proof fails on mutant 22, which changes an output

Mutant 22 holds the same term at 0; its difference reaches an SRAM clock
pin through the partition's core clock gate.

Top, 29 passed::

    PASS  slack        45 of 45 items passed, 788 s
    PASS  mutants      2 of 2 items passed, 1483 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail evb_part: build/signoff/evb_part/report.json says FAIL
    SIGNOFF FAIL evb_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

Sign-off figures:

============================================= ============ ============ ============
Figure                                        1.1 (r25)    1.2 (r26)    this run
============================================= ============ ============ ============
partition setup, hold (ns)                    +0.145,      +0.331,      +0.459,
                                              +0.050       +0.076       +0.043
top setup, hold (ns)                          +0.431,      +0.439,      +0.363,
                                              +0.061       +0.069       +0.116
partition power (mW)                          7.57         8.84         7.18
top power (mW)                                \-           51.25        45.88
partition standard-cell area (um2)            467,731      491,468      479,118
top standard-cell area (um2)                  281,816      292,091      306,467
IR drop, partition and top, worst (%)         \-           0.030,       0.026,
                                                           0.287        0.313
mutants, partition and top (all)              26, 27       26, 27       25, 27
============================================= ============ ============ ============

Project checks, all PASS::

    spare area 9513 um2, 2.03% of 469605 um2 of other standard cells, bounds 1 to 3%
    largest distance from any of 23030 standard cells to a complete cluster: 141.3 um (_17485_), bound 150 um
    spare area 8099 um2, 2.71% of 298367 um2 of other standard cells, bounds 1 to 3%
    largest distance from any of 14581 standard cells to a complete cluster: 140.4 um (u_out_stage.first_word[40]$_DFF_PP0_), bound 150 um
    scan shift: 4 passed, 0 failed
    scan shift: 18 passed, 0 failed
    reset x: 8 passed, 0 failed
    28 passed, 0 failed            (floorplan check, partition)
    29 passed, 0 failed            (floorplan check, top)
    idle / workload, standard cells: 14.4%, limit 15%    (7.14 and 49.59 mW)
    gate-timing: PASS              (worst setup +0.412 ns, hold +0.221 ns)
    equiv-base-part, equiv-base-top: Verdict: EQUIVALENT (exit 0)
    all      all            all       0.363      0.043     30.811      0.043   (check-flat)
    routed      23765       479118      1158574       192533     49.6%     71.0%   (check-utilization)
    sum        VSS        4.281    0.357%       3%   (check-ir)
    size-report: PASS

Against r28 the idle power rose from 6.71 to 7.14 mW and the workload power
from 48.19 to 49.59 mW (the top's longer tree and hold buffers); the idle
goal of the plan, 7.41 mW, and the 15% limit hold.

Hand-off
--------

``make handoff``: 50 files, 282 MB; flat timing on the flow's SPEF at slow,
typical and fast: setup +0.275 ns, hold +0.044 ns, skew 0.237 / 0.195 /
0.172 ns, ``check-flat: PASS``; every written SDC reads back. Insertion
from ``clk`` to the registers, earliest early, mean and latest late (ns):

======= ========= ======================= ======================= =======================
Owner   Registers slow                    typ                     fast
======= ========= ======================= ======================= =======================
u_part0 4,225     2.856, 3.178, 3.430     1.788, 2.002, 2.152     1.148, 1.328, 1.439
evb_top 2,659     2.819, 3.189, 3.474     1.781, 2.021, 2.194     1.183, 1.344, 1.486
all     19,559    2.819, 3.168, 3.474     1.773, 1.999, 2.194     1.140, 1.327, 1.486
======= ========= ======================= ======================= =======================

Checksums
---------

``flow/layout_checksums.txt`` (router 0.25.0, 4 threads; KLayout 0.30.12)::

    8d5b2e7ea6d55c3aacc66b9ec31a9996  build/evb_part/final/evb_part.def
    01f5d1af1811bbf5bb1e5e0a4d45b8f7  build/evb_part/final/evb_part.gds
    83f8c569e4fc501e4f9806d0c9dd4f9d  build/evb_top/final/evb_top.def
    80a7c45c2f27b0a88292e431e3a813ea  build/evb_top/final/evb_top.gds

Documents
---------

In the same session the interface specification and the plan were
corrected (commit 02cf7d3, documents only): the plan's dump time on an
idle output (about 400 cycles, not 140) and the condition that starts
discarding (a congested FIFO as well as the stall bound) were false; the
build cycles of status words, the end of a dump, the cycle in which a top
register write takes effect, the first data word after reset, which items
of a joining link can be late, the hits a waiting link holds (44 with
``HEAD_DEPTH`` 2), a lowered ``SILENT_LIMIT``, the 264 words that can
stand ahead of a held trailer, a trailer held between a header and its
first item, and a late timeout event while discarding are now stated. No
test or run was made for them.

CI
--

``.ci/run`` on a clean clone of b34352c with an empty HOME::

    ci: make ci exit 0 after 1077 s
    ci: 1 passed, 0 failed

Not run and open
----------------

* The partition's whole run fails on its mutant bar (above), and the top's
  ``levels`` check follows it: neither level is ``SIGNOFF PASS`` in this
  run. ``signoff/pending`` now lists both.
* The release bars (``--release``) were not run on these layouts.
* ``make mutant-trace`` was not rerun.
* The placement-stage views of the partition, with which the top is
  synthesized, placed and checked early, still use the platform's
  estimated wire RC for every corner; they are not handed off.
* The balancing aims the partitions' latest registers at the mean of the
  top's; it does not read where the partitions' port registers lie inside
  them, which the views do not give.
