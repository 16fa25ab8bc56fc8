First placement, five channels
==============================

The CI run on a clean checkout synthesized the five-channel netlist and placed it on an outline of 3516 x 1758 um, scaled from the eight-channel placement. The floorplan check passed:

.. code-block:: text

   placed cells: 123767, 2696960 um2
   ok: core             utilization  61.8%
   ok: channel band     utilization  67.2%
   ok: north band       utilization  45.5%
   ok: channel 4 slice  utilization  68.5%
   ok: 3 chains of clk_link, 1448 to 1448 flip-flops
   ok: 12 chains of clk_smp, 1697 to 1698 flip-flops
   ok: 1 chains of hclk, 1431 to 1431 flip-flops
   check_floorplan: all checks passed on build/flow/placed.def

The early sign-off run on the placed DEF passed its sdc (35 of 35), constrained (26 of 26) and exceptions (3 of 3) items, and the placed netlist, with its scan chains, was proved equal to the RTL (EQUIVALENT, exit 0).

Timing after placement repair, at the slow corner with ideal clocks, misses the target of -0.40 ns. The worst path (-9.57 ns) runs from the hclk reset synchronizer to the register file's settings, a reset net of several thousand loads that the placement repair does not buffer in time. The channel FIFO SRAMs' write pins miss by up to 0.65 ns, and the repair reports 324 endpoints short. These paths were not yet analysed further. Global route on the same outline, run separately, still overflows (about 85,000) in the gaps beside the SRAM stacks.

The placed count of 123,767 cells (synthesized 103,542, plus scan, buffers and tie cells) lies 18% above the planned 105,000. At four channels it would lie near 100,000, which was not chosen, because the synthesized count decided the channel count before the placed one was known.
