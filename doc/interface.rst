Agusan-EVB interface
====================

This page gives what is seen at the ports and in the registers of ``evb_top``
and of its partition ``evb_part``. The testbench and the reference model are
written from it, so every number that a check needs is here. The architecture
behind it is in the :doc:`plan`.

There is one clock, ``clk`` at 136 MHz, and every port is sampled or driven
on its rising edge. Cycle numbers below count rising edges.

Block ports
-----------

================ ===== ====== =======================================================
Port             Dir   Width  Function
================ ===== ====== =======================================================
``clk``          in    1      functional clock, 136 MHz (25 MHz in scan shift)
``rst_n``        in    1      asynchronous reset, active low
``scan_en``      in    1      scan shift enable, 0 in functional mode
``test_mode``    in    1      test mode, bypasses the reset synchronizers, 0 in use
``scan_in``      in    18     scan chain inputs (chains 0-15 in the partitions)
``scan_out``     out   18     scan chain outputs, 0 in the RTL
``link_data``    in    512    link n word on bits 16n+15:16n
``link_k``       in    32     link n K flag on bit n
``link_valid``   in    32     link n word strobe on bit n
``out_data``     out   64     output word
``out_valid``    out   1      output word valid
``out_ready``    in    1      receiver ready
``status_flags`` out   8      sticky error flags and state, see below
================ ===== ====== =======================================================

Links
-----

A link delivers at most one word in any 9 cycles. A word with ``link_k`` low
is data, and four data words make one 64-bit hit, the first word being bits
63:48. A word with ``link_k`` high is a K word, with its code in bits 15:8
and a payload in bits 7:0.

======= ===============================================================
Bits    Hit field
======= ===============================================================
63:44   time stamp, 20 bits in 50 ps bins, wraps every 2^20 bins
43:34   source chip
33:29   channel
28:20   amplitude
19      timeout flag, 1 for a timeout event
18:8    reserved in hits, monitor data in timeout events
7:0     CRC-8 over bits 63:8, polynomial 0x07, initial value 0, MSB first
======= ===============================================================

======== ========================= ============================================
K code   Name                      Effect (link 0 only; idle on other links)
======== ========================= ============================================
0xBC     idle                      none
0xC0     configuration address     payload is the register address
0xC1     configuration data 0      payload is write data bits 7:0
0xC2     configuration data 1      payload is write data bits 15:8
0xC3     configuration data 2      payload is write data bits 23:16
0xC4     configuration data 3      payload is write data bits 31:24, then the
                                   write is made
0xC8     status request            starts a status dump
0xC9     counter clear             clears every counter and sticky flag
other    (unassigned)              none
======== ========================= ============================================

Every K word, whatever its code and on every link, is a hit boundary. The
write data bytes are held between writes, so a write that changes only the
low byte can send the address, data 0 and data 3.

Link front end
~~~~~~~~~~~~~~

Each link front end is either hunting or in sync. It hunts after reset,
after its link is enabled, and after two consecutive CRC failures.

While hunting it sends nothing. It collects groups of four data words:

* A K word ends the current group, which is discarded, and the next data
  word starts a group.
* A group with a good CRC that started on the first data word after a K
  word puts the link in sync, and the hit is delivered.
* A group with a good CRC that follows directly on another group with a good
  CRC puts the link in sync, and this second hit is delivered. The first is
  discarded.
* After a group with a bad CRC, the next data word is discarded, so that the
  word alignment slides by one.

Each discarded group, complete or partial, and each discarded single word
counts one framing error. A K word that arrives before the word to be skipped
wins, and the next data word starts a group. While hunting, a bad CRC counts
as a framing error only.

In sync, each group of four data words is a hit. A K word inside a hit
discards the partial hit and counts one framing error, and the link stays in
sync. A hit with a good CRC is delivered with its cable-delay offset added to
its time stamp (modulo 2^20), and that corrected stamp becomes the link's
last good stamp. A hit with a bad CRC counts one CRC error. If the previous
hit of the link had a good CRC, the hit is delivered with its CRC error flag
set and its time stamp replaced by the link's last good stamp. If the
previous hit also failed, the hit is discarded and counted as a CRC error,
and the link hunts again, starting a fresh group with the next data word.

A disabled link ignores its input, K words included, and a partial hit is
discarded without a count. After reset or an enable, the first data word
counts as following a K word only if that K word came after the reset or
enable, while the link was enabled.

