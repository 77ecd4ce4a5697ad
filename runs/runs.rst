Runs
====

One row for every run that reached a stage worth recording. Slack is at the
slow corner (SS) with 5% OCV and 30 ps setup uncertainty; hold at the fast
corner unless the stage has ideal clocks. The SRAM has only a typical timing
view, so every figure that crosses an SRAM pin is an estimate.

================ ========= ================= ========= ========= ========== ======== ===== ========== ============================
run              level     stage             WNS (ps)  TNS (ps)  hold (ps)  overflow DRC   area (um2) record
================ ========= ================= ========= ========= ========== ======== ===== ========== ============================
trial-synth      fxs_phy   synthesis         -89       n/a       n/a        n/a      n/a   5,343      `Trial synthesis`_
trial-synth      fxs_top   synthesis         +9        0         n/a        n/a      n/a   2,437      `Trial synthesis`_
phy-place-1      fxs_phy   detailed place    -32.4     -240.4    +11.9      n/a      n/a   6,203      `First partition placement`_
top-place-1      fxs_top   global route      n/a       n/a       n/a        0        n/a   n/a        `First top floorplan`_
phy-route-2      fxs_phy   sign-off          +34.4     0         +10.0      0        0     7,308      `Partition to GDS`_
phy-route-3      fxs_phy   SIGNOFF PASS      +46.8     0         +15.9      0        0     7,340      `Partition signed off`_
top-route-1      fxs_top   SIGNOFF PASS      +26.9     0         +7.6       0        0     n/a        `Top to GDS`_
eco-trials       both      post-route ECO    see rec.  0         +8.3       0        0     n/a        `Post-route ECO stage`_
phy-route-4      fxs_phy   SIGNOFF PASS      +36.7     0         +15.9      0        0     6,183      `Partition drop`_
top-route-2      fxs_top   sign-off, ir fail n/a       n/a       n/a        0        n/a   n/a        `Top drop`_
top-route-3      fxs_top   SIGNOFF PASS      +43.0     0         +6.4       0        0     4,682      `Top drop`_
clean-1          both      SIGNOFF PASS x 2  -33.8     0         +6.4       0        0     n/a        `Clean sign-off run`_
top-trial-hb     fxs_top   global route      -108.9    -14202.7  +10.1      0        n/a   n/a        `Top repair cells`_
top-route-4      fxs_top   sign-off          +34.0     0         +4.2       0        0     4,656      `Top repair cells`_
ir-agree         both      own IR map        n/a       n/a       n/a        n/a      n/a   n/a        `IR map against sign-off`_
clean-2          both      SIGNOFF PASS x 2  +20.0     0         +4.2       0        0     n/a        `Second clean sign-off run`_
top-trial-root   both      flat timing       -49.4     n/a       -16.1      0        n/a   n/a        `Scan items of the hand-off check`_
top-trial-scan   fxs_top   flat timing       -15.2     n/a       +1.2       0        n/a   n/a        `Scan items of the hand-off check`_
top-trial-rst    fxs_top   global route      -123.6    n/a       +10.0      n/a      n/a   n/a        `Scan items of the hand-off check`_
top-trial-trunk  fxs_top   flat timing       -3.9      n/a       n/a        0        n/a   n/a        `Scan items of the hand-off check`_
top-trial-out    fxs_top   flat timing       -44.0     n/a       n/a        0        n/a   n/a        `Scan items of the hand-off check`_
top-trial-margin fxs_top   flat timing       -8.6      n/a       n/a        0        n/a   n/a        `Scan items of the hand-off check`_
top-route-5      fxs_top   SIGNOFF PASS      +50.5     0         +4.9       0        0     4,573      `Top closed against flat timing`_
clean-3          both      SIGNOFF PASS x 2  +6.3      0         +6.0       0        0     n/a        `Third clean sign-off run`_
phy-route-5      fxs_phy   SIGNOFF PASS      +27.2     0         +13.2      0        0     5,592      `Write queue change`_
top-route-6a     both      flat timing       -26.5     n/a       +25.8      0        n/a   n/a        `Write queue change`_
top-route-6b     both      flat timing       -14.2     n/a       +34.2      0        n/a   n/a        `Write queue change`_
top-route-6c     fxs_top   global route      -138.2    -728.0    +10.0      n/a      n/a   n/a        `Write queue change`_
top-route-7      fxs_top   sign-off fail     +34.9     0         +5.9       0        0     4,762      `Write queue change`_
top-route-8      fxs_top   SIGNOFF PASS      +18.8     0         +5.3       0        0     4,410      `Top reset port buffer`_
clean-4          both      SIGNOFF PASS x 2  +12.9     0         +6.9       0        0     n/a        `Fourth clean sign-off run`_
phy-route-6      fxs_phy   SIGNOFF PASS      +23.8     0         +15.9      0        0     5,561      `Partition outline at 54%`_
top-route-9      fxs_top   sign-off fail     +45.4     0         -2.8       0        0     n/a        `Partition outline at 54%`_
top-route-10     fxs_top   sign-off fail     +44.1     0         +9.7       0        0     4,262      `Partition outline at 54%`_
top-route-11     fxs_top   sign-off fail     +30.4     0         +11.9      0        n/a   n/a        `Partition outline at 54%`_
top-route-12     fxs_top   sign-off fail     +61.5     0         +4.3       0        16    n/a        `Partition outline at 54%`_
top-route-13     fxs_top   global route      -47.7     -401.6    +10.0      n/a      n/a   n/a        `Partition outline at 54%`_
clean-5          both      flat timing fail  -37.9     n/a       -4.3       0        0     n/a        `Fifth clean sign-off run`_
top-route-14     fxs_top   SIGNOFF PASS      +55.3     0         +10.6      0        0     4,182      `Partition outline at 54%`_
top-route-15     fxs_top   global route      +7.8      0         -0.6       0        n/a   n/a        `Partition outline at 54%`_
clean-6          both      SIGNOFF PASS x 2  +16.8     0         +11.5      0        0     n/a        `Sixth clean sign-off run`_
phy-route-7      fxs_phy   SIGNOFF PASS      +17.0     0         +15.7      0        0     5,567      `Credit unit change`_
top-route-16     fxs_top   global route      -128.0    -22992.7  +10.0      0        n/a   n/a        `Partition clock trunk`_
top-route-17     fxs_top   sign-off fail     +36.3     0         +12.5      0        0     4,748      `Partition clock trunk`_
top-route-18     fxs_top   sign-off fail     +25.5     0         +10.3      0        0     4,880      `Partition clock trunk`_
top-route-19     fxs_top   global route      -76.3     -2537.8   +10.1      0        n/a   n/a        `Partition clock trunk`_
top-route-20     fxs_top   global route      -68.0     -944.4    +10.1      0        n/a   n/a        `Partition clock trunk`_
top-route-21     fxs_top   flat timing fail  +47.3     0         +12.9      0        0     4,709      `Partition clock trunk`_
top-route-22     fxs_top   global route      -70.8     -783.9    +10.0      0        n/a   n/a        `Partition clock trunk`_
top-route-23     fxs_top   flat timing fail  +10.0     0         +9.5       0        0     n/a        `Partition clock trunk`_
top-route-24     fxs_top   global route      -95.9     -3050.4   +7.3       0        n/a   n/a        `Partition clock trunk`_
top-route-25     fxs_top   global route      -77.6     -992.1    +9.5       0        n/a   n/a        `Partition clock trunk`_
top-route-26     fxs_top   SIGNOFF PASS      +36.8     0         +10.5      0        0     4,388      `Partition clock trunk`_
clean-7          both      SIGNOFF PASS x 2  +6.7      0         +15.2      0        0     n/a        `Seventh clean sign-off run`_
================ ========= ================= ========= ========= ========== ======== ===== ========== ============================

