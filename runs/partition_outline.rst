Partition outline at 54%
========================

Release 1.1 left the routed partition at 49.3% of its 122.688 x 112.32 um
outline, against the specification's 54%, because the write queue change
after the RTL freeze made the store smaller than the FIFOs it replaced.
Runs phy-route-6 and top-route-9 lay both levels out again on an outline
sized from the routed partition, with the RTL and the testbench unchanged.

Sizing
------

In phy-route-5 (and clean-4, whose layout is the same) the routed
partition's cells, taps and banks take 6,763.8 um2 (5,591.7 um2 of cells,
48.5 um2 of taps and 1,123.6 um2 of banks). At 54% that is a core of
12,526 um2. The bank stack needs 92.48 um of height with the two bands, or
95.04 um on the grid, and the 301 south-edge pins span 63.7 um at four M5
tracks a pin, so neither side binds near the area. These outlines come
nearest, with the utilization that the measured area would give:

===================== ============ ============ ============ ======================
outline (um)          core (um2)   utilization  die (um2)    note
===================== ============ ============ ============ ======================
122.688 x 112.32      13,714       49.3%        182,832      release 1.1
110.592 x 112.32      12,362       54.7%        166,528      close to the band's top
112.32 x 112.32       12,555       53.9%        168,857      chosen
120.96 x 103.68       12,476       54.2%        171,246      lower bands, less saved
131.328 x 95.04       12,410       54.5%        174,531      bands of 9.9 um
===================== ============ ============ ============ ======================

We kept the height and took the width of 65 grid steps. The supply pins,
the bank stack and the top's rows then keep their places. A narrower core
also shortens the partition's worst path, from the write queue store in the
middle to the banks' write data pins at the west and east edges, and the
die saves four partition widths rather than two heights. 110.592 um would
have put the routed figure at about 54.7%, with little room for the taps
and repair to move it.

The M5 strap pairs had stood 0.6 to 1 um inside the rows' ends beside the
banks at a pitch of 5.28 um (record Partition drop on the peak workload).
That pitch no longer fits between the two sides, so the first pair of full
height (the third from the west edge) stays at
10.96 um and 18 pitches of 4.992 um (104 M5 tracks) put the last at
100.816 um, about 1.1 um inside the east rows' ends. The finer pitch also
takes back some of the drop that the same power in 8.5% less area adds.

The top's column bands had been given as fixed offsets for the old pins.
They now follow the abstract's south-edge pins, 3 um beyond them on both
sides, so the band runs from 20.736 to 91.584 um of each partition.

Placement and global route
--------------------------

``make build/phy/6_1_groute.odb`` on the new outline, against the same
stages of clean-4. Setup is at SS with the scan flops, clock gates, 5% OCV
and 30 ps of uncertainty in.

========================= ===================== =====================
stage                     122.688 x 112.32 um   112.32 x 112.32 um
========================= ===================== =====================
placed utilization        47.2%                 51.2%
placed setup WNS          +17.6 ps              +3.1 ps
after the tree            49.2%, +1.4 ps        53.6%, +10.0 ps
global route, first pass  577 tracks over       719 tracks over
global route, final       no overflow, tightest no overflow, tightest
                          gcell 87%             gcell 87%
global route wire length  368.6 mm              351.0 mm
global route setup WNS    +11.8 ps              +16.1 ps
========================= ===================== =====================

Before repair at global route the worst paths ran from the write queue's
heads through the store's multiplexer to bank 0's write data (+2.9 ps), as
expected. Repair resized 1,862 cells and took them to +12.8 ps. The
tightest gcell moved to the south-east corner beside bank 2, east of the
south pins (24.3 to 88.0 um), so the pin density of the south edge does
not limit the outline. With no overflow and setup met, the layout went on
to detailed routing.

Routed and signed off
---------------------

``make gds-phy views-phy``, then the whole sign-off of the partition.

================================ ===================== =====================
figure                           release 1.1           phy-route-6
================================ ===================== =====================
outline                          122.688 x 112.32 um   112.32 x 112.32 um
die area                         13,780 um2            12,616 um2
core area                        13,714 um2            12,555 um2
logic cells                      35,796                35,593
taps                             1,664                 1,524
routed utilization               49.32%                53.59%
routed setup at SS (flow)        +16.9 ps              +16.8 ps
setup at SS (sign-off)           +27.2 ps              +23.8 ps
hold at FF (sign-off)            +13.2 ps              +15.9 ps
power, workload window           46.1 mW               46.1 mW
drop at peak (sign-off)          0.29%                 0.280% VDD, 0.277% VSS
detailed route DRC               0                     0
================================ ===================== =====================

