Top, third pass: clock-gate groups, lane reset copies, scan budgets
===================================================================

The top's second pass (``top-second-pass.rst``) ended with clk_pkt's latest
register at 743.8 ps at SS against 714 ps (cts-13) and, at global route,
with setup missed by 100 to 118 ps at the lanes' scan and reset pins
(route-7). This pass reads the cause of each and builds the top again on
route-8's lane views, with the padding of one site kept.

Clock gates: groups by place
----------------------------

An analysis session on cts-13's database (``5_1_cts.odb``, SS, placement
parasitics) listed every clock gate with its latest register and the
distance to the buffer that drives it, and each gate group's farthest
gate::

   gate: 743.8 clk_pkt u_slot_manager.u_l2_gate.u_cell 445 wire9447 78.6 ... u_slot_manager.l2_data[16]
   group: clk_gates_buf_77 sinks 7 farthest 174.7 um
   group: clk_gates_buf_67 sinks 6 farthest 135.9 um
   group: clk_gates_buf_62 sinks 6 farthest 83.9 um

The clock stage took a tap's gates six at a time in order of x, stable in
rows of 4 um, so each group held gates from the foot to the head of the
spine's 156 um: 19 groups had a gate more than 66 um from their buffer. The
slot manager's l2 gate, 79 um from its group's buffer behind a repeater of
the tree builder (64 ps) and a 69 ps wire to its clock pin, set clk_pkt's
latest register. The stage now halves each tap's gates across the longer
side of their box until a part holds six or fewer (``gate_groups`` in
``flow/top_clock.tcl``).

cts-14 ran the new grouping on place-12, with the clock-leaf step moved
ahead of the balance. Before its balance a single gated branch stayed past
672 ps (764 ps) where cts-13 had eleven. Its database was lost: the script
was edited while the stage ran, and OpenSTA's ``source``, which reads a
script as it runs, stopped at line 790 (``invalid command name "0}"``).
The clock stage now runs a copy of its script, as routing does.

Lane reset pins and scan pins
-----------------------------

An analysis session on route-7's global route (``5_1_grt.odb``, SS) gave
the worst setup endpoints with scan_en at 0::

   w: -230.2 scan_in[6] -> g_lane[3].u_lane/scan_in[0]
   w: -210.7 scan_in[0] -> g_lane[0].u_lane/scan_in[0]
   w: -159.8 u_resets.core_rst_n$_DFF_P_/QN -> g_lane[3].u_lane/rst_core_n
   w: -151.2 u_resets.core_rst_n$_DFF_P_/QN -> g_lane[7].u_lane/rst_core_n

and the same paths on cts-13 before its repair (lane 7's reset pin)::

   u_resets.core_rst_n$_DFF_P_/CLK   604.7
   g_lane[7].u_lane/rst_core_n      1219.6   data arrival time
   library setup time               -190.5   (the lane view's arc)
                                    -162.6   slack (VIOLATED)

One register beside the clock root drove the eight lanes' reset pins
across the die, about 540 ps of wire and buffers to lane 7. ``xts_resets``
now gives each lane a copy of that register (``lane_core_rst_n``), loaded
from the same staged reset on the same edge, which the placer can put
near its lane; ``keep`` stops Yosys from merging the copies, which a test
of the attribute showed it does otherwise (8d3a15e, entered in
``rtl-freeze.rst``). The top's synthesis of 8d3a15e holds the eight
registers (``u_resets.lane_core_rst_n[0..7]$_DFF_P_``).

The scan pins stand in the middle of the south edge, in the channel between
lanes 5 and 6, and the functional-mode SDC gives them half a clk_core cycle
(470 ps) against the mean arrival. In that mode scan_en is low and no flop
takes scan_in, so 8d3a15e cut the budget to 94 ps. The top's early sign-off
in CI then failed::

   FAIL  sdc          18 of 20 items passed, 201 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0.094] ns as written at SS (min at most 0, max at least 0.47)

The specification's limits hold every port without an entry of its own to
half its clock's period, so fb77618 put the 470 ps back; the place and
clock stages that had started on the cut budget were stopped and run again.
Where the time goes instead was read on route-8's lane alone (final
database and ECO parasitics, SS, ``build/analysis/lanescan.tcl``)::

   scan_in[0] (in)                       675.6
   hold2476/Y  hold1438/Y  hold2477/Y  input1267/Y  hold2478/Y  hold1439/Y
   u_prep.take_toggle[1]$_SDFFE_PN0P_/SI 850.1   data arrival time

