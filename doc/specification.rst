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
client contexts (``N_CLIENTS``)   10           trial synthesis, see below
positions in the buffer           480          24 rounds of 20 slots
SRAM banks                        4            ``fakeregfile_128x64``, 120 rows used
least writer lead                 80 slots     four rounds, also the low mark
write queue store                 29 entries   shared by the four banks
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
marks an empty position. The reader clears a header when it reads it. A
block that arrives with header 00, which 64b/66b never sends, is stored
with header 11 so that its position does not read as empty.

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
lands in the window from 80 slots to 479 slots ahead of the reader's count
in the cycle after the block is on ``in_*``, when the writer takes it. The rules are applied to each accepted
block in this order:

1. A block of a client that owns no slot in the tables in force over the
   window, or whose next free position would lie 480 or more slots ahead,
   is dropped and counted in ``OVERFLOW``. No credit is returned.
2. An idle block outside a packet, for a client whose next free position is
   at least ``20 x HIGH`` slots ahead, is deleted and counted in
   ``IDLE_DELETED``, and its credit is returned.
3. A block outside a packet (an idle, a start or another block between
   packets) whose client's next free position is less than 80 slots ahead
   moves that position forward to the client's first position at least 80
   slots ahead. The skipped positions stay empty and are sent as idles.
4. A block inside a packet whose client's next free position is less than
   80 slots ahead moves it to the client's first position at least 80 slots
   ahead. The skipped positions are sent as error control blocks and
   counted as underruns.
5. The block is written at the next free position, which then steps to the
   client's following position.

The lead of rule 4 and the low mark of rule 3 are both four rounds, and
``MARKS`` reads the low mark as 4. The lead keeps every write ahead of its
read however many writes wait for the same bank, and a low mark equal to
the lead keeps every skip within the same distance of the reader. Both
facts bound the write queue (see Write queue bound). ``HIGH`` is the field
of ``MARKS`` and is taken between 6 and 23, whatever the register holds.

Writes go through a write queue, which keeps the waiting writes of all
four banks in one store of 29 entries, in order of arrival for each bank,
and writes the oldest entry of every bank that has one in each cycle. A
write that finds nothing waiting for its bank goes to the bank in the cycle
in which it reaches the queue. The header flops are set when the SRAM write
is made.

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

A bank's queue takes at most two entries a cycle, because both blocks of an
ingress cycle belong to one client, and it writes one entry a cycle. When a
stretch of ``T`` cycles starts with the bank's queue empty and brings ``A``
entries for its bank, the queue holds ``A - T + 1`` entries in the last
cycle, one of which is written to the bank in that cycle, and keeps ``A - T``
after it. The worst ingress pattern is the stretch with the largest
``A - T``.

We first take the writer without the skips of rules 3 and 4 and without a
calendar switch. A client with ``k`` slots then writes its own positions in
order. Any ``n`` consecutive positions of that client with ``n <= 4k`` meet
each of its slots in at most one round whose class puts the slot in bank
``b``. At most ``k`` of them are in ``b``, and the ``ceil(n/2)`` cycles they take
add at most ``floor(k/2)`` to ``A - T``. Longer runs add less, because every
further ``4k`` positions bring ``k`` entries and take ``2k`` cycles. The slots of
all clients add up to 20, so ``A - T`` is at most 10 and the bank's queue
never holds more than 11 entries. Four clients reach this bound when each
writes its longest run into bank 0 in turn, 20 entries in 10 cycles:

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

With a calendar switch in flight the writer fills old rounds by the old
table and new rounds by the new one at the same time, because for the last
24 rounds before ``Rb`` the window reaches across the boundary. We bound
``A - T`` for one bank ``b`` in four steps, still without skips.

1. Every ingress cycle carries the pair of one client, and every write
   reaches the queue the same four cycles after the writer took its reader
   count. ``A - T`` is therefore the sum over the clients of each client's
   own entries less its own cycles, less the cycles without a write.
2. Without skips a client writes consecutive own positions, so within the
   stretch it writes one run. A run that stays in old rounds adds at most
   ``floor(kA/2)``, where ``kA`` is the client's slot count in the old table,
   and one in new rounds at most ``floor(kB/2)``, by the argument above. This
   rests on the tables being fixed from command to boundary.
3. A run across the boundary ends in round ``Rb - 1``, where bank ``b`` holds
   only the slots of class ``x = (b - Rb + 1) mod 4``, and starts in round
   ``Rb``, where it holds class ``x - 1``. Taking the run back into round
   ``Rb - 2`` buys the client's slots of class ``x + 1`` with a whole round of
   its old slots, which never gains. Such a run therefore adds at most half of
   the client's old slots of class ``x`` and new slots of class ``x - 1``
   together, and all crossing runs together at most 5, since a class has five
   slots.
4. The clients that write old rounds hold at most 20 old slots and those
   that write new rounds at most 20 new slots, so ``A - T`` is at most 20,
   against 10 without a switch. The pools narrow this a little. From the
   command to ``Rb`` a client's pool is 19 times the smaller of its two slot
   counts, so once the revokes are done only clients with slots in both
   tables write. Each client that writes only old rounds then takes a new
   slot from those that write new rounds, and the other way round. With
   ``n`` such clients, not counting those whose run crosses the boundary,
   ``A - T`` is at most ``(40 - n) / 2``.

Seven clients that keep to their credits reach 17 this way, with three
clients on old rounds, three on new rounds and one across the boundary.
Here ``Rb`` is 40, the reader's count stands at (32, 0) while ``pcs_ready``
is low, bank 0 takes class 1 in round 39 and class 0 in round 40, and every
client is inside a packet and sends data:

====== ===================== ================= ======== ====================
client slots in A            slots in B        cycles   positions in bank 0
====== ===================== ================= ======== ====================
3      7, 10, 13, 16         19                1, 2     (36, 7) to (36, 16)
2      3, 6, 9, 12           18                3, 4     (37, 3) to (37, 12)
1      2, 5, 8, 15           17                5, 6     (38, 2) to (38, 15)
0      1, 4, 11, 14, 17      0, 7, 10, 13, 16  7 to 11  (39, 1) to (40, 16)
6      19                    3, 6, 9, 12       12, 13   (41, 3) to (41, 12)
5      18                    2, 5, 8, 15       14, 15   (42, 2) to (42, 15)
4      0                     1, 4, 11, 14      16, 17   (43, 1) to (43, 14)
====== ===================== ================= ======== ====================

