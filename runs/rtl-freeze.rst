RTL freeze
==========

The RTL is frozen as it stands at commit c1803ea, the last commit that
changed ``rtl/``. That commit registers ``div_sync`` before the dividers,
which the top's first clock stage called for (``top-clock-tree.rst``). From here on a change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, written in its commit message
and added to the table below.

What the freeze rests on
------------------------

- The bench: all twelve runs of ``tb/xts_tb.sv`` pass on the RTL at both
  levels (``signoff run --only bench`` in CI), sector_cycles 39.2 against
  44, release_latency 7 against 7.
- Coverage in CI over all runs: the lane 100% of lines and branches, the top
  99.66% and 99.64% (``signoff run --only coverage``).
- Mutants: both levels pass the sign-off bars. The survivors and the tests
  that answer them are in ``mutants.rst``; the top-level bench alone still
  catches 24 of 30 lane mutants against the release bar of 26, and that
  miss stays listed there.
- Review findings R1 to R10 and the second-review cases S1 to S6 each have
  their entry in ``doc/design_review.rst``.
- The top's clock tree, the one open item that could have called for a
  change to the clock gating, meets the insertion limits without one: the
  flow's own trunks and balancing (``top-clock-tree.rst``) took the latest
  clk_pkt register from 892 ps to 645 ps at SS in trial w2.
- At c1803ea the bench's 15 items pass at the top (``signoff run --only
  bench``), and the four-state reset simulation passes at both levels.

What was not run before the freeze: the bench on the top's final netlist
(the top is not yet routed) and a whole sign-off run of the top. A miss in
either is a reason for an RTL change under the rule above.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 5d08528
     - The seven arrays whose entries are written through their own clock
       gates (``u_ready_records``: ``sector_crc``, ``order_slot``,
       ``order_status``; ``u_job_control``: the four ``demand_*`` arrays)
       are written as one register an entry, read through the array as
       before. The coverage unit's two functions assign their result
       instead of using ``return``. No change of function.
     - signoff-top-1: the rtl check's reader left those arrays as memories
       it cannot map (``write clock 1 is incompatible with other clocks``)
       and its second reader stopped at a ``return``. A Yosys session with
       the same reader (read_slang, proc, memory, memory_map) names the
       seven arrays on the frozen RTL and none on this commit.
   * - 8d3a15e
     - ``xts_resets`` gives each lane a copy of the ``core_rst_n`` register
       of its own (``lane_core_rst_n``), loaded from the same staged reset
       on the same ``clk_core`` edge, and marked ``keep`` so that synthesis
       does not merge the copies. No change of function or of any cycle.
     - route-7's global route (analysis of ``5_1_grt.odb`` at SS): the
       single register beside the clock root missed setup at the farthest
       lanes' ``rst_core_n`` pins by up to 160 ps (lanes 3 and 7: -159.8 and
       -151.2 ps), and cts-13 showed the same path at -162.6 ps before its
       repair, the wire to the lane alone taking about 540 ps.
   * - 3ab3b3a
     - The fragment buffer compares every clear against the slot,
       generation and granule that an entry holds after the edge, and keeps
       a bit for each granule of each open slot: a partial of a granule
       that arrived whole or was completed takes no entry, and an entry is
       given back when its granule arrives whole. The dispatcher's context
       clear compares the slot being loaded in that cycle.
     - A failing test: three sub-cases of ``test=fragments`` (committed
       ahead of the change) in which a sector that received every byte and
       its guard once is released with status 4, and a fourth that checks
       the give-back (``fragment-buffer.rst``).
   * - df88412
     - The fragment buffer marks a merged granule from its output register,
       and a write to an entry wins over the clears, which compare stored
       fields. No change of outcome.
     - A report: at the top's placement on 3ab3b3a the granule bits' clock
       gates missed setup by 63.6 ps and the entries' valid flags by
       57.3 ps at SS (``fragment-buffer.rst``).
   * - e17ac92
     - The fragment buffer clears an entry in every cycle in which its
       slot is not open, in place of the compare with the freed slot, and
       loses its free ports.
     - A failing test: a sub-case of ``test=fragments`` (11b8892, committed
       ahead of the change) in which sectors decided with status 3 or 4
       behind a stalled DMA link keep their entries and a later sector
       times out (``fragment-buffer.rst``).

Open against the frozen RTL
---------------------------

