Release 1.1: designed clock trunks
==================================

Release 1.0 built each tree with the tree builder's own structure below its controller. Its sample registers land at 1.881 to 2.088 ns through 9 to 18 levels of buffers, inverters and gates below the controller, and the clock network takes 43.3 mW of the workload's 162.85 mW. With the derates, which the release 1.0 measurement left out, scan_clk in shift reaches its latest register at 3.037 ns, over the 3.0 ns limit. This pass replaces the trees with the structure of the specification's Clocking section, as the flow variant ``CLOCK_TREE=trunks`` (``flow/clock_trunks.tcl`` before the tree builder, ``flow/clock_balance.tcl`` after it). The RTL, the outline, the regions and the testbench are those of release 1.0. Every figure is from the flow on twelve threads, at the slow corner without derates unless named otherwise.

Release 1.0 with the derates
----------------------------

``make clock-windows`` now applies the late derate to the latest arrival and the early derate to the earliest, with the common path credited, and reports both figures. On the layout of release 1.0 (commit 6cda7ec, run signoff-r12) it fails on the insertion limit::

    shift slow scan_clk derated skew 0.665 ns, limit 0.600: miss
    shift slow scan_clk derated insertion 3.037 ns, limit 3.000: miss, target 2.400: target missed
    clock_windows: FAIL (2 misses, 7 of 23 targets missed)

.. list-table::
   :header-rows: 1

   * - release 1.0, slow corner
     - nominal
     - derated
   * - clk_smp, func and capture
     - 1.696 to 2.088 ns, skew 0.392 ns
     - 1.611 to 2.192 ns, skew 0.542 ns
   * - clk_link, func and capture
     - 1.837 to 2.084 ns, skew 0.247 ns
     - 1.745 to 2.188 ns, skew 0.360 ns
   * - hclk, func
     - 1.081 to 1.136 ns, skew 0.055 ns
     - 1.027 to 1.193 ns, skew 0.095 ns
   * - scan_clk, shift, over all three trees
     - 2.458 to 2.892 ns, skew 0.434 ns
     - 2.335 to 3.037 ns, skew 0.665 ns (miss), insertion 3.037 ns (miss)

The controllers' own sequencer registers, which are clocked at the clock pin ahead of the gates that start each tree, are left out of every figure. The sign-off command's clock check passes the same layout, since it judges the trees, the port skew and the slew, not the insertion of single registers. The measurement read the flow's own parasitics, in which vias had a tenth of the sign-off's resistance (Release 1.4: the flow's parasitics brought to the sign-off's, section Cause), and release 1.0 was not measured again on the sign-off's parasitics.

Building the trunks
-------------------

The trunk script finds the controllers, the slices and the groups by query. It lists every clock pin of both domains and stops when one falls in no group. Run trunk-c1 left the sample reset synchronizer out of the common group, and the script stopped before building anything::

    clock_trunks: smp clock pin u_reset_smp.u_reset_sync.u_sync.stage[0]$_DFF_PN0_/CLK is in no group
    ...
    Error: cts.tcl, 6 clock_trunks: 8 smp clock pins are in no group

The first builds showed four causes, which the script now handles.

* The tree builder's leaves drove 8 registers at most, because it aims at a clock slew of 84 ps at the registers, whatever the cluster size. The local trees were 7 to 8 levels deep and took 1.0 to 1.2 ns below their taps. With leaves of 24 registers, a slew aim of 0.15 ns and buffers of size 8 and 16 they take 0.9 to 1.1 ns.
* A channel's link-domain registers lie wherever the placer put them, some by the stack and some by the merge unit 2.8 mm away, so a tap per channel spanned the die and its registers landed at up to 2.87 ns. Each channel's registers now join the nearest of the unit taps, and those in a read-side fence the read tap. The settings shadows placed in a channel's fence join that slice.
* The placement estimate priced the long trunk routes several tenths of a nanosecond late, and the far taps were taken for late: the link taps spread 0.222 ns once extracted (run trunk-t1). Read with the kit's extraction rules the estimate comes within about 0.05 ns of the extraction, and the taps lie within 0.10 ns at both corners.
* The common tap's centroid fell at the top corner of the middle stack, where the router is short of tracks, and the routes that crossed a stack ran along its edge. The common tap now stands in the north band, and a route's leg that would cross a macro runs up the middle of the nearest gap.

