Bluefish-FXS test plan
======================

The self-checking testbench drives ``fxs_top`` from its ports only. It has a
MAC model on each of the eight lanes, a PCS model with its own ready
pattern on each of the eight PCS lanes, and a register host on ``reg_clk``.
A stream checker follows every PHY's output block by block. The calendars,
the overhead vectors and the CRC table come from the reference model, which
writes them into ``tests/cases``. A run is chosen with ``+test=NAME``
(``workload`` when none is given), and ``+seed=N`` sets the random seed.
Every run prints its figures as ``FIGURE name value`` lines and ends with
``BENCH PASS`` or ``BENCH FAIL``, and a watchdog (``+limit_us``, 600 us by
default) ends a run that hangs.

Configurations
--------------

The calendars come in four sets:

- main: every PHY has all 20 slots provisioned, with one 100G client, two
  50G, four 25G, a mix of 8, 4, 4, 2 and 2 slots, ten 10G, 12, 6 and 2
  slots, 11 slots beside nine 5G clients, or 15 and 5 slots, and table B
  moves every client's slots without changing their count;
- switch, first stage: on PHY 0 client 1 shrinks from 10 slots to 1, client
  4 grows from 0 to 5 and client 3 from 5 to 9, and client 2 moves, while
  PHY 1 has two 50G clients and PHY 2 one 5G client, on slot 0 in table A
  and slot 19 in table B (written by the testbench);
- switch, second stage: PHY 0's table A is rewritten so that the next switch
  turns every change around;
- queue: PHY 0 has four 20G clients whose slots fall in one bank in every
  round (slots 7, 10, 13 and 16, slots 1, 4, 11 and 14, slots 2, 5, 8 and 15,
  slots 3, 6, 9 and 12) and a client on slot 0, and PHY 1 has one 100G
  client. PHYs 6 and 7 take PHY 0's tables, so their write queues also
  take two entries for one bank in one cycle.

The MAC model keeps a credit counter for each client, clears every counter
while ``mac_credit_init`` is high, and takes revokes on slot 2. It sends one
client's blocks in a cycle and only against credits, in packets of a start
block, 4 to 40 data blocks with random payload and one of the eight
terminate types, with up to 3 idles between packets. It stays with one
client for a whole packet while it has credits, turns to the others in
order, prefers a client that can fill both blocks of the cycle, and starts a
packet only with enough credits for it (8 at most).

Two variations serve particular runs. In the disable, regs and queue runs
one data block in 16 is sent with sync header 00, and the bench expects it
back with header 11. A trickled client sends one block every 3 cycles,
which is slower than its slots are read, so its fill falls below the
writer's lead inside a packet. Its underruns are then allowed, and they
must still match ``UNDERRUN`` at rest.

Checks in every run
-------------------

Every run starts with both resets at their least lengths (16 ``clk`` and 4
``reg_clk`` cycles) from whatever state the flops hold, and checks
throughout that:

- no lane holds more credits than its clients' pools, widened to the larger
  pool from a switch request to its boundary (the switch run narrows this,
  see below);
- every credit for a block read reaches the MAC within 6 cycles of the read,
  which the bench places 3 cycles before the block's PCS cycle, except for
  clients whose pool changes at a switch;
- ``pcs_valid`` comes exactly four cycles after a request while the PHY
  runs, never without a request, and no block is presented while the PHY is
  not running;
- every overhead block comes ``P`` rounds after the last and matches the
  model's vectors (the first four multiframes of the main set) or the
  fields and CRC that the bench computes, the table bit changes only at
  block 0 of the multiframe that a switch names, and CR and CA are equal,
  0 with no switch requested and 1 from block 8 of the multiframe before
  the boundary;
- each client's blocks come out in the order sent, an idle is inserted only
  outside a packet, an error block inside a packet counts as an underrun
  (an error unless the run allows it or the lane's pools were granted less
  than 600 cycles before), and an unused slot carries an error control
  block;
