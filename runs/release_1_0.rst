Release 1.0
===========

Release 1.0 is commit 6cda7ec. Its run, release-1.0, is one ``make signoff`` from a fresh clone of the repository with no ``build/`` folder, on the 15-core development machine, with the thread counts that the Makefile fixes (synthesis 8, layout 12). Nothing was built beforehand and nothing was copied in.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - wall time
   * - synthesis
     - 15 s
   * - layout, floorplan to GDS
     - 4 min 10 s
   * - whole sign-off
     - 34 min 56 s (its last check, drc, ended 2,094 s in)
   * - project's own checks: floorplan and scan, clock windows, exceptions with the shift proof, gate-level simulations, equivalence
     - 1 min 36 s
   * - the whole ``make signoff``
     - 40 min 57 s (2,457 s), peak memory 15.7 GB

The verdict::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check after it passed: ``check_floorplan: all checks passed``, ``clock_windows: PASS``, ``exception_endpoints: PASS``, ``shift_exception_proof: PASS (1705 endpoints in 46 exceptions)``, the six gate-level simulation runs (three of them on seeded faults, which were caught) and the equivalence proof of the routed netlist with the RTL (EQUIVALENT). ``make`` ended with status 0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release-1.0
   * - setup slack, every mode and corner
     - +0.091 ns (func and capture, slow corner)
   * - hold slack, every mode and corner
     - +0.068 ns (fast corner)
   * - registers on port paths from the mean clock arrival
     - 0.385 ns
   * - static IR drop
     - 0.536% (6.43 mV)
   * - power, bench workload, typical corner (estimate)
     - 162.85 mW, of which the clock 43.3 mW
   * - DRC, LVS, antennas, router
     - clean, 0 router violations (the kit's optional extra DRC rules not run)
   * - cells
     - 113,728 from synthesis, of which 27,479 registers; sign-off counts 113,721 in the synthesized netlist and 137,776 in the final layout
   * - die, core and utilization
     - 3562.56 x 1795.50 um (6.397 mm2), core 3543.36 x 1772.82 um, 62.8%
   * - wire
     - 9.94 m, 1,079,920 vias
   * - coverage and mutants
     - lines 96.9%, branches 95.7%; mutants 93.3% (control 90.0%)
   * - link rate at five channels, bench
     - 31.21 M records/s

The next table gives the figures of the same layout that the one above leaves out. The clock figures were taken after the release by the clock measurement with the derates and the common path credited (Release 1.1: designed clock trunks, section Release 1.0 with the derates), and the hold buffers by run clock-r10, the sign-off's timing and power checks on this layout.

.. list-table:: Figures at the release, slow corner unless named
   :header-rows: 1
   :widths: 40 60

   * - figure
     - layout of signoff-r12
   * - derated skew, func and capture (own measurement)
     - clk_smp 0.542 ns, clk_link 0.360 ns, hclk 0.095 ns
   * - derated skew, scan_clk in shift (own measurement)
     - 0.665 ns, over the 0.6 ns limit
   * - derated insertion delay (own measurement)
     - 3.037 ns in shift, over the 3.0 ns limit (2.892 ns without the derate)
   * - shift span over the three trees, nominal (own measurement)
     - 0.434 ns
   * - clock windows, func (own measurement)
     - the windows of 1.45 to 1.90 and 1.50 to 1.95 ns, clk_smp registers to 2.088 ns (open)
   * - adc port registers (own measurement)
     - 1.696 to 1.750 ns, six delay stages
   * - trunk taps
     - no trunk
   * - hold buffers
     - 1,346, 330 of them on scan paths (run clock-r10)
   * - setup slack at placement, func
     - -0.20 ns after the placement repair, ideal clocks
   * - static IR drop by rail
     - VDD 0.54% (the 0.536% above), VSS 0.52%

The clock measurement read the flow's own parasitics, in which vias had a tenth of the sign-off's resistance (Release 1.4: the flow's parasitics brought to the sign-off's, section Cause). No clock figure of this release was measured again on the sign-off's parasitics.

Differences from the README
---------------------------

None in the figures. The README's figures come from signoff-r12 on commit 79e2519, and release-1.0 repeats every figure of that run's report to the last digit, the RTL simulation time alone excepted (2.30 s against 1.49 s). Its record check, which holds the figures to those recorded from signoff-r12, passed. The final DEF and the routed netlist have the same SHA-1 as signoff-r12's layout, so the commits between (documents, the per-corner hand-off parasitics and their make target) left the layout untouched.

Reading the release run's global-route log showed one figure that the README had wrong: signoff-r12's layout ends global route with 6 tracks of overflow on 6 gcell edges, and 6 on 6 after the repair there, not the 7 and 4 of signoff-r10 that had been carried over. The README, the runs table and the ``global_route`` row now give 6 and 6.

The release bars
----------------

The sign-off command also has a release mode, which runs every check and allows nothing open. In the same clone, after ``make signoff``, ``signoff run signoff/event_builder.toml --release`` (its own output folder) took 35 min 11 s and ended the same way, with its report marked as a release::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those above. In this mode, as in the ordinary run, the kit's extra DRC rules are left out for a block of over 10,000 cells.

Hand-off views
--------------

``make handoff model-arcs`` then ran in the same clone in 40 s. The views are byte for byte those from which ``doc/integration.rst`` takes its model figures (both Liberty models, the LEF and the slow SPEF compared), and the model comparison passed.

Open
----

The three rows of ``signoff/pending`` stand as before, with their figures unchanged by this run: the sample tree's clock window (21,276 of 21,278 registers at 1.881 to 2.172 ns against 1.90 ns, and the read capture registers past the end of theirs), the global-route overflow above, and the four surviving mutants that drop a reset. The clock window figures are those of the flow's own parasitics, as above. The clock measurement with the derates, taken after the release, found the derated shift insertion at 3.037 ns, over the 3.0 ns limit, and the derated shift skew at 0.665 ns.
