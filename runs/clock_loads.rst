Release 1.2: clock trees sized by load
======================================

Release 1.1 met every limit with its designed trunks, but its local trees were built of size-8 and size-16 buffers only, its clock network took 61.93 mW against release 1.0's 43.3 mW, hold buffers doubled to 2,650, and the margins fell to +0.006 ns of setup and +0.0004 ns of hold. Release 1.2 keeps the RTL, the outline, the regions, the trunks and taps and the testbench, and rebuilds what lies below the taps as the flow variant ``CLOCK_TREE=loaded``, now the default.

Measurements before the first run
---------------------------------

``make clock-network`` breaks the clock network's power down from the sign-off's power report, and sorts the hold buffers by the mode and corner in which their endpoint's hold slack is least at sign-off and by the clock groups of the path's two registers. A group is everything below one tap, one clock gate or, in release 1.0, one controller. It stops on a missing file, column or section: with the power script's last line removed it ended in ``clock_network: FAIL: .../clocks.log: the script did not finish``, and with the hold section taken out of one timing report in ``FAIL: .../shift/fast_1p32V_m40C/sta.tsv: no hold slack section``. Release 1.1 is read on run signoff-r13, and release 1.0 on run clock-r10, the sign-off's timing and power checks on release 1.0's layout (the same 1,346 hold buffers and 162.85 mW as signoff-r12). All power figures are from the bench workload at the typical corner, and are estimates.

.. list-table:: Clock network power, mW
   :header-rows: 1

   * - part
     - release 1.0
     - release 1.1
   * - trunks, their delay stages and tap drivers
     - \-
     - 1.19
   * - group stages
     - \-
     - 0.86
   * - port branches (1.0: with six delay stages), read capture branches (1.0)
     - 0.99
     - 0.29
   * - local trees above the leaves
     - 12.94
     - 16.20
   * - leaves
     - 17.92
     - 31.87
   * - register clock pins, their share of the leaf nets' switching
     - 11.41
     - 11.40
   * - scan routes, clock ports, controllers and gates
     - 0.05
     - 0.12
   * - clock network
     - 43.31
     - 61.93

In release 1.1 the leaves alone took 31.87 mW: 2,842 of the 2,848 sample leaves and 649 of the 658 link leaves were size-8 buffers. The local trees above them took 16.20 mW, half of it in 205 size-16 and 259 size-8 buffers at levels 3 and 4 of the sample trees. The register clock pins are the same 27,476 pins in both releases.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class (binding mode and corner)
     - release 1.0
     - release 1.1
   * - scan path Q to SI, crossing between groups (func fast, shift fast)
     - 195
     - 814
   * - scan path Q to SI, same group, another leaf (func fast)
     - 135
     - 767
   * - input port to register (shift, fast, typical and slow)
     - 480
     - 419
   * - register to SRAM pin (func fast)
     - 265
     - 313
   * - register to register, same leaf (func fast)
     - 132
     - 126
   * - register to register, same group, another leaf (func fast)
     - 128
     - 152
   * - register to register, between groups (func fast)
     - \-
     - 55
   * - no timed hold endpoint
     - 11
     - 4
   * - hold buffers
     - 1,346
     - 2,650

Of the 1,304 hold buffers that release 1.1 added, 1,251 are on scan paths: 1,581 against 330. The chains were stitched by location at placement, before any tree existed, so a step from one leaf to the next met the whole skew between leaves and groups, and the repair margin of 0.15 ns added a buffer to every Q-to-SI path with less. The two tables decided the first run: trees sized by load for the leaves, and chains stitched again by clock group once the trees are built.

Building the trees
------------------

``flow/clock_trunks.tcl`` builds the trunks and taps as in release 1.1 and hands each tap net to the tree builder with buffers of size 2 to 16, leaves of at most eight registers and a slew aim of 0.22 ns at the slow corner. ``flow/clock_loads.tcl`` then works on the built trees, and ``flow/scan_restitch.tcl`` stitches the chains again. The runs named loaded-c3 to c11 are the variant's clock tree and layout runs at eight threads, and loaded-d1 to d6 those of the default flow at twelve.