- ``mac_credit_init`` is high on every lane that feeds no enabled PHY, from
  4 cycles after a reset on (the longest time it took is printed as
  ``init_after_reset_cycles``);
- ``reg_ack`` is never high once a reset has lasted 3 ``reg_clk`` cycles;
- each reset synchronizer releases at the third edge of its clock: a
  request held by the host through a reset's end is acknowledged exactly at
  the eighth ``reg_clk`` edge after the register side's reset input rises,
  and a ``PHY_ENABLE`` write held through ``rst_n`` takes the lane's
  ``mac_credit_init`` low exactly 21 ``clk`` cycles after the request level
  rises (the first reset of every run holds such a request, and the reset
  runs time every release; the run prints ``reset_release_checks``);
- a PHY started at a group strobe while every PHY has ``pcs_ready`` high
  presents its first overhead block 13 cycles after the strobe of a PHY that
  started at once, with the same multiframe and index, and every later
  overhead block at the same distance in blocks (26 blocks, or 25 when
  the strobe was block 1 of its pair);
- the write queue always finds a free entry in its store (an assertion in
  the write queue).

In the RTL runs the simulator takes a request that the host raises at a
``reg_clk`` edge at that same edge, a ``reg_clk`` period earlier than the
netlist runs and the interface's timing do. The timed reset checks and the
table writes around a start raise their requests 1 ns after the edge, so
RTL and netlist agree on them. The other placed requests, such as the
switch sweep's write cycles, count one ``reg_clk`` period apart between the
two.

