Third clean sign-off run
========================

Run clean-3 is one ``make signoff`` from a fresh clone of commit 420c92d
with an empty ``build/``, on 4 layout threads and 10 sign-off jobs, started
at 07:02 and ended at 08:04 UTC. It rebuilt both levels from synthesis to
GDS, wrote the hand-off, ran the sign-off command whole on the partition
and then on the top, the long runs beside them, flat timing and the own
checks. Other layout runs and simulations shared the machine for most of
the hour. Every sign-off figure equals that of the working build of
top-route-5, to the last digit of the report, and the ``record`` check
passed at both levels.

Verdicts
--------

::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna
  make signoff exit 0

This is the first clean run in which ``make signoff`` ends clean: both
levels pass the sign-off command, and flat timing and every own script
pass.

================================ ============================ ==========
check                            figure                       result
================================ ============================ ==========
long runs                        8 of 8                       pass
scan shift                       41 of 41, all 34 top chains  pass
four-state runs                  5 of 5                       pass
BIST on the netlists             12 of 12                     pass
targets                          8 of 8, SLVT 0%, 53.63%      pass
idle-to-full power               9.54%                        pass
IR map at 1.25 x peak            34 of 34                     pass
flat timing, all modes           setup +6.3 ps SS,            pass
                                 hold +6.0 ps FF
hand-off check                   156 of 156                   pass
================================ ============================ ==========

Sign-off figures:

=========================== ================ ================
figure                      fxs_phy          fxs_top
=========================== ================ ================
setup slack, SS             +36.7 ps         +50.5 ps
hold slack, FF              +15.9 ps         +4.9 ps
power, workload window, TT  47.4 mW          403.6 mW
drop VDD at peak            0.31%            1.34%
=========================== ================ ================

IR map at 1.25 times the peak, each SRAM at 2.0 mW: partition 0.490% VDD
and 0.392% VSS, both levels 2.313% VDD and 1.904% VSS.

What it does not cover
----------------------

Commit 420c92d still holds the write queue of four FIFOs of 16 entries,
which the reference model overflows by one block with a calendar switch in
flight (``queue_bound_switch`` in ``signoff/pending`` at that commit). The
run signs off that design with the fault listed. The change that removes
the fault came after it (record `Write queue change <write_queue_change.rst>`_),
and no clean run of the changed design has been made.
