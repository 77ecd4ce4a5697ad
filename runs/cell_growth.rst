Cell growth from synthesis to routing
=====================================

The partition grows from 29,558 synthesized cells to 37,088 logic cells
when routed, and the top from 15,437 to 34,221. The tables below say which
stage adds what. They come from ``scripts/cell_growth.py``, which compares
the instance names and masters of the synthesized netlist and of each
stage's DEF with those of the stage before. New cells are sorted by the
names that the layout steps give them (``hold*``, ``clkbuf*``, ``input*``
and ``output*``, ``rebuffer*`` and the other repeaters, ``remap*`` for logic
that timing repair rebuilt) and by master for taps, fill, decap and tie
cells. A cell with the same name and another master is resized, or swapped
for scan when a plain flop became a scan flop. Logic cells leave out taps,
fill, decap, the SRAMs and the partitions, and equal the stage reports'
cell count.

The run is the build of 23 December, partition stages of 12:42 and 12:43
and top stages of 12:43 to 12:57 (routed DEFs ``7468ee16...`` and
``5dbafa88...`` by SHA-256), before the post-route ECO stage existed::

  python3 scripts/cell_growth.py --synth build/phy/synth/fxs_phy.v --block fakeregfile_128x64 \
    --stage build/phy/2_floorplan.def ... --stage build/phy/6_2_route.def
  python3 scripts/cell_growth.py --synth build/top/synth/fxs_top.v --block fxs_phy \
    --stage build/top/1_floorplan.def ... --stage build/top/6_2_route.def

fxs_phy
-------

======================= ========= =========== ======= ========== ========== ======= ========== =========
kind                    synthesis 2_floorplan 3_scan  4_1_global 4_2_stitch 5_cts   6_1_groute 6_2_route
======================= ========= =========== ======= ========== ========== ======= ========== =========
cells                   29,562    31,226      31,226  32,832     33,560     37,671  38,478     90,111
logic cells             29,558    29,558      29,558  31,164     31,892     36,003  36,810     37,088
added: hold buffers                                                         2,743   860        278
added: clock tree                                                           1,248
added: taps                       1,664
added: port buffers                                              419
added: repair repeaters                               1,676      2          291     21
added: repair logic                                                         1,099   246
added: tie cells                                                 320
added: fill                                                                                    22,365
added: decap                                                                                   28,990
added: other
scan flops swapped                            8,687
resized                                               3,987      3          3,722   1,554      26
of them to delay cells                                                      18      96         26
removed                                               70         13         1,270   320
======================= ========= =========== ======= ========== ========== ======= ========== =========

Detailed placement (``4_3_detail``) changes no cell. Hold buffers are the
largest addition of layout: 3,881 cells, 10.5% of the routed logic, and 140
more buffers were resized into delay cells. The clock tree adds 1,248 and
repair 1,990 repeaters and 1,345 cells of rebuilt logic. Of the 320 tie
cells of the stitch stage, 256 hold the SRAMs' constant pins, one to a pin.

fxs_top
-------

======================= ========= =========== ======= ======= ========== =========
kind                    synthesis 1_floorplan 4_place 5_cts   6_1_groute 6_2_route
======================= ========= =========== ======= ======= ========== =========
cells                   15,445    27,375      39,911  42,194  44,764     276,270
logic cells             15,437    15,437      27,973  30,256  32,826     34,221
added: hold buffers                                   1,987   2,570      26
added: clock tree                                     367
added: taps                       11,930
added: port buffers                           2,468
added: repair repeaters                       10,037  39                 1,369
added: repair logic                                   127
added: tie cells                              25
added: fill                                                              25,382
added: decap                                                             204,729
added: other                                  8
scan flops swapped                            4,381
resized                                       2,131   11,164  7,381      729
of them to delay cells                                404     2          90
removed                                       2       237
======================= ========= =========== ======= ======= ========== =========

The pin and grid stages change no cell. Placement adds the most: 10,037
repeaters on the spine's long wires (9,711 of them named by the
timing-driven global placement) and a buffer on 2,468 ports. Hold buffers come second
with 4,583 cells, and 496 buffers were resized into delay cells. The eight
other cells are the copies of the column clock gates for the lane selects.
The 1,369 repeaters of the routed stage come mostly from slew repair
on extracted wires (1,335 named ``load_slew``).

