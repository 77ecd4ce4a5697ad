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
pool of a client                  20 x slots   credits
read pipeline depth ``L``         4 cycles     ``pcs_ready`` to ``pcs_valid``
overhead period ``P``             8 to 1023    rounds between overhead blocks, reset 1023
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

``LOW`` and ``HIGH`` are the fields of ``MARKS``. ``LOW`` is taken between 2
and 4, and ``HIGH`` between 6 and 23, whatever the register holds. The upper
bound on ``LOW`` keeps every skip of rule 3 inside the window with a whole
pool behind it (see Pool size and round trip) and keeps the write queue
within its depth (see Write queue bound).

Writes go through a write queue with one FIFO for each bank, which drains
one write per bank per cycle. The header flops are set when the SRAM write
is made. The queue depth is 16 entries per bank.

Write queue bound
~~~~~~~~~~~~~~~~~

The bank of a position follows from the class of its slot,
``c(s) = (s + floor(s/4)) mod 4``. Position ``(R, s)`` is in bank
``(c(s) + R) mod 4``, so in round ``R`` bank ``b`` holds the five slots of class
``(b - R) mod 4``, and every slot visits each bank once in four rounds.

===== ==================
class slots
===== ==================
0     0, 7, 10, 13, 16
1     1, 4, 11, 14, 17
2     2, 5, 8, 15, 18
3     3, 6, 9, 12, 19
===== ==================

A bank's FIFO takes at most two entries a cycle, because both blocks of an
ingress cycle belong to one client, and it writes one entry a cycle. When a
stretch of ``T`` cycles starts with the FIFO empty and brings ``A`` entries
for its bank, the FIFO holds ``A - T + 1`` entries after the last cycle. The
worst ingress pattern is the stretch with the largest ``A - T``.

We first take the writer without the skips of rules 3 and 4 and without a
calendar switch. A client with ``k`` slots then writes its own positions in
order. Any ``n`` consecutive positions of that client with ``n <= 4k`` meet
each of its slots in at most one round whose class puts the slot in bank
``b``. At most ``k`` of them are in ``b``, and the ``ceil(n/2)`` cycles they take
add at most ``floor(k/2)`` to ``A - T``. Longer runs add less, because every
further ``4k`` positions bring ``k`` entries and take ``2k`` cycles. The slots of
all clients add up to 20, so ``A - T`` is at most 10 and the FIFO never holds
more than 11 entries. Four clients reach this bound when each writes its
longest run into bank 0 in turn, 20 entries in 10 cycles:

======================= ================================================ =======
client's slots          its positions in bank 0                          entries
======================= ================================================ =======
0, 1, 4, 11, 14, 17     slots 1 to 17 of a round with ``R mod 4 = 3``,     6
                        then slot 0 of the next round
2, 3, 6, 9, 12, 19      slots 3 to 19 of a round with ``R mod 4 = 1``,     6
                        then slot 2 of the next round
7, 10, 13, 16           all four in a round with ``R mod 4 = 0``           4
5, 8, 15, 18            all four in a round with ``R mod 4 = 2``           4
======================= ================================================ =======

Four 25G clients with one class each (slots 7, 10, 13 and 16, slots 1, 4,
11 and 14, slots 2, 5, 8 and 15, slots 3, 6, 9 and 12) put 16 entries into
one bank in 8 cycles, which leaves 9.

Rules 3 and 4 let a client start a new run out of order. A client below its
low mark can write a run into a bank inside a packet, end the packet, and
have rule 3 place its next start block at the first of its positions at
least ``20 x LOW`` slots ahead. When that lands four rounds, or a multiple of
four, after the first run, the same slots fall into the same bank again.
With ``LOW = 4`` the jump reaches at most 40 slots beyond the first run,
which is too short for this, and the cases above stay at 11. With ``LOW`` of
6 or more, the following stretch of 18 cycles puts 34 entries into bank 0
and leaves 17, one more than the depth. ``MARKS`` has ``LOW = 10``, the four
clients are those of the table above, each is inside a packet with its next
free position between 110 and 160 slots ahead, and every block is within
its client's credits. The reader's count is (53, 11) in cycles 1 to 4, while
``pcs_ready`` is low, and then advances two slots a cycle.

