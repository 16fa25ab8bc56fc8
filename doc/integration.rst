Event builder integration
=========================

``event_builder`` is delivered as a hard block for the readout chip in IHP SG13G2. It is one flat level with ``CHANNELS`` = 5 and seven SRAM macros, and it connects to the chip through its signal pins on the north, east and south edges and its supply straps at the east and west edges. Its behaviour at the ports is given in the event builder interface manual, and its internal design in the event builder specification.

The measured figures in this manual come from the routed design of release 1.4 on the frozen outline and its whole sign-off run signoff-r19, unless a figure names another run. Releases 1.6 and 1.7 have a new RTL and layout, and the layout after release 1.7 leaves gaps between the SRAMs (record SRAM spacing): the clock windows and the open targets below are those of that layout's run signoff-r27, and the hand-off views, their arcs and the other figures of release 1.4 were not measured again on them.

Outline
-------

The outline is a 2:1 rectangle with its long edge to the south. No macro is rotated.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3562.56 x 1795.50 um (6.397 mm2)
   * - core
     - 3543.36 x 1772.82 um, 7,382 sites of 0.48 um by 469 rows of 3.78 um
   * - margin, east and west
     - 9.6 um
   * - margin, north and south
     - 11.34 um
   * - core origin
     - (9.6, 11.34) um from the die origin at the south-west corner

The cells and macros of run signoff-r8 occupy 3,891,520 um2 after placement and its repair. The core is the 2:1 rectangle that holds this area at the planned 62% starting utilization, rounded up to whole sites and rows, which gives 61.95%.

Pin sides
~~~~~~~~~

Signal pins lie on the die boundary, on Metal2 on the north and south edges and on Metal3 on the east edge, with shapes of 0.20 x 0.72 um and at least two tracks apart. The west edge carries supply pins only. The positions follow these rules, which hold for the frozen outline as well.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - edge
     - ports
     - position
   * - south
     - ``clk_smp``
     - centre of the south edge
   * - south
     - ``adc_sample``, ``adc_trigger``, ``adc_offset``
     - the pins of channel c inside channel c's slice, one fifth of the core width with channel 0 at the west, at least 10 um in from the slice's ends
   * - north
     - ``hclk``, ``hresetn``, ``ahb_*``
     - from x = 200 um to 50 um west of the die's centre line
   * - north
     - ``ts_sync``, ``rst_smp_n``, ``scan_*``, ``test_*``
     - from 20 um east of the centre line to 20 um west of the event SRAMs in the north-east corner
   * - east
     - ``clk_link``, ``rst_link_n``, ``link_*``
     - between 20 um above the channel SRAM stacks and 20 um below the event SRAMs

Pin positions
~~~~~~~~~~~~~

The table was made by ``scripts/pin_table.py`` from the final DEF of run signoff-r11. First and last are the centres of the outermost pins of a bus, in um along the edge from the die origin, measured west to east on the north and south edges and south to north on the east edge.

