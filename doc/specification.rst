Bluefish-FXS specification
==========================

Bluefish-FXS is the transmit FlexE shim of an 800G group. It takes client
blocks from eight MAC lanes, steers each lane to one of eight 100G PHYs,
and in each PHY maps the clients onto a 20-slot calendar, adds the FlexE
overhead and hands two 66b blocks per cycle to the adjacent 100GBASE-R PCS.
It is built in ASAP7 at 1.0625 GHz (941 ps) as one top, ``fxs_top``, with
eight placements of one hardened partition, ``fxs_phy``, and the shared logic
in a spine between the two rows of partitions. Ports, protocols and
registers are in the interface document. This document gives the rules that
the units follow, which the reference model and the testbench share.

Numbers used throughout
-----------------------

================================= ============ =======================================
quantity                          value        note
================================= ============ =======================================
calendar slots per PHY            20           5G each
blocks per cycle, each direction  2
client contexts (``N_CLIENTS``)   10 to 20     set after trial synthesis
positions in the buffer           480          24 rounds of 20 slots
SRAM banks                        4            ``fakeregfile_128x64``, 120 rows used
least writer lead                 40 slots     two rounds
pool of a client                  22 x slots   credits
read pipeline depth ``L``         4 cycles     ``pcs_ready`` to ``pcs_valid``
overhead period ``P``             1 to 1023    rounds between overhead blocks, reset 1023
overhead frame                    8 blocks
overhead multiframe               32 frames    256 overhead blocks, 256 x ``P`` rounds
================================= ============ =======================================

Partition ``fxs_phy``
---------------------

The partition has seven units. Ingress registers the pair of blocks and
classifies them. Rate adaptation places each block in the slot-time buffer
and deletes idles. The calendar distributor reads the buffer in calendar
order and fills unused slots. The overhead inserter adds the overhead
blocks. The credit unit keeps each client's credits. The register block
holds configuration and status, and the memory BIST tests the banks.

Block classes
~~~~~~~~~~~~~

Ingress classifies each block by its header and type byte.

============ ===================================================== ===============
class        rule                                                  packet state
============ ===================================================== ===============
idle         header 10, type 0x1E, all eight codes 0x00            outside
start        header 10, type 0x78                                  inside after it
terminate    header 10, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2,   outside after it
             0xE1 or 0xFF
data         header 01                                             unchanged
other        any other block                                       unchanged
============ ===================================================== ===============

Each client has a packet state at ingress and another at the reader. A
client is inside a packet from a start block up to and including the next
terminate block.

Slot-time buffer
~~~~~~~~~~~~~~~~

The buffer is indexed by time. The reader keeps an absolute slot count
``q = 20 R + s`` of the next position it reads, where ``R`` is the calendar
round and ``s`` the slot. Position ``(R, s)`` is stored in bank
``(s + floor(s/4) + R) mod 4`` at row ``6 s + floor((R mod 24) / 4)``. The
sync header of each of the 480 positions is held in flops, and header 00
marks an empty position. The reader clears a header when it reads it.

Two positions read in one cycle are consecutive, ``(R, s)`` and ``(R, s+1)``
or ``(R, 19)`` and ``(R+1, 0)``, and always fall in different banks. The read
address therefore depends only on the reader's count, and the calendar
lookup reaches the SRAM address in one cycle.

A position belongs to the client that owns its slot in the calendar table
in force for its round (see Calendar switch).

Writer
~~~~~~

The writer keeps, for each client, the absolute count of its next free
position. It puts the client's blocks there in arrival order, block 0
before block 1, stepping through the client's own positions. Every write
lands in the window from 40 slots to 479 slots ahead of the reader's count
at the time the block is accepted. The rules are applied to each accepted
block in this order:

1. A block of a client that owns no slot in the tables in force over the
   window, or whose next free position would lie 480 or more slots ahead,
   is dropped and counted in ``OVERFLOW``. No credit is returned.
2. An idle block outside a packet, for a client whose next free position is
   at least ``20 x HIGH`` slots ahead, is deleted and counted in
   ``IDLE_DELETED``, and its credit is returned.
3. A block outside a packet (an idle, a start or another block between
   packets) whose client's next free position is less than ``20 x LOW``
   slots ahead moves that position forward to the client's first position
   at least ``20 x LOW`` slots ahead. The skipped positions stay empty and
   are sent as idles.