Where the hold buffers go
-------------------------

Each hold buffer was followed back to the register, port or partition pin
that feeds it and forward to the pins that it serves, on the routed
databases with extracted wires. For about one buffer in seven (one in six at the partition) we also timed the
worst hold path through it at the fast corner and took the buffers' delay
off its slack, which gives the slack that the path would have without them
(unpadded, a slight overestimate, since the driver's load changes too).

================================== ======= ======== ============= ============
group                              buffers paths    unpadded      margin
                                           sampled  median (ps)   (ps)
================================== ======= ======== ============= ============
top: MAC inputs to lane registers  1,837   269      -25.9         10, 5
top: partitions to PCS outputs     1,420   217      +69.4         10, 5
top: partitions to column regs     570     67       +42.7, +45.9  10, 5
top: lane scan hops                348     54       +7.9          10, 5
phy: write queue scan hops         2,064   336      +11.9         16, 17
phy: other scan hops               712     121      +5.2          16, 17
phy: ingress and config inputs     311     52       -25.1         16, 17
phy: SRAM write data and address   316     95       -7.7          16, 17
================================== ======= ======== ============= ============

The margins are those of the tree and global route stages, then of the
routed stage. Three causes stand out.

At the MAC inputs, the hold miss is real. ``mac_block*`` and ``mac_client*``
have a minimum input delay of 0 from the mean clock arrival. The timer
launches them at the early arrival of the mean-arrival pin (289.6 ps at the
fast corner) and captures at the late arrival of the lane register
(319.0 ps), and it removes no common-path pessimism, because the launch is
outside the design. The 5% derate on the 300 ps tree then costs some
29 ps, to which the 8 ps uncertainty and 5.5 ps of hold time add, against
about 17 ps of port buffer and wire::

  289.9 v mac_block0[3] (in)
  306.7 v input11359/Y (HB1xp67_ASAP7_75t_R)
  349.1 v hold16532/Y (HB4xp67_ASAP7_75t_R)
  363.6 v lane[0].u_lane.lane_block0[3]$_DFF_P_/D
  319.6 ^ lane[0].u_lane.lane_block0[3]$_DFF_P_/CLK
  333.1   data required time
   30.5   slack (MET)

The partition's ingress and configuration inputs read the same -25 ps for
the same reason.

The PCS output and partition-to-column buffers are not needed by the
routed layout, whose unpadded slack is +52 ps or more at the PCS outputs
and +19 ps or more at the column registers. Nearly all were added by the
hold repair of the top's global route. We ran that stage's repair again on
the tree stage's database (``5_cts.odb`` of 12:50). It found the same 49
ends under the 10 ps margin and inserted the same 2,568 buffers, and
afterwards every PCS output and column register stood at 30 ps or more.
Before it, only 3 of the 1,064 PCS outputs and 18 of the 376 column
registers were under 10 ps. By default the repair also pads ends that meet
the margin narrowly. With ``-hold_missed_only`` the same run inserted 51
buffers and ended at +10.1 ps. The global-route estimate of the clock wires
narrows these ends further: there the mean-arrival pin's clock read
417.7 ps against 222.9 ps at the clock pin of ``u_phy0``, and once routed
329.5 ps against 168.4 ps, so the spine's tree reads some 34 ps late
against the partitions.

The partition's scan hops meet hold unpadded (the write queue's at +11.9 ps
median, 99% of them at 0 or more and 67% at 10 ps or more) and are padded
up to the partition's 16 and 17 ps margins. Its tree stage, run again on
``4_3_detail.odb``, found 2,509 ends under the margin and inserted 2,731
buffers, and 2,690 with ``-hold_missed_only``, so there the margin decides.
The reasons given for the margin (4 to 6 ps for flat timing and about
2.5 ps for extraction) add up to about 9 ps. At the partition's global
route the default padding counts again: 815 buffers, against 204 with
``-hold_missed_only``.

What changed
------------

