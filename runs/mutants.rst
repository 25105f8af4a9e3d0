Mutants
=======

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14 of them. Both levels
pass. This record lists the survivors of the latest runs and what answers
each, because every survivor is owed a better test.

Top, ``signoff run signoff/xts_top.toml --only bench,mutants`` at 7bb9c80:
26 or more of 30 and 14 or more of 20 caught (``PASS mutants 2 of 2``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Status
   * - ``xts_staging.sv:53``, bit 1 of the constant in
       ``lane_sum[i] >= 4'(BANKS)`` inverted
     - Equivalent at NUM_SLOTS = 32. Every beat read starts in bank 0,
       because granule 4k of slot s lies in bank (32s + 4k) mod 4 = 0, so
       the left side never exceeds 3 and the wrap occurs only with five to
       seven banks. The prover could not run at the top, so it stays a
       survivor.
   * - ``xts_fragment_buffer.sv:99``, ``vacant`` stuck at 1 in the entry
       pick
     - Equivalent. The mutated term is entry 4's, and ``vacant_pick`` is 0
       whenever the buffer is full. The same fault in entry 0's term fails
       ``test=fragments``, which now fills all 32 entries and sends one
       more partial that must be dropped (cea8e2f).
   * - ``xts_phase.sv:28`` and ``:23`` in lanes 2 and 4, phase tracker
       faults
     - Answered by a simulation assertion in ``xts_phase``, which fails
       every run on these mutants. The sign-off mutation flow reads the RTL
       without assertions, so they stay survivors there. In zero-delay
       simulation these faults are otherwise invisible by construction.

Earlier top survivors at 8a63e8f (a T0-ready fault limited to one slot, and
the prescaler's lost reset) are caught since 68aa8f0 by ``test=pi_order``
and ``test=timeout``.

Lane, ``signoff run signoff/xts_lane.toml --only bench,mutants`` with the
lane unit bench as an extra bench: 27 caught, 1 hung, 2 survived of 30, and
18 of 20 in control logic. The top-level bench alone catches 24 of 30,
which is below the bar that binds at a release.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Status
   * - ``xts_lane_rounds.sv:49``, ``round_b[1]`` stuck at 0 in
       ``round_b == 4'd9``
     - Unreachable. The round counter is loaded with 0 or with the other
       thread's count plus one only while that count is not 9, so it stays
       between 0 and 9 and never reads 11. The prover did not settle it,
       because an output stall can hold an unreachable count.
   * - ``xts_phase.sv`` faults in the lane's phase tracker
     - As at the top.
   * - ``xts_lane_output.sv:130``, the reset of ``hold_valid`` lost
     - Caught by the unit bench's one-cycle reset pulse with an output
       held. That pulse is shorter than the specification's minimum reset
       length, so under the interface contract this mutant is equivalent.

At cea8e2f both levels pass the mutation check again: the top catches 28
of 30 and 18 of 20, the lane with its unit bench 28 of 30 and 18 of 20.

After the fragment buffer repair (3ab3b3a) the draw at the top took one
mutant from the new code. On the bench with the repair's first three
sub-cases, ``signoff run signoff/xts_top.toml --only
lock,design,bench,coverage,mutants`` passed, with that mutant among its
survivors::

   note: survivor 1 (all): rtl/xts_fragment_buffer.sv:168: u_fragment_buffer.entry_gen[49] inverted in 'write_entry[e] ? part_gen : entry_gen[e]', in the logic of u_fragment_buffer.next_gen (Yosys's $mux, pin A, bit 1 of 2)

It keeps one entry from being given back when its granule arrives whole,
which no sub-case then needed. The fourth sub-case (177962d) fills the
buffer after 31 entries must have been given back. The same check at
177962d caught it: 29 of 30 and 19 of 20 caught, with one mutant of each
draw proved equivalent (``xts_staging.sv:53``, and
``xts_fragment_buffer.sv:161`` with ``vacant`` stuck at 1), and the two
phase-tracker faults of lanes 2 and 4 (``xts_phase.sv:28`` and ``:23``)
survive as above (``PASS mutants 2 of 2``).

At 70ae438 (df88412's RTL, five fragment sub-cases), in the CI run of
that commit, the draw took three mutants from the new code, all caught
(``xts_fragment_buffer.sv:174``, ``row_current[1]`` inverted in an entry's
clear; a granule bits' clock gate enable stuck at 0; and
``xts_fragment_buffer.sv:95``, the gate's clearing term stuck at 0). The
counts are again 29 of 30 and 19 of 20, with ``xts_staging.sv:53`` and
``xts_fragment_buffer.sv:164`` (``vacant`` stuck at 1) proved equivalent
and the two phase-tracker faults surviving.

The top-level bench alone is below the release bar. Read from the lane's
mutant table of the whole lane run at ea6e0f2
(``build/signoff/xts_lane/mutants/mutants.csv``), where the lane unit bench
caught every mutant that the top bench missed, the top bench alone catches
24 of the 30 drawn over all modules and 14 of the 20 drawn in control
logic. An earlier version of this record mixed the two draws.

.. list-table::
   :header-rows: 1

   * - Draw
     - Missed by the top bench alone
     - Status
   * - all, #4
     - ``xts_lane_rounds.sv:50``, ``retire_valid`` stuck at 1 in the stall
     - Invisible at the ports. The mutated loop also stalls with both
       output registers full and no granule finishing, which the top's
       tests reach often (workload 235 lane cycles, overlap 2,302). It only
       delays the loop: no granule is lost or altered, and the sector rate
       of ``test=workload`` over seeds 1 to 40 moves by -3.0 to +2.5
       cycles with no trend. The lane unit bench catches it by its
       throughput check.
   * - all, #8
     - ``xts_phase.sv:19``, phase tracker
     - As at the top (simulation assertion only).
   * - all, #14
     - ``xts_lane_output.sv:130``, reset of ``hold_valid`` lost
     - Equivalent under the reset length of the interface (above).
   * - all, #17
     - ``xts_lane_rounds.sv:49``
     - Unreachable (above).
   * - all, #19 and #20
     - ``xts_lane_output.sv:139``, a bit of ``partial_products`` inverted
     - Equivalent at the top. Bit 16i+k adds the same constant, x^(i+k)
       mod the CRC polynomial, to every granule's term, and the coverage
       unit sums exactly 32 terms a sector, so they cancel. The lane unit
       bench sees the wrong term of each granule.
   * - control, #92 and #106
     - ``xts_phase.sv``
     - As at the top.
   * - control, #93
     - ``xts_lane_output.sv:104``, ``!hold_valid`` inverted in
       ``retire_ready``
     - Caught by the lane-hold part of ``test=dma_stall`` (below).
   * - control, #95 and #101
     - ``xts_lane_input.sv:45`` and ``:114``
     - Equivalent under the dispatcher, which always sends three beats and
       holds the tag fields.
   * - control, #96
     - ``xts_lane_prep.sv:57``
     - A phase fault, invisible in zero-delay simulation.

The ``test=dma_stall`` run ends with a lane-hold part (``run_lane_hold``,
which ``+test=lane_hold`` also runs alone). It queues 16 ready sectors
behind a stalled DMA link, opens 16 more by their PI, releases the link,
and then loads the open sectors in rounds of 40 single granules that all
fall in staging bank 0 (granule 4k of every slot), a pause of 9 to 11
``clk_pkt`` cycles and 8 three-granule packets. The bank-0 writes queue
behind the release reads, so the coverage unit holds each lane's
retirement, and a lane's output register is held for up to 37 cycles (19
at most in the other tests). Every sector must be released once with
status 0. The part runs inside ``test=dma_stall`` because the sign-off
design check allows at most 12 bench runs, and a 13th run failed it.

On hand-made copies of the RTL outside the repository, built as the
sign-off bench builds it with Verilator, the part alone failed on #93 for
seeds 1 to 8 and passed on the clean RTL and on #4, #19 and #20. Inside
``test=dma_stall`` it fails on #93 for seeds 1 and 2 (a ready record
overtaken by one decided 256 or more ``clk_pkt`` cycles later, then seven
decided sectors never released) and passes on the clean RTL (98 records
verified). ``signoff run signoff/xts_top.toml --only lock,design,bench``
passed with it (15 of 15 bench items). The mutation check itself was not
run again, so the counts above are read from the table, and with this part
the top bench alone should catch 15 of 20 in control logic and still 24 of
30 over all modules. None of the six misses in the 30 can be reached at the
top's ports, so the top bench alone cannot meet the release bar of 26 on
this draw. The lane's own check runs with its unit bench, which catches
them.

The part's catch depends on the lane's present timing: on the clean RTL no
two granules started one cycle apart, and the mutated lane reaches the
fault through its own extra stalls. Some stimulus settings tried in a
scratch copy caught nothing, so a timing change in the dispatcher, the
lane's preparation or the coverage unit can move the window.