4. A block inside a packet whose client's next free position is less than
   40 slots ahead moves it to the client's first position at least 40 slots
   ahead. The skipped positions are sent as error control blocks and
   counted as underruns.
5. The block is written at the next free position, which then steps to the
   client's following position.

``LOW`` and ``HIGH`` are the fields of ``MARKS``. ``LOW`` below 2 is taken as
2 and ``HIGH`` above 23 as 23.

Writes go through a write queue with one FIFO for each bank, which drains
one write per bank per cycle. The header flops are set when the SRAM write
is made. The queue depth is 16 entries per bank.

Write queue bound
~~~~~~~~~~~~~~~~~

To be derived here: the worst ingress pattern, the resulting queue
occupancy, and the proof that a queued write reaches its bank before the
reader's address stage reaches its position, with the 40-slot lead.

Calendar distributor
~~~~~~~~~~~~~~~~~~~~

The distributor holds tables A and B in flops. Each entry is a client
number and an in-use bit. One table is active. The reader walks the active
table two slots per cycle when it is requested, and emits for each slot:

- the block read from the position, if its header is not 00;
- an idle block, if the position is empty and the slot's client is outside
  a packet at the reader (counted in ``IDLE_INSERTED``);
- an error control block, if the position is empty and the client is inside
  a packet (counted in ``UNDERRUN``);
- an error control block, if the slot is not in use.

The reader updates its own packet state of the client from each block that
it emits. An unused slot's position is never written.

A request in cycle N (``pcs_ready`` high) is registered in N+1, where the
reader's count addresses the banks and the headers. The banks' data is
registered in N+2 and N+3, and the blocks are on ``pcs_`` in N+4.

Overhead inserter
~~~~~~~~~~~~~~~~~

The PCS stream of a running PHY is a sequence of items, two a cycle: one
overhead block, then ``P`` rounds of 20 slots, then the next overhead block.
An overhead block can be either block of a pair, so the slot pairing shifts
by one after each overhead block.

Overhead blocks are numbered 0 to 255 within a multiframe. Block *i* is
block ``b = i mod 8`` of frame ``f = floor(i / 8)``. The multiframe count
``m`` is four bits and wraps.

====== ====== ===================================================================
block  header payload
====== ====== ===================================================================
b = 0  10     [7:0] 0x4B, [8] C, [9] OMF, [10] RPF, [11] CR, [12] CA, [15:13] 0,
              [35:16] group number, [39:36] 0x5, [47:40] PHY number,
              [51:48] ``m``, [56:52] ``f``, [63:57] 0
b = 1  01     [4:0] client of slot ``f mod 20`` in table A, [5] its in-use bit,
              [12:8] client of that slot in table B, [13] its in-use bit, [63:14] 0
b = 2  01     [15:0] CRC-16 of blocks 0 and 1 of this frame, [63:16] 0
b = 3 to 7 01 0
====== ====== ===================================================================

C is the table in force for the rounds that follow the block (0 for A, 1
for B). OMF is 1 in frames 0 to 15 and 0 in frames 16 to 31. RPF is 0. CR
and CA are 1 while a calendar switch is pending and 0 otherwise.

The CRC is computed over 128 bits, the payload of block 0 from bit 0 to
bit 63 and then the payload of block 1 from bit 0 to bit 63. The register
starts at 0xFFFF, and for each bit ``d`` the feedback ``x = crc[15] ^ d``
gives ``crc = {crc[14:0], 1'b0} ^ (x ? 16'h1021 : 0)``. There is no final
inversion.

The sequence starts on ``grp_start`` at the block given by ``grp_start_mf``
and ``grp_start_index``, with the period ``grp_period``. Until then the PHY
is not running and presents nothing.

Calendar switch and period change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command on ``grp_cmd_*`` names a multiframe ``M``. At the overhead block 0
of multiframe ``M`` the PHY applies it: with ``grp_cmd_switch`` the other
table becomes active, and with ``grp_cmd_set_period`` the new period counts
from that block on. The boundary round ``Rb`` is the first round after that
overhead block.

The top sends every command at least one whole multiframe before its
boundary, so every running PHY receives it more than 256 rounds before
``Rb``, which is far more than the writer's lead of 24 rounds plus any skew
within the alignment window. Once the reader is within 24 rounds of ``Rb``,
the writer, the reader and the credit unit take the owner of each position
from the table of its round: the old table for rounds before ``Rb`` and the
new one from ``Rb`` on.

A write to a table is refused while a switch is pending, so both tables are
fixed from command to boundary.

