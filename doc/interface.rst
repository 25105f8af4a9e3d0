Raynel-XTS interface
====================

This document gives everything that you can see at the ports of ``xts_top``
and of ``xts_lane``, fully enough to verify the block from. The reference
model in ``model/reference`` follows it, and you can run it on a stream file
with ``python3 -m model.reference STREAM.json``.

Ports of xts_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - 1.0625 GHz clock, the only clock pin
   * - ``div_sync``
     - in
     - ``clk_core``
     - Restarts both dividers
   * - ``rst_core_n``, ``rst_pkt_n``, ``rst_dma_n``
     - in
     - any
     - Active-low resets, ANDed inside
   * - ``test_mode``
     - in
     - static
     - 1 gives every register ``clk_core`` (dividers bypassed)
   * - ``scan_en``
     - in
     - ``clk_core``
     - Scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - ``clk_core``
     - Chains. Lane l uses bits 2l+1 and 2l, the top uses bits 19:16.
   * - ``s_axis_tvalid``
     - in
     - ``clk_pkt``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - ``clk_pkt``
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata[255:0]``
     - in
     - ``clk_pkt``
     - Payload, byte i at bits 8i+7:8i
   * - ``s_axis_tkeep[31:0]``
     - in
     - ``clk_pkt``
     - Byte i kept when bit i is high
   * - ``s_axis_tlast``
     - in
     - ``clk_pkt``
     - Last beat of a packet
   * - ``s_axis_tuser[105:0]``
     - in
     - ``clk_pkt``
     - Descriptor, read on the first beat of a packet
   * - ``dma_valid``
     - out
     - ``clk_dma``
     - Beat valid
   * - ``dma_ready``
     - in
     - ``clk_dma``
     - Beat accepted when high with ``dma_valid``
   * - ``dma_data[511:0]``
     - out
     - ``clk_dma``
     - Sector bytes, byte i at bits 8i+7:8i
   * - ``dma_first``, ``dma_last``
     - out
     - ``clk_dma``
     - First and last beat of a record
   * - ``dma_tag[15:0]``, ``dma_lba[63:0]``
     - out
     - ``clk_dma``
     - Identity of the record's sector, on every beat
   * - ``dma_status[2:0]``
     - out
     - ``clk_dma``
     - Status of the record, on every beat

The parameter ``NUM_SLOTS`` is 32 to 64 in steps of 8 (default 32). The
staging memory has ``NUM_SLOTS / 8`` banks.

Ports of xts_lane
-----------------

.. list-table::
   :header-rows: 1
   :widths: 38 8 12 42

   * - Port
     - Dir
     - Clock
     - Function
   * - ``in_valid``, ``in_first``
     - in
     - ``clk_pkt``
     - Beat valid, first beat of a granule
   * - ``in_data[127:0]``
     - in
     - ``clk_pkt``
     - Ciphertext, then T0, then the round-10 data key
   * - ``in_slot[5:0]``, ``in_gen[1:0]``, ``in_granule[4:0]``
     - in
     - ``clk_pkt``
     - Slot, generation and granule index, read on the first beat
   * - ``in_ready``
     - out
     - ``clk_pkt``
     - Beat accepted when high with ``in_valid``
   * - ``out_valid``
     - out
     - ``clk_core``
     - Retirement valid
   * - ``out_data[127:0]``, ``out_crc[15:0]``
     - out
     - ``clk_core``
     - Plaintext and its weighted CRC contribution
   * - ``out_slot[5:0]``, ``out_gen[1:0]``, ``out_granule[4:0]``
     - out
     - ``clk_core``
     - Copied from the granule's first beat. Like ``out_data``, they are
       unknown until the first retirement and are read only with ``out_valid``.
   * - ``out_ready``
     - in
     - ``clk_core``
     - Retirement accepted when high with ``out_valid``
   * - ``clk_core``, ``clk_pkt``
     - in
     -
     - Clocks from the top's dividers
   * - ``rst_core_n``, ``rst_pkt_n``
     - in
     - own clock
     - The top's synchronized ``core_rst_n`` (the lane's own copy of it) and ``pkt_rst_n``
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     -
     - Test (``scan_out`` is tied 0 in RTL)