Both writes of every cycle fall in bank 0, so bank 0's queue keeps ``t``
entries after cycle ``t`` and 17 after cycle 17, which is the bound with
the six clients that write one table. The store keeps at most 17 entries
after a cycle and uses at most 18 in one. Each client that writes one table
holds a single slot in the other, which gives it a pool of 19 while the
switch is pending, and client 4, the client furthest ahead, needs 19
blocks in the buffer from (37, 0) to (43, 14). The first position, (36, 7),
is 87 slots ahead of the reader, so no rule skips. The run ``python3
model/queue_bound.py`` prints this trace.

Skips add to this, because a skip ends one run and starts the next out of
order. In the cycle of a skip both writes can fall in one bank whatever the
client's slots. We bound the stretch with skips as follows, with a switch
or without one. Let the writer see reader counts ``r1`` to ``rT`` in the
stretch, so that the reader moves ``D = rT - r1`` slots, at most ``N + 2h - 2``
for ``N`` blocks and ``h`` cycles beyond ``N/2``, where the cycles without a
write count into ``h``. Each client's writes form runs of own positions
separated by skips, and we call the last run of each client its last run
and the others its earlier runs.

1. ``A - T`` is at most the sum over the runs of ``e - n/2``, less ``h``, where
   a run brings ``e`` entries to bank ``b`` in ``n`` blocks (step 1 above).
2. Every write lands at least 80 slots ahead of the reader count that the
   writer took for it, and a skip happens only from a next free position
   less than 80 slots ahead. An earlier run therefore lies between
   ``r1 + 80`` and ``rT + 80``, in a window of ``D`` positions, and every
   position is written at most once.
3. A window of ``w`` consecutive positions holds at most ``(w + 6)/4``
   positions of one bank. The earlier runs, with ``E1`` entries in ``N1``
   blocks, then have ``E1 <= (N1 + N2 + 2h + 4)/4``, where ``N2`` counts the
   blocks of last runs. Since also ``E1 <= N1``, they add at most
   ``(N2 + 2h + 4)/6``.
4. A run of ``n`` positions of a client with ``k`` slots in one table has
   ``e - n/2 <= min(k/2, 3k/4 - n/4)``. A last run across the boundary,
   split there, has ``e - n/2 <= min(G, 3(kA + kB)/4 - n/4)``, where ``G`` is
   what the client adds without skips by steps 2 and 3 above, taken without
   rounding down (``k/2``, or half the crossing slots). With its
   share ``n/6`` of step 3, a last run adds at most ``G/3 + (kA + kB)/2``,
   which is ``2k/3`` without a switch.

The share ``2h/6`` of step 3 is less than the ``h`` of step 1. Summed over the
clients, with ``G`` adding up to at most 20 and the slots of both tables to
at most 40,

``A - T <= 2/3 + 20/3 + 20``

so ``A - T`` is at most 27, and at most 14 without a switch. These bounds
are far from tight. Steps 2 to 4 were checked on the reference model's
writer and bank map with no exception: every write of one-slot and
two-slot clients in all placements across a switch and of clients of up to
three slots without one, from every reader count in ten rounds and every
next free position up to 240 slots ahead (259 million writes), every window
up to 600 positions, and every run of clients of up to four slots. The
run ``python3 model/queue_skips.py`` searches every stretch of up to 12
cycles exhaustively for one client of up to three slots and two clients of
two, and with a switch at round 40 for one and two clients with one slot
in each table and the reader in the eight rounds before it. It takes about
four minutes on three cores and finds no stretch above the bound without
skips:

======================================== ================= ===================
case                                     largest ``A - T`` bound without skips
======================================== ================= ===================
no switch, one client of 1, 2 or 3 slots 0, 1, 1           0, 1, 1
no switch, two clients of 2 slots        2                 2
switch, one client of 1 and 1 slot       1                 1
switch, two clients of 1 and 1 slot      2                 2
======================================== ================= ===================

With the lead of two rounds and the low mark at 4, the same search found
one entry per client above the bound without skips.

The four bank queues together never keep more entries than the most that
one of them can keep. At most two entries arrive in a cycle, so in a cycle
in which two or more banks are written the total stays or falls. In a cycle
in which one bank alone is written, every other bank's queue is empty and
takes nothing, and the total is that bank's own count. So the store keeps
at most 27 entries after any cycle. An entry freed by a write is taken
again only in the next cycle, so a cycle can need the 27 entries kept from
the cycle before and two new ones. The store has 29 entries, and a bank's
queue can use all of them.

Should the store have no free entry when a write arrives, the block is
dropped and counted in ``OVERFLOW``, and an assertion in the write queue
fails any simulation in which that happens.

A queued write must also reach its bank before the reader's address stage
presents its position. The writer takes the position from the reader's
count ``q`` in the cycle ``a`` in which it accepts the block, and the position
is at least ``q + 80``. The address stage presents at most two positions a
cycle, so it presents this one in cycle ``a + 40`` at the earliest, and later
after an overhead block or a cycle without a request. A bank returns the
old word when a read and a write of one row meet at an edge, and the
header flops are read with the address, so the write must be made in cycle
``a + 39`` at the latest. Let ``D`` be the number of cycles from acceptance to
the first cycle in which an entry can be written into a bank with nothing
waiting, which is 4. An entry that finds ``n - 1`` entries ahead of it for
its bank is written in cycle ``a + D + n - 1``, and the condition is
``D + n <= 40``. A bank's queue holds at most 28 entries in any cycle, so
``n`` is at most 28 and the write is made by cycle ``a + 31``.

The lead is counted in slots for the following reason. The reader's count
is (R, 19) when a client on slot 0 sends a block inside a packet while its
next free position is (R+4, 0), only 61 slots ahead. Rule 4 moves the block
to (R+5, 0), 81 slots ahead, which the address stage presents in cycle
``a + 40``. A lead of four rounds would have allowed (R+4, 0), which the
address stage presents in cycle ``a + 30``, and an entry with 27 ahead of it
for its bank is written only in cycle ``a + 31``.

Before the change described in RTL freeze, the lead was two rounds, the low
mark could be set from 2 to 4 rounds and each bank had a FIFO of 16
entries. The seven clients above then overflowed bank 0's FIFO by one
block, and with a low mark above 2 rounds the bound with skips came above
16 even without a switch.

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
                  [12:8] client of that slot in table B, [13] its in-use bit, [63:14] 0,
                  each entry as written, also for a client of ``N_CLIENTS`` or above