* The first build (loaded-c3) had five tap nets with 10 to 24 loads, against the fanout limit of eight, the read clock of channel 3's SRAM at a slew of 0.828 ns against 0.595 ns, and that SRAM's read paths 0.244 ns short, because its clock pin sat on a late leaf. Tap nets are now split under size-4 buffers, and every SRAM clock pin has a size-8 driver of its own on its group's tap, ahead of the registers below it, which gives the read side about 0.5 ns and the write side's hold as much.
* Groups below the taps ended 1.71 to 2.04 ns. Stages of the smallest buffer, one beside each load of the tap, brought the early groups up. A stage of size 1 carried some groups 0.2 ns past the target, so a stage that overshoots by more than 0.02 ns comes out and the next size is tried. The resizer's own removal left such stages in place without an error (loaded-c7: four stages of sizes 1 to 8 in series at slice 0's tap), so they are now taken out in the database.
* The slices whose trees end past 2.02 ns (slices 1, 3 and 4) have their trees' buffers sized up one step. Three such rounds to 1.92 ns (loaded-c9) gave the best timing, but took the clock network to 57.98 mW, so one round stands.
* The ``adc_`` port branches hang on their slice's tap with one driver and leaves of at most eight registers. The sizes lie 0.1 to 0.3 ns apart, so the driver stands beside the tap or further down its route south, whichever lands the registers nearest the goal. The placement estimate read these branches 0.02 to 0.09 ns early, depending on the driver's size, so an offset per size is added before the goal is judged. Beside the tap no size came within 0.05 ns of the goal, and every branch of the final layout has a size-1 driver half or three quarters of the way down its route, not beside the tap as the plan has it.
* In shift the scan routes take stages of size 2 where they lower the derated skew with the common path credited. A greedy stage at a time stopped at 0.607 ns (estimate, loaded-c8), because no single stage lowered it. The stage counts are now chosen together over up to five a tree from each tree's measured step, which gave 0.493 ns in the estimate.
* Chains are stitched again after the trees: through one tree in bands of arrival 0.04 ns wide before the next, each tree walked down from its late end or up from its early end, whichever lets the register that leaves the previous tree be clocked no earlier than the one that enters. The final layout has 23 crossings between trees. Five of them are entered after the exit, four by at most 0.026 ns and one, from channel 4's port registers into slice 4, by 0.117 ns at the slow corner.

A whole sign-off on run loaded-d4 (run signoff-r14) was stopped after its structure check found the 16 ``scan_in`` ports unread. The restitch read the chain map that the previous run of the same stage had rewritten, while the netlist came from placement, so the chains' first flip-flops were taken from the wrong map. Runs loaded-c4 to c11 and d2 to d4 were rebuilt from the clock tree on in this way, and their scan chains are not valid, though their clock figures are. The placement now keeps its own copy of the map, the restitch reads that copy, and the restitch stops when a chain's first flip-flop is not fed from its ``scan_in`` port: given the rewritten map it stopped with ``scan_restitch: chain 0's first flip-flop is not fed from scan_in[0]``. Run loaded-d6, built from the floorplan on, is the layout of release 1.2.

Clock power
-----------

The clock network of release 1.2 takes 45.68 mW (run signoff-r15), 26% less than release 1.1's 61.93 mW and 5% more than release 1.0's 43.3 mW, against the target of at most 36.8 mW, which stays open. The block's total is 164.99 mW, 2.1 mW over release 1.0's 162.85 mW, which the target also bounds, so that part stays open too. Three different attempts were judged at the sign-off's power report:

