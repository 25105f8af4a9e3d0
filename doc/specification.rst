Raynel-XTS specification
========================

Raynel-XTS is the receive-side XTS-AES-128 decrypt and verify engine of one
100 GbE port of the DPU. You give it NVMe-oF payload from the transport parser
over a 256-bit AXI4-Stream. It decrypts every 512-byte sector, checks the
sector's T10-DIF guard, and passes only verified sectors to the DMA engine over
a 512-bit valid/ready link. A sector that fails, or that cannot be completed,
is reported as one status beat. The block is built in ASAP7 at 1.0625 GHz as
eight copies of one hardened lane partition (``xts_lane``) and a top level
(``xts_top``) that holds the shared units and all six SRAMs.

You will find the ports, formats and every rule that the testbench checks in
the interface document, and what DPU integration needs in the integration
notes.

Function
--------

Payload lands out of order, and a retransmission may overlap bytes that have
already landed. The block holds up to ``NUM_SLOTS`` sectors at once, and you
set ``NUM_SLOTS`` from 32 to 64 in steps of 8 (default 32). A sector takes a
slot when its first byte or its guard arrives and keeps it until its record
has left the DMA port. It is open until all 512 bytes and its guard have
arrived. The first copy of every granule (16 bytes) is
accepted and later copies are dropped. Sectors leave in the order in which
they became ready, as eight plaintext beats when the CRC of the plaintext
equals the guard, or as one status beat otherwise.

The block sustains one sector every 44 ``clk_core`` cycles (98.9 Gb/s of
payload), and a sector whose last granule leaves a lane reaches the DMA port
within 7 ``clk_dma`` cycles when nothing else contends.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - Ingress
     - ``clk_pkt``
     - Registers each beat and its descriptor, applies backpressure, and
       holds a key-load packet until it may take effect.
   * - Aligner
     - ``clk_pkt``
     - Rotates each beat by the payload position modulo 16 and keeps a
       16-byte residue, so that it emits up to two whole granules a cycle
       with their sector and granule index.
   * - Fragment buffer
     - ``clk_pkt``
     - ``NUM_SLOTS`` entries of slot, generation, granule, 16 data bytes
       and a byte mask. It merges the partial first and last granules of
       packets, keeping the first copy of each byte. A bit for each granule
       of each open slot marks granules that arrived whole or were completed
       here. A partial of a marked granule takes no entry. An entry is
       given back when a merge completes its granule, when its granule
       arrives whole, and in the cycle after its slot leaves the open
       state, whatever decided the sector.
   * - Slot manager
     - ``clk_pkt``
     - Looks up (tag, cmd, LBA) in the slot CAM and in the history of
       released sectors, allocates slots from the free FIFO, keeps the
       per-slot timers and arrival state, and starts T0 jobs.
   * - Tweak unit
     - ``clk_core``
     - One AES-128 encrypt datapath. It computes T0 for demand and prefetch
       jobs and expands loaded keys to the data key's round-10 key.
   * - Key table
     - ``clk_pkt``
     - 64 entries of tweak key and round-10 data key, with one valid flag
       per entry in flops.
   * - Slot table
     - ``clk_pkt``
     - One entry per slot: T0, LBA, tag, cmd, guard and key index.
   * - Dispatcher
     - ``clk_pkt``
     - Sends up to two full granules a cycle, in the order they became
       full, to lanes with a free input entry, as three beats each.
   * - Lane (8)
     - ``clk_core``
     - Iterative AES-128 decrypt, granule tweak T0 times alpha to the
       power j, and the position-weighted CRC contribution of the
       plaintext.
   * - Coverage unit
     - ``clk_core``
     - Takes up to eight retirements a cycle, accepts the first copy of
       each granule, keeps the bitmap and CRC accumulator of every slot,
       and writes accepted plaintext to the staging banks.
   * - Staging banks
     - ``clk_pkt``
     - ``NUM_SLOTS / 8`` banks of 256 granules, each behind one access
       queue for writes and release reads in arrival order.
   * - Release engine and DMA port
     - ``clk_dma``
     - Takes ready sectors in order, compares accumulator and guard,
       streams eight beats or one status beat, and frees the slot.

Data flow
---------

