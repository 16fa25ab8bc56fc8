Release 1.4
===========

Release 1.4 is commit bf3f590, the gated RTL of release 1.3 built by the flow whose parasitics are the sign-off's (``runs/parasitics.rst``). Its run, release-1.4, is one ``make signoff`` from a fresh clone of the repository with no ``build/`` folder, on the 15-core development machine, with the thread counts that the Makefile fixes (synthesis 8, layout 12). The sign-off command's ``--release`` mode followed on the same layout. Nothing was copied into the clone.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - wall time
   * - synthesis, layout from the floorplan to GDS
     - about 7 min
   * - whole sign-off
     - 25 min 8 s by its checks (1,508 s)
   * - project's own checks: clock network, floorplan and scan, clock windows, gate enables, exceptions with the shift proof, gate-level simulations, equivalence
     - about 2 min
   * - the whole ``make signoff``
     - 34 min 17 s (2,057 s)
   * - the sign-off's ``--release`` mode
     - 25 min 26 s by its checks (1,526 s), about 29 min in all

The verdict of ``make signoff``::

    SIGNOFF PASS event_builder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv``, which run signoff-r19 wrote, and passed its 16 figures::

    figures: bench_link_mrecords_per_s=31.21 synth_cells=95916 ... power_mw=108.84 period_ns=8 setup_slack_ns=0.013052 hold_slack_ns=0.071755 ...

The run synthesized the same netlist and built the same final layout as signoff-r19: the synthesized netlists and the final DEFs are byte for byte equal. The lock check did not apply in the clone, which has no copy of the locked files beside it; it passed in the development checkout in run signoff-r19.

Every project check after it passed: ``clock_network: done``, ``check_floorplan: all checks passed on build/flow/final.def``, ``clock_windows: PASS (8 of 28 targets missed)`` on the sign-off's parasitics, the gate enable slack over 343 gates in 15 units in func and capture at both corners, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1705 endpoints in 46 exceptions)``, the seven gate-level simulation runs (four of them on seeded faults, which were caught, the four-state run over 276 gated clocks and the scan shift through all 16 chains, 43,616 bits compared) and the proof of the routed netlist's equivalence with the gated RTL.

The sign-off's release mode applies the release bars, under which an open item fails. It ran next on the same layout in the development checkout, with its own output folder, since the clone's final DEF equals it byte for byte. It ended in SIGNOFF PASS with the same figures, the lock check included::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC check noted that the kit's extra rules were not run, since the release has over 10,000 cells. The project's own open targets in ``tb/pending`` are not sign-off items, so the release mode does not judge them. They stay open and are listed below.

Releases 1.3 and 1.2 stay buildable from their commits (43d102c and c67a7fe) by running ``make signoff`` there; those builds were not run again for this release.

Differences from the README
---------------------------

None. The README's figures for release 1.4 come from signoff-r19 and its layout, which this run repeated exactly.

Open
----

The release is signed off with these of the project's own targets open, each with its row in ``tb/pending``:

* the sample domain's derated skew and the shift skew at 0.587 and 0.599 ns against 0.55 ns, with the 0.6 ns limit met, the derated shift insertion at 2.786 ns against 2.70 ns, the shift span and the link read captures (``clock_windows``)
* +0.013 ns of setup slack at ``adc_trigger[3]`` against +0.05 ns (``setup_slack``)
* the clock network's 37.54 mW against 36.8 mW (``clock_power``) and the block's 108.84 mW against release 1.3's 108.59 mW (``total_power``)
* 1 track of global-route overflow on 1 edge (``global_route``)
* the bus clock's tree-stage estimate at the fast corner (``tree_stage_correlation``)
* the starting utilization of the gated netlist in the frozen outline (``starting_utilization``)
* ten surviving mutants (``mutant_survivors``)
* the proof of the gated RTL against release 1.2's RTL, which reaches an enable form of the gated RTL but not its netlist (``gated_rtl_equivalence``)
