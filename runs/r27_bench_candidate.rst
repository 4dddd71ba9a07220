r27: a candidate testbench with a fixed draw order
==================================================

The locked testbench's ``random_hit`` makes its four random draws inside the
argument list of one call, so its hits depend on the order in which a
simulator evaluates arguments. Sign-off's simulator evaluates them right to
left and the project's four-state simulator left to right. In the second
order the unmutated ``stall`` run fails one check of the reference model
(r25): its stall count ran 47 cycles ahead of the design's, against a
slack of 40::

    CHECK FAILED [cycle 32010] discarding started in cycle 32010, expected about 31963 (stall count since cycle 30939, stall bound 1024)

This run records the cause, a candidate bench in ``tb/next/`` that fixes the
draw order and the model's estimate, and its runs on the RTL of commit
b337679 in both simulators.

Cause
-----

A one-off probe of the framer and of the model's FIFO estimate in the
failing run (not in the repository) shows that the fourth discarding episode
ended at cycle 30,625, and that the framer then dropped the next 26 items, up
to the window start at cycle 30,655 (Agusan-EVB interface, Back-pressure and
discarding: items stay discarded until the next window start). The estimate
takes its words from the model's eager reading, which never discards, so it
counted those items as words to write. It saw the output path full from
cycle 30,939, while the design's FIFO became congested at 30,984. Because
the estimate still saw words waiting in the framer, it did not count either
merge wait, at cycles 30,910 to 30,911 and 30,950 to 30,953, although the
design's framer had no item in both. The design's stall count was already
0 in those waits, since its FIFO was not yet full. What the estimate missed
was the empty framer that the waits show, not a clear of a running count as
r25 put it.

Change
------

====================== ======================================================
File                   Change
====================== ======================================================
``evb_tb.sv``          ``random_hit`` makes each draw in a statement of its
                       own: monitor, amplitude, channel, then chip
``evb_ref_model.sv``   when ``status_flags[6]`` falls, the words of the items
                       that the framer drops up to the next window start leave
                       the FIFO estimate
``evb_tb_pkg.sv``      unchanged copy
====================== ======================================================

The draw order is the right-to-left order in which sign-off's simulator
evaluated the argument list, the same order that ``verif/tb_draw_order.py``
writes. Sign-off's runs therefore keep today's stimulus. In sign-off's
simulator, the logs of all twelve runs equal the locked bench's line for
line, apart from run times and the line number of ``$finish``. No other
statement of the bench draws more than once.

The end of discarding lies one cycle before ``status_flags[6]`` falls. In
steady traffic, no item reaches the framer sooner than 11 cycles after the
model merges it. The model therefore treats items merged in the last
``WRITE_DELAY`` + 2 cycles, and items merged later, as dropped up to the
first item that starts a window. The words of older items were already
counted as written when the estimate restarted at the end of discarding. In
``stall``, the first dropped item was merged 7 cycles before the pin fell
with the left-to-right draws and 11 cycles before in sign-off's order. The
last item taken while discarding was merged 14 and 18 cycles before. With
the change, the failing run's estimate has written every word produced by
the time of both merge waits, so it counts them, and it sees the path full
from cycle 30,975. No check, slack, limit or message changed. The model's
estimate of when the design's merge passes each item is also unchanged.

The model's stall count at each rise of ``status_flags[6]``, less the stall
bound, changes as follows (the check allows -40 to +40):

==================================== ================= ============ =========
Stimulus                             Rise              Locked model Candidate
==================================== ================= ============ =========
left-to-right draws (locked bench)   stall 4, 23,471   +27          +11
left-to-right draws (locked bench)   stall 5, 32,010   +47, fails   +11
sign-off's order (candidate bench)   stall 4, 23,506   +19          +11
sign-off's order (candidate bench)   stall 5, 32,001   +6           +6
==================================== ================= ============ =========

The other five rises (stall 1 to 3, config 1 and 2) give the same figure
with both models: +1, +8, +12, +14 and +21 with the left-to-right draws, and
-3, +7, +17, +25 and +25 in sign-off's order. The mixed pairs (locked bench
with the candidate model, candidate bench with the locked model) are
comparison runs in the four-state simulator and belong to neither bench.

Runs
----

