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

Its DRC check noted that the kit's extra rules were not run, since the release has over 10,000 cells, and that density was not checked. The project's own open targets in ``tb/pending`` are not sign-off items, so the release mode does not judge them. They stay open and are listed in the README: two clock window targets, the clock power and the block's total power, the global-route overflow and four reset-drop mutants.

Differences from the README
---------------------------

None. The README's figures for release 1.2 come from signoff-r15 and its layout, which this run repeated exactly.