A granule crosses the lane input port as three consecutive accepted beats:
beat 1 (``in_first`` high) carries the ciphertext with slot, generation and
granule index, beat 2 carries T0, and beat 3 carries the round-10 data key.
A retirement holds every ``out_*`` value until ``out_ready`` is high.
``out_crc`` is the CRC-16 of the 16 plaintext bytes times x^(128(31-j)) mod G
for granule j, so the XOR of a sector's 32 contributions is the sector CRC.
The coverage unit may hold ``out_ready`` low in any cycle.

Ingress stream
--------------

A packet is a run of accepted beats that ends with ``s_axis_tlast``. Byte i of
a beat is ``s_axis_tdata[8i+7:8i]`` and is present when ``s_axis_tkeep[i]`` is
high. Every beat but the last of a packet keeps all 32 bytes, and the last
keeps bytes 0 to k-1. Payload byte p of a packet is byte p mod 32 of beat
p div 32.

Descriptor
~~~~~~~~~~

The descriptor is read from ``s_axis_tuser`` on the first beat of a packet
and ignored on the others.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``sop``
     - Must be high on the first beat
   * - 2:1
     - ``type``
     - 0 data, 1 protection information (PI), 2 key load, 3 reserved
   * - 8:3
     - ``key``
     - Key index
   * - 17:9
     - ``offset``
     - Byte offset in sector ``lba`` of payload byte 0
   * - 81:18
     - ``lba``
     - First sector
   * - 97:82
     - ``tag``
     - Command tag
   * - 105:98
     - ``cmd``
     - Command number, incremented by the parser each time it reuses a tag

The first beat after reset and the beat after every ``s_axis_tlast`` start a
packet. A packet whose first beat has ``sop`` low is dropped whole, up to and
including its ``s_axis_tlast``. A reserved packet (type 3) is dropped whole.
A beat is accepted under the same rules whatever its packet's fate.

``s_axis_tready`` is low while any domain is in reset and while the dispatch
queue is full. A key-load beat that waits to take effect, and a beat that needs
a slot when none can be allocated, are accepted and wait inside the block, and
``s_axis_tready`` goes low once the beats behind them fill the ingress
registers. You must accept such stalls at any beat.

Data packet
~~~~~~~~~~~

Payload byte p is byte (offset + p) of the run that starts at sector ``lba``.
It belongs to sector ``lba`` + (offset + p) div 512 (modulo 2^64) at byte
(offset + p) mod 512 of that sector. Granule j of a sector is bytes 16j to
16j + 15. The sector is identified by (tag, cmd, sector LBA).

The ``key`` field of a data packet is used only when the packet opens a
sector. A sector keeps the key index of the packet (data or PI) that opened
it.

PI packet
~~~~~~~~~

Tuple k is payload bytes 8k to 8k + 7 and belongs to sector ``lba`` + k of
the same tag and cmd. Its guard is {byte 8k, byte 8k + 1}, so byte 8k is the
guard's high byte. The other six bytes are ignored, the ``offset`` field is
taken as 0, and a trailing partial tuple of fewer than 8 bytes is ignored.

Key-load packet
~~~~~~~~~~~~~~~

A key-load packet is one beat. ``s_axis_tdata[127:0]`` is Key1 (the data key)
and ``s_axis_tdata[255:128]`` is Key2 (the tweak key). Both are in FIPS-197
byte order, so key byte i of Key1 is beat byte i and key byte i of Key2 is
beat byte 16 + i. The ``key`` field is the index (0 to 63).
``s_axis_tkeep`` is not read. Any further beats of the packet are accepted and
dropped. The key table stores Key2 and the round-10 round key of Key1, and
the index's valid flag is set.

Cryptography and CRC
--------------------

A 128-bit word holds bytes 0 to 15 with byte i at bits 8i+7:8i, and AES input
and output byte i (FIPS-197 in[i]) is that byte. The tweak follows IEEE Std
1619-2018, Section 5:

