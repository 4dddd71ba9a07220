Design review
=============

The plan was reviewed before design work started by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it (area and pin counts, budgets across the boundary
and the corners, the clock and power plans, the hazards of the design) and
reported only faults that they could show with a failing case. The plan was
then fixed. R1 to R12 come from the review of the first plan, and S1 to
S5 from a second reading of the revised plan against the requirements.
:doc:`plan` and :doc:`interface` hold the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - R1
     - All links at peak and ``out_ready`` low for 6,000 cycles. The queues
       fill and drop, and after release the fresh items are more than half a
       wrap newer than the stale heads, so they compare as older, go out
       first flagged late, and leave the epoch one wrap short. A silent link
       that the merge waits on does the same after about 4,800 cycles.
     - high
     - The stall is bounded by ``STALL_BOUND`` (1,024 cycles), after which
       the framer discards whole windows at full rate with a count and a
       loss flag. A link silent for ``SILENT_LIMIT`` (2,400 cycles) is
       disabled by hardware with a flag and a count.
     - ``stall``, ``silent``
   * - R2
     - Back-to-back hits on link 9 with no K word between them, and reset
       ends between the first and second word of a hit. Every later group of
       four is misaligned and carries another hit's fields as its stamp. A
       link enable in traffic or one lost word does the same.
     - high
     - The front end hunts after reset, enable or two CRC failures in a row,
       sliding one word after a bad group or taking a K word as a boundary,
       and sends nothing until it is in sync.
     - ``framing``, ``reset``
   * - R3
     - Stamp bit 18 flipped on one hit of link 12. The hit is merged on the
       corrupt stamp, holds the head for about 1,783 cycles, good hits are
       dropped and those behind it go out late. With bit 19 flipped the
       difference is exactly 2^19 and the order is undefined.
     - high
     - A CRC-failed hit in sync keeps its flag and takes the link's last
       good stamp, so every on-time item, flagged or not, can move the
       reference and the epoch. At a difference of 0 or exactly 2^19 the
       lower link goes first.
     - ``crc``, the time-order model
   * - R4
     - In ``u_part0`` all eight links complete a hit in one cycle, and link
       0 holds the oldest hit but is last in the round robin of the shared
       queue writer. Its latency is 24 cycles against a limit of 21.
     - high
     - A link whose queue is empty loads its own head buffer directly, and
       only SRAM writes share the round robin.
     - ``latency``, ``burst`` (round-robin write order)
   * - R5
     - The stream ready is registered on both sides, so an entry freed in
       the top comes back four cycles later. A one-entry receiver passes one
       item in four cycles from a partition whose hits are the oldest.
     - high
     - ``evb_strm_in`` is a FIFO of four entries, the depth of the round
       trip, with ready from free entries counted ahead and a bypass when
       empty.
     - ``burst``, ``workload``
   * - R6
     - After power-up all links are idle and every coarse gate is off. A
       configuration write to ``u_part1`` meets a capture register behind the
       stopped gate and is lost, status reads return stale values, and a
       sleeping partition misses the top's ready.
     - high
     - Port-capture registers sit outside the coarse gate on valid-gated
       branches, and their valids open the gate. A partly assembled hit keeps
       it open, and status reads have their own ``stat_valid`` strobe.
     - ``config``, ``idle``, ``latency``
   * - R7
     - At a time of 2^36 bins with k = 12 the host sets k = 16. The next
       item's window number lies below the open one, and no window starts for
       about 51 s. The 48-bit wrap breaks the same test.
     - medium
     - The framer keeps the open window's end time and k, applies a new k at
       the next window start, puts k in each header and compares modulo
       2^48.
     - ``config``, ``wrap``
   * - R8
     - A status request at peak. If the 138 status words go out as a block,
       the oldest hit arriving during the dump leaves about 150 cycles after
       its last word.
     - medium
     - Status words take only cycles in which the framer has nothing to
       write, and the latency budget holds one cycle for a status word in
       the output stage (18 of 21).
     - ``latency``
   * - R9
     - The outline came from synthesized area at 52%. Tree and repair cells
       add 15 to 20%, which puts the placed partition at 60 to 62%, or over
       70% if the count was taken before the scan swap.
     - medium
     - The outline is sized from the scan-swapped area times the growth
       measured through the clock tree, over 0.52, plus the SRAMs (first
       estimate 1,460 x 780 um). Sign-off's utilization with the SRAMs is
       reported beside it.
     - floorplan check in CI (utilization of the placed and post-tree
       partition)
   * - R10
     - A FIFO SRAM turned to face the centre does not fit the 280 um spine.
       Lying east to west, its Metal4 supply stripes run parallel to
       TopMetal1 and no grid layer crosses them.
     - medium
     - The FIFO SRAMs lie east to west with the pin edge toward the spine's
       midline and a strip for the capture registers. TopMetal1 straps are
       laid over their supply stripes.
     - top sign-off checks macros, grid and ir
   * - R11
     - Link 2 has a full queue and one free head entry after a pop. Its next
       hit is neither dropped nor bypassed and is written over the slot still
       waiting to be read, or meets that read in the same cycle.
     - medium
     - The hit waits in its front end until a slot frees and is dropped with
       a count only if the next hit completes first. A slot is written no
       earlier than the cycle after its read, and read no earlier than the
       cycle after its write.
     - ``overflow``, the assertion in ``evb_sram_2p``
   * - R12
     - At k = 12 a window is 27.9 cycles, so header and trailer take one
       word in 13.9 cycles and the peak load is 0.961 words a cycle, not the
       figure in the plan.
     - low
     - The figure is corrected. The header and trailer pair is written in
       two cycles with no bubble, and status words and forwarded timeout
       events take only free slots.
     - ``workload`` (``lost_hits`` 0 at k = 12)
   * - S1
     - A quiet module after reset, with only idle words and timeout events
       1,783 cycles apart. Two good hits in a row come only near cycle 3,566,
       so the hunting link is disabled as silent at cycle 2,400, and again
       after each enable.
     - high
     - A good hit that starts on the first data word after a K word puts
       the link in sync and is delivered. The two-hit rule remains for
       streams without K words.
     - ``idle``
   * - S2
     - All eight links of ``u_part2`` go silent and are disabled one by
       one. The top merge may skip a partition only when all its links are
       disabled, but no partition output tells it so, and the block hangs.
       The silent status flag has no source either.
     - high
     - The partition drives ``strm_closed`` (no link enabled and no item
       held) and ``stat_flags``, both registered and captured in the top
       outside its coarse gate.
     - ``silent``, ``latency`` (cycle of ``strm_closed``)
   * - S3
     - Link 3 dies in a quiet module while the other links send aligned
       timeout events. The coarse gate is open about 35 cycles in each
       1,783, the timers behind it reach 2,400 only after about 17 wraps,
       and with all eight links dead they stop.
     - high
     - The silent-link prescaler runs on an ungated branch, and its tick
       opens the coarse gate for the cycle in which the timers step.
     - ``silent``
   * - S4
     - ``out_ready`` is high one cycle in 200 at peak. No single stall
       reaches 1,024 cycles, the merge advances one item per 200 cycles, and
       successive hits in a queue end up about 6,400 cycles apart.
     - high
     - The FIFO is congested from full until it holds 128 words, and the
       stall count runs through the whole congestion. The count clears, and
       discarding ends, only when the merge waits for a link that has no
       item, so repeated stalls add up (ordering models, finding 4).
     - ``stall``
   * - S5
     - Window n has its header and ten hits written when the FIFO fills and
       discarding starts. Its trailer is either missing, leaving a header
       inside an open window, or written late, making a cut window look
       whole.
     - medium
     - The trailer is held with the truncated flag and the count written so
       far, and it is written first when room returns. Output resumes at the
       next window start, whose header carries the loss flag.
     - ``stall``