.. list-table::
   :header-rows: 1

   * - bus
     - edge
     - layer
     - bits
     - first (um)
     - last (um)
   * - ``adc_trigger``
     - south
     - Metal2
     - 5
     - 687.36
     - 2875.20
   * - ``adc_sample``
     - south
     - Metal2
     - 75
     - 688.32
     - 2874.24
   * - ``adc_offset``
     - south
     - Metal2
     - 30
     - 702.72
     - 2859.84
   * - ``clk_smp``
     - south
     - Metal2
     - 1
     - 1781.28
     - 1781.28
   * - ``rst_link_n``
     - east
     - Metal3
     - 1
     - 1370.88
     - 1370.88
   * - ``link_ready``
     - east
     - Metal3
     - 1
     - 1421.28
     - 1421.28
   * - ``link_kchar``
     - east
     - Metal3
     - 1
     - 1442.28
     - 1442.28
   * - ``link_data``
     - east
     - Metal3
     - 16
     - 1468.32
     - 1537.20
   * - ``clk_link``
     - east
     - Metal3
     - 1
     - 1572.48
     - 1572.48
   * - ``ahb_htrans``
     - north
     - Metal2
     - 2
     - 200.64
     - 1669.44
   * - ``ahb_hprot``
     - north
     - Metal2
     - 4
     - 201.60
     - 204.48
   * - ``ahb_hburst``
     - north
     - Metal2
     - 3
     - 205.44
     - 207.36
   * - ``ahb_haddr``
     - north
     - Metal2
     - 12
     - 208.32
     - 1730.88
   * - ``ahb_hwdata``
     - north
     - Metal2
     - 32
     - 1643.52
     - 1685.76
   * - ``hresetn``
     - north
     - Metal2
     - 1
     - 1658.88
     - 1658.88
   * - ``hclk``
     - north
     - Metal2
     - 1
     - 1659.84
     - 1659.84
   * - ``ahb_hwrite``
     - north
     - Metal2
     - 1
     - 1660.80
     - 1660.80
   * - ``ahb_hready``
     - north
     - Metal2
     - 1
     - 1670.40
     - 1670.40
   * - ``ahb_hsel``
     - north
     - Metal2
     - 1
     - 1671.36
     - 1671.36
   * - ``ahb_hsize``
     - north
     - Metal2
     - 3
     - 1686.72
     - 1688.64
   * - ``ahb_hresp``
     - north
     - Metal2
     - 1
     - 1689.60
     - 1689.60
   * - ``ahb_hreadyout``
     - north
     - Metal2
     - 1
     - 1690.56
     - 1690.56
   * - ``ahb_hrdata``
     - north
     - Metal2
     - 32
     - 1691.52
     - 1721.28
   * - ``scan_out``
     - north
     - Metal2
     - 16
     - 1801.92
     - 1834.56
   * - ``ts_sync``
     - north
     - Metal2
     - 1
     - 1808.64
     - 1808.64
   * - ``scan_in``
     - north
     - Metal2
     - 16
     - 1810.56
     - 1963.20
   * - ``test_occ_smp``
     - north
     - Metal2
     - 1
     - 1815.36
     - 1815.36
   * - ``scan_clk``
     - north
     - Metal2
     - 1
     - 1823.04
     - 1823.04
   * - ``scan_en``
     - north
     - Metal2
     - 1
     - 1826.88
     - 1826.88
   * - ``test_occ_double``
     - north
     - Metal2
     - 1
     - 1835.52
     - 1835.52
   * - ``test_occ_link``
     - north
     - Metal2
     - 1
     - 1842.24
     - 1842.24
   * - ``test_mode``
     - north
     - Metal2
     - 1
     - 1843.20
     - 1843.20
   * - ``rst_smp_n``
     - north
     - Metal2
     - 1
     - 1847.04
     - 1847.04

Supplies and layers
-------------------

Supply pins
~~~~~~~~~~~

The block has two supply pins, ``VDD`` and ``VSS`` (1.20 V nominal). Each is made of the ends of the block's horizontal TopMetal2 straps, which run from the west to the east die edge. Each strap end is a pin shape of 10 um along the strap and 6.0 um across it. The straps of one net repeat at 75.6 um, and the ``VDD`` and ``VSS`` straps alternate 37.8 um apart. The table was made with ``python3 scripts/pin_table.py --supplies`` from the same DEF as the pin table.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - layer
     - straps
     - first (um)
     - last (um)
     - pitch (um)
   * - VDD
     - east
     - TopMetal2
     - 23
     - 69.14
     - 1732.34
     - 75.60
   * - VDD
     - west
     - TopMetal2
     - 23
     - 69.14
     - 1732.34
     - 75.60
   * - VSS
     - east
     - TopMetal2
     - 24
     - 31.34
     - 1770.14
     - 75.60
   * - VSS
     - west
     - TopMetal2
     - 24
     - 31.34
     - 1770.14
     - 75.60

The chip's grid connects to the block only at these strap ends. Its horizontal TopMetal2 straps are to meet each strap end on both edges, at the same height and of at least the same width. The IR drop was computed with all strap ends held at the supply, so a grid that feeds one edge or leaves straps unconnected is outside the analysis.

