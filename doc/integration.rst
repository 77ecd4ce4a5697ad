Bluefish-FXS integration notes
==============================

Bluefish-FXS is the transmit FlexE shim of an 800G group, delivered as one
hard block, ``fxs_top``, in ASAP7 at 1.0625 GHz. It takes client blocks from
eight MAC lanes on its west edge and hands two 66b blocks per cycle to each
of eight adjacent 100GBASE-R PCS lanes, four on its north edge and four on
its south edge. Inside it holds eight placements of the partition
``fxs_phy`` and the shared logic in a spine between them. These notes give
what the chip needs to place and connect the block. The behaviour at the
ports is specified in full in the Bluefish-FXS interface, and the design in
the Bluefish-FXS specification.

Placing the block
-----------------

The block is a rectangle of 501.12 x 336.96 um. It is placed as it is,
without rotation, so that its PCS edges face the PCS lanes in the north
and south and its west edge faces the MACs and the chip's control logic.
The block uses every metal layer: signals route on M1 to M7, and M8 and M9
carry its power mesh only, so no chip wire may cross the block.

========================== ===================== ============ ========== =====
pins                       edge                  within       layers     count
========================== ===================== ============ ========== =====
MAC lanes                  west                  y 120.96 to  M4, M6     1,272
                                                 216.0 um 
register port              west                  same         M4, M6     83
clocks, resets, test       west                  same         M4, M6     77
PCS lanes of PHY 0 to 3    north                 over each    M5         536
                                                 partition
PCS lanes of PHY 4 to 7    south                 over each    M5         536
                                                 partition
========================== ===================== ============ ========== =====

The west pins stay within the height of the spine. The MAC pins are
grouped by bit across the eight lanes (bit ``i`` of every lane together),
because grouped by lane the crossbar at the west end overflowed in global
routing. Each PCS pin lies straight across the
8.64 um margin from the partition pin of the same bit, so PHY ``p`` of the
upper row has its 134 pins over partition ``p`` (PHY 0 at the west end) and
PHY ``p + 4`` has them under partition ``p + 4``.

Power entry
-----------

The block is fed by bumps at 50 um pitch over its whole area, with VDD and
VSS alternating in both directions: 10 columns by 7 rows, centred on the
block (the first at x 25.56 um, y 18.48 um), 35 bumps on each rail, each
with a pad of 16 um. The bump map of the
hand-off gives each bump's name, net, centre and pad size. Each bump lands
on the M9 straps of its net under its pad, and the block has no other
supply pins. The supply is 0.7 V, and timing is signed off at the slow
corner of 0.63 V and 100 C.

The static drop inside the block is held to 2.4% of the supply at the peak
workload, 2.0% from the bumps to the partitions' pins and 0.4% inside a
partition, which is 3% at 1.25 times peak power. The package and the bumps
themselves are outside that budget and belong to the chip. Sign-off takes power over the workload's
window of 4,000 cycles, in which every PHY runs at full rate with
scrambled payload and a calendar switch pending. In run phy-route-7
it reads 45.9 mW per partition at the typical corner, of which 31.6 mW are
its four SRAMs (their Liberty's clock energy plus the specified 2.0 mW
each), and 390.6 mW for the whole block with the top of run top-route-26.
The static drop at that power is 0.29% inside a partition and 1.47%
from the bumps to the partitions' pins. The project's own IR map on the
same layouts, which counts each SRAM at 2.0 mW alone, reads 0.430% on VDD
and 0.385% on VSS inside the partition and 2.463% and 2.367% over both
levels at 1.25 times the peak. With the group unprovisioned the clock
trees of every PHY, column and lane stop, and the standard-cell power
falls to 9.93% (13.96 mW idle) of full load against the limit of 15%. These figures are estimates, because the
SRAM model is abstract.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz (941 ps) in functional and BIST use and at
100 MHz in scan shift. ``reg_clk`` runs at 100 MHz, asynchronous to ``clk``,
in every mode. The block builds its own clock trees from the two pins and
gates them inside, and its timing takes 30 ps of setup and 8 ps of hold
uncertainty on each clock. Port budgets count from the mean arrival of the
clock at the block's port registers, and the chip's budgets for the same
paths must use that reference.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Either may be
asserted asynchronously, alone or with the other, at any time, and the
block releases each through its own reset synchronizers. ``rst_n`` must stay
low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles, and both clocks must run during a reset. ``rst_n`` also
clears the register port, so a register access needs both resets high.

