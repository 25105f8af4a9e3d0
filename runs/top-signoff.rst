The top's first whole sign-off run
==================================

The first ``signoff run signoff/xts_top.toml`` on final views of the top
(signoff-top-1, signoff 1.6d, ``-j 6``, 2 hours 47 minutes) judged route-6's
routed database before any timing ECO. This record gives how those views
were made, what the run found with the tool's own lines, the diagnosis of
each miss, and what changed because of it.

Final views from route-6
------------------------

route-6's detailed routing wrote its database and then stopped at the last
line of ``flow/drt.tcl``::

   Error: drt.tcl, 69 invalid command name "oute_hold.rpt"

The script has 68 lines. OpenSTA's ``source`` reads a script one line at a
time as it runs, and ``flow/drt.tcl`` had been edited (comments only) during
the five-hour run, so the interpreter went on from the old byte offset in
the new text. The top's long stages (detailed routing and the ECO sessions)
now run a copy of their script made when they start (``run_copy`` in the
Makefile). The database copied as soon as it was written was taken as the
stage's output, with the stage's stamp written for the script as committed,
which differs from the run's only in comments.

``make top-final TOP_FINAL_INPUT=5_route.odb`` then failed in the GDS
stream::

   Warning: Macro not found in LEF file: xts_lane - creating dummy macro
   stream: error: cell fakeram7_64x256 has no layout
   stream: error: cell fakeram_256x128 has no layout

Both have one cause each. KLayout takes a relative LEF path from the DEF's
folder, and the lane's LEF was named relative to the project
(``flow/final.tcl`` now gives full paths); and the SRAMs' and the lane's
LEFs name a ``FOREIGN`` cell, for which KLayout's default macro mode makes
an empty cell and waits for a layout that the SRAMs do not have
(``flow/stream.py`` now draws every macro from its LEF, mode 1, before the
cells are emptied and the lane's GDS and the cell libraries are read over
them). The top then streamed to GDS with 201 cells. The lane's own stream
is unchanged in content, since it has no macros.

What the run found
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - The tool's line, and the diagnosis
   * - lock, design, bench, coverage, mutants, sdc, constrained, exceptions,
       goals
     - pass
     - bench 15 of 15, mutants 2 of 2 (the four survivors listed by the
       tool are the ones of ``mutants.rst``)
   * - structure, equiv, placement, macros, grid, power, ir, corners,
       parasitics, antenna, rebuilt, levels, record
     - pass or nothing to judge
     - each failed only as "nothing fails under the pending row": those
       rows were written before the top had final views and are removed
   * - size
     - open
     - ``1.3182e+05 cells (at most 57000), buffers and ties aside``; the
       top's size stays listed
   * - gatesim
     - miss
     - ``final/test=div_phase,seed=1: fails from seed1, seed2, seed3, ones:
       ... unexpected DMA record tag c9ea lba c8bd2ff33a535944 status 7``;
       the other eleven runs pass on the final netlist, and all twelve on
       the synthesized one. Diagnosis below: a bench defect.
   * - rtl
     - cannot run
     - ``read_slang: these cells are in no Liberty file and no [[macro]]:
       $mem_v2; read_verilog: ... rtl/xts_coverage.sv:127: ERROR: syntax
       error``. Diagnosis below: the check's reader cannot map the RTL's
       per-entry clocked arrays.
   * - crossings
     - miss
     - ``3 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
       to u_resets.u_sync.stage1 (clk_core), ...``; the configuration had
       no entry for the reset pins. It now has one (scheme ``reset``, mode
       ``func``), with the project's specification, Resets, as its reason.
   * - electrical
     - miss
     - ``slew/func/SS: 2669 pins over; worst u_clocks.u_pkt_mux.u_cell/B2
       1.004 ns (at most 0.32)``; 12 pins over their load at every corner
       (worst 30.5 fF against 23.04). Diagnosis below: ``test_mode`` was
       never buffered.
   * - clocks
     - miss
     - ``slew/func/TT: 164.76 ps (at most 60),
       u_release.u_staging.g_bank[0].u_bank.head[0]$_SDFF_PN0_/CLK; 92 of
       33176 pins over``, in both modes; the insertion and skew items pass.
       The pin above hangs on a leaf net of nine registers spread over 30
       by 112 um, driven by one BUFx12f: the tree builder's clusters below
       the taps are too wide. The clock stage's rebuild takes it.
   * - slack
     - miss
     - setup at SS -34.8 ps (147 of 68,837 endpoints), output setup -33.0
       ps at ``scan_out[17]``; hold at SS -33.3 ps (3 endpoints), TT -27.1
       ps (33), FF -32.6 ps (357); in shift hold at SS -15.6 ps (2), TT
       -27.0 ps (99), FF -32.6 ps (826), and output hold at FF -10.3 ps
       (``g_lane[5].u_lane/scan_out[1]`` to ``scan_out[11]``)
   * - drc
     - miss
     - 12 of the 15 judged rules fail in the 287 windows of 1,431 that the
       deck ran on, at the router's violations: M4 bends (219), M4 spacing
       (178 and 413), V4 spacing (85), M5, M6, V3, V5 and V6 spacing (V6:
       6, at power-grid vias beside signal vias)
   * - lvs
     - miss
     - ``422 shorts``, the router's shorts, some to VDD and VSS
   * - routing
     - miss
     - 8,508 router violations in the check's own count (2,661 M2
       end-of-line keep-out, 946 on M4, 537 on M3, 305 V3 cut spacing, most
       of those to VDD), ``0 of 178590 signal nets open``; the check
       subdivided tiles 13, 17 and 21 of the spine and took most of the
       run's last hour

