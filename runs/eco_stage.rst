Post-route ECO stage
====================

Both levels now end their layout with a stage of its own, ``7_eco``, between
the routed database and ``final``. It opens ``6_2_route.odb``, extracts the
wires and times both corners. When setup at the slow corner, hold at the
fast corner and the slew, load and fanout limits are all met and every net
has its wires, the stage copies the routed database, DEF and netlist
unchanged and says so in its log. Otherwise it takes the fill out, repairs
what misses (``repair_design`` for limits, ``repair_timing -setup`` and
``-hold`` at the level's routed margins), legalizes only new and resized
cells, takes the wires off the touched nets, routes them again (incremental
global route, then the detailed router), fills the rows and writes the same
reports as the routed stage. Its log ends with two lines that a run record
can quote, and ``reports/7_eco.changes.txt`` lists every added and resized
cell and every rerouted net::

  eco: 17 cells added (17 for hold), 0 resized, 0 removed; 45 nets rerouted, 0 routing violations
  eco: after: slow setup WNS 37.9 ps, TNS 0.0 ps; fast hold WNS 17.1 ps, TNS 0.0 ps; ...

Trials
------

The trials ran on copies of the routed databases of both levels from the
build of 23 December (partition ``6_2_route.odb`` of 12:43, top of 12:57),
with ``make eco-phy`` and ``make eco-top`` on four threads in a separate
build folder. Each repair case was made on a copy: hold buffers were taken
out by a script that joined each one's loads to its input net and took the
wires off that net, and the tighter margin came from a copy of the
partition's SDC with the setup uncertainty raised from 30 to 75 ps.

=============================== ============== ============== ======== ======== ======== ==========
case                            setup WNS (ps) hold WNS (ps)  added    resized  rerouted router DRC
                                before, after  before, after  cells    cells    nets
=============================== ============== ============== ======== ======== ======== ==========
fxs_phy as routed               +37.9          +17.1          none     none     none     unchanged
fxs_top as routed               +10.3          +9.5           none     none     none     unchanged
fxs_phy, 20 hold buffers out    +37.9, +37.9   -11.4, +17.1   17       0        45       0
fxs_top, 20 hold buffers out    +10.4, +10.5   -34.9, +8.3    19       0        237      0
fxs_phy, setup 45 ps tighter    -7.1, +5.3     +17.1, +17.1   1        59       183      0
=============================== ============== ============== ======== ======== ======== ==========

For the unchanged cases the output database has the same SHA-256 as the
routed one (``efb7431a...`` for the partition, ``a6646019...`` for the
top), and make does not run the stage again. The hold TNS of the two
buffer cases was -67.5 ps and -254.6 ps before and 0 after. Of the 237 nets
rerouted at the top, 198 are nets whose wires the hold repair itself took
off when it changed their pins, and 20 are the nets left without wires. The
routed top took 7 s for the unchanged case and 27 s for the repair, the
partition 6 s and 8 s.

The first setup trial ran with no setup margin. It resized 16 cells and
ended 0.2 ps short once the nets were routed again, so the partition's ECO
now aims at its placement margin of 5 ps, and the second run closed at
+5.3 ps.

What went wrong first
---------------------

A trial that also raised the hold uncertainty from 8 to 30 ps put every
hold end under the margin at once. Hold repair added 7,751 buffers, stopped
at its cap of 20% of the cells and left hold at +3.0 ps, short of the
17 ps margin. The ECO is meant for local misses: a margin that moves for
the whole design needs the routed stage run again.

The first run at the top extracted without ``-for_timing``, which gives the
timer no wires, and then read setup as +69.6 ps and hold as -11.3 ps. Its
setup repair, which ran although setup met, resized 20,367 cells and removed
4,773 buffers in trading slack for area. The stage now extracts for the
timer at both levels and runs each repair only on a miss of its own. The
top's routed stage also ends with an extraction without ``-for_timing``.
Its reports agree with the ECO's fresh extraction (+10.3 and +9.5 ps), so
they seem to rest on the wires that its routed repair extracted last.

Not checked: sign-off, the equivalence check and the scan shift on an ECO
result, and the stop on routing or antenna violations, which no trial
reached. The stage finds nets that have no wire at all, but not a wire that
stops short of a pin, so an edit made by hand must take the wires off the
nets that it changes, as the trial script did.
