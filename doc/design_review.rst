Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second pass over the same plan added cases 13 to 17. Every case below was checked against the plan and the kit, and the specification carries the fix. The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Channel 0 at k + m = 32 and channel 1 at k + m = 2, W = 10, MIN = 2, hits at t = 800 on channel 0 and t = 1000 on channel 1. Channel 1's record reaches its head first, a window opens at 1000, and channel 0's older record joins it 40 cycles later, so two hits 200 cycles apart are accepted as a coincidence.
     - high
     - Every channel offers a key, its head or, only while it is empty as seen on clk_link, its watermark; with no key the selection waits. A window opens only on a head that is the least key.
     - bench run with both settings side by side, expecting two rejected windows; merge pipeline model, order property
   * - 2
     - After ``link_ready`` low, channel 2 holds 1000, 1005 and 1010, W = 16, all watermarks far ahead. After two pops its head buffer is empty while 1010 is still being read, the window closes without it, and 1010 then opens a false event with channel 5's 1020.
     - high
     - A channel counts as empty only with the crossed write pointer equal to the read pointer and no read in the credit loop. The window closes when the least key is at or above T0 + W.
     - bench backlog run; every channel FIFO filled past 512 records so that each pointer wraps twice (test=backpressure, which catches a wrap bit held at 0); merge pipeline model
   * - 3
     - ``ts_sync`` at timestamp 0x2000_0000 makes every watermark jump by many Gray bits, and the open window reads as unpassed for 2^29 cycles, so all later records pile into it. A change of k + m on a live channel moves its watermark by up to 224 cycles.
     - high
     - The watermark lags by the longest latency of any setting. Settings apply only to a disabled, drained channel. ``ts_sync`` runs a flush handshake that clears pipelines, FIFOs, head buffers, the open window and the crossings on both sides, and counts what it discards.
     - bench ``ts_sync`` runs below and above 2^31, and a setting change on a disabled channel; pulses at 40 offsets around eight flushes, with every hit accounted for in RECORDS, LOST and RECORDS_FLUSHED; a flush that begins and ends while ``rst_link_n`` is low, followed by marker 0 of the new time base (test=flush_link_reset); watermark protocol model
   * - 4
     - ``link_ready`` falls while word 1 of a record is on the pins. It reaches the word choice two cycles late, words 1 and 2 are lost, and the receiver stays two words out of step.
     - medium
     - A record counts as sent only after its fourth word was taken. A cut record is sent again whole, and receivers align on the first data word after an idle word.
     - bench run dropping ``link_ready`` at each word position, with a receiver that checks framing and every record once
   * - 5
     - Only 32 timestamp bits reach the link, so a gap of over 34.4 s between events loses absolute time, and a 20 s link outage leaves records 2^31 cycles old, after which the modulo compares fail.
     - medium
     - A time-marker record (channel 15, timestamp bits 47 to 32) whenever bit 31 of the watermark changes. Committed records are discarded and counted once ``link_ready`` has been low for LINK_TIMEOUT cycles (2^20 by default).
     - bench marker run with the timestamp preset just below a bit-31 change; outage run with a short LINK_TIMEOUT
   * - 6
     - In shift, the second stage of each reset synchronizer is a scan flip-flop whose output drives its domain's resets. The first 0 shifted into it clears the domain, so every chain unloads zeros.
     - high
     - With ``test_mode`` high each synchronized or crossed reset comes from its reset pin through a mux after the synchronizer.
     - scan shift simulation through every chain with resets held inactive; crossing check with a reset entry for each mode
   * - 7
     - An AHB address phase in the first cycle after ``hresetn`` rises finds the slave still in its synchronized reset with ``ahb_hreadyout`` high, so the transfer completes OKAY and is lost. Pin-registered AHB inputs would also leave the response register unable to answer the transfer captured at the same edge.
     - high
     - AHB inputs are not registered at the pins. The bus interface takes ``hresetn`` directly, the rest uses a synchronized copy, and ``ahb_hreadyout`` stays low from the first edge after release until that copy is released.
     - bench access in the first cycle after each reset, zero-wait IDLE and back-to-back NONSEQ; a transfer in the first cycles after each reset that meets a flush, an acknowledged handshake, event buffer reads or a winning marker (test=resets); counter copies read from the first transfer after an hclk reset alone, at most 16 hclk cycles old (test=copy_age)
   * - 8
     - A strobe loaded six cycles after its sample's capture leaves the pin 52 to 58 ns after the sample reaches it, against the 48 ns limit.
     - high
     - The ``adc_trigger`` register loads at the fourth edge after the capture edge, so pin to pin is at most 42.1 ns.
     - bench assertion counting edges from sample to strobe on every trigger; port budgets in sign-off timing
   * - 9
     - Clock windows of 1.4 to 2.0 ns (clk_smp) and 1.2 to 2.0 ns (clk_link) are 0.6 and 0.8 ns wide, at or over the 0.6 ns skew target, and in shift the three trees form one domain spanning at least 0.8 ns.
     - high
     - Each domain is built to a 0.45 ns window (clk_smp 1.45 to 1.9 ns, clk_link 1.5 to 1.95 ns). In shift the scan_clk branches to the controllers are delayed to line the windows up within 0.15 ns.
     - own skew and insertion script per domain and mode after the clock tree
   * - 10
     - The kit's Metal5 and TopMetal2 run horizontally and TopMetal1 vertically. Channel SRAMs rotated to 220 x 685 um turn their Metal4 supply bars horizontal, parallel to Metal5, so they never reach the grid. TopMetal2 straps meet only the east and west edges, so a feed at the north and south edges is not possible.
     - medium
     - No macro is rotated. Channel SRAMs stand in back-to-back pairs, pins facing outward. The drop is computed with feeds at the east and west ends of the TopMetal2 straps.
     - sign-off macro and grid checks; the IR-drop check with sources at those strap ends
   * - 11
     - A north band of 290 um would hold the builder, formatter, registers and both event SRAMs at 75 to 100% density while the south band sits at 63%.
     - medium
     - Channel band about 850 um, north band about 600 um, and a target density for every region, none above 70% at the start.
     - floorplan check script, densities by region at placement
   * - 12
     - The locked ceiling of 210,000 cells lets a synthesized netlist of 315,000 cells pass the size check, twice the plan and beyond what sign-off runs on this machine.
     - medium
     - None in the limits, because the limit is a ceiling and synthesis settings alone move the count by half. The planned size is held by choosing CHANNELS against the placed count at the first synthesis.
     - cell counts at synthesis and at every placement in the runs table
   * - 13
     - A disabled channel offers no key, so its pending records never leave, its new settings never apply, and enabling it again releases old records after much later ones.
     - high
     - The enable bit gates triggers only. Every channel stays in the merge with its head or watermark while both domains are ready, so a disabled channel drains, and its settings apply once it is drained.
     - bench run disabling a channel with records pending
   * - 14
     - A window opens at 0xFFFF_FFF0 with W = 100 and takes a hit at 0x0000_0010. The time marker between them lies inside the event, and a reject erases it, so later records are misdated by 2^32 cycles.
     - high
     - A rejected event that held a marker writes the marker again at the restored write pointer and commits it. Markers do not count toward the limit or the pattern.
     - bench marker run with a rejected event across the boundary
   * - 15
     - A sample-domain reset as a window closes. Cleared asynchronously on the link side, the commit pointer can capture a changing value. Crossed synchronously, the cleared watermarks can arrive a cycle before the reset and close the window early on a partial event.
     - high
     - Crossed resets are asserted synchronously in the receiving domain, and the Gray counts cross through four stages, two more than the ready indicators, so merging stops before any cleared count arrives. The event buffer's pointers belong to the link domain alone.
     - bench sample-domain reset during a window close; watermark protocol model with a reset that outruns the counts
   * - 16
     - ``link_ready`` low for one cycle while word 3 of record A is on the pins. The formatter reacts two cycles late, so word 0 of record B is taken and the receiver sees A0, A1, A2, B0 as a record.
     - medium
     - The interface manual requires ``link_ready``, once low, to stay low for at least four link cycles. The receiver then sees a short group and drops it.
     - bench drops of four cycles from each word position; the bench checks the minimum low time
   * - 17
     - After a capture, scan_en rises 20 ns before the next scan_clk edge, and the controller needs 36 to 44 ns to switch back, so depending on the phase of the functional clock a fast domain's chains take or miss the first shift edge.
     - high
     - scan_clk is held low for at least 100 ns after every change of scan_en, and the controller completes both switches within that time.
     - controller netlist simulation from several clock phases

