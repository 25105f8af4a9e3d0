Top, sixth pass
===============

The top built from e17ac92's RTL, which gives a fragment entry back in the
cycle after its slot leaves the open state (``fragment-buffer.rst``), on the
flow of f93589d. The build folder was empty at the start, so every stage of
both levels ran from synthesis. Figures at placement and after the tree rest
on estimated parasitics and on the typical-only SRAM views, so they are
estimates.

The lane, rebuilt from committed files
--------------------------------------

The lane's RTL and flow are those of route-10, and ``make lane-abstract``
built it again from synthesis (8 threads for routing and the ECO, 4 for the
rest, about 100 minutes beside a CI run). Its ECO stage (``5_eco.log``) gives
route-10's figures to the tenth of a picosecond, so its views are those
that signoff-lane-10 judged::

   eco: SS clk_core setup WNS 19.9 ps TNS 0.0 ps
   eco: SS clk_pkt setup WNS 50.5 ps TNS 0.0 ps
   eco: FF clk_core hold WNS 14.0 ps TNS 0.0 ps
   eco: FF clk_pkt hold WNS 11.9 ps TNS 0.0 ps
   eco: cells 25739 area 3299.3 um2 utilization 55.3%

Synthesis
---------

The top's synthesis of e17ac92 (``synth_stat.txt``) has 153,458 cells and
21,495.2 um2, 46.4% of it sequential, against 152,284 cells on df88412. The
read of each fragment entry's slot state adds about 1,200 cells.

Placement (place-19)
--------------------

``make top-place`` (4 threads, ``4_place.log``)::

   place: cells 172944 (RVT 150938, LVT 22006, SLVT 0, SLVT share 0.0%), macros 14
   place: rows 37.8% used
   place: clk_core WNS -82.4 ps TNS -48220.6 ps
   place: clk_pkt WNS -75.4 ps TNS -5418.9 ps
   place: clk_dma WNS 345.0 ps TNS 0.0 ps

Against place-18 on df88412 (171,574 cells, 37.6% of the rows, clk_core
-84.4 ps, clk_pkt -77.4 ps, SS, ideal clocks), the mend costs 1,370 placed
cells and no slack. The worst clk_core path ends at a register of the
tweak unit's S-boxes, and the worst clk_pkt path runs from the slot
manager's state to its pending status (``4_place_setup.rpt``). A scratch
session on ``4_place.odb`` (SS, placement parasitics) reads the fragment
buffer's endpoints, place-17's in parentheses::

   entries' valid flags        32 pins  worst +250.4 ps  (+325.2)
   entries' clock gates        32 pins  worst +345.8 ps  (+353.0)
   granule bits' clock gates   32 pins  worst +364.6 ps  (+311.1)

The valid flags lose 75 ps to the read of each entry's slot state and keep
250 ps. The worst clk_dma path in
the stage's report is the reset crossing from ``u_resets.staged_n`` to
``dma_rst_n`` (+345.0 ps); place-18's +53.9 ps path was not recorded, so
the two are not compared.

Clock stage (cts-21)
--------------------

``make top-cts`` on place-19, 4 threads. The tree and its trim
(``5_1_cts.log``, SS alone, placement parasitics)::

   clock: targets clk_pkt 679 clk_dma 679 clk_core 578 ps
   clock: branch clk_gates_buf_28 clk_core gates latest 604 ps before its delay
   clock: after balance, clk_core branches 548 to 595 ps, lanes' registers up to 587 ps
   clock: after balance, clk_pkt branches 651 to 685 ps, lanes' registers up to 662 ps
   cts-after-trim: SS clk_pkt insertion 685.1 ps skew 81.2 ps over 28352 registers
   cts-after-trim: SS clk_core insertion 595.4 ps skew 40.6 ps over 5222 registers
   cts-after-trim: SS clk_dma insertion 675.8 ps skew 54.1 ps over 636 registers

clk_core's latest register is 0.4 ps over its 595 ps limit on these
estimates (cts-20: 589.2 ps). One clk_core gate group
(``clk_gates_buf_28``) already stood at 604 ps before balancing, above the
578 ps target, which balancing, which only adds delay, cannot lower. The
routed extraction decides the figure that sign-off judges; if it stays over
there, the branch's buffers have to be made faster in the timing ECO.

The repair after the tree (``5_2_cts.log``, both corners loaded, 2 h 2 min)
started from the same crossings as cts-20's, the coverage unit's paths from
clk_pkt registers::

   cts-after-design-repair: SS clk_core 2939 setup endpoints below 0
   cts-after-design-repair: -268.6 clk_core u_pkt_phase.slow_toggle$_SDFF_PN0_/QN -> u_coverage.accumulator[351]$_SDFF_PP0_/D
   cts-after-design-repair: SS clk_pkt 685 setup endpoints below 0
   cts-after-design-repair: -141.2 clk_pkt u_retire_fifo.out_slot[1]$_DFF_P_/QN -> u_slot_manager.pending_status[40]$_SDFFE_PN0P_/D
   cts-repair: SS clk_core setup WNS -58.7 ps TNS -2528.0 ps
   cts-repair: SS clk_pkt setup WNS -73.3 ps TNS -623.0 ps
   cts-repair: SS clk_dma setup WNS 243.9 ps TNS 0.0 ps
   cts-repair: cells 181404 area 27696.1 um2 utilization 40.2%

