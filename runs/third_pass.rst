Third pass: the frozen outline
==============================

The RTL is frozen at commit a8fcfb1, and the outline with it. The cells and macros of signoff-r8 occupy 3,891,520 um2 after placement and its repair, which at 62% and 2:1 asks for a core of 3543.06 x 1771.53 um. The core is now 7,382 sites by 469 rows (3543.36 x 1772.82 um, 2:1 within 1.14 um) and the die 3562.56 x 1795.50 um (6.397 mm2). The layout of commit 1afe80f (die 6.181 mm2) misses the die area goal of the frozen limits, so its pass in signoff-r8 no longer stands.

Every figure below is from the flow on twelve threads, which CI repeats, at the slow corner unless named otherwise.

Re-derived floorplan
--------------------

The channel slices, stack positions, gaps, event SRAM corner, pin regions and grid straps follow the core in the floorplan script. The channel band keeps its share of the core height (233 of 459 rows, now 238 of 469), so that the regions keep their densities. The floorplan check now holds the core to whole sites and rows, to 2:1 within a row height and to the frozen outline within a site and a row. On the placed design of commit 1afe80f it fails as it should::

    FAIL: core 3496.80 x 1735.02 um is not 2:1 within a row height
    FAIL: core 3496.80 x 1735.02 um is not the frozen outline of 3543.06 x 1771.53 um

.. list-table::
   :header-rows: 1

   * - region, after placement and its repair
     - commit 1afe80f
     - commit c3a5d36
   * - core (outline sized for 62%)
     - 63.8%
     - 61.5%
   * - channel band
     - 68.7%
     - 66.3%
   * - north band
     - \-
     - 59.8%
   * - channel slices
     - \-
     - 65.9 to 66.9%
   * - worst setup after the placement repair, ideal clocks
     - +0.03 ns
     - +0.04 ns (TNS 0)
   * - placed cells
     - 132,957
     - 132,890

The sample tree
---------------

On the new outline alone the sample tree came later than before: 21,278 registers at 2.107 to 2.289 ns, all past the window of 1.45 to 1.90 ns. A trace of the clock path showed the cause that the earlier record had only described. The placement hook moves each clock controller to its clock pin, but the pin of clk_smp lies in the south strip of channel 2, inside a channel fence. The legalizer pushed the controller out of every fence, to the nearest free row above the channel band, so the tree was rooted in the middle of the core. The adc port registers were then clocked from there through a wire back to the south edge::

    clkbuf_0_clk_smp/Y          inv_16   (1612 56)
    clkbuf_leaf_0_clk_smp/Y     inv_2    (1707 910)   0.258 ns
    u_clock_smp ... u_clock_or  or2_2    (1699 910)   0.657 ns
    port_clock_2/X              buf_16   (1673 18)    1.195 ns

The controller's cells now join the fence that holds their pin (commit c3a5d36), so the sample tree is rooted at the south edge, as the specification's Clocking section places it. Three attempts were made at the window.

.. list-table::
   :header-rows: 1

   * - attempt
     - clk_smp registers, func, slow
     - adc port registers
     - skew
     - outcome
   * - outline only, tree rooted in the middle of the core
     - 2.107 to 2.289 ns
     - 1.765 to 1.829 ns
     - 0.524 ns
     - all 21,278 past 1.90 ns
   * - 1. controller at its pin, three port delay stages
     - 1.905 to 2.164 ns
     - 1.346 to 1.395 ns
     - 0.819 ns
     - skew missed, the port registers now came too early
   * - 2. as 3 below, with the tree's wires buffered every 100 um (CTS_BUF_DISTANCE), and the soft bands of the global route trial
     - 3.41 ns latency after the tree
     - \-
     - \-
     - the tree grew to 28 to 42 levels, dropped
   * - 3. as 1, five port delay stages (commit c3a5d36)
     - 1.890 to 2.077 ns
     - 1.575 to 1.628 ns
     - 0.502 ns
     - 21,213 of 21,278 past 1.90 ns, skew and insertion met