Merge order
~~~~~~~~~~~

Two time stamps ``a`` and ``b`` are compared modulo the wrap: ``a`` is older
than ``b`` when ``(b - a) mod 2^20`` lies in 1 to 2^19 - 1. When the
difference is 0 or exactly 2^19, the item of the lower link number goes first.
Items are delivered oldest first. The merge of a group of links waits until
every link of the group that holds the merge has an item, so an item is
passed only when it is the oldest of all links that hold the merge. A link
holds the merge from the cycle after it delivers its first item (a hit or a
timeout event, good or CRC-flagged) following reset or an enable, until it is
disabled. A link that is disabled, by configuration or as silent, or that has
delivered nothing since its enable, does not hold the merge, so its first
items after reset or an enable can be late: any item of such a link that is
older than an item which entered the merge tree before the link held the
merge, since items that entered the tree while the link did not yet hold the
merge stay ahead of its items in the node buffers.

Every link must carry a timeout event at least once every 262,144 bins (a
quarter wrap, about 1,783 cycles at 136 MHz). The design keeps every item
within half a wrap of every other by the silent-link limit and the stall
bound below.

Queues and head buffers
~~~~~~~~~~~~~~~~~~~~~~~

Each link has a queue of 32 hits and a head buffer of ``HEAD_DEPTH`` hits,
from which the merge takes its items. A delivered hit goes straight into its
head buffer when the link's queue is empty, no refill of the link is in
flight and the head buffer has a free entry. Any other hit is written into
the link's queue, and a partition writes one hit a cycle. Hits that wait for
the write in the same cycle are written in round-robin order of their local
link numbers, starting after the link written last (local link 0 after
reset). For example, after a write for local link 2, hits of local links 3
and 5 that wait together are written link 3 first.

A partition reads one queued hit a cycle into a head buffer. It reads for the
link whose head buffer has the most free entries, counting reads in flight,
and takes the lower local link on a tie.

Full queues
~~~~~~~~~~~

The queue and the head buffer count only hits not yet taken by the merge;
hits taken on into the merge-node buffers and the top's stream receiver no
longer count against them. So while a link's items wait on one other link
and no third link holds the merge, it holds 32 + ``HEAD_DEPTH`` hits, two
more for each merge node that its items pass below the node where the two
links meet, and four more in the top's stream receiver when the links are in
different partitions, before its next hit waits in its front end. With
``HEAD_DEPTH`` 2:

==================================================================== =========
The two links                                                        Hits held
==================================================================== =========
local links 2i and 2i+1 of one partition                             34
both in local links 0-3, or both in 4-7, of one partition, otherwise 36
one in local links 0-3 and one in 4-7 of one partition               38
in partitions 0 and 1, or in partitions 2 and 3                      44
one in partition 0 or 1 and one in partition 2 or 3                  46
==================================================================== =========

A delivered hit that finds its queue and head buffer full waits in its front
end until a queue slot frees. If the link's next hit is complete before that,
the waiting hit is dropped and counted, and the new hit waits in its place.

Silent links
~~~~~~~~~~~~

A silent-link timer runs for each enabled link in steps of 16 cycles. It
restarts at reset, whenever the link delivers an item with a good CRC (a hit
or a timeout event), and when the link is enabled. A CRC-flagged item does not
restart it, so a link whose only traffic is timeout events is disabled if one
of them is lost or corrupted. When a step brings it to ``SILENT_LIMIT`` steps
or more (also after a write that lowers the limit), the link is disabled by
hardware: its enable bit clears, its silent flag sets, and its
silent count increases. The timer steps whether or not the rest of the
partition is busy. The steps come from a free-running 16-cycle prescaler, so
the link is disabled between (``SILENT_LIMIT`` - 1) x 16 + 1 and
``SILENT_LIMIT`` x 16 cycles after the last restart, and a delivery in the
cycle of the last step wins. A ``LINK_ENABLE`` write enables a link when its
bit goes from 0 to 1, or when the bit is written as 1 in the cycle of the
link's timeout: the link's timer restarts, and it holds the merge only from
its next delivered item. Writing 1 to the bit of a link that stays enabled
otherwise changes nothing, and its timer runs on. A link whose bit goes from 0
to 1 hunts. The silent
flags are sticky and clear only on a counter clear.

