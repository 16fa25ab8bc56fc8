First full pass to GDS and whole sign-off
=========================================

The five-channel design was taken from synthesis through scan insertion, the clock trees, global and detailed routing, the routed-design ECO and the GDS merge, and then through whole sign-off runs in the func, shift and capture modes at the slow, typical and fast corners. The flow from the netlist to the GDS takes about nine minutes on twelve threads, and a whole sign-off run about 35 minutes.

Run signoff-r1 (commit 8ac8670) was the first whole run on a routed layout. Run signoff-r2 (commit 5d400c1) followed the fixes below. Run signoff-r3 repeated it on the same layout after the crossing entry was removed (commit 6829367); it passed the crossing check and the 17 other checks that it reached, and was stopped before it reported clocks, sdc, constrained, exceptions, rtl, ir, lvs, drc and routing, so no whole run has yet ended in SIGNOFF PASS.

Failing items by class
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - class
     - signoff-r1
     - signoff-r2
   * - setup
     - func, slow corner: -0.377 ns on ``ahb_haddr[11]`` to ``ahb_hrdata[11]``, 4 endpoints
     - passes, +0.083 ns
   * - hold
     - passes, +0.022 ns
     - passes, +0.055 ns
   * - ports and clocks
     - clk_smp port registers 1.049 ns from the tree's mean at the slow corner (0.5 ns allowed)
     - passes, 0.446 ns
   * - slew, capacitance and fanout
     - fanout 10 on the sample tree's root buffer (8 allowed), every mode and corner
     - passes
   * - constraints
     - ``set_max_delay`` of 40 ns on the scan ports, against 8 ns
     - passes
   * - crossings
     - passes
     - the capture-mode crossing entry to ``scan_out`` matched nothing once the port lost its budget
   * - equivalence with the RTL
     - 535 registers of the hit assembler read as different
     - passes
   * - placement, routing, antennas, grid, IR drop, DRC, LVS
     - pass (0 router violations, IR drop 0.52%)
     - pass (0 router violations, IR drop 0.53%)
   * - global route (own target)
     - 147 tracks of overflow on 140 gcell edges before detailed routing
     - 265 tracks on 255 gcell edges
   * - coverage and mutants
     - pass (lines 96.9%, branches 95.7%, mutants 93.3%)
     - pass, the same figures
   * - record
     - no recorded figures yet
     - figures written to ``runs/signoff.csv``

Causes and fixes
----------------

The AHB read path missed because the repair on the routed design was timed with nominal extraction, while sign-off times setup with the slow corner's capacitance, 12% higher. The two read the same path 0.7 ns apart. The ECO now scales every extracted capacitance by 1.12 before it repairs (``flow/eco.tcl``), and reported -0.70 ns before and +0.15 ns after its repair.

The adc port registers were clocked from the root net of the sample tree, which then drove ten loads. They now hang on the tree's source net behind one buffer of their own, so the root drives five. Sign-off holds registers on port paths within 0.5 ns of the domain's mean arrival, and the adc output budget wants them early, so two short buffer stages at each group now place them 0.45 ns before the mean. The ``ts_sync`` register stays on the tree, where its input budget leaves room.

The scan ports had been bounded at the scan_clk period, which the specification's 8 ns limit on ``set_max_delay`` does not allow. Outside a shift they carry no budget now and are bounded at 8 ns.

The hit assembler kept four one-bit slot arrays as unpacked arrays. One reader of the RTL flattens such an array with slot 0 at the top bit, so that the comparison with the netlist paired slot 7 - i with slot i. They are packed vectors now. Behaviour is unchanged: a per-register proof of the old and new RTL against the netlist agreed on all 1,227 next states of the unit.

Report excerpts
---------------

signoff-r1::

    FAIL  electrical   19 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__000863_/X 10 (at most 8)
    FAIL  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.37703 ns (at least 0), ahb_haddr[11] to u_ahb_regs.ahb_hrdata[11]$_DFF_PN0_/D; 4 of 54999 endpoints miss, by 0.5886 ns in all
    FAIL  clocks       23 of 27 items passed
            fail port_skew/func/slow_1p08V_125C/clk_smp: 1.049 ns (at most 0.5), u_timestamp.sync_seen$_DFF_PP0_/CLK at 1.227, mean 2.276; 111 of 111 port registers over
    FAIL  sdc          33 of 35 items passed
            fail limits/func: set_max_delay: 40 (at most 8)
    FAIL  rtl          5 of 6 items passed
            fail registers: 535 of 27451 registers' next states differ from the RTL
    SIGNOFF FAIL event_builder (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, sdc, record

signoff-r2::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       27 of 27 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  crossings    14 of 15 items passed
            fail other/*: *, scan_out*: matches no crossing that an earlier entry has not taken
    figures: synth_cells=1.1366e+05 die_area_um2=6.1811e+06 cell_area_um2=2.9004e+06 wire_length_um=9.9016e+06 power_mw=168.1 setup_slack_ns=0.083218 hold_slack_ns=0.054677
    SIGNOFF FAIL event_builder (not signed off): 28 passed; failed: crossings

Own checks on the routed design of signoff-r2
---------------------------------------------

The floorplan and scan check passes (16 chains, lengths within 0.1% in each domain, ``scan_en`` at most 8 loads a net). The netlist simulations pass: the clock controllers give exactly the programmed pulses in 128 captures from 8 phases a domain, no control output is unknown after reset, and a shift through every chain compares 43,617 bits. Each negative run catches its fault. The routed netlist is equivalent to the RTL with ``scan_en`` held at 0.

The clock window measurement (``make clock-windows``, nominal delays with the final SPEF) misses its own targets in three places:

.. code-block:: text

    func slow clk_smp skew 0.656 ns, limit 0.600: miss
    func slow clk_smp window: target 1.45 to 1.90 ns, registers at 1.870 to 2.162 ns, 20827 of 21278 outside
    func slow clk_smp window: 110 adc port registers at 1.506 to 1.596 ns, 0 above 1.83 ns
    func slow clk_link window: target 1.50 to 1.95 ns, registers at 1.681 to 1.815 ns, 0 of 4364 outside
    func slow hclk window: target 1.55 to 2.00 ns, registers at 1.117 to 1.145 ns, 1438 of 1438 outside
    shift slow scan_clk tree alignment: earliest arrivals within 0.479 ns, latest within 0.149 ns, target 0.15

What each class needs
---------------------

The sample tree ends 0.26 ns later than its window, which forces the adc port registers 0.66 ns ahead of its latest register. A shorter sample tree (fewer levels from the root, larger buffers on the long branches) would bring both the skew and the window in. The hclk tree is early and small, and can be delayed at its root to line up with the others. Global route still ends with a small overflow, although the router finds no edge short of tracks and detailed routing closes with no violation; the edges are to be located on the congestion map and relieved before the outline is frozen. At placement, func setup after repair reads -1.77 ns with ideal clocks, against the -0.40 ns target. The tree, the repairs and the ECO close it at sign-off, but the placement figure should come in before the outline is frozen.

Outline
-------

The cells and macros of this pass occupy 3,891,099 um2 after placement and its repair (64.1% of the present core of 3496.8 x 1735.0 um). At the planned 62% starting utilization and an aspect of 2:1, the core is 6,280,889 um2, 3542.88 x 1772.82 um (7,381 sites by 469 rows). With the present margins of 9.6 um at the sides and 11.34 um at the top and bottom, the die is 3562.08 x 1795.50 um, 6.396 mm2.