A data beat enters the ingress register. The slot manager resolves each
sector that the beat touches with one CAM search of the open slots and the
history. A miss allocates the slot at the head of the free FIFO, writes its
slot table entry, and asks the tweak unit for T0, the AES-128 encryption of
the LBA under the tweak key. When a packet enters sector n, the slot manager
also starts T0 of sector n + 1 under the same key index into a one-entry
prefetch register. Demand jobs go first, and a waiting demand job drops a
prefetch in progress.

The aligner cuts the payload into granules. Whole granules go to the dispatch
queue. The partial first and last granules of a packet go to the fragment
buffer, and an entry that becomes complete joins the dispatch queue as a whole
granule. Granules wait in the queue until their sector's T0 and round-10 key
are known. Each carries its slot and the slot's 2-bit generation.

A granule crosses the lane input port in three beats: ciphertext with slot,
generation and granule index, then T0, then the round-10 data key. The lane
runs a two-stage round loop with two granules in flight and takes 20
``clk_core`` cycles for ten rounds. It derives the round keys backwards from
the round-10 key. The tweak multiply and the CRC with its weight
x^(128(31-j)) mod G are pipelined outside the loop.

The coverage unit accepts the first copy of each granule in a three-stage
update pipeline. It sets the granule's bitmap bit, XORs the CRC contribution
into the slot's accumulator and writes the plaintext to the staging bank. It
drops every later copy and every copy whose generation differs from the
slot's. A sector is ready when all 32 bitmap bits are set, its guard is
present and no error has been decided for it. The front end
issues the ready record once every staging write of the sector has been
accepted.

The release engine takes ready records in order, compares the accumulator
with the guard, and reads the 32 granules of a verified sector into eight
512-bit beats, or sends one status beat. When the last beat is accepted on the
DMA link, it gives ``free_valid``. The front end then clears the slot's bitmap
row and accumulator, advances its generation, pushes its
identity into the history, and appends the slot to the free FIFO. The slot
can be allocated again 64 ``clk_pkt`` cycles later at the earliest. Together
with the bound of 256 ``clk_core`` cycles from dispatch to C3, this keeps a
granule from meeting its slot after the 2-bit generation has wrapped.

Coverage update pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Action
   * - C1
     - Registers up to eight retirements (slot, generation, granule, CRC,
       plaintext).
   * - C2
     - Reads each slot's generation and bitmap bit from flops. A retirement
       is dropped if its generation differs, the bit is set, a
       lower-numbered lane in the same cycle carries the same slot and
       granule, or C3 holds an accepted copy of the same slot and granule.
       The last comparison is the only bypass.
   * - C3
     - Sets the accepted bits, XORs the accepted contributions into the
       accumulators (up to eight into one), and issues the staging writes.

A slot free clears the row and advances the generation in one cycle, and it
takes priority over a C3 update of the same slot in that cycle. C3 also
compares each accepted item's generation with the slot's again, because a
free in the cycle of the C2 decision has advanced it since. Items in C1 then
carry the old generation and are dropped at C2. A lane whose retirement
cannot be taken yet is held through its ``out_ready``.

An implementation may merge or split these stages, provided that it gives the
same outcomes: the lowest lane wins in one cycle, a copy accepted earlier
wins across cycles, and every update of the bitmap, the accumulator and the
staging bank checks the generation in the cycle in which it lands.

Memories
--------

Every SRAM is single-ported without a write mask, so a partial update is a
read-modify-write of the whole word, serialized per word.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Memory
     - Macro
     - Count
     - Contents
   * - Staging bank
     - ``fakeram_256x128``
     - ``NUM_SLOTS / 8``
     - Plaintext. Granule g of slot s is in bank (32s + g) mod N at address
       (32s + g) div N, for N banks.
   * - Key table
     - ``fakeram7_64x256``
     - 1
     - Tweak key (bits 127:0) and round-10 data key (bits 255:128), by key
       index.
   * - Slot table
     - ``fakeram7_64x256``
     - 1
     - T0, LBA, tag, cmd, guard and key index, by slot.

The bitmap, accumulators, guard-present flags, generations, key-valid flags,
slot CAM, history and timers stay in flops. Four banks hold 1,024 granules,
which is 32 slots of 32 granules. Granules 4k to 4k + 3 of a sector lie in
four different banks, so each 512-bit beat reads every bank once at
``NUM_SLOTS`` = 32. Each bank sees 8 writes and 8 reads per sector against 22
``clk_pkt`` cycles, which leaves idle cycles to absorb a write queued ahead of
a release read.

Clocking
--------