========= ======= ============================== ===========================
cycles    client  blocks                         positions
========= ======= ============================== ===========================
1 to 3    first   five data, terminate           (59, 1) to (60, 0)
4         first   start by rule 3, data          (63, 11), (63, 14)
5, 6      third   three data, terminate          (60, 7) to (60, 16)
7         third   start by rule 3, data          (64, 7), (64, 10)
8         first   two data                       (63, 17), (64, 0)
9         third   two data                       (64, 13), (64, 16)
10 to 12  second  five data, terminate           (61, 3) to (62, 2)
13, 14    fourth  four data                      (62, 5) to (62, 18)
15        second  start by rule 3, data          (64, 19), (65, 2) in bank 3
16 to 18  second  six data                       (65, 3) to (66, 2)
========= ======= ============================== ===========================

Across a calendar switch a client's run can join its last old slots to its
first new ones, and the clients that write old rounds and those that write
new rounds can have different shapes in the two tables. We have not bounded
this case.

The writer therefore takes ``LOW`` as 4 at most, where a search of skip
patterns found no stretch above 11 entries. That is a search result and
not a proof, and the case of a switch in flight is not bounded at all, so
the depth stays at 16 and the write queue carries an assertion that no
FIFO overflows. Should a FIFO ever be full when an entry arrives, the block
is dropped and counted in ``OVERFLOW`` rather than written over another.

A queued write must also reach its bank before the reader's address stage
presents its position. The writer takes the position from the reader's
count ``q`` in the cycle ``a`` in which it accepts the block, and the position
is at least ``q + 40``. The address stage presents at most two positions a
cycle, so it presents this one in cycle ``a + 20`` at the earliest, and later
after an overhead block or a cycle without a request. A bank returns the
old word when a read and a write of one row meet at an edge, and the
header flops are read with the address, so the write must be made in cycle
``a + 19`` at the latest. Let ``D`` be the number of cycles from acceptance to
the first cycle in which an entry can be written into the bank of an empty
FIFO. An entry that finds ``n - 1`` entries ahead of it is written in cycle
``a + D + n - 1``, and the condition is ``D + n <= 20``. With a full FIFO of 16
entries it holds for ``D`` up to 4. In general a depth of ``N`` entries needs a
least lead of ``2 (D + N)`` slots.

The lead is counted in slots for the following reason. The reader's count
is (R, 19) when a client on slot 0 sends a block inside a packet while its
next free position is (R+2, 0), only 21 slots ahead. Rule 4 moves the block
to (R+3, 0), 41 slots ahead, which the address stage presents in cycle
``a + 20``. Four 25G clients as above have just sent 16 blocks to that bank,
so at most 9 entries are ahead of it, and with ``D = 4`` the write is made in
cycle ``a + 13``. A lead of two rounds would have allowed (R+2, 0), which the
address stage presents in cycle ``a + 10``, before the write.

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

========== ====== ===================================================================
block      header payload
========== ====== ===================================================================
b = 0      10     [7:0] 0x4B, [8] C, [9] OMF, [10] RPF, [11] CR, [12] CA, [15:13] 0,
                  [35:16] group number, [39:36] 0x5, [47:40] PHY number,
                  [51:48] ``m``, [56:52] ``f``, [63:57] 0
b = 1      01     [4:0] client of slot ``f mod 20`` in table A, [5] its in-use bit,
                  [12:8] client of that slot in table B, [13] its in-use bit, [63:14] 0
b = 2      01     [15:0] CRC-16 of blocks 0 and 1 of this frame, [63:16] 0
b = 3 to 7 01     0
========== ====== ===================================================================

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

Notice for a switch
~~~~~~~~~~~~~~~~~~~

The group timer sends a calendar switch or a period change as a command
for multiframe ``MF_COUNT + 2``. The whole multiframe ``MF_COUNT + 1``, with
its 256 overhead blocks and ``256 x P`` rounds, therefore lies between the
command and the boundary. At ``P = 1`` that is 256 x 21 items, or 2,688
cycles at two items a cycle, and still 2,678 cycles if the count advanced
in the cycle of the command. The PHYs need far less:

