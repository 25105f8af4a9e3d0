First synthesis
===============

Both levels were synthesized at full size with ``NUM_SLOTS`` = 32, mapped
to the ASAP7 RVT and LVT libraries at SS by ``make lane-synth top-synth``
(flat below each level, 941 ps clock target). The SRAM views are typical
only, so every area figure that includes them is an estimate.

.. list-table:: Mapped cells (flow synthesis)
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Planned cells
     - Size bar (1.5 times planned)
   * - ``xts_lane``
     - 24,979
     - 2,510
     - 52,000
     - met
   * - ``xts_top`` (lanes as black boxes)
     - 157,929
     - 30,024
     - 38,000
     - missed by 100,929
   * - Total placed, eight lanes and the top
     - 367,888
     -
     - 227,000
     -

The top was counted unit by unit in a hierarchical Yosys run on generic
gates, before technology mapping. These counts show where the cells go, and
they are not comparable one for one with mapped cells.

.. list-table:: Top units, generic gates
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops
   * - slot manager (lookup, history, timers, generations, free list)
     - 33,000
     - 7,300
   * - coverage unit (eight retirements, bitmap, accumulators)
     - 25,200
     -
   * - fragment buffer (32 entries)
     - 17,000
     -
   * - granule queue (16 rows of two granules)
     - 14,500
     -
   * - dispatcher
     - 12,000
     -
   * - release path, staging banks and DMA port
     - 16,000 (mapped)
     - 4,777
   * - every other unit
     - under 4,000 each
     -

After the pipelining of trial-2 (top-pipelining.rst) the top synthesizes to
143,716 cells with 33,164 flip-flops, because clock gates replaced hold
muxes on wide registers. At 8c258b0, with the retirement count registered,
it synthesizes to 144,447 cells (``build/flow/top/synth_stat.txt``).

The specification estimates 19,000 cells at the top and the design review about
50,000 (finding R6). The count is three times that. The flip-flops alone
(30,024 mapped) already exceed the planned 38,000 cells, and they come
from the state that the specification puts in flops: the slot lookup with its
history, the fragment entries, the granule queue and the staging landing
registers.

``NUM_SLOTS`` is at its lowest supported value, so it can only raise the
count. The planned size of 227,000 cells is therefore not reachable with
this architecture at 32 slots, and ``NUM_SLOTS`` stays at 32. No logic was
added or removed to approach a size. The size miss is listed in
signoff/pending with its figure.

Finding R8 (four to eight banks) is covered by the same run: four banks at
32 slots give the release path 9.0 to 9.3 ``clk_dma`` cycles a sector
against the 11 needed, in the release path's unit bench.