A later change of the architecture gets the same review, and its findings
are added to this table.

Release 1.2 plan review
-----------------------

The plan for spare cells (release 1.2) was read in the same way, hunting
failures at limits, on errors, at mode changes and against the budgets. Its
five findings are numbered S1 to S5 within this table. :doc:`plan` (Spare
cells) holds the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - S1
     - A spare flop outside every chain is in the placed DEF. The floorplan
       check's scan coverage fails unless every flop with a scan data pin is
       chained, its swap item fails on a plain flop with a scan twin, and
       ``check-scan`` fails a scan flop whose enable is not on ``scan_en``.
     - high
     - The spares are scan flops, so the swap item holds. Both scan checks
       exempt exactly the flops that the spare list names and fail if the
       counts differ. A used spare flop joins the shortest chain, which
       keeps the lengths within one flop.
     - ``make floorplan-check`` and ``make check-scan`` on the 1.2
       layouts; ``make scan-spares-bad`` (one spare flop left out of the
       list: both fail); run r26
   * - S2
     - ``make signoff`` and the release bars at four cores, as in r25. The
       partition reaches 26 of 30 only when mutant 17 is proved within its
       fixed 20 s CPU limit, which four of six runs after r25 at two or four
       cores missed. Cut off, the partition catches 25 and fails.
     - high
     - The partition's runs that hold the mutant check run on one core
       (``PART_SIGNOFF_JOBS``). Every run is recorded, and a cut-off proof
       is never counted and blocks the release on that figure.
     - the release record's mutant lines with the proof's time: mutant 17
       proved in 14.74 s (whole run) and 14.06 s (release bars), both on
       one core, 26 of 30 caught in each; run r26
   * - S3
     - Two builds from empty folders differ because the GDS writer puts the
       time into the headers. The next fix's ``[frozen]`` start is rebuilt
       in its own checkout, so a layout that drifts with a tool update
       passes ``base_layers`` while the fix would need new base masks.
     - high
     - GDS without time stamps. The release's DEF and GDS checksums are
       committed with the router's version and thread count, and ``make
       layout-rebuild-check`` rebuilds the layouts and fails on any
       difference. It is the first step of every metal-only fix.
     - two builds from empty folders with equal checksums, and the check
       failing on a build with one setting changed; run r26
   * - S4
     - A fix puts a spare flop on a short path or routes a long new net
       into a spare gate. ``base_layers`` keeps the same cells in the same
       places, so no delay cell or diode can be added, and hold slack is
       +0.050 and +0.061 ns.
     - medium
     - Every cluster holds a delay cell and two antenna diodes. A fix mends
       hold and antennas only with them.
     - ``make spare-report`` lists both kinds in every cluster; run r26
   * - S5
     - Spares instantiated in the RTL so that synthesis keeps them. The RTL
       is frozen, sign-off draws mutants from it, a mutant inside a spare
       with an open output can never be caught, and the scan swap would take
       the spare flops.
     - high
     - The layout flow makes the spares after global placement, with
       inputs tied, gates kept and flops left free for the tree builder.
       RTL and synthesized netlists stay those of 1.1.
     - ``make spare-report`` finds no spare in the synthesized netlists, and
       ``equiv-base-part`` and ``equiv-base-top`` pass; run r26