The lane's hold repair put five delay buffers (about 145 ps) between
``scan_in[0]`` and its chain's first flop, since the lane's SDC lets the
pin change at the mean clock arrival (``-min 0``), while at the top that
pin lies at the end of about 330 um of wire from the south-centre pins.
The view carries those buffers into the top's path. A lane built with a
minimum input delay on its scan pins that the top's wire always gives would
drop them; that needs the lane to be rebuilt and is not part of this pass.

place-14 and cts-16
-------------------

The top was synthesized again with the reset copies (8d3a15e) and placed
(place-14 on fb77618; place-13 had run on the cut scan budget and was not
kept). The eight copies stand beside their lanes' reset pins, seven of them
within 4 um, and the staged reset that loads them in the spine's south half
(``build/analysis/copies.tcl`` on ``5_1_cts.odb``)::

   lane: g_lane\[0\].u_lane rst_core_n at 60.444 209.76
   copy: u_resets.lane_core_rst_n\[0\]$_DFF_P_ 59.616 206.55
   lane: g_lane\[7\].u_lane rst_core_n at 461.724 53.24
   copy: u_resets.lane_core_rst_n\[7\]$_DFF_P_ 292.41 110.43

Placement ended at -105.4 ps (clk_core, inside the tweak unit) and
-99.3 ps (clk_pkt); its worst paths are now the units' own, not the port
paths of place-12.

Two clock stages on place-13 showed what rounding the delay steps costs.
cts-15 rounded the divided clocks' steps to the nearest step, as the stage
did before, and balanced both of each lane's clock pins to the target::

   clock: after balancing the branches, clk_pkt branches 637 to 701 ps, lanes' registers up to 675 ps
   clock: 136 delay buffers ahead of early clock gates
   clock: 8 delay buffers ahead of early lanes' clock pins
   clock: after balance, clk_pkt branches 670 to 713 ps, lanes' registers up to 710 ps
   cts: SS clk_pkt insertion 712.7 ps skew 81.8 ps over 27328 registers

The first delay buffer behind a tap takes up to 58 ps at SS against a step
of 33 ps (``clk_delay_buf_140`` on cts-13), so a branch rounded up can land
25 to 40 ps past its target. Every step now rounds down, and the lanes'
clk_pkt pins are left as the trunk sets them, since their registers set
clk_pkt's pace and a later clk_pkt pin widens the skew at a lane's own
crossings. cts-16 (fb77618, on place-14)::

   clock: targets clk_pkt 679 clk_dma 679 clk_core 578 ps
   clock: clk_core trunk delayed by 1 buffers
   clock: after balance, clk_core branches 561 to 587 ps, lanes' registers up to 579 ps
   clock: after balance, clk_pkt branches 644 to 689 ps, lanes' registers up to 658 ps
   clock: after balance, clk_dma branches 655 to 702 ps
   cts-after-trim: SS clk_pkt insertion 689.1 ps skew 89.4 ps over 27328 registers
   cts-after-trim: SS clk_core insertion 586.9 ps skew 39.9 ps over 5222 registers
   cts-after-trim: SS clk_dma insertion 677.3 ps skew 63.5 ps over 636 registers

clk_pkt's latest register falls from 743.8 ps (cts-13) to 689.1 ps, inside
its 714 ps limit by 25 ps at placement parasitics, and the lanes' clk_core
registers now reach 579 ps against the top's 561 to 587 ps, where cts-13
left them at 539 ps. These are estimates on placement parasitics, with the
SRAMs on their typical-only view.

Where route-6's router violations lie
-------------------------------------