The best figure is that of attempt 3. On the final layout of commit 79e2519 (the RTL fixes and a sixth port delay stage, below) the sample tree lies at 1.881 to 2.172 ns, the port registers at 1.696 to 1.750 ns, and the link tree's read capture registers at 1.967 to 2.084 ns, now past the end of their window as well. What remains is the tree's own depth: the trunk from the south pin reaches the middle of the core at about 0.7 ns, and the balanced branches take 1.2 to 1.4 ns more through 11 to 18 levels, so every register lands 0 to 0.18 ns past the window's end. The skew limit of 0.6 ns and the insertion limit of 3.0 ns are met in every mode, the port registers stand at the early end (1.628 ns at most, against 1.83 ns), the read capture registers of the link tree at its late end (1.831 to 1.944 ns, inside its window), and the shift trees' latest arrivals line up within 0.119 ns. The row clock_windows stays open with this figure. These arrivals, like every clock figure of release 1.0, were read on the flow's own parasitics, in which vias had a tenth of the sign-off's resistance (Release 1.4: the flow's parasitics brought to the sign-off's, section Cause).

Global route
------------

Global route on the new outline, before any change, ended with 2 tracks of overflow on 2 gcell edges, and 1 after the repair at global route. The edges lie at the mouths of the gaps beside the stacks, on the status and settings wires between the two bands, and, before the controller moved, at the sample controller in the middle of the core.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow at global route
     - after the repair there
     - tightest area
   * - new outline, controller in the middle
     - 2 tracks on 2 edges
     - 1 on 1
     - (2793.6, 878.4) um, Metal3 and Metal4
   * - controller at its pin
     - 4 on 4 (Metal1 3, Metal2 1)
     - 6 on 6
     - (1699.2, 878.4) um
   * - soft bands of 30 um below each gap and above the stacks
     - 18 on 17
     - 17 on 15
     - (2404.8, 835.2) um, below the band, dropped
   * - Metal1 at 0.75 and Metal2 at 0.35 (commit c3a5d36)
     - 2 on 2 (Metal1 and Metal3, horizontal)
     - 4 on 4
     - (3528.0, 907.2) um

The layer trial gives the overflowed layers of the map a little more of their tracks. Its remaining edges lay above the stack of channels 2 and 3, at its north-west corner (1785.6, 1346.4) and 36 um west of its north-east corner (2440.8, 1368.0), where the wires that leave the gaps turn along the stack's top edge. The band trial had shown that a band below the gaps only moves the crowd further south, so the next trial keeps a band of 30 um along the top edge of the row of stacks alone, outside the read strips above the odd channels' SRAMs (commit c8e5232). On the netlist of that commit global route ended with no overflow, before and after its repair, and detailed routing with 0 violations. The cells pushed out of the band cost setup at placement, which went from +0.04 to -0.23 ns after the placement repair.

The RTL fixes of commit 574bd26 (below) change the netlist by 67 cells, and on it the same floorplan ends global route with 7 tracks of overflow on 7 edges, and 4 on 4 after the repair. The new edges lie above the west end of the lone SRAM of channel 4, whose top edge is 220 um below the stacks' (2894.4, 1130.4 to 1216.8), and again above the stack of channels 2 and 3 and in the north band at (1987.2, 1562.4). A last trial added a band along the lone SRAM's top edge and took Metal3 to 0.2, where three of the edges were. It left 5 tracks on 5 edges at global route and 5 after the repair, with setup after the placement repair at -0.38 ns, so it was dropped.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow at global route
     - after the repair there
     - setup after the placement repair
   * - band along the top of the row of stacks, commit c8e5232
     - 0
     - 0
     - -0.23 ns (TNS -0.23 ns)
   * - the same, with the RTL of commit 574bd26
     - 7 on 7 (Metal1 4, Metal3 3, horizontal)
     - 4 on 4
     - -0.20 ns (TNS -0.60 ns)
   * - as above, with a band above the lone SRAM and Metal3 at 0.2
     - 5 on 5
     - 5 on 5
     - -0.38 ns (TNS -0.56 ns), dropped

Every remaining edge still has free tracks beyond its adjusted capacity, and detailed routing ends with 0 violations. The row global_route stays open with the figure of commit 574bd26: the overflow moves with small changes of the netlist, between edges at the mouths of the stacks, and the trials that removed it for one netlist did not hold for the next.

