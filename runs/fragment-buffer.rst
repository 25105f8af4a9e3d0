Fragment buffer repair
======================

Four legal streams released a sector that had received all 512 bytes and
its guard once with status 4 at its timeout instead of verified. Each is
now a sub-case of the bench's ``test=fragments``. All four were in
``xts_top``; the lane is not affected and its RTL did not change. The
first three are repaired in 3ab3b3a and df88412, the fourth, a decided
sector's entries held behind a stalled DMA link, in e17ac92 (last section).

Cases and causes
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Stream
     - Cause
   * - Free against a write
     - A partial of sector y is written into the entry that a completed
       partial of sector x has just left, in the cycle in which x's record
       is accepted and x's slot is freed.
     - The free cleared every entry whose slot field matched the freed
       slot. A vacant entry still holds the slot of its last user, so the
       clear overrode the write.
   * - Copy of a complete sector
     - A partial copy of a granule of sector x arrives in the cycle after
       x's last byte, then 16 sectors need exactly the 32 entries.
     - The slot manager drops a piece only once the slot has left the open
       state, which waits for the back end's report that all 32 granules
       are in staging (about 25 ``clk_pkt`` cycles). The copy took an entry
       in that window and kept it until x's record left the DMA port.
   * - Copies of whole granules
     - 31 partial copies of granules of sector s that had already arrived
       whole, then a sector t that needs two entries at once.
     - Nothing at ingress recorded which granules had arrived, so each copy
       held an entry for the rest of s's life, and t's second partial found
       the buffer full.
   * - Entries of a decided sector
     - 31 partials of sector s, s decided with status 3 or 4 while
       ``dma_ready`` is low, then a sector t that needs two entries at
       once.
     - An entry was given back only at its slot's free, after the last
       beat of the slot's record on the DMA link, so s's entries stayed
       held while the link stalled.

Repair (3ab3b3a)
----------------

Every clear of a fragment entry now compares the slot, generation and
granule that the entry holds after the edge. The buffer keeps a bit for
each granule of each open slot (32 x ``NUM_SLOTS``), set when the aligner
registers the granule whole or when a merge completes it, and cleared while
the slot is not open. A partial of a marked granule, or of a granule that
the aligner registers whole in the same cycle, takes no entry, and an entry
whose granule arrives whole is given back. Each slot's 32 bits sit behind
one clock gate. The dispatcher's context clear had the same form as the
first cause, comparing the old slot of a context loaded in that cycle. There
it cost a reload of the context, not data, and it now compares the slot
being loaded; no test reaches that cycle. The other clears in the top's RTL
that compare a stored slot were read for the same form: the coverage unit's
``order_current`` clear is followed by the write of the entry at the queue's
tail, which wins, and the slot manager's and the coverage unit's per-slot
state is indexed by the slot itself.

Tests
-----

The bench's model of the buffer follows the same rule. The three sub-cases
were committed ahead of the repair. On the unrepaired RTL
(Verilator, ``+test=fragments +seed=1``)::

   ERROR at 45709.6 ns: fragments: sector a205/00/00000000000000c8 with partials accepted at T and a free at T+2 released 1 times, last status 4
   ERROR at 62233.6 ns: fragments: sector 7102/0f/00000000000003f7 with parked partials released 1 times, last status 4
   ERROR at 77650.9 ns: fragments: sector 6401/00/00000000000000c8 that needed two entries released 1 times, last status 4
   fragments: 237 records, 224 verified, 28 errors
   BENCH FAIL

On 3ab3b3a all twelve runs pass (``fragments: 237 records, 227 verified,
0 errors``). Two scratch copies of the repaired RTL split the causes: with
only the free's compare reverted, the first sub-case fails (the sector freed
at T + 2 ends with status 4); with the granule bits removed, the second and
third fail. The first sub-case sweeps the record's acceptance from T to
T + 8 after the partials' beat, and only T + 2 reproduced the fault on the
unrepaired RTL; the stalled-ingress window (T + 5 and later) is not
exercised.

A fourth sub-case (177962d) sends the partials first: 31 partials of one
sector take entries, the granules then arrive whole, and a second sector
needs all 32 entries at once. A scratch copy of the repaired RTL that never
gives an entry back passes the first three sub-cases and fails this one
(``sector 6501/00/00000000000000c8 ... released 1 times, last status 4``).
Not exercised: a partial and a whole copy of one granule in the same cycle,
and a give-back in the cycle of a slot free.

