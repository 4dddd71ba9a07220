Agusan-EVB integration notes
============================

``evb_top`` is a hard block of 3,020.64 x 1,973.16 um in IHP SG13G2. It
holds four copies of the partition ``evb_part`` (1,460.16 x 816.48 um) in a
2x2 around a spine with the top logic and two of the ten 256x32 two-port
SRAMs, and it runs on one clock, ``clk``, at 136 MHz (7.35 ns), or 25 MHz in
scan shift. This page gives what chip integration needs to place, connect and
time the block. The views themselves are built by ``make handoff`` into
``build/handoff``, and ``MANIFEST.tsv`` there names every file.

Outline and placement
---------------------

The block can be placed R0, MX, MY or R180. The outline is a whole number of
Metal2 tracks across (6,293 x 0.48 um) and of Metal3 tracks up (4,698 x
0.42 um), and the signal pins sit on those tracks, so in all four
orientations they stay on the chip's tracks as long as the block's origin is
on the 0.48 x 0.42 um grid. R90 and R270 are not supported, because they
would turn the Metal2 pins on the north and south edges against the layer's
direction. The block was laid out and checked in R0 only, and its views do
not depend on the orientation.

The partitions inside are fixed and cannot be moved:

=========== ============= ============ ===========
Instance    Position      Orientation  Links
=========== ============= ============ ===========
``u_part0`` north-west    MX           0 to 7
``u_part1`` south-west    R0           8 to 15
``u_part2`` north-east    R180         16 to 23
``u_part3`` south-east    MY           24 to 31
=========== ============= ============ ===========

Pins
----

:doc:`pin_map` lists every pin with its edge, layer and position, and is
generated from the routed top. In short:

======== ========= =================================================== =============
Edge     Layer     Ports                                               Position (um)
======== ========= =================================================== =============
north    Metal2    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[17:0]``, x 1,393.44 to
                   ``scan_out[17:0]``, ``test_mode``                   1,627.20
south    Metal2    ``out_data[63:0]``, ``out_ready``, ``out_valid``,   x 1,392.00 to
                   ``status_flags[7:0]``                               1,628.64
west     Metal3    links 0 to 15 (``link_data``, ``link_k``,           y 186.90 to
                   ``link_valid``)                                     1,786.26
east     Metal3    links 16 to 31                                      y 186.90 to
                                                                       1,786.26
over all TopMetal2 ``VDD`` and ``VSS``, 40 straps each, 3 um wide at a x 7.20 to
                   50.4 um pitch, running east to west                 3,013.44
======== ========= =================================================== =============

Signal pins are 0.2 x 0.72 um. Links 0, 8, 16 and 24 lie next to the spine
and the link numbers grow away from it, so the west and east edges mirror
each other.

Routing over the block
----------------------

The block routes its signals on Metal2 to TopMetal1 and carries its supply
grid on TopMetal1 and TopMetal2. Its abstract blocks every layer from Metal1
to TopMetal1 over the whole outline, and TopMetal2 everywhere except over the
supply straps, so no chip wire can cross the block. The straps on TopMetal2
are the block's supply pins. Chip routing reaches the signal pins from
outside the outline on the pin's own layer.

Clock
-----

``clk`` enters on Metal2 at the north edge, x = 1,393.44 um. One tree
drives the top's registers and the clock pins of the four partitions, whose
own trees were balanced into it: the top's tree is built to the
partitions' insertion delay, and three buffers in front of each partition's
clock pin bring the partitions' latest registers to the mean of the top's.
The insertion delay from the ``clk`` pin to the registers of both levels
(SRAMs left out) was measured in the hand-off's flat timing of run r29.
Each register's
arrival is taken midway between the early and late arrival that the 5%
derates split, and the table gives the earliest early and the latest late
arrival.

======== ============ ========== ========= =========
Corner   Registers    Earliest   Mean      Latest
======== ============ ========== ========= =========
slow     19,559       2.819 ns   3.168 ns  3.474 ns
typ      19,559       1.773 ns   1.999 ns  2.194 ns
fast     19,559       1.140 ns   1.327 ns  1.486 ns
======== ============ ========== ========= =========

