Trial synthesis and the client count
====================================

The first full-size synthesis of ``fxs_phy`` was run at the slow corner (SS
Liberty of RVT, LVT and SLVT cells, the SRAM's typical Liberty last, four
threads) with only the 941 ps clock constrained, at both ends of the range
that the requirements allow for ``N_CLIENTS``, with and without clock gates
inferred by synthesis.

========== ============ ======= ========= ==========================
N_CLIENTS  clock gates  cells   registers worst raw slack (ps)
========== ============ ======= ========= ==========================
20         no           40,672  9,281     -140
20         yes          31,529  9,281     -89
10         no           36,742  8,577     -136
10         yes          28,012  8,577     -166
========== ============ ======= ========= ==========================

The raw slack is on an unbuffered netlist with fanouts up to 34. The
synthesis tool's own layout estimate met the clock in every case.

Going from 20 to 10 clients saves only about 4,000 cells, because most of
the partition is storage that does not depend on the client count: the
16-deep write queue of four banks holds 4,710 flops and the header store
960, and with ``--same-polarity`` most flops bring an inverter. We set
``N_CLIENTS`` to 10, the setting nearest the planned 24,000 cells, and keep
the function whole. The partition is therefore larger than planned, and
the outline follows from its synthesized area by the floorplan rule.

The top synthesized to 15,438 cells with ``fxs_phy`` as a black box,
against 16,000 planned, with 4,387 registers and 9 ps of slack before
layout.

Not run here: timing with port budgets, scan, or any layout.