b = 2      01     [15:0] CRC-16 of blocks 0 and 1 of this frame, [63:16] 0
b = 3 to 7 01     0
========== ====== ===================================================================

C is the table in force for the rounds that follow the block (0 for A, 1
for B). OMF is 1 in frames 0 to 15 and 0 in frames 16 to 31. RPF is 0. CR
and CA are 1 while a calendar switch is pending and 0 otherwise. They are 0
in the overhead block at which the switch is applied.

The CRC is computed over 128 bits, the payload of block 0 from bit 0 to
bit 63 and then the payload of block 1 from bit 0 to bit 63. The register
starts at 0xFFFF, and for each bit ``d`` the feedback ``x = crc[15] ^ d``
gives ``crc = {crc[14:0], 1'b0} ^ (x ? 16'h1021 : 0)``. There is no final
inversion. When a sequence starts in the middle of a frame, that frame's
CRC covers only the blocks 0 and 1 that were sent, with the register still
starting at 0xFFFF.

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

The top sends every command early in the multiframe before its boundary,
once the alignment window of that multiframe's overhead block 0 has closed
(see Notice for a switch). Every running PHY therefore receives it more than
``255 x P`` rounds before ``Rb``, which is far more than the window's reach
of 24 rounds plus any skew within the alignment window. Once the reader is
within 24 rounds of ``Rb``, the writer, the reader and the credit unit take
the owner of each position from the table of its round: the old table for
rounds before ``Rb`` and the new one from ``Rb`` on.

A write to a table is refused while a switch is pending, so both tables are
fixed from command to boundary.

Notice for a switch
~~~~~~~~~~~~~~~~~~~

The group timer schedules a calendar switch or a period change for
multiframe ``M = MF_COUNT + 2`` and sends the command once the alignment
window of overhead block 0 of multiframe ``M - 1`` has closed. The other 255
overhead blocks and the ``256 x P`` rounds of multiframe ``M - 1``, less the
window, therefore lie between the command and the boundary. We work the
notice out at ``P = 1``, below the least period, so that it bounds every
legal one. That is 255 + 5,120 items, or 2,687 cycles at two items a cycle,
and still about 2,620 cycles after a window of 63 cycles and the registers
of the command path. The PHYs need far less:

============= =============== =============================================
need          cycles at P = 1 reason
============= =============== =============================================
window        252             positions of round ``Rb`` can be written once
                              the reader is within 24 rounds of 10.5 cycles
skew          at most 63      a PHY may run up to ``ALIGN_WINDOW - 1``
                              cycles behind the one that opened the window
revokes       at most 400     shrinking pools lose one credit a cycle, all
                              before the first position of round ``Rb`` can
                              be written
command path  a few           registers through the spine
total         under 750
============= =============== =============================================

A larger ``P`` only lengthens the notice, so it holds at every period. For
example, a client that shrinks from 10 slots to 1 while its MAC holds all
200 credits has its limit cut to 19 when the command arrives and gets 181
revokes, one a cycle from the sixth cycle after ``grp_cmd_valid`` at the
partition port, so the last comes 186 cycles after the command. A client that grows from 0 to 5 slots has a
limit of 0 until ``Rb`` and then gets its 100 credits in at least 34 cycles,
so its first rounds in the new table are sent as idles.

Least overhead period
~~~~~~~~~~~~~~~~~~~~~

The overhead period sets the notice above, which suffices at ``P = 1``, and
the spacing of one PHY's overhead strobes, which is ``10 P`` or ``10 P + 1``
cycles with ``pcs_ready`` high and longer when the PCS lowers ready. The
window of the group timer opens on the first strobe and must close before
the next strobe of the same PHY, so ``ALIGN_WINDOW`` must be below ``10 P``.
It must also cover the skew between PHYs whose PCS lanes have different
ready patterns, which is up to 10 cycles, and the 13 cycles by which a PHY
started at a group strobe runs behind the group (see Group multiframe
timer), so ``ALIGN_WINDOW`` must be at least 24. The least period is
therefore 3, with a window of 24 to 29 cycles, and 4 with the reset window
of 32. In general ``P`` must be at least
``floor(ALIGN_WINDOW / 10) + 1``. The buffer sets no limit, because overhead
blocks only slow the reader.

We fix the least period at 8 and give ``ALIGN_WINDOW`` six bits, so that
the largest window of 63 cycles needs a period of 7 and every period works
with every window from 24 to 63. A window below 24 is accepted but flags
healthy PHYs, so software keeps it in that range. A write of ``OH_PERIOD`` below 8 is ignored and sets ``ERROR[1]``.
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
table, and between a switch command and ``Rb`` 19 times the smaller of its
slot counts in the two tables. Any 400 consecutive positions hold exactly
20 positions of every slot, but a window that spans ``Rb`` can hold one
position less of each. Take a client on slot 0 in table A and slot 19 in
table B, with ``Rb = R + 10``, the reader at (R, 1) and ``pcs_ready`` low.
The window from 80 to 479 slots ahead holds (R+5, 0) to (R+9, 0) and
(R+10, 19) to (R+23, 19), 19 positions, so with a limit of 20 the last
block of a whole pool would be dropped by rule 1. While ``used`` is below ``limit`` the unit grants credits,
and while it is above, it revokes them on slot 2, one a cycle. A limit
takes three cycles to reach the comparison after a table write, a switch
command or the switch at ``Rb``, and the unit grants nothing in those
cycles, so no grant follows an old limit. A write of the active table taken
just before ``grp_start`` therefore gives its client nothing from the old
table. Credits for
reads take slots 0 and 1 and return three cycles after the read. Grants for
deleted idles, pool growth and the first fill after reset use any free slot.
The round trip from a read to its credit at the MAC port is at most 6
cycles when no pool change competes for the slots.

``cr_ready`` rises when the datapath leaves reset with every ``used`` at zero.

Pool size and round trip
~~~~~~~~~~~~~~~~~~~~~~~~

Every write lands from 80 to 479 slots ahead of the reader, which leaves
400 slots or 20 rounds, so a client with ``k`` slots has ``20 x k`` positions
for a whole pool sent at once. That is its pool. The plan's 22 rounds
assumed a lead of two rounds, and the lead of four rounds that bounds the
write queue takes two of them.