A scratch test on the top bench found a mismatch with the interface's
timeout rule as it was written: the interface said that a complete sector
never times out, while a slot's timer runs until the staging writes report
the sector complete. The RTL was kept and the interface now states the rule
where the design decides completeness (the interface's Timeout section): the
timer stops about 25 ``clk_pkt`` cycles after ingress accepts the sector's
last piece when the lanes are free, and later while its granules wait for a
lane, so a sector whose last piece is accepted at least 32 counted cycles
before its expiry tick, with the lanes free, is never timed out. The bench's
``test=timeout`` now checks both sides of that boundary: a last granule
accepted 32 ``clk_pkt`` cycles before the earliest expiry tick of a reset
(record with status 0), and one accepted 4 cycles after the latest (exactly
one record, status 4)::

   timeout: last granule accepted 16320, record 16390 with status 0, expiry due at 16384
   timeout: late granule accepted 16400, record 16422 with status 4, 1 records of its sector

The check failed, as it must, on a scratch copy of the slot manager whose
completion reached the timers 16 cycles late, and on the real RTL with the
margin cut to 20 cycles (``timeout: sector complete 20 clk_pkt cycles before
its expiry tick: 1 records, status 4``). The margin under lane contention is
not bounded by a figure in the interface, which stays listed in the README.

A search for that figure found no bound, and a case that breaks the
interface's promise. A piece that opens a new sector waits in the slot
manager's second stage until a slot is free (``xts_slot_manager.sv``,
``alloc_ok`` and ``piece_done``), and the parser gives out the rest of its
beat only when that piece moves on (``xts_parser.sv``). A slot is freed
when a record's last DMA beat is accepted, and a slot whose sector is still
open at ingress only when that sector expires. With every slot held, one
beat that carries the last 16 bytes of a new sector and then the first 16
bytes that complete an open sector keeps at most 32 sectors open, since
both happen on the same beat, yet the completing bytes wait behind the new
sector's piece until the oldest sector expires. A scratch simulation of the
RTL (Icarus, reading the design's internals, which the project's bench may
not) gave these waits with the lanes idle and the DMA link free:

.. list-table:: Scratch simulation of a full slot table
   :header-rows: 1

   * - Case
     - Last piece accepted (``clk_pkt``)
     - Timer stop or expiry
     - Outcome
   * - new sector's last bytes, then the bytes that complete an open one
     - 301
     - expired at 8,207
     - status 4, 7,906 cycles after its last piece
   * - PI beat whose first tuple opens a sector and whose second is the open one's guard
     - 340
     - 8,281
     - verified, because older sectors expired first
   * - the same tuples in the other order
     - 340
     - 432
     - verified after 92 cycles, its tweak job queued behind the others'

The third case is longer than the interface's "about 25 cycles" with the
lanes free, since a sector's tweak job waits behind those of the sectors
ahead of it. From the granule queues to staging no arbiter was found that
can starve a sector, but no figure was derived either. The bench's
workload run now prints the longest wait from a sector's completing beat to
its record's first beat, which bounds the timer's wait from above::

   workload: last piece to record at most 93 counted clk_pkt cycles over 51 sectors, longest 019c/6b/00d89dee9155a501

A temporary print in every run gave at most 66 cycles in most runs, 149 to
252 in ``overlap`` and ``fragments``, and about 500 in ``dma_stall``,
``errors`` and ``pi_order``, where records queue behind up to 31 others
after a stall. The first case is not in the project's bench, whose model
expects the sector's record within about 350 cycles and would fail. The RTL
is frozen, so the interface now states both waits (the interface's
Interface rule and Timeout sections): bytes and PI tuples count in their
order within a beat, so the first case holds 33 sectors open for a moment
and breaks the rule, and the 32-cycle margin needs the lanes free and no
other sector waiting for its tweak. A slot manager that let a completing
piece pass a waiting one would lift the first restriction; no figure under
contention is given.

The two runs that the freeze had not yet seen have now run on route-6's
final views (``top-signoff.rst``). The bench on the top's final netlist
missed ``div_phase`` through a bench defect, not the RTL: the bench judged
the DMA port during the reset after its scan shift. With the bench mended,
sign-off's gatesim passes every run on that netlist. The whole sign-off run
gives one reason for an RTL change: its rtl check cannot read the seven
arrays whose entries are written through their own clock gates
(``u_ready_records``: ``sector_crc``, ``order_slot``, ``order_status``;
``u_job_control``: the four ``demand_*`` arrays). Writing each entry as a
register of its own, with a read multiplexer, keeps the function and lets
the check's reader map the design. It changes the synthesized netlist's
register names, so it is to be made together with the timeout change above
at the top's next synthesis, and entered in the table with this reason.