The gatesim miss: a bench defect
--------------------------------

``test=div_phase`` ends with a scan shift of 40 ``clk_core`` cycles with
``test_mode`` high, then a reset, then traffic. On the final netlist every
scan flop takes chain data in the shift; on the synthesized netlist, which
has no chains, the idle block keeps its state. An own Verilator build of the
bench on route-6's final netlists (top and lane), with a monitor of the
release unit's pointers, the reset registers and the DMA port, showed::

   MON t=1324000 rst c0 p0 d0 wp~010 op~100 ... dma_valid 0 tag 26e3 st 0
   MON t=1326000 rst c0 p0 d0 wp~010 op~100 ... dma_valid 1 tag 3208 st 0
   MON t=1334000 rst c1 p1 d1 wp~001 op~100 ... dma_valid 1 tag 3208 st 0
   MON t=1339000 rst c1 p1 d1 wp~111 op~111 ... dma_valid 0 tag 3208 st 0

(``c``, ``p`` and ``d`` are the reset registers' inverted outputs, so 1 is
in reset.) After the shift the release unit's pointers differ, and the DMA
port shows a beat of chain data until ``dma_rst_n`` reaches it, 8
``clk_core`` cycles after the pins fell. The interface's reset table allows
that: ``dma_valid`` is low at most 4 ``clk_dma`` cycles after a pin falls.
The bench had resumed judging the ports 4 to 7 ``clk_core`` cycles into the
reset, once ``div_sync`` was pulsed. It now resumes after the scan-shift
variant only once the reset is released (``tb/xts_tb.sv``,
``run_div_phase``); the other variants are unchanged. With that change the
same build passes ``div_phase`` from three random starts and from all ones,
and ``signoff run --only bench`` passes 15 of 15 on the RTL. A later run
of ``signoff run --only gatesim,crossings`` on the same views
(signoff-top-gc) passed every item of both but their pending rows
(gatesim 24 of 25, with ``div_phase`` on the final netlist from every
start; crossings 3 of 4, with the reset pins' new entry), and those rows
are removed.

The rtl check: the reader cannot map per-entry clocked arrays
-------------------------------------------------------------

The check reads the RTL with ``read_slang`` and then ``memory_collect;
memory_map``. Seven arrays remain as ``$mem_v2`` cells: ``sector_crc``,
``order_slot`` and ``order_status`` of ``u_ready_records`` and the four
``demand_*`` arrays of ``u_job_control``. Each entry of these is written
through its own clock gate, so the memory has as many write clocks as
entries, and Yosys's ``memory_map`` refuses it. A four-line case shows it::

   Not mapping memory \m in module \t (write clock 1 is incompatible with other clocks).

The project's synthesis reads the RTL with ``--no-implicit-memories`` for
this reason (``flow/synth.tcl``), and the check's second reader,
``read_verilog``, stops at a function's ``return``. The configuration has no
setting for the reader, so the row stays open with a reason that starts with
``tool:``. What bounds the gap: ``equiv`` proves the final netlist equal to
the synthesized one, and the bench passes on the synthesized netlist in
``gatesim``; no project check compares the RTL with a netlist by proof. The
RTL change that removes the arrays (each entry as a register of its own, and
a read multiplexer) would change the synthesized netlist's register names,
so it waits for the top's next synthesis, with this report as its reason.

The electrical miss: test_mode
------------------------------

``test_mode`` runs from its pin at the south edge to the clock muxes at the
spine's centre and to the eight lanes, unbuffered. It is held by case
analysis in the flow's constraints, and ``buffer_ports`` and
``repair_design`` pass a constant's net over. A scratch session on route-6's
database (placement parasitics) measured 1,841 ps of slew at the mux pin,
and ``repair_design`` with the case lifted put a BUFx16f on the net and took
it to 11 ps. The ECO's SS session now repairs the design with the case
lifted, and sets it again before timing repair. The other slew misses at SS
are on signal nets; the same session's ``repair_design`` (25% slew margin)
takes them.

The timing ECO on route-6's database
------------------------------------

Four sessions of the ECO's first step (setup, load, slew and hold at SS,
``flow/top_eco.tcl``) ran on route-6's database and its extracted
parasitics, all with the flow of this record; none reached its end.

