r06: whole sign-off run of the partition at HEAD_DEPTH 2
========================================================

``signoff run signoff/evb_part.toml`` on the r05 layout, 37 minutes on this
machine. The verdict was ``SIGNOFF FAIL``: 24 checks passed, and bench,
coverage, mutants, gatesim and record failed.

Passed, with the figures that sign-off measured::

    slack        setup +0.826 ns (func, slow), hold +0.048 ns (func, fast)
    clocks       skew 0.240 ns, port skew 0.076 ns, latency 1.47 ns, slew 39 ps
    power        38.1 mW on the workload window (clock 19.3 mW, sequential 18.0 mW)
    ir           0.05% (0.6 mV), fed over the TopMetal1 supply pins
    drc, lvs     0 markers; SRAMs as the kit's black boxes
    routing      0 router violations, 1,551 mm of signal wire
    placement    utilisation 74.4% as sign-off counts it (cells and SRAMs)
    size         20,283 synthesized cells, 4,216 registers

The failures::

    bench    run/test=framing: expected hit(link 18 time b08c5 ...), seen hit(link 8 time b0861 ...)
    bench    run/test=overflow: expected no word (the model has no item ready), seen hit(link 12 ...)
    gatesim  fails from ones: evb_strm_in.sv:150: Assertion failed in evb_tb.dut.g_receiver[0].u_strm_in
    record   runs/signoff.csv has no row for evb_part

The two bench runs failed on testbench checks that were being extended at
the time of the run (the run read the working copy of the testbench), so
they say nothing of the committed testbench. Coverage and mutants need a
passing bench and failed with it. The gate-level failure was the stream
receiver's credit assertion firing from the all-ones start before the reset
had acted. The RTL now passes the clock through every gate while its level
is in reset and keeps its assertions quiet in reset. The record row is
written by a run with ``--record``.

The IR figure rests on ideal supplies at the partition's TopMetal1 pins, so it
is the partition's own share only. The top's grid and drop were not run.