Checks at 177962d (``signoff run signoff/xts_top.toml --only
lock,design,bench,coverage,mutants``): bench 15 of 15, coverage 99.66% of
lines (2,065 of 2,072) and 99.65% of branches (1,133 of 1,137), mutants 29
of 30 and 19 of 20 caught. The one mutant drawn in the new code survived
before the fourth sub-case and is caught by it (``mutants.rst``). At
70ae438, in its CI run: bench 15 of 15, coverage 99.66% of lines (2,062 of
2,069) and 99.65% of branches (1,124 of 1,128), mutants 29 of 30 and 19 of
20, with the three drawn in the new code caught. The
four-state reset simulation passes at both levels, and
``signoff run --early`` on the top's synthesized netlist passes its sdc,
constrained and exceptions checks.

Cost
----

.. list-table:: Top synthesis (``build/flow/top/synth_stat.txt``, flow synthesis at SS)
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
     - Sequential area (um2)
   * - 14cf1e1, before the repair
     - 143,755
     - 20,274.8
     - 9,676.2
   * - 3ab3b3a
     - 153,042
     - 21,473.9
     - 9,974.8
   * - df88412
     - 152,284
     - 21,403.3
     - 9,974.8

The granule bits cost about 300 um2 of flops and 830 um2 of logic at
df88412: their set decode from three sources, the merge into each bit, the
1,024-way read for the partial's granule and the entries' compares against
both row granules. That is 5.6% of the top's synthesized area.

Timing at placement and df88412
-------------------------------

The top was built again from 3ab3b3a on the lane rebuilt from the same
committed files, whose figures equal route-10's (``eco: SS clk_core setup
WNS 19.9 ps``, hold +11.9 ps at FF, 55.3% utilization). At its placement
(place-16) the worst paths were as on place-15 (clk_core -79.3 ps against
-86.0, clk_pkt -68.4 ps against -77.5, SS, ideal clocks), but a report of
the fragment buffer's endpoints (``report_checks`` on ``4_place.odb`` with
placement parasitics) showed two new groups below zero::

   u_fragment_buffer.g_arrived[28].u_gate.u_cell/ENA      -63.6 ps
   u_fragment_buffer.entry_valid[25]/D                    -57.3 ps
   u_fragment_buffer.g_entry[25].u_gate.u_cell/ENA        +94.8 ps
   u_fragment_buffer.g_arrived[30].arrived_q[2]/D         +53.3 ps

The first path ran from the partial's registers through the entry match,
the merge and its completion into the granule bits' clock gates; the second
through the entry pick into a multiplexer of each entry's fields and their
compares. df88412 marks a merged granule from the buffer's output register
instead, blocking a partial of the granule in that register as for a row
granule, and lets a write to an entry win over the clears, which now compare
stored fields only. The outcome is unchanged, because a written entry takes a
partial of an open slot whose granule is not marked, which no free or whole
granule can clear. A scratch copy in which the clears override the write
fails the first sub-case again. A scratch copy that never marks a merged
granule passed all four sub-cases, so a fifth was written for it.

The fifth sub-case (70ae438) completes 31 granules of one sector by merging,
sends a partial copy of each right behind the piece that completes it (while
the merged granule is still in the output register) and again later, and
then a second sector that needs 31 entries at once. On the scratch copy that
never marks a merged granule it fails::

   ERROR at 52119.7 ns: fragments: sector 6601/00/00000000000000c8 that needed 31 entries after the copies released 1 times, last status 4
   fragments: 241 records, 230 verified, 5 errors
   BENCH FAIL

With 16-byte merge packets the copy came after the output register had
emptied, and a scratch copy that did not block a partial of the granule in
that register then passed; the sub-case uses 8-byte packets so that it
fails. On df88412 all twelve runs pass (``fragments: 241 records, 231
verified, 0 errors``). Not covered: a copy that arrives while the merged
granule waits in the output register with the queue stalled, since partials
are held back then, and the rule's exception for a granule whose partial was
dropped while the buffer was full.