The Liberty views model the tree with ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. Port register skew across both
levels is 0.237 ns at the slow corner and 0.172 ns at the fast one in the
hand-off's flat timing (0.231 and 0.157 ns on sign-off's extraction),
against a 0.6 ns target. The top's registers and the partitions' have
nearly the same mean arrival at the slow corner (3.189 ns and 3.150 to
3.180 ns), and most of the skew is the spread of the top's own registers
(run r29).

Port timing
-----------

The block was closed to these limits at its pins. Every delay counts from
the mean clock arrival at the block's registers, so a chip-level path sees
the block's insertion delay on top of it. The hand-off SDC gives the same
limits from the clock edge at ``clk``, with the top's mean arrival of 3.189
ns (slow) added to the max delays and 1.344 ns (fast) to the min delays, or
taken off for outputs (run r29).

============================================ ==== ============ ============
Ports                                        Dir  Max (ns)     Min (ns)
============================================ ==== ============ ============
``link_data``, ``link_k``, ``link_valid``    in   2.9          0
``out_ready``                                in   3.3          0
``out_data``, ``out_valid``                  out  3.3          0
``status_flags``                             out  4.0          0
``scan_in``, ``scan_en``, ``test_mode``      in   4.0          0
``scan_out``                                 out  4.0          0
============================================ ==== ============ ============

``rst_n`` needs no clocked timing from the chip. Inside the block the path
from the pin to the reset synchronizers (to every flop in test mode) is
bounded at one cycle, 7.35 ns or 40 ns in scan shift, with no hold check.
Inputs were timed with an ``sg13g2_buf_2`` driver (``sg13g2_buf_4`` on
``clk`` and ``rst_n``) and every output with a 20 fF load. The design rules were 1.0 ns maximum transition and a fan-out of 8.

The clock has 0.22 ns setup and 0.05 ns hold uncertainty, and the derates
are 0.95 early and 1.05 late. The partition's own budgets and how they were
set are in :doc:`budgets`.

Reset
-----

``rst_n`` is asynchronous and active low. Its assertion clears every
register at once. Its release is synchronized separately in the top and in
each partition, two clock edges after the pin rises. When ``rst_n`` rises
close to a clock edge, the levels can leave reset one cycle apart. This is
harmless because no port accepts or presents a transfer while the logic
behind it is in reset. The top holds ``out_valid`` low and its link 0 tap
ignores words, and a partition ignores its link words until its own reset
ends. Link words sent during reset, or in that one cycle to a level still in
reset, are lost. With ``test_mode`` high the synchronizers are bypassed and
``rst_n`` drives the flops directly, so that the tester controls reset in
scan. ``test_mode`` must be 0 in use. The reset values are in
:doc:`interface` (Reset), and the reasoning in :doc:`plan` (Reset).

Scan
----

The block has 18 mux-D scan chains, stitched in placement order and traced
through the routed netlists. ``scan_en`` high selects shift, ``test_mode``
high bypasses the reset synchronizers, and shift runs at 25 MHz. Capture
runs under the functional constraints with ``scan_en`` low. Every clock gate
opens while ``scan_en`` is high.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and chains 4p to 4p+3
lie in partition p (``u_part0`` to ``u_part3``).

===================== =========== ==========
Chains                Level       Flops
===================== =========== ==========
4p, 4p+1 and 4p+2     partition   1,056 each
4p+3                  partition   1,057
16                    top         1,329
17                    top         1,330
===================== =========== ==========

No chain inverts. The longest chain takes 1,330 shift cycles, 53.2 us at 25
MHz. The ``scan_out`` ports are tied low in the RTL and only carry the
chains in the netlists. The spare flops (Spare cells) are in no chain.

Supply connection
-----------------

The chip's core ring must meet the ends of the block's TopMetal2 straps at
the west and east die edges. The straps run east to west across the whole
core, from x = 7.20 to 3,013.44 um, so the ring reaches each end across the
7.2 um core margin. That gives 80 VDD and 79 VSS feed points (the VSS strap
along the north core edge starts 18.3 um in from the west edge and is fed at
its east end only). No bump, pad or chip strap over the block is needed.

The static IR-drop figures assume exactly this connection: 0.31% in the top
and 0.03% in the partition, 0.36% together (VSS) against a budget of 3%
(``make check-ir``, run r29), with the partitions fed from the top's grid at
their TopMetal1 pins. The plan
(Supply connection) gives the derivation, and the sign-off configuration of
the top lists the same points as its supply sources.