Clock structure after release 1.0
---------------------------------

The designed clock structure of release 1.1 (specification, Clocking) was reviewed before its scripts were written, by working failures of the trunks at their limits, across the mode changes and against the budgets. Each finding below is fixed in the specification. The measurements are from ``make clock-windows`` on the layout of run signoff-r13 at the slow corner, and the record of that pass (``runs/clock_trunks.rst``) gives the rest.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The sample trunk ends in one tap per slice. The ``ts_sync`` port register, the timestamp counter, the sample reset synchronizer and the sample sides of the handshakes belong to no slice. Left on the controller's net they arrive about 1.3 ns early, and added to the nearest slice they stretch its tree 1.3 mm north and make all of its registers late.
     - high
     - A common tap, balanced with the slice taps, takes the sample-domain registers placed outside the slices. The trunk script lists every clock pin of each domain and stops when one falls in no group.
     - Run trunk-c1: with the reset synchronizer left out of the common group, the script stopped on its 8 clock pins and named each. On signoff-r13 every one of the 21,383 clk_smp registers lies below a tap (15,398) or below its slice's energy-line gate (5,985), at 1.722 to 1.987 ns, and the common tap's 851 registers at 1.906 to 1.987 ns.
   * - C2
     - With the sample tree 0.47 ns earlier but the scan route to the south controller unchanged, shift insertion would stay near 2.42 ns against 2.30 ns.
     - medium
     - The scan routes to the three controllers are built as the trunks are, and the south controller's route takes at most 0.60 ns.
     - The measurement reports each route: 0.346 ns derated to the south controller, 0.351 ns to the link controller and 0.845 ns to the hclk controller, which carries the stages that line its short tree up. Shift insertion is 2.350 ns with the late derate.
   * - C3
     - scan_clk in shift is one clock over three trees. Windows lined up only at their late ends can differ by 0.15 ns more at their early ends, 0.60 ns without derates and about 0.80 ns with them.
     - medium
     - The trees are lined up so that all of scan_clk's registers lie within 0.55 ns, and skew is reported with the derates and the common path credited, at most 0.6 ns in every mode.
     - Over all 27,469 scan_clk registers the nominal span is 0.294 ns and the derated skew 0.503 ns. The earliest arrivals of the three trees lie within 0.105 ns, and their latest within 0.232 ns, because the hclk tree is 0.03 ns wide and stands inside the others.
   * - C4
     - With the sample pin below the middle slice, the taps lie 0, 0.7 and 1.4 mm from the root. Balanced by length they would need 2.8 mm of detour, and without it the outer taps trail by about 0.3 ns. The link taps lie 0.1 to 2.8 mm from the east pin.
     - medium
     - Both trunks are balanced by delay: stages ahead of the near taps and sized drivers, until the taps lie within 0.10 ns at both corners.
     - Tap inputs: clk_smp 0.801 to 0.826 ns (slow) and 0.352 to 0.377 ns (fast); clk_link 1.090 to 1.182 ns (slow) and 0.475 to 0.552 ns (fast). Global-route overflow and clock power of the trunks are in the before-and-after table of the record.
   * - C5
     - The Clocks section kept the 1.0 windows while the new structure asks for windows ending at 1.70 ns, so a register at 1.30 ns passes one and fails the other.
     - low
     - The specification's Clocking section derives one set of windows and replaces the 1.0 windows.
     - The clock-window measurement judges those windows only. Both domains miss the end at 1.70 ns (clk_smp to 1.987 ns, clk_link to 2.000 ns), which stays open with its three attempts in the record.