- eco-1 repaired the design and was stopped before routing, so that the
  router's bound could be set to iteration 0: with a bound of 2 the router
  goes on to repair violations over the whole die, about 100 minutes an
  iteration. Its repair::

     [INFO RSZ-0034] Found 1662 slew violations.
     [INFO RSZ-0038] Inserted 2628 buffers in 1475 nets.
     [INFO RSZ-0094] Found 143 endpoints with setup violations.
         final |  ... |  -30.432 |  -57.8 |  -86.2 |  3 | scan_out[17]
     [INFO RSZ-0046] Found 16 endpoints with hold violations.
         final |  0 |  19 |  0 | +0.0% |  10.771 |  0.000 | ...
     eco: SS 6027 cells new, resized or moved, 9657 nets to route again

  Setup went from -34.0 to -30.4 ps at SS, on placement-free estimates for
  the new nets (``EST-0027``, wire load models), and the three endpoints
  left are the top's scan outputs; hold at SS went from -31.8 to +10.8 ps.
- eco-2 was stopped to add the repair of ``test_mode``.
- eco-3 spent 40 minutes on one thread in the incremental global route, and
  the kernel then stopped it in detailed routing (``Out of memory: Killed
  process 3113 (openroad.bin) ... anon-rss:20619476kB``), while the whole
  sign-off run held about 24 GB beside it.
- eco-4 ran the incremental global route with ``-allow_congestion`` (28
  minutes) and the router's pin access (9 minutes). Its iteration 0, which
  in this mode routes only the nets without wires, reached 41.0 GB and
  then::

     Completing 10% with 0 violations.
     elapsed time = 00:14:02, memory = 41002.52 (MB).

  At that rate the iteration takes over two hours, and it keeps every other
  run off the machine, so it was stopped and the machine given to the
  reports below.

On this router an ECO's routing on the routed top costs about as much as a
detailed-routing iteration: in incremental mode iteration 0 still visits
every worker of the die with all the existing wires loaded. Three sessions
(SS, FF, FF in shift) take about six hours of routing alone. The next pass must
close timing before detailed routing, with margin at global route, so that
the ECO has a handful of cells left, and must make the spine lighter to
route (``top-route.rst``).

Project reports on route-6's final views
----------------------------------------

``make reports-top REPORT_TOP_SPEF=build/flow/top/5_route.spef`` ran the
project's flat timing, clock report and layout report on the same views,
with the lane of route-4 (``top-reports-route6.txt`` holds the tables).

- Layout: PASS (aspect 2.000, channels 11.47 to 11.52 um, no SLVT cell,
  signal wires up to M7, supply up to M9).