Layers inside the block
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - layer
     - use in the block
     - parent
   * - Metal1
     - signal routing, cell supply rails (0.44 um)
     - no routing over the block
   * - Metal2 to Metal4
     - signal routing, SRAM supply bars on Metal4
     - no routing over the block
   * - Metal5
     - signal routing, the only signal layer over the macros, SRAM grid straps (2.6 um at 12.0 um pitch) across the SRAM supply bars
     - no routing over the block
   * - TopMetal1
     - vertical grid straps, 2.2 um wide, 75.6 um pitch per net
     - no routing over the block
   * - TopMetal2
     - horizontal grid straps, 6.0 um wide, 75.6 um pitch per net, ending at the east and west edges as the supply pins
     - strap connections at the east and west edges only

The parent routes nothing over the block, even where the abstract leaves a gap in its obstructions, because the block's timing and IR analyses saw no wires above it.

Clocks
------

Each fast clock enters at a ``clock_controller`` next to its pin, which switches between the functional clock and ``scan_clk``. The hclk tree starts at a mux that selects ``scan_clk`` while ``test_mode`` is high. The constraints give each clock a 50% duty cycle, a setup uncertainty of 0.24 ns, a hold uncertainty of 0.05 ns and 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 40 20

   * - clock
     - pin
     - period
     - source in the chip
     - needed in
   * - clk_smp
     - south, centre
     - 8.000 ns (125 MHz)
     - ADC sample clock, from its pad at the centre of the chip's south edge through the analog section
     - func, capture
   * - clk_link
     - east
     - 7.999 ns (125 MHz within 100 ppm)
     - link transmitter word clock, asynchronous to clk_smp
     - func, capture
   * - hclk
     - north
     - 20.000 ns (50 MHz)
     - fabric clock, asynchronous to both
     - func
   * - scan_clk
     - north
     - 40.000 ns (25 MHz)
     - test pad
     - shift, capture

In capture the controllers take their pulses from clk_smp and clk_link, so both must run at their functional frequency during a test.

From release 1.3 about 17,000 of the block's 27,479 registers are clocked through clock gates that open only in the cycles in which their registers load (specification, Clocking). The gates are inside the block and need nothing from the parent. Their enables are timed against the gates' clock pins in the delivered constraints, and the timing models include them.

Port budgets
~~~~~~~~~~~~

The budgets are external delays counted from the clock edge at the block's clock pin. An input delay is the time in which the parent brings the data to the pin. An output delay is the time the parent needs from the pin to its capturing register, so an output is valid at the pin by the period less its maximum output delay and the 0.24 ns uncertainty (2.56 ns for ``adc_trigger`` and ``adc_offset``). The sign-off drove each input with sg13g2_buf_4 and put the capacitance in the table on each port.

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 18 16

   * - ports (func mode)
     - clock
     - input delay, min and max (ns)
     - output delay, min and max (ns)
     - load (fF)
   * - ``adc_sample``
     - clk_smp
     - 0.5, 5.2
     - \-
     - 20
   * - ``adc_trigger``, ``adc_offset``
     - clk_smp
     - \-
     - 0.0, 5.2
     - 20
   * - ``ts_sync``
     - clk_smp
     - 0.5, 3.2
     - \-
     - 10
   * - ``link_ready``
     - clk_link
     - 0.5, 3.6
     - \-
     - 10
   * - ``link_data``, ``link_kchar``
     - clk_link
     - \-
     - 0.0, 3.6
     - 10
   * - AHB-Lite inputs
     - hclk
     - 0.5, 10.0
     - \-
     - 10
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - hclk
     - \-
     - 0.0, 10.0
     - 10
   * - ``scan_en``, ``test_mode``
     - scan_clk
     - 0.5, 20.0
     - \-
     - 10
   * - ``scan_out``
     - scan_clk
     - \-
     - 0.0, 20.0
     - 10

