First placement, eight channels
===============================

The flow ran on the eight-channel netlist through placement and the clock tree, before the channel count was fixed at five. The outline for 62% starting utilization was 4356 x 2178 um, from 4,277,096 um2 of placed cells and 1,505,406 um2 of macros. The floorplan check passed on the placed DEF (core 61.0%, channel band 63.0%, north band 43.6%, slices 62.4 to 63.5%, sixteen chains of 2,079 to 3,096 flip-flops within their domains).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at placement
     - 198,710
   * - worst setup, clk_smp (ideal clocks)
     - +0.09 ns (a baseline register)
   * - worst setup, clk_link
     - -0.37 ns (event SRAM read to its capture flip-flop)
   * - global route overflow
     - 96,092 (188,941 before the layer adjustments moved to the pre-route hook)

Most of the overflow (54,611) was vertical in the gaps beside the four SRAM stacks, and 16,647 more just below them, because every wire between the channel band and the north band must pass there: only Metal5 runs east to west over a macro. Blocking cells from those gaps raised the overflow to 471,808 and was undone. At five channels the band holds three stacks with far wider gaps, which is where the next floorplan starts.

Two constraint faults of the flow SDC showed up: the asynchronous bound on ``test_mode`` also covered the new AND gate at ``scan_out`` (-17.2 ns), and setup from ``scan_clk`` to the hclk scan enables was not cut as it is for the other domains (-2.5 ns). The layout tool's crosstalk buffering added 12,000 buffers (7% of the area) and was turned off, since no limit asks for it. Partial placement blockages with a maximum density were taken as hard by the legalizer (4,697 cells failed to place), so each region's density comes from the placer's target and is measured by the check.