After the tree builder, the groups below the taps still differ by 0.3 to 0.5 ns in depth. Delay stages between each tap and its local tree bring every group within a stage of the latest group of either domain, which keeps the taps' balance. The adc port branches, which take no delay stages, are moved onto the net of their slice's tree that puts their registers nearest 1.72 ns, and their buffer is sized, since the levels lie 0.15 to 0.25 ns apart. The scan routes then take stages ahead of the controller whose tree holds the earliest scan_clk register, as long as the derated skew in shift falls.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_smp registers
     - clk_link registers
     - adc port registers
     - link taps
     - shift, derated
   * - trunk-t1
     - trunks and taps, leaves of 24
     - 1.600 to 1.848 ns
     - 1.829 to 2.115 ns
     - 1.600 to 1.651 ns
     - 0.222 ns
     - skew 0.755 ns (miss), insertion 2.564 ns
   * - trunk-t2
     - groups lined up below the taps, port branches moved
     - 1.486 to 1.840 ns
     - 1.776 to 1.966 ns
     - 1.486 to 1.645 ns
     - 0.052 ns
     - skew 0.751 ns (miss), insertion 2.451 ns
   * - trunk-t3
     - extraction rules, both domains lined up, port leaves, clock port buffers
     - 1.607 to 2.056 ns
     - 1.814 to 2.037 ns
     - 1.607 to 2.056 ns (22 above 1.83)
     - 0.063 ns
     - skew 0.644 ns (miss), insertion 2.395 ns
   * - trunk-t4
     - common tap in the north band, legs beside the stacks, port goal raised
     - 1.791 to 2.031 ns
     - 1.808 to 2.027 ns
     - 1.791 to 1.848 ns (39 above 1.83)
     - 0.074 ns
     - skew 0.476 ns, insertion 2.377 ns
   * - trunk-t5
     - port goal lowered, legs in the gaps
     - 1.626 to 1.981 ns
     - 1.815 to 2.013 ns
     - 1.626 to 1.781 ns
     - 0.077 ns
     - skew 0.610 ns (miss), insertion 2.358 ns
   * - trunk-t10
     - port buffers sized, scan stages by derated skew
     - 1.722 to 1.987 ns
     - 1.812 to 2.000 ns
     - 1.722 to 1.781 ns
     - 0.092 ns
     - skew 0.503 ns, insertion 2.350 ns

Runs trunk-t6 to t9 tried port goals, a wider hold margin and layer settings on the way, and their figures lie between those above. The sign-off's electrical and clock checks on trunk-t1 found two faults: each port branch drove its 22 registers directly (fanout 8 at most), and the clock ports met the controllers with no buffer between. The port branches now end in leaves of at most eight registers, and each clock port feeds a buffer. A name shared by a trunk buffer and its net stopped the sign-off's power check, which flattens the netlist (trunk-t5), so the nets carry a suffix of their own.

Open targets
------------

The windows end later than 1.70 ns. The taps of the sample trunk sit at 0.80 ns, 0.36 ns of it in the controller and 0.16 ns in the root buffer, and the local trees below them take 0.9 to 1.2 ns for slices of 2,900 registers spread over 0.7 x 0.9 mm. The link taps sit at 1.09 to 1.18 ns, because its farthest tap lies 2.8 mm from the east pin. Three different attempts were judged at the tree, each with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - attempt
     - latest clk_smp register
     - latest clk_link register
   * - the tree builder's own leaves of 8 below the taps
     - 2.153 ns
     - 2.150 ns
   * - leaves of 24 to 40, buffers of size 8 and 16, stages 1.0 to 2.4 mm apart on the trunk
     - 2.078 to 2.213 ns
     - 2.259 to 2.688 ns
   * - slew aims of 0.15 and 0.25 ns at the registers, with groups by location
     - 1.990 to 2.152 ns
     - 2.059 to 2.868 ns

Extracted, the best of them ends at 1.987 ns (clk_smp) and 2.000 ns (clk_link) in run trunk-t10, with windows of 0.265 and 0.188 ns, well inside 0.45 ns. The SRAM read capture registers lie at 1.815 to 1.974 ns, in the late half of their domain's window, but past the end that the specification asks for. In shift the latest registers of the three trees lie within 0.232 ns, not 0.15 ns, because the stages that line the hclk tree up are chosen by the derated skew, and the hclk tree, 0.03 ns wide, stands inside the other two. The span over all three is 0.294 ns against 0.55 ns.

Clock power
-----------