A credit spends 7 cycles outside the buffer. A read in cycle ``t`` reaches
the MAC port in ``t + 3`` through the partition's credit register, the spine
column register and the lane's output register. The MAC sends the next
block in ``t + 4``, and the lane's input register, the spine register and the
partition's input register bring it to the writer in ``t + 7``. At full rate
a client with ``k`` slots is read at ``k/10`` blocks a cycle, less the overhead
share of ``1/(20P + 1)``, so ``0.7 x k`` credits are outside the buffer. The
buffer must also hold ``4 x k`` blocks whenever a packet starts, or rule 3
leaves positions empty, and an empty position returns no credit. The
smallest pool that sustains full rate is therefore about ``4.7 x k``. A
cycle model of this loop, with ``pcs_ready`` high, ``P = 1023`` and packets
of 20 blocks sent back to back, gives:

====== =============
slots  smallest pool
====== =============
1      5
2      10
4      19
5      24
10     47
20     93
====== =============

The pool of ``20 x k`` is 4.0 to 4.3 times the smallest. This
leaves room for the PCS's ready pattern and for a MAC that serves its
clients unevenly.

While a switch is pending, a client still has its old slots but only the
pool of the smaller table. The pool sustains the old rate while
``19 x min(kA, kB)`` is at least the smallest pool of the old count, about
``4.7 x kA``, so a client that shrinks to less than about a quarter of its
slots and keeps sending at its old rate underruns inside its packets until
``Rb``. With the lead of two rounds this happened only below about a
seventh. A MAC should slow such a client to its new rate when the switch is
commanded.

The credit for a read takes slot 0 or 1, which nothing else uses, and it
reaches the MAC port 3 cycles after the read. This is within the round trip
of 6 cycles for which the MACs size their own pools. Grants for deleted
idles, pool growth and the first fill take whichever slot is free. They go
to one client a cycle in turn, up to three credits, so other clients'
grants and the revokes on slot 2 can delay them.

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
assertion reaches every reset synchronizer at once. The flops that take a
synchronized reset directly clear at the first ``clk`` edge after it, and
those behind one more reset register or behind a clock gate that opens in
reset clear one or two edges later (see Spine reset and clock gates). The
reset must clear the following parts:

======================================= ========================================================
part                                    what it needs
======================================= ========================================================
reset synchronizers                     nothing, because they assert at once, and they release
                                        three edges after ``rst_n`` rises
core flops and pipelines                three ``clk`` edges: one for the top's own registers
                                        and the PHY register blocks, two for the partition
                                        datapath and boundary registers, the column control
                                        registers and ``mac_credit_init``, and three for the
                                        gated ingress and credit registers of the spine
``clk`` synchronizers without reset     two ``clk`` edges to shift out a random start state (the
                                        register request and ``test_mbist``)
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
synchronizer, which takes ``rst_n & reg_rst_n``, so either reset clears it.
``reg_ack`` is a registered output and falls at the first ``reg_clk`` edge
after either reset is asserted, and no access completes until the core has
left reset.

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
down(r1,w0), up(r0), with data 0 and all ones. Each element takes 129
steps, so the march takes 774 cycles. With ``mbist_start`` high in cycle 0
at the partition ports, ``mbist_done`` is high from cycle 777. At the top,
with ``test_mbist`` rising in cycle 0, ``test_bist_done`` is high from
cycle 785.
``mbist_start`` acts only while ``test_mbist`` is high, a start during a
run restarts it, and ``mbist_done`` and ``mbist_fail`` hold until the next
start, ``rst_n`` or ``cfg_hold``.

Top ``fxs_top``
---------------

The top holds the MAC lane registers at the west edge, one enable sequencer
for each PHY, the group multiframe timer, the register port and the test
access, all in the spine. Each PHY also has a column of registers in the
spine right under its south edge: the crossbar mux with the ingress
register, the credit register, the registers of its ``cfg_``, ``grp_`` and
``mbist_`` ports, and the mask of its ``pcs_`` outputs. A signal between the
top's logic and a partition therefore crosses one column register, and the
timings below count it.

MAC ingress and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's inputs are registered at the west edge. The crossbar gives PHY
``p`` the lane ``STEER[p]`` through its column, whose one-hot lane select is
registered from the sequencer. A PHY is fed from the run state of its
sequencer to the end of the drain of its disable (see PHY enable and
disable), and a PHY that is not fed gets ``in_valid`` of zero. A
change of the feed reaches ``in_valid`` two cycles later, one for the select
register and one for the ingress register.

Credit aggregation
~~~~~~~~~~~~~~~~~~

Lane ``l`` carries the credits of the PHY that it feeds. The credits pass the
column's credit register and the lane's output register, so ``cr_valid`` of
cycle ``t`` appears on ``mac_credit_valid`` in cycle ``t + 2``, and it passes
only when the PHY is fed in cycle ``t``. ``mac_credit_init[l]`` in cycle
``t + 2`` is low only when a PHY steered to lane ``l`` was in its run state in
cycle ``t`` with ``cr_ready`` high. It is high in every other case, which
includes the drain of a disable, so the MAC ignores the credits that still
pass then. A lane feeds at most one PHY at a time (see Lane conflicts), so the
selection is one-hot.

PHY enable and disable
~~~~~~~~~~~~~~~~~~~~~~

Each PHY has a sequencer that takes its ``PHY_ENABLE`` bit a cycle after the
write. Its states drive the partition's ``cfg_enable`` and ``cfg_hold``
through the column, one cycle later at the partition port:

============ ========================= ============== ============ ====== =====================
state        length                    ``cfg_enable`` ``cfg_hold`` fed    ``PHY_STATE``
============ ========================= ============== ============ ====== =====================
off                                    0              0            no     neither
enable hold  8 cycles                  1              1            no     busy
enable wait  until a group strobe       1              1            no     busy
enable start 5 cycles                  1              0            no     busy
run          while the bit is set      1              0            yes    running
drain        8 cycles                  1              0            yes    busy
disable hold 8 cycles                  1              1            no     busy
gate         1 cycle                   0              1            no     busy
============ ========================= ============== ============ ====== =====================

"Running" (``PHY_STATE[7:0]``) is the run state only, and "busy"
(``PHY_STATE[15:8]``) is every other state but off. An enable goes straight
from the hold to the start when no other PHY is starting, running or
draining (as the sequencer sees it a cycle late), and the PHY starts at
once. Counted at the partition port from the first cycle with
``cfg_enable`` high, such an enable runs as follows:

===== =====================================================================
cycle event
===== =====================================================================
0     ``cfg_enable`` and ``cfg_hold`` rise
8     ``cfg_hold`` falls
12    ``grp_start``, with ``grp_start_mf``, ``grp_start_index`` and ``grp_period``
13    ``pcs_valid`` unmasked; ``cr_valid`` from cycle 12 on passes to the lane
14    ``in_valid`` may be non-zero; ``mac_credit_init`` falls if ``cr_ready``
      was high in cycle 12
===== =====================================================================

``grp_start`` reaches the partition 4 cycles after ``cfg_hold`` falls. The
partition needs at least 2, because it takes ``cfg_hold`` through two
registers before its datapath leaves reset, and a ``grp_start`` that came
earlier would meet its start register still in reset. The feed, the
credits and ``pcs_valid`` are unmasked one cycle after ``grp_start``.

When another PHY is starting, running or draining, the enable waits after
the 8 hold cycles for the next group strobe (see Group multiframe timer),
with ``cfg_enable`` and ``cfg_hold`` still high. A waiting enable starts at
once when no other PHY is starting, running or draining any more. The PHY stays held in reset
during the wait, so that its datapath leaves reset with the start of its
overhead sequence and no credit can leave it while its lane is still masked.
The sequencer releases the hold when the timer opens the window of that
strobe, and the rest of the sequence follows as above. At the partition
ports ``cfg_hold`` falls 4 cycles after the ``grp_oh`` that opened the
window, and ``grp_start`` follows 8 cycles after it.

A disable begins when the bit of a running PHY is clear. The PHY leaves its
run state at once, and two cycles later ``mac_credit_init`` of its lane
rises at the lane's port. For the 8 drain cycles the feed, the credits and
``pcs_valid`` stay open, so that blocks the MAC sent before it saw
``mac_credit_init`` still reach the partition. Then the feed, the credits and
``pcs_valid`` are masked and ``cfg_hold`` is raised for 8 cycles with the
clock running. After these 8 hold cycles ``cfg_enable`` falls one cycle
before ``cfg_hold``, so the partition's clock gate closes while its datapath
is still held and the datapath stops in its reset state. Counted from the
rise of ``mac_credit_init``:

===== =====================================================================
cycle event
===== =====================================================================
0     ``mac_credit_init`` rises
5     last ``cr_valid`` that passes to the lane
7     ``pcs_valid`` masked, ``cfg_hold`` rises; ``in_valid`` is zero from 8 on
15    ``cfg_enable`` falls
16    ``cfg_hold`` falls, and the sequencer is off
===== =====================================================================

A ``PHY_ENABLE`` bit that changes while its PHY's sequence is busy is taken
when the sequence ends. For example, a bit cleared during the enable wait
lets the enable finish, and the disable follows from the run state.

Lane conflicts
~~~~~~~~~~~~~~

A lane conflict is checked when an enable would start, that is, while the
PHY is off and its bit is set. A PHY holds its lane from the start of its
enable to the end of its disable. The enable is refused when another PHY
that holds the same lane is steered to it, or when a lower-numbered PHY on
that lane would start in the same cycle. A refused enable clears its
``PHY_ENABLE`` bit and sets ``ERROR[0]``, and a host write of ``PHY_ENABLE``
in the same cycle as a refusal wins. For example, with PHYs 4 and 6 both
steered to lane 2 and enabled by one write, PHY 4 starts and PHY 6's bit
is cleared.

A ``STEER`` write is refused, and sets ``ERROR[3]``, while its PHY's bit is
set or the PHY holds its lane.

Group multiframe timer
~~~~~~~~~~~~~~~~~~~~~~

Each column registers its PHY's ``grp_oh``, so the timer sees every strobe one
cycle after the partition shows it. A strobe is counted when its PHY is
fed in the cycle in which the partition shows it on ``grp_oh``, except the first strobe of a PHY started at a group strobe and the late
strobe of a flagged PHY (both below). The timer keeps the number
(multiframe, index) of the next overhead block of the group, starting at
(0, 0) after reset.

A counted strobe that no open window expects is a group strobe. It opens a
window, stands for the next number and advances the number by one block,
and ``MF_COUNT`` holds the multiframe of the last group strobe (0 after
reset). The window covers the opening cycle and the ``ALIGN_WINDOW - 1``
cycles after it, and with an ``ALIGN_WINDOW`` of 0 or 1 the opening cycle
only. Every PHY whose strobes count and that did not strobe in the opening
cycle is expected. The window closes early once every expected PHY has
shown, and at its close every expected PHY that has not shown gets its
``MISALIGN`` bit. A counted strobe from a PHY that is not expected closes
the open window, with the same flags, and opens the next. A flagged PHY's
late strobe is swallowed when it comes, so that it neither opens a window
nor advances the number a second time. A flagged PHY that stops being fed
has no late strobe left to swallow. A PHY that stops being fed during a
window is dropped from it without a flag.

For example, with ``ALIGN_WINDOW = 32`` and PHYs 0 to 3 running, PHY 2
strobes in cycle 100 and opens the window, PHYs 0 and 3 strobe in cycle 104
and PHY 1 in cycle 140. The window covers cycles 100 to 131 and closes at
its end with ``MISALIGN[1]`` set, PHY 1's strobe in cycle 140 is swallowed,
and the next group strobe opens the next window.

A PHY that starts at once gets the next number on ``grp_start_mf`` and
``grp_start_index``. A PHY that starts at a group strobe gets that strobe's
number, because the others have just sent that block, and its own first
strobe, which repeats the number, is not counted. Such a PHY runs 25 or 26
blocks behind the PHY whose strobe started it when both have ``pcs_ready``
high, and that distance in blocks never changes. In cycles its first
overhead block comes 13 cycles after the other's, and later ones 12 or 13
cycles after, as the overhead block falls in the first or second block of
a pair.

Commands
~~~~~~~~

A period change or a calendar switch written while ``MF_COUNT`` is ``K`` is
scheduled for the boundary at overhead block 0 of multiframe ``M = K + 2``.
The timer sends each PHY one command for a boundary, once the window of
overhead block 0 of multiframe ``M - 1`` has closed, and not at the register
write. A period change and a switch for one boundary go in the same command,
which is one cycle of ``grp_cmd_valid`` with ``grp_cmd_mf = M``. The period
part goes to every fed PHY, and the switch part only to the PHYs that are
named in the pending switch. A PHY that starts after the command went out
gets the period command again, one cycle after its ``grp_start``. The
partition holds one pending switch and one pending period change, so it
also applies a command that arrives before it has applied one of the other
kind.

