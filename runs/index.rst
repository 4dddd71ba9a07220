Runs
====

Each row is one run of the flow, named by its record, from a clean build
folder unless the record says otherwise. Slack is at the slow corner with
5% OCV and the SDC's uncertainty, hold at the fast corner once the clock
tree exists. Area is standard-cell area without fill. A dash means the stage was not reached.

============================== ======== ============ ======== ======== ========= ======== === ======================
Run                            Level    Stage        WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2)
============================== ======== ============ ======== ======== ========= ======== === ======================
:doc:`r01_first_synthesis`     evb_part synthesis    -0.32    -1.40    \-        \-       \-  392,040 (22,750 cells)
:doc:`r01_first_synthesis`     evb_top  synthesis    -0.16    -0.17    \-        \-       \-  200,797 (10,514 cells)
:doc:`r02_first_placement`     evb_part placement    +0.465   0        \-        \-       \-  500,038
:doc:`r02_first_placement`     evb_top  placement    +0.740   0        \-        \-       \-  (estimate)
:doc:`r04_first_route`         evb_part GDS          +0.864   0        +0.094    0        0   543,616
:doc:`r04_first_route`         evb_top  GDS          +0.909   0        +0.084    0        0   296,217
:doc:`r05_depth2_layout`       evb_part GDS          +0.845   0        +0.072    0        0   494,446
:doc:`r05_depth2_layout`       evb_top  GDS          +0.871   0        +0.091    0        0   297,669
:doc:`r06_partition_signoff`   evb_part sign-off     +0.826   0        +0.048    0        0   494,446
:doc:`r08_top_reroute`         evb_part GDS          +0.824   0        +0.079    0        0   500,618
:doc:`r08_top_reroute`         evb_top  global route +0.776   0        \-        1        \-  \-
:doc:`r08_top_reroute`         evb_top  GDS          +0.719   0        +0.084    0        0   303,986
:doc:`r09_signoff_both`        evb_part sign-off     +0.793   0        +0.061    0        0   500,618
:doc:`r10_order_rules`         evb_part GDS          +0.579   0        +0.086    0        0   489,391
:doc:`r10_order_rules`         evb_part sign-off     +0.310   0        +0.065    \-       \-  489,391
:doc:`r10_order_rules`         evb_top  GDS          +1.000   0        +0.081    0        0   300,410
:doc:`r11_freeze`              evb_part GDS          +0.497   0        +0.067    0        0   491,140
:doc:`r11_freeze`              evb_part sign-off     +0.419   0        +0.047    \-       \-  491,140
:doc:`r11_freeze`              evb_top  global route +0.715   0        \-        1        \-  \-
:doc:`r11_freeze`              evb_top  GDS          +0.854   0        +0.095    0        0   299,055
:doc:`r13_signoff_frozen`      evb_part sign-off     +0.419   0        +0.047    0        0   491,140
:doc:`r13_signoff_frozen`      evb_top  sign-off     +0.728   0        +0.069    0        0   299,055
:doc:`r14_outline_eco_size`    evb_part GDS          +0.497   0        +0.067    0        0   491,140
:doc:`r14_outline_eco_size`    evb_top  GDS          +0.854   0        +0.095    0        0   299,055
:doc:`r15_signoff_strap_feed`  evb_part sign-off     +0.419   0        +0.047    0        0   491,140
:doc:`r15_signoff_strap_feed`  evb_top  sign-off     +0.728   0        +0.069    0        0   299,055
:doc:`r17_release`             evb_part sign-off     +0.419   0        +0.047    0        0   491,140
:doc:`r17_release`             evb_top  sign-off     +0.728   0        +0.069    0        0   299,055
:doc:`r18_fine_gates`          evb_part synthesis    +0.02    0        \-        \-       \-  332,013 (17,302 cells)
:doc:`r18_fine_gates`          evb_top  synthesis    +0.03    0        \-        \-       \-  185,555 (8,613 cells)
:doc:`r19_layout_cells`        evb_part sign-off     +0.377   0        +0.042    0        \-  482,456
:doc:`r19_layout_cells`        evb_top  sign-off     +0.328   0        +0.086    0        \-  294,666
:doc:`r20_release_1_1_layouts` evb_part sign-off     +0.145   0        +0.050    0        0   467,731
:doc:`r20_release_1_1_layouts` evb_top  GDS          +0.548   0        +0.062    0        0   284,387
:doc:`r21_release_1_1`         evb_part sign-off     +0.145   0        +0.050    0        0   467,731
:doc:`r21_release_1_1`         evb_top  sign-off     +0.545   0        +0.057    0        0   284,382
:doc:`r22_release_1_1_rerun`   evb_part sign-off     +0.145   0        +0.050    0        0   467,731
:doc:`r22_release_1_1_rerun`   evb_top  sign-off     +0.545   0        +0.057    0        0   284,382
:doc:`r23_top_tree`            evb_part sign-off     +0.145   0        +0.050    0        0   467,731
:doc:`r23_top_tree`            evb_top  sign-off     +0.431   0        +0.061    0        0   281,816
:doc:`r25_release_1_1`         evb_part sign-off     +0.145   0        +0.050    0        0   467,731
:doc:`r25_release_1_1`         evb_top  sign-off     +0.431   0        +0.061    0        0   281,816
:doc:`r26_release_1_2`         evb_part sign-off     +0.331   0        +0.076    0        0   491,468
:doc:`r26_release_1_2`         evb_top  sign-off     +0.439   0        +0.069    0        0   292,091
:doc:`r28_release_1_3_layouts` evb_part GDS          +0.437   0        +0.066    0        0   479,118
:doc:`r28_release_1_3_layouts` evb_top  GDS          +0.477   0        +0.095    0        0   291,771
:doc:`r29_views_per_corner`    evb_part sign-off     +0.459   0        +0.043    0        0   479,118
:doc:`r29_views_per_corner`    evb_top  sign-off     +0.363   0        +0.116    0        0   306,467
:doc:`r30_signoff_pass`        evb_part sign-off     +0.459   0        +0.043    0        0   479,118
:doc:`r30_signoff_pass`        evb_top  sign-off     +0.363   0        +0.116    0        0   306,467
============================== ======== ============ ======== ======== ========= ======== === ======================

.. toctree::
   :hidden:

   r01_first_synthesis
   r02_first_placement
   r03_head_depth
   r04_first_route
   r05_depth2_layout
   r06_partition_signoff
   r07_mutants
   r08_top_reroute
   r09_signoff_both
   r10_order_rules
   r11_freeze
   r12_mutants
   r13_signoff_frozen
   r14_outline_eco_size
   r15_signoff_strap_feed
   r16_mutants_settled
   r17_release
   r18_fine_gates
   r19_layout_cells
   r20_release_1_1_layouts
   r21_release_1_1
   r22_release_1_1_rerun
   r23_top_tree
   r24_candidate_bench
   r25_release_1_1
   r26_release_1_2
   r27_bench_candidate
   r28_release_1_3_layouts
   r29_views_per_corner
   r30_signoff_pass
