Top, sixth pass
===============

The top built from e17ac92's RTL, which gives a fragment entry back in the
cycle after its slot leaves the open state (``fragment-buffer.rst``), on the
flow of f93589d. The build folder was empty at the start, so every stage of
both levels ran from synthesis. Figures at placement and after the tree rest
on estimated parasitics and on the typical-only SRAM views, so they are
estimates.

The lane, rebuilt from committed files
--------------------------------------

The lane's RTL and flow are those of route-10, and ``make lane-abstract``
built it again from synthesis (8 threads for routing and the ECO, 4 for the
rest, about 100 minutes beside a CI run). Its ECO stage (``5_eco.log``) gives
route-10's figures to the tenth of a picosecond, so its views are those
that signoff-lane-10 judged::

   eco: SS clk_core setup WNS 19.9 ps TNS 0.0 ps
   eco: SS clk_pkt setup WNS 50.5 ps TNS 0.0 ps
   eco: FF clk_core hold WNS 14.0 ps TNS 0.0 ps
   eco: FF clk_pkt hold WNS 11.9 ps TNS 0.0 ps
   eco: cells 25739 area 3299.3 um2 utilization 55.3%

Synthesis
---------

The top's synthesis of e17ac92 (``synth_stat.txt``) has 153,458 cells and
21,495.2 um2, 46.4% of it sequential, against 152,284 cells on df88412. The
read of each fragment entry's slot state adds about 1,200 cells.

Placement (place-19)
--------------------

``make top-place`` (4 threads, ``4_place.log``)::

   place: cells 172944 (RVT 150938, LVT 22006, SLVT 0, SLVT share 0.0%), macros 14
   place: rows 37.8% used
   place: clk_core WNS -82.4 ps TNS -48220.6 ps
   place: clk_pkt WNS -75.4 ps TNS -5418.9 ps
   place: clk_dma WNS 345.0 ps TNS 0.0 ps

Against place-18 on df88412 (171,574 cells, 37.6% of the rows, clk_core
-84.4 ps, clk_pkt -77.4 ps, SS, ideal clocks), the mend costs 1,370 placed
cells and no slack. The worst clk_core path ends at a register of the
tweak unit's S-boxes, and the worst clk_pkt path runs from the slot
manager's state to its pending status (``4_place_setup.rpt``). A scratch
session on ``4_place.odb`` (SS, placement parasitics) reads the fragment
buffer's endpoints, place-17's in parentheses::

   entries' valid flags        32 pins  worst +250.4 ps  (+325.2)
   entries' clock gates        32 pins  worst +345.8 ps  (+353.0)
   granule bits' clock gates   32 pins  worst +364.6 ps  (+311.1)

The valid flags lose 75 ps to the read of each entry's slot state and keep
250 ps. The worst clk_dma path in
the stage's report is the reset crossing from ``u_resets.staged_n`` to
``dma_rst_n`` (+345.0 ps); place-18's +53.9 ps path was not recorded, so
the two are not compared.
