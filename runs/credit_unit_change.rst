Credit unit change
==================

A write of the active table is taken until ``grp_start``. Written in one of
the last three cycles before it, the table reached the credit unit's slot
counts but not yet its room when the first grants were made, because the
counts take three cycles to reach the limit, its change and the room, and
grants open two cycles after ``grp_start``. A client whose only slot was
cleared got three credits, the MAC's blocks were dropped (``OVERFLOW`` 3 to
8) and the lane's count stayed wrong until a disable and an enable.

The credit unit now compares each client's new limit with the registered
one and makes no grant while any limit moves and for the two cycles after.
This covers a table write before the start, a switch command and the
switch itself. The testbench writes the active table in each cycle from
six before a PHY's ``grp_start`` to two after (regs run): on the old credit
unit the writes in S-2, S-1 and S failed, and on the new one all 18 pass.

In the same round the reset synchronizer's flop runs as an edge register
in simulation. The simulator had evaluated the kit's table model at once,
so every synchronizer released at the first edge after its input rose
instead of the third. Every run now checks the exact edge at the ports, and
without the model all twelve runs fail that check.

The partition was laid out again from the new netlist (phy-route-7):

=============================== ============= ============
figure                          phy-route-6   phy-route-7
=============================== ============= ============
synthesized cells               31,143        31,195
placed cells                    35,593        35,708
utilization, routed             53.59%        53.64%
sign-off setup, SS              +23.8 ps      +17.0 ps
sign-off hold, FF               +15.9 ps      +15.7 ps
power, workload                 46.1 mW       45.9 mW
sign-off drop, VDD / VSS        0.280/0.277%  0.292/0.277%
=============================== ============= ============

.. code-block:: text

   SIGNOFF PASS fxs_phy: 29 passed; not applicable: frozen, antenna, levels, faults, record
   survivor 25 (all): bit 4 of a constant inverted in 'memwr_v2', in the logic of u_write_queue.entry
   survivor 99 (control): rtl/phy/fxs_phy_write_queue.sv:76: the value after 'if (!used[i]) begin' stuck at 1

The worst setup path is, as before, the write queue's store to bank 1's
write data. The new views put the partition's clock insertion 10 ps lower
and its PCS outputs 31 ps later, which the top's tree builder did not
absorb (record ``top_clock_trunk.rst``).
