Bluefish-FXS design review
==========================

Before design work the plan of Bluefish-FXS was reviewed against the
requirements by engineers who had no part in it. They worked concrete cases
through it (R1 to R11 below) and also listed the cases that they found to
hold, which still need tests because the RTL can break them. A second
review of the changed plan took four more cases, the derivations in the
specification turned up six more points, and a review of the write queue
change after the RTL freeze found three, and a review of the outline of
release 1.2 found six. Each row gives the case, its
severity, the fix now in the specification and the test or run that covers
it. Test names are the runs of the test plan (``+test=NAME``), and the
other entries are steps of the flow.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - A 100G client on 20 slots waits at least two rounds in the buffer, so
       its credits return about 30 cycles after they are spent, and a pool
       of 26 credits sized for the return path alone sustains 0.87 blocks a
       cycle instead of 2.
     - high
     - Credits advertise buffer space. A client's pool is 20 times its
       slots, and the smallest pool that sustains full rate is derived.
     - workload; queue (PHY 1 at a reduced pool, ``+pool=N``)
   * - R2
     - After a switch that moves client 1 from slots 5 to 9 to client 3,
       blocks of client 1 already written for rounds after the boundary go
       out in client 3's slots, and their credits go to the wrong client.
     - high
     - The switch applies at a boundary round announced to every partition
       more than 255 x P rounds ahead. Writer, reader and credit unit take
       each position's owner from the table of its round, and a shrinking
       client's pool is cut and revoked at the command.
     - switch; switch_sweep (every round of a multiframe and the cut-off
       on both sides, a long run)
   * - R3
     - Two PCS lanes with ready patterns a cycle apart put overhead strobes
       1 to 10 cycles apart, and re-aligning on any difference moves a
       healthy PHY's overhead and drops the far end's lock.
     - high
     - Strobes are compared within ``ALIGN_WINDOW`` and a PHY outside it is
       flagged in ``MISALIGN``. A PHY is put in step only when it starts.
     - align
   * - R4
     - After reset every enable is 0, so the closed datapath gate leaves the
       partition's flops unreset, an access to a disabled PHY never gets
       ``reg_ack`` and hangs the port, and BIST of a disabled PHY never
       runs.
     - high
     - The datapath gate opens on the PHY enable, on reset and in ``mbist``
       mode, with its test enable on ``scan_en``. Reset synchronizer,
       register block, ``cfg_`` port and boundary registers are ungated.
     - idle (four-state outputs, accesses to disabled PHYs); bist
   * - R5
     - About 1,700 wires cross the west end of a 70 um spine, which has
       1,458 M4 and 1,094 M6 tracks, 67% use before the grid takes its
       share.
     - high
     - The spine is 95.04 um. The RTL puts 1,883 wires there, about 68% of
       the tracks left by the grid, so the congestion map decides.
     - congestion map of the first top placement
   * - R6
     - A partition outline at 54% of the synthesized cells reaches 62 to
       70% after scan, repair, hold buffers and the clock tree.
     - high
     - Core = (1.3 x synthesized cell area + SRAM area) / 0.54, and
       utilization is measured on the routed partition. From release 1.2
       the core is sized from the routed partition's own area / 0.54 (see
       the review of the outline below).
     - floorplan check on the placed partition; targets check of the
       routed utilization (53 to 55%)
   * - R7
     - At 1.8 W/mm2 with one bump a rail per 5,000 um2 a stock mesh drops 3
       to 8% at the top, against a top share of 2.25%.
     - high
     - 2.0% for the top and 0.4% for the partition at peak, a dense, wide M8
       and M9 mesh fed over each bump's footprint, and the top's drop run
       with the real bumps at the first floorplan.
     - top IR run at the first floorplan; sign-off IR at 1.25 x peak
   * - R8
     - A west margin of 15 um and a column pitch of 108.496 um put the
       partitions' M5 pins off the top's tracks, a third of a track more
       with every column.
     - medium
     - Every margin, channel and the spine height are on the 1.728 x 8.64 um
       grid, so every partition origin is too.
     - floorplan check (every origin)
   * - R9
     - Clearing an enable freezes the partition's credit register with valid
       credits that the spine samples every cycle, and a re-steered PHY
       returns stale credits to its new lane.
     - high
     - A disable sequence raises ``mac_credit_init``, drains 8 cycles, masks
       the PHY, holds it in reset with the clock running and then gates it.
       An enable grants the pools from zero.
     - disable
   * - R10
     - ``rst_n`` alone for 10 cycles at full fill drops the blocks that the
       MAC keeps sending and loses the credits in the buffer, the queue and
       the return stages, so the lane stops for good.
     - high
     - ``mac_credit_init`` is high on every lane from the second edge of
       the reset until a PHY runs again, the MAC clears its counters on
       it, and ``rst_n`` lasts at least 16 cycles.
     - reset_core; reset_both
   * - R11
     - With ``P`` held in each partition, a change takes eight writes over
       about 450 cycles, and the PHYs run different periods and look
       misaligned meanwhile.
     - medium
     - ``P`` is held once in the group timer and applied to every PHY at one
       multiframe boundary. The least ``P`` is 8.
     - period; period_long (1023 to 8 in traffic, a long run)