Clock plan after release 1.1
----------------------------

The plan for release 1.2's trees (specification, Clocking) was reviewed before its scripts were written, by working failures of the new windows and trees at their limits, across the mode changes and against the budgets. Each finding below is fixed in the specification. The figures are from ``make clock-windows`` and the sign-off's reports on the layout of run signoff-r15 at the slow corner, and the record of that pass (``runs/clock_loads.rst``) gives the rest. The clock measurement read the flow's own parasitics, in which vias had a tenth of the sign-off's resistance, and release 1.2 was not measured again on the sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan asked for 0.55 ns of derated skew but gave nominal spans of 0.45 ns (func) and 0.55 ns (shift) as the way there. Between the three trees in shift the scan routes part at the pin, so no common path is credited, and at L = 2.571 ns a 0.55 ns span gives 0.780 ns, over the 0.6 ns limit.
     - high
     - The derated figure binds, and the nominal spans follow from it: about 0.31 ns over the three trees in shift and about 0.42 ns in func between slices that share 0.7 ns of path. The scan routes take their stages after the local trees, chosen for the least derated skew.
     - The measurement reports each mode with and without the derates, the span over the three trees and each pair's parting pin and common path. In shift the three pairs part at the scan pin with no common path, the nominal span is 0.406 ns and the derated skew 0.533 ns, the worst pair lying inside the sample tree, which shares 0.93 ns of path. In func the sample domain's derated skew is 0.534 ns. The span stays over its derived 0.326 ns, open with its cause in the project's list.
   * - P2
     - Port registers at the 1.83 ns bound of the output budget leave the ``adc_`` outputs no setup slack, against the 0.05 ns target.
     - medium
     - The bound is the sign-off slack of every ``adc_trigger`` and ``adc_offset`` output, about 1.74 ns nominal, and the port registers stay within 0.45 ns of the sample domain's mean, which stays at or below about 2.19 ns.
     - Sign-off port timing: the worst of the 35 ``adc_`` outputs has +0.082 ns of setup slack (``adc_trigger[0]``) and none has less than +0.05 ns. The port registers lie at 1.665 to 1.738 ns, all within 0.45 ns of the sample mean of 1.962 ns, and the sign-off's port skew is 0.373 ns.
   * - P3
     - With the fixed 1.70 ns end withdrawn, nothing bounded the shift insertion: a func register at 2.28 ns reaches about 3.02 ns in shift with the late derate.
     - medium
     - Each fast domain's func end is derived from the 2.70 ns derated shift target less its scan route's extra delay, about 2.25 ns for clk_smp. The measurement holds each tree's latest shift register to 2.57 ns nominal and prints the derived end.
     - The measurement in shift: each tree's latest register at 2.402 (clk_smp), 2.244 (clk_link) and 2.207 ns (hclk), all under 2.57 ns, and 2.522 ns with the late derate. The scan routes add 0.331 and 0.226 ns over the functional pin, which gives derived ends of 2.239 and 2.344 ns against latest func registers of 2.071 and 2.017 ns.
   * - P4
     - Chains that cross from a later tree to an earlier one can meet a late register in the earlier tree, since the windows overlap, and a 0.5 ns difference needs hold delay on the Q-to-SI link.
     - low
     - After the trees are built the chains are stitched again by clock group, through one tree in bands of arrival before the next, and each crossing is chosen so that the register that leaves a tree is clocked no earlier than the one that enters the next, at both corners.
     - Hold buffers by mode and pair of clock groups from the sign-off's reports: on scan paths 1,581 in release 1.1 and 79 after the restitch, 63 of them at crossings between groups. Of the 23 crossings, five are entered after the exit, one by 0.117 ns (channel 4's port registers into slice 4). The least shift hold slack on a scan input is +0.053 ns, and +0.027 ns over all endpoints.