Release 1.3 plan review
-----------------------

The plan for release 1.3 (spares in the top's edge strips, the partition's
clock tree after the spares, the hand-off hold margin, the release run) was
read in the same way. Its five findings are numbered T1 to T5 within this
table. :doc:`plan` (Spare cells) and :doc:`release` hold the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - T1
     - A strip cluster takes four rows of 12.96 um and spreads about 11 um
       along the strip. With clusters 298 um apart, a link input buffer
       midway lies about 155 um from either cluster's farthest cell, since
       the report measures to the farthest cell of the nearest complete
       cluster.
     - high
     - The spacing follows the report's own measure. Strip clusters take
       two rows, and a strip reach of 142 um along the strip, with the
       cluster's extent and the 10 um point pitch added, gives at most
       149.4 um. The west and east strips get sites 280 um apart.
     - ``make spare-report`` on the 1.3 layouts, largest distance and the
       gaps between neighbouring strip clusters; run r28
   * - T2
     - Twelve to fourteen strip clusters of the full mix (about 180 um2
       each) take the top's spare area from 2.94% to about 3.7 to 3.8%,
       and the report prints the share but never fails on it.
     - high
     - The plan budgets the top's spares before building: strip clusters
       of seven cells (59.9 um2), full clusters only where no strip
       cluster reaches, the total shown under 3%. The report fails on a
       share outside 1 to 3% at either level.
     - ``make spare-report-bad`` (every cluster doubled: 3.95%, fails on
       the share alone); ``make spare-report`` on the 1.3 layouts; run r28
   * - T3
     - A strip flop without scan fails the floorplan check's swap item,
       which reads no spare list, and both spare-flop counts see only cells
       with a scan data pin, so a top list short of one strip spare still
       counts 43 of 43.
     - high
     - Both scan checks exempt the listed spares by name and with the
       listed cell, count listed flops by that cell, and fail on a spare
       that the list leaves out. The strip clusters hold no flop, so no
       spare flop stays out of the chains for want of a scan input.
     - ``make floorplan-check`` and ``make check-scan`` on the 1.3
       layouts; ``make scan-spares-bad`` with the top's list short of one
       strip spare (both fail); run r28
   * - T4
     - Idle and workload power were 7.19 and 49.82 mW in 1.1 (14.4%) and
       7.48 and 55.45 mW in 1.2 (13.5%). A fix that brings the workload
       back to 49.82 mW but leaves the idle at 7.48 mW gives 15.01%, and
       runs up to the clock tree cannot show it.
     - medium
     - An idle goal of at most 7.41 mW beside the workload goal. Every
       attempt judged against the goals is carried through routing with
       the idle check in its record.
     - ``make check-idle-power`` in each attempt's record and in the
       release run; run r28
   * - T5
     - The record check holds the main figures within 2% of
       ``runs/signoff.csv``. The release commit would hold 1.2's record
       (partition power 8.84 mW) while the plan aims at 7.80 mW, so the
       bars from a checkout of the release commit fail, as the first top
       bars of r26 did.
     - medium
     - A release commit with the layout inputs and the checksums, and a
       record commit on top of it that adds only records, with the
       release's own ``--record`` output. The bars and the hand-off run
       from the record commit on the same build after the rebuild check
       passes there.
     - the release run of 1.3 (r30): a clean checkout of 9bfe741, whose
       ``runs/signoff.csv`` is the ``--record`` output of r29 (commit
       105524c, records only), rebuilt the layouts of 5cda163 equal to
       the checksums; the whole runs (``--record`` wrote the same figures)
       and then the release bars ran on that build: partition ``SIGNOFF
       PASS`` (30 passed), top ``SIGNOFF PASS`` (31
       passed); ``make handoff`` passed on the same build
