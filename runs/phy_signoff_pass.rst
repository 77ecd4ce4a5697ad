Partition signed off
====================

After the grid and hold fixes (see below), the recorded run wrote the
partition's figures to ``runs/signoff.csv`` and failed only because the
pending row for its own record was still listed. The next whole run,
``signoff run signoff/fxs_phy.toml`` on the same layout, RTL and testbench,
ended in SIGNOFF PASS:

::

  PASS  slack        63 of 63 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS fxs_phy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. image:: ../doc/images/fxs_phy_routed.png
   :width: 320
   :alt: routed fxs_phy, banks at the west and east edges

The routed partition, drawn by ``flow/common/picture.tcl`` from its final
DEF: the four banks stand at the west and east edges with their pins
facing the core, ingress at the south edge towards the spine and the PCS
output at the north edge.

Grid at the edge rows
---------------------

The project's IR map read 3.33% on VSS at 1.25 times peak, far above the
partition's share, with the worst instances on the south and north rows.
In the routed DEF every VSS strap that crossed a group of M5 signal pins
was cut back to the second VSS rail:

::

  NEW M5 120 + SHAPE STRIPE ( 59700 787 ) ( 59700 111533 )   # strap inside the pin span
  NEW M5 120 + SHAPE STRIPE ( 27300 247 ) ( 27300 112073 )   # strap outside it

The south rail had stacks at 12 of 23 VSS straps, none from x 32.7 to
86.7 um, and the north rail at 18 of 23. The grid script now adds an M3
jumper with a via at each end from each such edge rail to the next rail of
its net, which has a full stack. The jumper sits three M3 tracks west of
its strap, because on the strap's own track it merged with the stack's pads
into 16 router markers. The LEF did not change.

Hold margin
-----------

Hold at FF had been +10.0 ps, exactly the repair margin, and flat timing
across the hierarchy can read 4 to 6 ps worse than the block alone. Hold is
now repaired to 16 ps before routing and 17 ps on extracted wires, with the
kit's delay cells freed only around hold repair, and the routed repair pads
only the paths that miss (padding every scan hop cost 0.3 points of
utilization).

========================== ======================== ========================
figure                     run 2                    signed-off run
========================== ======================== ========================
setup at SS                +34.4 ps                 +46.8 ps
hold at FF                 +10.0 ps                 +15.9 ps
hold at SS                 +29.3 ps                 +37.0 ps
drop on VDD (limit 0.4%)   0.21%                    0.24%
drop on VSS (limit 0.4%)   0.34% at (59.8, 0.27)    0.28% at (111.6, 57.0)
utilization                53.4%                    53.9%
clock skew                 12.8 ps                  18.6 ps
power (workload, TT)       15.6 mW                  15.6 mW
========================== ======================== ========================

The power figures are estimates, because the banks count 2.0 mW each.

Hold at FF of +15.9 ps is 0.1 ps short of the 16 ps aimed at, because
sign-off reads about 1.2 ps below the flow on extracted wires. Flat timing
at the top found +7.7 ps of hold, so the margin served.
