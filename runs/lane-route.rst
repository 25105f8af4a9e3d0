Lane routing
============

The first pass of the lane past placement, on the RTL of commit 57f64dd
(the lane's RTL has not changed since), with ``make lane-cts lane-route
lane-final``. The clock tree is built with BUFx12 on an M5 wire estimate,
the SDC is read again with the tree built, and setup and hold are repaired
with SS and FF loaded. Global routing uses M2 to M6 and goes on to detailed
routing only with no overflow and setup within 20 ps.

The flow's own report lines (``build/flow/lane/5_route.log``), extracted
parasitics::

   drt: violations 0
   drt: SS clk_core setup WNS 32.2 ps TNS 0.0 ps
   drt: SS clk_core hold WNS 44.6 ps TNS 0.0 ps
   drt: SS clk_pkt setup WNS 178.6 ps TNS 0.0 ps
   drt: FF clk_core setup WNS 186.2 ps TNS 0.0 ps
   drt: FF clk_core hold WNS 12.2 ps TNS 0.0 ps
   drt: FF clk_pkt hold WNS 12.7 ps TNS 0.0 ps
   drt: SS clk_core insertion 283.3 ps skew 24.7 ps over 1709 registers
   drt: SS clk_pkt insertion 241.9 ps skew 15.3 ps over 801 registers
   drt: cells 26810 area 3369.0 um2 utilization 53.3%

.. list-table::
   :header-rows: 1

   * - Stage
     - SS clk_core setup
     - FF hold (core / pkt)
     - Overflow
     - DRC
   * - placement
     - +40.2 ps (ideal clocks)
     - not run
     - not run
     - not run
   * - clock tree
     - +16.6 ps
     - +14.6 / +15.0 ps
     - not run
     - not run
   * - global route
     - +10.5 ps
     - +15.0 / +15.0 ps
     - 0
     - not run
   * - detailed route
     - +32.2 ps
     - +12.2 / +12.7 ps
     - 0
     - 0

Before repair after the tree, hold missed by 25 ps, and 1,852 hold buffers
mended it. Insertion delay is well inside the 595 ps and 714 ps limits, and
clk_core arrives about 41 ps after clk_pkt at SS.

A whole sign-off run of the routed lane was started and stopped before its
last checks (gatesim, rtl, routing, power, ir, drc, bench, coverage and
mutants were not reached). What it judged:

::

   PASS  lock, size (22508 of the 52000 cells planned), design, sdc, constrained, exceptions
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 2517 pins over; worst u_rounds.state_a[29]$_DFF_P_/SE 30.51 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   OPEN  crossings    1 of 2 items passed
         fail unlisted/func: 1768 crossings with no [[crossing]] entry
   passed all but their stale pending rows: macros, antenna, placement, structure, grid,
         equiv, parasitics, slack (30 of 31), corners, lvs, clocks

The scan-enable net has no buffer tree, because case analysis holds
``scan_en`` and repair skips it. It must be buffered in placement with the
case analysis lifted. The crossing entries, or the declaration that clk_pkt
and clk_core keep a fixed phase, come next.

Route-2, the timing ECO and the whole sign-off run
--------------------------------------------------

The lane was built again from synthesis on the RTL of 8c258b0, whose input
buffer Icarus can read, with the flow of 29e4ad9. Placement now leaves
``scan_en`` free of its case analysis, so that repair builds a buffer tree
for it, and puts the port buffers in after the chains are stitched.
Detailed routing ended with no violations and setup at +37.7 ps.

The first whole run on it (``signoff run signoff/xts_lane.toml --record``)
failed one check::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 164 pins over; worst u_rounds.state_a[40]$_DFF_P_/SE 0.3929 ns (at most 0.32)

The scan-enable tree had been built at placement, and the routed wires
loaded its leaves more than the estimate did. The new timing ECO stage
(``make lane-eco``) reads the routed lane with its extracted parasitics,
repairs slew and load with a margin of 25% and 10%, then setup and hold,
and routes the 707 touched nets again::

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   eco: violations 0
   eco: SS clk_core setup WNS 36.4 ps TNS 0.0 ps
   eco: FF clk_core hold WNS 14.1 ps TNS 0.0 ps
   eco: SS clk_core insertion 293.1 ps skew 36.7 ps over 1709 registers
   eco: SS clk_pkt insertion 240.0 ps skew 15.1 ps over 801 registers

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-2 before the ECO
     - after the ECO
   * - Setup slack, SS
     - +35.0 ps
     - +35.3 ps
   * - Hold slack, worst mode and corner
     - +10.5 ps
     - +11.4 ps
   * - Scan-enable pins over the slew limit
     - 164
     - 0
   * - Cell area
     - 3,361.8 um2
     - 3,372.6 um2
   * - Power on the workload
     - 7.72 mW
     - 7.72 mW

The second whole run passed every check but its stale pending row for
electrical, and wrote the figures to runs/signoff.csv. With that row
removed, the third whole run (``signoff run signoff/xts_lane.toml``, at
529a1e9) signed the lane off::

   PASS  lock, placement, size, structure, design, equiv, grid, lvs, parasitics,
         electrical, slack, corners, crossings, clocks, constrained, exceptions,
         sdc, power, routing, bench, ir, rtl, coverage, gatesim, drc, mutants, record
   N/A   frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.035334 hold_slack_ns=0.011358 power_mw=7.7221 ir_drop_pct=0.27
   SIGNOFF PASS xts_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

It took 33 minutes with four jobs. The layout is in ``xts_lane_routed.png``.

The project's own reports on the same lane (``make reports-lane``) agree
with sign-off. The flat clock-pair table::

   launch         capture    endpoints SS  setup SS (ps) endpoints FF   hold FF (ps)  result
   clk_core       clk_pkt             143          214.7          143           19.0  ok
   clk_pkt        clk_core            612          217.9          612           14.7  ok
   clk_core       clk_core           3440           35.3         3440           14.1  ok
   clk_pkt        clk_pkt            1463          313.3         1463           14.2  ok

The clock report passes at SS, TT and FF (at FF, clk_core 168.9 ps of
insertion and 24.1 ps of skew, crossing pairs within 37.7 ps). The layout
report fails on utilization alone::

   utilization                54.0% of 6297 um2                  55 to 61% (target 58)  FAIL
   SLVT share, own cells      0 of 26193, 0.0%                   at most 25%            ok
   signal layers              26131 nets up to M6                M1 to M6               ok