.. list-table::
   :header-rows: 1

   * - run
     - trees
     - clock network
     - what stopped it
   * - loaded-c3, loaded-c11
     - sizes 2 to 16, late groups as built, the rest staged up to them
     - 41.58 and 41.06 mW
     - the sample domain ends at 2.06 to 2.07 ns, so with port registers early enough for the ``adc_`` outputs its derated skew reached 0.568 to 0.574 ns in func and shift (loaded-d2, d3), over the 0.55 ns target
   * - loaded-c9
     - sizes 2 to 16, late groups sized up three rounds to 1.92 ns
     - 57.98 mW
     - best timing (setup +0.123 ns, hold +0.054 ns), but 399 size-16 and 814 size-8 leaves
   * - loaded-c10
     - sizes 2 to 8 only
     - 7% below loaded-c9 by the own estimate, not signed off
     - the slower trees ended at 2.22 ns and the derated shift skew reached 0.611 ns, over the 0.6 ns limit

Release 1.2 takes one round of sizing on the three slices that end past 2.02 ns, which keeps both skew targets and costs 4.6 mW against loaded-c11. Of its 45.68 mW, 11.40 mW is the register clock pins' share of the leaf nets' switching, the same in every release, and 17.25 mW the 3,711 leaves, 3,585 of them of size 2 and 4. The trees' own buffers above the leaves take 14.93 mW and the trunks, taps, stages, port branches, SRAM drivers and scan routes 2.09 mW. Below 36.8 mW the trees would have to lose another 8.9 mW, 60% of what their buffers above the leaves take, which the attempts above show the timing targets cannot spare.

The trees alone therefore cannot reach the target, and clock gates on registers that seldom load are the way left. ``scripts/clock_gating_candidates.py`` (run by ``make clock-network``) lists the register groups with a load enable that load, or change, in fewer than one cycle in four of the workload, with the clock power that a gate on each would save: the registers' own internal power and their clock pins' share of the leaf switching, times the share of cycles without a load. Synthesis merged most enable multiplexers into other gates, so for most groups the share of cycles in which Q changes stands in for the load share. A register loads at least as often as it changes, so each such group is a candidate whose load share must be confirmed in simulation before a gate is added. The gates' own power is left out. These figures are estimates, and the RTL does not change in this release. They are put forward as a change request for a later one:

.. list-table:: Clock gating candidates on the release 1.2 layout (estimate)
   :header-rows: 1

   * - register group (all channels where named so)
     - registers
     - share of cycles, at most
     - saving
   * - ``g_channel[c].u_channel.u_assembler.entry_base``
     - 1,400
     - 0.003
     - 7.32 mW
   * - ``u_event_assembly.u_merge.head_buffer[n]``
     - 1,260
     - 0.039
     - 7.26 mW
   * - ``g_channel[c].u_channel.u_assembler.entry_coarse``
     - 1,280
     - 0.004
     - 6.92 mW
   * - ``u_sample_status.hold``
     - 645
     - 0.032
     - 3.70 mW
   * - ``g_channel[c].u_channel.u_assembler.entry_energy``
     - 640
     - 0.003
     - 3.36 mW
   * - ``u_sample_config.shadow``
     - 473
     - 0.004
     - 2.91 mW
   * - ``g_channel[c].u_channel.u_assembler.entry_fine``, ``record``
     - 640
     - 0.024
     - 3.54 mW
   * - ``g_channel[c].u_channel.u_fifo.head_record``
     - 315
     - 0.024
     - 1.70 mW
   * - all 444 groups
     - 13,306
     - below 0.25
     - 67.9 mW

Most of the saving lies in the registers' own clock pin power, which the sign-off counts with the sequential cells (113 mW of the total), not in the clock network, so a gate on the first three groups alone would save more than the 8.9 mW that the target asks of the trees.

Whole sign-off
--------------