At rest, after the MACs have finished their packets, the bench checks that
every block sent has come out, that no credit is owed, that every lane
holds exactly its clients' pools, and in most runs that ``OVERFLOW`` is 0 and
``UNDERRUN`` matches what the bench saw. Each run with traffic prints
``credit_latency_max``, ``credit_latency_mean`` and ``credits_measured``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does
     - what it covers
   * - workload
     - Main set on all eight PHYs at ``P`` = 1023 with ``pcs_ready`` high. Once
       they run, a calendar switch of all eight is requested, and 800 cycles
       later a window of 4,000 cycles is measured. It prints
       ``phy_blocks_per_cycle``, the lowest rate of the eight, and fails
       below 1.99. The window's start and end (``window_start_ns``,
       ``window_end_ns``) mark the peak activity, and both levels' sign-off
       configurations take power over that window. In it every PHY writes
       two blocks and reads two every cycle, the payload of every data block
       is 64 random bits from ``$urandom`` (the scrambled payload of the
       peak workload), and the calendar switch is pending throughout,
       because at ``P`` = 1023 its boundary lies two multiframes ahead. The
       command reaches the PHYs only in the multiframe before the boundary,
       so the check at rest expects the whole pools.
     - R1, D2, H3, the full-load side of H5, the throughput target
   * - idle
     - No PHY enabled. Reads ``PHY_ID`` and ``STATUS`` of every PHY, writes and
       reads back a ``CAL_A`` slot of disabled PHY 3, checks that no control
       output is unknown after reset and that ``mac_credit_init`` is high on
       every lane, measures a window of 4,000 cycles and checks that the
       group shows no traffic and ``PHY_STATE`` reads 0.
     - R4, the idle side of H5
   * - switch
     - Switch set on PHYs 0, 1 and 2 at ``P`` = 8 with ``pcs_ready`` high,
       underruns allowed. The MAC of lane 0 holds back client 1, with all
       its credits, through the first switch. Four switches are requested,
       4, 2, 1 and 3 overhead blocks (32, 16, 8 and 24 rounds) before the end
       of a multiframe, with table A rewritten before the second, and each is
       followed by a check at rest with the counters. The fourth is requested
       in multiframe 7, so its boundary falls in multiframe 9 and the reader
       counts it from block 224 of multiframe 8, the first multiframe number
       that needs all four bits.

       Each switch is also checked at rest before its boundary. Once every
       PHY shows CR, its command has arrived, and after the MACs have
       finished their packets each lane must hold exactly its pending pools
       (19 times the smaller of each client's slot counts) with
       ``OVERFLOW`` 0. ``UNDERRUN`` waits for the check after the boundary,
       because a client that loses its whole pool inside a packet underruns
       until then. From that check until shortly before the boundary no
       client may hold more than its pending pool.

       At the first switch the specification's single-slot case is driven
       on PHY 2. Its client is idle after the check at rest, the readers of
       all three PHYs are held with PHY 2's count at (Rb - 10, 1), and the
       client sends all its credits in one packet. It must hold 19 credits,
       and the 19 blocks must land from (Rb - 5, 0) to (Rb + 13, 19), with
       ``OVERFLOW`` 0 and every block out in order once ``pcs_ready`` rises.
       Seed 23 prints ``pending_rest_checks`` 4, ``pending_burst_blocks`` 19
       and ``pending_burst_placed`` 19. On a copy of the RTL whose pending
       pool is 20 per slot, the run fails at every check at rest while
       pending, the credit bound, the burst's credits and its ``OVERFLOW``
       (the 20th block is dropped).
     - R2, S1, pool changes and revokes, the pending pool, CR and CA, a
       boundary above multiframe 7
   * - align
     - Main set on all eight PHYs at ``P`` = 16, each with a ready pattern of
       25 in 34 cycles and 2 cycles off in 680, at its own phase. No flag is
       expected after 3,000 cycles. PHY 5's ready is then held low for 100
       cycles and ``MISALIGN[5]`` is expected. PHY 5 catches up with PHY 4,
       ``MISALIGN`` is cleared, and no flag is expected 1,500 cycles later.
       Before PHY 5 is held, every PHY refuses a write to one slot of its
       active table with ``ERROR[0]`` and takes a write to the same slot of
       the other table.
     - R3, the alignment window, ``MISALIGN``, table protection
   * - reset_core
     - Traffic on PHYs 0 and 5 at ``P`` = 8. ``rst_n`` alone for 16 cycles
       in traffic, with a read of ``ID`` whose request rises at the first
       ``reg_clk`` edge after the reset. Then ``rst_n`` is asserted at each
       ``reg_clk`` cycle of an ``ALIGN_WINDOW`` write in turn, expecting the
       written value when ``reg_req`` was still high at the release and the
       reset value otherwise. Traffic is brought up again, client 1 of each
       PHY trickles for 2,000 cycles, and the run ends at rest. It prints
       ``register_transfer_cycles``.
     - R10, D4, the least ``rst_n``, an access right after the reset, rule 4
   * - reset_reg
     - Traffic on PHYs 1 and 6 at ``P`` = 8. ``reg_rst_n`` for 4 cycles at each
       ``reg_clk`` cycle of an ``ALIGN_WINDOW`` write, expecting the new or
       the previous value. Then ``reg_rst_n`` alone with a read of ``ID`` right
       after it, and a read cut off by ``reg_rst_n`` and repeated. The
       traffic must go on without a flag and end at rest.
     - the least ``reg_rst_n``, a stale acknowledge, the core left alone
   * - reset_both
     - Traffic on PHYs 4 and 7 at ``P`` = 8. Both resets at their least
       lengths in traffic, then at each ``reg_clk`` cycle of a write,
       expecting the written value when its request rose after both resets
       had ended and the reset value otherwise, and once with a read right
       after them. Traffic is brought up again, client 1 of each PHY
       trickles for 2,000 cycles, and the run ends at rest.
     - R10, D4, both resets together, rule 4
   * - disable
     - Main set on PHYs 0 to 3 at ``P`` = 8. PHYs 2 and 3 are disabled at full
       fill, and ``mac_credit_init`` must rise no later than ``pcs_valid``
       stops. A ``STEER`` write to enabled PHY 0 must be ignored with
       ``ERROR[3]``. PHYs 2 and 3 are steered to each other's lane and
       enabled while PHYs 0 and 1 run. PHYs 4 and 7 are steered to lanes 0
       and 1, and their enables must be refused with ``ERROR[0]``. PHY 4 is
       steered back, and PHY 7 is steered to lane 4 and enabled in the same
       write as PHY 4, which starts while PHY 7 is refused. PHY 0 is disabled
       and enabled again at a group strobe of the others. While it is off,
       its table A is rewritten with client 7 on the ten odd slots and
       client 2 on the ten even slots, so the lane must then hold pools of
       200 for two clients of more than eight slots. The run ends at rest
       with no flag.
     - R9, S3, lane conflicts, starts at a group strobe, a table written
       while the PHY is off
   * - period
     - PHYs 0, 2, 4 and 6 at ``P`` = 8, each on a ready pattern at its own
       phase. At overhead block 40 of PHY 0 the period is set to 16, and
       writes of 0 and 8 must set ``ERROR[1]`` and ``ERROR[2]`` and leave
       ``OH_PERIOD_ACTIVE`` at 8. PHY 0 is then held with ``pcs_ready`` low
       just before block 0 of the multiframe before the boundary, until the
       other PHYs have shown that block and 45 cycles more have passed. The
       window closes without PHY 0, which gets ``MISALIGN[0]``, and the
       command reaches PHY 0 ahead of its own block 0, but PHY 0 must still
       take the new period only at the multiframe named. The hold stays
       below one overhead period, so PHY 0's late strobe is swallowed, and
       PHY 0 then catches up with PHY 2 and ``MISALIGN`` is cleared. Once the
       command has gone out, PHY 1 is enabled and must get it again. Every
       PHY must take 16 at the multiframe named, and no flag is expected
       after it.
     - R11, D3, the period command and its repeat, a command that reaches
       a PHY out of step
   * - regs
     - Reset values, read-write fields, read-only and unmapped addresses of
       the top, of blocks 9 to 15 and of the PHYs (all eight briefly, PHYs 0
       and 7 in full), write-one-to-clear of ``ERROR`` and ``MISALIGN``, every
       ``STEER`` written and read back, and every slot of both tables of
       every PHY written with its own value and read back. ``MARKS`` must
       read a low mark of 4 whatever is written to it.
       Then PHYs 0, 3, 4 and 6 run at ``P`` = 8, PHY 6 on the seven-client
       tables below: no ``ERROR`` bit, ``STATUS``,
       ``PHY_STATE``, a refused ``STEER`` write, a refused write to the active
       table, one stray block of a
       client without slots (``OVERFLOW`` 1, then 0 on the second read), a
       PHY ``ERROR`` whose underrun bit follows the stream (the first packets
       can underrun while the pools are still being granted), a
       pending switch (``CAL_SWITCH``, ``STATUS``, a second request with
       ``ERROR[2]``, a refused table write), the switch itself, and at rest
       ``IDLE_INSERTED``, ``IDLE_DELETED`` and ``FILL``. It prints
       ``overhead_blocks_from_vectors``.

       While the switch is pending, the lanes are checked at rest with their
       pending pools, and PHY 6 then drives the seven-client case of the
       specification's write queue bound, with every slot moved one class up
       so that the run falls into bank 1. The readers are held with PHY 6's
       count 8 rounds before the boundary, at slot 2 to 4. Each client fills
       its own positions from the lead up to its place in the run, the queue
       drains, and the 17 cycles of the run follow with both blocks of each
       cycle in bank 1, which keeps 17 entries. Client 4 spends its whole
       pending pool of 19. The bench checks the position of each of the 34
       blocks of the run and ``OVERFLOW`` 0, and prints
       ``queue_switch_entries`` (34) and ``queue_switch_placed`` (34).

       Last, PHY 2 is started at a group strobe of PHY 1 eighteen times,
       and each time slot 0 of its active table, the only slot of client 5,
       is written once, landing at the partition in one cycle from six
       before its ``grp_start`` to two after. Half the writes clear the
       slot and half give it to client 7. The MAC spends every credit at
       once. A write up to ``grp_start`` must be taken and one after it
       refused with ``ERROR[0]``, no lane may hold more credits than the
       pools of the table in force, and no block may be dropped
       (``OVERFLOW`` 0, ``ERROR[1]`` clear). The run fails if any of the
       nine cycles is not hit, and prints ``start_write_cycles`` (18).
       Without the credit unit's hold of grants while a pool moves, writes
       in the last three cycles up to ``grp_start`` gave client 5 credits
       from the old table and ``OVERFLOW`` read 3 to 8.
     - the register map, D5, the write queue with a switch in flight, a
       table write just before the start
   * - bist
     - ``test_mbist`` is high from the start, so the first reset ends in
       ``mbist`` mode with every PHY disabled. ``BIST`` reads no done and no
       fail, ``BIST[0]`` is written, and ``BIST`` must show all eight done
       and none failed, as must ``test_bist_done`` and ``test_bist_fail``. It
       prints ``bist_cycles``.
     - R4 (BIST from reset), March C-
   * - queue
     - Packets of 32 to 64 blocks with at most one idle between them. Queue
       set, PHY 0 on its one-bank clients and PHY 1 on one 100G client, and
       PHYs 6 and 7 on PHY 0's tables. The
       MAC of lane 1 first collects its client's whole pool and then keeps
       all but ``+pool=N`` credits unspent (100 by default), which tries a
       smaller pool. The specification gives 93 as the smallest pool for 20
       slots, with packets of 20 blocks back to back. With this run's
       packets and the MAC's start rule, 99 credits give only 1.97 blocks a
       cycle (seed 29), so 100 is the smallest pool that this MAC sustains.
       Over 3,000 cycles PHY 0 must accept at least 1.69 blocks a cycle and
       PHY 1 at least 1.99. Client 3 of PHYs 6 and 7 then trickles for 1,500
       cycles.

       At rest the readers are then held with ``pcs_ready`` low, and on
       PHYs 0, 6 and 7 the four one-class clients each write one round of
       their own positions into one bank in turn, 16 entries in 8 cycles.
       Rule 3 places each client's first block, and a few more blocks walk
       it to a round whose bank is the same for all four. The slot-0 client
       opens a packet, the reader is moved on to (R, 19) with the client's
       next free position at (R + 4, 0), and rule 4 must place its next
       block at (R + 5, 0) with one underrun. The bench checks the position
       of each of these blocks, and at rest that nothing was dropped. It
       prints ``queue_phy_blocks_per_cycle``, ``small_pool_credits``,
       ``small_pool_blocks_per_cycle``, ``queue_pattern_entries`` (16 for
       each PHY) and ``queue_pattern_placed`` (the blocks found at their
       positions).

       Rule 2 is then checked at the high mark on the same PHYs. With
       ``HIGH`` at 6 and the readers held at a slot from 5 to 12, a client
       with own slots ``s_a`` before the reader's slot and ``s_b`` at or
       after it sends idles from the lead up to (R + 6, ``s_a``), just below
       the mark, so that the pair written there has its block 1 at
       (R + 6, ``s_b``), on the mark in the same round. That idle must be
       deleted (``IDLE_DELETED`` 1), and a start block that follows must
       take (R + 6, ``s_b``). ``MARKS`` is set back to a high mark of 18.
     - H2, the smallest pool of R1, S2, D1, the worst write queue pattern
       without a switch, rule 2 at the mark

Long runs
---------

Three runs need millions of cycles, far more than the bench's twelve may
take, so they stay out of the design description and run outside CI as
part of the project's own checks. They are runs of the same testbench,
chosen with ``+test=NAME``. The make target ``long-runs`` builds the
testbench once with the simulator's compiled form and assertions on,
starts seven runs at once on four cores and gives one verdict. Each run
ends its log with ``PASS`` or ``FAIL`` and ``END`` lines for the verdict,
and a run that stops early (the watchdog, 200 errors or a failed
assertion) fails with its first message. The watchdog is set for each run
with ``+limit_us``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does
     - what it covers
   * - period_long
     - Main set on all eight PHYs, each with the ready pattern of the align
       run at its own phase, at the reset period of 1023. Once they run,
       ``OH_PERIOD`` is set to 8, the least period, and a calendar switch of
       all eight PHYs is requested for the same boundary, so both go out as
       one command. The boundary is block 0 of multiframe 2, two multiframes
       at 1023 later. ``MISALIGN`` must read 0 every 250,000 cycles and
       ``OH_PERIOD_ACTIVE`` 1023 up to the boundary and 8 after it, and the
       stream checker follows every overhead block through the change. Two
       multiframes at 8 follow, and the run ends at rest.
     - R11, the switch of R2 at ``P`` = 1023, S4
   * - switch_sweep
     - Switch set at ``P`` = 8 with ``pcs_ready`` high, switching between
       tables A and B. From PHY 0's stream the bench predicts the cycle of the
       next multiframe start and raises ``reg_req`` of a ``CAL_SWITCH`` write
       at a ``reg_clk`` edge inside a chosen round or cycle before it. A write
       acknowledged before that start must take the boundary one multiframe
       after it, and one whose request rose two cycles or more after it the
       boundary a multiframe later. Each of the 2,048 rounds of a multiframe
       is taken once, in four runs of 512 on PHY 0 (``+rounds_from``,
       ``+rounds_to``, ``+phys=1``), and each cycle from 40 before the start
       to 20 after it once, on PHYs 0 and 1 (``+cutoff=1``). After each
       boundary the MACs stop, the lanes are checked at rest where the next
       request leaves time for it, and traffic starts again 600 cycles before
       the multiframe start, so it runs from the command through the
       boundary. Clients whose pool changes may underrun. The run prints
       ``cutoff_latest_next_cycles`` and ``cutoff_first_after_cycles``, the
       cycles from the multiframe start at which the latest request still
       took the next boundary and the first went to the one after.
     - R2 at every round of the multiframe and at the cut-off
   * - queue_random
     - All eight PHYs at ``P`` = 8 with the ready pattern at their own
       phases, each with random tables, drawn slot by slot or by bank class
       so that a client's positions of a round fall in one bank. Each lane
       may change client in any cycle, holds a random client for 200 to
       2,000 cycles about every 500 cycles, mostly between its packets, and
       sends up to 12 idles between packets. ``MARKS`` is written at random
       over its whole range and must read back with a low mark of 4. Sixty
       switches of random sets of PHYs are requested at random times, and
       after each the inactive table is drawn afresh or has a fifth of its
       slots changed, and the lanes are checked at rest. The write queue's
       overflow assertion is on throughout. It prints
       ``random_idles_deleted``, ``random_idles_inserted`` and
       ``random_underruns``.
     - the write queue with switches in flight, idle deletion and skips

One run of ``make long-runs`` on the RTL of the credit unit's mend, with
this testbench and the edge-register model of the reset synchronizer's
flop, gave these results (working tree of top-route-26). It took about 30
minutes of four cores, which layout and sign-off runs shared. The longest
run is period_long.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - run
     - cycles
     - result
   * - period_long
     - 7,258,947
     - pass, ``P`` changed to 8 in cycle 7,198,767 together with the switch,
       no ``MISALIGN`` flag
   * - switch_sweep, rounds 1 to 512
     - 21,150,030
     - pass, 512 switches, 510 to the next boundary and 2 (within 24 cycles
       of the start) to the one after
   * - switch_sweep, rounds 513 to 1024
     - 21,129,436
     - pass, 512 switches, all to the next boundary
   * - switch_sweep, rounds 1025 to 1536
     - 21,108,841
     - pass, 512 switches, all to the next boundary
   * - switch_sweep, rounds 1537 to 2048
     - 22,221,644
     - pass, 512 switches, all to the next boundary
   * - switch_sweep, cycles around the start
     - 3,700,083
     - pass, 61 switches, ``cutoff_latest_next_cycles`` -24 and
       ``cutoff_first_after_cycles`` -23
   * - queue_random
     - 4,604,425
     - pass, 60 switches, 4,747,763 idles deleted, 5,027,580 inserted and
       1,200,417 underruns, every ``MARKS`` read with a low mark of 4

A ``CAL_SWITCH`` write whose request rose 24 cycles or more before the
multiframe start took the next boundary, and every one from 23 cycles
before on went a multiframe later. Every credit came back 3 cycles after
its read, and every lane held exactly its new pools at each check at rest.

The underruns all belong to clients whose pool shrinks or ends at the
switch. From the command to the boundary such a client keeps its old slots
but gets only the smaller pool, so a packet that is open when the command
arrives runs out of credits for most of a multiframe. In the sweep the
shrinking and leaving clients of PHY 0 (client 1 goes from 10 slots to 1
and back) underran about 7,000 times per switch, against about 4,000 with
the lead of two rounds. This is the pool rule of the specification, and
the runs allow it for those clients only.

``make long-runs-case`` runs each long run on a copy of the RTL with a
planted fault (``tests/cases/long``) and passes only when every one fails.
None of the twelve runs finds the first two faults. The third, a store of
4 entries, already stops the queue run (seed 29) at 13.3 us.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - fault
     - run
     - how it fails
   * - the reader counts the rounds to a switch boundary in 14 bits
     - period_long
     - blocks of client 0 come out in client 1's slots on PHY 3 in cycle
       6,966,994
   * - the group timer schedules a switch from the multiframe of the next
       window instead of ``MF_COUNT``
     - switch_sweep, cycles around the start
     - of the 61 requests around the multiframe start none takes the next
       boundary
   * - the write queue's store holds 4 entries
     - queue_random
     - the write queue's assertion stops the run at 29.9 us (PHY 7), with
       the arguments that ``long-runs`` gives it

Before the change, the random run was also repeated on copies whose write
FIFOs held 5, 6, 8 and 11 entries. The assertion stopped it with 5 and 6
entries, and it passed with 8 and 11, so with switches in flight it filled
one bank's FIFO to 7 or 8 entries.

Not yet covered
---------------

- A PHY started at a group strobe with ``ALIGN_WINDOW`` at a small value.
- Resets started at each ``clk`` cycle of a register transfer, where the
  sweeps step by ``reg_clk`` cycles.
- A check at rest with a switch pending in the sweep and random runs,
  which keep the larger pool as their credit bound up to the boundary.
- The lead with the reader moving. The queue run checks where rules 3 and
  4 place a block only while ``pcs_ready`` is held low, and the trickled
  clients show a short lead only as underruns.

Surviving mutants
-----------------

Before the checks below were added, the sign-off runs left twelve
survivors: six in the partition run, where every mutant sits in
``u_phy0``, and six in the top run, where each sits in the partition
instance named. We rebuilt each one as a patch on a copy of the RTL,
limited to its instance, and repeated the twelve runs on it. Six are now
caught by the checks added to the disable, period, regs, switch and queue
runs, and the sign-off command's own mutant check agrees: on the
partition (phy-route-5, the mutant check alone with this testbench) it
leaves 25 and 99, and in the whole top run of top-route-8 it leaves 2, 15,
94 and 95. The other six were never seen to differ from the design at its
ports and registers. Five of them are equivalent, two because the write
queue's store never gets as full as they need and three because the
registers they change are read only where they hold the design's values.
The sixth (25) needs more entries in the store than any known ingress
pattern leaves there, which is not proven impossible.

With the credit unit's mend and this testbench, the sign-off runs of
phy-route-7 and top-route-26 leave 25 and 99 in the partition, as before,
and 2, 15, 16, 94 and 99 in the top run, where the draw changed with the
RTL: 95 is now another mutant, which the regs run catches, and 16 and 99
of the top run are new there. These two have no test yet. Top mutant 16
holds lane 6's input clock gate open, which changes only which cycles the
lane's input registers load while no block is valid, and no port shows
those registers then. Top mutant 99 leaves the header store of
``u_phy3`` without its reset, so after a reset its positions can hold a
stale sync header until they are written or read. The bench does not
check the blocks of the first rounds after a start closely enough to see
one, and a check that every never-written position comes out empty is
the test that it needs.

For the six that remain, a comparison run backs the argument: a hash of
every top output in every cycle, printed every 1,024 cycles, was the same
for the mutated and the intact RTL over all twelve runs. A count of the
store's entries in use at each clock edge gave at most 8 in the queue run
and 17 in the regs run (PHY 6, the seven-client case), and 0 to 2 in the
others.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - run that fails, or why no run can
   * - 16
     - reader: bit 3 of the multiframe number dropped where the switch
       boundary is loaded at block 224 (``u_phy0``)
     - switch: the fourth switch's boundary falls in multiframe 9, the
       boundary is never loaded, and the writer keeps the old table past
       it (``PHY 0 client 1 (lane 0): ... out of order``)
   * - 23
     - writer: bit 0 of the round stuck at 1 where block 1 of a pair is
       compared with the high mark (``u_phy0``)
     - queue: the idle on the high mark is written instead of deleted
       (``IDLE_DELETED ... reads 00000000, expected 00000001``), and the
       start block after it lands one slot late
   * - 91
     - register block: bit 3 of client 2's slot count in table A dropped
       when a slot is added (``u_phy0``). The mutant names bit 38 of the
       flattened counts, which are numbered from client 9 down, so it is
       client 2's count and not client 7's.
     - disable: client 2 gets ten slots while PHY 0 is off, its count
       comes out at 2 instead of 10, and it underruns
       (``PHY 0: underrun of client 2``). The first version of the check
       gave the ten slots to client 7 alone and missed the mutant in the
       sign-off command's own mutant run; with client 2 added, that run
       catches it.
   * - 98
     - reader: a period change taken at the first block 0 after the
       command, whatever its multiframe (``u_phy0``)
     - period: PHY 0, held back over block 0 of the multiframe before the
       boundary, takes the new period a multiframe early
       (``PHY 0: overhead block 1 of multiframe 1 is ..., expected ...``)
   * - 96
     - write queue: the link of entry 11 as the tail of bank 1 is written
       in the wrong cycles (``u_phy6``)
     - regs: entry 11 is taken only with at least ten entries in use,
       which the seven-client case in bank 1 reaches, and the run's blocks
       then come out of order or never (``PHY 6 client 6 (lane 6): ... out
       of order``)
   * - 101
     - write queue: the link of entry 12 overwritten whenever bank 1
       appends behind a waiting entry (``u_phy6``)
     - regs: as for 96, with entry 12
   * - 25
     - write queue: block 1 stored in entry 26 goes to entry 10
       (``u_phy0``)
     - Entry 26 is taken for block 1 only with 25 entries in use. The
       specification bounds the store at 27 kept entries, but that bound is
       far from tight, and the worst pattern known (the seven-client case)
       keeps 17. No run can reach it, and it is not proven equivalent.
   * - 99
     - write queue: the second free entry always reported found
       (``u_phy0``)
     - The flag differs only when exactly one of the 29 entries is free,
       which needs 28 kept from the cycle before, above the bound of 27 that
       the specification proves. Equivalent.
   * - 15
     - fill: the client compare of the write queue's drops inverted
       (``u_phy3``)
     - The compare counts only blocks that the write queue drops, which
       needs a full store, above the same bound. Equivalent.
   * - 2
     - reader: ``index`` without its reset (``u_phy7``)
     - Every use of ``index`` waits for ``running``, which the reset clears,
       and the start that sets ``running`` loads ``index``. Equivalent.
   * - 94
     - writer: ``forward_valid`` stuck at 1 (``u_phy5``)
     - In a cycle without a block the forwarded position is the stored one,
       stepped back in the same way, so the next free positions do not
       change. Equivalent.
   * - 95
     - credit unit: ``limit`` without its reset (``u_phy4``)
     - No longer drawn: the credit unit's mend changed the expression, and
       number 95 of the top run of top-route-26 is a write queue mutant in
       ``u_phy6`` that the regs run catches.
