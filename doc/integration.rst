Raynel-XTS integration
======================

The DPU carries four Raynel-XTS blocks, one for each 100 GbE port. Each block
sits between the port's NVMe-oF transport parser on its west edge and the DMA
engine across the die on its east edge. This page lists what you need to place
one in the DPU. Port functions and formats are in the interface document.

Clocks
------

Give the block ``clk_core`` from the chip PLL at 1.0625 GHz on the pin at the
centre of the south edge. The block makes ``clk_pkt`` and ``clk_dma`` itself,
and these must rise together with the divide-by-2 and divide-by-4 taps that
the parser and the DMA engine take from the same PLL.

* Drive ``div_sync`` from the chip clock controller with the pulse that it
  sends to every divider of the PLL. The ``clk_core`` edge that samples it
  high is edge 0, and both divided clocks are high after edge 1 and rise
  there unless they were high already; edge 0 may still be an edge of the
  old phase.
* Send ``div_sync`` after power-up and after every scan shift, before reset
  is released. A domain reset does not change the divider phase.
* Balance the chip clock tree so that ``clk_core`` arrives at the block pin
  with the same latency as at the neighbors' divider inputs. Inside the block,
  latency from the pin is at most 595 ps to ``clk_core`` flops and 714 ps to
  divided-clock flops and SRAMs, matching the neighbors.
* Hold ``test_mode`` at 0 in functional operation. At 1 every register runs on
  ``clk_core``, which is the scan mode at 100 MHz.

Resets
------

The three pins ``rst_core_n``, ``rst_pkt_n`` and ``rst_dma_n`` may be driven
asynchronously. Any one of them resets the whole block, and each must be held
low for at least 16 ``clk_core`` cycles with ``clk_core`` running. Within 4
``clk_dma`` cycles of a pin falling, ``s_axis_tready`` and ``dma_valid`` are
low. After a reset every key must be loaded again, and the DMA engine must
discard a record that was cut short (``dma_first`` without ``dma_last``).

Port timing
-----------

The budgets are given against the block's own divided clocks at the pins and
assume the neighbors' clocks are aligned by ``div_sync``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``s_axis_*`` inputs
     - west
     - ``clk_pkt``
     - 750 ps input delay
   * - ``s_axis_tready``
     - west
     - ``clk_pkt``
     - 850 ps output delay
   * - ``dma_*`` outputs
     - east
     - ``clk_dma``
     - 1,880 ps output delay
   * - ``dma_ready``
     - east
     - ``clk_dma``
     - 1,700 ps input delay
   * - Clock, reset and test pins
     - south centre
     - ``clk_core``
     - scan ports 2.0 ns in shift mode

Setup uncertainty is 28, 56 and 113 ps for ``clk_core``, ``clk_pkt`` and
``clk_dma``, and hold uncertainty is 10 ps. Timing holds at SS, 0.63 V, 100 C
with 5% OCV, and hold is also checked at FF.

Physical
--------

The block is a 2:1 rectangle of 526.716 x 263.358 um, with routing on M1 to M7
and its power mesh on M8 and M9. Connect the chip grid to the M8 and M9
straps. The static IR drop inside the block is at most 1.5% of the rail at the
top and 1.0% in each lane, within the chip's 2.5% per rail. Planned SRAM power
is 5 mW per staging bank and 2 mW per table.

Parser and DMA engine
---------------------

* The parser must keep at most ``NUM_SLOTS`` sectors open, send each packet's
  PI directly before or after it, and increment ``cmd`` whenever it reuses a
  tag.
* The parser must load a key before the first packet that uses its index.
* Reuse a tag only after every sector of its earlier command that reached the
  block has been released at the DMA port, because records carry no ``cmd``.
* The DMA engine may hold ``dma_ready`` low for any time. Verified sectors do
  not time out while it does.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Routed block, lane partitions merged in
   * - LEF
     - Block abstract with pins and obstructions, and the lane abstract
   * - Liberty
     - Block timing model at SS and FF
   * - Netlist
     - Verilog of the routed block
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - Reports
     - Path count and worst setup and hold slack for each of the six clock
       pairs at SS and FF, and insertion delay and skew per clock and at the
       crossing pairs

``make`` builds every view from a clean checkout with the installed tools.