Run signoff-r15 ran the whole sign-off with ``--record`` on the layout of run loaded-d6, built from the floorplan on by the committed scripts with the default thread counts, in 31 minutes (1,887 s). It ended in SIGNOFF PASS::

    figures: ... power_mw=164.99 period_ns=8 setup_slack_ns=0.082108 hold_slack_ns=0.02677 ...
    SIGNOFF PASS event_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.082 ns, at ``adc_trigger[0]`` in func and capture at the slow corner, and hold slack +0.027 ns at the fast corner, both over their targets of +0.05 and +0.02 ns. The record check wrote the new figures to ``runs/signoff.csv``. After it the project's checks passed on the same layout: the clock network measurement, the floorplan and scan check on the final DEF with the restitched chains, the clock window measurement (2 of 26 targets missed, below), the exception count with its shift proof, the gate-level simulations (among them the scan shift through all 16 chains, 43,616 bits compared, and each seeded fault caught) and the routed netlist's equivalence with the RTL.

``make handoff`` wrote the hand-off views from the same database, one corner a session, and ``make model-arcs`` found the models within 1 ps of the block once the block's derate and uncertainty are left out (Event builder integration, Hand-off views). ``make picture`` drew ``doc/layout.png`` from the final DEF.

The floorplan and scan check stopped at first on the restitched map, with 23,704 failures on the placed DEF, whose chains are the placed ones, and then with 22 on the final DEF, where it took the hold buffers on 22 scan paths for the paths' sources. It now walks back through delay cells as through buffers, and ``make signoff`` runs it on the final DEF, where the map and the netlist agree.

In shift the hold buffers on scan paths fell from 1,581 to 79, and the least hold slack on a scan input is +0.053 ns (fast corner). The binding hold classes of release 1.2 are the input ports' hold in shift, where ``adc_sample`` and the other inputs are held 0.5 ns after scan_clk at the pin while their registers see it 2.0 to 2.4 ns later through the scan route and the trees (681 buffers, five delay cells on ``adc_sample[0]``), and the paths between registers of different groups (108). The input class is set by the shift constraints, not by the trees, and stays.

.. list-table:: Hold buffers by class, release 1.2 (run signoff-r15)
   :header-rows: 1

   * - class (binding mode and corner)
     - buffers
   * - input port to register (shift: 615 fast, 58 slow, 8 typical)
     - 681
   * - register to SRAM pin (func fast 111, shift fast 5)
     - 116
   * - register to register, between groups (func fast 104, shift fast 4)
     - 108
   * - register to register, same leaf (func fast)
     - 80
   * - scan path Q to SI, crossing between groups (shift 47, func 16)
     - 63
   * - scan path Q to SI, same group, another leaf
     - 16
   * - register to register, same group, another leaf
     - 7
   * - no timed hold endpoint
     - 3
   * - hold buffers
     - 1,074

