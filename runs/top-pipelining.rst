Top pipelining
==============

Trial-1 placed the top with clk_core 681 ps and clk_pkt 808 ps short at SS
(placement-trial.rst). The worst paths were RTL structure: about 20 levels
of logic from the coverage unit's held retirement into the bitmap, and the
retire FIFO's head slot into its read pointer. Trial-2 is the same flow on
the pipelined RTL of commit 57f64dd, with the top still placed without
timing-driven passes or ``repair_timing`` and on the lane abstract written
from the placed lane.

Changes
-------

- The coverage unit copies the picked retirement into flops and reads the
  bitmap one ``clk_core`` cycle later. Picks come from one capture cycle at
  a time, and the order queue carries the accumulator terms, so the update
  no longer passes two wide selects.
- The retire FIFO registers its head row behind a clock gate, one
  ``clk_pkt`` cycle more.
- The tweak request no longer waits on the compare of ``done_id``, which the
  tweak unit's ``job_ready`` already implies.
- Wide enabled registers in the parser, aligner, fragment buffer, job
  control and ready records use clock gates instead of hold muxes.

The bench passes all twelve runs. ``sector_cycles`` stays at 39.2 (seed 1)
and the release latency is 7 ``clk_dma`` cycles, at its limit, because the
extra cycles sit between retirement and release.

Results
-------

The lines below are the flow's own report lines (``build/flow/top/4_place.log``).

::

   trial-1  place: clk_core WNS -680.9 ps TNS -1428764.0 ps
            place: clk_pkt WNS -808.4 ps TNS -1617611.4 ps
   trial-2  place: cells 156875 (RVT 139802, LVT 17073, SLVT 0, SLVT share 0.0%), macros 14
            place: clk_core WNS -409.6 ps TNS -410564.0 ps
            place: clk_pkt WNS -475.3 ps TNS -297287.0 ps
            place: clk_dma WNS 487.0 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1
     - trial-2
   * - Synthesized cells (flip-flops)
     - 157,929 (30,024)
     - 143,716 (33,164)
   * - Placed cells
     - 172,704
     - 156,875
   * - clk_core WNS / TNS
     - -680.9 ps / -1.43e6 ps
     - -409.6 ps / -4.11e5 ps
   * - clk_pkt WNS / TNS
     - -808.4 ps / -1.62e6 ps
     - -475.3 ps / -2.97e5 ps
   * - Spine rows used
     - 71.3%
     - 68.3%

The top is still far from the placement target of -47 ps, so it stays
listed in signoff/pending.

Trial-3
-------

Trial-3 (commit 7bb9c80) registers the tweak unit's job accept in the cycle
before the ``clk_pkt`` edge, and the key job's completion in job control.

::

   trial-3  place: cells 157995 (RVT 139978, LVT 18017, SLVT 0, SLVT share 0.0%), macros 14
            place: clk_core WNS -350.2 ps TNS -293548.9 ps
            place: clk_pkt WNS -173.2 ps TNS -56099.4 ps
            place: clk_dma WNS 498.8 ps TNS 0.0 ps

The worst ``clk_core`` path then ran inside the tweak unit, from the round
counter through the round constant, the four-word key XOR chain and
MixColumns into the state register. Commit 941f581 expands the key in the
first half of each round instead. The worst ``clk_pkt`` path runs from the
slot manager's second lookup stage (``l2_key``) into the ingress head
register, which takes the stall decision.

Trial-4
-------

Trial-4 (commit 941f581) expands the tweak unit's round key in the first
half of each round.

::

   trial-4  place: cells 156752 (RVT 139617, LVT 17135, SLVT 0, SLVT share 0.0%), macros 14
            place: clk_core WNS -312.8 ps TNS -323666.2 ps
            place: clk_pkt WNS -187.6 ps TNS -62845.0 ps
            place: clk_dma WNS 560.8 ps TNS 0.0 ps

The worst ``clk_core`` path is now SubBytes and the state select inside the
tweak unit (``u_tweak.state`` to itself), about 1.2 ns with wires. The same
logic depth closes in the lane, which is placed timing-driven and repaired,
so the next step at the top is the flow rather than the RTL: the top is
still placed without timing-driven passes and without ``repair_timing``,
which each took over 20 minutes at this size. The worst ``clk_pkt`` path
runs from the slot manager's free list head into the aligner's row data.

Causes found in trial-2
-----------------------

- clk_core, -410 ps: the tweak unit's job accept. ``slow_edge_next`` of its
  ``xts_phase`` comes from an XOR of the ``clk_pkt`` toggle and is ANDed into
  ``accept``, which selects the load of about 400 state and key flops
  through five buffer levels and a priority mux. A registered phase output,
  or a registered accept with the job data captured a cycle earlier, cuts
  it.
- clk_pkt, -475 ps: from the tweak unit's ``done_id`` through the run-id
  compare in job control, the key-load sequence of the slot manager and
  four wire repeaters into the ingress head register. Registering the
  completion in ``clk_pkt`` before its consumers, with the finished job's
  slot and source captured beside it, cuts it.
- Both are ``clk_core`` to ``clk_pkt`` and ``clk_core`` to ``clk_core``
  paths through combinational logic in the other domain, which the crossing
  convention allows but which the period does not.
- Timing-driven placement and ``repair_timing`` are still off at the top.