Hold repair at global route now pads only the ends under its margin at both
levels (``flow_hold_missed_only`` of the repair hook), as the partition's
routed stage already did. Runs phy-route-4 and top-route-2 were laid out
with it, and with the partition's grid change of that run (the record
Partition drop on the peak workload), so their pins moved too. The same
script on their stages, the post-route ECO stage included::

  python3 scripts/cell_growth.py --synth build/phy/synth/fxs_phy.v --block fakeregfile_128x64 \
    --stage build/phy/2_floorplan.def ... --stage build/phy/7_eco.def
  python3 scripts/cell_growth.py --synth build/top/synth/fxs_top.v --block fxs_phy \
    --stage build/top/1_floorplan.def ... --stage build/top/7_eco.def

fxs_phy, phy-route-4::

  ======================= ========= =========== ======= ========== ========== ======= ========== =========
  kind                    synthesis 2_floorplan 3_scan  4_1_global 4_2_stitch 5_cts   6_1_groute 6_2_route
  ======================= ========= =========== ======= ========== ========== ======= ========== =========
  cells                   29,562    31,226      31,226  32,843     33,567     37,354  37,501     87,163   
  logic cells             29,558    29,558      29,558  31,175     31,899     35,686  35,833     36,248   
  added: hold buffers                                                         2,205   181        415      
  added: clock tree                                                           1,274                       
  added: taps                       1,664                                                                 
  added: port buffers                                              417                                    
  added: repair repeaters                               1,688      2          520     51                  
  added: repair logic                                                         1,007                       
  added: tie cells                                                 320                                    
  added: fill                                                                                    20,849   
  added: decap                                                                                   28,398   
  added: other                                                                                            
  scan flops swapped                            8,687                                                     
  resized                                               5,469                 5,986   1,628      16       
  of them to delay cells                                                      14      61         16       
  removed                                               71         15         1,219   85                  
  ======================= ========= =========== ======= ========== ========== ======= ========== =========
  
  No cell changes at 4_3_detail, 7_eco.

fxs_top, top-route-2::

  ======================= ========= =========== ======= ======= ========== =========
  kind                    synthesis 1_floorplan 4_place 5_cts   6_1_groute 6_2_route
  ======================= ========= =========== ======= ======= ========== =========
  cells                   15,445    27,375      39,997  42,683  43,049     274,300  
  logic cells             15,437    15,437      28,059  30,745  31,111     31,678   
  added: hold buffers                                   2,328   370        4        
  added: clock tree                                     426                         
  added: taps                       11,930                                          
  added: port buffers                           2,468                               
  added: repair repeaters                       10,123  39                 563      
  added: repair logic                                   116     35                  
  added: tie cells                              25                                  
  added: fill                                                              24,831   
  added: decap                                                             205,853  
  added: other                                  8                                   
  scan flops swapped                            4,381                               
  resized                                       1,758   13,225  5,217      610      
  of them to delay cells                                446     13         27       
  removed                                       2       223     39                  
  ======================= ========= =========== ======= ======= ========== =========
  
  No cell changes at 2_pins, 3_grid, 7_eco.

Hold buffers fell from 3,881 to 2,801 at the partition and from 4,583 to
2,702 at the top, and the routed logic cells from 37,088 to 36,248 and from
34,221 to 31,678.

Three causes are left as they are, each with its reason:

1. MAC inputs. A least input delay above 0 would spare about 1,840 buffers,
   but the specification gives the MAC budget as a largest delay only, and
   sign-off times the port from 0. Taking the lane registers' clock one
   level up the tree would meet the same 30 ps from the clock side, and is
   not yet tried.
2. Partition hold margin. The 16 and 17 ps stay, because flat timing of
   the top reads hold inside the partition 4 to 6 ps worse than the
   partition alone, and the margin has not been measured against the flat
   run. At 10 ps about 1,400 write-queue buffers would go.
3. Partition inputs. The ingress and configuration inputs have the same
   0 ps least delay as in 1, from the top's column registers.

Not checked: the grouping follows a buffer to the first pins that it
reaches, so a buffer on a shared net is counted once, with all its sinks.
The replays used the stages' own repair commands in a script of their own
on copies of the databases.