Clock gating after release 1.2
------------------------------

The plan for release 1.3's clock gates (specification, Clocking) was reviewed before the RTL changed, by working its rules against the workload, the release process and the power target.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The gated RTL replaces the frozen RTL on main before it passes sign-off, so from that landing a clean checkout builds only a design that has not passed, and release 1.2 rebuilds only from its commit. Neither an ECO nor a new revision was named, so it was not clear which rules apply.
     - medium
     - The change is a new revision of the RTL with a full implementation, because the gates change the local trees, which an ECO on a routed database cannot rebuild. Every landing keeps CI passing with any miss listed, release 1.2 stays buildable from its commit, and the README names it as the signed-off release until the gated design's whole sign-off passes.
     - The README's Release section at each landing, which named release 1.2 (commit c67a7fe) as the signed-off release until run signoff-r17, the gated layout's whole sign-off, ended in SIGNOFF PASS; the release run of 1.3 from a fresh clone, and the build of release 1.2 from its commit named in the record of release 1.3.
   * - G2
     - The plan gave each channel 3.9 M hits/s, the eight-channel rate. At five channels each channel has a fifth of the link, one pulse per 20 samples, so a record register loads in about 0.05 of the sustained window's cycles, while the gating report's 0.024 is an average over the whole workload with configuration and drain. Shares from the whole run understate how often a gate opens at full rate.
     - medium
     - Load shares are measured over the sustained window at the full link rate and over the whole workload, and a group is gated on its sustained-window share. The power targets stay on the sign-off's workload, as in releases 1.0 to 1.2, so that releases compare.
     - The selection table in the record of release 1.3, with both shares for every gated group from ``make gating-selection``: the record registers load in 0.050 of the sustained window and 0.032 of the whole workload, and no gated group exceeds 0.125 in the window. The sign-off's power check on the bench workload gives the clock network 37.07 mW and the block 108.59 mW (run signoff-r17) against 45.68 and 164.99 mW (signoff-r15).
   * - G3
     - The total power target was given as 140 mW, as 15% below 164.99 mW (140.24 mW) and as two thirds of 36.7 mW saved (140.52 mW): three figures for one target, and a release that saves exactly what the plan expects misses it by 0.5 mW.
     - low
     - One figure with its derivation: 140 mW at most, a net saving of 25 mW with the gates' own power included, about two thirds of the eight largest groups' estimate.
     - The sign-off's power report of run signoff-r17: the block takes 108.59 mW, 56.40 mW below release 1.2 with the 336 gates' own 0.85 mW included, inside the 140 mW target; the clock network takes 37.07 mW, 0.27 mW over its target.