In the shift mode all ports are driven and strobed on scan_clk with input delays of 0.5 and 20.0 ns and output delays of 0.0 and 20.0 ns. In the capture mode the AHB-Lite ports, ``scan_en`` and ``test_mode`` move to scan_clk with the same budgets. The resets and ``test_occ_*`` have no budget. Only their delay from the pin to the first register is bounded, at 8.0 ns, and their hold checks are cut. The same holds for ``scan_in`` in the func and capture modes and for ``scan_out`` in capture.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of each tree lies inside the block and is already counted in the block's timing against the port budgets and in the timing models. The parent therefore balances its clocks to the block's clock pins, not to registers inside it. The specification holds insertion delay to 3.0 ns and skew to 0.6 ns in each domain, with the derates applied and the common path credited, and builds the sample and link trees as trunks with a local tree sized by load below each tap and a tree of its own below each clock gate (Clocking). The measured arrivals are from ``make clock-windows`` on the routed design of release 1.4 (run signoff-r19) with the sign-off's parasitics, at the slow corner. The nominal figures have no derates, and the derated ones take the late derate on the latest register and the early derate on the earliest.

.. list-table::
   :header-rows: 1
   :widths: 22 22 32 24

   * - domain and mode
     - bound, from the pin
     - registers, nominal
     - derated
   * - clk_smp, func and capture
     - latest register at the derived end of 1.986 ns at most
     - 1.800 to 2.230 ns (adc port registers 1.800 to 1.933 ns)
     - 1.710 to 2.341 ns, skew 0.573 ns
   * - clk_link, func and capture
     - latest register at the derived end of 2.234 ns at most
     - 2.163 to 2.381 ns (SRAM read capture registers 2.163 to 2.341 ns)
     - 2.055 to 2.500 ns, skew 0.387 ns
   * - hclk, func
     - latest register in shift at 2.57 ns at most
     - 1.550 to 1.707 ns
     - 1.473 to 1.792 ns, skew 0.286 ns
   * - scan_clk, shift, over all three trees
     - each tree's latest register at 2.57 ns at most, derated skew 0.6 ns
     - 2.384 to 2.814 ns
     - 2.265 to 2.955 ns, skew 0.589 ns

These are the figures of run signoff-r27. Every domain meets its skew limit of 0.6 ns and its insertion limit of 3.0 ns in every mode. The sample domain's derated skew (0.573 ns) and the shift skew (0.589 ns) miss the design's own window of 0.55 ns, and its latest registers end past the derived end, behind delay stages that the routed-design repair keeps for the hold of the paths they launch, while the adc port registers stay early for their outputs' setup slack. The registers' arrivals are also in the Liberty models of release 1.4, since the models are written with propagated clocks.

Resets
------

Each reset is active low and is asserted asynchronously. The block releases it through a two-stage synchronizer in its domain, and the domain raises its ready indicator 32 cycles of its clock later. The resets may be asserted and released in any order and may overlap. A minimum low time is counted in cycles of the domain's clock. A shorter pulse can leave a domain partly reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - reset
     - domain
     - minimum low
     - release
   * - ``rst_smp_n``
     - clk_smp
     - 4 cycles (32 ns)
     - asynchronous. STATUS.SAMPLE_READY rises once the domain is ready, and its registers answer ERROR until then
   * - ``rst_link_n``
     - clk_link
     - 4 cycles (32 ns)
     - asynchronous. STATUS.LINK_READY rises once the domain is ready
   * - ``hresetn``
     - hclk
     - 2 cycles (40 ns)
     - on an hclk edge, since the AHB-Lite interface takes it directly. ``ahb_hreadyout`` stays low for three hclk cycles after the release, and reads of counters or STATUS wait up to 38 hclk cycles for the first counter copies after it

The block gives the reset pins no input budget, so the chip team times the release of ``hresetn`` against hclk at the block's pin in the chip's constraints.

While ``test_mode`` is high each reset follows its pin directly, past the synchronizers. The tester holds all three resets high through shift and capture.

Test
----

