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
     - Open. The bank wrap of the write-lane address is only reached for
       some slot and granule pairs; a test that writes every granule of
       every slot through the second write port is needed.
   * - ``xts_fragment_buffer.sv:99``, ``vacant`` stuck at 1 in the entry
       pick
     - Open. It matters only when the fragment buffer is full, so a
       partial must meet a full buffer; the bench keeps at most 28 parked
       partials (``test=fragments``).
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