The setup pass made 5,477 resizes (4,809 of them to a faster threshold) and
630 buffers and ended at -73.5 ps on the function-mode scan path into lane
3's ``scan_in[1]`` pin, which no move reached (cts-20: -71.0 ps in clk_core
and -102.4 ps in clk_pkt, on a scan path into the same lane).

Hold, each corner and mode in a session of its own (``5_3_cts.log``,
``5_4_cts.log``, ``5_cts.log``; 18 minutes for the three)::

   hold-before: SS clk_pkt hold WNS -134.4 ps TNS -53537.4 ps
   hold: SS clk_pkt hold WNS 21.1 ps TNS 0.0 ps          (4,350 buffers)
   hold: SS clk_core setup WNS -50.2 ps TNS -2210.5 ps
   hold: SS clk_pkt setup WNS -20.1 ps TNS -194.3 ps
   hold-shift-before: FF clk_core hold WNS -77.1 ps TNS -67480.9 ps
   hold-shift: FF clk_core hold WNS 14.3 ps TNS 0.0 ps   (11,317 buffers)
   hold-before: FF clk_pkt hold WNS 4.1 ps TNS 0.0 ps
   hold: FF clk_pkt hold WNS 14.9 ps TNS 0.0 ps          (975 buffers)
   hold: cells 198046 area 28909.3 um2 utilization 42.0%

With SS alone, setup after the repair reads -50.2 ps in clk_core and
-20.1 ps in clk_pkt; the repair's own figures mix both corners' latencies
up to the dividers. Hold is met at SS, at FF in scan shift and at FF, each
alone, with 16,642 hold buffers (cts-20: 17,493).

Global route (route-16), stopped in its repair
----------------------------------------------

``make top-grt`` on cts-21 routed without overflow (34.8% of the
resources, 10 extra iterations, 10 minutes), but timing on the global
routes' parasitics fell far below cts-21's (``5_1_grt.log``)::

   Total         11502300       4004979           34.82%             0 /  0 /  0
   grt-before-repair: SS clk_core setup WNS -140.6 ps TNS -23694.8 ps
   grt-before-repair: SS clk_core hold WNS -218.8 ps TNS -25851.1 ps
   grt-before-repair: SS clk_pkt setup WNS -366.7 ps TNS -30694.6 ps
   grt-before-repair: SS clk_pkt hold WNS -1.7 ps TNS -1.7 ps

route-15 read hold at +32.7 ps and setup at -156.0 and -78.6 ps at the same
point. A scratch session on cts-21's database, globally routed with the
stage's settings, gives the trees on these parasitics::

   scratch-grt: SS clk_pkt insertion 793.6 ps skew 194.9 ps over 28352 registers
   scratch-grt: SS clk_core insertion 873.9 ps skew 340.7 ps over 5222 registers
   scratch-grt: SS clk_dma insertion 697.9 ps skew 64.7 ps over 636 registers

against 685.1, 595.4 and 675.8 ps on placement estimates. The worst hold
path runs from lane 3's CRC output to a coverage register whose clock
comes through the late clk_core gate group of the clock stage::

   6   83.4   45.2   63.7  384.6 ^ clk_gates_buf_28/Y (BUFx12f_ASAP7_75t_L)
   1    2.6   42.7  325.0  709.5 ^ clk_delay_buf_343/Y (BUFx4_ASAP7_75t_R)
   1    3.7   27.9   30.9  740.4 ^ u_coverage.g_held[3].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
  ...
  15   17.1   31.4  116.4  916.4 ^ clkbuf_4_2_0_u_coverage.g_held[3].u_gate.gated_clk/Y (BUFx12f_ASAP7_75t_L)
                             -218.8   slack (VIOLATED)

The group buffer drives 83.4 fF to six gates, and the wire to the delay
buffer in front of one of them takes most of the 325 ps on the global
routes, where the clock stage's estimate (clock wires at M5's resistance)
had it short. A query of cts-21's database places the group buffer at
(317.1, 165.2) and its sinks 10.5 to 142.4 um away::

   clk_gates_buf_28 BUFx12f_ASAP7_75t_L at 317.1 165.2
      sink clk_delay_buf_343 (BUFx4_ASAP7_75t_R) at 401.7 177.4  dist 96.7
      sink clk_delay_buf_340 (BUFx4_ASAP7_75t_R) at 300.5 189.5  dist 41.0
      sink u_coverage.g_held\[4\].u_gate.u_cell (ICGx2_ASAP7_75t_L) at 220.9 119.1  dist 142.4

Its gates are the coverage unit's held-granule registers, which the
placement spread over about 180 um of the spine (x from 221 to 402 um). The clock stage therefore has to bound the wire from each
group buffer to its gates, by splitting a group whose gates lie far apart
or by buffering the wire, and be timed on global routes before the top is
routed in detail. The worst setup path is the reset to lane 3's
``rst_pkt_n`` pin, whose last wire has 1.8 ns of slew on the global routes;
the stage's own repair of slew and wire length works on such nets, and
after it setup stood at -118.3 ps at the start of the setup repair. The
stage was stopped in its setup repair at the end of the working session,
so its end figures are not known and no database of it was kept.