route-6's last violation report (``5_2_route_drc.rpt`` after iteration 2,
10,173 violations) binned by the x of each violation's centre modulo the
M5 and M6 stripe pitch of 5.4 um, in bins of 0.27 um (all violations,
then those with VDD or VSS among their sources)::

   0.81    442     4
   1.08    767   122
   1.35   2253  1794
   1.62    675    33
   1.89    533     0
   (the other 15 bins 280 to 487 each, 0 or 1 with a supply)

Three bins, 15% of the width, hold 3,695 violations, 1,949 of them with a
supply net; the other bins average about 380. The band is where the M2
rails meet the M5 stripes, through via stacks with landing pads on M3 and
M4 every 5.4 um along every row: about 2,600 violations above the average
come from those stacks. The rest, spread evenly, are the pin-access
violations that the padding of one site addresses. A wider stripe pitch
(10.8 um, half the stacks) is the next change to weigh against the top's
static drop, 1.06% of the 1.5% limit in signoff-top-1 (estimate).

Repair after the tree (cts-16)
------------------------------

``5_2_cts.log`` (both corners loaded)::

   cts-before-repair: SS clk_core setup WNS -457.7 ps TNS -341107.1 ps
   cts-after-design-repair: SS clk_core setup WNS -288.4 ps TNS -340299.9 ps
   cts-repair: SS clk_core setup WNS -185.5 ps TNS -38618.3 ps
   cts-repair: SS clk_pkt setup WNS -87.5 ps TNS -706.8 ps
   cts-repair: SS clk_dma setup WNS 361.9 ps TNS 0.0 ps
   cts-repair: cells 170112 area 26080.0 um2 utilization 37.9%

cts-11 had ended this stage at -130.8 ps (TNS -44.1 ns) and -153.7 ps. An
analysis session at SS alone on the repaired database
(``build/analysis/worst4.tcl``) counted the endpoints still below zero by
the units at their ends::

   tally: 1309 endpoints below 0                  (clk_core group)
   tally: 791 clk_core u_coverage -> u_retire_fifo
   tally: 224 clk_core u_coverage -> u_coverage
   tally: 157 clk_core u_tweak -> u_tweak
   tally: 70 clk_pkt u_release -> u_coverage
   tally: 36 clk_core g_lane -> u_coverage
   tally: 11 clk_core scan_in -> g_lane
   tally: 9 clk_pkt g_lane -> scan_out
   tally: 31 endpoints below 0                    (clk_pkt group)
   w3: -183.1 clk_core scan_in[6] -> g_lane[3].u_lane/scan_in[0]
   w3: -166.6 clk_core scan_in[0] -> g_lane[0].u_lane/scan_in[0]
   w3: -101.7 clk_pkt g_lane[3].u_lane/scan_out[0] -> scan_out[6]
   w3: -95.4 clk_core u_tweak.state[103]$_DFFE_PP_/QN -> u_tweak.g_sbox[12].u_sbox.out_byte[5]$_DFF_P_/D
   w3: -87.5 clk_pkt u_granule_queue.head[1]$_SDFFE_PN0P_/QN -> u_key_table.u_sram.u_ram/addr_in[1]

