r01: first synthesis of both levels
===================================

The first synthesis of the full RTL (commit 0a51c14, ``HEAD_DEPTH`` = 3) at
the slow corner, with the layer LEF for wire loads and kept registers.

============ ======= ======= ============ ============ ================= =============
Level        Cells   Flops   Clock gates  Std-cell     WNS ideal clock   WNS layout
                                          area (um2)   (ns)              estimate (ns)
============ ======= ======= ============ ============ ================= =============
evb_part     22,750  4,680   13           392,040      -0.32             +0.02
evb_top      10,514  2,655   25           200,797      -0.16             +0.05
============ ======= ======= ============ ============ ================= =============

The partition count includes its two SRAMs, the top count its two SRAMs and
the four partition boxes. The partition is 5,750 cells above the
specification's estimate of 17,000, and the flops are 580 above the plan's
4,100. The flop split is about 1,390 in the head buffers, 1,290 in the link
front ends (456 of them in the pending-hit registers, which the estimate did
not count), 910 in the merge nodes and output register, 584 in counters and
160 in offsets.

Synthesis inferred no fine clock gates. With the test-mode bypass of the
reset synchronizer in the reset path it takes no register enable as a gate
condition, so every enabled register group became a flop with a feedback mux.
A trial with the bypass removed (not kept) gave 751 inferred gates over 4,195
register bits and 18,261 cells. Fine gating stays open until the reset path
is changed so that synthesis accepts it.

The worst ideal-clock paths were a head-buffer valid into the queue SRAM's
write data (partition) and the epoch preset decrement, built as a ripple
chain (top). Both close at the layout estimate.

Both netlists were proved equal to their RTL by the equivalence check (7.5 s
and 3.6 s). A netlist copy with one changed gate in the status decode was
found not equal in 32 s. One with a changed gate in a queue pointer compare
ended undecided after the 17-minute budget, which fails the make target but
shows that deep faults can take the whole budget.
