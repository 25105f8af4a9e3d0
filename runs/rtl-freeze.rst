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
   * - none
     -
     -

Open against the frozen RTL
---------------------------

A scratch test on the top bench, not in the bench list, found a mismatch
with the interface's timeout rule. The interface says that a complete
sector never times out, and that only a last piece accepted in the cycle of
expiry may go either way. In the RTL a slot's timer runs until the staging
writes report the sector complete, about 20 ``clk_pkt`` cycles after
ingress accepts the last granule. A sector opened just before the first
prescaler tick after reset, with its last granule accepted at counted cycle
7,918, was verified; with it accepted at 7,920, still before the earliest
expiry of 7,937, it was released with status 4. Under lane contention the
gap can be longer, since a granule may wait in the queues before its lane
takes it. Either the interface must state the rule at the point where the
design decides completeness, or the RTL must stop the timer at ingress;
the second is an RTL change under the rule above and restarts the top's
flow. Until that is decided the case is not in the bench, and it is listed
here and in the README.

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