The clock window measurement on the same layout, which reads the flow's own parasitics with vias at a tenth of the sign-off's resistance (Release 1.4: the flow's parasitics brought to the sign-off's, section Cause), misses two targets, both kept open in ``tb/pending``. 183 of the 288 link read capture registers lie before the late half of their domain's window, because a read group is brought up by its earliest register only to within 0.05 ns of the domain's latest group. Over the three trees in shift the nominal span is 0.406 ns against the derived 0.326 ns, because the sample tree's own window from its port registers to its latest register is that wide. The figure that binds, the derated shift skew with the common path credited, is 0.533 ns, inside 0.55 ns::

    func slow clk_smp derated skew 0.534 ns, limit 0.600: ok, target 0.550: target met
    shift slow scan_clk derated skew 0.533 ns, limit 0.600: ok, target 0.550: target met
    shift slow scan_clk derated insertion 2.522 ns, limit 3.000: ok, target 2.700: target met
    func slow clk_smp derived window end 2.239 ns, latest register 2.071 ns in func and 2.402 ns in shift, scan route extra delay 0.331 ns
    func slow clk_link derived window end 2.344 ns, latest register 2.017 ns in func and 2.244 ns in shift, scan route extra delay 0.226 ns
    clock_windows: PASS (2 of 26 targets missed)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure, slow corner unless named
     - release 1.0 (signoff-r12)
     - release 1.1 (signoff-r13)
     - release 1.2 (signoff-r15)
   * - clk_smp registers, func and capture
     - 1.696 to 2.088 ns, derated 1.611 to 2.192 ns
     - 1.722 to 1.987 ns, derated 1.636 to 2.086 ns
     - 1.665 to 2.071 ns, derated 1.581 to 2.175 ns
   * - clk_link registers, func and capture
     - 1.837 to 2.084 ns, derated 1.745 to 2.188 ns
     - 1.812 to 2.000 ns, derated 1.721 to 2.100 ns
     - 1.878 to 2.017 ns, derated 1.784 to 2.118 ns
   * - hclk registers, func
     - 1.081 to 1.136 ns
     - 1.209 to 1.234 ns
     - 1.466 to 1.518 ns
   * - scan_clk registers, shift
     - 2.458 to 2.892 ns, derated 2.335 to 3.037 ns
     - 1.945 to 2.239 ns, derated 1.848 to 2.350 ns
     - 1.996 to 2.402 ns, derated 1.896 to 2.522 ns
   * - shift span over the three trees, nominal
     - 0.434 ns
     - 0.294 ns
     - 0.406 ns (derived target 0.326 ns)
   * - skew, derated with the common path credited (clk_smp, clk_link, scan_clk in shift)
     - 0.542, 0.360, 0.665 ns (miss)
     - 0.390, 0.320, 0.503 ns
     - 0.534, 0.275, 0.533 ns
   * - insertion delay, derated, latest register
     - 3.037 ns in shift (miss)
     - 2.350 ns in shift
     - 2.522 ns in shift
   * - derived func window end (clk_smp, clk_link)
     - \-
     - 2.348, 2.331 ns
     - 2.239, 2.344 ns, latest registers 2.071 and 2.017 ns
   * - adc port registers
     - 1.696 to 1.750 ns, six delay stages
     - 1.722 to 1.781 ns, no delay stages
     - 1.665 to 1.738 ns, no delay stages, two buffers in series
   * - adc output setup slack, worst (sign-off)
     - \-
     - +0.006 ns (adc_trigger[4])
     - +0.082 ns (adc_trigger[0]), none under +0.05 ns
   * - port skew (sign-off)
     - 0.385 ns
     - 0.260 ns
     - 0.373 ns
   * - tap spread, slow and fast
     - no trunk
     - clk_smp 0.026 and 0.025 ns, clk_link 0.092 and 0.077 ns
     - clk_smp 0.034 and 0.031 ns, clk_link 0.082 and 0.066 ns
   * - clock buffers by size
     - 4,520, mostly size 4
     - 4,570: 4,146 of size 8, 409 of size 16, 15 smaller
     - 4,777: 86 of size 1, 1,453 of size 2, 2,390 of size 4, 360 of size 8, 488 of size 16
   * - clock network power: leaves, trees above them, register clock pins, the rest (typical, estimate)
     - 17.92, 12.94, 11.41, 1.04 mW
     - 31.87, 16.20, 11.40, 2.46 mW
     - 17.25, 14.93, 11.40, 2.09 mW
   * - clock network power, total power (typical, estimate)
     - 43.3, 162.85 mW
     - 61.93, 182.12 mW
     - 45.68, 164.99 mW
   * - setup and hold slack, every mode and corner
     - +0.091, +0.068 ns
     - +0.006, +0.0004 ns
     - +0.082, +0.027 ns
   * - hold buffers, of them on scan paths
     - 1,346, 330
     - 2,650, 1,581
     - 1,074, 79
   * - cells, synthesized, after placement, final
     - 113,721, 132,551, 137,763
     - 113,721, 132,551, 138,950
     - 113,721, 132,551, 137,381
   * - utilization at sign-off
     - \-
     - 63.5%
     - 62.7%
   * - global-route overflow
     - 6 on 6
     - 6 on 6
     - 6 on 6
   * - static IR drop, worst rail
     - 0.54%
     - 0.61%
     - 0.57% (6.78 mV)

The clock figures of the three releases were measured on the flow's own parasitics, as above, and none was measured again on the sign-off's.