Cases found to hold
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case worked
     - severity
     - fix or reason for none
     - test or run
   * - H1
     - The two reads of a cycle, also the pair (slot 19, slot 0 of the next
       round) after an overhead block shifts the pairing, fall in banks
       3 + R and 1 + R and never share a bank.
     - none
     - The bank map makes every pair of consecutive positions differ.
     - an assertion on both read banks in every run (not yet in the RTL)
   * - H2
     - Four 25G clients whose slots fall in one bank in one round fill that
       bank's write FIFO to at most 10 entries, below the depth of 16.
     - none
     - The specification derives the bound of 11 without skips.
     - queue; the write queue's overflow assertion in every run
   * - H3
     - A credit for a read reaches the MAC port at t + 3, within the MACs'
       round trip of 6 cycles.
     - none
     - Read credits have slots 0 and 1 to themselves.
     - every run checks each credit against 6 cycles
   * - H4
     - The crossbar hop to the far column, about 425 um of repeated wire,
       fits the period with about 380 ps to spare, and the port budgets
       close on paper.
     - none
     - The hop is registered at both ends.
     - placed timing at the slow corner
   * - H5
     - With the group unprovisioned the standard cells draw about 8% of the
       full-load power, against a limit of 15%.
     - none
     - Unprovisioned PHYs, columns and lanes stop their clock trees.
     - idle and workload on the final netlist, with power

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - A client shrinks from 10 slots to 1 while its MAC holds all 200
       credits, so the MAC can fill positions that the new table gives to
       other clients.
     - high
     - The limit drops to the smaller pool when the command arrives (19
       credits a slot since W1), and the revokes, one a cycle, reach the MAC long before the first
       position of the new table can be written.
     - switch (client 1 held by its MAC through the first switch)
   * - S2
     - With the reader at (R, 19) a block of a client on slot 0 that a lead
       of two rounds places at (R+2, 0) is read in cycle a + 10, while the
       write behind 9 queued entries lands in a + 13.
     - high
     - The least lead is counted in slots, 40 at first and 80 since the
       change of D6, so rule 4 now places that block at (R+5, 0), which is
       read in a + 40.
     - queue (the slot-0 client is moved from (R+4, 0) to (R+5, 0) beside
       the one-bank clients, with one underrun)
   * - S3
     - A PHY disabled while its MAC holds credits leaves the MAC able to
       send those credits into whatever PHY the lane feeds next.
     - high
     - ``mac_credit_init`` rises at the start of the disable, the MAC clears
       its counters, and the next enable grants the pools from zero.
     - disable
   * - S4
     - A PHY running up to a window behind the one that advanced
       ``MF_COUNT`` could get its switch too late for the writer's lead and
       the revokes.
     - high
     - The command for multiframe M goes out after block 0 of M - 1, about
       2,620 cycles ahead even at P = 1, against less than 750 needed.
     - not yet covered (no run combines a switch with skewed ready
       patterns)

Derivations in the specification
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - D1
     - With ``LOW`` of 6 or more the skips of rule 3 let four clients put 34
       entries into one bank in 18 cycles, which fills a FIFO of 16 and
       drops any entry after them.
     - high
     - The low mark is fixed at the lead of four rounds and ``MARKS``
       ignores writes to it, so a skip of rule 3 reaches no further than
       one of rule 4 (see D6).
     - regs (``MARKS`` after a write of all ones); queue
   * - D2
     - With a pool of 22 rounds, a client on one slot that sends its 22
       blocks in a burst after an idle spell starts 80 slots ahead, and its
       22nd block lands 500 slots ahead and is dropped by rule 1.
     - high
     - The pool is 20 times the client's slots, which leaves 20 rounds after
       the largest skip.
     - workload; queue
   * - D3
     - At ``P`` of 1 to 3 the reset window of 32 cycles outlasts the 10 P
       cycles to the same PHY's next strobe, which then falls in its own
       window.
     - high
     - The least period is 8 and ``ALIGN_WINDOW`` has six bits, so the
       largest window of 63 needs a period of 7. A write of ``OH_PERIOD``
       below 8 is ignored and sets ``ERROR[1]``.
     - period; regs
   * - D4
     - If only ``reg_rst_n`` cleared the ``reg_clk`` side, a core reset in
       the middle of a write would undo the write while the ``reg_clk`` side
       still finished its handshake, and a core reset shorter than a
       ``reg_clk`` period could pass between two of its edges unseen.
     - high
     - The ``reg_clk`` side's reset synchronizer takes ``rst_n & reg_rst_n``,
       ``reg_ack`` falls at the first ``reg_clk`` edge, and ``rst_n`` lasts
       at least 16 cycles, so one ``reg_clk`` edge falls inside it.
     - reset_core (reset swept over every ``reg_clk`` cycle of a write);
       reset_both
   * - D5
     - Returning a credit for a block dropped by rule 1 would give a MAC that
       sent it without a credit one credit more than its pool.
     - medium
     - A dropped block changes nothing in ``used``, and a lane whose MAC
       sent without credits is disabled and enabled to restore its count.
     - regs (one stray block, counted in ``OVERFLOW``, with the pools
       checked at rest)
   * - D6
     - With a calendar switch in flight, seven clients within their credits
       put 17 writes in a row into bank 0 (three on old rounds, three on new
       rounds, one across the boundary), and the 17th block is dropped.
     - high
     - Fixed after the RTL freeze. The lead grew to four rounds and the low
       mark was fixed at it, so the bound with skips and a switch is 27
       entries kept for one bank, and the four FIFOs became one store of 29
       entries shared by the banks (see Write queue bound).
     - reference model (the case, 17 entries in bank 0 and no drop);
       regs (the case moved to bank 1, 17 entries, the position of each
       of its 34 blocks checked); queue_random (a long run with 60 switches and skips); the write
       queue's assertion in every run

