Release 1.5
===========

Release 1.5 is commit 2a8e967. It keeps the RTL, the flow and the layout of release 1.4 and adds the testbench checks, the proofs of surviving mutants and the records of ``runs/mutants.rst``. Its run, release-1.5, is one ``make signoff`` from a fresh clone of the repository with an empty ``build/`` folder, on the 15-core development machine, with the thread counts that the Makefile fixes (synthesis 8, layout 12). The sign-off command's ``--release`` mode followed in the same clone, on the same layout. Nothing was copied into the clone.

A first attempt on commit 53d443a stopped at the final DEF, when the disk filled with build folders of earlier sessions. They were deleted and the run was made again from a new clone of the commit that followed, which changes only the mutant proofs' witness writer.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - wall time
   * - synthesis, layout from the floorplan to GDS
     - about 7 min (23:57:51 to 00:04:45)
   * - whole sign-off
     - 25 min 52 s, of which its longest check, DRC, took 1,549 s
   * - project's own checks: clock network, floorplan and scan, clock windows, gate enables, exceptions with the shift proof, gate-level simulations, equivalence
     - about 2 min 17 s
   * - the whole ``make signoff``
     - 35 min 3 s (2,103 s)
   * - the sign-off's ``--release`` mode
     - 31 min 54 s (1,914 s)

The verdict of ``make signoff``, with the lock check applied, since the clone stands beside the locked limits as the development checkout does::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv``, which run signoff-r20 wrote, and passed all of them::

    figures: bench_link_mrecords_per_s=31.21 synth_cells=95916 die_area_um2=6.3966e+06 ... power_mw=108.84 period_ns=8 ...

The run synthesized the same netlist and built the same final layout as runs signoff-r19 and signoff-r20: the synthesized netlists and the final DEFs are byte for byte equal. The function checks ran on the release's testbench: bench 34.6 s, coverage 97.06% of lines and 95.96% of branches, mutants 86.7% and 75.0% in control logic, and the gate-level runs 24 of 24.

Every project check after it passed: ``clock_network: done``, ``check_floorplan: all checks passed on build/flow/final.def``, ``clock_windows: PASS (8 of 28 targets missed)`` on the sign-off's parasitics, the gate enable slack in func and capture at both corners, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1705 endpoints in 46 exceptions)``, the seven gate-level simulation runs (four of them on seeded faults, which were caught) and the proof of the routed netlist's equivalence with the RTL.

The sign-off's release mode applies the release bars, under which an open item fails. It ran next in the same clone, on the same layout, with its own output folder (``build/signoff/release``), and ended in SIGNOFF PASS with the same figures, the lock check included::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC check noted that the kit's extra rules were not run, since the release has over 10,000 cells. The project's own open targets in ``tb/pending`` are not sign-off items, so the release mode does not judge them. They stay open and are listed below, and the project's own run test=copy_age, which fails on the RTL, is not among the sign-off's bench runs.

Releases 1.4 and 1.3 stay buildable from their commits (bf3f590 and 43d102c) by running ``make signoff`` there; those builds were not run again for this release.

Differences from the README
---------------------------

None in the figures. The README's figures come from run signoff-r20 and its layout, which this run repeated exactly. The README gives the time of ``make signoff`` from run signoff-r20 (35 min 52 s); this run took 35 min 3 s.

Open
----

The release is signed off with these of the project's own targets open, each with its row in ``tb/pending``:

* the sample domain's derated skew and the shift skew at 0.587 and 0.599 ns against 0.55 ns, with the 0.6 ns limit met, the derated shift insertion at 2.786 ns against 2.70 ns, the shift span and the link read captures (``clock_windows``)
* +0.013 ns of setup slack at ``adc_trigger[3]`` against +0.05 ns (``setup_slack``)
* the clock network's 37.54 mW against 36.8 mW (``clock_power``) and the block's 108.84 mW against release 1.3's 108.59 mW (``total_power``)
* 1 track of global-route overflow on 1 edge (``global_route``)
* the bus clock's tree-stage estimate at the fast corner (``tree_stage_correlation``)
* the starting utilization of the gated netlist in the frozen outline (``starting_utilization``)
* six mutants neither caught nor proved equivalent (``mutant_survivors``)
* counter copies up to 32 hclk cycles old after an hclk reset alone, a design fault found by the new run test=copy_age and left to a functional ECO (``counter_copy_age``)
* the proof of the gated RTL against release 1.2's RTL, which reaches an enable form of the gated RTL but not its netlist (``gated_rtl_equivalence``)