* T0 = AES-Enc(Key2, i), with i the sector LBA as a 128-bit little-endian
  number (byte 0 = LBA[7:0]).
* T_j = T0 times alpha to the power j for granule j. Multiply by alpha is
  {T[126:0], 1'b0} ^ (T[127] ? 128'h87 : 0) in this bit order.
* P = AES-Dec(Key1, C ^ T_j) ^ T_j.

The guard check uses the T10-DIF CRC-16: polynomial 0x8BB7, initial value 0,
no reflection, no final XOR, over the 512 plaintext bytes in order with the
MSB of each byte first. The check value of ASCII "123456789" is 0xD0DB. A
sector is verified when its CRC equals its guard.

DMA output
----------

A record is one sector. Once ``dma_valid`` is high, every ``dma_*`` output
holds until ``dma_ready`` is high.

.. list-table::
   :header-rows: 1

   * - Record
     - Beats
     - Data
   * - Verified (status 0)
     - 8, ``dma_first`` on beat 0, ``dma_last`` on beat 7
     - Beat k holds sector bytes 64k to 64k + 63, byte i at bits 8i+7:8i
   * - Error (status 1 to 4)
     - 1, with ``dma_first`` and ``dma_last`` both high
     - All zero

``dma_tag``, ``dma_lba`` and ``dma_status`` are valid on every beat. While
``dma_valid`` is low, ``dma_first``, ``dma_last`` and ``dma_status`` are 0,
and ``dma_data``, ``dma_tag`` and ``dma_lba`` hold their last beat, or are
unknown before the first beat after a reset.

.. list-table::
   :header-rows: 1

   * - ``dma_status``
     - Meaning
   * - 0
     - Verified
   * - 1
     - Guard mismatch
   * - 2
     - Key not loaded when the sector opened
   * - 3
     - Key reloaded while the sector was open
   * - 4
     - Timeout
   * - 5 to 7
     - Not used

Sectors
-------

Normal operation
~~~~~~~~~~~~~~~~

A sector is open from the acceptance of its first byte or its guard until all
512 bytes and its guard have been accepted at ingress, or until it is decided
(status 2 to 4). A sector whose bytes and guard have all been accepted is
complete.
It becomes ready when its 32 granules have passed the coverage unit, and it is
released in the order in which sectors became ready. When a sector is opened,
a slot is allocated from a FIFO of free slots. After reset the FIFO holds
slots 0, 1, 2 and so on in order, and every freed slot joins its tail. When no
slot is free, the beat that needs one is accepted and waits at ingress until
one is freed, and ``s_axis_tready`` goes low behind it. A piece of a decided
sector is dropped at ingress, and so is a partial copy of a granule that has
already arrived whole or been completed in the fragment buffer. A whole copy
of a granule of a complete sector is dropped at ingress once the sector's
granules have all been written to staging, and before that by the coverage
unit.

A slot is freed when the last beat of its record has been accepted on the DMA
link. Its generation (2 bits) advances in the same cycle, and every item still
in flight for the slot carries the old generation and is dropped where it
meets the slot's state. The slot joins the tail of the free FIFO and can be
allocated again no earlier than 64 ``clk_pkt`` cycles after its free. The
sector's (tag, cmd, LBA) enters the history, which keeps the last
``NUM_SLOTS`` released identities. A data or PI piece of an identity in the
history is dropped. A piece of an identity that has left the history opens a
new sector.

Interface rule
~~~~~~~~~~~~~~

You must keep at most ``NUM_SLOTS`` sectors open at any time, and send the PI
of a packet's sectors directly before or directly after that packet. Bytes
and PI tuples count in their order within a beat, so a beat that opens a
sector ahead of the bytes or guard that complete another holds one sector
more than before it. This matters when every slot is held, because a piece
that opens a sector waits at ingress for a free slot and the rest of its
beat waits with it. A stream
that breaks the rule stalls ingress until timeouts free slots. The oldest
open sector expires first, and every sector whose timer reaches 32 ticks on
the same prescaler tick expires with it. Each is released
with status 4, and its later pieces are dropped while it is in the history.
For example, a 33-sector command whose PI follows all its data times out
sector 0, and with it every sector that opened in the same prescaler period,
and the sectors that remain are verified when their PI arrives.

