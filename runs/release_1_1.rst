Release 1.1
===========

Release 1.1 is commit 925bf0a, the first with the designed clock trunks as the default flow. Its run, release-1.1, is one ``make signoff`` from a fresh clone of the repository with no ``build/`` folder, on the 15-core development machine, with the thread counts that the Makefile fixes (synthesis 8, layout 12). Nothing was built beforehand and nothing was copied in.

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
     - 4 min 50 s
   * - whole sign-off
     - about 34 min
   * - project's own checks: floorplan and scan, clock windows, exceptions with the shift proof, gate-level simulations, equivalence
     - about 2 min
   * - the whole ``make signoff``
     - 40 min 51 s (2,451 s), peak memory 15.2 GB

The verdict::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 16 figures with ``runs/signoff.csv``, which run signoff-r13 wrote, and every one passed. The run built the same final layout as signoff-r13, to the same final DEF (SHA-256 beginning 442717caefd94c1d), and its figures equal that run's::

    figures: bench_link_mrecords_per_s=31.21 synth_cells=1.1372e+05 ... power_mw=182.12 period_ns=8 setup_slack_ns=0.005727 hold_slack_ns=0.00039 ...

Every project check after it passed: ``check_floorplan: all checks passed``, ``clock_windows: PASS (4 of 27 targets missed)``, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1705 endpoints in 46 exceptions)``, the six gate-level simulation runs (three of them on seeded faults, which were caught) and the equivalence proof of the routed netlist with the RTL (EQUIVALENT). ``make`` ended with status 0.

Differences from the README
---------------------------

None. The README's figures for release 1.1 come from signoff-r13 and its layout, which this run repeated exactly.

Not run
-------

The sign-off command's release mode (``--release``) was not run on this commit. The hand-off views of ``doc/integration.rst`` were written with ``make handoff`` from the layout of signoff-r13 in the development tree, not in this clone. Since the final DEF is the same, the views were not written again here. The open targets of ``tb/pending`` are not met in this release: the sample and link registers end about 0.3 ns past their windows (on the flow's own parasitics, whose vias had a tenth of the sign-off's resistance), the clock network takes 61.93 mW against at most 36.8 mW, global routing leaves 6 edges of overflow, and four reset-drop mutants survive.

Targets of the release
----------------------

Four of the project's own clock targets were set for this release and replaced in release 1.2, when the windows and spans were derived from the derated skew.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - release 1.1
   * - derated insertion delay
     - 2.40 ns (limit 3.0 ns)
   * - clock windows, func
     - 0.45 ns wide, ending at 1.70 ns
   * - adc port registers
     - at most 1.83 ns, within 0.5 ns of the sample domain's mean
   * - scan_clk in shift over the three trees
     - 0.55 ns, with the trees lined up