Disabling a link, by a write or as silent, flushes its waiting hit, queue and
head buffer, and any refill in flight. The drop count increases by the
number of hits flushed. Hits of the link already in a merge-node buffer are
delivered.

Epoch and late items
~~~~~~~~~~~~~~~~~~~~

The merged stream carries a 28-bit epoch that counts the wraps of the time
stamp, giving a 48-bit time ``{epoch, stamp}``. The reference is the time
stamp of the last item that was not late, CRC-flagged or not, including
timeout events that were later dropped. After reset there is no reference.
Until there is one, every item is on time and takes the current epoch.

* An item older than the reference is late. Its epoch is the current one, or
  the one before if its stamp is numerically above the reference.
* Any other item is on time. If its stamp is numerically below the reference
  the time has wrapped and its epoch is the current one plus one; otherwise it
  is the current one. Every on-time item, with or without a CRC error,
  becomes the reference and, if it wrapped, increments the epoch. A
  CRC-flagged hit carries the last good stamp of its link, a real stamp of
  that link, so it is safe to use.

A write to ``EPOCH_PRESET`` sets the epoch count and keeps the reference. If
the write meets a wrap in the same cycle, the write wins, and the item of that
cycle takes the epoch from before the write.

Windows
~~~~~~~

The output is framed in windows of 2^k bins, aligned to the 48-bit time, so
window ``n`` covers ``n * 2^k`` to ``(n+1) * 2^k - 1``. The framer keeps the
current window's start time and its k, and whether it is open (its header
sent and its trailer not yet). A new ``WINDOW_K`` takes effect when the next
window starts.

An item is at or past the end of the current window when
``(time - (start + 2^k)) mod 2^48`` is below 2^47. Items are taken in merge
order:

1. An on-time item at or past the end of the current window, or the first
   item after reset, starts a new window. If the current window is open, its
   trailer is written. The new window takes the k in ``WINDOW_K`` and the
   start ``time`` with its low k bits cleared.
2. A timeout event that is on time and has no CRC error is forwarded only if
   ``(time - last) mod 2^48`` is at least ``TIMEOUT_GAP`` x 1,024 bins, where
   ``last`` is the time of the last item written that was not late (a hit, a
   CRC-flagged hit or a forwarded timeout event), or if no such item was
   written since reset. Otherwise it is dropped and counted. A dropped event still
   moves the reference and can close a window by rule 1, but it opens none.
3. Any other item (a hit, a forwarded timeout event, a late item, a CRC-flagged
   item) is written into the current window. If the window is not open, its
   header is written first. Late timeout events are dropped and counted.

So an item can produce up to three words (trailer, header, item) and they are
written in consecutive cycles when the output FIFO has room. Empty windows
produce no words.

Back-pressure and discarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 256 words in SRAM and up to three more in its bypass
and prefetch registers, and its level counts the SRAM words. With the output
stage's four (the word on ``out_data`` included) and the framer's word
register, up to 264 words can stand ahead of a held trailer. It becomes
congested when it is full, and stays congested until it holds 128 words or
fewer. A stall counter counts cycles while the FIFO is congested. It clears
only when the merge waits for a link: in a cycle in which the framer has no
merged item and either a partition reports a link that holds the merge with
no item anywhere in the partition (front end, queue, refill or head buffer,
``strm_waiting``), or every partition reports that no link holds the merge and
it holds no item (``strm_closed``). A bubble in the merge tree, with items
still on their way, does not clear it. Both reports reach the framer two
cycles after the partition registers them. When the FIFO is congested and
the counter is at or above ``STALL_BOUND``, discarding starts:

* The framer takes one merged item a cycle and keeps its epoch, reference and
  window state up to date, but writes nothing.
* If a window was open when discarding started, its trailer is held, with the
  truncated flag set and the count of items written so far (0 if discarding
  started between the header and its first item).
* Every discarded item counts one, and every window start passed while
  discarding counts one discarded window. A timeout event that rule 2 or 3
  would drop counts as a dropped timeout event instead.

Discarding lasts until the merge waits for a link, as above, so that every
item older than the link's next item has left. It ends in the cycle after
that wait, and the stall counter clears with it; if the FIFO is still
congested the counter starts again from 0. The held trailer is then written
first. Items stay discarded until the next window start, whose
header carries the loss flag. The loss flag is set by every discard period,
and the sticky loss flag of ``status_flags`` only when an item was
discarded. So a receiver sees each window either whole, or
cut off by a trailer with the truncated flag, and knows from the loss flag
that windows were missing before a header.

