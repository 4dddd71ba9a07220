Agusan-EVB design plan
======================

Agusan-EVB is the event builder of a 32-link hit concentrator for
time-of-flight PET detector modules. It takes hits from 32 decoded serial
links, merges them into one stream ordered by time stamp, extends the time
stamp to 48 bits, frames the stream in fixed time windows and sends it out as
64-bit words on a valid/ready port. It is built in IHP SG13G2 for a single
clock of 136 MHz (7.35 ns).

The block top ``evb_top`` holds four hardened copies ``u_part0`` to
``u_part3`` of the eight-link partition ``evb_part``, the top merge, the
framer and the output FIFO. It uses ten two-port 256x32 SRAMs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), two in each partition for the link
queues and two in the top for the output FIFO.

Ports, word formats, registers and the rules that the testbench checks are
specified in :doc:`interface` and are not repeated here.

Operation
---------

Hits and time order
~~~~~~~~~~~~~~~~~~~

Each link delivers at most one 16-bit word in 9 cycles, with a K flag and a
valid strobe. Four data words make a 64-bit hit that holds a 20-bit time stamp
in 50 ps bins, the source chip and channel, a 9-bit amplitude, a timeout flag
and a CRC-8. K words separate hits and carry idle, configuration and status
codes. The field layout and the K codes are in :doc:`interface` (Links).

The sorting follows the daisy-chain scheme of "PETAT - An ASIC for Simple and
Efficient Readout of Large PET Scanners", section "Time Sorted Daisy Chain
Readout", subsection "Implementation". Every link is already sorted by time,
so the oldest hit of the block is always at the head of one link, and the
merge only compares the link heads. It has to wait until every link that
holds the merge (enabled, and with an item delivered since its enable) has a
head, because an empty link could still deliver an older hit. To keep
a quiet link from holding the merge, each upstream chip sends a timeout event
(a hit with the timeout flag and a correct stamp) at least once per quarter of
the wrap.

The 20-bit stamp wraps after 52.43 us, and two stamps are compared modulo the
wrap. Stamp ``a`` is older than ``b`` when ``(b - a) mod 2^20`` lies in 1 to
2^19 - 1, and at a difference of 0 or exactly 2^19 the lower link number goes
first. The compare is only right while all items in the design lie within
half a wrap of each other, and each wait in the design is bounded well inside
that. The figures are:

====================================================== ==============
Interval                                                Cycles
====================================================== ==============
wrap, 2^20 bins of 50 ps                                7,133
half wrap, the limit of the modulo compare              3,567
timeout event spacing, a quarter wrap                   1,783
silent-link limit (default, 150 steps of 16 cycles)     2,400
stall bound (default)                                   1,024
====================================================== ==============

The silent-link limit lies 617 cycles above the timeout spacing and 1,167
cycles below half a wrap.

Link front end
~~~~~~~~~~~~~~

The front end of a link assembles words into hits, checks the CRC and adds
the cable-delay offset of the link to the stamp, modulo 2^20. After reset, after
the link is enabled, and after two consecutive CRC failures it hunts for the
hit boundary and sends nothing. A good hit that starts on the first data word
after a K word puts it in sync at once and is delivered. Without K words it
needs two good hits in a row, and after a bad group it slides its alignment by
one word. The single-hit rule matters in quiet modules. There a link sees
only idle words and a timeout event every 1,783 cycles, and each event follows
an idle K word. The link is therefore in sync with its first event, at about
cycle 1,810 after reset at the latest, which is about 590 cycles inside the
2,400-cycle silent-link limit. A two-hit rule would need about 3,570 cycles
and the link would be disabled as silent before it ever joined.

In sync, a hit that fails its CRC keeps its flag but takes the link's last
good stamp. A corrupt stamp thus cannot hold the merge, flag its neighbours
as late or move the epoch. The exact hunting and sync rules are in
:doc:`interface` (Link front end).

Merge, epoch and windows
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition merges its eight links in a binary tree and sends one sorted
stream to the top, which merges the four streams the same way. The merged
stream then gets a 28-bit epoch that counts the wraps of the stamp, giving a
48-bit time, as the subsection "FPGA Data Processing Concept" of the same
paper proposes for the first processing step behind the links. Because the
stream is sorted and timeout events guarantee items in each quarter wrap, no
wrap can be missed. The epoch reference moves only with items that are
neither late nor CRC-flagged. A hit older than the last item sent is flagged
late and sent in the current window.

The framer cuts the stream into windows of 2^k bins (k = 12 to 20), aligned
to the 48-bit time. It writes a header before the first item of a window and
a trailer when an item at or past the window's end arrives, and empty windows
produce no words. It keeps the start time and k of the open window, and a new
k takes effect at the next window start. It compares modulo 2^48, and the
48-bit wrap after 3.9 hours passes without a gap. Timeout events have done
their job once they are merged, and the framer forwards one only when no item
has been sent for ``TIMEOUT_GAP`` x 1,024 bins (446 cycles by default). The
rest are dropped and counted. Status words from a status request go into the
output only in cycles in which the framer has nothing to write. Window rules
and word formats are in :doc:`interface` (Windows, Output words).

Units and pipeline
------------------

Partition
~~~~~~~~~

The partition ``evb_part`` holds local links 0 to 7. Units marked as shared
serve all eight links.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Count
     - Function
   * - ``evb_link_rx``
     - 8
     - Input register, K-word handling, hunting, word assembly, incremental
       CRC-8 check, cable-delay offset (a 20-bit register added modulo 2^20)
       and one waiting hit for a full queue.
   * - ``evb_queue_wr``
     - shared
     - Round-robin write of completed hits into the link queues on SRAM port
       A. A hit whose queue is empty and has no refill in flight goes straight
       into its own head buffer, outside the round robin.
   * - ``evb_queue_mem``
     - shared
     - Eight queues of 32 hits in two ``evb_sram_2p``, bits 63:32 in one and
       31:0 in the other, at address {link, slot}.
   * - ``evb_refill``
     - shared
     - One SRAM read a cycle on port B, into the head buffer with the most
       free entries, with the capture register at the SRAM pins.
   * - ``evb_head_buf``
     - 8
     - ``HEAD_DEPTH`` entries of one item each, in flops.
   * - ``evb_merge_node``
     - 7
     - Binary 8-to-1 tree of three levels, each node with a two-entry output
       buffer.
   * - ``evb_part_regs``
     - shared
     - Link offsets, link enables, silent-link limit, the silent-link timers
       and their prescaler, the per-link counters and the status read port.
   * - ``evb_part``
     - 1
     - Partition top, with the output register of the stream, the coarse
       clock gate and the reset synchronizer.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Count
     - Function
   * - ``evb_strm_in``
     - 4
     - Receiver of one partition stream, a FIFO of four entries with a bypass
       when empty. It drives ``strm_ready`` from its free entries counted
       ahead and adds the partition index to the link number.
   * - ``evb_merge_node``
     - 3
     - 4-to-1 tree of two levels, the same node as in the partition.
   * - ``evb_epoch``
     - 1
     - 28-bit epoch and reference, 48-bit time, late flag.
   * - ``evb_framer``
     - 1
     - Windows, header and trailer, timeout-event removal, stall count and
       whole-window discard.
   * - ``evb_out_fifo``
     - 1
     - 256 words of 64 bits in two ``evb_sram_2p``, a flop bypass when empty
       and a read prefetch.
   * - ``evb_out_stage``
     - 1
     - Two register stages from the spine to the south pins.
   * - ``evb_cfg``
     - 1
     - Decodes the K words tapped from link 0, holds the top registers
       (including ``EPOCH_PRESET``) and drives the configuration bus with one
       ``cfg_valid`` for each partition.
   * - ``evb_status``
     - 1
     - Reads all counters on a status request, inserts status words into free
       output slots and drives ``status_flags``.
   * - ``evb_top``
     - 1
     - Block top, with the coarse clock gate of the spine and the reset
       synchronizer.

