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
The top-level bench alone still catches 24 of 30 lane mutants, below the
release bar of 26. The six it misses are invisible at the top's ports: a
constant flipped in ``partial_products`` (``xts_lane_output.sv:139``)
changes every lane's CRC term alike, so the 32 terms of a sector cancel;
``xts_lane_input.sv:45`` and ``:114`` are equivalent under the dispatcher,
which always sends three beats and holds the tag fields; ``xts_lane_prep.sv:57``
is a phase fault invisible in zero-delay simulation; and
``xts_lane_rounds.sv:50`` and ``xts_lane_output.sv:104`` act only when the
round loop stalls for 18 cycles or more behind back-to-back retirements,
longer than any hold the bench produced (19 cycles at most, without
catching them). This miss stays open for the release.
