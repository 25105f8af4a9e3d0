Raynel-XTS design review
========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Every finding below was accepted and
the plan was changed as the fix column says. No requirement was eased. The
runs named ``test=...`` are testbench runs. Rows M1 to M3 are the rules
that model checking of the slot protocol and the coverage pipeline added,
and they were worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retransmitted granule of sector A retires after A's slot has gone
       to sector B and lands in B, which fails its guard.
     - high
     - A 2-bit generation travels with every in-flight item. Stale items are
       dropped where they meet the slot.
     - ``test=overlap``
   * - R2
     - A retransmission after release opens a new slot and gives a second
       record.
     - high
     - Slots are reused in freed order and released identities are kept in
       a history (see S5). The window and the outcome after it are stated.
     - ``test=overlap``
   * - R3
     - A 64-sector command with trailing PI fills every slot and stalls
       ingress with its PI behind, so every sector times out.
     - high
     - Interface rule: at most ``NUM_SLOTS`` open sectors, and PI next to
       its packet. The outcome of a stream that breaks it is stated.
     - ``test=pi_order``
   * - R4
     - ``dma_ready`` low for longer than the timeout turns complete sectors
       into timeouts, and a slot freed by expiry is overwritten mid-burst.
     - high
     - Timers run only while a sector is incomplete. An expired sector joins
       the release order and is freed after its status beat.
     - ``test=dma_stall``
   * - R5
     - The dividers start in any phase, so port timing is off by up to a
       ``clk_core`` period while STA passes.
     - high
     - Input ``div_sync`` restarts both dividers on a stated edge. The
       dividers are in no reset.
     - ``test=div_phase``
   * - R6
     - The top counts near 50,000 cells against a planned 38,000.
     - high
     - Clock gates on wide enabled registers, and a count by unit at the
       first synthesis. The planned size is corrected from it if still off.
     - runs/first-synthesis.rst
   * - R7
     - Seventeen interleaved commands with unaligned packets need more than
       16 fragment entries, so a complete sector times out.
     - high
     - The fragment buffer has ``NUM_SLOTS`` entries.
     - ``test=fragments``
   * - R8
     - At 24 slots the three banks are fully busy, and one queued write
       delays a release with no time to recover.
     - medium
     - ``NUM_SLOTS`` is 32 to 64 (four to eight banks) with the stated bank
       map.
     - runs/first-synthesis.rst
   * - R9
     - One-sector packets from interleaved commands need 48 cycles of tweak
       unit per sector against 44.
     - medium
     - Demand T0 goes first and drops a prefetch. One round a cycle is used
       if it closes at SS.
     - ``test=workload`` with one-sector packets
   * - R10
     - A prefetched T0 survives a key load to its index and is used by the
       next command, which fails its guard.
     - low
     - The prefetch matches key index and LBA, and a key load to its index
       discards it.
     - ``test=keys``
   * - S1
     - A new read that reuses tag and LBA hits the previous command's
       released entry and is dropped.
     - high
     - An 8-bit ``cmd`` in the descriptor is part of the CAM match.
     - ``test=reuse``
   * - S2
     - A duplicate in flight when its slot is freed meets the next sector
       with the same generation and corrupts it.
     - high
     - The generation advances when the slot is freed.
     - ``test=overlap``
   * - S3
     - DMA backpressure times out sectors whose bytes wait at ingress.
     - high
     - Every timer stops while ``dma_valid`` is high and ``dma_ready`` low.
     - ``test=dma_stall``
   * - S4
     - A key load changes the key of whole granules that are still queued.
     - high
     - The key load waits until no granule is queued, in a lane, in the
       coverage unit or in the crossing FIFO, and no T0 job is pending.
     - ``test=keys``
   * - S5
     - A closed CAM entry can be reused at once, so it covers no later
       allocations.
     - high
     - A history of the last ``NUM_SLOTS`` released identities is searched
       with the CAM.
     - ``test=reuse``
   * - S6
     - An asynchronous reset assertion drives flops with synchronous
       resets, which can go metastable.
     - high
     - A plain two-flop synchronizer and timed distribution, so assertion
       and release are synchronous.
     - ``test=resets``
   * - M1
     - A granule stays in a lane while its slot is freed four times by
       short-lived sectors, so the 2-bit generation wraps and the fourth
       sector accepts the stale granule.
     - high
     - A freed slot is allocated again no earlier than 64 ``clk_pkt``
       cycles after its free.
     - ``test=reuse``
   * - M2
     - A key load takes effect while a complete sector's granules are in
       lanes, and a retransmitted copy decrypted with the new key retires
       first and is accepted.
     - high
     - A key load waits until no granule is queued, in a lane, in the
       coverage unit or in the crossing FIFO.
     - ``test=keys``
   * - M3
     - A slot is freed in the cycle that the coverage unit accepts one of
       its granules, and the update lands in the next sector's cleared row.
     - high
     - Every bitmap and accumulator update checks the generation in the
       cycle it lands.
     - ``test=overlap`` (partly, the race is not visible at the ports)