Wrappers
~~~~~~~~

Three wrappers hold the only library cells that the RTL names.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Contents
   * - ``evb_sram_2p``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with port A for writes and port B
       for reads. BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` tied to
       1, the bit masks set to all ones and ``MEN`` gated by the access. An
       assertion checks that the two ports never address one word in one
       cycle.
   * - ``evb_clock_gate``
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
   * - ``evb_reset_sync``
     - Two flops that assert with ``rst_n`` and release two edges after it
       rises, bypassed by ``test_mode``.

Merge node
~~~~~~~~~~

A node compares the heads of its two children, moves the older one into its
two-entry output buffer and pops that child, all in one cycle. It moves in
every cycle in which its second entry is empty and each child either holds a
head or is closed. The left child carries the lower link numbers, and a tie
goes left. A node is closed when both children are closed and its buffer
is empty, and a closed child never blocks. In the partition a head buffer
counts as closed while its link does not hold the merge (disabled, or no
item delivered since reset or its enable), and in the top a receiver counts
as closed while ``strm_closed`` of its partition is high and the receiver is
empty.

Compare, select and pop form a loop that must close in one cycle at the
output rate. We build the move decision from registered state only, namely the
children's valid, closed and head registers and the node's own occupancy, and
never from the parent's pop in the same cycle. Were it otherwise, a pop at
the top root would ripple through all five levels and across the partition
boundary within one cycle. As it is, the loop stays inside one node (a 20-bit
subtract, the select of one item and the pop to the child). The second buffer
entry takes the item moved while the parent has not yet popped the first. A
node that is popped in each cycle still passes one item a cycle.

Partition stream
~~~~~~~~~~~~~~~~

The stream from partition to top is a push paced by credits, where
``strm_ready`` high in a cycle grants one item. All ``strm_`` signals are registered on both sides of the boundary. The path across it is
then one register-to-register cycle in all four copies, whatever its wire
length and orientation. The partition presents an item in cycle t only
if ``strm_ready`` was high in cycle t-2, and the top keeps ``strm_ready`` high
only while it can take every item the partition may still send
(:doc:`interface`, Partition ports).

An entry that the top frees comes back as follows:

===== ====================================================================
Cycle Event
===== ====================================================================
0     The top merge node pops the head entry of the receiver.
1     The ``strm_ready`` register of the top is high at the pin.
2     The capture register in the partition holds the ready, and its root node
      is popped into the output register.
3     The item is on ``strm_data`` with ``strm_valid``.
4     The capture register in the top holds the item, and the top node can take
      it through the bypass.
===== ====================================================================

An entry therefore turns round in four cycles, and a receiver of n entries
can pass at most n/4 items a cycle from one partition. A partition sends at
most 2 hits in 9 cycles on average, but when its hits are the oldest it must
send one a cycle for a long run. With four entries the top node can pop in
each cycle, and the burst run checks this.

Latency
~~~~~~~

Latency is counted from the cycle in which the last word of a hit is at the
link pins to the cycle in which the hit is on ``out_data`` with
``out_valid``. The case is the oldest hit while every other enabled link
holds a head and ``out_ready`` is high.

======================================================== ======
Stage                                                    Cycles
======================================================== ======
link input register                                      1
assembly, CRC check and offset                           1
head buffer, loaded directly                             1
partition merge, three levels                            3
partition output register                                1
top stream input                                         1
top merge, two levels                                    2
epoch and flags                                          1
framer decision                                          1
trailer and header ahead of the hit (worst case)         2
status word already in the output stage (worst case)     1
output FIFO bypass                                       1
output stage                                             2
total                                                    18
======================================================== ======

The limit is 21 cycles, which leaves 3 cycles of margin. The direct load of
the head buffer is what keeps the shared queue writer off this path. If the
hit went through the round robin, all eight links of a partition completing
in one cycle would add up to seven cycles. Status words cost at most the one
cycle in the table because they only take free slots.

Throughput
~~~~~~~~~~

The peak input is 32 links each sending 4 words in 36 cycles, which is 8
hits in 9 cycles. Every hit becomes one output word, and the windows add a
header and a trailer.

=============================================== ========================
Quantity                                        Value
=============================================== ========================
peak input, 32 links x 1 hit / 36 cycles        0.889 words a cycle
window at k = 12, 4,096 x 50 ps = 204.8 ns      27.9 cycles
header and trailer, 2 words per window          0.072 words a cycle
                                                (one in 13.9 cycles)
peak output load, 0.889 + 0.072                 0.961 words a cycle
free slots at peak                              0.039 words a cycle
one partition, average                          0.222 hits a cycle
one partition, in a burst                       1 item a cycle
=============================================== ========================

The output carries one word a cycle, and the margin at the smallest window is
3.9%. The framer writes a header and trailer pair in two cycles with no
bubble. Status words and forwarded timeout events use only the free slots
and do not add to the peak. A full status dump of 138 words takes about
3,500 cycles at peak and about 400 cycles when the output is otherwise idle.
Once the output FIFO holds a backlog, its prefetch lets it deliver one word a
cycle.

Refill and head depth
~~~~~~~~~~~~~~~~~~~~~

A refill takes four cycles from the pop of a head entry to the refilled entry
(the refill choice, the SRAM read, the capture register and the load of the
entry). A single link whose hits stay the oldest for a long run can therefore
be popped ``HEAD_DEPTH`` times in four cycles.

============ ==================================
HEAD_DEPTH   Rate of a run from one link
============ ==================================
2 (chosen)   0.5 items a cycle
3            0.75 items a cycle
4            1 item a cycle
============ ==================================

Refills of different links overlap in the SRAM read pipeline, and the
aggregate rate of a partition does not depend on the depth. A run from one
link is at most its 35 queued and buffered hits, and the receivers and the
output FIFO absorb the slower pace. The depth therefore only sets the size,
which is covered under Head buffer depth below.

Memories
--------

All ten SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um
with all pins on one long edge in Metal2, behind ``evb_sram_2p``. In the
partition the 256 words hold eight queues of 32 hits, upper and lower half of
each hit in the two macros. In the top they hold the 256 output words in the
same way.

The macro's clock-to-output at the slow corner is 5.25 to 5.33 ns over its
load range, which leaves little of the cycle:

=================================================== ==========
Item                                                ns
=================================================== ==========
clock period                                        7.35
clock-to-output, 5.33 ns with 5% OCV                5.60
setup uncertainty                                   0.22
setup of a scan flop (``sg13g2_sdfrbpq_1``)         0.32 to 0.49
left for the wire to the capture register           1.0 to 1.2
=================================================== ==========

Read data must therefore go straight into a capture register that is placed
at the macro's pin edge, with no logic in between. The macro has no conflict
handling, and the controllers must not let the two ports meet on one word. A
slot is written no earlier than the cycle after it was read, and read no
earlier than the cycle after it was written. The assertion in the wrapper
checks this in simulation.

Errors and limits
-----------------

Silent and disabled links
~~~~~~~~~~~~~~~~~~~~~~~~~

A disabled link is flushed and counted, and the merge stops waiting for it at
once. After reset or an enable a link holds the merge only from its first
delivered item, so a link enabled again never makes the hits that already
waited for it once wait a second silent limit. An enabled link that delivers
no item with a good CRC for ``SILENT_LIMIT`` steps of 16
cycles (2,400 cycles by default) is disabled by hardware, with a sticky flag
and a count. The timers step whether or not the rest of the partition is
busy, because a quiet module is where a dead link is hardest to notice.

When the last link of a partition that holds the merge goes and the
partition holds no item, it raises ``strm_closed``, and the top node stops
waiting for that partition. Without this output a module that lost eight
links would hang the top merge, since the enables live in the partition. A
second partition output, ``stat_flags``, carries the sticky silent, CRC,
framing and drop flags to the top, where they drive ``status_flags``. A
third, ``strm_waiting``, says that a link holds the merge with no item
anywhere in the partition; the framer ends discarding only at such a wait.
All three are registered and captured in the top outside its coarse clock
gate.

Full queues
~~~~~~~~~~~

A hit that finds its queue and head buffer full waits in its front end until
a slot frees. It is dropped and counted only if the link's next hit completes
first, and the newer hit waits in its place. This also covers a full queue
with a free head entry, where a hit must not be written over a slot that is
still to be read.

Back-pressure and discarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO is congested from the moment it is full until it has drained
to 128 words, and the stall count runs for the whole congestion. A reader
that takes a word only now and then therefore cannot keep the merge crawling
without ever reaching the bound. At ``STALL_BOUND`` (1,024 cycles by default)
the framer starts discarding. It takes one merged item a cycle, keeps its
epoch, reference and window state, and writes nothing until the merge waits
for a link that has no item (``strm_waiting``), or every partition is closed
and empty. The merge runs at full rate and the queues empty, before the items
held in them fall half a wrap behind the links. The stall count clears only
at such a wait, not when the FIFO drains, so a reader that reads about one
word in eight cannot make the merge wait for repeated stall bounds with old
items inside (ordering models, finding 4).

The window that was open when discarding started gets an ending. Its trailer
is held with the truncated flag and the count of the items written so far,
and it is the first word written when room returns. Output then resumes at
the next window start, and that header carries the loss flag. A receiver thus
sees each window whole or cut off by a truncated trailer. The word formats
and counters are in :doc:`interface` (Back-pressure and discarding).

Reset
-----

``rst_n`` is asynchronous and active low, and it resets the whole block.
Every register takes its reset value as listed in :doc:`interface` (Reset).
After reset the front ends hunt, the queues, head buffers and output FIFO are
empty, and there is no epoch reference and no open window. SRAM contents are
not reset. They need none because no slot is read before it has been
written.

The top and each partition synchronize ``rst_n`` separately with
``evb_reset_sync``, which asserts at once and releases two edges after the
pin rises. When ``rst_n`` rises close to a clock edge, the synchronizers can
resolve it differently and the levels leave reset one cycle apart. This is
harmless because no port accepts or presents a transfer while the logic
behind it is in reset. A partition in reset drives ``strm_valid`` low and
holds its captured ``strm_ready``, ``cfg_valid`` and ``stat_valid`` low. A top
in reset drives ``strm_ready``, ``cfg_valid``, ``stat_valid`` and ``out_valid``
low. A grant that a partition still in reset cannot use is counted by the
top as in flight for a few cycles and then as free again. Link words
sent in the cycle in which the levels differ are lost at the level still in
reset, like words sent during reset. The split only occurs when ``rst_n``
rises close to a clock edge, and then no sender can tell which cycle is the
first after reset either.

Clocks and clock gating
-----------------------

There is one clock, ``clk``, at 136 MHz in mode ``func`` and 25 MHz in scan
shift (mode ``shift``). Scan capture runs with ``scan_en`` low under the
functional constraints.

The block must meet an idle-power target. With only idle words and timeout
events arriving, standard-cell power must be at most 15% of the power under
sustained peak load, and the clock tree counts. We gate the clock at two
levels:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Branch
     - Enabled by
     - Clocks
   * - ungated
     - always
     - The coarse gates, the port-capture gates and the silent-link
       prescaler of each partition.
   * - port capture
     - the port's valid, or a change of level for a ready input
     - In the partition the link input registers and the ``cfg_``,
       ``stat_`` and ``strm_ready`` capture. In the top the capture of each
       partition's ``strm_`` and ``stat_`` outputs, ``out_ready`` and the
       link 0 tap.
   * - coarse, one per partition and one for the spine
     - the level has work, or a prescaler tick
     - All other registers of the level.
   * - fine
     - a register group's enable
     - Each register group, such as the assembly of one link, one head
       entry, one node entry or a counter.

A coarse gate is open while its level has work: a non-idle word captured, a
partly assembled hit, a buffer or queue that will move, a transfer offered or
accepted at one of its ports, or a configuration or status access pending.
The port-capture registers sit outside the coarse gate because the valid that
they capture is what opens it. A level thus always wakes for its neighbour,
and a configuration write to a sleeping partition is not lost.

The fine gates are instantiated in the RTL, one ``evb_clock_gate`` for each
register group of four bits or more that holds its value through an enable.
Synthesis cannot infer them here. Every flop's clear comes through the reset
synchronizer's test-mode bypass, and synthesis keeps the hold multiplexer of
any enable behind such a clear (tools, Clock gating). A gated group loads its
next value at every edge that its gate passes, so it has no hold
multiplexer. The gate's enable is the union of the conditions under which
the group changes, written from the same signals as the 1.0 enable.

Two kinds of group keep a hold choice behind their gate. The head buffer
entries and the merge node entries move on a pop that comes late in the
cycle from the merge tree, through the buffers of the 60-bit item choice.
Their gates open on an earlier superset (an entry that may move, or any
load), and the pop still chooses between load and hold at the flops. The
framing state of each link front end takes a few bits at a time within a
word, so 7 of its 8 bits keep their own hold arms.

.. list-table:: Fine gates by unit (synthesized netlists, run r18)
   :header-rows: 1
   :widths: 34 10 10 16 30

   * - Unit
     - Gates
     - Flops
     - Flops per gate
     - Enabled flops left ungated
   * - link front ends (8)
     - 32
     - 1,128
     - 8 to 57
     - none; the port-capture registers stay on their own gates
   * - partition registers
     - 52
     - 788
     - 4 to 32
     - none with an enable; ``link_enable`` and ``link_holds`` load every
       cycle
   * - head buffers (8)
     - 16
     - 912
     - 57
     - ``valid``, 2 bits
   * - merge nodes (7)
     - 14
     - 840
     - 60
     - single valid and closed flags
   * - queue memory
     - 16
     - 96
     - 6
     - ``last_link`` of the queue writer, 3 bits
   * - refill
     - 0
     - 0
     - \-
     - ``issue_link`` and ``capture_link``, 3 bits each
   * - partition stream output
     - 1
     - 60
     - 60
     - none
   * - spine epoch
     - 4
     - 269
     - 21 to 84
     - none
   * - spine framer
     - 6
     - 253
     - 16 to 64
     - five one-bit state flags
   * - spine output FIFO
     - 3
     - 80
     - 8 to 64
     - none
   * - spine output stage
     - 4
     - 256
     - 64
     - ``next_valid``, 1 bit
   * - spine configuration
     - 9
     - 85
     - 5 to 16
     - none
   * - spine status
     - 9
     - 170
     - 8 to 64
     - none
   * - spine merge nodes (3)
     - 6
     - 372
     - 62
     - single valid and closed flags
   * - stream receivers (4)
     - 0
     - 0
     - \-
     - ``read_slot`` and ``write_slot``, 2 bits each; the receivers' data
       registers were already on their own port-capture gates

Each gate's test enable is ``scan_en``, as for the coarse gates, so every
flop is clocked in scan shift. The wrapper also holds each gate open while
the level is in reset. A gated flop then sees the edge at which the reset
releases, and it keeps its reset value there only because its clear is still
asserted at that edge. Sign-off's removal check on every clear covers this,
and the equivalence check against release 1.0 takes the same assumption.

The clock tree is built below the innermost gates first and then level by
level up to the clock port, so each pass balances the branches below the
gates that it drives (layout flow, clock tree stage). Each gate's enable is
timed by the clock-gating check of its cell in both modes at all three
corners.

The silent-link prescaler of each partition counts 16 cycles on the ungated
branch. Its tick opens the coarse gate for the one cycle in which the timers
step. Were the prescaler behind the coarse gate, it would only count while
other links keep the clock running, and in a quiet module a dead link would
take many wraps to find, and with all eight links dead it would stop.

All gates have their test enable on ``scan_en``, and all flops are clocked
in shift.

In idle traffic the ungated tree, the port-capture registers at the link word
rate and the prescalers run all the time. A partition's coarse gate opens for
about 35 cycles for each timeout event (the 27 cycles of its assembly and its
passage to the head buffer and through the tree), and for one cycle in 16
for the timers. With eight links each sending an event every 1,783 cycles it
is open for about a fifth of the cycles (an estimate), and below it only the
fine groups that move are clocked. The idle run gives the activity, and
power analysis of the routed netlist with that activity and with the
workload run's activity gives the ratio. With the fine gates it came to
14.4% of the workload's standard-cell power (run r21), and 13.0% in release
1.0 without them (run r13). The fine gates cut both runs' power, the
workload's most. A probe on the gates, outside the testbench, found the
partitions' coarse gates open in 9 to 11% of the idle run's cycles (run
r12).

Scan
----

Mux-D scan flops are swapped in after the floorplan and stitched in placement
order. The scan ports are declared in the RTL with their outputs tied low.

======================= ====================================================
Item                    Value
======================= ====================================================
chains per partition    4, on ``scan_in[3:0]`` and ``scan_out[3:0]``
chains in the top       2
block scan ports        ``scan_in[17:0]``, ``scan_out[17:0]``, chains 0 to
                        15 in the partitions (chain 4p + c), 16 and 17 in
                        the top
chain length            about 1,000 flops (4,100 flops per partition / 4)
shift clock             25 MHz, so one load takes about 41 us
======================= ====================================================

No chain ends on the first stage of a reset synchronizer. That flop is
cleared straight from the ``rst_n`` pin and captures an untimed level, and
the last flop of a chain drives ``scan_out`` with no further stage to retime
it.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle sized for 52% utilization. Utilization here is
standard-cell area after the clock tree (scan, tree and repair cells
included, fill excluded) over core area less macro area. The first estimate
is:

========================================================= ==================
Item                                                      Area
========================================================= ==================
4,100 flops, with scan (estimate)                         about 280,000 um2
12,900 other cells (estimate)                             about 130,000 um2
standard cells after the scan swap                        410,000 um2
after clock tree and repair, +15 to 20% on this kit       about 490,000 um2
core less macros at 52%, 490,000 / 0.52                   about 945,000 um2
two SRAMs, 2 x 702.83 x 136.97 um                         193,000 um2
total                                                     about 1,138,000 um2
outline                                                   1,460 x 780 um
========================================================= ==================

The width is set by the two SRAMs side by side (1,406 um), which leaves
about 54 um for their halos and the gap between them. Sign-off's own
utilization counts the SRAMs as used area and comes to about 60% for this
outline (an estimate). It is reported beside our figure.

.. image:: evb_part.png
   :width: 600
   :alt: placement of the routed partition by unit, its two queue SRAMs along the south edge

The routed partition's placement by unit, drawn from its final DEF with the
power grid, fill and wiring left out (``make doc-picture``). Link front ends
(orange) lie at the west end, the partition registers (pink) and queue writer
and refill (green) in the middle, the head buffers (teal) and merge tree
(violet) at the east end beside the stream pins, and the two queue SRAMs
(dark blue) along the south edge with their pins facing the logic. Grey
cells are unnamed logic and layout buffers, black ones the clock tree and
clock gates.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that registers ``strm_waiting`` on the
free-running clock (run r11 in the run records). The outline was derived
again from the frozen netlist. The growth through the clock tree was
measured twice on this RTL's layouts, 1.20 in r10 and 1.17 in r11 (cell area
after the tree and repair over the scan-swapped area), and we take the larger
so that 52% stays an upper bound. The floorplan script repeats this
derivation on every run and gives the frozen figures as long as the RTL and
the synthesis script stay as they are.

========================================================= ==================
Item                                                      Value
========================================================= ==================
standard cells after the scan swap (r11)                  416,517 um2
growth through the clock tree and repair                  1.20
cells after the tree at that growth                       499,820 um2
core less macros at 52%, 499,820 / 0.52                   961,193 um2
two SRAMs                                                 192,533 um2
core area needed                                          1,153,726 um2
core width, two SRAMs and a 40 um gap on the site grid    1,445.76 um
core height, 212 rows of 3.78 um                          801.36 um
margins                                                   7.20 um at the
                                                          sides, 7.56 um at
                                                          top and bottom
========================================================= ==================

These outlines are fixed from RTL freeze on:

============ ============ ============ ================
Level        Width (um)   Height (um)  die_area_um2
============ ============ ============ ================
``evb_part`` 1,460.16     816.48       1,192,191
``evb_top``  3,020.64     1,973.16     5,960,206
============ ============ ============ ================

The top's die follows from the partition: a width of 2 x 1,460.16 + 39.84
(channel) + 2 x 30.24 (port-buffer ring), and a height of 2 x 816.48 +
279.72 (spine) + 2 x 30.24.

After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The two SRAMs sit side by side along the south edge with their pins facing
north into the logic. The macro has its pins on its lower long edge as drawn,
so it is placed mirrored (MX). A strip along the pin edge holds the read
capture registers. The link front ends take the west end, near the link
pins, and the head buffers and the merge tree the east end, next to the
stream pins. The pin edges, as drawn in R0, are:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Ports
     - Edge
   * - ``link_data``, ``link_k``, ``link_valid`` (144 pins)
     - west, local link 0 nearest the north end
   * - ``strm_data``, ``strm_valid``, ``strm_ready``, ``strm_closed``,
       ``strm_waiting``, ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``, ``stat_valid``,
       ``stat_addr``, ``stat_data``, ``stat_flags``
     - north, east third
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - north, east third
   * - supplies
     - TopMetal1 grid

The north edge's east third is about 487 um long and takes 165 pins, a pitch
of about 3 um. The west edge takes 144 pins on 780 um.

Size
~~~~

The specification estimated 17,000 cells for the partition and 11,000 for
the top. ``make size-report`` sorts every cell of the synthesized, placed
and routed netlists of each level into a role and writes the tables to
``build/LEVEL/final/cell_roles.rpt``. It fails when a cell fits no role, so
each table adds up to the level's total. Cells that the layout adds are
known by the names that placement, the clock tree and repair give them.
Synthesis names only the flops and the cells that the RTL instantiates, so
we count an unnamed gate with the unit of the nearest named cells that it
feeds. Fill is left out.

Release 1.1 took cells and power out of the block without changing its
function, outlines or pins. Three changes did it:

* Fine clock gates in the RTL (Clocks and clock gating, run r18). A gated
  register group has no hold multiplexer, and its flops are clocked only
  when the group loads.
* The reset net is left out of the placer's own repair and gets its tree
  from repair once the cells stand, and the scan enable's tree is held on
  global routes (run r19). The placer repairs slew, load and fan-out while
  it places and names those buffers ``rebuffer``, so the table counts them
  under setup repair.
* One tie cell holds up to eight constant pins of an SRAM within 80 um along
  its pin edge, the fan-out limit of the SDC and the Liberty (run r19).

Cells by role, release 1.0 (run r17) and 1.1 (run r21):

====================== =============== =============== =============== ===============
Role                   Partition 1.0   Partition 1.1   Top 1.0         Top 1.1
\                      placed, routed  placed, routed  placed, routed  placed, routed
====================== =============== =============== =============== ===============
functional gates       14,723  14,723  12,366  12,366  7,246   7,246   5,405   5,405
flops, all scan        4,225   4,225   4,225   4,225   2,659   2,659   2,659   2,659
clock gates            13      13      144     144     25      25      66      66
clock tree             0       779     0       1,192   0       630     0       755
setup repair           4,033   4,298   2,828   2,933   2,958   3,054   2,302   2,512
design-rule repair     972     1,337   1,188   1,300   324     517     686     768
hold repair            0       62      0       52      0       139     0       477
port buffers           4       292     4       291     2       670     2       670
SRAM output buffers    0       41      0       42      0       10      0       11
tie cells              517     517     69      69      510     510     68      68
antenna diodes         0       2       0       2       0       3       0       21
synthesis buffers      9       9       17      17      0       0       3       3
**total**              24,496  26,298  20,841  22,633  13,724  15,463  11,191  13,415
====================== =============== =============== =============== ===============

The block (four partitions and the top) held 111,708 placed and 120,655
routed cells in 1.0 and holds 94,555 and 103,947 in 1.1, 14% fewer. The
groups that went, and their causes:

* Functional gates, 2,357 fewer in the partition and 1,841 in the top: the
  hold multiplexers of the gated groups. 1,752 flops of the head buffer and
  merge node entries keep theirs behind a superset gate, since their pop
  comes late.
* Setup repair, 1,365 fewer routed in the partition and 542 in the top:
  mostly the placer's buffers on the reset, whose tree it had built 18 deep
  on the rough placement.
* Tie cells, 448 fewer in the partition and 442 in the top.

Two groups grew. The clock tree has a branch below each fine gate (413
cells more in the partition, 125 in the top), and the top's hold repair
grew by 338 cells, 22 of them delay cells on input paths into the top's own
registers that flat timing asks for (run r20). The port buffers stay, since
sign-off wants a buffer between each switching port and the logic. The
design-rule repair was read the same way and holds the buffers that the
fan-out limit of 8 needs on the reset and scan enable.

Release 1.0 and 1.1 side by side, from the release runs (r17 and r21):

============================================ ================= =================
Figure                                       Release 1.0       Release 1.1
============================================ ================= =================
standard-cell area, partition (um2)          491,140           467,731
standard-cell area, top (um2)                299,055           284,382
standard-cell area, block (um2)              2,263,615         2,155,306
partition utilization, placed and routed     46.8%, 50.8%      43.5%, 48.4%
workload power, standard cells (mW)          183.9             50.1
  of which the clock tree                    87.0 (47%)        24.4 (49%)
idle power, standard cells (mW)              23.8              7.2
  of which the clock tree                    11.8 (50%)        4.5 (62%)
idle over workload (limit 15%)               13.0%             14.4%
worst setup, partition and top (ns)          +0.419, +0.728    +0.145, +0.545
worst hold, partition and top (ns)           +0.047, +0.069    +0.050, +0.057
flat port-register skew, slow and fast (ns)  0.164, 0.129      0.482, 0.151
static IR drop, partition, top, sum (VSS)    0.044%, 0.430%,   0.032%, 0.318%,
                                             0.473%            0.349%
============================================ ================= =================

Slack is sign-off's, IR drop that of ``make check-ir`` and the skew that of
``make check-flat``. The partition's worst setup path now runs from
``scan_in[1]`` to the first flop of its chain under the 5.5 ns scan-input
budget in mode ``func``. In the layouts of r21 and r22 the top's registers
ended about 0.3 ns after the partitions' at the slow corner, which the flat
skew shows (run r20).

That came from the top's tree. Built with both corners' views loaded, the
tree builder aimed the top's registers 2.01 ns after the partitions' clock
pins at the slow corner, where the partitions' own registers sit 1.85 ns
behind them. The top's tree is now built with the slow corner's views
alone, under a skew bound of 0.10 ns (run r23). The partition did not
change. Before and after, on the same RTL:

============================================ ================= =================
Figure                                       1.1, run r22      1.1, run r23
============================================ ================= =================
mean clock arrival, slow: partitions, top    2.415, 2.720 ns   2.307, 2.296 ns
flat port-register skew, slow and fast (ns)  0.482, 0.151      0.169, 0.156
top input delay cells                        22                0
top hold repair cells, routed                477               275
top cells, routed                            13,415            13,202
worst setup and hold, top (ns)               +0.545, +0.057    +0.431, +0.061
flat setup and hold (ns)                     +0.506, +0.050    +0.431, +0.050
idle over workload                           14.4%             14.4%
============================================ ================= =================

Power is that of the whole block at the typical corner on the testbench's
workload and idle runs, from ``make check-idle-power``. Fine gating takes
the registers' own clock power with it, so the workload's power fell to
about a quarter. The idle ratio rose, because the idle run's power was
mostly the ungated tree and the port-capture registers, which stay.

The partition utilization of 1.1 is 48.4% of the 1.0 outline's core less
the SRAMs. At 52% and the growth of 1.20 from the scan-swapped area to the
routed area that the floorplan's outline report applies (1.1 came to 1.19),
the partition would need 1,460.16 x 778.68 um,
and the top's die with the same spine, channels and ring would be
3,020.64 x 1,897.56 um. These are for a later derivative. Release 1.1 keeps
the 1.0 outlines and pins.

The synthesized netlists hold 17,302 and 8,613 standard cells (20,058 and
10,503 in 1.0). From synthesis to routing the count grew by 1.31 in the
partition and 1.56 in the top. The planned size is now that of release 1.1,
rounded up to the next hundred cells and thousand um2:

=========== ========= ======================
Level       Cells     Standard cells (um2)
=========== ========= ======================
partition   22,700    468,000
top         13,500    285,000
block       104,300   2,157,000
=========== ========= ======================

The ``cells`` figure in each level's sign-off limits (34,000 for the
partition, 22,000 for the top) is a ceiling on the synthesized size at twice
the specification's estimate, not the planned size.

Top arrangement
~~~~~~~~~~~~~~~

The four copies sit in a 2x2 around an east-west spine that holds the top
logic and the two FIFO SRAMs.

=========== ============ ============= =======
Instance    Position     Orientation   Links
=========== ============ ============= =======
``u_part0`` north-west   MX            0-7
``u_part1`` south-west   R0            8-15
``u_part2`` north-east   R180          16-23
``u_part3`` south-east   MY            24-31
=========== ============ ============= =======

The orientations put the link pins of each copy on the die edge (links 0 to 15
west, 16 to 31 east) and turn its north edge toward the spine with the pin
third toward the middle. The stream, configuration, status, clock and scan
pins of all four copies thus meet at the die centre, where the receivers and
the top merge sit, and the boundary wires stay short in all copies. In each
copy local link 0 lies next to the spine. Block link 0 thus lands on the west
edge beside the spine, where ``evb_cfg`` taps it. Output and status pins are
on the south edge, and clock, reset and scan on the north edge.

The spine is about 280 um high, the 137 um of a FIFO SRAM plus a strip of
about 140 um. A 703 um macro cannot turn to face the centre in that height,
so the two FIFO SRAMs lie east to west, one west and one east of the central
logic, along the spine's south side 11.34 um above the south partitions,
mirrored (MX) so that their pin edge faces the midline. The strip along each pin edge holds the read capture registers and
the bus to the centre. The spine has about 636,000 um2 beside the SRAMs. By
the same estimate as for the partition, the 11,000 cells of the top (about
2,000 of them flops) come to about 260,000 um2 after the clock tree, or about
40% of that area.

The supply stripes of these SRAMs run upright on Metal4, parallel to
TopMetal1, and no layer of the top grid crosses them. The top therefore
lays TopMetal1 straps straight over those stripes, joined by stacked vias, so
that all SRAM supply pins reach the grid.

The vertical channels between the partitions are 40 um wide. The north one
carries clock, reset, ``scan_en``, ``test_mode`` and the scan chains down to
the spine. The south one carries the output stage, with its second register
stage at the south pins. A 30 um ring of top rows between the partitions and
the die edge holds the port buffers.

============================================================ =========
Dimension                                                    um
============================================================ =========
die width, 30 + 1,460 + 40 + 1,460 + 30                      3,020
die height, 30 + 780 + 280 + 780 + 30                        1,900
spine height, 137 SRAM + about 140 strip                     280
channel between partitions                                   40
port-buffer ring                                             30
============================================================ =========

Routing and grid layers
~~~~~~~~~~~~~~~~~~~~~~~

============ ======================= =========================================
Level        Signal routing          Power grid
============ ======================= =========================================
``evb_part`` Metal1 to Metal5        Metal5 straps (across the SRAMs' Metal4
                                     stripes) and TopMetal1, supply pins on
                                     TopMetal1
``evb_top``  Metal1 to TopMetal1     TopMetal1 and TopMetal2, joined to the
                                     partitions' TopMetal1 pins, with
                                     TopMetal1 straps over the FIFO SRAMs'
                                     Metal4 stripes
============ ======================= =========================================

Supply connection
~~~~~~~~~~~~~~~~~

The chip's grid connects to the block only at its west and east die edges,
where the chip's core ring meets the ends of the top's TopMetal2 straps. These
straps are the block's supply pins. They run east to west across the whole
core, from x = 7.20 to 3,013.44 um, so the ring reaches each end across the
7.2 um core margin. There are 40 VDD and 40 VSS straps, 3 um wide. For each
net, 39 of them lie on a pitch of 50.4 um, the two nets 25.2 um apart, and the
fortieth runs along the south (VDD) or north (VSS) edge of the core. The VSS
strap along the north edge starts 18.3 um in from the west edge, so only its
east end is counted. That gives 80 VDD and 79 VSS feed points, each in the
middle of the last 3 um of a strap, and a strap end counts when it lies within
10 um of the die edge. We assume no bumps, pads or chip straps over the block.

Both IR checks feed the top at these points and nowhere else. The points are
listed under ``[power] sources`` in the top's sign-off configuration, which
``signoff/checks/supply_sources.py`` writes from the routed DEF and must run
again after the grid changes. ``make check-ir`` reads the same list. Each
partition is still fed at its TopMetal1 supply pins, so its share is the
drop from those pins to its cells, and the top's share is the drop from the
strap ends to the partition pins and the top's own cells.

Static IR drop with the strap ends as the only feed, in run r14:

=================== ===== ========= ======= ======= =====================
Check               Net   Partition Top     Sum     Worst point in the top
=================== ===== ========= ======= ======= =====================
``make check-ir``   VDD   0.051%    0.388%  0.439%  (1275, 994) um
``make check-ir``   VSS   0.044%    0.430%  0.473%  (1292, 990) um
sign-off            VDD   0.047%    0.367%  0.414%  (1553, 934) um
sign-off            VSS   0.040%    0.409%  0.449%  (1299, 990) um
limit                     1.5%      1.5%    3%
=================== ===== ========= ======= ======= =====================

In release 1.1 (run r21) ``make check-ir`` gave 0.032%, 0.318% and a sum of
0.349% on VSS, and sign-off 0.029% and 0.302%.

The sign-off partition figures of the table are those of its own run in r13,
since its grid and feed did not change. The worst drop in the top lies in the spine
near the die centre, about 1,500 um from either ring. With the top fed along
the full length of every strap, as before, its share was 0.074% (r13). Both
levels stay well within their halves of the budget, so the strap ends are
enough and the chip needs no connection over the block.

Spare cells
-----------

Release 1.2 adds spare cells to both levels, so that a logic fix after the
base masks are made needs new metal and via masks only. The spares are made
by the layout flow after global placement, not by the RTL, so the RTL, the
synthesized netlists, the mutant draw and both equivalences with release 1.0
stay those of release 1.1.

Mix
~~~

Every cluster holds the same fifteen cells, chosen from the logic that late
fixes in this design touch: the compare and select of the merge nodes
(XNOR, AOI, OAI, MUX2), the counters and flags of the link front ends and
the status unit (NAND, NOR, flops), and the configuration decoder (NAND,
NOR, inverters).

======================== ===== ============================================
Cell                     Count Use
======================== ===== ============================================
``sg13g2_inv_2``         1     inversion, or a small buffer for a new net
``sg13g2_buf_2``         1     a buffer for a rerouted or longer net
``sg13g2_nand2_1``       1     gating and decode
``sg13g2_nor2_1``        1     gating and decode
``sg13g2_a21oi_1``       1     and-or select, as in the merge nodes
``sg13g2_o21ai_1``       1     or-and select, the design's most used gate
``sg13g2_xnor2_1``       1     compare and parity (an XOR with the inverter)
``sg13g2_mux2_1``        1     select
``sg13g2_sdfrbpq_1``     1     a flop of the design's style: asynchronous
                               low reset, scan mux, so that it can join a
                               chain
``sg13g2_dlygate4sd3_1`` 1     hold repair of a changed path
``sg13g2_antennanp``     2     antenna repair of a rerouted long net
``sg13g2_tielo``         3     ties the 23 inputs, eight at most each
======================== ===== ============================================

The gates have the drive of the logic around them (most of it is ``_1``),
and the inverter and buffer one step more, since a fix often adds a longer
wire. A metal-only fix can add no cell, so the delay cell and the diodes
are the only way it can mend a hold miss (slack is +0.050 ns in the
partition and +0.061 ns in the top) or an antenna rule broken by a new long
net. The delay cell is the slowest of the kit's three. A cluster is 194.1
um2 and is placed in three rows of about 17 um.

Strip clusters
~~~~~~~~~~~~~~

The top's ring, between the core's edge and the partitions' halos, holds
the port buffers and the repair buffers of nets that run along the die
edge. Its west and east strips are 27 sites (12.96 um) wide, too narrow for
a full cluster, so from release 1.3 the ring takes strip clusters of seven
cells in two rows of at most 27 sites:

======================== ===== ============================================
Cell                     Count Use
======================== ===== ============================================
``sg13g2_inv_2``         1     a port's polarity, or a small buffer
``sg13g2_buf_2``         1     a buffer for a rerouted link or output net
``sg13g2_nand2_1``       1     gating a link or output with a control net
``sg13g2_nor2_1``        1     gating, with the other polarity
``sg13g2_dlygate4sd3_1`` 1     hold repair at a port
``sg13g2_antennanp``     1     antenna repair of a new long net
``sg13g2_tielo``         1     ties the seven inputs
======================== ===== ============================================

A fix on a link input or an output in the ring re-drives, inverts, gates or
delays a port's path, and these cells cover that. Swapping or looping back
two links needs new wires only. The strip cluster holds no flop. The top's
tree runs from the clock pin down the north channel to the spine, and apart
from its root buffer at the pin no clock net lies in the ring, so a fix
that took a flop there would have to route a clock branch of up to 800 um
from the spine, far beyond the tree's skew budget. A fix that needs a register on a port path takes the scan
flop of the nearest full cluster in the spine, or one of the partition's
own spares, which lie within 150 um of every partition register, the link
receivers included. A strip cluster is 59.9 um2 (15.84 um of row). The
selection cells of the full mix (AOI, OAI, XNOR, MUX2) are left out, since
the ring holds no logic of that kind and they would take the top's spare
area past its 3% bound (see Amount and spread).

Amount and spread
~~~~~~~~~~~~~~~~~

The flow places clusters so that every point a standard cell can take lies
within 135 um of a cluster's site, which leaves 15 um of the 150 um bound
for the cluster's own extent. The sites start on a square lattice of pitch
135 x 1.41 = 191 um, whose tile corners are the points farthest from a
site. Each lattice point moves to the nearest spot where a whole cluster
fits on rows, sites that others make redundant are dropped, and sites are
added where points are still out of reach. Second clusters go next to the
sites that serve the most cells after global placement. In the partition
there are eight: five in the middle third, where global placement packs the
partition registers, queues and refill between the two placement regions,
and three among the head buffers and the merge tree. The top has one, in
the spine.

In the partition the covered area is the whole core outside the SRAMs and
their halos. In the top the full clusters cover the spine and the south
channel between the partition columns. The north channel is left out,
since the clock tree stage keeps cells out of it.

The top's ring is cut into six strips: the west and east strips beside
each row of partitions (839 um long) and the south and north strips
between the partitions' outer edges (2,980 um). Strip clusters are placed
first, spaced evenly along each strip. The spare report measures from a
cell to the farthest cell of the nearest complete cluster. A strip
cluster's cells lie within 6 um of its site across the strip and 2 um
along it, and a cell across the 13 um strip adds up to 12.5 um. A cell
between two sites can also lie 5 um past the last point that the nearer
site reaches, because the points are 10 um apart. A strip reach of 142 um
along the strip then gives at most 149.4 um, so a strip of length L takes
L / 284 clusters rounded up: three in each west and east strip (sites 280
um apart) and eleven in each south and north strip (about 271 um apart).
Release 1.2 had no cluster in the west and east strips, and 592 cells
there lay up to 828.5 um from one (run r26).

The full clusters' lattice then serves only the points that no strip
cluster reaches, and a lattice point outside the covered area snaps to a
strip cluster's spot, never to a full cluster's. Of the 43 clusters of 1.2,
ten were full clusters in the south and north strips, put there for the
port cells of the first placement, and three were added for single points
in the south strip and at the spine's two ends; in 1.3 the strips' own
clusters take all of them.

The budget of the top's spares, from the first top layout of release 1.3
(run r28) with the other standard cells at 285,574 um2 (3% is 8,567 um2):

=========================================== ======== ============ ==========
Clusters                                    Count    Area (um2)   Share
=========================================== ======== ============ ==========
full clusters, spine and south channel      30       5,824        2.04%
strip clusters, west and east strips        12       719          0.25%
strip clusters, south and north strips      22       1,318        0.46%
strip clusters at lattice points in the     4        240          0.08%
ring
total                                       68       8,099        2.84%
=========================================== ======== ============ ==========

The strip clusters of the full mix less its flop (130.6 um2 each) would
have taken the total to 3.8%, and those of the full mix to 4.1%, so the
ring's clusters hold the seven cells above.

Each cluster's cells are locked when they are placed. The legalizer and
every repair then move the logic around them, so a cluster stays within its
three rows. The partition's tree stage takes its clusters out while the
cells spread after the regions are removed, and puts them back on their
own spots before legalization. Left locked in that spreading, they sent
the partition's tree builder into skew on purpose, at a third more tree
buffers (run r28). Both levels free their clusters for the clock tree.
Locked in the spine, they kept the top's tree buffers off their spots, and
flat timing put the top's registers 0.36 ns behind the partitions' (port
register skew 0.604 ns). Freed, they move a few microns along their rows at
most. The partition locks its clusters again once its tree stands.

Tie-off and clock
~~~~~~~~~~~~~~~~~

Every input is tied low by the cluster's own tie cells, the flop's clock,
reset, data, scan data and scan enable included, and every output is left
open. The flops hold their reset and take no clock. A flop on the tree
would cost about 3.6 uW at 136 MHz in the typical corner (0.011 pJ of
internal power at each clock edge and 2.9 fF of pin), about 1 mW for the
block's spare flops with their leaf buffers, which would take the idle
ratio from 14.4% past the 15% limit. Tied off, the spares cost leakage
only, and sign-off's timing sees no clock on them. A fix that uses a spare
flop cuts its clock from the tie and routes a branch from the nearest leaf
buffer of its clock.

The gates, ties, diodes and tie nets are dont_touch, so no repair removes,
resizes or buffers them. The flops are left free, since a dont_touch flop
stops the tree builder, and nothing reaches them through their tied pins.

Scan
~~~~

The spare flops stay out of the chains. The floorplan check and ``make
check-scan`` exempt exactly the spares that the spare list names (the
placement's record at the placed DEF, ``make spare-report``'s list at the
final netlist), by instance name and with the cell that the list gives.
They count the listed flops by that cell, scan flop or not, and fail if a
spare is missing, has another cell or is not listed. The floorplan check's
swap item exempts the listed spares by name, so a plain spare flop would
pass it; release 1.3 has none, since the strip clusters hold no flop. A spare flop that a fix uses
joins the chain that is shortest at that time, between its last flop and its
scan output buffer, with its scan enable taken from the nearest scan enable
buffer. The chains differ by one flop at most, so a fix with several flops
spreads them over the shortest chains one each and keeps that rule.

Checks
~~~~~~

``make spare-report`` (part of ``make signoff``) reads each level's final
DEF against the placement's record. It lists the spares by cell and cluster
with their locations and mix, checks that each cluster holds every kind of
its mix (full or strip), that no spare was removed, resized or wired into
the design, that the synthesized netlist holds none, and that the spare
area is 1 to 3% of the level's other standard cells. It gives the largest
distance from any standard cell, ring and strips included, to the farthest
cell of its nearest complete cluster against the bound of 150 um, and lists
the strip clusters along each die edge with the gaps between neighbours.
``make spare-report-bad`` runs it on two copies of the partition's DEF, one
with a cluster deleted and a spare output wired onto a design net, one with
every cluster doubled (3.95%), and passes only if the report fails on each
for its own fault. ``make scan-spares-bad`` runs both scan checks with the
partition's list short of one spare flop and with the top's list short of
one strip spare, and passes only if all four fail.

Cost
~~~~

The estimate before the first layout, from the cluster of 194.1 um2 and
the typical corner's Liberty, and the figures of run r26:

================================== ===================== =====================
Item                               Estimate              Run r26
================================== ===================== =====================
clusters, partition and top        about 48 and 40       49 and 43
spare cells, partition and top     about 720 and 600     735 and 645
spare area, partition              9,300 um2, 2.0%       9,513 um2, 1.97%
spare area, top                    7,800 um2, 2.7%       8,348 um2, 2.94%
partition utilization, routed      49.4% (48.4% in 1.1   50.9%
                                   plus 1.0 point)
spare leakage, block               0.6 uW (2.5 nW a      not separated;
                                   cluster)              sign-off leakage
                                                         7.31 uW partition and
                                                         4.42 uW top, against
                                                         6.84 and 4.30 in 1.1
idle ratio                         14.4%, since the      13.5% (7.48 of 55.45
                                   spares add leakage    mW)
                                   only
largest distance to a cluster      at most 150 um, but   141.5 um partition;
                                   for the top's west    828.5 um top, 592
                                   and east strips       cells beyond 150 um,
                                                         all in those strips
================================== ===================== =====================

Shares are of the level's other standard cells, fill left out. Beyond the
spares themselves, the layouts changed as any new placement does. The
partition's tree came out 0.1 to 0.2 ns longer, which raised the workload
power from 49.82 to 55.45 mW and the flat port-register skew from 0.169 to
0.428 ns (r26). The clusters' part in the partition's incremental placement
caused it, and without it the workload power is 48.49 mW (r28).

Rebuilding the layouts
~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix must start from the released masks, and routed databases
are not kept in the repository. The layout stages repeat exactly at their
pinned thread count, and the GDS is written without time stamps, so a
build from an empty folder gives the same bytes. ``flow/layout_checksums.txt``
holds the release's checksums of both levels' final DEF and GDS, with the
router's version and thread count and the GDS writer's version. ``make
layout-rebuild-check`` rebuilds the layouts and fails on any difference
from it. It is the first step of every metal-only fix.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix is made on the rebuilt 1.2 database of the level it changes. It takes
the cells it needs from the nearest complete cluster (``spares.tsv`` in the
hand-off lists them with their locations), disconnects their inputs from
the tie net and wires them into the changed logic. A spare flop gets its
clock from the nearest leaf buffer of its clock and joins a chain as above.
Only the signal layers Metal1 to Metal5 and their vias may change. The
router is held to that by a session that turns every net the fix does not
touch into a special net with its shapes kept, routes the changed nets, and
splices their wiring back into the database. Sign-off's ``[frozen]`` check
then starts from the rebuilt 1.2 DEF and keeps ``ports``, ``pins``,
``pin_order``, ``outline`` and ``base_layers``: the same cells in the same
places, fill included. A hold miss is mended with the cluster's delay cell
and an antenna fault with its diodes, never with a new cell. The stage is
written with the first fix that needs it.

Budgets
-------

=================== ===================================================================
Budget              Value
=================== ===================================================================
static IR drop      1.5% in the partition and 1.5% in the top, 3% together
skew                0.6 ns at the partition port registers of all four copies and
                    the top's registers on those paths, from flat timing
first placement     worst slack at the slow corner no worse than -0.37 ns (5% of the
                    period), with scan flops, clock gates, OCV and uncertainty
=================== ===================================================================

The IR-drop limit is shared because the drops add. The top grid carries the
current from the die supplies to the partitions' TopMetal1 pins, and each
partition grid carries it on to its cells. A cell in a partition sees both
drops in series, and each level is signed off against its half.

The skew budget covers the one-cycle paths across the boundary. The clock
enters at the north, runs down the north channel to the spine and reaches all
four partition clock pins near the die centre. The insertion delays to the
four copies are therefore alike.

The first-placement figure is the slack that the clock tree, repair and
routing are expected to recover. A worse result sends the path back to the
RTL.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is hardened once and used four times, so one constraint set
must close in all four contexts. Every ``strm_``, ``cfg_`` and ``stat_`` port
is registered on both sides. The starting split is:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Partition
     - Top
   * - ``link_data``, ``link_k``, ``link_valid``
     - input delay 3.5 ns
     - 0.6 ns of ring buffers and wire, on top of the 2.9 ns at the die pins
   * - ``strm_data``, ``strm_valid``, ``strm_closed``, ``strm_waiting``, ``stat_data``,
       ``stat_flags``
     - 40% of the cycle (2.94 ns), output delay 4.41 ns
     - 60% of the cycle (4.41 ns) for the wire to the register in the top
   * - ``strm_ready``, ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``,
       ``stat_valid``, ``stat_addr``
     - 40% of the cycle (2.94 ns), input delay 4.41 ns
     - 60% of the cycle (4.41 ns) from the register in the top

After the first flat timing with extracted parasitics across both levels, the
budgets are set once from the measured slack and closed again. The
constraint set, its reasons and the worst slack per port group and instance
before and after are kept in :doc:`budgets`.

Head buffer depth
~~~~~~~~~~~~~~~~~

``HEAD_DEPTH`` in the package moves the size most. Each step adds or removes
one entry in each of the eight head buffers, about 480 flops per partition
with their load and select logic (an estimate). It is planned at 3 and
allowed from 2 to 4, and the throughput does not change over that range. It
is set from the first synthesis count so that, with the measured growth
through placement, the partition comes nearest 17,000 placed cells and the
block nearest 79,000. At depth 3 the partition synthesized to 22,750 cells
and routed to 29,677, and at depth 2 it synthesized to 20,285
(:doc:`../runs/r03_head_depth`). Both lie above 17,000, so the depth is 2,
the nearest. The gap to the estimate comes mostly from the pending-hit
registers of the front ends and from register enables that synthesis builds
as feedback multiplexers. Release 1.1 puts most of those registers behind
fine clock gates. Size, under Floorplan, gives the measured counts by role.

Verification
------------

A SystemVerilog reference model, written from :doc:`interface`, predicts the
output stream. The self-checking top-level testbench is written from the same
specification by someone other than the author of the RTL, and it compares
each output word against the model. It has twelve runs, selected with ``test=``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Stimulus and checks
   * - ``workload``
     - All 32 links at peak at k = 12 with ``out_ready`` high, then the drain
       of a full output FIFO. Measures the throughput figures and gives the
       activity for power analysis.
   * - ``latency``
     - The oldest hit with every other link holding a head, including all
       eight links of a partition completing in one cycle with the oldest
       last in round-robin order, a status request at peak, and a first hit
       straight after a configuration write from idle.
   * - ``idle``
     - Only idle words and timeout events from reset on. Every link reaches
       sync within the silent-link limit, and the activity is taken for the
       idle-power ratio.
   * - ``stall``
     - ``out_ready`` low for 6,000 cycles at peak, and high one cycle in 200.
       Checks the stall count, the truncated trailer, the loss flag and the
       48-bit time against the model throughout.
   * - ``silent``
     - One link going silent, one link dying in a quiet module while its
       neighbours send aligned timeout events, and all eight links of one
       partition going silent.
   * - ``framing``
     - Back-to-back hits without K words, a link disabled and enabled in
       traffic, and a dropped word. Every link resyncs and no misframed hit
       reaches the output.
   * - ``crc``
     - Single-bit stamp errors in bits 18 and 19 and two failures in a row.
   * - ``config``
     - Every register written and read back through status words, a write to
       each partition from idle, a change of k both ways in traffic, offset
       and enable changes in traffic.
   * - ``wrap``
     - Epoch across many 20-bit wraps, and a start near the 48-bit wrap
       through ``EPOCH_PRESET``.
   * - ``overflow``
     - A full queue with a free head entry, and drops at full queues.
   * - ``burst``
     - The oldest hits from one partition, and from one link, in long runs.
   * - ``reset``
     - Reset in mid-traffic at each of the four word phases, and an access
       in the first cycle after reset ends.

The runs print these figures, whose goals are part of the specification:

========================== ============ =============
Figure                     Run          Goal
========================== ============ =============
``hits_per_kcycle``        workload     at least 888
``lost_hits``              workload     0
``drain_words_per_kcycle`` workload     at least 1,000
``latency_cycles``         latency      at most 21
========================== ============ =============

Sign-off runs the testbench on the RTL and the netlists with coverage and
mutants, equivalence, timing in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets and skew, the physical checks
and static IR drop, at each partition and at the top. Our scripts add a
scan shift simulation through all 18 chains, a short four-state simulation in
which no control output is unknown after reset, flat timing across both
levels, and the idle-power ratio. In CI a short script holds the placed
partition and the flow settings to this floorplan (utilization on the placed
and post-tree partition, keep-outs, pin sides, macro orientation, scan chains
and routing layers).

The time-ordering rules (the wrap compare, waiting for heads, timeout events
and epoch extension) and the merge node's buffer pipeline are model-checked
before the merge RTL is written. ``make model`` runs the models outside CI.

.. include:: ordering_models.rst