Parasitics after release 1.3
----------------------------

The review of release 1.3 set its layout, its record and its checks against the sign-off's own parasitics and against release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The flow's extraction read wire resistance 2.1 to 3.3 times below the sign-off's, because the platform's RC script sets the cut layers to a tenth of the LEF's resistance, and the routed repair scaled its parasitics by factors found by trial. Trees were balanced and repairs judged on parasitics that were not the signed-off ones.
     - high
     - The flow's RC file sets the cut layers to the LEF's values in every stage, the routed repair extracts in OpenROAD as the sign-off does and scales only capacitance per corner, as the sign-off's corners do, and the trunks take the default width, which both extractions read alike.
     - ``make parasitics-compare`` on the release 1.4 layout: resistance and capacitance within 5% of the sign-off's on 100.0% of the nets longer than 50 um at every corner. ``make mode-slack``: the flow's worst slack within 0.005 ns of the sign-off's in every mode and corner.
   * - R2
     - Release 1.3's clock measurements read the router's own parasitics. On the sign-off's parasitics the same layout has a derated sample-domain skew of 0.706 ns and 0.799 ns in shift, over the specification's limit of 0.6 ns, and trunk taps up to 0.238 ns apart.
     - high
     - The clock window measurement reads each corner's own SPEF, and ``make signoff`` gives it the sign-off's. Release 1.4 was closed on those figures.
     - ``runs/parasitics.rst``, release 1.3 measured again; ``make clock-windows`` on the layout of run signoff-r19: 0.587 ns and 0.599 ns, taps 0.042 and 0.033 ns.
   * - R3
     - The floorplan check passed a core below its band down to a floor of 57%, so a missed target read as a pass.
     - medium
     - A core below the band fails unless ``tb/pending`` lists the ``starting_utilization`` row, which the check prints.
     - The check on release 1.3's placed layout, which passed with the row and failed with it taken out (``runs/parasitics.rst``).
   * - R4
     - The proof of the gated RTL against release 1.2's RTL ended with a difference, which was taken for a failure to model after a hand check of one gate.
     - medium
     - The difference is taken to simulation, with both RTLs side by side, and the proof is attempted against an enable form of the gated RTL.
     - ``runs/gated_rtl_proof.rst``: the witness has ``scan_en`` at 1; with the test inputs at 0 and over two random runs the RTLs agree; release 1.2's RTL is proved equal to the enable form, and the last link to the gated netlist is undecided.
   * - R5
     - The routed repair resized the port branches' clock buffers but routed again only signal nets, so the resized buffers' clock nets kept wires drawn for the old cells (runs parasitics-p6 and p8).
     - high
     - The repair routes again every net, clock nets included, of a cell that it moved, resized or added.
     - Run parasitics-p10: 15 nets routed again after the port branches were resized; the sign-off's routing and LVS checks of run signoff-r19 pass.