The block has 16 scan chains of scan flip-flops (sg13g2_sdfrbp), stitched by location after global placement. Each chain stays inside one clock domain, and chain n runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_out`` is held low while ``test_mode`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - use
   * - ``test_mode``
     - static, high in the shift and capture modes
   * - ``scan_en``
     - high to shift, low to capture, clocked by scan_clk
   * - ``scan_clk``
     - 25 MHz at most. It must stay low for at least 100 ns after each change of ``scan_en``, while the controllers switch between scan_clk and the functional clocks
   * - ``test_occ_smp``, ``test_occ_link``
     - static for a pattern and set before ``scan_en`` falls. Each selects one capture pulse from its domain's functional clock
   * - ``test_occ_double``
     - static for a pattern. Two capture pulses 8.0 ns apart instead of one
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs

A pattern is applied as follows:

1. Set ``test_mode`` high, hold the resets high and set ``test_occ_*`` for the pattern.
2. Raise ``scan_en``, keep scan_clk low for 100 ns and shift in, one scan_clk cycle for each flip-flop of the longest chain.
3. Lower ``scan_en`` and keep scan_clk low for 100 ns. The selected controllers issue their pulses about 40 ns after ``scan_en`` falls and then hold their clocks low. The hclk flip-flops capture on one scan_clk pulse after the 100 ns, with ``scan_en`` still low.
4. Raise ``scan_en``, keep scan_clk low for 100 ns and shift out.

The chain lengths were taken with ``scripts/scan_chain_lengths.py``, which also checks the chain table against its netlist, on the scan chain table and final netlist of commit 79e2519 (run signoff-r12). The longest chain needs 2,178 shift cycles, 87.1 us at 25 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops per chain
   * - 0, 1
     - clk_link
     - 2,178
   * - 2
     - clk_smp
     - 1,640
   * - 3 to 14
     - clk_smp
     - 1,641
   * - 15
     - hclk
     - 1,432
   * - all
     - all three
     - 27,120 in total

Every clock gate takes ``scan_en`` as its test enable, so all gated registers shift on every scan_clk cycle. In capture a gate follows its functional enable, whose registers the chains load, and the gated registers capture only where that enable is high. The controllers' sequencers and the first stages of synchronizers are not scanned. No test patterns were generated and no fault coverage was measured for the block.

Power and IR drop
-----------------

Run signoff-r19 computed the static IR drop with ideal 1.20 V and 0 V sources on all TopMetal2 pin shapes of the east and west edges. The power comes from the typical corner (1.20 V, 25 C) with switching activity from the bench workload, taken without cell delays, so glitch power is left out. Both figures are therefore estimates. From release 1.3 about two thirds of the registers sit behind clock gates, so the power follows the workload's hit rate more closely than before: the figures hold for the bench workload, at a fifth of the link's record rate on each of five channels.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run signoff-r19, release 1.4 (estimate)
     - run signoff-r17, release 1.3 (estimate)
   * - power, bench workload
     - \-
     - 108.8 mW, about 91 mA per rail, 37.5 mW of it in the clock network
     - 108.6 mW, 37.1 mW in the clock network
   * - worst static drop of the two rails
     - 3% (36 mV)
     - 5.26 mV (0.44%)
     - 5.34 mV (0.44%)

The slow corner at which the block was timed is 1.08 V at the cells. With the block's drop on both rails of at most about 10.6 mV, the chip's grid must hold VDD less VSS at each supply pin at 1.091 V or more (estimate) for that timing to stand. The drop in the chip's grid up to the pins lies outside the block's 3% and counts against the chip's budget.

Hand-off views
--------------

``make handoff-views`` writes the views from the final database, one session for each corner with only that corner's libraries loaded. The current views were written by the target of the release 1.4 commit from the final database of run signoff-r19.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - content
   * - GDS
     - ``event_builder.gds``
     - the routed layout with the SRAM macros and kit cells merged in
   * - LEF
     - ``event_builder.lef``
     - abstract with the signal and supply pins and the obstructions
   * - Liberty
     - ``event_builder_slow.lib``, ``event_builder_fast.lib``
     - timing model of the func mode for each corner, with propagated clocks and the block's parasitics
   * - netlist
     - ``event_builder.v``
     - the routed netlist with the scan chains
   * - SPEF
     - ``event_builder.spef``, ``event_builder_slow.spef``, ``event_builder_fast.spef``
     - the parasitics extracted by the layout flow with the kit's nominal rules, and for each corner a copy with every capacitance scaled by 1.12 (slow) or 0.88 (fast), the maximum and minimum RC at which the block was signed off (``scripts/scale_spef.py``)
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc`` and the files that they source
     - the constraints of the three modes

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - mode
     - sources
     - set
   * - func
     - ``clocks.sdc``, ``ports.sdc``, ``interfaces.sdc``, ``crossings.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``clocks.sdc``, ``ports.sdc``, ``crossings.sdc``
     - ``test_mode`` 1, ``scan_en`` 1, functional clock gates closed
   * - capture
     - ``clocks.sdc``, ``ports.sdc``, ``interfaces.sdc``, ``crossings.sdc``
     - ``test_mode`` 1, ``scan_en`` 0

The mode files source their parts from the folder they are in, so the SDC files are kept together. Two Tcl variables change them for use at the chip level. ``::clock_tree_built`` set to 1 makes the clocks propagated, as they are in the models. ``::timing_view`` set to 1 drops the sg13g2_buf_4 driver on the inputs, so that the parent's drivers are timed. ``flow.sdc`` holds the constraints of synthesis and layout, with functional and scan timing combined, and is not a sign-off mode.

.. list-table::
   :header-rows: 1

   * - Liberty model
     - standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The models leave out the following, and the chip team covers each with the netlist, the SPEF and the mode constraints where it matters:

* path exceptions with ``-through`` or ``-to``, so a model can be tighter than the block,
* the shift and capture modes, which have no model,
* the typical corner (1.20 V, 25 C), at which the block was signed off but no model was written,
* the input driver, as above.

Each model was written with its own corner's SPEF, the routed repair's nominal extraction scaled by 1.12 and 0.88. From release 1.4 that extraction is made as the sign-off makes it, with the same rules, corner and via resistance, so the models' wire delays are the sign-off's.

Timing model against the block
------------------------------

``make model-arcs`` reads a few port arcs from the two Liberty models and times the same arcs on the block's final layout with the same corner's hand-off SPEF and the func constraints, one session for each corner, at an input slew of 0.150 ns and the output load of the constraints. The figures are from the views and final layout of release 1.4 (run signoff-r19), written with ``make handoff`` from that database with each corner's scaled SPEF. The setup figure is the time by which the data must reach the pin before the clock edge at the clock pin. Against release 1.3's models the link outputs are 0.33 ns earlier (2.640 against 2.974 ns at the slow corner), and the ``adc_sample`` setup figures 1.4 ns smaller (0.749 against 2.194 ns), since the port registers are clocked later and their inputs need fewer hold delay cells in shift.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - model (ns)
     - block (ns)
     - block without derates and uncertainty (ns)
   * - clk_link to link_data[0]
     - slow
     - 2.640
     - 2.772
     - 2.640
   * - clk_link to link_data[0]
     - fast
     - 1.156
     - 1.214
     - 1.156
   * - clk_link to link_data, worst bit [14]
     - slow
     - 2.737
     - 2.874
     - 2.737
   * - clk_link to link_data, worst bit [14]
     - fast
     - 1.189
     - 1.248
     - 1.188
   * - adc_sample[0] setup to clk_smp
     - slow
     - 0.749
     - 0.990
     - 0.750
   * - adc_sample[0] setup to clk_smp
     - fast
     - 0.283
     - 0.524
     - 0.284
   * - adc_sample setup to clk_smp, worst bit [64]
     - slow
     - 0.906
     - 1.146
     - 0.906
   * - adc_sample setup to clk_smp, worst bit [47]
     - fast
     - 0.354
     - 0.594
     - 0.354
   * - hclk to ahb_hrdata, worst bit [14]
     - slow
     - 2.375
     - 2.493
     - 2.374
   * - hclk to ahb_hrdata, worst bit [14]
     - fast
     - 0.999
     - 1.048
     - 0.998

The model's clock-to-output arcs leave out the block's late derate of 1.05, and its setup values leave out the setup uncertainty of 0.24 ns, while both hold the block's own derates otherwise. Timed without them the block agrees with the model within 1 ps. The parent must therefore apply its own derate and uncertainty to the model's arcs, as it does to any cell, or the clock-to-output figures are about 5% optimistic.

Sign-off coverage
-----------------

Run signoff-r19 ran the whole sign-off on the routed design of release 1.4, with the clock gates of release 1.3's RTL, the trunks of release 1.1, local trees sized by load and the flow's parasitics extracted as the sign-off extracts them, and ended in SIGNOFF PASS. It covered the func, shift and capture modes at the slow, typical and fast corners, among them setup and hold (the gates' enables included), clock slew and skew at the ports, electrical rules, crossings, IR drop, antennas, routing, LVS and DRC. The checks frozen, rebuilt, levels and faults did not apply. The project's floorplan and scan check, the gate-level simulations of the routed netlist, its equivalence with the gated RTL, the clock measurement on the sign-off's parasitics, the gate enable slack, the exception count with its shift proof, the comparison of the flow's parasitics and slack with the sign-off's and the comparison of the timing models with the block also passed on that design, and the hand-off views described here were written from it. Release 1.3 (commit 43d102c, runs signoff-r17 and release-1.3), release 1.2 (commit c67a7fe), release 1.1 (commit 925bf0a) and release 1.0 (commit 6cda7ec) were signed off in the same way; release 1.3's own clock measurement read the flow's parasitics, and on the sign-off's its sample domain misses the skew limit.

The table lists what the run left out or took from a simpler model, as its report gives it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - area
     - left out
   * - DRC
     - the kit's optional extra rules (turned off, since they take over an hour on this die) and density. The SRAMs were black boxes. On the current layout the project's own check runs the kit's main deck and extra rules on the SRAM layouts and their surroundings within 4 um of every SRAM edge (``make check-macro-drc``, run macro-drc-2).
   * - LVS
     - the SRAMs, checked as black boxes
   * - routing
     - some LEF58_ENCLOSURE rules, which the router's checker skips. Nets with a non-default rule were held to the LEF's spacing, not to that rule's.
   * - extraction
     - extraction at the corners. The kit's extraction rules are nominal only, so the maximum and minimum RC were taken as the nominal capacitance times 1.12 and 0.88.
   * - power and IR
     - glitch power, the slow and fast corners, and dynamic IR drop
   * - crossings
     - a search of the shift mode, crossings inside the two-port SRAM, and Gray coding, pulse widths and data stability, which are left to the testbench. The entries for ``rst_smp_n``, ``hresetn`` and ``test_occ_smp`` were accepted on their stated reason.
   * - exceptions
     - a proof of 23 exceptions of the crossing constraints that the run found inside one clock
   * - equivalence with the RTL
     - the scan path (compared with ``scan_en`` at 0 and ``scan_out`` left out). 11 of 84,577 compare points rest on 20,000 random cycles rather than a proof.
   * - test
     - test patterns and fault coverage

Several of the project's own targets stay open on this design (run signoff-r27), every limit being met. The adc outputs keep +0.028 ns of setup slack against the own target of +0.05 ns. The sample domain's derated skew and the shift skew are 0.573 and 0.589 ns against the window of 0.55 ns, and the derated shift insertion is 2.955 ns against 2.70 ns. The layout has 1,789 hold buffers against the own target of 1,346, and its power estimate reads 41.86 mW in the clock network and 113.31 mW in the block against 36.8 and 108.59 mW. Global routing ends with 2 tracks of overflow on 2 gcell edges before detailed routing, which ends with no violations. Nine mutants survive the sign-off's mutant check, of which one is caught by a longer bench run, and the gated RTL of releases 1.3 to 1.5 is proved against release 1.2's RTL only as far as an enable form.