Review of the write queue change
--------------------------------

The change of D6 was reviewed in the same way, from the requirements, the
plan and the changed specification alone. The review confirmed the bound
of 27, the store of 29 entries and that every queued write reaches its bank
before its read, with and without overhead blocks and with ``pcs_ready``
low and then high, and found three faults elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - W1
     - A client on slot 0 in table A and slot 19 in table B, ``Rb = R +
       10``, the reader at (R, 1) with ``pcs_ready`` low, and an empty
       buffer. Its MAC sends the whole pool of 20. The window from 80 to
       479 slots ahead holds only 19 of its positions, so rule 1 drops the
       20th block and its credit is lost. The same held before the change
       at the reset low mark of 4.
     - high
     - While a switch is pending the pool is 19 times the smaller slot
       count, because a window across ``Rb`` holds at least 19 positions of
       every slot of that count (see Credit unit).
     - switch (pools checked while pending)
   * - W2
     - With the lead of four rounds the smallest pool that sustains a
       client's rate is about ``4.7 x k``. A client that shrinks from 10
       slots to 2 has a pool of 38 while the switch is pending and, sending
       at its old rate, underruns inside its packets until ``Rb``.
     - medium
     - Not changed. A shrinking client already underran with the lead of two
       rounds (below about a seventh of its slots), and the runs allow
       underruns for such clients. The specification now gives the ratio,
       and a MAC should slow the client when the switch is commanded.
     - switch_sweep (client 1 from 10 slots to 1 underruns, allowed)
   * - W3
     - The notice table called the window's reach of 24 rounds the writer's
       lead, which now means 80 slots.
     - low
     - Renamed in Calendar switch and the notice table.
     - none needed

Review of the outline for release 1.2
-------------------------------------

The partition outline of release 1.2 (112.32 x 112.32 um, sized from the
routed partition) and the die around it were reviewed against the
requirements by a reviewer who had no part in the change. The cases that
held include the width and utilization arithmetic, the bank stack, the
strap pairs at both edge rails, 432 pin places against 301 south pins,
every partition origin on the grid, the mirrored supply pins on the top's
M7 straps, 35 bumps a rail, and the column bands against the pins.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - O1
     - The top on the new die missed hold in sign-off by 2.8 ps on a scan
       hop into column 5 that the layout met by 8.5 ps, and the first
       record did not say so.
     - high
     - The top's routed hold repair pads to 15 ps, and the record gives
       the miss, its cause and the runs after it.
     - sign-off of top-route-10 to top-route-12 and top-route-14 (port
       skew of one BIST register closed there); clean-6
   * - O2
     - The IR map, power ratio, scan shift, four-state, BIST and hand-off
       checks and flat timing had not run on the new layout. Scaled from
       release 1.1 with 70 bumps in place of 77, the top's share at 1.25 x
       peak comes to about 2.1% against 2.5%.
     - medium
     - Every own check and flat timing runs in the clean run of release
       1.2, and the records and README give those figures.
     - clean-5, clean-6
   * - O3
     - The integration notes and README still gave the 542.592 um die, 11
       x 7 bumps and 49.3%, so an integrator would reserve 41.5 um too much
       width and place bump column 0 at the wrong x.
     - high
     - Both documents carry the outline, die and bump map of release 1.2.
     - none needed
   * - O4
     - The specification's 1.44 W/mm2 does not fit the new die.
     - low
     - The figure is the first estimate over the first floorplan's die, and
       the specification now says so.
     - none needed
   * - O5
     - The strap and pin wording did not match the layout: four pairs a net
       stop at the banks, the pair at 10.96 um is the first of full height,
       and the south pins span 63.7 um.
     - low
     - Worded as the layout is.
     - none needed
   * - O6
     - Row R6 still gave the old sizing rule.
     - low
     - R6 now points to the sizing from the routed partition.
     - none needed
