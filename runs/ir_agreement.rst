IR map against sign-off
=======================

The own IR map counts each SRAM bank at the specified 2.0 mW, while
sign-off adds those 2.0 mW to the energy of the SRAM's Liberty, which
comes to 7.93 mW a bank over the workload window (5.93 mW from the
Liberty, in ``power/instances.tsv`` of the partition's run). To compare the
two methods on the same power, run ir-agree drew the own map once at 1.00
times the workload with each bank at 7.93 mW, in a folder of its own::

  make ir-map CHECK_DIR=DIR CHECK_IR_SCALE=1.0 CHECK_SRAM_WATTS=0.00793

on the layouts of phy-route-4 and top-route-4 and the parasitics of their
sign-off runs.

============== ======== ============================== ==============================
level, rail    power    sign-off                       own map, SRAM at 7.93 mW
============== ======== ============================== ==============================
fxs_phy VDD    47.4 /   0.310%, 2.17 mV at             0.392%, 2.75 mV at
               48.2 mW  ``clkbuf_leaf_140__08945_``    ``clkbuf_leaf_140__08945_``
fxs_phy VSS             0.276%, 1.94 mV at             0.469%, 3.29 mV at
                        ``bank[0].u_sram.u_macro``     ``bank[0].u_sram.u_macro``
fxs_top VDD    404.4 /  1.267%, 8.87 mV at             1.411%, 9.88 mV at
               408.2 mW ``clkbuf_leaf_0__05924_``      ``clkbuf_leaf_0__05924_``
fxs_top VSS             1.208%, 8.46 mV at             1.171%, 8.20 mV at
                        ``u_phy6``                     ``rebuffer1836``
============== ======== ============================== ==============================

The two draw the same power within 2%, and on three of the four rails they
name the same worst instance. The own map reads higher on both partition
rails, by 0.6 mV on VDD and 1.35 mV on VSS. Its worst VSS point is the
SRAM, whose 7.93 mW the own map draws at the macro's single connection
point, where sign-off spreads it over the macro's supply pins. At the top
the own map reads 1.0 mV higher on VDD and 0.26 mV lower on VSS, where
sign-off takes a partition placement as one sink and the own map draws
each partition's power over its own pins.

We therefore state the agreement as follows. At equal power the own map
lies within 1.4 mV (0.2% of VDD) above sign-off's drop at the partition and
within 1.0 mV (0.15%) on either side of it at the top. The own map at
1.25 times the peak with 2.0 mW a bank remains the measure of exit
criterion B, and sign-off's drop at the peak with its own SRAM count is
the measure of the 0.4% and 2.0% shares. The two are not the same figure
because the SRAM count differs, by about 5.9 mW a bank.
