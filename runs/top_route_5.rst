Top closed against flat timing
==============================

Run top-route-5 lays the top out again with the two fixes of the hand-off
check's scan items and the three changes that keep flat timing met with
them. The trials that led here, and why each alone was not enough, are in
`Scan items of the hand-off check <handoff_trials.rst>`_. The partition is
unchanged, byte for byte the layout of clean-2.

Changes
-------

================================= ===================================================
change                            reason
================================= ===================================================
a BUFx4 beside each of the 32     the top's view held up to 95 um of their wire on the
partition scan inputs             pin (``scan_in[14]``, 5.6 ps)
BUFx12f on the partitions' clock  the partition's view holds 75 um of its clock wire as
pins                              one 11.9 fF load, which a BUFx6f leaf reads 3.4 ps
                                  slower than flat timing (``scan_out[12]``, 5.3 ps)
a fixed ``rst_n`` trunk of five   the views credit the reset pins with the partition's
BUFx12f along the spine           insertion less its reset path (179 ps), so the
                                  repairs left whatever chain the placer strung
MAC credit registers one buffer   flat timing counts the credit outputs from the
earlier in the tree, on 28        partitions' flops, some 80 ps before these registers
buffers of their own
routed stages: MAC and PCS        flat timing's reference is about 30 ps before the
outputs 30 ps tighter, MAC        top registers' mean that layout sees, and the
inputs 15 ps more for hold        routed repair closes to it
================================= ===================================================

The old reset branch behind one buffer at the pin had stopped working
when timing-driven placement began to buffer ``rst_n``, because its script
found no partition pin left on the port's net. The trunk replaces it and
is held with ``dont_touch``. The credit registers move up two levels and
take one new buffer for each lane and upper net, since one level alone
put them straight on the upper nets and broke the sign-off's clock slew
limit at TT (72.7 ps against 60).

Results
-------

=========================== ================= ===================
figure                      clean-2           top-route-5
=========================== ================= ===================
layout setup, SS (routed)   +20.0 ps          +6.3 ps
layout hold, FF (routed)    +5.3 ps           +5.1 ps
flat setup, SS              +20.0 ps          +6.3 ps
flat hold, FF               +4.3 ps           +6.0 ps
flat ``rst_n`` to the far   +38.7 ps          +41.1 ps
partitions
hand-off check              154 of 156        156 of 156
hand-off worst gap          5.6 ps            4.3 ps (scan_out)
top cells after routing     33,272            32,160
top cell area               4,656 um2         4,573 um2
top sign-off setup, SS      +34.0 ps          +50.5 ps
top sign-off hold, FF       +4.2 ps           +4.9 ps
top drop at peak            1.27% / 1.21%     1.34% / 1.21%
own IR map, both levels     2.216% / 1.786%   2.313% / 1.904%
power, whole block          404.4 mW          403.6 mW
=========================== ================= ===================

On the working build the top passes the sign-off command whole::

  SIGNOFF PASS fxs_top: 31 passed; not applicable: frozen, antenna, record

The record check was not applicable because this run wrote the top's
figures to runs/signoff.csv. The partition, unchanged, was judged again
on its rebuilt GDS (SIGNOFF PASS, 30 checks, record passed), since the
GDS writer's time stamp made the old run's GDS differ. Flat timing, the
hand-off check (156 of 156) and the other own checks (scan shift,
four-state runs, BIST, targets, idle ratio, IR map) pass. No clean run of
this commit has been made yet.

The flat setup margin is smaller than clean-2's, and the worst flat path
is now one of the top's own, ``u_group_timer.period_pending`` to
``u_col7.grp_cmd_set_period`` at +6.3 ps, which layout reads the same. The
layout still closes to the partitions' views, and the routed-stage budgets
stand in for flat timing only where the trials showed a difference.