At the placement of df88412 (place-17, same report) the fragment buffer's
endpoints are all above zero::

   frag2: arrived_gate 32 cells worst 311.1 at u_fragment_buffer.g_arrived[17].u_gate.u_cell/ENA
   frag2: entry_valid 32 cells worst 325.2 at u_fragment_buffer.entry_valid[3]$_SDFFE_PN0P_/D
   frag2: entry_gate 32 cells worst 353.0 at u_fragment_buffer.g_entry[14].u_gate.u_cell/ENA

The design's worst paths at placement (clk_core -84.4 ps, clk_pkt -77.4 ps,
SS, ideal clocks) lie in the coverage unit, the tweak unit, the retire FIFO
and from the slot manager's free list to the ingress register's clock gate,
as on place-15. Its clock stage (cts-19, ``5_1_cts.log``) gives::

   cts-after-trim: SS clk_pkt insertion 694.5 ps skew 68.0 ps over 28352 registers
   cts-after-trim: SS clk_core insertion 583.4 ps skew 40.0 ps over 5222 registers
   cts-after-trim: SS clk_dma insertion 714.8 ps skew 53.0 ps over 636 registers

clk_dma's latest register is 0.8 ps over the 714 ps limit (placement
parasitics, an estimate). Its gated branch was already at 718 ps before
balancing (``clock: branch clk_gates_buf_133 clk_dma gates latest 718 ps``),
against 686 ps on cts-18, so the placement of that gate group, not the
balancing, set it. ``xts_top_cts19.png`` shows the placed spine. The repairs
after the tree was started on it: after its slew and load repair setup is
at -302.9 ps in clk_core and -247.4 ps in clk_pkt (cts-18: -294.2 and
-163.9), and its setup pass over 3,494 endpoints was stopped for the end of
the working session after printing its first line, as cts-18's had printed
nothing more in 106 minutes (cts-17's whole repair took about 75). Routing
and sign-off of this RTL are not yet run. cts-18, on 3ab3b3a, was stopped in
its setup repair when df88412 replaced its RTL.

Sub-cases six and seven
-----------------------

Two more sub-cases reach parts of the repair that the first five did not.
Each was run on a scratch copy of the RTL with exactly that part reverted,
where it fails with its own message, and on the RTL of df88412, where the
whole ``fragments`` run passes (Verilator 5.046, ``+test=fragments
+seed=1``, ``NUM_SLOTS`` = 32, the bench's only setting).

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Sub-case
     - Stream
     - Scratch copy that fails it
   * - Free behind a key load
     - As the first sub-case, with a key load to an unused index accepted
       one cycle ahead of the partials. The key expansion holds the
       partials about 14 ``clk_pkt`` cycles, and the record is swept from
       T + 5 to T + 24.
     - The clears override a write in the same cycle (``else if`` made
       ``if``). It fails at T + 16: ``sector a317/00/00000000000000c8 not
       released within 256 clk_pkt cycles of its last piece (free at T+16
       behind a key load)``.
   * - Give-back against a free
     - Granules 0 to 8 of an open sector hold an entry each. Granule k then
       arrives whole at T, while the record of a sector with a wrong guard
       is accepted at T + k. A last sector then needs all 32 entries.
     - The give-back loses to a free in the same cycle. It fails at
       T + 2: ``sector 6701/00/00000000000000c8 that needed every entry
       after give-backs against frees released 1 times, last status 4``.

On df88412 the run ends ``fragments: 292 records, 253 verified, 0 errors``
in 3.3 s (2.5 s before), and ``signoff run signoff/xts_top.toml --only
bench`` passes 15 of 15 items.

Three parts still have no sub-case:

- A partial and a whole copy of one granule in the same cycle. A scratch
  k-induction proof (SymbiYosys, on a copy of ``xts_aligner`` with its
  clock gates written as enables, not part of the project's checks) shows
  that the aligner never presents a partial and a row of the same slot,
  generation and granule in one cycle. It takes a piece only when its
  partial register is empty or empties at that edge, so a partial and a row
  seen together come from one piece. The term is not reachable from the
  ports, and a scratch copy without it passes the bench.
- A copy behind a merged granule with the queue stalled. A scratch stream
  reached that state (merged granule 0 of slot 11 held more than 20 cycles),
  but the copy cannot be taken while the queue stalls, and the granule's
  mark and the block of a partial of the granule in the output register each
  stop it alone. Scratch copies without either one passed.
- The dispatcher's context clear. A scratch copy with the old compare passes
  the bench. Its only effect at the ports in a sweep of the free against a
  context load was a record 4 ``clk_core`` cycles later (74 against 70 at
  T + 3). The repaired RTL itself spread from 68 to 72 cycles over the same
  offsets, because the free's history copy takes the slot table's port, and
  the interface bounds latency only without contention, so no check was
  written. The same sweep put some records of the repaired RTL at 8
  ``clk_dma`` cycles by the interface's latency formula, with a context miss
  and a nearby free. That is contention, for which the interface states no
  bound.

Entries of a decided sector (e17ac92)
-------------------------------------

A fourth legal stream released a sector with status 4 although it had
received every byte and its guard once. Sector s holds 31 of the 32
entries with one 8-byte partial in each of granules 0 to 30, and is then
decided while ``dma_ready`` is low, with status 3 by a key load for its
index or with status 4 at its expiry tick. A sector t that needs two entries
at once (granules 6 and 12) follows a few hundred cycles later. The buffer
gave an entry back only at its slot's free, which waits for the last beat of
the slot's record on the DMA link, so s's entries stayed held for as long as
the link stalled, although a decided sector's later pieces are dropped at
ingress. t's partial of granule 12 found the buffer full and was dropped.

The buffer now clears an entry in every cycle in which its slot is not open
(``stored_clear``), whatever decided the sector. A partial accepted in the
cycle in which its sector is decided is written with the slot still open
and cleared in the next cycle. Every freed slot has left the open state
before its free, so the compare with the freed slot and the buffer's free
ports are gone. The other shared stores that hold items of a slot were read
for the same form: the granule queue's rows reach the dispatcher, which
drops a row of a slot that is not open or whose generation differs, and the
retire FIFO's outputs make the same test; the coverage unit's, the slot
manager's and the ready records' per-slot state is indexed by the slot.

The sub-case (11b8892, committed ahead of the mend) runs the stream twice,
once for each way of deciding s, and checks that t is released verified
within the release latency once the link is free for it.
``+fragment_case=decided`` runs the sub-case alone. At 64 slots s and a
second sector s2 hold 63 of the 64 entries; the bench runs the design at its
default of 32, since sign-off's bench may not override a parameter, so the
64-slot runs use scratch copies of the bench and of ``xts_top`` with both
defaults set to 64. Verilator 5.046, ``+test=fragments +seed=1``, on the RTL
of 11b8892::

   ERROR at 70883.3 ns: fragments: sector 6810/00/00000000000000c8 that needed two entries after sectors decided with status 3 released 1 times, last status 4
   ERROR at 102711.7 ns: fragments: sector 6910/00/00000000000000c8 that needed two entries after sectors decided with status 4 released 1 times, last status 4
   fragments: 296 records, 253 verified, 8 errors
   BENCH FAIL

At 64 slots the same eight errors appear (``fragments: 6 records, 0
verified, 8 errors``). On e17ac92::

   fragments: sector 6810/00/00000000000000c8 released 1 clk_dma cycles after the link was free for it, record ahead 6800/00/0000000000000064
   fragments: sector 6910/00/00000000000000c8 released 1 clk_dma cycles after the link was free for it, record ahead 6900/00/0000000000000064
   fragments: 296 records, 255 verified, 0 errors
   BENCH PASS

and at 64 slots ``fragments: 6 records, 2 verified, 0 errors``. All twelve
bench runs pass, and ``signoff run signoff/xts_top.toml --only bench``
passes 15 of 15 items, with sector_cycles 39.2 and release_latency 7. The
``fragments`` run takes 4.6 s (3.3 s before), most of it the wait for s's
expiry tick. The bench's model of the buffer now gives a sector's entries
back when it decides the sector, and takes a status 4 record that waits on
the stalled link as that sector's expiry, since the stall stops the model's
timer short of the latest tick.

Synthesis of the top on e17ac92 gives 153,458 cells (152,284 on df88412),
the read of each entry's slot state costing about 1,200 cells.