- Flat clock pairs, setup at SS: clk_pkt to clk_pkt -34.8 ps, as sign-off
  has it, but the worst pairs are the scan ports in the functional mode:
  a lane's last chain register to ``scan_out[0]`` at -177.0 ps, clk_core
  registers to ``scan_out[1]`` at -127.4 ps, and ``scan_in[6]`` into a lane
  at -76.9 ps. Each crosses up to 400 um of the die between a lane at a
  corner and the ports at the south centre, against the 470 ps that the
  top's configuration gives its scan ports in that mode. Timing on the
  lane's views does not show it (output setup -33.0 ps at the top's own
  ``scan_out[17]``): the lane's view gives 256 to 290 ps from ``clk_pkt``
  to ``scan_out[0]``, where the lane alone times 423 ps from the same pin,
  of which 186 ps are its clock tree. The view carries the lane's tree
  apart, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
  its clock pins (118 to 174 ps for ``clk_pkt`` at SS), and its output
  arcs are close to the lane's time less its tree. Flat timing and timing
  on the views differ by about 144 ps on this path, about the tree's
  delay, so timing on the views appears not to add those arcs; the top's
  clock stage adds the lane's tree on its own (``LANE_CORE_PS``,
  ``LANE_PKT_PS``). Only this one arc was compared, and the lane's other
  arcs are to be compared the same way; until then flat timing, not the
  views, is the measure of the paths across the lanes' edges.
- Flat clock pairs, hold at FF: clk_core to clk_pkt -108.9 ps, on scan-chain
  hops inside the lanes (``u_prep.prep_state[73]`` to
  ``u_input.g_entry[1].tweak[108]/SI`` in lanes 5 and 1). The top delivers
  a lane's ``clk_pkt`` pin 130 ps after its ``clk_core`` pin at FF (325
  against 195 ps), where the lane was signed off with its pins in phase.
  The other pairs' worst hold is -32.6 ps (clk_pkt), -10.2 ps (clk_core)
  and -6.6 ps (clk_pkt to clk_dma).
- Clock report at SS (flat, derated): clk_core registers up to 597.5 ps
  (limit 595), clk_pkt up to 783.1 ps and the SRAMs 716.5 ps (limit 714),
  clk_dma 719.4 ps; skew within clk_pkt 181.0 ps, and within clk_core 528.2
  ps, since the clock and reset units' registers at the root stand at 69
  ps; crossing pairs up to 175.0 ps (clk_pkt to clk_core inside lane 5) and
  -200.1 ps (clk_core to clk_pkt in the retirement FIFO). At FF the
  insertion limits hold and the skews stay over 100 ps.

The lanes' two clock pins are the link that the next clock stage must fix
first: with the pins in phase at every corner, the lanes' registers of both
clocks land within 18 ps of each other (the lane's own trees take 201 and
183 ps at SS), and clk_core's at most 394 ps plus 201 ps meets 595 ps.

What the next pass needs
------------------------

These follow from the runs above and are not yet tried:

- The clock stage: deliver each lane's two clock pins in phase at every
  corner, and make the divided trees shallow enough (more taps, smaller
  local trees) that clk_core's and clk_pkt's registers meet within 100 ps
  under their limits; split the leaf nets that span more than about 50 um,
  which broke the clock slew limit at TT.
- Timing closed at global route with margin, in both modes, so that the
  ECO on the routed database has only a handful of cells; the ECO's
  routing costs about two hours and 41 GB a session.
- A lighter spine for the router: about 1,900 of route-6's violations touch
  VDD or VSS beside the via stacks that join the M2 rails to the M5 stripes
  every 5.4 um (the platform's own grid puts them every 10.8 um); a wider
  M5 pitch has to be weighed against the IR drop of 1.06% against 1.5%.
- The top's scan ports in the functional mode: their 470 ps budget is the
  project's own choice, and the lanes at the die's corners are up to 400 um
  from the ports at the south centre.
- The seven per-entry clocked arrays as registers of their own, so that the
  rtl check can read the RTL, and the timeout case of ``rtl-freeze.rst``,
  both at the top's next synthesis.

What changed because of the run
-------------------------------

- The ECO gets a third session, hold at FF in scan shift, since 826 shift
  hold misses at FF include paths that the functional SDC does not time
  (a lane's scan output to its port).
- The ECO's SS session lifts ``test_mode``'s case for ``repair_design``.
- The ECO's incremental global route takes ``-allow_congestion``, which
  leaves alone the nets that merely cross a congested edge (40 minutes on
  one thread without it, 28 with it).
- ``signoff/xts_top.toml`` gets the reset pins' crossing entry.
- The bench's ``div_phase`` run judges the ports after the scan shift only
  once the reset is released.
- ``signoff/pending`` loses the rows that now pass and gets the run's
  figures in the rest.