The runs used a fresh clone of b337679 with ``build/`` linked to an empty
folder, and one simulator at a time. The locked bench's bench and coverage
checks ran first for comparison. The three files of ``tb/next/`` were then
copied over the clone's ``tb/``::

    signoff run signoff/evb_top.toml --only lock,design,bench,coverage -j 2 --out build/signoff/top_bench_locked
    cp tb/next/*.sv tb/
    signoff run signoff/evb_top.toml --only lock,design,bench,coverage -j 2 --out build/signoff/top_bench
    signoff run signoff/evb_part.toml --only lock,design,bench,coverage -j 2 --out build/signoff/part_bench

The bench checks took 196 s at the top and 184 s at the partition, against
174 s for the locked bench at the top. The lock check did not apply in the
clone. It found no locked copy beside it and reported not applicable, not a
failure, so it is no evidence for or against the candidate, which differs
from the locked bench by design.

For the project simulator's order, each of the twelve runs ran alone in the
project's four-state simulator with the simulator command of ``make
mutant-trace`` (``TRACE_ORDER=plain``). The top was ``evb_tb``, without the
trace wrapper, and the files came from each level's bench build in the clone
(``FUNCTIONAL`` and ``UNIT_DELAY`` defined, the SRAM model, the RTL and the
bench, without sign-off's probe file), with the bench's plusargs ``+test=NAME
+seed=1 +period_ns=7.35``. Both levels run the same RTL below ``evb_top``.
The simulator's exit status does not show a failed run, so the bench's
verdict line decides each run.

========= ======= ================ ================ ============ ============
Run       Cycles  Candidate,       Candidate,       Locked,      Locked,
                  sign-off's       four-state       sign-off's   four-state
                  (top, part)      (top, part)      (top)        (top)
========= ======= ================ ================ ============ ============
workload  9,211   PASS, PASS       PASS, PASS       PASS         PASS
latency   4,936   PASS, PASS       PASS, PASS       PASS         PASS
idle      10,932  PASS, PASS       PASS, PASS       PASS         PASS
stall     34,855  PASS, PASS       PASS, PASS       PASS         FAIL (+47)
silent    27,477  PASS, PASS       PASS, PASS       PASS         PASS
framing   7,202   PASS, PASS       PASS, PASS       PASS         PASS
crc       8,722   PASS, PASS       PASS, PASS       PASS         PASS
config    18,633  PASS, PASS       PASS, PASS       PASS         PASS
wrap      7,740   PASS, PASS       PASS, PASS       PASS         PASS
overflow  20,954  PASS, PASS       PASS, PASS       PASS         PASS
burst     8,648   PASS, PASS       PASS, PASS       PASS         PASS
reset     5,714   PASS, PASS       PASS, PASS       PASS         PASS
========= ======= ================ ================ ============ ============

The cycle counts are the candidate's. They equal the locked bench's in
sign-off's simulator. With the candidate, the four-state simulator's bench
and model lines equal sign-off's in every run, so both simulators now run
one stimulus. The locked bench's left-to-right draws give other counts, for
example 34,859 cycles for ``stall``. With the candidate model on those
draws, all twelve runs pass.

Coverage of the candidate, equal to the locked bench's (the top's from the
clone's comparison run, the partition's from r25):

=========== ======================= =======================
Level       Lines                   Branches
=========== ======================= =======================
top         99.8% (804 of 806)      99.1% (329 of 332)
partition   99.5% (376 of 378)      97.9% (137 of 140)
=========== ======================= =======================

Mutants
-------

Sign-off's mutant check ran on the same clone with the candidate over
``tb/``, alone on the machine, the partition on one core and then the top
on four::

    signoff run signoff/evb_part.toml --only mutants -j 1 --out build/signoff/cand_part_mutants
    signoff run signoff/evb_top.toml --only mutants -j 4 --out build/signoff/cand_top_mutants

=========== ========== ============== ============== =======================
Level       Time       All            Control        Survivors
=========== ========== ============== ============== =======================
partition   915 s      26 of 30       19 of 20       21, 22, 26, 27; 105
            (1 core)   (86.7%), 17
                       proved
top         570 s      27 of 30       19 of 20       5, 8, 24; 95
            (4 cores)  (90.0%)
=========== ========== ============== ============== =======================

Both equal the locked bench's figures of r25, with the same survivors. The
proof that mutant 17 changes no output ended well inside its CPU limit::

    17,all,equivalent,,"rtl/evb_link_rx.sv:269: '!in_sync && word_count == 2'd0 && !skip_next' stuck at 1 in ..."
    Networks are equivalent.  Time =    11.80 sec

After these runs a comment of the candidate model gained the interface
section it follows; no statement changed.

Not run
-------

* ``make mutant-trace`` itself, which needs a mutant check's folder. The
  four-state runs above used its simulator command directly.
* Every sign-off check other than lock, design, bench, coverage and
  mutants.

Weaknesses
----------

* The ``WRITE_DELAY`` + 2 cycles rest on latencies seen in these runs. Items
  that the model merges in one burst with a link's first item, after a reset
  or an enable, reached the framer 6 to 10 cycles after the model's merge in
  ``framing`` and ``reset``. If such an item starts a window and the framer
  takes it before the end of discarding, the model ends the drop too early.
  If the framer takes a window start after the end that the model merged
  more than 12 cycles before the pin fell, the model keeps dropping after
  the design has stopped, and the estimate starts late. In sign-off's order,
  the item that ended the drop was merged 11 cycles before the pin fell, one
  cycle inside the bound.
* In these runs the change moved three discarding starts, all in ``stall``.
  The estimate still runs up to 17 cycles ahead of the design in ``stall``
  and 25 in ``config`` in sign-off's order, which the change does not
  touch.
* With the draws fixed, the left-to-right stimulus that showed the fault
  survives only as a comparison run of the locked bench with the candidate
  model. No bench run covers it.
* The four-state runs took the SRAM model from the clone's sign-off build
  folder and ran seed 1 only, as sign-off does.
