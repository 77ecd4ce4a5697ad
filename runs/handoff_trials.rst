Scan items of the hand-off check
================================

Clean run clean-2 passed 154 of the hand-off check's 156 items. The two
misses are the scan chains in shift at SS: the top's timing model reads
``scan_in[14]`` 5.6 ps and ``scan_out[12]`` 5.3 ps tighter than flat timing
without its clock reconvergence credit, against a tolerance of 5 ps. These
runs find the causes and try to remove them in the layout. Every trial
closed the hand-off check and then missed flat timing. Between the trials
the layout of clean-2 was rebuilt from its committed scripts and came out
identical, stage by stage, to clean-2's. Run top-route-5 combines the
fixes with two more changes and meets both (record `Top closed against
flat timing <top_route_5.rst>`_).

Causes
------

We timed both paths three ways on clean-2's hand-off, in shift at SS:
flat (both levels' netlists and parasitics), hierarchical (the top's
netlist and parasitics with the partition's Liberty view) and through the
top's own model.

============================== ======== ============= =========
``scan_out[12]`` arrival       flat     hierarchical  model
============================== ======== ============= =========
``clk`` port                   12.1     12.1          13.1
top leaf ``clkbuf_leaf_7_clk`` 265.1    268.5         n/a
partition pin ``scan_out[0]``  748.4    752.3         n/a
``scan_out[12]``               1495.1   1498.5        1500.4
============================== ======== ============= =========

The partition's root clock buffer stands beside its root gate, 75 um from
the clock pin, and its view holds that wire as one 11.9 fF load on the
pin. The top's leaf (a BUFx6f) drives it 3.4 ps slower through the view
than in flat timing, where the wire's resistance shields part of the
load. The model's clock port adds 1.0 ps and its tables the rest.

``scan_in[14]`` drives 95 um of wire before its first cell, because
``buffer_ports`` leaves the 32 partition scan inputs without a buffer.
The model lumps the 18.3 fF on the pin, where the outside driver reads
35.1 ps against 25.6 ps and 22.4 ps of wire in flat timing.

Trials
------

=================== ============================================ ========== ========================================
run                 change from clean-2                          hand-off   result
=================== ============================================ ========== ========================================
top-trial-root      partition root buffer at the clock pin,      156 of 156 top tree skew 156 ps (103 before), its
                    buffers at the 32 scan inputs                           pins at 180 to 259 ps (264 to 278);
                                                                            sign-off port skew 76 ps (limit 47);
                                                                            flat rst_n -49.4, scan_out[32] hold
                                                                            -16.1 ps
top-trial-scan      scan input buffers, BUFx12f on the           156 of 156 layout +14.0 / +5.5 ps; flat rst_n
                    partitions' clock pins                                  -15.2 ps at SS
top-trial-rst       as scan, layout takes rst_n 260, then        n/a        global route stopped at -123.6 ps (a
                    180 ps later                                            crossbar path), then -58.3 ps on
                                                                            ``u_phy7/rst_n``
top-trial-trunk     as scan, a fixed rst_n trunk of five         n/a        layout +10.7 / +5.9 ps; flat rst_n
                    BUFx12f along the spine                                 +50.7, ``mac_credit_valid[4]`` -3.9 ps
top-trial-out       as trunk, MAC and PCS outputs 20 ps tighter  n/a        placement -352.8 (-220.2); flat -44.0 ps
                    in layout                                               on MAC inputs, rst_n -7.1 ps
top-trial-margin    as trunk, routed setup margin 25 ps          n/a        layout +25.1; flat -8.6 ps on the same
                                                                            credit output
=================== ============================================ ========== ========================================

With the partition's root buffer at its pin, the top's tree builder
balanced the eight partition pins no longer: they came 180 to 259 ps from
the root, by distance, and most port registers fell outside the sign-off's
port skew. The same change took the partition's setup from +30.5 to
+18.6 ps at routing. We left the partition as it is.

The scan input buffers and the stronger drivers of the partitions' clock
pins close the hand-off check (worst gap 4.3 ps, ``scan_out[13]``) and
leave the top's own closure as it was, but flat timing then misses on
``rst_n``. The partitions' views credit their reset pins with the
partition's clock insertion less its own reset path, 179.4 ps at SS, which
flat timing leaves out under ``set_max_delay -ignore_clock_latency``. The
layout sees 186.7 ps of slack on that path, so its repairs keep whatever
chain the placer strung, and flat timing reads it anywhere between +50 and
-50 ps. In clean-2 it was +38.7 ps.

Taking ``rst_n`` later in the layout does not work, because the layout's
reference register drifts between stages (631 ps at global route, 551 ps
after routing, 529 ps in flat timing). A fixed trunk does: +50.7 ps. It then
shows the second difference, on the MAC credit outputs: flat timing counts
their budget from the mean of all registers, which the partitions' flops
set some 100 ps before the lane registers that launch the credits, while
the layout counts from the mean of the top's registers. Neither a tighter
output budget in layout (which upset placement and the MAC inputs' hold
padding) nor a larger routed margin (which the layout spends elsewhere)
closed it.

The top closes only to the partitions' views, and flat timing decides on
three differences that the views hide: the reset pins' credit, the output
reference and the MAC inputs' hold padding. Clean-2 met flat timing
(+20.0 ps setup, +4.3 ps hold), but each change to the top's flow moved it
by tens of picoseconds either way. Top-route-5 removes the first by a
fixed trunk and the second by clocking the credit registers earlier, and
gives the routed stages tighter port budgets for what remains.

Repeatability
-------------

While the partition was rebuilt for these trials, three stage runs gave a
different database from identical inputs (same stamp, same database in,
four threads): the tree stage once built 1,223 clock buffers instead of
1,270, global route once ended at +14.9 instead of +25.7 ps, and the
routed stage once kept 36,260 cells instead of 36,248. Each stage, run
again, gave clean-2's database, as did five further runs of the tree stage
and four of global route, some of them beside other layout jobs. Two of the
odd runs shared the machine with other layout jobs and the third did not,
so the cause is not found. The flow is not proven to repeat exactly, and a
clean run can differ from the working build. The record check allows 2%.