Timeout
~~~~~~~

A prescaler counts the ``clk_pkt`` cycles in which the DMA link is not stalled
(a stall is ``dma_valid`` high with ``dma_ready`` low) and ticks once every 256
such cycles. It starts at 0 when ``pkt_rst_n`` is released, which is within
two ``clk_dma`` cycles of the last reset pin rising, and its first tick ends
its 256th counted cycle. Each open sector's
timer starts at 0 when the sector's slot is allocated and counts ticks while
the sector is open. At 32 ticks the sector expires, which is after 7,937 to
8,192 counted ``clk_pkt`` cycles (14.9 to 15.4 us without stalls). A sector that opens
before the first tick after reset therefore expires at the tick that ends the
8,192nd counted cycle, and without contention its status beat is on the DMA
link at most 32 ``clk_pkt`` cycles later. An expired sector joins
the release order with status 4, and its slot is freed only after that beat is
accepted. DMA backpressure never makes a sector expire.

A sector's timer stops when the engine has written the last of its bytes to
staging, not when ingress accepts them. Without lane contention that is
about 25 ``clk_pkt`` cycles after ingress accepts the sector's last piece,
and later while its initial tweak waits behind other sectors' or its
granules wait in the granule queues for a lane. A sector whose last piece is
accepted at least 32 counted ``clk_pkt`` cycles before its expiry tick, with
the lanes free and no other sector waiting for its tweak, is never timed
out; one whose last piece is accepted closer to the tick, or later behind
other sectors' work, may be released with status 4.

Keys
~~~~

At reset every key-valid flag is cleared and the key table keeps its contents,
so you must load every key again. A sector that opens under a key index whose
flag is clear joins the release order at once with status 2. Its later
pieces are dropped, because they meet either its decided slot or the history.

The key-load beat is accepted and waits inside the block, and
``s_axis_tready`` goes low once the beats behind it fill the ingress
registers. The load waits until no granule is queued, in a lane, in the
coverage unit or in the crossing FIFO, and no T0 job (demand or prefetch) is
pending. It then writes the key table and sets the valid flag. Every sector
that is open under that key index joins the release order with status 3 at
once, and a prefetched T0 under that index is discarded. Sectors that are
complete but not yet released are not affected and use the old key. Sectors
that open afterwards use the new key.

Release latency
~~~~~~~~~~~~~~~

``INGRESS_TO_RETIRE`` is the fixed latency, in ``clk_core`` cycles and
without contention, from the ``clk_pkt`` edge that accepts the beat carrying a
sector's last payload bytes (its guard already sent) to the lane retirement of
its last granule.

``INGRESS_TO_RETIRE`` is 41 ``clk_core`` cycles, counted from the accepting
``clk_pkt`` edge to the ``clk_core`` edge at which the lane hands the granule
to the coverage unit (``out_valid`` and ``out_ready`` both high).

The release latency is measured from that accepting edge to the first
``dma_valid`` of the sector, less ``INGRESS_TO_RETIRE``, rounded up to whole
``clk_dma`` cycles. It is at most 7 ``clk_dma`` cycles.