MAC duties
----------

Each MAC lane carries two 66b blocks a cycle of one client, with
``mac_valid`` of ``2'b00``, ``2'b01`` or ``2'b11``, against credits that the
block returns on the same lane. The inputs have 470 ps and the credit
outputs 420 ps of the period outside the block, because the MACs sit across
the die. The MAC must:

- keep one credit counter for each client of the lane, add one for every
  valid credit slot and subtract one for a revoke on slot 2, which may take
  the counter below zero;
- send a client's block only while its counter is above zero;
- clear every counter and send nothing while ``mac_credit_init`` is high,
  and start again from zero when it falls, since the block then grants each
  client its whole pool (20 credits for each calendar slot of the client);
- expect ``mac_credit_init`` from the second ``clk`` edge after ``rst_n`` is
  asserted, and whenever the PHY that the lane feeds is disabled or
  re-steered, which discards the blocks that the PHY still holds.

A credit comes back three cycles after its block is read from the buffer,
so a MAC that sizes its own pipeline for a round trip of 6 cycles keeps up.
While a calendar switch is pending, a client's pool is 19 credits for each
slot of the smaller of its two tables, and revokes take the difference
back. A client that shrinks to less than about a quarter of its slots
should be slowed to its new rate when the switch is commanded, or it
underruns inside its packets until the boundary.

How far a client can run ahead is set by its pool, not by the round trip. A
block sent without a credit is dropped inside the block and counted, and
that lane's count is exact again only after its PHY is disabled and
enabled.

PCS duties
----------

Each PCS lane asks for two blocks with ``pcs_ready`` and gets them, with
``pcs_valid``, four cycles later. The outputs have 330 ps and ``pcs_ready``
380 ps outside the block, for a PCS placed next to it. The PCS lanes of one
group must take blocks at one long-term rate, because the block compares
the overhead of the eight PHYs within ``ALIGN_WINDOW`` cycles and flags a PHY
that falls out of step in ``MISALIGN``. Short differences, such as ready
patterns of different phase and alignment-marker gaps, stay within the
window.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``
with a 16-bit word address and 32-bit data, with 4 ns of the ``reg_clk``
period outside the block on every pin. The host holds ``reg_write``,
``reg_addr`` and ``reg_wdata`` from the rise of ``reg_req`` until
``reg_ack`` rises, then lowers ``reg_req`` and waits for ``reg_ack`` to fall.
No access completes during a reset, and the host must repeat a read that a
``reg_rst_n`` cut off. The registers are listed in the Bluefish-FXS
interface, section Register map.

Test pins
---------

============================ ==========================================================
pins                         use
============================ ==========================================================
``scan_en``                  scan shift, 1 in ``shift`` mode
``test_mode``                held 1 in ``shift`` mode and 0 in functional use
``scan_in``, ``scan_out``    34 chains: 0 to 31 those of the partitions (four each),
                             32 and 33 the top's own on ``clk`` and ``reg_clk``