Credit unit
~~~~~~~~~~~

The credit unit keeps, for each client, ``used``: the credits given to the
MAC and not yet returned, including the blocks that are in flight and in the
buffer. A grant adds one, and a revoke, a read of a written position, a
deleted idle and a dropped block take one away.

Each client has a ``limit``. It is 22 times the client's slots in the active
table, and between a switch command and ``Rb`` the smaller of its values in
the two tables. While ``used`` is below ``limit`` the unit grants credits,
and while it is above, it revokes them on slot 2, one a cycle. Credits for
reads take slots 0 and 1 and return three cycles after the read. Grants for
deleted idles, pool growth and the first fill after reset use any free slot.
The round trip from a read to its credit at the MAC port is at most 6
cycles when no pool change competes for the slots.

``cr_ready`` rises when the datapath leaves reset with every ``used`` at zero.

Register block
~~~~~~~~~~~~~~

The register block answers ``cfg_valid`` with ``cfg_ack`` two cycles later.
It is clocked by the ungated branch and reset only by ``rst_n``.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a reset
synchronizer of three stages in the partition. Every other flop resets
synchronously. The datapath clock gate is enabled by ``cfg_enable``, by the
synchronized reset and by ``test_mbist``, and its test enable is
``scan_en``. The datapath is reset by the synchronized reset and by
``cfg_hold``. The reset synchronizer, the register block, the ``cfg_`` port
and the boundary output registers (``cr_*``, ``pcs_*``, ``grp_*``,
``mbist_*``) are on the ungated branch.

Memory BIST
~~~~~~~~~~~

In ``mbist`` mode, ``mbist_start`` runs March C- over the 128 rows of all
four banks at speed, then raises ``mbist_done``, with ``mbist_fail`` high if
any read differed. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), with data 0 and all ones.

Top ``fxs_top``
---------------

MAC ingress and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's inputs are registered at the west edge. The crossbar gives PHY
``p`` the lane ``STEER[p]``, through a pipeline register in the spine under
the partition. A PHY that is not running gets ``in_valid`` of zero.

Credit aggregation
~~~~~~~~~~~~~~~~~~

Lane ``l`` carries the credits of the running PHY that it feeds. A PHY's
credits pass a register in the spine column and the lane's output register.
``mac_credit_init[l]`` is high unless a running PHY with ``cr_ready`` is fed
by lane ``l``.

PHY enable and disable
~~~~~~~~~~~~~~~~~~~~~~

An enable of PHY ``p`` opens its clock with ``cfg_enable``, holds
``cfg_hold`` for 8 cycles, releases it, starts the overhead sequence and then
unmasks its feed, its credits and its ``pcs_valid``. The sequence starts at
once when no other PHY is running, and otherwise at the group's next
overhead strobe, with that strobe's multiframe and index.

A disable first raises ``mac_credit_init`` of the PHY's lane, waits 8 cycles
for the blocks in flight to land, then masks the feed, the credits and
``pcs_valid``, raises ``cfg_hold`` for 8 cycles with the clock running, and
finally lowers ``cfg_enable``.

Group multiframe timer
~~~~~~~~~~~~~~~~~~~~~~

The timer holds ``P`` for the group and counts the group's overhead blocks
and multiframes. The first ``grp_oh`` of a running PHY opens a window of
``ALIGN_WINDOW`` cycles and advances the group count by one overhead block.
Every PHY that was running when the window opened and shows no ``grp_oh``
in it gets its ``MISALIGN`` bit. A calendar switch or a period change is
sent to the PHYs as a command for multiframe ``MF_COUNT + 2``.

Register port
~~~~~~~~~~~~~

The ``reg_clk`` side registers the request, and a synchronizer of two
stages takes it to the core clock, while address and data stay held. The
core side performs the access, on its own registers or over the ``cfg_``
bus, holds the read data and raises its acknowledge, which a two-stage
synchronizer takes back to ``reg_clk``.

Modes
-----

=========== ============================== =====================================
mode        clocks                         held
=========== ============================== =====================================
``func``    ``clk`` 941 ps, ``reg_clk`` 10 ns ``scan_en`` 0, ``test_mode`` 0, ``test_mbist`` 0
``shift``   both 10 ns                      ``scan_en`` 1, ``test_mode`` 1
``mbist``   ``clk`` 941 ps, ``reg_clk`` 10 ns ``scan_en`` 0, ``test_mbist`` 1
=========== ============================== =====================================
