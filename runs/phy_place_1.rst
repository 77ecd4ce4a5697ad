First partition placement
=========================

The partition flow ran from synthesis through detailed placement
(``make ci-flow``) with ``N_CLIENTS`` at 10 and no clock gates inferred by
synthesis, on RVT and LVT cells.

============================ ===================================
figure                       value
============================ ===================================
cells after synthesis        38,158 and 4 SRAMs
registers                    8,694, of them 4,724 in the write queue
cell area after synthesis    5,342.7 um2
outline                      124.416 x 120.96 um
placed cells                 40,686, 6,203 um2
utilization at placement     49.3%
setup WNS and TNS            -32.4 ps, -240.4 ps
hold with ideal clocks       +11.9 ps
scan                         4 chains of 2,171 to 2,172 flops
equivalence with the RTL     proved, 11 s
============================ ===================================

The worst paths run from the calendar table registers (``u_regs.table_b``)
to the writer's slot masks (18 gates) and inside the credit unit. The
outline is 31% larger in area than the planned 110.592 x 95.04 um, because
the partition has about 60% more cells than planned (see Trial synthesis),
so the die grows to about 549.5 x 354.2 um.

The picture showed the banks at the edges with their pins facing the core
and the logic packed towards the centre, with the corners empty at a
placement density of 0.62. The next run turns on clock gating in synthesis,
which the trial showed to remove about a quarter of the cells, and revisits
the density.

Not run here: clock tree, routing, sign-off.
