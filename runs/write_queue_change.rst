Write queue change
==================

The reference model showed a block lost with every client within its
credits: with a calendar switch in flight, seven clients put 17 writes in a
row into one bank, and that bank's FIFO of 16 entries dropped the last one.
No bound with skips held the depth of 16 either, except with the low mark
at 2 rounds and no switch. The RTL was therefore changed after the freeze,
and both levels were laid out again (runs phy-route-5 and top-route-7).
The partition passes the sign-off command whole. The top passes 30 of its
31 checks and fails ``electrical`` on one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The cause was not found before the session's end and the item stands in
``signoff/pending``. Top setup +34.9 ps at SS, hold +5.9 ps at FF, power
394.1 mW, drop 1.39% at peak.

Cause and fix
-------------

A FIFO for each bank must hold the worst stretch for that bank, and an
entry can wait behind all of it. Both limits grew with the skips of rules 3
and 4, which start a run at a distance from the reader that the low mark
sets. The fix takes both apart:

- The lead grew from two rounds to four, and the low mark is fixed at the
  lead. A skip then starts from less than 80 slots ahead and lands at 80 or
  more, so the earlier runs of a stretch lie in a window no longer than the
  reader's own move. The bound with skips and a switch comes to 27 entries
  kept for one bank (14 without a switch).
- The four queues together never keep more than one of them can, so the
  four FIFOs of 16 became one store of 29 entries with a linked list for
  each bank. A queued write is made by cycle ``a + 31`` against the read of
  its position in ``a + 40`` at the earliest.
- The review of the change (rows W1 to W3 of the design review) found that
  a window across the boundary holds one position less of each slot, so a
  client's pool while a switch is pending is now 19 times the smaller slot
  count instead of 20. The same fault stood before the change at the reset
  low mark.

Checks on the change: the model's worked case keeps 17 entries in bank 0
and drops nothing, the facts of the bound were checked on the model's
writer with no exception, and the exhaustive search of short stretches
stays at or below the bound without skips. The twelve bench runs pass at
both levels, the queue run drives the worst pattern without a switch and
the case of the lead, the switch run drives the pending pool's worked case
(19 blocks placed, no drop), and all eight long runs pass.

Layout
------

Synthesis of the changed partition gave fewer registers and less area, but
the partition outline is derived from the synthesized area, and the
derived outline shrank to 115.776 x 112.32 um. That would have moved every
partition and the bump map of the top, so the floorplan settings now keep
the frozen outline of 122.688 x 112.32 um while the derived one fits in it.
The script stops when it does not, which was seen on an outline of
110.592 x 95.04 um.

Three top runs and one partition sign-off then failed before the layout
that closed:

===================== ======================================================= ================================
try                   what failed                                             fix
===================== ======================================================= ================================
top-route-6a          flat ``rst_n`` -26.5 ps: the partition's synchronizer    the synchronizer is placed at
                      stood 55 um from its pin behind two BUFx2 (101 ps)        the ``rst_n`` pin
top-route-6b          flat ``rst_n`` -14.2 ps: the port buffer at the pin      the net is kept from buffering
                      cost 57 ps, and the mean clock arrival was 48 ps later   (``dont_touch``)
top-route-6c          global route -138 ps (the clk port drove 440 um of       tree cells at most 120 um apart
                      wire to a root at the spine's east end, 216 ps of wire,  (``-distance_between_buffers``)
                      a 671 ps slew)
phy-route-5a          sign-off ``electrical``: ``rst_n`` met logic with no     an LVT BUFx6f at the pin, kept
                      buffer, which 6b's fix had left (flat ``rst_n`` was      from the repairs
                      +42.6 ps without it)
===================== ======================================================= ================================

Moving the root buffer to the pin by script after the tree was built did
not hold (two tries), because the legalizer returned it to the spine's east
end, so the bound on the distance between the tree's cells replaced it.

Results
-------

The figures before the change are those of clean-3 (commit 420c92d).

=============================== ================== ==================
figure                          before             after
=============================== ================== ==================
partition registers, synthesis  8,694              6,327
partition cells, synthesis      29,558             31,143
partition cell area, synthesis  4,819 um2          4,588 um2
partition cells, routed         36,248             35,737
partition utilization, routed   53.6%              49.1%
partition setup, sign-off SS    +36.7 ps           +27.2 ps
partition hold, sign-off FF     +15.9 ps           +13.2 ps
partition power, TT             47.4 mW            46.1 mW
partition drop at peak          0.31%              0.29%
top cells, routed               32,160             32,085
top cell area, routed           4,573 um2          4,762 um2
flat setup, SS                  +6.3 ps            +16.9 ps
flat hold, FF                   +6.0 ps            +6.3 ps
flat ``rst_n``                  +41.1 ps           +26.5 ps
hand-off check                  156 of 156, 4.3 ps 156 of 156, 4.0 ps
own IR map, both levels         2.313% / 1.904%    1.970% / 2.284%
idle-to-full power              9.54%              9.86%
=============================== ================== ==================

The partition's worst path in layout now runs from a bank's head register
through the store's 29-way multiplexer to the bank's write address, which
layout met by 11.8 ps to 24.9 ps over the runs. The SRAM's pins are timed
on its typical view only, so those figures are estimates. The long runs
passed with the changed RTL (8 of 8), and the own checks of the layout
pass: scan shift 41 of 41, four-state 5, BIST 12, targets 8, power ratio,
IR map 34 of 34 and the hand-off check.
