Release 1.4: the flow's parasitics brought to the sign-off's
============================================================

Release 1.3 (commit 43d102c, run signoff-r17) signed off in every mode and corner, but the flow had balanced its clock trees and judged its repairs on parasitics that differed from the sign-off's, and the routed-design repair scaled its own parasitics by factors found by trial. Release 1.4 makes the flow extract as the sign-off does, measures release 1.3 again on the sign-off's own parasitics, and closes the clock targets on the correlated flow. The RTL, the locked testbench, the outline, pins, regions, power grid and trunk routes stay as in release 1.3.

Comparison
----------

``make parasitics-compare`` sets the flow's SPEF of each corner beside the sign-off's net by net (``scripts/spef_compare.py``), with each net's wire length per layer and via count per cut layer from the routed DEF (``scripts/net_geometry.tcl``). It gives the share of nets longer than 50 um whose total resistance and capacitance lie within 5% of the sign-off's, the resistance of each net fitted by least squares as wire per layer and via per cut layer, the Elmore delay from driver to each sink, and resistance and capacitance per micron with the vias folded in. It stops on an unparsed line, a net missing from one side, an empty file or a net without geometry, and ``make parasitics-compare-fault`` shows it stopping on a sign-off SPEF cut in half. ``make mode-slack`` times the final layout in each mode and corner, one session each, with the flow's corner parasitics, and sets the worst setup and hold slack beside the sign-off's report; ``make mode-slack-compare-fault`` shows it stopping on a report without one of the figures.

Cause
-----

The sign-off extracts the final layout once, in OpenROAD, with the kit's extraction rules at their first corner and with the cut layers' resistance set to the technology LEF's values (22 ohm for a contact, 20 ohm for Via1 to Via4, 4 and 2.2 ohm for TopVia1 and TopVia2). Its slow and fast parasitics are that extraction with every capacitance scaled by 1.12 and 0.88. The flow used the same rules, but the platform's RC script sets each cut layer's resistance to a tenth of the LEF's, and extraction takes a via's resistance from the database. Vias make up 82% of a default-rule net's resistance at sign-off, so the flow read a net's resistance at 0.23 of the sign-off's on the median net. The fit on the layout of release 1.3 (run parasitics-p0) shows the wires agreeing within 1% on every layer and the vias ten times low:

.. list-table:: Resistance fitted by layer, 123,163 default-rule nets, release 1.3 layout (run parasitics-p0)
   :header-rows: 1

   * - layer
     - flow, as released (routed repair, slow)
     - flow, cut layers at the LEF's values
     - sign-off
   * - Metal1 (ohm/um)
     - 0.687
     - 0.687
     - 0.687
   * - Metal2 to Metal5 (ohm/um)
     - 0.439 to 0.440
     - 0.439 to 0.440
     - 0.434 to 0.443
   * - Via1 to Via4 (ohm a via)
     - 1.93 to 2.00
     - 19.92 to 20.02
     - 20.05 to 20.11
   * - share of resistance in wires
     - 69.2%
     - 18.1%
     - 18.0%

The routed repair of release 1.3 scaled the fast corner's resistance by 2.2, which doubled every wire (0.97 against 0.44 ohm/um) while leaving the vias at 4.4 ohm against 20. Two further differences came from the router's own extraction, which the flow used. It gave the clock trunks' double-width wires half the resistance of a default wire (0.22 against 0.44 ohm/um), while the sign-off's extraction gives them the default wire's. And it read capacitance 3% high on the median net and 8% on clock nets, whatever the cut layers, so only 66.5% of the long nets lay within 5% of the sign-off's capacitance.

.. list-table:: Nets longer than 50 um within 5% of the sign-off, release 1.3 layout (46,598 nets, 4,600 of them clock nets, run parasitics-p0)
   :header-rows: 1

   * - flow parasitics
     - resistance within 5%
     - capacitance within 5%
     - median resistance ratio
     - median capacitance ratio
   * - routed repair, slow (capacitance x1.12)
     - 0.0%
     - 66.5%
     - 0.232
     - 1.031
   * - routed repair, fast (capacitance x0.88, resistance x2.2)
     - 3.2%
     - 66.5%
     - 0.511
     - 1.031
   * - router's extraction with the cut layers at the LEF's values
     - 99.6%
     - 66.5%
     - 0.995
     - 1.031

