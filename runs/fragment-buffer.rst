Fragment buffer repair
======================

Three legal streams released a sector that had received all 512 bytes and
its guard once with status 4 at its timeout instead of verified. Each is
now a sub-case of the bench's ``test=fragments``. All three were in
``xts_top``; the lane is not affected and its RTL did not change.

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
being loaded; no test reaches that cycle.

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
