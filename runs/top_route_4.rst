Top without delay cells in the routed repair
============================================

Clean run clean-1 met both levels' sign-off but missed flat timing of both
levels at the slow corner by 33.8 ps, in func and mbist, on the MAC credit
outputs. Runs top-trial-hb and top-route-4 find the cause and fix it in the
top's routed repair.

The failing path
----------------

Flat timing (``make flat-timing``, func at SS) on the layout of clean-1::

      0.5  577.5 ^ lane[6].u_lane.mac_credit_client[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     83.0  660.4 v lane[6].u_lane.mac_credit_client[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     56.7  717.1 v wire50720/Y (BUFx2_ASAP7_75t_R)
     48.8  765.9 v load_slew50529/Y (HB1xp67_ASAP7_75t_R)
     35.1  801.0 v load_slew50480/Y (HB1xp67_ASAP7_75t_R)
     37.3  838.3 v load_slew50419/Y (HB1xp67_ASAP7_75t_R)
     40.6  878.9 v load_slew49489/Y (HB1xp67_ASAP7_75t_R)
     36.5  915.4 ^ _16907_/Y (INVx2_ASAP7_75t_L)
     78.4  993.8 ^ output12253/Y (HB1xp67_ASAP7_75t_L)
      ...
   -420.0  960.4   output external delay
           -33.8   slack (VIOLATED)

Four of the stages are slew repeaters that the routed repair added, and
each is the kit's slowest buffer, a delay cell. The top frees the delay
cells (HB1xp67 to HB4xp67) for its hold repair, and they stayed free for
every later repair, so the routed repair took them as repeaters: 490
``load_slew`` delay cells in the routed top.

The top's own sign-off passed this path by some 40 ps, because it counts
the output budget from the mean clock arrival of the top's 4,419
registers. Flat timing counts it from the mean of all 81,171 registers,
which the partitions' flops decide. A listing of every register's clock
arrival at SS in flat timing gives:

============ ========= ============ =============
registers    count     mean (ps)    90% (ps)
============ ========= ============ =============
top          4,419     551.4        582.4
partitions   76,752    518.8        531.9
all          81,171    520.6        n/a
============ ========= ============ =============

The lane registers arrive at about 549 ps, some 30 ps after the flat mean,
and flat timing also credits less common clock path against a partition
register than the top's own run does against a top register. The path had
no room for both.

Fix and trials
--------------

Run top-trial-hb barred the delay cells at every stage but the tree's and
global route's hold repairs. Placement then read -391.8 ps at ideal clocks
(against -220.2 ps with them), the tree -207.9 ps and global route
-108.9 ps, and the stage stopped at its 30 ps limit on the PCS outputs
(``u_col1.pcs_enable`` to ``pcs_block1``, 12 buffers over 644 um of wire
for 137 um of distance). At placement the delay cells serve as port
buffers and small repeaters, and the spine's timing depends on them there.

Run top-route-4 keeps the earlier stages as they were and bars the delay
cells only in the routed repair and the ECO stage. The routed repair
started from 2,882 pins at or over their slew and load limits and ended
with none over them, using plain buffers (556 BUFx2 and 196 BUFx3 among the
repeaters).

=========================== ============== ==============
figure                      clean-1        top-route-4
=========================== ============== ==============
routed setup WNS, SS        +12.5 ps       +20.0 ps
routed hold WNS, FF         +6.2 ps        +5.3 ps
delay cells in the top      6,558          5,928
top cells                   33,722         33,272
top cell area               4,682 um2      4,656 um2
flat setup WNS, SS          -33.8 ps       +20.0 ps
flat hold WNS, FF           +4.1 ps        +4.3 ps
=========================== ============== ==============

The worst flat path is now inside the top (to ``u_col6.in_block0[53]``),
the same path and slack as the top's own routed stage. The ECO stage found
nothing to mend and passed the database on unchanged.

Sign-off
--------

The top's whole sign-off on top-route-4 (``signoff run
signoff/fxs_top.toml --record``, with the partition's run of the same
session passed under ``levels``) passed 30 checks and failed one,
``rebuilt``, because the committed views were still those of clean-1.
After ``make handoff-views`` a run of ``--only rebuilt`` passed 4 of 4.
The figures that moved, as written to ``runs/signoff.csv``:

================= ============ ============
figure            clean-1      top-route-4
================= ============ ============
setup slack, SS   +43.0 ps     +34.0 ps
hold slack, FF    +6.4 ps      +4.2 ps
cell area         4,681.8 um2  4,656.4 um2
power             404.4 mW     404.4 mW
drop VDD / VSS    1.27 / 1.21% 1.27 / 1.21%
================= ============ ============

The top's worst setup path is now inside the spine
(``u_col7.lane_select[4]`` to ``u_col7.in_block0[8]``). The hand-off check
on this layout gives 154 of 156: the MAC outputs agree within 1.8 ps once
the clock reconvergence credit is taken out of flat timing, and the two
scan chain items in shift stay about 5.5 ps pessimistic in the model
(``signoff/pending``, ``handoff_check_shift_scan``).