The partition passed every check of the sign-off command but two that a
changed layout must fail: ``rebuilt``, because the committed views were
those of the old outline, and ``record``, which held the core area, the die
area and the wire length to release 1.1's figures::

  fail core_area_um2: 12555, recorded as 13714 (within 274)
  fail die_area_um2: 12616, recorded as 13780 (within 276)
  fail wire_length_um: 2.7279e+05, recorded as 2.8544e+05 (within 5.71e+03)

The views were rebuilt and committed, and a second whole run with
``--record`` ended ``SIGNOFF PASS fxs_phy`` with 29 checks passed.

The worst setup path in sign-off is no longer the store's multiplexer to a
bank's write data (+27.2 ps in release 1.1) but the credit unit, from the
``cr_client2`` register to the comparison of a client's pool
(``u_credit.three_below``), at +23.8 ps, with the next four within 1.1 ps
of it. The worst hold is a scan hop in the header store, +15.9 ps.

The top
-------

The top's floorplan takes the new abstract as it is: die 501.12 x
336.96 um, channels 10.368 um, spine 95.04 um from 120.96 to 216.0 um, and
70 bumps (35 a rail, 10 columns by 7 rows) against 77.

Top-route-9 met setup by +15.5 ps and hold by +5.1 ps after routing, and
the ECO stage passed it on unchanged. Sign-off's ``slack`` check then
failed on one scan hop between two columns' registers::

  fail hold/func/FF: -0.002762 ns (at least 0), u_col6.grp_start_mf[2]$_DFF_P_/QN
    to u_col5.grp_cmd_mf[3]$_DFF_P_/SI; 1 of 10571 endpoints miss

The layout's own timing held the same path at +8.5 ps. Read with sign-off's
parasitics, the layout's timer gave -2.7 ps, so the difference lies in the
extraction, not the timer. Over the 6,707 hold ends within 40 ps, the two
extractions agree within 1 ps (median), but the clock branch to columns 1
and 5 reads up to 11.2 ps faster in the layout's, and that branch holds the
worst ends. Giving the layout's extraction the kit's via resistances changed
nothing. The top's routed hold repair now pads to 15 ps instead of 5 ps
(``repair.routed_hold_margin_ps``), which covers the largest difference
seen with some 4 ps to spare, and the extraction note went into the tools'
notes.

Top-route-10, with that margin, met hold in sign-off by +9.7 ps on the same
hop and setup by +44.1 ps, with the drop at 1.21% on VDD and 1.26% on VSS
(1.18% in release 1.1) and 391.8 mW. One check failed::

  fail port_skew/func/SS/clk: 0.048902 ns (at most 0.04705),
    u_bist.test_bist_done$_SDFF_PP0_/CLK at 0.5925, mean 0.5436; 1 of 1282 port registers over

The BIST result registers stand in the control region at the spine's west
end, on a leaf that the narrower die's tree reaches late. In top-route-11
they took their clock one buffer higher in the tree. A sign-off run of the
timing, clock, size and routing checks then passed port skew, setup
(+30.4 ps) and hold (+11.9 ps), but the upper net reached the register
over a long wire::

  fail slew/func/TT: 66.51 ps (at most 60), u_bist.test_bist_done$_SDFF_PP0_/CLK; 1 of 4387 pins over

As with the MAC credit registers, each took its clock two levels up behind
a BUFx4 of its own beside it in top-route-12 (``clock.bist_register_levels``
and ``clock.bist_buffer``). That run met setup by +61.5 ps, hold by +4.3 ps,
port skew and every clock check, but detailed routing left 16 violations
in the east end of the control region, beside the new buffer of
``test_bist_done``, and sign-off's ``routing`` check failed on them (three
shorts among them)::

  fail shorts: 3 shorts: _00191_ to net2545 on M2 at 85.257 207.945 um,
    net1048 to net4061 on M4 at 84.460 180.204 um, _09922_ to net10104 on M6 at 84.606 174.864 um

The ECO stage had passed the routed database on, since it looked only at
timing and limits. It now also takes the nets of the routed stage's
violations, and those of every cell within 3 um of one, and routes them
again. On top-route-12 that left 13 violations when only the violations'
own nets were rerouted, and 3 with the cells around them, all in the same
spot about 4 um south of the register, so the stage stopped with an error
as it must. The register's upper clock driver stands 60 um west of it, so
in top-route-13 the buffer stood halfway along that wire instead. That run
stopped at global route with setup missed by 47.7 ps, on paths into the
reset synchronizers and the partitions, which the tree's new shape had
moved. Its cause was not read, for lack of time in the session.

