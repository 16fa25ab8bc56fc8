Sizing at the first synthesis
=============================

The first synthesis at the planned eight channels gave 160,978 cells (40,341 registers, 11,521 buffers, area 4.61 mm2 of which 1.51 mm2 are the ten SRAMs). That is half again the planned 105,000 cells, and over the 150,000 cells that a whole sign-off run fits on this machine at 130 nm. Synthesis at four, five and six channels gave the slope:

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - cells
     - registers
     - area (mm2)
   * - 4
     - 82,371
     - 20,853
     - 2.50
   * - 5
     - 100,933
     - 25,657
     - 3.01
   * - 6
     - 120,427
     - 30,461
     - 3.54
   * - 8
     - 160,978
     - 40,341
     - 4.61

Each channel adds about 19,500 cells. Most of a channel is register-heavy by function: the 64-entry decimated delay line (1,216 flip-flops and three 64-way 19-bit multiplexers), the pending-hit queue, the 48-bit watermark crossing and the CFD history. CHANNELS = 5 comes nearest 105,000 and was chosen. Neither padding nor a cut of function was made. The placed count at five channels is taken at the first placement of that netlist and entered in the runs table. The record rate at the link is unchanged, so each of the five channels takes 6.24 M hits/s against 3.9 M hits/s at eight.

The same synthesis reported channel paths up to 1.9 ns beyond the clock before layout repair, all ripple adders of 20 to 48 bits (energy difference, pole-zero products, accumulators, timestamp offsets). Splitting the sums into registered halves and taking the timestamp offsets in 16-bit segments moved the worst channel path to -1.00 ns (run synth-c5-split), and the builder's worst to +0.26 ns. Synthesis's own layout estimate, which sizes the cells, places every register-to-register path within the clock, so the remaining closure is judged at placement.

Placed count and the channel count
----------------------------------

At five channels the signed-off layout (run signoff-r6) holds 113,661 synthesized and 132,957 placed cells, 27% above the planned 105,000. A trial on the same commit (c0045e4) with ``CHANNELS`` = 4 synthesized 92,243 cells and placed 107,935 on the five-channel outline (52.5% utilization there), which comes nearer 105,000. Four channels cannot carry the specified link rate, however. In a trial bench build with four channels, the sustained workload delivered 25.00 M records/s with the usual gaps of 17 to 23 samples, and 23.38 M records/s with gaps of 13 to 19 samples chosen to offer the same total rate, against the goal of 31.0 M records/s. Each channel's trigger hold-off and pile-up rejection cap the records that one channel delivers, so denser pulses give fewer records, not more. Five channels stay. Both trials were built outside the repository and changed only ``CHANNELS`` and the workload's gaps.
