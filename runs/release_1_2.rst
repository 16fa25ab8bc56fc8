Release 1.2
===========

Release 1.2 is commit c67a7fe, the first with the local trees sized by load as the default flow. Its run, release-1.2, is one ``make signoff`` from a fresh clone of the repository with no ``build/`` folder, on the 15-core development machine, with the thread counts that the Makefile fixes (synthesis 8, layout 12), followed in the same clone by the sign-off command's ``--release`` mode. Nothing was built beforehand and nothing was copied in.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - wall time
   * - synthesis
     - 13 s
   * - layout, floorplan to GDS
     - 5 min 50 s
   * - whole sign-off
     - 28 min 23 s
   * - project's own checks: clock network, floorplan and scan, clock windows, exceptions with the shift proof, gate-level simulations, equivalence
     - about 1.5 min
   * - the whole ``make signoff``
     - 36 min 1 s (2,161 s)
   * - the sign-off's ``--release`` mode, after it
     - 26 min 56 s (1,616 s)

The verdict of ``make signoff``::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv``, which run signoff-r15 wrote, and every one passed. The run built the same final layout as signoff-r15, to the same final DEF (SHA-256 beginning 6ff8f979413f4420), and its figures equal that run's::

    figures: bench_link_mrecords_per_s=31.21 synth_cells=1.1372e+05 ... power_mw=164.99 period_ns=8 setup_slack_ns=0.082108 hold_slack_ns=0.02677 ...

Every project check after it passed: ``clock_network: done``, ``check_floorplan: all checks passed on build/flow/final.def``, ``clock_windows: PASS (2 of 26 targets missed)``, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1705 endpoints in 46 exceptions)``, the six gate-level simulation runs (three of them on seeded faults, which were caught, and the scan shift through all 16 chains) and the equivalence proof of the routed netlist with the RTL (EQUIVALENT). ``make`` ended with status 0.

The sign-off's release mode, run next in the same clone on the same build with its own output folder, applies the release bars, under which an open item fails. It ended in SIGNOFF PASS as well, with the same figures::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC check noted that the kit's extra rules were not run, since the release has over 10,000 cells, and that density was not checked. The project's own open targets in ``tb/pending`` are not sign-off items, so the release mode does not judge them. They stay open: 183 of the 288 link read capture registers lie before the late half of their window, the nominal shift span is 0.406 ns against the derived 0.326 ns (the derated skew that binds is met), the clock network takes 45.68 mW against at most 36.8 mW and the block 164.99 mW against at most 162.85 mW, global routing leaves 6 edges of overflow, and four reset-drop mutants survive. The record of the pass lists the register groups on which clock gates would save the rest of the clock power, as a change request for a later release (Release 1.2: clock trees sized by load).

Figures at the release
----------------------

The figures are those of run signoff-r15, which release-1.2 repeated, and of the project's own measurements on its layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure, slow corner unless named
     - release 1.2 (signoff-r15)
   * - setup and hold slack, every mode and corner
     - +0.082 ns (adc_trigger[0]), +0.027 ns (fast corner)
   * - hold buffers
     - 1,074, 79 of them on scan paths
   * - setup slack at placement
     - not taken again, the same placement as release 1.0
   * - registers on port paths from the mean clock arrival (sign-off)
     - 0.373 ns (clk_smp)
   * - derated skew, common path credited (own measurement)
     - clk_smp 0.534 ns, clk_link 0.275 ns, hclk 0.120 ns, scan_clk in shift 0.533 ns
   * - derated insertion delay (own measurement)
     - 2.522 ns at most (scan_clk in shift)
   * - clock windows, func (own measurement)
     - derived from shift, latest clk_smp register 2.071 ns against 2.239 ns, clk_link 2.017 ns against 2.344 ns, 183 of 288 read capture registers before the late half (open)
   * - adc port registers (own measurement)
     - 1.665 to 1.738 ns, within 0.45 ns of the mean, no delay stages, worst adc output slack +0.082 ns (sign-off)
   * - trunk taps, slow and fast corner (own measurement)
     - clk_smp 0.034 and 0.031 ns, clk_link 0.082 and 0.066 ns
   * - scan_clk in shift over the three trees (own measurement)
     - span 0.406 ns against the derived 0.326 ns (open), each tree's latest at most 2.402 ns against 2.57 ns
   * - flow's parasitics against the sign-off's, tree stage against the routed layout
     - not measured on this layout
   * - power, bench workload, typical corner (estimate)
     - clock network 45.68 mW against at most 36.8 mW (open), block 164.99 mW against at most 162.85 mW (open)
   * - cells
     - 113,721 synthesized, 132,551 placed, 137,381 final
   * - utilization at sign-off
     - 62.7%
   * - global-route overflow before detailed routing
     - 6 tracks on 6 gcell edges, all with free tracks (open), 0 detailed-route violations
   * - static IR drop
     - 0.57%
   * - DRC, LVS, antennas
     - clean

The clock measurement read the flow's own parasitics, in which vias had a tenth of the sign-off's resistance (Release 1.4: the flow's parasitics brought to the sign-off's, section Cause). Its clock figures were not measured again on the sign-off's parasitics, as release 1.3's were.

CI on a clean checkout of commit 3a27f2e, after the release, took 24 minutes (1,421 s).

Differences from the README
---------------------------

None. The README's figures for release 1.2 come from signoff-r15 and its layout, which this run repeated exactly.