Collisions
----------

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two copies of a granule retire in one cycle
     - The copy from the lowest-numbered lane is accepted and the other is
       dropped.
   * - Two copies of a granule in the update pipeline
     - The copy that reached C2 first is accepted. A later copy is dropped
       by the C3 bypass or by the bitmap bit. Exactly one contribution
       reaches the accumulator.
   * - Copies of a granule with different bytes
     - Which copy is kept is free, so your retransmissions must carry the
       same bytes.
   * - Fragment merge with overlapping bytes
     - The first copy of each byte is kept, and the rest are dropped.
   * - Partial granule when the fragment buffer is full
     - The partial is dropped, and its sector ends by timeout unless a
       later copy completes the granule.
   * - Partial granule that already arrived whole
     - Dropped at ingress without taking a fragment entry.
   * - Return of a fragment entry
     - An entry is given back when a merge completes its granule, when its
       granule arrives whole, and one ``clk_pkt`` cycle after its sector is
       decided (status 2 to 4), while the sector's record may still wait at
       the DMA port. A partial accepted in the cycle in which its sector is
       decided gives its entry back in the next cycle.
   * - Key load against open sectors
     - Open sectors under the index get status 3, in free order among
       themselves. Complete sectors keep the old key.
   * - Key load against queued granules and T0 jobs
     - The key load waits inside the block until no granule is queued, in a
       lane, in the coverage unit or in the crossing FIFO, and no T0 job is
       pending. A prefetched T0 under the index is discarded.
   * - Key load against the expiry tick of an open sector under its index
     - A sector whose tick comes before the load takes effect ends with
       status 4, otherwise with status 3. With nothing queued the load takes
       effect about 15 ``clk_pkt`` cycles after its beat, because the key is
       expanded first.
   * - Slot allocation against a free
     - A freed slot joins the tail of the free FIFO. It can be allocated
       64 ``clk_pkt`` cycles after its free at the earliest, and only after
       every slot ahead of it in the FIFO.
   * - Copy of a granule of a complete sector
     - A partial copy is dropped at ingress, because its granule has
       arrived whole or been completed, unless a partial of that granule was
       dropped while the fragment buffer was full. A whole copy is dropped at
       ingress once the sector's granules have all been written to staging,
       which every key load waits for, and before that by the coverage unit,
       which has already accepted the first copy.
   * - Item of a freed slot still in flight
     - Its generation differs from the slot's, and it is dropped where it
       meets the slot (dispatch, fragment buffer, coverage unit, staging
       write).
   * - Slot free against a C3 update of the same slot
     - The free wins, and the update is discarded.
   * - Slot free in the cycle of a C2 decision
     - The accepted item reaches C3 with the old generation and is
       discarded there.
   * - Staging write against a release read of one bank
     - Each bank serves its queue in arrival order. A ready record follows
       every staging write of its sector, so its reads follow the writes.
   * - PI tuple before its data
     - The tuple opens the sector, and the sector becomes ready with its
       32nd granule.
   * - PI tuple after its data
     - The sector becomes ready with the tuple, if all granules have passed
       the coverage unit, else with the last of them.
   * - Two PI tuples for one sector
     - The first guard is kept.
   * - Timeout against a late granule
     - A granule accepted after expiry is dropped at the decided slot or in
       the history. A granule still in a lane when the slot is freed is
       dropped by its generation. If the last piece is accepted less than
       32 counted ``clk_pkt`` cycles before the expiry tick, or waits for a
       lane until past it, either outcome is possible.
   * - Data for a released identity
     - Dropped while the identity is in the history. After it leaves, a
       new sector opens and normally ends by timeout.
   * - New command reusing tag and LBA
     - It has a new cmd, so it is a new sector and is released on its own.
   * - Several sectors ready in one cycle
     - The order among them is free.
   * - DMA stall against the slot timers
     - Every timer and the prescaler stop while ``dma_valid`` is high and
       ``dma_ready`` low, so a stall never causes a timeout.
   * - Reset pin falling during a transfer
     - The reset takes effect on ``clk_core`` edges after the synchronizer
       and reaches the other domains through timed registers. The transfer
       ends as the reset table below states.

Release order
~~~~~~~~~~~~~

Sectors are released in the order in which they became ready inside the
block. A sector decided at ingress (status 2, 3 or 4) is ready at once. A
sector completed by data is ready when its last granule passes the coverage
unit, so it can be overtaken by a sector decided at ingress during its time
in the dispatch queue and a lane, and by another sector whose granules take a
shorter path. The reference model lists records in the order of their
deciding beats. When you compare the output with the model, compare the
records as a set, and check the order only between records whose deciding
beats were accepted at least 256 ``clk_pkt`` cycles apart.

