Partition to GDS and its first two sign-off runs
================================================

With clock gates inferred by synthesis (903 ICGx1), ``fxs_phy`` came to
29,558 cells and 4,819 um2 at ``N_CLIENTS`` of 10, against 38,158 cells
without them, and the outline rule gave 122.688 x 112.32 um.

======================= ========= ======= ===================== ============== =================================
stage                   cells     util.   setup at SS (ps)      hold at FF     note
======================= ========= ======= ===================== ============== =================================
placement               31,892    49.9%   -6.6, TNS -16.9       n/a            ideal clocks
clock tree              34,655    53.0%   +11.5                 +10.0          skew 12.5 ps, 1,267 hold buffers
global route            35,197    53.4%   +18.1                 +10.6          no overflow, worst gcell 85%
detailed route          35,197    53.4%   +30.5                 +10.0          DRC 0, extracted
sign-off run 2          35,197    53.36%  +34.4                 +10.0          every check but the run record
======================= ========= ======= ===================== ============== =================================

The first detailed route stopped with DRT-0073 because 840 bank pins were
off the M4 tracks. The banks are now placed on the track phase of their
pins. A first read of fast-corner hold after routing showed -10.4 ps only
because the extraction was not handed to the timer; every report and view
now extracts for timing.

Sign-off run 1 (first layout) failed on these items:

::

  structure  unread_input: 13 unread inputs not listed: cfg_wdata[20] ... and test_mode
  crossings  unlisted/func: rst_n (asynchronous) to u_reset_sync.reset_stage[2].u_flop (clk)
  clocks     slew/func/TT: 101.63 ps (at most 60), u_header_store.bank[2].header[95][1]/CLK;
             72 of 8690 pins over
  coverage   lines 89.8 %, branches 78.3 % (the partition's bench had only the workload run)
  mutants    66.7 % of 30, 55 % of 20 in control (same cause)

The unread inputs are the register bits above each field and the test
mode, which the partition does not use, and are listed with that reason.
The reset synchronizer's crossing is listed as a reset scheme. The slew
came from hanging both clock pins of each bank (25 fF each) on an ordinary
leaf net, so each bank now has its own BUFx12f fed from the net ahead of
the nearest leaf buffer. After these fixes and with all twelve bench runs
given to the partition, run 2 passed every check except ``record``:

::

  slack      setup +34.4 ps (SS), hold +10.0 ps (FF), shift setup +609 ps
  clocks     skew 12.8 ps, port skew 7.3 ps, slew at TT 30.8 ps
  power      15.66 mW on test=workload at TT, 12.14 mW of it the banks (estimate)
  ir         VDD 0.21 %, VSS 0.34 % at (60.1, 0.27) (at most 0.4 %)
  drc        no marker beyond the stock classes (36 of 156 windows)
  coverage   lines 100 %, branches 99.7 %
  mutants    93.3 % of 30, 90 % of 20 in control

The ``rtl`` check passed with 34 of 26,845 points resting on random cycles
(``u_writer.p1_slots_a``) rather than proof.

Open after this run: the run record (``runs/signoff.csv``), a hold margin of
exactly the 10 ps repair margin where flat timing can read 4 to 6 ps worse,
and the edge rows of the grid, which the project's own IR map found lacking
via stacks between x 27 and 92 um.