The layout therefore stays at top-route-10's tree, and its one miss, the
port skew of ``u_bist.test_bist_done`` (48.9 against 47.05 ps), stands in
``signoff/pending``. The ECO stage keeps its check of the routed stage's
violations.

Clean-5 then showed the same register and the MAC credit registers in flat
timing: setup missed by 37.9 ps on ``test_bist_done`` and by up to 13.2 ps
on ``mac_credit_client[13]``, and hold by 4.3 ps on the MAC inputs. The
credit path was not short of clock but long in wire. From its register at
x = 24 um, three buffers from the timing repair took it east to x = 86.4 um
and back to its pin at x = 0, 335 ps of buffers and wire for a pin 53 um
away::

  lane[0].u_lane.mac_credit_client[13]$_DFF_P_  SDFHx1   24.2, 131.8 um
  load_slew48141                                BUFx2    86.4, 138.5 um
  _16830_                                       INVx1    86.4, 182.0 um
  rebuffer9682                                  BUFx2    31.6, 207.9 um
  mac_credit_client[13]                         pin       0.0, 184.9 um

The detailed placer keeps every cell without a group out of every region,
whatever the region's type. At the west end of the spine the lane,
crossbar and control regions fill the spine's height, so a repair buffer or
a cell shared between two regions, placed beside its pins inside a region,
was pushed past the control region's east edge. After top-route-10's
placement 2,277 such cells stood between x = 86.4 and 100 um (1,478 repair
buffers, 907 logic cells, 40 slew buffers and the first buffer of the
``rst_n`` trunk), nearly all with their pins to the west. The BIST result
register itself stood at the control region's east edge, 85 um from its
pin.

Each top stage now hands a cell without a group to the region that it
stands in before it legalizes (``join_regions`` in the top's stage
preamble), and the placement no longer adds the west-edge port buffers to
the lanes by name. In top-route-14, 2,296 cells joined a region at
placement and none at the tree or at global route. The timing repair then
had short wires to work on, and the tree's buffers at the west end, no
longer pushed out either, brought the top's mean clock arrival 52 ps
earlier:

=============================== ============ ============
figure                          top-route-10 top-route-14
=============================== ============ ============
sign-off setup, SS              +44.1 ps     +55.3 ps
sign-off hold, FF               +9.7 ps      +10.6 ps
port skew, worst register       48.9 ps      24.3 ps
mean clock arrival, SS          543.6 ps     491.7 ps
flat setup, SS                  -37.9 ps     +16.8 ps
flat hold, FF                   -4.3 ps      +11.5 ps
top cell area                   4,262 um2    4,182 um2
routed wire length              808,756 um   791,804 um
power, typical                  391.8 mW     391.6 mW
sign-off drop, VDD and VSS      1.21, 1.26%  1.39, 1.26%
=============================== ============ ============

At global route top-route-14 missed setup by 7.5 ps on one crossbar hop,
from ``u_col2.lane_select`` to ``u_col2.in_block1`` (315 um), and met it
by +19.9 ps after detailed routing, with hold at +14.6 ps. The ECO stage
passed the routed database on unchanged. The drop on VDD rose to 1.39%
(limit 2.0%), worst at a hold buffer of the MAC inputs at (5.5, 161.5) um,
since the lane region now holds the cells that stood east of the control
region. A whole sign-off run of the top
with ``--record`` ended ``SIGNOFF PASS fxs_top`` with 31 checks passed,
and both rows of ``signoff/pending`` were taken out.

Flat timing's worst setup ends are now inside the partitions
(``u_credit.three_below``, +16.8 ps), its worst hold end is the
partition's ``pcs_ready`` register (+11.5 ps), and the MAC inputs hold by
+15.0 ps. The hand-off check passed 156 of 156
items on this layout.

A second trial, top-route-15, also put the BIST result registers in the
lane region beside their pins. It was stopped in detailed routing once
top-route-14 had met every check that it was run for, and its change was
not kept.

The global route of the placement, counted across the spine
(``make congestion-top``), has no overflow. The count takes every net whose
guides on M2, M4 or M6 cover a gcell column inside the spine, so it is an
upper bound on the wires that cross the column. At the busiest column,
x = 85 um at the east end of the crossbar, 4,892 nets touch it against
4,869 tracks clear of the grid's stacks (M2 81%, M4 119%, M6 113%). That
leaves no room to make the spine lower, so it keeps its 95.04 um.

=============== =============== ==============
area (um2)      release 1.1     release 1.2
=============== =============== ==============
partition die   13,780          12,616
partition core  13,714          12,555
top die         182,832         168,857
top core        182,539         168,587
=============== =============== ==============

The locked die areas of both levels are ceilings and stay as they are.