Reset
-----

Any one reset pin resets every domain, so a reset of one domain alone has the
same effect as all three. Hold each pin low for at least 16 ``clk_core``
cycles. You need not send ``div_sync`` again after a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - A pin falls
     - ``s_axis_tready`` and ``dma_valid`` are low at most 4 ``clk_dma``
       cycles later and stay low while any domain is in reset.
   * - During reset
     - Every open sector, fragment, queued granule, lane granule, ready
       record, history entry and timer is discarded without a record. The
       key-valid flags are cleared, and the key table keeps its contents.
       The dividers keep running in phase.
   * - A DMA record cut by reset
     - It is never resumed. The DMA engine must discard a record that has
       ``dma_first`` but no ``dma_last``.
   * - An ingress packet cut by reset
     - The next accepted beat starts a packet, so the parser must not resume
       the cut packet. If it does, the remainder is dropped by the ``sop``
       rule.
   * - Release
     - ``core_rst_n``, ``pkt_rst_n`` and ``dma_rst_n`` release on one
       ``clk_dma`` edge. ``s_axis_tready`` may be high in the first
       ``clk_pkt`` cycle after that, and a beat accepted then is handled
       normally. Slots are allocated from slot 0.

Clocks and div_sync
-------------------

The ``clk_core`` rising edge that samples ``div_sync`` high is edge 0.
``clk_pkt`` rises at ``clk_core`` edges 1, 3, 5 and so on, and ``clk_dma`` at
edges 1, 5, 9 and so on; at edge 1 each rises only if it was low, since the
block registers ``div_sync`` before its dividers and edge 0 may still be an
edge of the old phase. Hold ``div_sync`` high for one ``clk_core`` cycle. A
longer pulse restarts the dividers at each sampled edge. A pulse while the
block is out of reset also restarts them, and the block must then be reset
before it carries traffic again. The dividers are in
no reset, so send ``div_sync`` after power-up and after every scan shift,
before reset is released. With ``test_mode`` high, every register runs on
``clk_core``.

Rules from model checking
-------------------------

Each rule below was forced by a counterexample of the Murphi models. The
testbench covers M1 in ``test=reuse``, M2 in ``test=keys`` and M3 in
``test=overlap``.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - ID
     - Counterexample
     - Rule
   * - M1
     - A granule of slot 0 stays in a lane while slot 0 is freed four times,
       by short-lived sectors that end by timeout or status 2. The 2-bit
       generation comes back to the granule's value, and the granule is
       accepted by the fourth sector in the slot.
     - A freed slot is allocated again no earlier than 64 ``clk_pkt``
       cycles after its free. A granule spends at most 256 ``clk_core``
       cycles from dispatch to C3, so it meets its slot before three more
       frees. The testbench drives the fastest slot reuse that the ports
       allow (a run of sectors under an unloaded key while every other slot
       is open) and checks the 64-cycle spacing. The 256-cycle bound is not
       asserted in the RTL.
   * - M2
     - Sector A is complete at ingress with its granules in lanes. A key
       load to A's index takes effect, a retransmitted granule of A is
       dispatched with the new round-10 key, and it retires before the
       original copy. A is then released with plaintext from the wrong key.
     - A key load waits until no granule is queued, in a lane, in the
       coverage unit or in the crossing FIFO, and no T0 job is pending. The
       sector's granules have then all been written to staging, so the
       sector is no longer open, and a copy of it that arrives after the key
       load is dropped at ingress.
   * - M3
     - A slot is freed in the cycle in which C2 accepts a granule of it.
       The accepted item moves to C3 and sets a bit and an accumulator term
       in the cleared row, which belongs to the next sector.
     - An accepted item updates the bitmap, the accumulator and the staging
       bank only if its generation equals the slot's in the cycle of that
       update.

The models also check that the key-load hold, the C3 bypass, the
same-cycle lane comparison and the generation advance are each needed.
Without any one of them a model fails.