``OH_PERIOD`` holds the requested period and ``OH_PERIOD_ACTIVE`` the period
in force, which a starting PHY gets on ``grp_period``. With no PHY starting,
running or draining, a write of ``OH_PERIOD`` applies at once. Otherwise the
change is pending until its boundary, and ``OH_PERIOD_ACTIVE`` changes one
cycle after the timer acts on the boundary, which is two cycles after the
timer sees the group strobe of block 0. Pending
changes apply at once when the group goes idle, and a pending switch is
dropped for every PHY that leaves. A PHY that starts at the group strobe of
the boundary itself starts with the new period.

Register port
~~~~~~~~~~~~~

The ``reg_clk`` side registers ``reg_req``. On a new request it holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises a request level,
which a two-stage synchronizer takes to ``clk``. A new request waits until
the acknowledge of the last one has fallen on the ``reg_clk`` side. The core
side copies the held fields and performs the access one cycle after it
reaches the core, on its own registers or over the addressed PHY's ``cfg_``
port. It then holds the read data and raises its acknowledge, which a
second two-stage synchronizer takes back to ``reg_clk``, where ``reg_ack``
and ``reg_rdata`` are registered. A top register answers two cycles after
the access is performed, and a PHY register when the column returns its
``cfg_ack``.

What either reset does to the port is given in Minimum reset lengths.

Test access
~~~~~~~~~~~

``test_mbist`` is synchronized to ``clk`` in two stages and registered once
more before the columns, and each column registers it again for its
partition. Three cycles after the synchronizer's output rises, and also
after a reset with ``test_mbist`` held high, the top sends one automatic
``mbist_start``. It reaches each partition two cycles after its
``test_mbist``, in the first cycle whose edge the partition's newly opened
datapath clock passes. A write of ``BIST[0]`` sends ``mbist_start`` in any
mode, and the partitions run BIST only in ``mbist`` mode.
``test_bist_done`` is the AND of the eight ``mbist_done`` and
``test_bist_fail`` the OR of the eight ``mbist_fail``, both registered.

``scan_en``, ``test_mode``, the partitions' scan chains and ``pcs_ready`` are
wired straight through the top. ``pcs_valid``, ``pcs_block0`` and
``pcs_block1`` leave the partitions' output registers through the mask gates
only. In the RTL ``scan_in[33:32]`` are not read and ``scan_out[33:32]`` are
0, because the top's own chains are stitched by the flow.

Spine reset and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's logic takes ``rst_n`` through one reset synchronizer of three
stages on ``clk``. Each column and each lane repeats that reset once through
a register, because they lie far from the synchronizer, so they leave reset a
cycle after the rest of the spine.

Each column has two clock gates. One drives the ingress and credit
registers, and is open during reset and while the PHY holds its lane. The
other drives the fields that travel with a valid (``cfg_write``,
``cfg_addr``, ``cfg_wdata``, ``grp_start_mf``, ``grp_start_index``, the
``grp_cmd_`` fields and the returned ``cfg_rdata``), and is open only in a
cycle that sends or takes a valid. These fields can reload when another
valid passes, so the partition reads each only with its own valid. Each
lane's input registers at the west edge have a gate of their own, open
during reset and while the lane is steered to a PHY that holds it. The
column's control registers, the ``pcs_`` mask and the lanes' credit outputs
are on the ungated clock.

Floorplan
---------

The die is a rectangle of 501.12 x 336.96 um. It holds two rows of four
partitions with the spine between them. The upper row (``u_phy0`` to
``u_phy3``, west to east) is placed R0 and the lower row (``u_phy4`` to
``u_phy7``) MX, so every partition has its south edge, with every port but
``pcs_``, on the spine and its PCS edge on the die edge. Upper partitions
drive their PCS lanes north and lower ones south. The MAC lanes, the
register port, the clocks, the resets and the test pins are on the west
edge, within the height of the spine.

======================== ============== ==============================================
item                     size           how it is set
======================== ============== ==============================================
partition outline        112.32 x       core = routed cells, taps and banks / 0.54,
                         112.32 um      height kept at 13 x 8.64 um, width the nearest
                                        step of the 1.728 um grid
channel between columns  10.368 um      at most 12 um, on the 1.728 um grid
column pitch             122.688 um     outline width plus channel
spine height             95.04 um       11 x 8.64 um, for the wires below
west margin              15.552 um      room to bring the west pins into the spine
east margin              5.184 um
north and south margins  8.64 um
die width                501.12 um      15.552 + 4 x 122.688 - 10.368 + 5.184
die height               336.96 um      8.64 + 112.32 + 95.04 + 112.32 + 8.64
======================== ============== ==============================================

Utilization is standard cells, taps and macros over the core area, and it
is measured on the routed partition. The core is one row (0.27 um) short of
the outline at the north and south edges, so a 112.32 um outline has a
111.78 um core.

The outline is sized from a routed partition, because the netlist grows by
a third on its way there. In run phy-route-5 the cells, taps and banks took
6,763.8 um2 (5,591.7 um2 of cells, 48.5 um2 of taps and 1,123.6 um2 of
banks), so 54% needs a core of 6,763.8 / 0.54 = 12,526 um2. The sides are
then chosen as follows.

* Height. The bank stack sets the least height. Two banks of 33.6 um with a
  4 um gap and 2 um halos take 75.2 um, and the ingress band in the south
  and the output band in the north take at least 8.64 um each, which gives
  92.48 um, or 95.04 um on the grid. We keep 112.32 um (13 x 8.64 um), so
  the supply pins, the bank stack and the top's rows keep their places, and
  the bands stay about 18 um high.
* Width. The core area over the 111.78 um core height is 112.06 um, and the
  nearest grid steps are 110.592 um (64 steps, 54.7%) and 112.32 um (65
  steps, 53.9%). We take 112.32 um, which leaves room for the taps and
  repair of a narrower core to move the figure either way.
* Pins. The south edge carries 301 pins and the north edge 134, on M5 at a
  pitch of four tracks (0.192 um) with eight-track gaps between groups and
  none on the tracks beside a strap. The south pins span 63.7 um, so any
  width above about 70 um holds them.
* Straps. The M5 strap pairs stand about 1 um inside the rows' ends beside
  the banks on both sides, at 10.96 and 100.816 um (see Power). Between
  them are 18 pitches of 4.992 um (104 M5 tracks).

