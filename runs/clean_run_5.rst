Fifth clean sign-off run
========================

Run clean-5 is one ``make signoff`` from a fresh clone of commit 69d4ff0
with an empty ``build/``, on 4 layout threads and 10 sign-off jobs
(``make signoff SIGNOFF_JOBS=10``), on the same 15-core, 47 GB machine as
clean-4, with nothing else running. It started at 02:54 UTC and ended at
04:10 UTC, 76 minutes, with exit 2. It is the
first clean run of release 1.2's outline (record Partition outline at
54%), with ``signoff/pending`` holding one item: the port skew of one BIST
register at the top.

Verdicts
--------

================================ ================================ ==========
step                             result                           verdict
================================ ================================ ==========
fxs_phy sign-off                 30 checks passed                 SIGNOFF PASS
fxs_top sign-off                 31 passed, ``clocks`` open      SIGNOFF OPEN
long runs of the testbench       8 of 8                           pass
flat timing, all modes           5 of 6 runs miss                 fail
own checks                       all passed                       pass
================================ ================================ ==========

The partition's figures equal those of the working build phy-route-6
(setup +23.8 ps, hold +15.9 ps, 46.1 mW, drop 0.280% and 0.277%), and its
``record`` check passed. The top's figures equal those of top-route-10: setup
+44.1 ps, hold +9.7 ps, 391.8 mW, drop 1.21% and 1.26%, 31,908 placed
cells. Its one failing check is the listed port skew::

  fail port_skew/func/SS/clk: 0.048902 ns (at most 0.04705), u_bist.test_bist_done$_SDFF_PP0_/CLK
    at 0.5925, mean 0.5436; 1 of 1282 port registers over

Flat timing across both levels, which release 1.1's die met by +12.9 ps
and +6.9 ps, now misses at the top's ports in every mode but shift at SS::

  flat timing: func at slow misses (setup -37.90 ps, hold 18.17 ps)
  flat timing: func at fast misses (setup 206.04 ps, hold -4.30 ps)

====================================== ============================== ========
path                                   end                            slack
====================================== ============================== ========
``u_bist.test_bist_done`` register     ``test_bist_done`` output, SS  -37.9 ps
``lane[0]`` credit register            ``mac_credit_client[13]``, SS  -13.2 ps
``lane[4]`` credit register            ``mac_credit_client[73]``, SS  -12.0 ps
``mac_valid[13]`` input                ``lane[6]`` valid register, FF -4.3 ps
====================================== ============================== ========

The port budgets count from the partitions' flops, which flat timing reads
through each partition's own tree. On the narrower die the top's tree
reaches its port registers later against that reference: the BIST register
(the same cause as the port skew) and the MAC credit registers lose setup
at the outputs, and the lane input registers lose hold at the MAC inputs. The top's own sign-off passed its 63
slack items on the views, so only flat timing shows it. It is listed in
``signoff/pending`` and is the next work, with the port skew.

The own checks all passed:

================================= ======================================
check                             result
================================= ======================================
targets                           utilization 53.59% (53 to 55%), channels
                                  10.368 um, SLVT 0%; 8 passed
IR map at 1.25 x peak             partition 0.392% VDD, 0.401% VSS; top
                                  1.642%, 1.800%; both levels 2.034%,
                                  2.201%; 34 passed
idle-to-full power                10.12% (14.36 mW idle); 29 passed
scan shift, four-state, BIST      41, 5 and 12 passed
hand-off check                    156 of 156
long runs                         8 of 8
================================= ======================================

The IR map's drop over both levels rose from 1.977% and 1.931% in release
1.1 to 2.034% and 2.201%, the same power in less area and with 70 bumps
in place of 77, still under the 3%.

What was not run
----------------

``signoff run --release`` was not run on either level, because the top is
not signed off and the session ended first.