The RTL was frozen at commit bda0f82, after phy-route-3 and top-route-1
showed no further need to change it.

.. _Trial synthesis: trial_synthesis.rst
.. _First partition placement: phy_place_1.rst
.. _First top floorplan: top_floorplan_1.rst
.. _Partition to GDS: phy_route.rst
.. _Partition signed off: phy_signoff_pass.rst
.. _Top to GDS: top_route.rst
.. _Post-route ECO stage: eco_stage.rst
.. _Partition drop: phy_grid_drop.rst
.. _Top drop: top_route_2.rst
.. _Clean sign-off run: clean_run_1.rst
.. _Top repair cells: top_route_4.rst
.. _IR map against sign-off: ir_agreement.rst
.. _Second clean sign-off run: clean_run_2.rst
.. _Scan items of the hand-off check: handoff_trials.rst
.. _Top closed against flat timing: top_route_5.rst
.. _Third clean sign-off run: clean_run_3.rst
.. _Write queue change: write_queue_change.rst
.. _Top reset port buffer: top_reset_port.rst
.. _Fourth clean sign-off run: clean_run_4.rst
.. _Partition outline at 54%: partition_outline.rst
.. _Fifth clean sign-off run: clean_run_5.rst
.. _Sixth clean sign-off run: clean_run_6.rst
.. _Partition clock trunk: top_clock_trunk.rst
.. _Credit unit change: credit_unit_change.rst
.. _Seventh clean sign-off run: clean_run_7.rst

The WNS and hold of every clean run are those of flat timing across both
levels, and so is the WNS of the top trials that reached it. Top-route-5 meets flat
timing by +6.3 ps setup and +6.0 ps hold. Their hold is flat
timing's at FF where it was read.
In clean-1 each level's own sign-off met setup (+36.7 and +43.0 ps), in
clean-2 by +36.7 and +34.0 ps.

The cells that each stage adds, at both levels, are counted in the record
`Cell growth from synthesis to routing <cell_growth.rst>`_.
