Congestion at the SRAM stacks, five channels
============================================

Global route on the five-channel outline (3516 x 1758 um) overflowed by 85,209 in run place-c5-run1. Only Metal2 and Metal4 run vertically, and the three SRAM stacks close 2056 of the 3517 um along the top of the channel band, so every wire between the channel band and the north band passes through the gaps beside them. The router reported 6,985 nets that must cross that line against 3,693 vertical tracks.

Run place-c5-run2 fenced each FIFO's read-capture and read-address registers into a strip of five rows along its SRAM's pins and moved the sample-domain settings shadows and counter hold registers into the channel they serve. Overflow fell by 22% to 66,565, but the number of crossing nets barely moved (6,334 against 3,656 tracks): about 4,700 channel-side nets still have a terminal above the line, and their source was not found in this run. A narrower channel band (run 3, 760 um) pushed the slices to 75% and was rejected at placement.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - crossing nets / tracks
     - setup after the tree (ns)
     - hold after the tree (ns)
   * - place-c5-run1
     - 85,209
     - 6,985 / 3,693
     - -0.92
     - -0.50
   * - place-c5-run2
     - 66,565
     - 6,334 / 3,656
     - -1.53
     - -0.51

Setup after the tree and its repair misses the -0.40 ns target, on long logic inside the channels (baseline update, energy products) and on the FIFO crossings; hold at the SRAMs' A_DIN pins stays about -0.5 ns. Detailed routing was not started, since global route did not close. The next steps, to be judged at global route, are staggering the stacks so that the lone SRAM opens width at the band edge, finding the channel nets that reach above the line, and a lower density in the gaps.