The reset pins are gone from the list (one endpoint left, against 6 on
cts-13). The worst path is the wire from ``scan_in[6]`` to lane 3, about
400 um, which the repair left on the port's one BUFx16f::

   input419/Y (BUFx16f_ASAP7_75t_L)          45.7  1134.6
   g_lane[3].u_lane/scan_in[0]   slew 824.5  273.2  1407.8
   library setup time (the view's arc)      -36.2
                                            -185.5   slack (VIOLATED)

A lane's pins have no slew limit in its view, so no repair buffers such a
wire. An analysis session that ran ``repair_design -max_wire_length 150``
on the same database took the path to -130.6 ps (three buffers of about
91 ps each on the way); the flow now gives both repairs of the top that
bound (``MAX_WIRE_UM``). What remains is the budget: the port's data
arrives 470 ps after the mean clk_core arrival, lane 3's clock pin 345 ps
after the edge, and the view's arc carries the lane's own five hold
buffers, so the 400 um of wire get about 135 ps. The functional-mode scan
paths to and from the far lanes cannot meet that on route-8's lane; the
lane's chain starts and ends are to be rebuilt for it (see above).

route-9: global route
--------------------

The stage ran with the wire bound of 150 um (26a00c5's ``grt.tcl``) on the
hold repairs' database (SS: 25 ps to spare, FF: 15 ps; 183,654 cells).
The repair after the tree had run before the bound was added, and make
was told to keep it (``-o``). ``5_1_grt.log``::

   Total         11507030       3647186           31.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2461305 um
   grt-before-repair: SS clk_core setup WNS -150.7 ps TNS -79779.7 ps
   grt-before-repair: SS clk_core hold WNS 23.6 ps TNS 0.0 ps
   grt-before-repair: SS clk_pkt setup WNS -138.8 ps TNS -3835.7 ps
   grt-before-repair: SS clk_pkt hold WNS 23.0 ps TNS 0.0 ps
   grt: SS clk_core setup WNS -163.6 ps TNS -14824.5 ps
   grt: SS clk_pkt setup WNS -36.4 ps TNS -1817.6 ps
   grt: SS clk_dma setup WNS 447.0 ps TNS 0.0 ps
   grt: cells 185420 area 27394.4 um2 utilization 39.8%

No overflow, and hold at SS keeps 23 ps of its 25 on the global routes,
where route-7 had kept 1.7 ps. Setup misses at the lanes' scan inputs, as
on the placement parasitics, and in the tweak unit's S-box paths (-100 ps)
and the coverage unit. It is not routed in detail: it rests on route-8's
views, and the -47 ps floor of the detailed-routing stage is not met.

The same database timed with route-10's views, whose chains run from
clk_pkt to clk_core (``lane-scan-order.rst``), gave at SS on the global
routes (``build/analysis/r9/worst.tcl``)::

   tally: 1161 endpoints below 0             (clk_core group)
   tally: 627 clk_core u_coverage -> u_coverage
   tally: 397 clk_core u_coverage -> u_retire_fifo
   tally: 111 clk_core u_tweak -> u_tweak
   tally: 153 endpoints below 0              (clk_pkt group)
   tally: 123 clk_pkt u_slot_manager -> u_ingress
   tally: 2 clk_core scan_in -> g_lane
   w3: -100.0 clk_core u_tweak.state[49]$_DFFE_PP_/QN -> u_tweak.g_sbox[7].u_sbox.out_byte[6]$_DFF_P_/D
   w3: -42.6 clk_core scan_in[6] -> g_lane[3].u_lane/scan_in[0]

The logic paths left are those that the SLVT trial on cts-16's database
took below zero with 1% SLVT cells (26a00c5's Makefile comment): repaired
with SLVT views and the wire bound, 8 scan-port endpoints stayed below
zero (-84.1 ps, on route-8's views), and without SLVT 169 endpoints.

What the next pass does
-----------------------

- Build the top again on route-10's views, with SLVT in the repairs after
  the tree and the wire bound in both (26a00c5), and judge it at global
  route against the -47 ps floor. Its placement ran at the end of this pass
  (place-15 on 26a00c5: clk_core -86.0 ps, clk_pkt -77.5 ps at SS). Its
  first clock stage stopped at once (``cannot read file
  build/flow/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib``): the stage
  reads the SLVT views, which its stamp did not yet list among its
  prerequisites, so make had not unpacked them. The stage was started
  again on the fixed Makefile (cts-17)::

     cts-after-trim: SS clk_pkt insertion 688.6 ps skew 89.6 ps over 27328 registers
     cts-after-trim: SS clk_core insertion 587.6 ps skew 40.0 ps over 5222 registers
     cts-after-trim: SS clk_dma insertion 674.6 ps skew 39.1 ps over 636 registers

  The repair after it, with SLVT views and the wire bound, was running at
  the end of this pass.
- Weigh a wider M5 and M6 stripe pitch against the top's static drop
  before its power grid is built again (the violation bins above).
- The lanes' clk_pkt registers still set the divided clocks' pace (679 ps
  at SS) and clk_core's registers reach 587 ps, so a clk_core and a
  divided-clock register at a crossing may differ by more than 100 ps;
  that skew is measured by the flat clock report on the routed levels.
