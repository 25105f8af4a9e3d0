Top placement with timing repair
================================

Trial-4 placed the top without timing-driven passes or ``repair_timing``
and missed clk_core by 312.8 ps and clk_pkt by 187.6 ps. These runs add
repair at placement and decide the last RTL change for placement timing.
Slack is at SS with ideal clocks, 5% OCV and the specification's
uncertainty, from ``place:`` lines of ``build/flow/top/4_place.log``.

Trial-5: repair at placement
----------------------------

``repair_timing -setup -repair_tns 100`` at the top first ran 30 minutes
without finishing a pass. A stack sample showed it in the buffer-removal
move, estimating slews over every fanout::

   rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   rsz::UnbufferMove::doMove(sta::Path const*, float)
   rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

With ``-skip_buffer_removal`` the repair took 14 minutes and left 311
endpoints failing::

   place: clk_core WNS -61.4 ps TNS -3354.0 ps
   place: clk_pkt WNS -24.4 ps TNS -485.5 ps
   place: clk_dma WNS 52.6 ps TNS 0.0 ps

The worst path ran from lane 0's ``out_valid`` pin across 150 ps of spine
wire into the coverage unit's retirement count (``u_coverage.retired``),
an eight-input population count and a 6-bit add in the same cycle.

Trial-6: logic-mapping buffers removed
--------------------------------------

Logic mapping leaves its fanout buffers as chains of ten loads a stage
(seven BUFx2 in series behind ``u_granule_queue.head[1]``). The floorplan
removed all 12,742 of them, so that repair would rebuild the trees from the
placement. It did worse: ``repair_design`` rebuilt them for slew alone and
the repair ended at clk_core -172.4 ps and clk_pkt -146.6 ps. The buffers
were kept (a1fbc56).

Trial-7: retirement count registered
------------------------------------

The coverage unit now counts retirements from a register of the capture
vector, a cycle late (8c258b0). A capture still in that register holds
``quiet`` low, so the key-load wait stays safe. The top bench passes all
twelve runs with the change.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS
     - clk_pkt WNS
     - clk_dma WNS
     - Failing endpoints
   * - trial-4
     - -312.8 ps
     - -187.6 ps
     - +560.8 ps
     - 4,012 before any repair
   * - trial-5
     - -61.4 ps
     - -24.4 ps
     - +52.6 ps
     - 311
   * - trial-6
     - -172.4 ps
     - -146.6 ps
     - +552.5 ps
     - not counted
   * - trial-7
     - -19.5 ps
     - +2.4 ps
     - +428.0 ps
     - 165

Trial-7 meets the placement target of -47 ps. Its worst path is now lane
0's scan output to the ``scan_out[0]`` pin, against the half-cycle budget
that the functional mode keeps on the scan pins. The run placed 157,920
cells (18,919 LVT, no SLVT) at 69.2% of the spine's rows. It read the lane
abstract of the previous lane route, so the top was placed again on the
new lane abstract before its clock tree (see runs.rst).
