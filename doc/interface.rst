Bluefish-FXS interface
======================

Bluefish-FXS is seen from outside through four groups of ports on ``fxs_top``:
eight MAC lanes on the west edge, eight PCS lanes (PHY 0 to 3 on the north
edge, PHY 4 to 7 on the south edge), the register port and the test pins.
Inside, each ``fxs_phy`` placement has the same partition ports, which the
physical design and the partition-level checks use. Everything here is
needed to verify the design from its ports. Behaviour inside the units is in
the specification.

Conventions
-----------

A block is 66 bits wide. Bits 65:64 are the sync header (``2'b01`` data,
``2'b10`` control) and bits 63:0 the payload, with payload byte *k* in bits
8k+7:8k. Byte 0 of a control block is its block type. The control codes of
a block of type 0x1E are seven bits each, code *i* in bits 8+7i+6:8+7i.

Where two blocks travel in one cycle, block 0 comes first in time.

Wide buses at the top are flat vectors. Lane or PHY *n* of a bus of width *w*
per lane occupies bits ``w*n+w-1 : w*n``.

Every partition port is registered on both sides except the clock, the
reset, ``scan_en``, ``test_mode`` and the scan chains. At the top the MAC
lanes and the register port are registered, ``test_mbist`` passes a
synchronizer, and ``scan_en``, ``test_mode``, the scan chains and
``pcs_ready`` go straight to the partitions. ``pcs_valid``, ``pcs_block0``
and ``pcs_block1`` leave the partitions' output registers through a mask
gate only.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== =======================================================
port               dir width description
================== === ===== =======================================================
``clk``            in  1     core clock, 1.0625 GHz in ``func`` and ``mbist``, 100 MHz in ``shift``
``rst_n``          in  1     core reset, active low, asynchronous assertion
``reg_clk``        in  1     register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``      in  1     register port reset, active low, asynchronous assertion
``scan_en``        in  1     scan shift enable
``test_mode``      in  1     test mode (scan capture and shift); 0 in functional use
``test_mbist``     in  1     memory BIST mode
``scan_in``        in  34    scan chain inputs (0 to 31 the PHY chains, 32 top ``clk``, 33 top ``reg_clk``)
``scan_out``       out 34    scan chain outputs, same numbering; 32 and 33 are 0 until the top is stitched
``test_bist_done`` out 1     every PHY has finished its BIST run
``test_bist_fail`` out 1     some PHY's BIST found a mismatch
================== === ===== =======================================================

MAC lanes (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== === ===== ==================================================
port                   dir width per lane
====================== === ===== ==================================================
``mac_valid``          in  16    2: bit 0 block 0 valid, bit 1 block 1 valid
``mac_client``         in  40    5: client ID of both blocks
``mac_block0``         in  528   66
``mac_block1``         in  528   66
``mac_credit_valid``   out 24    3: one bit per credit slot
``mac_credit_client``  out 120   15: client ID of slot *k* in bits 5k+4:5k
``mac_credit_revoke``  out 8     1: slot 2 takes a credit back instead of giving one
``mac_credit_init``    out 8     1: the MAC must clear its credit counters and send nothing
====================== === ===== ==================================================

PCS lanes (north edge for PHY 0 to 3, south edge for PHY 4 to 7, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ========================================
port             dir width per PHY
================ === ===== ========================================
``pcs_ready``    in  8     1: request for two blocks, four cycles later
``pcs_valid``    out 8     1: two blocks are presented
``pcs_block0``   out 528   66
``pcs_block1``   out 528   66
================ === ===== ========================================

Register port (west edge, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ============================================
port           dir width description
============== === ===== ============================================
``reg_req``    in  1     request, four-phase
``reg_ack``    out 1     acknowledge, four-phase
``reg_write``  in  1     1 for a write, 0 for a read
``reg_addr``   in  16    word address; bits 15:12 select the block
``reg_wdata``  in  32    write data
``reg_rdata``  out 32    read data, valid while ``reg_ack`` is high after a read
============== === ===== ============================================

Partition ports
---------------

Every partition port except ``pcs_*`` is on the south edge of the
partition's own outline, which faces the spine in both orientations. All
are on ``clk``, except ``rst_n``.

====================== === ===== =========================================================
port                   dir width description
====================== === ===== =========================================================
``clk``                in  1     core clock
``rst_n``              in  1     core reset, active low, synchronized inside
``in_valid``           in  2     block valids, as ``mac_valid``
``in_client``          in  5     client ID
``in_block0``          in  66    first block
``in_block1``          in  66    second block
``cr_valid``           out 3     credit slot valids
``cr_client0``         out 5     client of slot 0
``cr_client1``         out 5     client of slot 1
``cr_client2``         out 5     client of slot 2
``cr_revoke``          out 1     slot 2 is a revoke
``cr_ready``           out 1     the credit unit is out of reset and counts from zero
``cfg_valid``          in  1     configuration request, one cycle
``cfg_write``          in  1     1 for a write
``cfg_addr``           in  12    register address within the PHY
``cfg_wdata``          in  32    write data
``cfg_ack``            out 1     one cycle, once for every request
``cfg_rdata``          out 32    read data, valid with ``cfg_ack``
``cfg_enable``         in  1     the PHY is provisioned; opens its datapath clock
``cfg_hold``           in  1     holds the datapath in reset
``cfg_phy_id``         in  3     the placement's PHY number, tied at the top
``grp_period``         in  10    overhead period in force for the group
``grp_start``          in  1     start the overhead sequence now, one cycle
``grp_start_mf``       in  4     multiframe number of the first overhead block
``grp_start_index``    in  8     index of the first overhead block in its multiframe
``grp_cmd_valid``      in  1     a scheduled change, one cycle
``grp_cmd_mf``         in  4     multiframe number at whose start the change applies
``grp_cmd_switch``     in  1     the change includes a calendar switch
``grp_cmd_set_period`` in  1     the change includes a new overhead period
``grp_cmd_period``     in  10    the overhead period from that multiframe on
``grp_oh``             out 1     an overhead block was presented on ``pcs_`` in this cycle
``grp_running``        out 1     the overhead sequence has started (not read by the top)
``test_mbist``         in  1     memory BIST mode
``mbist_start``        in  1     start the BIST run, one cycle
``mbist_done``         out 1     the BIST run has ended
``mbist_fail``         out 1     the BIST run found a mismatch
``scan_en``            in  1     scan shift enable
``test_mode``          in  1     test mode
``scan_in``            in  4     scan chain inputs
``scan_out``           out 4     scan chain outputs
``pcs_ready``          in  1     north edge, as at the top
``pcs_valid``          out 1     north edge
``pcs_block0``         out 66    north edge
``pcs_block1``         out 66    north edge
====================== === ===== =========================================================

The top loads the fields that travel with a valid only in a cycle in which
some valid passes, so a partition reads ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` only with ``cfg_valid``, ``grp_start_mf`` and
``grp_start_index`` only with ``grp_start``, and the ``grp_cmd_`` fields only
with ``grp_cmd_valid``. ``grp_period`` is valid at every ``grp_start``. A
``grp_cmd_valid`` can come in the cycle right after ``grp_start``, when a
PHY starts after its group's period command went out.

MAC lane protocol
-----------------

The MAC keeps one credit counter for each client on its lane. Credits come
on up to three slots a cycle. A credit on any slot adds one to the counter of
``mac_credit_client`` of that slot. When ``mac_credit_revoke`` is high, slot 2
subtracts one instead, and the counter may go negative. The MAC may send a
block of client *c* only while that counter is above zero, and subtracts one
for each block sent. Both blocks of a cycle belong to one client, and
``mac_valid`` is ``2'b00``, ``2'b01`` or ``2'b11``.

The MAC samples ``mac_credit_init`` and the credit slots at each rising edge
of ``clk``. While ``mac_credit_init`` is high the MAC sets every counter of
the lane to zero and ignores the credit slots. ``mac_credit_init`` rises at
the second ``clk`` edge after ``rst_n`` is asserted, so the MAC samples it
high from the third, and credits that it takes before then are cleared with
the counters. After ``mac_credit_init`` rises for a disable, the lane can
carry credits of its PHY for 7 more cycles, and the MAC ignores those as
well. A block presented in a cycle is accepted when ``mac_credit_init`` was
low at the edge that started that cycle. A block that arrives in the cycle
in which ``mac_credit_init`` rises for a disable is still accepted and
buffered. One that arrives as ``rst_n`` is asserted is lost with the rest of
the core's state.

After ``mac_credit_init`` falls, the lane's PHY grants each client its pool
through the credit slots, up to three credits a cycle, starting from zero.
A client's pool is 20 times its number of calendar slots.

Two slots in one cycle can name the same client, and then add two.

The MAC must not send more blocks than it holds credits for. A block that
finds no free position in its client's window is dropped inside the PHY and
counted in ``OVERFLOW``, and no credit is returned for it. After such a drop
the lane's credit count is no longer exact until the PHY is disabled and
enabled again.

The round trip from a block's read from the buffer to its credit at the MAC
port is three cycles. A read's credit is always returned. A deleted idle's
credit is held back while its client is above its pool, which saves one
revoke.

Pool changes at a calendar switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the cycle in which a PHY receives a scheduled calendar switch until the
switch boundary, each client's pool is 19 times the smaller of its slot
counts in the two tables, and from the boundary on its pool in the new
table. A client whose pool shrinks gets revokes on slot 2 for the
difference, one a cycle from the sixth cycle after ``grp_cmd_valid`` at the
partition port. A client whose pool grows gets the added credits
after the boundary. Because the command arrives early in the multiframe
before the boundary, every revoke reaches the MAC before the first
position of the new table can be written.

PCS lane protocol
-----------------

``pcs_ready`` high in cycle N asks for two blocks in cycle N+4, where
``pcs_valid`` is then high while the PHY's overhead sequence runs and its
outputs are open. ``pcs_valid`` is never high in a cycle whose request cycle
had ``pcs_ready`` low. The top opens a PHY's outputs in the cycle after its
``grp_start`` and masks them after the 8 drain cycles of its disable (see the
specification, section PHY enable and disable). While they are masked, and
from the second ``clk`` edge after ``rst_n`` is asserted, ``pcs_valid`` is
low whatever ``pcs_ready`` does, and ``pcs_block0`` and ``pcs_block1`` are
zero.

The PCS stream of a running PHY is the calendar rounds of its active table
with one overhead block before every ``P`` rounds, two blocks a cycle.
A slot owned by a client carries that client's next block, or an idle block
when none was written in time (between packets), or an error control block
inside a packet (an underrun). An unused slot carries an error control
block. The first block after the sequence starts is the overhead block
given by ``grp_start_mf`` and ``grp_start_index``. The first request that a
PHY serves is ``pcs_ready`` in the cycle after ``grp_start``.

=================== ====== ===================================================
block               header payload
=================== ====== ===================================================
idle                10     type 0x1E, eight control codes 0x00 (``64'h1E``)
error control block 10     type 0x1E, eight control codes 0x1E
=================== ====== ===================================================

The overhead blocks are defined in the specification, section Overhead
inserter.

Register port protocol
----------------------

The port is four-phase. The host drives ``reg_write``, ``reg_addr`` and
``reg_wdata``, then raises ``reg_req`` and holds all four steady until
``reg_ack`` is high. For a read, ``reg_rdata`` is valid from the cycle in
which ``reg_ack`` rises until ``reg_req`` falls. The host then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request.
Accesses are performed in the order of the requests, one at a time, so two
writes to one register take effect in the order the host made them.

Every address answers. A read of an address that holds no register returns
zero, and a write to it has no effect. Bits of a register that are not
listed read as zero and ignore writes.

``reg_ack`` falls at the first ``reg_clk`` edge after ``rst_n`` or
``reg_rst_n`` is asserted, and no access completes while either reset is low
or until the core has left reset. An access whose ``reg_req`` is high when
both resets have ended is performed then. This includes a write that was
acknowledged just before a core reset, if the host still holds ``reg_req``
high when the reset ends.

Resets
------

=============== ============== ====================================================
reset           minimum length what it clears
=============== ============== ====================================================
``rst_n``       16 ``clk``     every core register of the top and all eight PHYs, including configuration,
                               and the register port's ``reg_clk`` side
``reg_rst_n``   4 ``reg_clk``  the register port's ``reg_clk`` side
=============== ============== ====================================================

Each reset may be asserted alone or with the other, at any time, and its
assertion is asynchronous. Both clocks must run during a reset.

From the second ``clk`` edge after ``rst_n`` is asserted,
``mac_credit_init`` is high on every lane and ``pcs_valid`` is low. After
``rst_n`` every PHY is disabled, so both stay that way until a PHY is
enabled and started, and ``mac_credit_init`` stays high on every lane that
feeds no running PHY. The register port completes no access while either
reset is low or until the core has left reset.

``reg_rst_n`` alone leaves the core untouched. An access that the core had
started is finished in the core, but its acknowledge is lost, so the host
must repeat a read.

Register map
------------

``reg_addr[15:12]`` selects the block: 0 is the top, 1 to 8 are PHY 0 to 7,
and 9 to 15 hold no registers. ``reg_addr[11:0]`` is the word address in the
block, which the top passes to the PHY as ``cfg_addr``.

Top registers
~~~~~~~~~~~~~

======= ================ ==== ========== =============================================================
address name             type reset      fields
======= ================ ==== ========== =============================================================
0x000   ID               RO   0x46580001 design identifier
0x001   PHY_ENABLE       RW   0          [7:0] requested enable of each PHY
0x002   PHY_STATE        RO   0          [7:0] running, [15:8] busy (see below)
0x003   MISALIGN         W1C  0          [7:0] PHY's overhead strobe fell outside the window
0x004   ALIGN_WINDOW     RW   32         [5:0] window length in cycles (0 and 1 cover the opening cycle only)
0x005   OH_PERIOD        RW   1023       [9:0] requested overhead period ``P``
0x006   OH_PERIOD_ACTIVE RO   1023       [9:0] period in force
0x007   CAL_SWITCH       RW   0          write: [7:0] PHYs to switch; read: [7:0] switches pending
0x008   MF_COUNT         RO   0          [3:0] multiframe of the last group strobe
0x009   BIST             RW   0          write: [0] start, in any mode; read: [15:8] done, [23:16] fail
0x00A   ERROR            W1C  0          [0] steer conflict, [1] period below 8 written,
                                         [2] request while one is pending, [3] steer of an enabled PHY
0x010+p STEER            RW   p          [2:0] lane that feeds PHY p
======= ================ ==== ========== =============================================================

A PHY is running (PHY_STATE[p]) in the run state of its sequence only, and
busy (PHY_STATE[8 + p]) in every other state but off, which includes the 8
drain cycles of a disable. A PHY holds its lane from the start of its
enable to the end of its disable. A group strobe is an overhead strobe that
opens an alignment window (see the specification, section Group multiframe
timer).

Writes that meet on one resource have these outcomes:

- A write of PHY_ENABLE starts an enable sequence for each PHY whose bit
  rises and a disable sequence for each whose bit falls. A bit that changes
  while that PHY's sequence is busy is taken when the sequence ends.
- A STEER write to a PHY whose PHY_ENABLE bit is set, or that holds its
  lane, is ignored and sets ERROR[3].
- An enable is checked when it would start. It is refused when its lane is
  held by another PHY, or when a lower-numbered PHY on the same lane starts
  in the same cycle: its PHY_ENABLE bit is cleared and ERROR[0] set. A host
  write of PHY_ENABLE in the same cycle as a refusal wins.
- A write of OH_PERIOD with a value below 8 is ignored and sets ERROR[1].
  With no PHY starting, running or draining, any other value applies at
  once. Otherwise the new period is applied to every PHY at the start of the
  second multiframe after the write, and OH_PERIOD_ACTIVE follows two cycles
  after the top sees that multiframe's first group strobe. A second write
  before that boundary is ignored and sets ERROR[2].
- A CAL_SWITCH write schedules a switch of each named running PHY at the
  start of the second multiframe after the write. A write while a switch is
  pending is ignored and sets ERROR[2]. Bits of PHYs that are not running
  are ignored.
- A period change and a switch may be pending together. When both fall on
  one boundary, they apply together. A pending period change applies at once
  when the group has no PHY starting, running or draining any more, and a
  pending switch is dropped for each PHY that leaves.
- The top sends a scheduled change to the PHYs early in the multiframe
  before its boundary, and not at the register write.
- A BIST start while a run is in progress begins the run again. A PHY runs
  BIST only in ``mbist`` mode. The top sends one start of its own when
  ``test_mbist`` rises, and when a reset ends with ``test_mbist`` high.

PHY registers
~~~~~~~~~~~~~

======= ============= ==== ======== ===============================================================
address name          type reset    fields
======= ============= ==== ======== ===============================================================
0x000   PHY_ID        RO   p        [2:0] PHY number
0x001   ERROR         W1C  0        [0] write to the active table, [1] overflow, [2] underrun
0x002   MARKS         RW   see      [4:0] low mark in rounds, reads 4, [12:8] high mark (reset 18)
0x003   STATUS        RO   0        [0] active table (0 A, 1 B), [1] switch pending, [2] running
0x004   UNDERRUN      RC   0        [15:0] error blocks sent inside packets, saturating
0x005   OVERFLOW      RC   0        [15:0] blocks dropped beyond the pool, saturating
0x006   IDLE_DELETED  RC   0        [15:0] idles deleted at ingress, saturating
0x007   IDLE_INSERTED RC   0        [15:0] idles inserted on read, saturating
0x008   GROUP         RW   0        [19:0] FlexE group number sent in the overhead
0x040+s CAL_A         RW   0        [4:0] client of slot s in table A, [8] slot in use
0x060+s CAL_B         RW   0        [4:0] client of slot s in table B, [8] slot in use
0x080+c FILL          RO   0        [9:0] blocks of client c accepted and not yet read
======= ============= ==== ======== ===============================================================

FILL follows ``in_*`` and the reads by a few cycles, and is exact when no
block is in flight.

The low mark is fixed at the writer's lead of four rounds, and writes to
its field are ignored. The high mark is taken between 6 and 23 rounds,
whatever the field holds.

RC registers clear on read, and an event in the cycle of the clearing read
counts towards the next read. A write to a slot of the active table, or to
either table while a switch is pending, is ignored and sets ERROR[0]. Before
the PHY's overhead sequence has started, the active table can be written
too, because no switch can load the first calendar. A write of the active
table is taken when its ``cfg_valid`` comes no later than ``grp_start``, and
refused from the cycle after. A write of either table is refused from the
cycle after the ``grp_cmd_valid`` of a switch. A disable and enable keep the
active table. Only ``rst_n`` makes table A active. A slot
whose client is ``N_CLIENTS`` or above counts as unused. A change of a
register of the active table is never needed: the inactive table is written
and a switch is requested.

A disable of a PHY during a register access to it has no effect on the
access, because the register block is on the ungated clock branch and only
``rst_n`` resets it.