The Elmore delay from driver to sink of the flow's slow parasitics was 0.18 of the sign-off's on the median clock sink and 0.21 on the nets of hold buffers.

Release 1.3 measured again
--------------------------

Release 1.3's clock measurements had read the router's own extraction. On the sign-off's parasitics of the same layout, with each corner's own capacitance (``make clock-windows`` with ``SPEF_SLOW`` and ``SPEF_FAST``), its sample domain misses the specification's skew limit:

.. list-table:: Release 1.3 layout (signoff-r17), slow corner, as released and on the sign-off's parasitics
   :header-rows: 1

   * - figure
     - as recorded for release 1.3
     - on the sign-off's parasitics
   * - clk_smp derated skew, func
     - 0.576 ns
     - 0.706 ns (limit 0.6 ns)
   * - scan_clk derated skew, shift
     - 0.576 ns
     - 0.799 ns (limit 0.6 ns)
   * - clk_link derated skew
     - 0.323 ns
     - 0.558 ns
   * - derated insertion, shift
     - 2.617 ns
     - 2.894 ns
   * - trunk taps, clk_smp and clk_link, slow
     - 0.078 and 0.063 ns
     - 0.111 and 0.238 ns
   * - shift span over the three trees
     - 0.453 ns
     - 0.573 ns
   * - adc port registers
     - 1.605 to 1.713 ns
     - 1.631 to 1.821 ns

The sign-off itself passed release 1.3, since none of its checks measures clock skew at the registers; the skew limit is the specification's, measured by the project's own script. The link domain's late taps are the trunks' wide wires, which the flow read at half their signed-off resistance. The README and ``tb/pending`` say so for release 1.3.

Changes
-------

``flow/parasitics.tcl`` is the flow's RC file in every stage: the extraction rules stay in force for all estimates, and the cut layers carry the LEF's resistance. The detailed placement step reads the platform's RC script after its hook, so the placement repair sources the file again. The routed repair writes the routed DEF and extracts it in OpenROAD with ``flow/extract.tcl``, as the sign-off does, and scales capacitance by 1.12 and 0.88 for the slow and fast corners, the sign-off's own factors; the resistance factor is gone. The router's own extraction stays only in the flow's final report, which no check reads (``tools/README.rst``). The trunks keep double spacing and take the default width.

On the correlated flow the trees ended later than before, and the sample domain's early registers, the adc port registers, set its skew. Each adc output register and its port buffer now stand under the output's pin, which took channel 0's trigger output from +0.041 to +0.175 ns at the old port goal (run parasitics-p2). The port goal moved up, first to 1.80 and then to 1.88 ns, since the branches with the smallest drivers ended 0.06 to 0.1 ns before their estimate. The routed repair then sizes each port branch's driver and leaves from the extraction: sizes that leave the channel's adc outputs 0.01 ns of setup slack first, then those that keep the domain's derated skew under 0.58 ns, then the latest mean arrival with 0.05 ns of slack. The gate feed buffers are of size 16, since size 8 reached seven spread gates with a slew of 0.17 ns and slowed each gate by about 0.1 ns. The tree stage's choice of scan-route stages no longer takes counts that put the latest derated arrival in shift past 2.80 ns, because the least skew had come with a stage on every tree and a derated shift insertion of 3.023 ns once extracted (run parasitics-p6).

Estimate at the tree stage
--------------------------

A calibration by fitted values per micron was tried (run parasitics-p3): resistance and capacitance per micron of the sign-off's parasitics on nets longer than 50 um, vias folded in (3.19 ohm and 0.123 fF/um for clock nets, 1.80 ohm and 0.158 fF/um for signal nets, capacitance scaled per corner). Those values replace the extraction rules in the estimate, and the tree stage then put the sample domain's groups at 2.37 to 2.46 ns against 2.06 to 2.15 ns with the rules, with 1,400 stages, so the run was stopped at routing and the rules were kept. With the rules and the LEF's via resistance, the tree stage's estimate of the register arrivals agrees with the routed layout at the sign-off's parasitics as follows (tree stage of run parasitics-p8, routed layout of run parasitics-p9, nominal arrivals, func mode):

