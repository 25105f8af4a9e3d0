Top, fourth pass
================

The top was built again on route-10's lane views (``lane-scan-order.rst``),
from place-15 and its clock stage cts-17 (``top-third-pass.rst``), with
SLVT views open to the repairs after the tree and unbuffered wires bounded
to 150 um (26a00c5). Figures at placement and after the tree rest on
estimated parasitics and on the typical-only SRAM views, so they are
estimates.

Repair after the tree (cts-17)
------------------------------

``5_2_cts.log`` (both corners loaded)::

   cts-before-repair: SS clk_core setup WNS -378.9 ps TNS -286360.9 ps
   cts-before-repair: SS clk_pkt setup WNS -227.2 ps TNS -17126.9 ps
   cts-after-design-repair: SS clk_core setup WNS -225.5 ps TNS -285561.8 ps
   [INFO RSZ-0038] Inserted 595 buffers in 431 nets.
       final |  0 | 5067 | 384 | 10 | 41 | +0.1% | -49.613 | -1020.9 | -1038.5 | 387 | g_lane\[0\].u_lane/scan_in[1]
   cts-repair: SS clk_core setup WNS -24.1 ps TNS -852.4 ps
   cts-repair: SS clk_pkt setup WNS -49.7 ps TNS -244.1 ps
   cts-repair: cells 170539 area 26187.1 um2 utilization 38.1%

The repair took about 75 minutes on 4 threads. With both corners loaded the
clk_pkt figure mixes the corners' latencies up to the divider; timed at SS
alone (``build/analysis/worst4.tcl``) the same database gives::

   w3: -24.1 clk_core u_tweak.u_sub_word.g_byte[3].u_sbox.out_byte[5]$_DFF_P_/QN -> u_tweak.u_sub_word.g_byte[2].u_sbox.out_byte[0]$_DFF_P_/D
   w3: -17.9 clk_pkt u_granule_queue.g_row[8].data_q[186]$_DFF_P_/QN -> scan_out[17]
   tally: 105 endpoints below 0
   tally: 49 clk_core u_tweak -> u_tweak
   tally: 22 clk_core u_coverage -> u_coverage

.. list-table:: Repair after the tree, SS
   :header-rows: 1

   * - Database
     - clk_core WNS (ps)
     - clk_core TNS (ns)
     - clk_pkt WNS (ps)
     - Endpoints below 0
   * - cts-16 (route-8's views, no SLVT, no wire bound)
     - -185.5
     - -38.6
     - -87.5
     - 1,340
   * - cts-17 (route-10's views, SLVT, 150 um bound)
     - -24.1
     - -0.85
     - -24.9 (SS alone)
     - 105 (clk_core group)

The scan-port paths to the far lanes, -185.5 ps on cts-16, are no longer
among the worst: route-10's chains start on clk_pkt flops, and the bound
buffers the long port wires.

Hold repairs
------------

Hold at SS missed by 125.6 ps before its repair (``5_3_cts.log``), with
1,415 clk_pkt-group endpoints below zero on the repaired database. The
worst are the key table's SRAM write data, launched by the tweak unit on
clk_core and captured on clk_pkt. The SRAM's clock pin sees its edge at
710 ps, the launching register's at 519 ps, and the SRAM view asks 50 ps
of hold. The others are the packet inputs (``s_axis_tdata``, ``s_axis_tuser``) into ingress and the
retire FIFO::

   w3: -125.6 clk_core u_tweak.done_data[0]$_DFFE_PP_/QN -> u_key_table.u_sram.u_ram/wd_in[128]
   tally: 508 clk_pkt s_axis_tdata -> u_ingress
   tally: 289 clk_core u_retire_fifo -> u_retire_fifo
   tally: 212 clk_pkt s_axis_tuser -> u_ingress

.. list-table:: Hold repairs (each corner in a session of its own)
   :header-rows: 1

   * - Stage
     - Hold before (ps)
     - Hold after (ps)
     - Setup after (ps)
     - Cells after
   * - SS, 25 ps margin
     - -125.6 (clk_pkt)
     - +21.1 (clk_pkt), +25.2 (clk_core)
     - -24.1 (clk_core), -24.9 (clk_pkt)
     - 175,182
   * - FF, 15 ps margin
     - -33.6 (clk_dma), -33.5 (clk_pkt)
     - +11.9 (clk_pkt), +15.0 (clk_core)
     - +154.7 (clk_pkt)
     - 182,238

The two repairs added 11,699 cells, 6.4% of the top's cells.

route-11: global route
----------------------

``5_1_grt.log``, SS alone::

   Total         11507025       3636040           31.60%             0 /  0 /  0
   grt-before-repair: SS clk_core setup WNS -58.3 ps TNS -11316.5 ps
   grt-before-repair: SS clk_pkt setup WNS -61.3 ps TNS -857.6 ps
   [INFO RSZ-0051] Resized 2114 instances: 549 up, 0 up match, 0 down, 1565 VT
   grt: SS clk_core setup WNS 4.1 ps TNS 0.0 ps
   grt: SS clk_core hold WNS 22.5 ps TNS 0.0 ps
   grt: SS clk_pkt setup WNS 13.4 ps TNS 0.0 ps
   grt: SS clk_pkt hold WNS -12.6 ps TNS -20.4 ps
   grt: SS clk_dma setup WNS 463.6 ps TNS 0.0 ps
   grt: cells 182991 area 27169.4 um2 utilization 39.5%

Setup is met at SS on the global routes for the first time at the top, and
no edge overflows. The repair at global route swapped 1,565 cells to a
faster threshold and inserted 758 buffers. Hold in clk_pkt misses by up to
12.6 ps (TNS -20.4 ps); the timing ECO on the routed database takes it.
An analysis session counted 4,971 SLVT cells in the hold repairs' database
(2.9% of 172,891 cells without fillers and taps,
``build/analysis/vtcount.tcl``), against the cap of 25%.

.. list-table:: Global route, SS alone
   :header-rows: 1

   * - Run
     - Lane views
     - clk_core WNS (ps)
     - clk_pkt WNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - route-9
     - route-8
     - -163.6
     - -36.4
     - +23.0
     - 0, 31.7%
     - 185,420
   * - route-11
     - route-10
     - +4.1
     - +13.4
     - -12.6 (clk_pkt)
     - 0, 31.6%
     - 182,991

The detailed-routing stage's floor of -47 ps is met, and the first of its
two stages was started on this database (``5_route_1``, iterations 0 and
1, 12 threads).