The sixth port delay stage of commit 79e2519 changed the tree and with it the routes. On that layout, which signoff-r12 signed off and the release commit repeats cell for cell, global route ends with 6 tracks on 6 edges (Metal1 3, Metal5 3), and 6 on 6 after the repair there: three above the west end of the lone SRAM of channel 4 (2894.4, 1130.4 to 1195.2) and three about 40 um west of the north-east corner of the stack of channels 2 and 3 (2404.8 to 2448.0, 1375.2 to 1418.4), where the status and settings wires between the bands turn. Two layer trials were judged at global route alone (``make grt`` on copies of that layout's placement and tree databases, three threads, which gave the flow's own figures unchanged). They give the horizontal layers with free tracks more of them, since Metal5 carries 22% of its capacity and Metal1 keeps the rails and pins. Neither reaches 0, so neither was taken into the flow.

.. list-table::
   :header-rows: 1

   * - trial on the layout of commit 79e2519
     - after the repair at global route
     - tightest area
   * - the flow as it stands (Metal1 0.75, Metal2 0.35, Metal3 0.25, Metal4 0.15, Metal5 0.1)
     - 6 on 6
     - 100%, at the east pins (3528.0, 907.2)
   * - Metal3 at 0.2 and Metal5 at 0.05
     - 3 on 3: (2894.4, 1137.6), (2440.8, 1353.6), (1843.2, 900.0)
     - \-
   * - the same, with signal routing from Metal2 up
     - 2 on 2: (2440.8, 1382.4), (1843.2, 900.0)
     - 112% at (2894.4, 1195.2), 0.6% of the die above 100%
   * - Metal3 at 0.15 and Metal5 at 0.05
     - 1 on 1: (2476.8, 900.0), below the south-east corner of channel 2's SRAM, at 29 of 29 tracks
     - 100% at (2390.4, 864.0)
   * - Metal3 at 0.1 and Metal5 at 0.05
     - 2 on 2: (1922.4, 900.0), (2844.0, 1123.2)
     - 108% at (2102.4, 878.4)
   * - Metal3 at 0.15 and Metal5 at 0
     - 3 on 3, at the west end of the lone SRAM of channel 4
     - 107% at (2102.4, 878.4)

The last three trials ran with one or two threads. The best of them, Metal3 at 0.15 and Metal5 at 0.05, was taken through detailed routing and the routed ECO on four threads: global route again left 1 edge, detailed routing ended with 0 violations, and the ECO took setup from -0.613 ns after extraction to +0.106 ns (the flow as it stands: -0.775 to +0.108 ns). The one or two edges left move between the corners of the SRAMs from one setting to the next, with no setting at 0, so the layer settings were not changed, and release 1.0 keeps the layout of signoff-r12.

Faults found by the reset sweep
-------------------------------

The directed reset sweep (each reset alone and all three together, once in each cycle of every transfer between clocks) failed three of its runs on the RTL of commit a8fcfb1::

    BENCH FAIL [counters_smp hresetn cycle 15] counter 120 went from 226 to 0 (at 1422875100)
    BENCH FAIL [counters_link hresetn cycle 15] counter 048 went from 314 to 0 (at 1422875100)
    [70956000] %Error: hit_assembler.sv:397: Assertion failed in ...g_channel[0].u_channel.u_assembler.latency_limit

The first two are one fault. The hclk side's counter copies are cleared by hresetn, and the bus interface, which leaves reset at the same edge, completed a read before the first copy had been taken, so a read in the first hclk cycles after the release returned 0. The interface manual allows no such read. The AHB slave now holds transfers one cycle longer after reset (commit 574bd26), and ``ahb_hreadyout`` stays low for four hclk cycles after the release.

The third is a fault of the hit assembler. After rst_smp_n the channel's settings and ENABLE arrive in one handshake. The energy filter restarts only at the next decimation strobe, up to 8 cycles later, and that restart renumbers its steps. A trigger accepted in between kept a target step of the old numbering, so the next hit waited a full wrap of 128 steps and was written 1,100 cycles late (coarse time 0x4c at sample 0x4a0). Such a trigger is now counted lost (commit 574bd26), and RECORDS + LOST = HITS still holds. With the fault corrected, the dense case then failed on energies, because its pulses ran over the first sample after the reset, from which the baseline restarts, against the specification's Baseline restorer section. The case now keeps the first 40 samples after a sample reset quiet. With that stimulus the RTL of commit a8fcfb1 still breaks the latency assertion at 70956000 ns, so the case still sees the fault. All 20 bench runs pass on commit 574bd26.

