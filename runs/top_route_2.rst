Top drop on the peak workload
=============================

Run top-route-2 lays out fxs_top again on the partition of phy-route-4,
with the one stitching script, hold repair at global route padding only
the ends under its margin, and the routed stage's repair on extracted
wires that reach the timer. The whole sign-off run (``signoff run
signoff/fxs_top.toml -j 10``) passed every check it reached but ``ir``::

  FAIL  ir           1 of 2 items passed, 1020 s
        fail drop/VSS: 2.5523 % (at most 2), 17.9 mV at output13126 (211.032, 0.27)

VDD read 1.22% (8.5 mV). Power is now taken over the workload's window:
24.8 mW for the top's own cells and 47.41 mW for each partition from its
own run, about 404 mW, where top-route-1 counted 131 mW over the whole run.
The run was stopped after the ``ir`` result, before ``drc``, ``levels`` and
``faults``, since the layout had to change.

Cause
-----

The drop map (``ir/VSS.voltage.csv``, maximum in 25 um squares) is 1 to
6 mV over the die, with four spots of 10 to 18 mV on the die's north and
south edge rows, each over the PCS pin group of a partition column. There
the PCS output buffers (``output*``, one per PCS bit) stand in the 8.64 um
margin and switch at full rate with random payload. The stacks from the
VSS edge rail (0.27 um) to the M7 straps were missing under the pin groups:
of the M7 VSS straps over PHY 5's group (x from 189 to 232 um), none had a
stack to that rail, while the VDD rail at 0.54 um kept all of them. The
PCS pins were 0.288 um deep on M5, so they reached the stack's M5 pad at
the rail, and pdngen left the stack out. This is the fault that the
partition had on its own edge rows.

Fix
---

The top's PCS pins are 0.1 um deep, short of the edge rail's stacks. After
the grid stage the south edge rail has a stack under every one of its 62
M7 VSS straps, the pin groups included, and the north edge the same.