.. list-table:: Register arrivals per domain, tree-stage estimate against the routed layout (ns)
   :header-rows: 1

   * - domain, corner
     - estimate: earliest, latest, mean
     - routed: earliest, latest, mean
     - largest difference
   * - clk_smp, slow
     - 1.784, 2.217, 2.124
     - 1.781, 2.226, 2.127
     - 0.009
   * - clk_link, slow
     - 2.033, 2.234, 2.148
     - 2.047, 2.268, 2.183
     - 0.035
   * - hclk, slow
     - 1.580, 1.671, 1.639
     - 1.539, 1.690, 1.636
     - 0.041
   * - clk_smp, fast
     - 0.789, 1.071, 0.995
     - 0.754, 1.022, 0.947
     - 0.049
   * - clk_link, fast
     - 0.917, 1.107, 1.050
     - 0.900, 1.065, 1.017
     - 0.042
   * - hclk, fast
     - 0.687, 0.752, 0.729
     - 0.630, 0.710, 0.678
     - 0.057 (target 0.05 missed)

The estimate cannot scale capacitance per corner while the rules are in force, so the slow corner's 12% more capacitance is not in it; at the slow corner that is offset by other terms, and at the fast corner the estimate reads late by up to 0.057 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - change
     - result
   * - parasitics-p0
     - comparison on the release 1.3 layout and its sign-off (no layout run)
     - the tables above
   * - parasitics-p1
     - cut layers at the LEF's resistance, the router's extraction in the routed repair without the resistance factor
     - sample groups ended 0.14 ns later at the tree stage (2.045 to 2.135 ns, 1,035 stages against 722); derated clk_smp skew 0.674 ns on the router's extraction; 1,452 hold buffers
   * - parasitics-p2
     - extraction in OpenROAD, adc registers under their pins, feed buffers of size 16
     - clk_smp 0.686 ns, clk_link 0.784 ns with the control tap 0.32 ns late (the trunks' wide wires); adc outputs +0.065 ns at worst
   * - parasitics-p3
     - fitted values per micron in the estimate
     - tree stage 0.3 ns late, stopped before detailed routing
   * - parasitics-p4
     - trunks at the default width
     - stopped during routing with run p3; tree stage as p5
   * - parasitics-p5
     - port goal 1.80 ns
     - clk_smp 0.647 ns, port registers 1.699 to 1.781 ns, taps 0.036 and 0.059 ns
   * - parasitics-p6
     - port goal 1.88 ns, port branches sized in the routed repair, late stages taken out of the routed trees
     - clk_smp and shift 0.561 ns, but derated shift insertion 3.023 ns (limit 3.0) and adc outputs +0.012 ns; the routed repair left the resized port clock nets on their old wires, so the layout was not kept
   * - parasitics-p7
     - shift insertion bound on the scan-route stages
     - the routed repair took 58 stages out and setup ended at -0.334 ns; taking stages out of the routed trees was dropped
   * - parasitics-p8
     - corner blocks along the sram edges, from the floorplan
     - global-route overflow 1 track on 1 edge; clk_smp 0.587 ns; the resized clock nets again not routed anew
   * - parasitics-p9
     - clock nets of resized cells routed again, port sizes judged first on the adc outputs' slack
     - the release 1.4 layout, below
   * - parasitics-p10
     - the corner blocks clipped where two srams of a stack abut, from the floorplan
     - the same cells and nets as p9, the release 1.4 layout
   * - signoff-r18
     - whole sign-off of the layout of p9
     - SIGNOFF PASS, 29 passed; the floorplan check then failed on eight corner blocks that stood over the sram of the same stack (p8's reach along both edges of an abutting pair), which p10 clipped
   * - signoff-r19
     - whole sign-off of the layout of p10, with ``--record``
     - SIGNOFF PASS, below

Release 1.4 layout
------------------

The layout of run parasitics-p10 has the same components and nets as that of p9, which run signoff-r18 signed off; only the soft blocks over the srams differ. Its whole sign-off, run signoff-r19, ended in SIGNOFF PASS. The figures of this section come from runs signoff-r18 and r19 and from the project's scripts on the same layout.

With the routed repair extracting as the sign-off does, the flow's parasitics equal the sign-off's. ``make parasitics-compare`` on the release 1.4 layout (46,905 nets longer than 50 um, 4,609 of them clock nets) gives resistance and capacitance within 5% on 100.0% of them at the slow, fast and typical corner, median ratios of 1.000, the same fitted values for every layer and cut, and an Elmore ratio of 1.000 on every clock sink and every sink of the hold buffers' nets. ``make mode-slack`` gives the flow's worst slack within 0.005 ns of the sign-off's in every mode and corner:

.. list-table:: Worst slack, flow's parasitics against the sign-off (ns, run signoff-r18 and the layout of parasitics-p10)
   :header-rows: 1

   * - mode, corner
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - func, slow
     - +0.012
     - +0.013
     - +0.266
     - +0.266
   * - func, fast
     - +1.463
     - +1.463
     - +0.072
     - +0.072
   * - shift, slow
     - +1.583
     - +1.584
     - +0.134
     - +0.133
   * - shift, fast
     - +5.362
     - +5.362
     - +0.072
     - +0.072
   * - capture, slow
     - +0.012
     - +0.013
     - +0.230
     - +0.235
   * - capture, fast
     - +1.463
     - +1.463
     - +0.072
     - +0.072

Hold buffers are counted by class from the sign-off's reports, split into those that stood in the global-route database, before the routed-design repair, and those the repair added (``make clock-network``). Release 1.3's repair, with its resistance factor, added 927 of its 2,054 buffers, 653 of them between groups at the fast corner in func. Release 1.4's added none: all 1,107 stood before it, 268 of them on input ports in shift at the slow corner, 252 between groups at the fast corner in func, 113 within one leaf and 161 on scan paths.

.. list-table:: Releases 1.2, 1.3 and 1.4 (slow corner unless stated)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (signoff-r15)
     - release 1.3 (signoff-r17)
     - release 1.4 (signoff-r19)
   * - setup, hold at sign-off
     - +0.082, +0.027 ns
     - +0.041, +0.077 ns
     - +0.013, +0.072 ns
   * - mean register arrival, func, slow (sign-off): clk_smp, clk_link, hclk
     - \-
     - 2.062, 2.283, 1.415 ns
     - 2.126, 2.180, 1.635 ns
   * - mean register arrival, func, fast (sign-off): clk_smp, clk_link, hclk
     - \-
     - 0.920, 1.080, 0.611 ns
     - 0.947, 1.016, 0.678 ns
   * - mean register arrival, shift, slow and fast (sign-off)
     - \-
     - 2.597, 1.199 ns
     - 2.535, 1.162 ns
   * - derated skew, clk_smp func and shift (own, on the sign-off's parasitics)
     - 0.534, 0.533 ns on the flow's parasitics
     - 0.706, 0.799 ns (0.576 on the flow's)
     - 0.587, 0.599 ns
   * - derated skew, clk_link and hclk
     - 0.275, 0.120 ns on the flow's parasitics
     - 0.558, 0.181 ns
     - 0.378, 0.280 ns
   * - derated insertion, shift
     - 2.522 ns on the flow's parasitics
     - 2.894 ns
     - 2.786 ns
   * - trunk taps, clk_smp and clk_link, slow and fast
     - 0.034 and 0.082, 0.031 and 0.066 ns on the flow's parasitics
     - 0.111 and 0.238, 0.092 and 0.262 ns
     - 0.042 and 0.033, 0.035 and 0.082 ns
   * - adc port registers, worst adc output slack
     - 1.665 to 1.738 ns, +0.082 ns
     - 1.631 to 1.821 ns, +0.041 ns
     - 1.781 to 1.871 ns, +0.013 ns
   * - clock network cells, clock gates, group stages (sign-off's power report)
     - \-
     - 7,108, 336, 989
     - 7,511, 343, 1,402
   * - clock network, block (typical, bench workload, estimate)
     - 45.68, 164.99 mW
     - 37.07, 108.59 mW
     - 37.54, 108.84 mW
   * - hold buffers, before and after the routed repair
     - 1,074
     - 1,127 and 2,054
     - 1,107 and 1,107
   * - placed cells, utilization after routing
     - \-
     - 123,157, 61.8%
     - 121,586, 61.7%
   * - global-route overflow before detailed routing
     - 6 tracks on 6 edges
     - 8 on 6
     - 1 on 1
   * - static IR drop
     - 0.57%
     - 0.44%
     - 0.44%

Release 1.2's clock figures are those of its own measurement on the flow's parasitics, in which vias had a tenth of the sign-off's resistance (Cause above). They were not measured again on the sign-off's parasitics.

The project's own checks after run signoff-r19 all passed on its layout: the floorplan and scan check on the final DEF, the clock measurement on the sign-off's parasitics (``clock_windows: PASS (8 of 28 targets missed)``), the gate enable slack over 343 gates in 15 units (worst setup +1.779 ns and worst hold +0.255 ns, both at the FIFOs), the flow's slack against the sign-off's, the exception count with its shift proof (1,705 endpoints in 46 exceptions), the seven gate-level simulations of the routed netlist (the three seeded faults caught, 43,616 scan bits compared) and the routed netlist's equivalence with the RTL.

The clock network's power by part (``make clock-network``, typical corner, bench workload, estimates) shows where the 0.47 mW went: the stages that bring the sample domain's early groups up to its latest grew by 411 cells and 0.79 mW, and the gate feeds of size 16 took 0.55 mW more, against 1.88 mW less in the sample domain's local tree leaves, which now start later and drive less.

.. list-table:: Clock network power by part, releases 1.3 and 1.4 (mW, cells in brackets)
   :header-rows: 1

   * - part
     - release 1.3 (signoff-r17)
     - release 1.4 (signoff-r19)
   * - clk_smp gate feeds
     - 1.529 (50)
     - 1.931 (50)
   * - clk_smp gated trees
     - 3.612 (3,233)
     - 3.686 (3,231)
   * - clk_smp group stages
     - 1.520 (672)
     - 2.305 (1,083)
   * - clk_smp local tree leaves
     - 7.743 (1,059)
     - 5.864 (1,042)
   * - clk_link gate feeds, gated trees, group stages
     - 0.276, 0.307, 0.733
     - 0.426, 0.421, 0.682
   * - clk_link local tree leaves
     - 2.940 (389)
     - 3.949 (361)
   * - clock gates, all domains
     - 0.846 (336)
     - 0.868 (343)
   * - clock network
     - 37.068 (7,108)
     - 37.543 (7,511)

The sign-off's early mode on the placed DEF of run parasitics-p10 (``signoff run --early``) ended in SIGNOFF PARTIAL, as it does by design on a placed layout: 4 checks passed (lock, constrained, sdc and exceptions), placement did not apply, and the checks that need a routed layout did not run. On the same placed DEF the floorplan check passed, with the core at 59.0% reported as a listed miss. On the placed layout of release 1.3 the check passed with the ``starting_utilization`` row in ``tb/pending`` and failed with the row taken out::

    FAIL: core             utilization  59.1% after placement and its repair, against the 62% the outline was sized for, below the target of 62.0% +- 2.0, and no starting_utilization row in build/fp_check/pending_without_row
    check_floorplan: 1 failure(s) in /var/cache/eb_rel13/build/flow/placed.def

Open
----

The targets that release 1.4 misses are listed in ``tb/pending`` with their figures: the sample domain's derated skew and the shift skew (0.587 and 0.599 ns against 0.55 ns, with the limit of 0.6 ns met), the derated shift insertion (2.786 ns against 2.70 ns), the shift span and the link read captures, the setup target at the adc outputs (+0.013 ns against +0.05 ns), the clock network (37.54 mW against 36.8 mW) and the block's power (108.84 mW against 108.59 mW), one track of global-route overflow, the bus clock's tree-stage estimate at the fast corner, the starting utilization, ten surviving mutants and the proof against release 1.2's RTL, which reaches only an enable form of the gated RTL. The hold buffer count (1,107 against at most 1,346) and the correlation of the final layout are met. The trees were not rebuilt as paths that are alike at both corners: the gated trees keep their structure of release 1.3, the port branches and scan stages were reworked instead, and the attempt at fewer stages was made in the routed repair and dropped.