``test_mbist``               at-speed memory BIST of all 32 SRAMs while high
``test_bist_done``           every PHY has finished its BIST run
``test_bist_fail``           some PHY's BIST found a mismatch
============================ ==========================================================

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` high.
For BIST, ``test_mbist`` is raised with ``clk`` at speed, and the block
starts every PHY's March C- run by itself. The test pins have 40% of the
``clk`` period outside the block.

Hand-off views
--------------

``make handoff`` writes the hand-off into ``build/handoff`` from the routed
databases of both levels, and ``make handoff-views`` copies the LEF and
Liberty views of both levels into ``views/``, where they are kept under
version control. Every sign-off run compares the committed views with the
ones just built, so a view in ``views/`` always belongs to the layout that
was signed off. The hand-off holds these files:

=================================== ===========================================================
file                                contents
=================================== ===========================================================
``fxs_top/fxs_top.gds``             layout of the block with the eight partitions' layouts in it
``fxs_top/fxs_top.lef``             abstract: outline, signal pins, supply pins, obstructions
``fxs_top/fxs_top_CORNER.lib``      timing model at the slow, typical and fast corner
``fxs_top/fxs_top.v``               routed netlist, the partitions as ``fxs_phy`` instances
``fxs_top/fxs_top_CORNER.spef``     parasitics of the top's own wires
``fxs_top/fxs_top_MODE.sdc``        constraints of the modes ``func``, ``shift`` and ``mbist``
``fxs_top/clocks.csv``              reference register of the port budgets at each corner
``fxs_top/pins.csv``                every signal pin with its layer, edge and shape
``fxs_top/bumps.csv``               bump map with the supply shapes under each pad
``fxs_top/grid_*.csv``              supply grid of both levels, see below
``fxs_phy/``                        the partition's GDS, abstract, Liberty, netlist and SPEF
=================================== ===========================================================

The kit's SRAM model has no layout, so in the GDS each SRAM cell holds
only the abstract from its LEF (pin shapes, labels and outline). A chip
DRC or LVS run therefore sees the 32 SRAMs as empty boxes with pins, and
the real macros must be swapped in where the chip gets them.

The abstract is what the chip's layout tools read. Its signal pins are the
routed database's pins, on M4 and M6 at the west edge and on M5 at the
north and south edges. Its supply pins are the M9 straps under each bump
pad, VDD and VSS, which are the only places where the block takes power.
Every layer from M1 to M9 is covered by an obstruction over the whole
outline, so the chip routes nothing across the block and reaches each pin
from outside the outline.

The timing model of a corner is written from the routed top with that
corner's views of the partitions and the top's extracted wires, one corner
a session, and from the constraints without input drivers, because a
driving cell would be counted into every arc. Its arcs run from the pins,
so they hold the block's clock insertion: a clock-to-output arc counts from
the edge at ``clk`` and includes the tree. The model also carries the
insertion as its clock tree path, which a chip clock tree builder can use
to balance the block against other sinks. The two resets and
``test_mbist`` are bounded by ``set_max_delay -ignore_clock_latency``,
which counts from the clock edge without the tree. Their setup arcs in the
model already take the tree's insertion off, so under that exception the
model reads these pins looser than flat timing by about the insertion. The
block's own sign-off and flat timing cover them, and the hand-off check
leaves them out.

For flat timing of the chip with the block in full, read ``fxs_phy.v`` and
``fxs_top.v``, then ``fxs_top_CORNER.spef`` on the block's instance and
``fxs_phy_CORNER.spef`` on each of its ``u_phy0`` to ``u_phy7``. The kit
has one set of extraction rules, so the three SPEF files of a level hold
the same wires and differ only in the corner that wrote them.

Constraints and the clock reference
-----------------------------------

The block's port budgets count from the mean clock arrival at its
registers, as sign-off times them. The constraints name the register
nearest that mean as the reference of every input and output delay. A
timing model has no registers, so the hand-off SDC of each mode is written
by the timing tool with the budgets counted from the clock at the block's
pin. It sources no file and can be read on its own with the model, or with
the netlist.

``clocks.csv`` gives, for ``clk`` and ``reg_clk`` at each corner, the
reference register and the early and late arrival of the clock there, from
flat timing of both levels in functional mode. To read a slack from the
model as sign-off does, shift it by the arrival of its budget's clock:

======== ======= ==================
port     check   sign-off slack
======== ======= ==================
input    setup   model slack - late
input    hold    model slack + early
output   setup   model slack + early
output   hold    model slack - late
======== ======= ==================

For example, a MAC input with its 470 ps budget meets sign-off at the slow
corner if its setup slack in the model exceeds the late arrival of ``clk``
at the slow corner's reference register. The chip's own budgets for these
paths should be set against the same reference.

Power grid and bumps
--------------------

The grid is described by four tables that a script reads from the routed
databases, so they always match the layout:

======================= ===================================================================
table                   contents
======================= ===================================================================
``grid_layers.csv``     straps of each supply layer at each level: net, direction, width,
                        length, pitch, first centre from the lower or left edge, count
``grid_landing.csv``    each partition placement with its orientation, its M6 supply pins,
                        the top's M7 straps over it, their crossings and the crossings
                        that hold a V6 via
``grid_vias.csv``       the via arrays from M7 to M8 and from M8 to M9: size, cuts, cut
                        pitch and count on each net
``bumps.csv``           each bump's name, net, centre and pad, and the M9 pin shapes of its
                        net under the pad with their area
======================= ===================================================================

Inside a partition the rails run on M1 and M2, M5 straps join them to the
M6 supply pins, and the M6 pins cross the whole partition. VDD sits on the
partition's horizontal centre line and every pin pitch from it, and VSS
half a pitch away, so a partition placed MX has its pins exactly where one
placed R0 has them. The top's M7 straps cross every partition and land on
those pins with V6 vias in both orientations, which ``grid_landing.csv``
shows placement by placement. Above M7 the M8 and M9 straps form the mesh
that the bumps feed. Each row of the landing table has as many crossings
with a via as crossings, or ``make handoff`` stops.

Checking the hand-off
---------------------

``make check-handoff`` reads the hand-off alone, in a clean timing session
that has fxs_top's LEF, Liberty and hand-off SDC and the kit's cells for the
port drivers. It checks two things. The abstract must have the routed
database's outline and every one of its signal pins on the same layer and
shape, every bump must have M9 pin shapes of its net under its pad, and
each corner's Liberty must have exactly the abstract's pins. Then the
model's boundary slacks are compared with flat timing of both levels'
routed netlists and parasitics from the hand-off, in every mode at every
corner. The comparison takes inputs to registers and registers to outputs,
setup and hold, for each port group (``mac_``, ``pcs_``, ``reg_``,
``scan_`` and ``test_``), with the model's slacks shifted by the clock
reference as above. The clocks, the resets and ``test_mbist`` are left
out, since their paths are bounded by ``set_max_delay -ignore_clock_latency``.

Flat timing credits the part of the clock tree that a port's register
shares with the reference register (clock reconvergence pessimism
removal), about a tenth of the shared path because of the 5% derate either
way. The model holds that path whole and can't give the credit, so it reads
lower than flat by the credit, on inputs as on outputs. The flat side
therefore records the credit of each port's worst path, and each group's
worst slack in the model must lie within 5 ps of the group's worst flat
slack without its credit. The 5 ps cover the interpolation in the model's
tables. Every port that flat timing times must also have a path in the
model. Ports that the
model times but flat timing holds constant by case analysis, such as
``scan_en`` in functional mode, are noted and not compared.

Every item passes, the worst within the 5 ps of its rule, 156 of 156 items (views of phy-route-7 and top-route-26). Two layout measures keep the model that close. Each
partition scan input has a buffer beside its pin, so the model lumps no
long wire on the pin, and each partition's clock pin is driven by a
BUFx12f, since the partition's view holds 75 um of its own clock wire as
one load on that pin, which a weaker driver reads several picoseconds
slower than flat timing does.

``make check-handoff-case`` shows that the check fails on a bad view: once
with one MAC pin moved 1.728 um along the west edge in the LEF, and once with the setup arc
of one MAC input taken out of the slow Liberty. Both are made from the
good views by a small edit script among the test cases.

Measured results
----------------

The figures come from the clean run clean-7 of release 1.3, whose layouts
equal those of the working runs phy-route-7 and top-route-26. Their records
are in ``runs/``. Timing at the block's boundary:

=========================== ============= ============= ====================
check                       setup (SS)    hold (FF)     from
=========================== ============= ============= ====================
fxs_phy alone               +17.0 ps      +15.7 ps      sign-off, fxs_phy
fxs_top on the views        +36.8 ps      +10.5 ps      sign-off, fxs_top
both levels flat            +6.7 ps       +15.2 ps      flat timing
=========================== ============= ============= ====================

The die is 501.12 x 336.96 um (168,857 um2), each partition 112.32 x
112.32 um at 53.6% utilization. Power, drop and the idle ratio are given
under Power entry above, and all of them rest on the abstract SRAM model.
