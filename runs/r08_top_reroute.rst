r08: both levels again after the clock-gate reset change, top route overflow
============================================================================

The change that lets every clock gate pass the clock while its level is in
reset adds an OR gate in front of each gate enable. Both levels were laid
out again from synthesis with the r05 scripts.

The partition routed as before: setup +0.824 ns at the slow corner, hold
+0.079 ns at the fast corner, 26,680 cells, 500,618 um2, no DRC marker.

The top stopped before detailed routing, since the flow starts it only from
a global route without overflow::

    Global route overflow after repair: 1
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion ... u_out_stage.shown_word[18]
    bbox = (1512.0000, 208.8000) - (1519.2000, 216.0000)

The edge lies in the south channel, where the output stage runs from the
spine to the south pins. A first fix lowered the reserve on Metal2 and Metal3
for the channel region alone (a region adjustment of 0.05). The overflow
rose to 519 tracks on 218 edges, all in that region, so the region setting
does not act as the layer setting does, and it was taken out. The top's rows
are about a quarter full, so the reserve for pin access on Metal2 and Metal3
was lowered from 0.2 to 0.15 for the whole top instead. The global route then
had no overflow, and detailed routing ended with no violation.

=========== ============ ============ ============ ============ ========= ===== ======= ============
Level       Setup slow   Hold slow    Setup fast   Hold fast    Overflow  DRC   Cells   Area (um2)
=========== ============ ============ ============ ============ ========= ===== ======= ============
evb_part    +0.824       +0.223       +1.624       +0.079       0         0     26,680  500,618
evb_top     +0.719       +0.224       +2.248       +0.084       0         0     15,581  303,986
=========== ============ ============ ============ ============ ========= ===== ======= ============

Slack in ns from the flow's own extraction, the top timed by the partition's
routed views.