Status words
~~~~~~~~~~~~

A status request on link 0 starts a dump of 138 status words: the 33
registers of each partition (addresses 0x00 to 0x20, partitions 0 to 3), then
the six top registers. A request during a dump is ignored and not counted.
A dump ends when its last word is built.
The request number of the first dump after reset is 1, and a counter clear
does not reset it. Status words take
only cycles in which the framer has no word to write, so they never delay a
hit.

The dump reads one register at a time, in the order of its words, and builds
each word in a register of the top. A word waits there until a cycle in which
the framer has no word to write and the output FIFO has room. Register 0x00
of partition 0 is read in the third cycle after the request's K word is at
the link 0 pins, and its word is built in the fourth, because that register
is always empty when a dump starts. Every further partition register is read
in the second cycle after the word before it was built. Each partition word
is built three cycles after the word before it, and each top word one cycle
after the word before it, or in either case in the cycle in which the word
before is written into the output FIFO, if that is later. So register 0x01 of
partition 0 is read in the sixth cycle after the request whatever the output
does, and later registers wait with the words ahead of them. A top register
is read in the cycle in which its word is built. A partition register is read
as it stands in its read cycle. A CRC or framing error caused by a word at
the link pins in cycle t is in its counter from cycle t+2, and a counter
clear whose K word is at the link 0 pins in cycle c shows from cycle c+3.

Output words
------------

A word transfers in each cycle in which ``out_valid`` and ``out_ready`` are
both high. While ``out_valid`` is high and ``out_ready`` low, ``out_data``
holds. ``out_data`` changes only when a new word is presented, so while
``out_valid`` is low it keeps the last word sent (0 after reset). Bits 63:62
give the word type.

Hit (type 00):

======= ================================================================
Bits    Field
======= ================================================================
63:62   00
61      late
60      CRC error
59:55   link, 0 to 31
54:25   time, bits 29:0 of the 48-bit time
24:15   source chip
14:10   channel (hit) or monitor data bits 10:6 (timeout event)
9:1     amplitude (hit), or monitor data bits 5:0 then 000 (timeout event)
0       timeout event
======= ================================================================

Header (type 01):

======= ================================================================
Bits    Field
======= ================================================================
63:62   01
61      loss: items were discarded since the previous header
60:56   k of this window
55:48   0
47:0    window start time
======= ================================================================

Trailer (type 10):

======= ================================================================
Bits    Field
======= ================================================================
63:62   10
61      truncated: items of this window were discarded
60:56   k of this window
55:52   0
51:36   items written in this window, saturating at 65,535
35:0    window number (start time shifted right by k), bits 35:0
======= ================================================================

Status (type 11):

======= ================================================================
Bits    Field
======= ================================================================
63:62   11
61:59   source: 0 to 3 for a partition, 4 for the top
58:56   0
55:48   register address
47:40   request number, counting status requests modulo 256
39:32   0
31:0    register value
======= ================================================================

Status flags
------------

All flags are registered. Sticky flags clear on a counter clear.

===== ============ ==============================================================
Bit   Name         Meaning
===== ============ ==============================================================
0     silent       a link was disabled as silent (sticky)
1     crc          a CRC error was counted (sticky)
2     framing      a framing error was counted (sticky)
3     drop         a hit was dropped at a full queue or flushed (sticky)
4     loss         items were discarded under back-pressure (sticky)
5     late         a late item was sent (sticky)
6     discarding   the framer is discarding now
7     dump         a status dump is running now
===== ============ ==============================================================

Configuration registers
-----------------------

Writes come from link 0 K words. Addresses not in the table are ignored.

========= ================ ====== ========= ===================================
Address   Name             Bits   Reset     Function
========= ================ ====== ========= ===================================
0x00-0x1F ``LINK_OFFSET``  19:0   0         cable-delay offset of link n
0x20-0x23 ``LINK_ENABLE``  7:0    0xFF      link enables of partition p (bit i
                                            is link 8p+i)
0x24      ``SILENT_LIMIT`` 7:0    150       silent-link limit in steps of 16
                                            cycles, 0 turns it off
0x30      ``WINDOW_K``     4:0    12        window size 2^k bins, k clamped to
                                            12-20