``clk_core`` is the only clock pin. ``xts_clocks`` divides it into
``clk_pkt`` (divide by 2) and ``clk_dma`` (divide by 4), each followed by a
bypass mux. With ``test_mode`` high, all three clocks are ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``clk_core``
     - 1.0625 GHz
     - 941.2 ps
     - Lane round loops, tweak unit, coverage unit
   * - ``clk_pkt``
     - 531.25 MHz
     - 1,882.4 ps
     - Ingress to dispatcher, tables, staging banks, lane input ports
   * - ``clk_dma``
     - 265.625 MHz
     - 3,764.8 ps
     - Release engine, DMA port

The dividers have no reset. The ``clk_core`` rising edge that samples
``div_sync`` high is edge 0. A register takes ``div_sync`` first, and at edge 1
each divider is set to the state that it holds after edge 1 of its regular
count: ``clk_pkt`` is high after edges 1, 3, 5 and so on and rises there
(at edge 1 unless it was already high), and ``clk_dma`` is high after edges
1 and 2 of every four and rises at edges 1, 5, 9 and so on (at edge 1 unless
it was already high). Every ``clk_dma`` edge is therefore also a ``clk_pkt``
and a ``clk_core`` edge. Edge 0 may itself be a divided-clock edge of the
old phase. The chip clock
controller sends ``div_sync`` to every divider of the PLL, so the block's
divided clocks rise together with the neighbors' own taps.

All three clocks are synchronous, and every crossing is timed at its real
ratio as a single-cycle path of the faster clock. Two rules keep zero-delay
simulation and static timing in agreement:

* A register that a slower clock reads changes only at edges of its own clock
  at which the slower clock does not rise. ``xts_phase`` gives
  ``slow_edge_next``, high in the fast cycle whose closing edge is also a slow
  edge, and such a register updates only while it is low.
* A slower register that a faster clock reads may change at any of its edges.
  The faster side sees each value for RATIO of its cycles and acts on it once,
  for example only while ``slow_edge_next`` is high.

No multicycle path and no false path is used between the clocks.

Resets
------

The pins ``rst_core_n``, ``rst_pkt_n`` and ``rst_dma_n`` are ANDed, because
every open sector has state in all three domains. The AND passes through a
two-flop synchronizer in ``clk_core`` (``xts_sync``, without asynchronous
clear). ``xts_resets`` then distributes it through timed registers as
``core_rst_n``, ``pkt_rst_n`` and ``dma_rst_n``, so both assertion and release
are synchronous, and all three release on one ``clk_dma`` edge. Each lane
takes its clk_core reset from a copy of ``core_rst_n`` of its own
(``lane_core_rst_n``), loaded on the same edge and placed beside the lane. Every flop
resets synchronously. The dividers are in no reset.

The minimum length at the pins is 16 ``clk_core`` cycles. The synchronized
reset is low for as long as the pin, and 16 ``clk_core`` cycles always contain
four ``clk_dma`` edges, so every domain spends at least four ``clk_dma``
cycles in reset. That clears the longest handshake between the domains, in
which a ``clk_dma`` value is held for four ``clk_core`` cycles, and lets the
``xts_phase`` trackers restart together on the release edge. The interface
document states what you see at the ports during and after a reset.

Floorplan
---------

The top is a 2:1 rectangle, wide in x. Lanes 0 to 3 stand in the north row
(orientation R0) and lanes 4 to 7 in the south row (MX), with their pin edges
facing a spine that runs west to east through the middle. The spine holds all
top logic and SRAMs in data-flow order: ingress, slot manager, fragment
buffer, both tables and the tweak unit at the west end beside the ingress
pins, the dispatcher west of centre, the coverage unit at the centre, the
staging banks in the east third with their pins facing the access queues, and
the release engine and DMA port at the east end.

