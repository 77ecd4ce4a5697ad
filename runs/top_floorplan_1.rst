First top floorplan, spine congestion and IR estimate
=====================================================

The top's floorplan, bump map, grid and a first placement ran on a stand-in
abstract of the planned partition (110.592 x 95.04 um), with the top
synthesized to 15,393 cells and ``fxs_phy`` as a black box. The die came
to 494.208 x 302.4 um with 30 bumps a rail.

Spine congestion
----------------

The lane registers were confined to the west 17.28 um and each column's
registers to an 8.64 um band along its partition's spine-side edge.
Global routing left no overflow, with the tightest gcell at 109% near the
crossbar. Counting wires across the spine against the tracks left after the
grid's via stacks:

====== ============ =========== =====
layer  wires (peak) free tracks use
====== ============ =========== =====
M2     933          2,110       44%
M4     892          1,627       55%
M6     552          1,132       49%
====== ============ =========== =====

The 95.04 um spine holds its wiring at under 60% on every layer.

Static IR estimate
------------------

The grid was fed only at the bumps (16 um pads at a 50 um pitch, VDD and
VSS alternating), with 25 mW per partition and 15 mW for the top at the
typical corner, 215 mW in all.

====== ================ ================= =========================
rail   drop at peak     at 1.25 x peak    worst place
====== ================ ================= =========================
VDD    4.98 mV, 0.71%   6.22 mV, 0.89%    south-east corner of u_phy7
VSS    4.77 mV, 0.68%   5.97 mV, 0.85%    lane registers at the west edge
====== ================ ================= =========================

Both are well inside the top's share of 2.0% at peak. An earlier run that
put half the top's power on the west 70 um of the spine read 2.24% on VSS
at 1.25 times peak, so the crossbar's concentration of power is what could
use up the margin. These figures rest on estimated power and on the SRAM's
abstract model.

M7 straps are 0.288 um wide: at 0.544 um the flow's DRC deck flagged every
V6 under them, because the kit's bar via exists only for 0.288 um.
