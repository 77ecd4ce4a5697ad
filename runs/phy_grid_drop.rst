Partition drop on the peak workload
===================================

Run phy-route-4 lays out fxs_phy again with the partition grid changed at
the cause of its drop, and judges the drop on the peak workload's window.

The window
----------

Sign-off's power check had no window and took the activity of the whole
workload run, bring-up, drain and the rest included. Its drop of the
partition in phy-route-3 (0.24% on VDD and 0.28% on VSS at 15.6 mW) was
therefore about half of what the project's own IR map read (0.51% on VSS at
peak). Both configurations now name the window that the workload run prints
(``from_ns = "window_start_ns"`` and ``to_ns = "window_end_ns"``), the 4,000
cycles in which every PHY runs at full rate with a calendar switch pending.
On the layout of phy-route-3 this alone raised sign-off's partition power
from 15.6 to 47.0 mW and its drop to 0.58% on VDD and 0.74% on VSS, over the
partition's 0.4%::

  fail drop/VDD: 0.58286 % (at most 0.4), 4.08 mV at clkbuf_bank_3__u_sram_u_macro (111.348, 90.18)
  fail drop/VSS: 0.74014 % (at most 0.4), 5.18 mV at clkbuf_bank_2__u_sram_u_macro (111.348, 52.65)

Of the 47.0 mW, 31.6 mW are the four SRAMs. Sign-off adds the specified
2.0 mW of ``power.macro_mw`` to what the SRAM's Liberty states (the energy
of its clock pins), about 7.9 mW a bank in all, where the own IR map counts
each bank at the specified 2.0 mW alone. The two analyses therefore differ
in the SRAMs' power, and no longer in the window.

Cause
-----

The drop map of sign-off (``ir/VSS.voltage.csv``) is flat at 1 to 1.5 mV
over the partition but for two spots of 4 to 5 mV, at the east ends of the
rows beside banks 2 and 3. Those row ends stand 2 um from the bank and
3.9 um east of the nearest strap pair (108.3 um), since the next pair
(113.7 um) lies over the bank and stops at its halo. The banks' clock
buffers (``clkbuf_bank_*``, BUFx12f) sit there and are fed along the
0.018 um rails alone. On the west side the first pair stands 0.84 um inside
the rows' start, and the same cells there drop 1.9 mV.

The pins had cut the straps too. Pins on the tracks of a VSS strap made
pdngen stop 11 VSS straps short of the south edge rail and 5 short of the
north one, which the previous layout joined by M3 jumpers.

Fix
---

- The pins keep off the strap columns, by the wide-metal spacing of M5
  (0.072 um) and half a track more, because pdngen also cut a strap for a
  pin 0.076 um away. The floorplan stage stops if any strap misses an edge
  rail, and the jumpers are gone.
- The strap pitch is 5.28 um with the first pair at 0.4 um, so that pairs
  stand 0.6 um inside the rows' ends beside the banks on both sides
  (10.96 and 111.28 um).

The run
-------

``make gds-phy views-phy``, then ``signoff run signoff/fxs_phy.toml --only
power,ir``:

=============================== ============ ============ ============
layout                          power (mW)   VDD drop     VSS drop
=============================== ============ ============ ============
phy-route-3, no window          15.6         0.24%        0.28%
phy-route-3, window             47.0         0.58%        0.74%
phy-route-4, window             47.4         0.31%        0.28%
=============================== ============ ============ ============

The worst instance moved from the bank clock buffers to the general rows.
The layout meets setup by 30.5 ps and hold by 17.1 ps at the routed stage,
with 36,248 logic cells at 53.6%, and the ECO stage passed it on unchanged.