SRAMs
-----

The ten SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``, two in each partition
and two in the top) are used with port A for writes and port B for reads.
The other inputs of the macro are tied off in the RTL, so no memory test
reaches them from the block's pins:

=========================================== ============================
Macro pins                                  Tied to
=========================================== ============================
``A_REN``, ``B_WEN``, ``B_DIN``             0
``A_DLY``, ``B_DLY``                        1
``A_BM``, ``B_BM``                          all ones
every ``A_BIST_*`` and ``B_BIST_*`` input   0 (``*_BIST_EN`` low)
``A_DOUT``                                  open
=========================================== ============================

SRAM contents are not reset. No slot is read before it has been written.

Spare cells
-----------

From release 1.2 both levels carry clusters of spare cells for metal-only
fixes: an inverter, a buffer, NAND2, NOR2, AOI21, OAI21, XNOR2, MUX2, a scan
flop of the design's style, a delay cell and two antenna diodes, with their
inputs on the cluster's own tie cells and their outputs open. The flops have
their clock tied off, so they cost leakage only. ``evb_part/spares.tsv`` and
``evb_top/spares.tsv`` list every spare with its cluster and location in the
level's own coordinates. Every standard cell of the partition, and every
cell of the top outside the strips along the west and east die edges, lies
within 150 um of a complete cluster.

A fix starts with ``make layout-rebuild-check`` on the release commit, which
rebuilds the layouts and fails unless they equal the released ones byte for
byte. It then rewires the nearest cluster's cells on the signal layers and
vias only, takes a spare flop's clock from the nearest leaf buffer, mends
hold with the cluster's delay cell and antennas with its diodes, and is
judged by sign-off's frozen check against the rebuilt database, with the
base layers kept. The plan's section on spare cells gives the steps. A
chip-level fix in the partition changes all four copies, which share one
layout.

Hand-off files
--------------

``make handoff`` builds the folder from the committed sources and the routed
layouts. It reruns the flat timing sessions whenever a netlist, layout, SPEF
or constraint behind them changes, and it fails if flat timing fails, if a
written SDC does not read back on its netlist alone, or if :doc:`pin_map`
no longer matches the routed top.

================= ===============================================================
Folder            Contents
================= ===============================================================
``evb_top/``      GDS with the partitions merged in, abstract, Liberty at slow,
                  typ and fast, routed netlist, SPEF per corner, pin table, scan
                  chains, spare list
``evb_part/``     GDS, abstract, Liberty and SPEF per corner, routed netlist,
                  spare list
``flat/``         ``evb_top_flat.v`` (``evb_part`` defined once, instantiated
                  four times), flat timing reports of each mode and corner
``constraints/``  SDC of each level for ``func`` and ``shift`` written from the
                  routed layout, their read-back results, and the source
                  constraints in ``source/``
``doc/``          these notes, :doc:`pin_map` and :doc:`budgets`
================= ===============================================================

Every SPEF comes from one nominal extraction per level, with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one (the typical
corner unscaled), as in flat timing. Each corner's Liberty view of either
level is written on that level's SPEF of the same corner, and the top's view
on the partition's view of that corner. The flat netlist takes ``evb_top/evb_top_CORNER.spef`` at the top
and ``evb_part/evb_part_CORNER.spef`` once for each copy:

.. code-block:: tcl

   read_verilog flat/evb_top_flat.v
   link_design evb_top
   read_spef evb_top/evb_top_slow.spef
   foreach copy {u_part0 u_part1 u_part2 u_part3} {
     read_spef -path $copy evb_part/evb_part_slow.spef
   }
   read_sdc constraints/evb_top_func.sdc

The written SDC sources nothing and names no register, so it also serves
with the Liberty views. Its delays count from the mean arrival at the top's
own registers. Flat timing counts from the mean over both levels, which is
0.02 ns earlier at the slow corner (3.168 ns against 3.189 ns, run r29).

Open items
----------

These views are those of the layouts of commit 5cda163 (release 1.3),
signed off at both levels in run r30. The slow and fast SPEF are the
nominal extraction scaled on capacitance, and the top's release DRC leaves
out the kit's extra rules, which the partition's own run checks. The
release notes list the rest.
