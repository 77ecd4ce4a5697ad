Partition clock trunk
=====================

The credit unit's change gave a new partition layout (phy-route-7). Its
timing views put the partition's clock insertion about 10 ps below that of
release 1.2 (longest tree path 246.6 against 255.7 ps at SS) and moved its
PCS outputs 31 ps later and its credit outputs 36 ps earlier. The top's
flow, unchanged, then failed at global route (top-route-16).

Cause
-----

The tree builder balanced the partitions' clock pins, with the insertion of
their views, against the top's registers. On the new views it no longer
mixed the two. It hung all 4,298 top registers on one subtree rooted at the
spine's west end, which reached the east columns over 308 um of unbuffered
wire with a slew of 491 ps, and it reported a skew of 171 ps against 61 ps
on release 1.2's views:

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 171.1 ps, and routing may add 35.4 ps.
   491.1  164.2  486.1 ^ clkbuf_6_1_0_clk/A (BUFx8_ASAP7_75t_L)
   -128.0   slack (VIOLATED)   u_col7.pcs_enable -> pcs_block1[511], global route

Measured at the tree, the lane registers stood at 634 to 649 ps and the
east columns at 700 to 760 ps, against 552 to 600 ps for all of them in
release 1.2. The same placement with release 1.2's views gave a skew of
79 ps, and with the new views but release 1.2's tree paths 90 ps, so the
insertion in the views alone tipped the tree. Moving that insertion by 4
and 8 ps gave skews of 186 and 106 ps. The builder's result was not stable
against a change that every partition layout brings, and neither a larger
``-max_skew``, ``repair_clock_tree`` nor ``repair_clock_nets`` mended it.

Fix
---

``flow/top/clock_tree.tcl`` now keeps the partitions off the builder's
tree. Their clock pins hang on a trunk of their own in the middle of the
spine, an H-tree from a centre buffer with one buffer under each column's
pins, so every partition sees the same wire from the centre. The builder
balances the top's registers alone, without regard to the data paths
(built for timing, that tree clocked the east columns 80 ps after the
lanes and cost the credit paths back to the lanes as much). The flow then
measures the tree and corrects it:

- Behind each clock gate the registers are moved to a target against the
  mean arrival of the top's registers, by delay buffers ahead of the gate
  or by taking its clock one level higher. The builder left the columns'
  gated registers from 73 ps before to 58 ps after the mean. The lanes aim
  20 ps early, for the hold of the MAC inputs, and the columns' gated
  registers from 0 ps in the west columns to 45 ps late in the east ones,
  for the feed of about 400 um from the lanes and the control block.
- Each band of 48 um of a lane's credit registers gets a buffer of its own,
  set 15 ps early, and a PCS enable more than 35 ps late takes its clock a
  level higher. Sign-off holds these port registers within 47 ps of the
  mean.
- Last, delay buffers at the foot of the earlier tree set the partitions'
  flops (pin plus the mean of the view's tree paths) 45 ps ahead of the
  top's registers. Done before the other moves, this lead grew with the
  buffers that they add, and flat timing then missed the PCS outputs of
  the far columns by 72 to 109 ps and the MAC inputs' hold by 25 to 65 ps
  (top-route-21 and 23).

The post-route ECO stage also takes 130 ps off the budget of the two BIST
result outputs. Flat timing counts that budget from the mean of all flops,
most of them in the partitions, and in top-route-26 it found
``test_bist_done`` 35.4 ps short where the stage's own timing saw 61.1 ps
to spare. The stage resized six cells on the path and rerouted nine nets,
and flat timing then met it.

============ ================================================ ============ ============ ===============================
run          tree                                             global route routed       result
============ ================================================ ============ ============ ===============================
top-route-16 builder, partitions as sinks                     -128.0 ps    not reached  stopped
top-route-17 trunk, lead 50 ps                                +10.8 ps     +18.8 ps     port skew 68 ps, flat hold -0.1
top-route-18 as 17, lanes, credits and enables placed          -9.4 ps      +9.7 ps      clock slew 64 ps, flat -11.0
top-route-19 as 18, credit buffers by band, lead 35 ps         -76.3 ps     not reached  stopped
top-route-20 as 19, every gated branch placed                 -68.0 ps     not reached  stopped
top-route-21 as 20, east columns 30 ps late                   +0.4 ps      +16.0 ps     flat -71.9 setup, -25.2 hold
top-route-22 as 21, lead 0 ps                                 -70.8 ps     not reached  stopped
top-route-23 as 21, built for timing                          -0.0 ps      +10.0 ps     flat -109.4 setup, -65.3 hold
top-route-24 as 23, lead 30 ps set last                       -95.9 ps     not reached  stopped
top-route-25 as 21, lead 45 ps set last                       -77.6 ps     not reached  stopped
top-route-26 as 25, east columns 45 ps late, BIST outputs ECO -22.3 ps     +10.9 ps     flat met, see below
============ ================================================ ============ ============ ===============================

Global and routed figures are the layout's own slack at SS. Between
top-route-19 and 25 the same long spine paths decided global route: from
the lane select registers and the group timer to the far columns' input
and field registers, about 410 um with 450 to 650 ps of repeaters, and the
credits back to the lanes. Their margin moves by tens of picoseconds with
the columns' place in the tree, and global route stops past 30 ps.

In top-route-17 the lanes stood 62 to 78 ps before the mean, and the
sign-off check failed on 1,113 of 1,282 port registers. In top-route-18
one credit register's clock slew read 64 ps at TT, since each lane's
credit registers span the spine's height beside their pins.

Top-route-26 is the layout of this change. A whole sign-off run of it
passed, with the partition of phy-route-7:

.. code-block:: text

   SIGNOFF PASS fxs_top: 31 passed; not applicable: frozen, antenna, record
   port_skew/func/SS/clk 0.035779 ns (at most 0.04705) ... 0 of 1282 port registers over
   port_skew/func/FF/clk 0.044306 ns (at most 0.04705), u_col1.pcs_enable$_DFF_P_/CLK at 0.3557, mean 0.3114
   slew/func/TT 40.892 ps (at most 60)
   drop/VDD 1.4729 % (at most 2), 10.3 mV at clkbuf_0__05921_ (6.048, 168.48)

=============================== ============= ============
figure                          top-route-14  top-route-26
=============================== ============= ============
sign-off setup, SS              +55.3 ps      +36.8 ps
sign-off hold, FF               +10.6 ps      +10.5 ps
port register skew (worst)      24.3 ps       44.3 ps
mean clock arrival, SS          491.7 ps      528.5 ps
flat setup, SS                  +16.8 ps      +6.7 ps
flat hold, FF                   +11.5 ps      +15.2 ps
placed cells                    32,348        35,244
cell area                       4,182 um2     4,388 um2
power, whole block              391.6 mW      390.6 mW
sign-off drop, worst rail       1.39%         1.47%
=============================== ============= ============

Flat setup is decided inside the partitions (write queue to bank 1's
write data, as in the partition's own sign-off). The port skew at FF is
within 2.8 ps of its limit, on the PCS enable of column 1, which the flow
takes a level up only beyond 35 ps at SS.

A fresh clone of commit 22743d5, with an empty build folder, rebuilt both
layouts from the committed scripts: every stage gave the same figures (the
tree +9.6 ps, global route -22.3 ps, the ECO stage +10.9 ps after its six
resized cells) and both final DEFs equal those of phy-route-7 and
top-route-26. The clean run clean-7 of commit a859c68 later built the same
layouts again and passed the whole ``make signoff`` (record Seventh clean
sign-off run).