.. list-table::
   :header-rows: 1

   * - figure (signoff bench, coverage and mutant checks)
     - commit a8fcfb1
     - commit 574bd26
   * - bench runs in ``make bench``
     - 17 of 20 pass
     - 20 of 20 pass
   * - line and branch coverage
     - 96.86% and 95.71%
     - 96.87% and 95.73%
   * - mutants killed, all and control
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20
   * - synthesized cells
     - 113,661
     - 113,728

Surviving mutants
-----------------

The four reset-drop mutants survive the sweep as well. Each was built into a copy of the RTL and run through every bench run, and each gives exactly the verdicts and failure lines of the design. The flush request synchronizer without its reset lets the link side see a pending flush up to two cycles sooner after rst_link_n, but only while the sample ready indicator, which crosses with the same reset and the same two stages, still reads low, and the merge unit does not merge while it is low. No port, register or record can differ, and a check of the request itself would have to read inside the design, which the sign-off's bench rules do not allow. The other three hold a defined value from the first clock edge inside any reset of the specified length, or are read only behind a qualifier that the reset clears. The reasoning for each stands in the row mutant_survivors.

Exceptions by mode
------------------

``make check-exceptions`` loads each mode's constraints on the final layout of commit 9b9fa16, records every exception with its file and line, and counts the timing endpoints that each one covers, with the registers at both ends. The full tables (one row per exception) are written to ``build/exceptions/tables.rst``. Every ``-from`` and ``-to`` list matches only the registers that its comment names, and no exception covers nothing.

.. list-table::
   :header-rows: 1

   * - mode
     - exceptions
     - excepted endpoints
     - timed endpoints
   * - func
     - 50
     - 1,792
     - 109,893
   * - shift
     - 50
     - 31,720
     - 109,892
   * - capture
     - 52
     - 31,750
     - 109,894

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints
     - what it covers
   * - ports.sdc:16 and :17, resets and capture selects
     - func
     - 71
     - the reset pins of the hclk logic on hresetn, the reset synchronizers' first stages and the controllers' capture selects, since the other resets stop at their synchronizers there
   * - ports.sdc:16 and :17
     - shift, capture
     - 31,372
     - every reset pin, since each reset bypasses its synchronizer in test (rst_smp_n 23,714, rst_link_n 4,891, hresetn 2,802), the reset gating of some D pins, and 150 pins of the event buffer SRAMs through their write port's reset gating, which the comment now names
   * - crossings.sdc:6 to :18, Gray counts
     - all
     - 45, 240 and 45
     - write pointer, watermark and read pointer of five channels (9, 48 and 9 bits) to the first synchronizer stage
   * - crossings.sdc:21 to :45, ready indicators
     - all
     - 1 each
     - the six ready indicators to their first synchronizer stage
   * - crossings.sdc:48 to :55, :58 to :64, :71 to :77, :84 to :90, :97 to :103
     - all
     - 1 each
     - flush request and acknowledge, and the request and acknowledge toggles of the four handshakes
   * - crossings.sdc:66 and :68, :79 and :81
     - all
     - 473 and 49
     - settings held in hclk to the sample and builder shadow registers
   * - crossings.sdc:92 and :94, :105 and :107
     - all
     - 645 and 192
     - counter hold registers to their hclk copies
   * - func.sdc:29 and :31, capture.sdc:24 and :26
     - func, capture
     - 16
     - scan_in to the scan input of each chain's first flip-flop
   * - capture.sdc:27 and :29
     - capture
     - 16
     - each chain's last flip-flop to scan_out
   * - shift.sdc:29 and :31
     - shift
     - 2
     - each controller's scan_en synchronizer to its scan gate enable, across clocks