The clock, reset and test pins are at the centre of the south edge. Their
nets reach the spine through the channel between lanes 5 and 6, and the
dividers and the clock root sit just north of that channel. On each lane the
input pins are on the west half of the spine edge, the output pins on the
east half and the clock pins in the middle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Derivation
   * - Lane, 122.256 x 51.840 um
     - The synthesized lane has 3,202 um² of cells with its scan flops. The
       tree, repair and hold buffers add about 4%, and the core is sized
       for 58% after that, about 5,740 um². The outline is 5:2 with the
       long edge on the spine, on steps of 0.432 um and 2.16 um so that the
       lane's grid lands on the top's, with 1.08 um around the core.
   * - Die, 526.716 x 263.358 um
     - Width is four lanes and three channels of 11.51 um with a 1.08 um
       margin. The height is half the width.
   * - Spine, 156 um
     - Die height less two lanes and their margins. A staging bank is
       16.72 x 84 um, so the spine needs at least 95 um. The top's logic
       needs more: its buses run west to east inside the spine, since the
       lanes block M1 to M6, and a 102 um spine (7:4 lanes) left 36,000
       horizontal global-routing overflows after placement.
   * - Spine area
     - About 524 x 156 um, or 81,800 um² of rows. It holds 5,620 um² of
       staging banks and 3,110 um² of tables, and the top's cells fill
       about a third of the rest after placement.

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's
power mesh, which joins the lanes' M6 straps through M7.

Budgets
-------

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Need per sector
     - Capacity in 44 ``clk_core`` cycles
   * - Lane threads (16)
     - 32 granules x 20 cycles = 640
     - 16 x 44 = 704 thread-cycles
   * - Ingress
     - 17 beats (16 data, 1 PI share)
     - 22 ``clk_pkt`` cycles
   * - Dispatch
     - 32 granules
     - 44 at two a ``clk_pkt`` cycle
   * - Each staging bank (four)
     - 8 writes and 8 reads
     - 22 accesses
   * - DMA link
     - 8 beats
     - 11 ``clk_dma`` cycles
   * - Tweak unit
     - one demand T0, 12 cycles at one round a cycle, 24 at two
     - 44 cycles, with a prefetch only in idle cycles

Timing per stage
~~~~~~~~~~~~~~~~

Each figure is the period less setup uncertainty, 5% OCV derate, a clock to
output of about 110 ps and a setup of about 35 ps at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - Stage
     - Period
     - Logic and wire
   * - Lane round-loop stage, coverage stage, tweak round
     - 941.2 ps
     - about 720 ps
   * - ``clk_pkt`` stage, including SRAM access
     - 1,882.4 ps
     - about 1,590 ps
   * - ``clk_dma`` stage
     - 3,764.8 ps
     - about 3,320 ps
   * - Crossing ``clk_pkt`` to ``clk_core`` or back
     - 941.2 ps
     - about 720 ps
   * - Crossing ``clk_dma`` to ``clk_pkt`` or back
     - 1,882.4 ps
     - about 1,590 ps

The inverse S-box is the longest part of the round loop. The tweak unit runs
one forward round a cycle if that closes at SS, and two otherwise.

.. list-table::
   :header-rows: 1

   * - Port group
     - External delay
     - Left inside the block
   * - Ingress inputs
     - 750 ps input
     - 1,882.4 - 750 - 56 = 1,076 ps to the first register
   * - ``s_axis_tready``
     - 850 ps output
     - 1,882.4 - 850 - 56 = 976 ps from the clock edge, driven by a flop
   * - ``dma_*`` outputs
     - 1,880 ps output
     - 3,764.8 - 1,880 - 113 = 1,772 ps from the clock edge
   * - ``dma_ready``
     - 1,700 ps input
     - 3,764.8 - 1,700 - 113 = 1,952 ps to the first register

Release latency
~~~~~~~~~~~~~~~

The 7 ``clk_dma`` cycles from a lane retiring a sector's last granule to the
first beat are spent as three ``clk_core`` cycles in the coverage pipeline,
one ``clk_dma`` cycle to take the ready record and read the guard, two
``clk_pkt`` cycles for the bank read behind the last write, and one ``clk_dma``
cycle in the output register, about 4.5 to 5 ``clk_dma`` cycles in all.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The caps from the block pin are 595 ps to ``clk_core`` flops and 714 ps to
divided-clock flops and SRAMs, and the skew at every crossing register pair is
at most 100 ps. The divider and bypass mux take 130 to 160 ps, more than the
119 ps between the caps, so the divided trees must be shallower than the
``clk_core`` tree.

.. list-table::
   :header-rows: 1

   * - Segment
     - ``clk_core``
     - ``clk_pkt`` and ``clk_dma``
   * - Pin to clock root (shared trunk)
     - up to 250 ps
     - up to 250 ps
   * - Divider and bypass mux
     - none
     - 130 to 160 ps
   * - Tree below root or mux
     - 290 to 345 ps
     - 150 to 230 ps
   * - Latency at the flops
     - 540 to 595 ps
     - 560 to 640 ps

The window of 540 to 640 ps keeps every crossing pair within 100 ps and each
clock within its cap.