A narrower outline was chosen over a lower one of the same area (120.96 x
103.68 um, 54.2%) for two reasons. The partition's worst path runs from the
write queue store in the middle to the write data pins of the banks at the
west and east edges, and a narrower core shortens it. The die also loses
four partition widths but only two heights, so it shrinks more: 168,857 um2
against 171,246 um2. Release 1.1 had a 122.688 x 112.32 um outline at
49.3% and a 542.592 x 336.96 um die of 182,832 um2. The routed partition now
fills its core to 53.6% (run phy-route-6).

Every margin, channel and spine height is a whole number of grid steps,
1.728 um (32 sites) in x and 8.64 um (32 rows) in y. Every partition origin
is then on the grid, and the partitions' rows, M5 pins and M6 supply pins
fall on the top's tracks in both orientations. The floorplan check tests
every origin.

Inside a partition the data flows from south (ingress, at the spine) to
north (PCS). The four SRAMs have their pins on one edge, so two stand at the
west edge (MY, pins facing east) and two at the east edge (R0, pins facing
west), stacked and centred between the ingress band and the output band.
Ingress, write queue and credit logic sit in the south band, the header
store and bank multiplexers in the middle, and calendar, overhead and output
registers in the north band. Every partition port but ``pcs_`` is on the
south edge, and ``pcs_`` is on the north edge, all on M5.

In the spine the lane registers, the sequencers, the group timer and the
register port sit at the west end, and each column's registers sit right
under its partition's south-edge pins. The middle of the spine is a bus
corridor on M4 and M6, and the busiest cross-section is at the west end,
where these wires run east:

============================================================ =====
wires at the west end of the spine                           count
============================================================ =====
lane data, 8 lanes of 139, to the mux in every column        1,112
credits back to the lanes, 8 columns of 20                   160
register bus, 45 shared and 34 for each column               317
group timer, 25 shared and 16 for each column                153
sequencer controls, 7 for each column                        56
BIST, 2 shared and 2 for each column                         18
partition scan chains, ``scan_en``, ``test_mode``, ``rst_n``   67
total                                                        1,883
============================================================ =====

The spine's 95.04 um hold 1,980 M4 tracks (48 nm pitch) and 1,485 M6 tracks
(64 nm pitch), 3,465 together. The spine was first sized for about 1,700
wires at 60% of what is left after the grid's via stacks take about a fifth
of the tracks. The RTL's 1,883 wires use 54% of all tracks and about 68% of
that remainder, so the congestion map at the first top placement decides
whether the spine holds.

Partitions route on M1 to M6, with signal wires from M2 up. The top routes on
M1 to M7, and M8 and M9 carry power only.

Clocks, resets and modes
------------------------

=========== =========== ================================ ===================
clock       port        period                           modes
=========== =========== ================================ ===================
``clk``     ``clk``     0.941 ns                         ``func``, ``mbist``
``clk``     ``clk``     10 ns                            ``shift``
``reg_clk`` ``reg_clk`` 10 ns, asynchronous to ``clk``   every mode
=========== =========== ================================ ===================

=========== ================================== ==============================================
mode        clocks                             held
=========== ================================== ==============================================
``func``    ``clk`` 941 ps, ``reg_clk`` 10 ns  ``scan_en`` 0, ``test_mode`` 0, ``test_mbist`` 0
``shift``   both 10 ns                         ``scan_en`` 1, ``test_mode`` 1
``mbist``   ``clk`` 941 ps, ``reg_clk`` 10 ns  ``scan_en`` 0, ``test_mbist`` 1
=========== ================================== ==============================================

Clock gates, synchronizers and SRAMs are instantiated only through their
wrappers. Every clock gate is an integrated gate with its test enable on
``scan_en``, so shift mode opens every tree. There are three kinds:

- the datapath gate of each partition (see Clock gating and reset);
- in each spine column, the gate of the ingress and credit registers and the
  gate of the fields that travel with a valid (see Spine reset and clock
  gates);
- at each MAC lane, the gate of the input registers.

With the group unprovisioned, every datapath tree, every column's ingress
and credit tree and every lane's input tree stops. Only the top's own
logic and the ungated branches of the partitions and columns keep their
clock.

The top's ``clk`` has two trees. The partitions' clock pins hang on a
trunk of their own in the middle of the spine: a feed from the ``clk``
pin, a centre buffer, one buffer for each half and one under each column's
pins, which drives the upper and the lower partition, so every partition
sees the same wire from the centre. The top's registers get a tree that
the tree builder balances alone. A partition's flops are clocked its mean
tree path (about 210 ps at SS) after its pin. Behind each clock gate the
top's registers are set to a target against the mean arrival of the top's
registers, by delay buffers ahead of the gate or by taking its clock one
level higher: the lanes 20 ps early for the hold of the MAC inputs, and the
columns' gated registers from 0 ps in the two west columns to 45 ps late in
the two east ones, because the feed from the lanes and the control block
runs over 400 um to the far columns. The registers on port paths must lie
within 5% of the period (47 ps) of the mean at every corner. Each band of
a lane's credit registers has a buffer of its own, set 15 ps early for the
budget of the MAC outputs, and a column's PCS enable that comes more than
35 ps late takes its clock one level higher. Last, buffers at the foot of
the earlier tree set the partitions' flops 45 ps ahead of the mean of the
top's registers.

Each reset is asserted asynchronously and released through a reset
synchronizer of three stages in the domain that it resets. There are ten of
them: one on ``clk`` for the top, one on ``clk`` in each partition, and one
on ``reg_clk``, which takes ``rst_n & reg_rst_n``. They are built from the
kit's flop with an asynchronous reset, which has no scan twin. Every other
flop resets synchronously, because no scan flop of the kit has an
asynchronous reset. The data crossings are the register request (two
stages on ``clk``), its acknowledge (two stages on ``reg_clk``) and
``test_mbist`` (two stages on ``clk``), and every other signal between the
clocks is held steady while a synchronized level tells the other side to
take it.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers.

====================================================================== ===== ====================== ===========================
ports                                                                  level side                   budget
====================================================================== ===== ====================== ===========================
``mac_`` inputs                                                        top   west                   470 ps
``mac_credit_`` outputs                                                top   west                   420 ps
``pcs_`` outputs                                                       top   north (PHY 0 to 3) and 330 ps
                                                                             south (PHY 4 to 7)