0x31      ``STALL_BOUND``  15:0   1024      stall bound in cycles
0x32      ``TIMEOUT_GAP``  15:0   64        timeout forwarding gap in units of
                                            1,024 bins
0x33      ``EPOCH_PRESET`` 27:0   (none)    sets the epoch count
========= ================ ====== ========= ===================================

A write to a partition register (``LINK_OFFSET``, ``LINK_ENABLE`` and
``SILENT_LIMIT``) takes effect in the third cycle after its data 3 word is at
the link 0 pins: the top presents it to the partitions in the next cycle, and
they take two more (see the partition ports). A link word at the pins in the
cycle of the data 3 word, or in either of the two cycles after it, still
meets the old setting. A write to ``WINDOW_K``, ``STALL_BOUND`` or
``TIMEOUT_GAP`` takes effect in the first cycle after its data 3 word is at
the link 0 pins, and a write to ``EPOCH_PRESET`` sets the epoch in the
second.

``SILENT_LIMIT`` x 16, ``STALL_BOUND`` and the spread of lag between links
(how far one link's stamps trail their arrival more than another's) must add
up to less than half a wrap (3,566 cycles) less the 21-cycle latency for the
merge order to hold. The reset values (2,400 and 1,024 cycles) leave 121
cycles, about 17,800 bins, for the spread.

Limits of the order guarantee
-----------------------------

The ordering models (:doc:`ordering_models`) found six cases in which the
first rules let two items meet more than half a wrap apart, or left the epoch
wrong. Four of them changed the rules above: a link holds the merge only from
its first item after an enable, the silent timer restarts only on items with
a good CRC, every on-time item moves the reference, and discarding lasts
until the merge waits for a link. Two remain limits of the guarantee, since
no rule inside the block can see them:

* The silent limit, the stall bound and the spread of lag between links'
  stamps and their arrival must add up to less than half a wrap (see the
  configuration registers). With ``SILENT_LIMIT`` at 0 a dead link holds the
  merge until it is disabled by a write, so order and epoch then hold only
  while every enabled link keeps sending.
* The epoch counts only the wraps that the merged stream shows. If every link
  is disabled or silent for half a wrap or more, no item shows the wraps in
  between, and the epoch of the next item can be off by whole wraps. The
  late flag of the first item after such a gap follows the rules above.

A link disabled in the cycle in which its head is popped lets the popped hit
go on. It is not counted as flushed.

Status registers
----------------

Each counter is 16 bits wide, saturates at 65,535 and clears on a counter
clear. A counter shows an event from the second cycle after the event at the
latest. Addresses not in the tables read as 0. Partition registers (source 0 to 3) are, for local link ``i`` of the
partition (link 8p+i):

========== ===================================================================
Address    Value
========== ===================================================================
4i+0       drop count: hits dropped at a full queue or flushed
4i+1       CRC error count
4i+2       framing error count
4i+3       silent count: hardware disables
0x20       bits 7:0 link enables, 15:8 links in sync, 23:16 silent flags
========== ===================================================================

Top registers (source 4):

========== ===================================================================
Address    Value
========== ===================================================================
0          late items written to the output FIFO
1          CRC-flagged items written to the output FIFO
2          timeout events dropped
3          windows discarded
4          items discarded
5          epoch count, bits 27:0
========== ===================================================================

Requests that meet
------------------

* Equal time stamps, and stamps exactly half a wrap apart: the lower link
  goes first.
* A configuration write and a status read of one register in one cycle: the
  read returns the value before the write.
* A counter increment and a counter clear in one cycle: the clear wins.
* A counter increment and a status read in one cycle: the read returns the
  value before the increment.
* A status request and a counter clear on link 0 are K words, so they cannot
  meet. A clear during a dump clears counters not yet read.
* SRAM port A and port B on one slot: never in one cycle. A queue or FIFO
  slot is written no earlier than the cycle after it was read, and read no
  earlier than the cycle after it was written.
* A full queue with a free head entry: the hit waits in its front end, as
  under Full queues. It is never written over a slot still to be read.
* A link disabled while a hit is assembled: the partial hit is discarded
  without a count, and queued hits are flushed and counted.
* A ``WINDOW_K`` write in the middle of a window: the open window keeps its
  k, and the next window starts with the new one.