In the shift mode all registers run on scan_clk, so the crossing bounds there lie inside one clock. The structural proof in the same target shows on the routed netlist that none of their 1,705 endpoints is observed during shift: 1,359 are D pins of scan flip-flops whose scan enable follows scan_en (through buffers and pairs of inverters), and 346 are first synchronizer stages, which are not scanned and drive only the D pin of such a flip-flop. It fails on a copy of the netlist in which one first stage also drives a gate, or one scan enable comes from logic. Its first run in CI, on the layout of commit 79e2519, failed on the first stage of bit 23 of channel 3's watermark crossing, whose output net carries an antenna diode (sg13g2_antennanp) from the router's repair. A cell without outputs passes nothing on, so the proof now lets such loads stand (commit 8346331), and every other load must still be a deselected D pin. It says nothing about the capture pulse, at which a second stage loads what its first stage held, so test patterns must treat first stages as unknown, as unscanned flip-flops are anyway.

Sign-off runs on the frozen outline
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - failing lines, and the fix that followed
   * - signoff-r9
     - c3a5d36
     - SIGNOFF FAIL, record only
     - ``fail die_area_um2: 6.3966e+06, recorded as 6.1811e+06``, with core area and wire length, against the figures recorded from signoff-r8 on the old outline. Recorded again with the later runs.
   * - signoff-r10
     - 574bd26
     - stopped after electrical failed
     - ``fail slew/func/slow_1p08V_125C: 1 pins over; worst g_channel[0].u_channel.u_fifo.u_memory.u_macro/A_DIN[14] 0.6492 ns (at most 0.5952)``. The pin met its limit at global route and missed it once extracted, and the routed ECO repaired setup only. The ECO now also repairs slew misses found after extraction (commit 9b9fa16), and the miss went to 0.
   * - signoff-r11
     - 9b9fa16
     - SIGNOFF FAIL, clocks
     - ``fail port_skew/func/slow_1p08V_125C/clk_smp: 0.51037 ns (at most 0.5), g_channel[2].u_channel.u_port.adc_offset[1]$_DFF_PP0_/CLK at 1.592, mean 2.102; 22 of 111 port registers over``. The sample tree on the new netlist ends later than in signoff-r9, and five delay stages left the port registers 0.51 ns early. A sixth stage (commit 79e2519) takes them from 1.573 to 1.628 ns to 1.696 to 1.750 ns in the own measurement, with the domain's skew from 0.596 to 0.476 ns.
   * - signoff-r12
     - 79e2519
     - SIGNOFF PASS
     - none failed; 29 checks passed, and frozen, rebuilt, levels, faults and record did not apply, since this run wrote its figures to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless named
     - signoff-r8 (commit 1afe80f, old outline)
     - signoff-r11 (commit 9b9fa16)
     - signoff-r12 (commit 79e2519)
   * - worst setup, every mode
     - +0.054 ns
     - +0.163 ns
     - +0.091 ns
   * - worst hold, fast corner
     - +0.034 ns
     - +0.050 ns
     - +0.068 ns
   * - port skew, clk_smp
     - 0.274 ns
     - 0.510 ns (fail)
     - 0.385 ns
   * - power, bench workload
     - 167.6 mW
     - 163.1 mW
     - 162.8 mW
   * - die area
     - 6.181 mm2
     - 6.397 mm2
     - 6.397 mm2
   * - wire length
     - 9.87 m
     - 9.97 m
     - 9.94 m

Worst paths of signoff-r12
--------------------------

The five worst paths of each kind in each mode, from the sign-off's path reports at all three corners. Setup binds on the adc port outputs, whose registers now stand later in the sample tree for the port skew limit, and hold on the channel FIFO SRAMs' write data at the fast corner. In the shift mode the scan paths have 20 ns budgets, so the reset bounds are the worst there.

.. list-table::
   :header-rows: 1

   * - mode and kind
     - slack (ns), corner
     - path
   * - func and capture, setup
     - +0.091 to +0.139, slow
     - adc port registers of channels 0 and 4 to ``adc_trigger[0]``, ``adc_trigger[4]``, ``adc_offset[29]``, ``adc_offset[1]`` and ``adc_offset[0]``, against the output budget
   * - func, shift and capture, hold
     - +0.068 to +0.083, fast
     - ``memory_write_data[25]``, ``[0]`` and ``[27]`` of channel 1 to its FIFO SRAM, and the adc port's ``sample[14]`` and ``sample[0]`` of channel 1 to the trigger's first history stage
   * - shift, setup
     - +1.690 to +1.999, slow
     - hresetn to the sample counters' hold registers (four paths) and rst_smp_n to the merge unit's winner record, under the 8 ns bound of the resets