The sign-off's power report on the layout of signoff-r13 (bench workload, typical corner, an estimate) gives the clock network 61.93 mW, 43% more than release 1.0's 43.3 mW, and the block 182.12 mW against 162.85 mW. The local trees are built of buffers of size 8 and 16 only (4,146 of size 8 and 409 of size 16 in the clock network, against mostly size 4 in release 1.0), which keeps them fast enough for the domains to end near 2.0 ns. Two attempts let the tree builder size the buffers by load. With sizes 2 to 16 (run trunk-p1) the groups ended at 2.09 to 2.18 ns, and with sizes 4 to 16 (run trunk-p2) at 1.96 to 2.15 ns. In both the deeper trees left no net of a sample tree that placed every adc port branch at or below 1.80 ns, and the balance script stopped::

    Error: cts.tcl, 90 clock_balance: port branch 1 lies past 1.80 ns at every size

The faster trees stand, and the target stays open.

Whole sign-off
--------------

Run signoff-r13 ran the whole sign-off with ``--record`` on the layout of run trunk-t10, which a build of the committed scripts from the floorplan on repeated to the same final DEF. It ended in SIGNOFF PASS::

    figures: ... power_mw=182.12 period_ns=8 setup_slack_ns=0.005727 hold_slack_ns=0.00039 ...
    SIGNOFF PASS event_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The setup slack of the func and capture modes at the slow corner fell from +0.091 to +0.006 ns, and the hold slack in shift at the typical corner to +0.0004 ns. Both pass, with less margin than release 1.0. The record check wrote the new figures to ``runs/signoff.csv``. After it the project's checks passed on the same layout: the floorplan and scan check, the gate-level simulations with their seeded faults, the equivalence of the routed netlist with the RTL (EQUIVALENT), the clock measurement (``clock_windows: PASS (4 of 27 targets missed)``), the exception count with its shift proof (1705 endpoints in 46 exceptions) and the comparison of the new hand-off models with the block (``model_arcs: PASS``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure, slow corner unless named
     - release 1.0 (signoff-r12)
     - release 1.1 (signoff-r13)
   * - clk_smp registers, func and capture
     - 1.696 to 2.088 ns, derated 1.611 to 2.192 ns
     - 1.722 to 1.987 ns, derated 1.636 to 2.086 ns
   * - clk_link registers, func and capture
     - 1.837 to 2.084 ns, derated 1.745 to 2.188 ns
     - 1.812 to 2.000 ns, derated 1.721 to 2.100 ns
   * - hclk registers, func
     - 1.081 to 1.136 ns
     - 1.209 to 1.234 ns
   * - scan_clk registers, shift
     - 2.458 to 2.892 ns, derated 2.335 to 3.037 ns
     - 1.945 to 2.239 ns, derated 1.848 to 2.350 ns
   * - skew, nominal (clk_smp, clk_link, scan_clk in shift)
     - 0.392, 0.247, 0.434 ns
     - 0.265, 0.188, 0.294 ns
   * - skew, derated with the common path credited
     - 0.542, 0.360, 0.665 ns (miss)
     - 0.390, 0.320, 0.503 ns
   * - insertion delay, derated, latest register
     - 3.037 ns in shift (miss)
     - 2.350 ns in shift
   * - adc port registers
     - 1.696 to 1.750 ns, six delay stages
     - 1.722 to 1.781 ns, no delay stages
   * - tap spread, slow and fast
     - no trunk
     - clk_smp 0.026 and 0.025 ns, clk_link 0.092 and 0.077 ns
   * - scan route to the south controller, derated
     - \-
     - 0.346 ns
   * - levels from the controller to a register
     - clk_smp 9 to 18, clk_link 11 to 12, hclk 8
     - clk_smp 7 to 9, clk_link 8 to 10, hclk 6
   * - clock buffers
     - 4,520
     - 4,570, 107 of them trunk, tap, stage and port buffers
   * - clock network power, workload, typical (estimate)
     - 43.3 mW
     - 61.93 mW
   * - total power, workload, typical (estimate)
     - 162.85 mW
     - 182.12 mW
   * - setup slack, every mode and corner
     - +0.091 ns
     - +0.006 ns
   * - hold slack, every mode and corner
     - +0.068 ns
     - +0.0004 ns
   * - hold buffers
     - 1,346
     - 2,650
   * - port skew (sign-off)
     - 0.385 ns
     - 0.260 ns
   * - cells, synthesized, after placement, final
     - 113,721, 132,551, 137,763
     - 113,721, 132,551, 138,950
   * - utilization
     - 61.5% after placement
     - 61.5% after placement, 63.5% at sign-off
   * - global-route overflow, before and after the repair there
     - 6 on 6, 6 on 6
     - 6 on 6, 6 on 6
   * - static IR drop
     - 0.54% (VDD)
     - 0.61%

The clock figures of both columns were measured on the flow's own parasitics, with vias at a tenth of the sign-off's resistance.

What was not run: the clock figures of the typical corner, and the sign-off's release mode on the new layout before the release run.