============= =============== =============================================
need          cycles at P = 1 reason
============= =============== =============================================
writer's lead 252             positions of round ``Rb`` can be written once
                              the reader is within 24 rounds of 10.5 cycles
skew          at most 255     a PHY may run up to ``ALIGN_WINDOW`` cycles
                              behind the one that advanced ``MF_COUNT``
revokes       at most 440     shrinking pools lose one credit a cycle, all
                              before the first position of round ``Rb`` can
                              be written
command path  a few           registers through the spine
total         under 960
============= =============== =============================================

A larger ``P`` only lengthens the notice, so it holds at every period. For
example, a client that shrinks from 10 slots to 1 while its MAC holds all
220 credits has its limit cut to 22 when the command arrives and gets 198
revokes in the next 198 cycles. A client that grows from 0 to 5 slots has a
limit of 0 until ``Rb`` and then gets its 110 credits in at least 37 cycles,
so its first rounds in the new table are sent as idles.

Least overhead period
~~~~~~~~~~~~~~~~~~~~~

The overhead period sets the notice above, which suffices at ``P = 1``, and
the spacing of one PHY's overhead strobes, which is ``10 P`` or ``10 P + 1``
cycles with ``pcs_ready`` high and longer when the PCS lowers ready. The
window of the group timer opens on the first strobe and must close before
the next strobe of the same PHY, so ``ALIGN_WINDOW`` must be below ``10 P``.
It must also cover the skew between PHYs whose PCS lanes have different
ready patterns, which is up to 10 cycles, so ``ALIGN_WINDOW`` must be at
least 11. The least period is therefore 2, with a window of 11 to 19
cycles, and 4 with the reset window of 32. In general ``P`` must be at least
``floor(ALIGN_WINDOW / 10) + 1``. The buffer sets no limit, because overhead
blocks only slow the reader.

We fix the least period at 8 and give ``ALIGN_WINDOW`` six bits, so that
the largest window of 63 cycles needs a period of 7 and every legal pair
works. A write of ``OH_PERIOD`` below 8 is ignored and sets ``ERROR[1]``.
The tests that the review asks for at a period of 1 run at 8.

Credit unit
~~~~~~~~~~~

The credit unit keeps, for each client, ``used``: the credits given to the
MAC and not yet returned, including the blocks that are in flight and in the
buffer. A grant adds one, and a revoke, a read of a written position and a
deleted idle take one away. A dropped block changes nothing, because a MAC
that keeps to its credits never has a block dropped. Rule 1 only meets
blocks sent without a credit, and a lane whose MAC did that must be
disabled and enabled again to restore its count.

Each client has a ``limit``. It is 20 times the client's slots in the active
table, and between a switch command and ``Rb`` the smaller of its values in
the two tables. While ``used`` is below ``limit`` the unit grants credits,
and while it is above, it revokes them on slot 2, one a cycle. Credits for
reads take slots 0 and 1 and return three cycles after the read. Grants for
deleted idles, pool growth and the first fill after reset use any free slot.
The round trip from a read to its credit at the MAC port is at most 6
cycles when no pool change competes for the slots.

``cr_ready`` rises when the datapath leaves reset with every ``used`` at zero.

Pool size and round trip
~~~~~~~~~~~~~~~~~~~~~~~~

Every write lands from 40 to 479 slots ahead of the reader. A packet that
starts below the low mark starts ``20 x LOW`` slots ahead, 80 at the largest
``LOW`` of 4, which leaves 400 slots or 20 rounds, so a client with ``k``
slots has ``20 x k`` positions left for a whole pool sent at once. That is
its pool. The plan's 22 rounds assumed that every packet starts 40 slots
ahead, and with rule 3 a client on one slot that sends its 22 blocks in a
burst after an idle spell would have its 22nd block dropped by rule 1.

