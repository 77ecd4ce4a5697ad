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

The block is a rectangle of 542.592 x 336.96 um. It is placed as it is,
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
VSS alternating in both directions: 11 columns by 7 rows, centred on the
block, 39 bumps on VDD and 38 on VSS, each with a pad of 16 um. The bump map of the
hand-off gives each bump's name, net, centre and pad size. Each bump lands
on the M9 straps of its net under its pad, and the block has no other
supply pins. The supply is 0.7 V, and timing is signed off at the slow
corner of 0.63 V and 100 C.

The static drop inside the block is held to 2.4% of the supply at the peak
workload, 2.0% from the bumps to the partitions' pins and 0.4% inside a
partition, which is 3% at 1.25 times peak power. The package and the bumps
themselves are outside that budget and belong to the chip. The sign-off's power of the workload at the typical corner is 15.6 mW per
partition and 5.8 mW for the spine's own logic, about 131 mW in all. The
project's own power check, from the activity of the sustained window of
the workload on the final netlists, reads 152.9 mW of standard-cell power
and 216.9 mW with every SRAM counted at 2.0 mW. These are estimates,
because the SRAM model is abstract. With the group unprovisioned the clock
trees of every PHY, column and lane stop, and the standard-cell power falls
to 13.9 mW, 9.1% of full load against the limit of 15%.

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

Status of these notes
---------------------

The sizes, pins and budgets above are those of the floorplan and
constraints. The power figures are estimates resting on the abstract SRAM
model, and no measured figure of timing, power, drop or area is given
here yet, because the runs that measure them have still to be recorded.