IR drop
~~~~~~~

The static IR-drop limit of 2.5% per rail is shared as 1.0% in the lane and
1.5% at the top, because a lane's drop adds to the top mesh's drop at the
lane's straps. The analysis assumes 5 mW per staging bank and 2 mW per table,
24 mW of macros at ``NUM_SLOTS`` = 32.

Test
----

Both modes (``func`` and ``shift``) are timed at both levels. In ``shift`` the
bypass muxes give every register ``clk_core`` at 100 MHz, and ``div_sync``
must be sent again before functional operation resumes. Every flop except the
reset synchronizers and the divider registers is on a chain. Each lane has two
chains and the top four, each on its own top port. A lane's chain takes its
``clk_pkt`` flops first and its ``clk_core`` flops last, so that its one hop
between the clocks goes from the later clock to the earlier. Clock gates sit behind
``xts_icg`` on the lane input entries, the idle round loop, the fragment
entries and the slot rows.

Model checking
--------------

The slot and granule protocol and the coverage update pipeline are checked in
Murphi (``make -C model``). Both models run at the smallest size at which
requests collide. On four threads the slot model explores about 12.4 million
states in about two minutes and the coverage model about 0.8 million states
in about 30 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Model
     - Covers
     - Leaves out
   * - Slot protocol (``model/slots.m``)
     - Two slots, two sectors of two granules, packets with overlaps and
       retransmissions, PI tuples, allocation in freed order, generation
       advanced at free, history of released identities, key load against
       open sectors and queued granules, timeouts, ready order, release and
       free.
     - Data bytes, fragments (a granule is whole or absent), the T0
       prefetch (each slot has one demand job, finished in any order), DMA
       stalls (a release may take any time), the
       exact timer count (expiry may happen at any step of an open sector),
       and the reuse delay, which is modelled by its effect: a slot is not
       freed while a granule in flight would alias its next generation.
   * - Coverage pipeline (``model/coverage.m``)
     - Two lanes, two slots of two granules, the C1 to C3 stages, bitmap,
       accumulator and generation tables, same-cycle and cross-stage
       duplicates, slot free while updates are in flight, a lane that keeps
       its retirement, and a stall of the whole pipeline while the staging
       write queue is full.
     - Plaintext and staging writes (the accumulator stands for every
       per-granule write), lane internals (a lane retires any granule of
       its choice), more than two lanes, the guard (a full row is ready),
       and the clock ratio to the ``clk_pkt`` side (a free may arrive in any
       cycle, for any slot, unless a granule in flight would alias). The
       deadlock check is trivial here, because the clock rule is always
       enabled and the only stall is the stated one.

Reference model
---------------

The Python reference model (``model/reference``) gives the expected DMA
records of an ingress stream. It uses its own AES-128 from FIPS-197 and needs
only the standard library. You run its self-test with
``python3 -m model.reference.selftest`` from the repository root. It checks
FIPS-197 Appendix C.1 and the round-10 key of Appendix A.1, IEEE Std
1619-2018 Annex B XTS-AES-128 vectors 1 and 2, the CRC-16/T10-DIF check value,
the lane CRC weights, and a set of streams, and it ends with a line
``N passed, M failed``. With ``--corrupt NAME`` it flips one bit of the named
stored figure (for example ``xts_vector1``) and must then fail.

``python3 -m model.reference STREAM.json [NUM_SLOTS]`` prints one JSON record
per line. The stream is a list of items:

.. list-table::
   :header-rows: 1

   * - Item
     - Fields
   * - Data, PI or key-load packet
     - ``type`` (0, 1 or 2), ``key``, ``tag``, ``cmd``, ``lba``, ``offset``,
       ``payload`` (hex), optional ``sop`` (default 1)
   * - Idle time with the DMA link running
     - ``"type": "idle"``, ``cycles`` (``clk_pkt``)
   * - Reset
     - ``"type": "reset"``

Time in the model is abstract. A sector is released as soon as it is decided,
and each record carries the position (packet, beat) of the beat that decided
it. The model is exact for a stream in which no sector times out, and the DMA
stall pattern does not change its output. A sector that would need a timeout
to free a slot is released with status 4 and the note "slots exhausted", and
a sector still open at the end of the stream with status 4 and the note "open
at end of stream". Idle gaps count towards the timeout, and a sector whose
count falls between 7,937 and 8,192 cycles carries the note "may time out".
