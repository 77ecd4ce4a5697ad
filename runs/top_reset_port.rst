Top reset port buffer
=====================

Run top-route-7 failed one item of the sign-off command's ``electrical``
check, the only miss of the top after the write queue change::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Run top-route-8 is the same top with the fix below, laid out again from
placement on the partition of phy-route-5.

Cause
-----

The top's routed netlist of top-route-7 had five loads on the ``rst_n``
port net: the first buffer of the reset trunk to the partitions, the three
flops of the core reset synchronizer and an AND gate (the register-side
synchronizer takes ``rst_n & reg_rst_n``). The placement stage builds the
trunk before ``buffer_ports`` and keeps its buffers dont-touch, so
``buffer_ports`` leaves the whole port alone, and its placement log warns
that the port can't be buffered because of a dont-touch load (the line is
kept in the tools' log excerpts). The same warning is in the placement log
of clean-3, which passed. There
a timing repair after the tree had happened to put a repeater
(``rebuffer15012``) between the port and the four local loads, and in
top-route-7 no repair touched that net. The check therefore passed
by chance before, and the change in the partition was not the cause.

Fix
---

The placement stage (``flow/top/place.tcl``, port buffer of ``rst_n``)
now moves the port's loads other than the trunk onto a net of their own,
driven by a BUFx4 placed beside the pin in the lane region and kept
dont-touch, so the port drives two buffers and nothing else in every
layout. The placement log reports it::

  place: rst_n port buffer to 4 loads of the top

Results
-------

========================================= ================== ==================
figure                                    top-route-7        top-route-8
========================================= ================== ==================
sign-off verdict                          FAIL, 30 of 31     SIGNOFF PASS, 31
sign-off ``electrical``, port buffers     fail (``rst_n``)   pass
sign-off setup, SS                        +34.9 ps           +18.8 ps
sign-off hold, FF                         +5.9 ps            +5.3 ps
sign-off drop at peak                     1.39%              1.18%
power, TT                                 394.1 mW           393.0 mW
placed cells                              32,383             32,210
flat setup, SS                            +16.9 ps           +12.9 ps
flat hold, FF                             +6.3 ps            +6.9 ps
flat ``rst_n`` recovery to a partition    +26.5 ps           +43.2 ps
hand-off check                            156 of 156, 4.0 ps 156 of 156, 3.6 ps
========================================= ================== ==================

The first whole sign-off of top-route-8 was stopped after its first
checks, because the testbench was being changed beside it (its mutant
check could not build the bench). Its ``electrical`` check passed every
item and failed only on the pending row that the fix had made empty.

The second whole sign-off of top-route-8 passed all 31 checks and wrote
the top's figures to the sign-off record. Its worst setup path runs from
a lane register to the input register of column 7 (+18.8 ps at SS). The
own checks (scan
shift, four-state, BIST, targets, power ratio and IR map) were not run on
this layout before the clean run, which runs them all.