A credit spends 7 cycles outside the buffer. A read in cycle ``t`` reaches
the MAC port in ``t + 3`` through the partition's credit register, the spine
column register and the lane's output register. The MAC sends the next
block in ``t + 4``, and the lane's input register, the spine register and the
partition's input register bring it to the writer in ``t + 7``. At full rate
a client with ``k`` slots is read at ``k/10`` blocks a cycle, less the overhead
share of ``1/(20P + 1)``, so ``0.7 x k`` credits are outside the buffer. The
buffer must also hold ``LOW x k`` blocks whenever a packet starts, or rule 3
leaves positions empty, and an empty position returns no credit. The
smallest pool that sustains full rate is therefore about
``(LOW + 0.7) x k``. A cycle model of this loop, with ``pcs_ready`` high,
``P = 1023`` and packets of 20 blocks sent back to back, gives:

====== ======================== ========================
slots  smallest pool, ``LOW`` 4   smallest pool, ``LOW`` 2
====== ======================== ========================
1      5                        3
2      10                       6
4      19                       11
5      24                       14
10     47                       27
20     93                       54
====== ======================== ========================

At the reset marks the pool of ``20 x k`` is 4.0 to 4.3 times the smallest. This
leaves room for the PCS's ready pattern and for a MAC that serves its
clients unevenly.

The credit for a read takes slot 0 or 1, which nothing else uses, and it
reaches the MAC port 3 cycles after the read. This is within the round trip
of 6 cycles for which the MACs size their own pools. Grants for deleted
idles, pool growth and the first fill take whichever slot is free, and
only the revokes of a shrinking pool, one a cycle on slot 2, can delay
them.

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

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles (15.06 ns). Its
assertion reaches every reset synchronizer at once, and each synchronously
reset flop clears at the first ``clk`` edge after it. This includes the gated
datapath, whose clock gate opens on the synchronized reset. The reset must
clear the following parts:

======================================= ========================================================
part                                    what it needs
======================================= ========================================================
reset synchronizers                     nothing, because they assert at once, and they release
                                        three edges after ``rst_n`` rises
core flops and pipelines                one ``clk`` edge, for the ingress, queue, read and
                                        credit pipelines, the spine registers and
                                        ``mac_credit_init``
``clk`` synchronizers without reset     two ``clk`` edges to shift out a random start state (the
                                        register request)
``reg_clk`` side of the register port   one ``reg_clk`` edge inside the reset, so that it holds
                                        ``reg_ack`` low and repeats the access, which takes a
                                        reset longer than 10 ns plus setup and hold
acknowledge synchronizer on ``reg_clk`` one clean sample of the core's low acknowledge, which
                                        stays low through the reset, its release and the
                                        repeated access, at least 19 cycles (17.9 ns)
======================================= ========================================================

The ``reg_clk`` period sets the length. It is 10.6 ``clk`` cycles, and 16
cycles leave about 5 ns for setup, hold and the tolerance of both clocks.

The ``reg_clk`` side learns of a core reset through its own reset
synchronizer, which takes ``rst_n`` and ``reg_rst_n`` together, so either
reset clears it. ``reg_ack`` is a registered output and falls at the first
``reg_clk`` edge after either reset is asserted.

``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles (40 ns). It
clears the ``reg_clk`` side, and it must also leave no stale acknowledge
behind, because the acknowledge synchronizer on ``reg_clk`` has no reset.
Counting the ``reg_clk`` edges from the first one inside the reset:

========= ==========================================================================
edges     what happens
========= ==========================================================================
1         the request register clears, and the core's copy of the request falls
1 to 3    the core sees the request low through its two-stage synchronizer, ends
          any access in flight and lowers its acknowledge
3 and 4   the acknowledge synchronizer loads the low acknowledge
========= ==========================================================================

This holds when the core ends an access within 15 ``clk`` cycles of seeing
the request, so that its part takes less than the 20 ns between edges 1
and 3. The register block answers in 2 cycles, and the ``cfg_`` registers on
both sides of the partition boundary add 4. The release stages of the
``reg_rst_n`` synchronizer add margin.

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

=========== ================================== ==============================================
mode        clocks                             held
=========== ================================== ==============================================
``func``    ``clk`` 941 ps, ``reg_clk`` 10 ns  ``scan_en`` 0, ``test_mode`` 0, ``test_mbist`` 0
``shift``   both 10 ns                         ``scan_en`` 1, ``test_mode`` 1
``mbist``   ``clk`` 941 ps, ``reg_clk`` 10 ns  ``scan_en`` 0, ``test_mbist`` 1
=========== ================================== ==============================================