* A silent-link timeout and a ``LINK_ENABLE`` write in one cycle: the write
  wins, whichever way it sets the bit. No silent flag or count is recorded,
  and a link whose bit is set is enabled again: its timer restarts and it
  holds the merge only from its next delivered item. The link stops holding
  the merge in the same cycle as it would on the timeout alone, so a hit
  that waited only for it leaves in the same cycle whether the write came
  before the timeout, with it or after it.
* A silent-link timeout and a counter clear: the silent flag, the silent
  count and the sticky silent flag move together, so either all three show
  the disable or none does. The link stays disabled.

Reset
-----

``rst_n`` resets the whole block, the top and all four partitions, which each
synchronize it on their own and may leave reset one cycle apart. Every
register takes its reset value: configuration registers as above, counters
and flags 0, front ends hunting, queues and buffers empty, no reference, no
window, FIFO empty. While a level is in reset no port of it accepts or
presents a transfer. In the top, ``out_valid``, ``strm_ready`` and every
``cfg_valid`` and ``stat_valid`` are 0, and the link 0 tap ignores words. In
the partition, ``strm_valid`` is 0, link words are ignored, and the captured
copy of ``strm_ready`` is held at 0. A link word in the first cycle after the
reset of its partition ends is taken, and a link 0 K word in the first cycle
after the top's reset ends is decoded.

Partition ports
---------------

The partition ``evb_part`` holds links 8p to 8p+7 as local links 0 to 7 and
does not know its index p.

================== ===== ====== ===================================================
Port               Dir   Width  Function
================== ===== ====== ===================================================
``clk``            in    1      clock
``rst_n``          in    1      asynchronous reset, active low
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs, 0 in the RTL
``link_data``      in    128    local link i word on bits 16i+15:16i
``link_k``         in    8      K flags
``link_valid``     in    8      word strobes
``strm_data``      out   64     merged item
``strm_valid``     out   1      item present
``strm_ready``     in    1      credit from the top
``strm_closed``    out   1      no link holds the merge and no item held
``strm_waiting``   out   1      a link holds the merge with no item in the partition
``cfg_valid``      in    1      configuration write strobe
``cfg_addr``       in    8      local configuration address
``cfg_wdata``      in    32     write data
``stat_valid``     in    1      status read strobe
``stat_addr``      in    8      local status address
``stat_data``      out   32     read data
``stat_flags``     out   4      sticky silent, CRC, framing and drop flags
================== ===== ====== ===================================================

Every output is driven by a register, and every input is captured in a
register before use.

Stream: ``strm_valid`` is a push. The top takes every item presented. The
partition presents an item in cycle t only if ``strm_ready`` was high in cycle
t-2, and one item at most for each such cycle. The top keeps ``strm_ready`` high only
while it can take every item that the partition may still send. The item is
``{hit bits 63:8 with the corrected stamp, local link (3 bits), CRC error,
4'b0}``. ``strm_data`` changes only when an item is presented, and keeps
the last item while ``strm_valid`` is low.

``strm_closed`` is high while no link of the partition holds the merge and
the partition holds no item. It rises in cycle e+4, where e is the first
cycle in which no link holds the merge and every head buffer is empty, one
cycle for each level of the merge tree and one for the port register. An
item still in the tree then only delays it to the cycle after the item is
presented on ``strm_valid``, because each node closes as soon as its last
item moves up. Otherwise ``strm_closed`` follows a change of state by up to
six cycles; an item that a link delivers first after its enable can
therefore be passed late, as the merge rule allows.

At the block pins this gives a fixed delay. When a write whose data 3 word is
at the link 0 pins in cycle t disables the last link of a partition that
holds the merge, the partition closes in cycle t+3 and ``strm_closed`` rises
in cycle t+7, even if that link's last hit ended in cycle t and is still in
the tree. A hit of another partition that waited only for this one is then
on ``out_data`` in cycle t+16, when the output is idle and the hit needs no
trailer or header ahead of it.

``strm_waiting`` is high while at least one link holds the merge and has no
item anywhere in the partition (front end, queue, refill or head buffer). It
follows a change of state by up to two cycles. The top uses it to end
discarding.

Configuration: a write presented with ``cfg_valid`` in cycle t takes effect
in cycle t+2. Local addresses: 0x00-0x07 link offsets, 0x08 link enables, 0x09
silent limit, 0x0F counter clear (data ignored).

Status: a read presented with ``stat_valid`` in cycle t shows the value on
``stat_data`` from cycle t+2 until the next read. Local addresses are as in
the partition status registers above.