``pcs_ready``                                                          top   north and south        380 ps
``reg_`` inputs and outputs                                            top   west                   4 ns of ``reg_clk``
``scan_``, ``test_``                                                   top   west                   40% of the ``clk`` period
``in_``, ``cr_``, ``cfg_``, ``grp_``, ``mbist_``, ``scan_``, ``test_`` PHY   south                  40% of the period each side
``pcs_`` outputs                                                       PHY   north                  380 ps
``pcs_ready``                                                          PHY   north                  430 ps
====================================================================== ===== ====================== ===========================

In shift mode the ``clk`` period is 10 ns, so the budgets given as 40% of
the period are 4 ns there, while every functional port keeps its
functional budget.

The spine-side ports of a partition are registered on both sides, and each
side gets 40% of the period (376 ps), which leaves 20% for the wire across
the boundary and the clock skew between the two registers. The ``pcs_``
ports pass from the partition's north edge to the die edge through the
top's mask gate or port buffer and the 8.64 um margin, for which the
partition's budget adds 50 ps to the top's: 330 + 50 ps out and 380 + 50 ps
in.

Power
-----

The peak workload is all eight PHYs at full rate, two SRAM writes and two
reads every cycle, with scrambled payload and a calendar switch in flight.
Our first estimate at the typical corner is 25 mW per partition, of which
8 mW are the four SRAMs at 2.0 mW each, and 15 mW at the top, about 215 mW
or 1.44 W/mm2 over the first floorplan's die of 494.208 x 302.4 um (1.8 W/mm2
at 1.25 times peak). These figures are estimates,
because the SRAM model is abstract.

The partition grid uses M1 and M2 rails, M5 straps and M6 straps that are
its supply pins, symmetric about the partition's horizontal centre line net
by net, so a mirrored partition presents the same pins. The M5 straps come
in VSS and VDD pairs at a pitch of 4.992 um, placed so that a pair stands
about 1 um inside the rows' ends beside the banks on both sides, because row
ends fed along the rails alone dropped twice as much as the rest (run
record Partition drop on the peak workload). The partition's M5 signal pins
keep off the strap columns, so every strap reaches the edge
rails. The top adds M7
straps over the whole die, which land on the partitions' M6 pins by V6, and
a dense, wide mesh on M8 and M9 for power only. Bumps at 50 um pitch over
the whole die, with VDD and VSS alternating, feed the mesh, each over its
pad footprint. The die holds 10 x 7 bumps, 35 a rail.

The IR limit of 3% per rail at 1.25 times peak power is 2.4% at peak, since
the drop scales with the current. The drops of the two levels add, so we
share it out as 2.0% for the top, from the bumps to the partition pins, and
0.4% for the partition, from its pins to its cells. The top's drop is run
with the real bump sources at the first floorplan, before the die is fixed.

Test
----

Every flop is on a scan chain except the reset synchronizers and the first
stage of each synchronizer. Each partition has four chains, stitched by
placement, and the top passes them to ``scan_in[31:0]`` and
``scan_out[31:0]``, chains 4p to 4p + 3 for PHY ``p``. The top's own flops
form two chains by clock domain, ``clk`` on chain 32 and ``reg_clk`` on
chain 33. Shift runs both clocks at 100 MHz with ``scan_en`` and
``test_mode`` high.

In ``mbist`` mode each partition runs March C- on its four banks at speed
(see Memory BIST and Test access). The top reports done and fail on
``test_bist_done`` and ``test_bist_fail`` and, for each PHY, in the ``BIST``
register.

RTL freeze
----------

The RTL is frozen at commit bda0f82, after the first full pass had taken
the partition to SIGNOFF PASS and the top through routing. Later RTL
changes need a reason from a report, a review or a failing test. At the
freeze the routed partition fills its 122.688 x 112.32 um outline to 53.9%,
against the target of 54%, so the die outline of 542.592 x 336.96 um can be
held as a limit from here on.

One change was made after the freeze, because a reference model case
showed a block lost with every client within its credits. With a calendar
switch in flight, seven clients put 17 writes in a row into one bank, and
the bank's FIFO of 16 dropped the last one (see Write queue bound). The
lead grew from two rounds to four, the low mark was fixed at the lead, and
the four FIFOs of 16 entries became one store of 29 entries shared by the
banks, which the bound with skips and with a switch now covers. The store
is smaller than the FIFOs it replaces, so the outline holds.

The smaller store left the routed partition at 49.3% of the frozen outline,
and eight partitions carried about 1,200 um2 each that no cell needed. For
release 1.2 the outline was sized again from the routed partition, with the
RTL unchanged, to 112.32 x 112.32 um, and the die shrank to 501.12 x
336.96 um (see Floorplan and the run record Partition outline at 54%). The
die areas held as limits at the freeze stay as ceilings.

Sizes
-----

The planned sizes are 24,000 cells per partition and 16,000 at the top.
``N_CLIENTS`` sets the partition's size and not its throughput, and it is
chosen after the trial synthesis as the count, between 10 and 20, that
comes nearest 24,000 cells.

The trial synthesis (run trial-synth) gave 28,012 cells at 10 clients and
31,529 at 20, both with clock gates, so ``N_CLIENTS`` is 10. Most of the
partition is storage that the client count does not change: the write
queue, then four FIFOs of 16 entries, and the 480 header flops. The top's own logic
synthesized to 15,437 cells.

Layout adds cells at both levels (run record Cell growth from synthesis to
routing). In run phy-route-4 the partition gains taps (1,664), port buffers
(417), the clock tree (1,274), repair (2,261 repeaters and 1,007 cells of
rebuilt logic) and 2,801 hold buffers, down from 3,881 once hold repair at
global route padded only the ends under its margin. In run top-route-2 the
top gains 10,725 repeaters on the long wires of the spine and the crossbar,
2,468 port buffers, 426 clock tree cells and 2,702 hold buffers, down from
4,583. Most of the top's hold buffers sit on the MAC inputs, whose budget
counts from the mean clock arrival while the lane registers are clocked
later, and a least input delay of 0 leaves nothing to cover the
difference. The planned sizes after layout are therefore 36,000 logic cells
per partition and 32,000 at the top, about 320,000 over both levels, with
taps, fill and decap counted apart.

The reference model and the self-checking top-level testbench follow this
specification. The testbench's workload run prints ``FIGURE
phy_blocks_per_cycle``, the lowest number of client blocks accepted per
cycle by any of the eight PHYs over the sustained window, with all 20 slots
provisioned, ``pcs_ready`` held high and ``P`` at its reset value.
