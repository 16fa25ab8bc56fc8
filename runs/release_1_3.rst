Release 1.3
===========

Release 1.3 is commit 43d102c, the first with the clock gates of the gated RTL (commit 66df56b), built by the committed flow with each gate as the root of its group. Its run, release-1.3, is one ``make signoff`` from a fresh clone of the repository with no ``build/`` folder, on the 15-core development machine, with the thread counts that the Makefile fixes (synthesis 8, layout 12). The sign-off command's ``--release`` mode followed on the same layout. Nothing was copied into the clone.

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
     - 30 min 19 s by its checks (1,819 s)
   * - project's own checks: clock network, floorplan and scan, clock windows, gate enables, exceptions with the shift proof, gate-level simulations, equivalence
     - about 2.5 min
   * - the whole ``make signoff``
     - 40 min 5 s (2,405 s)
   * - the sign-off's ``--release`` mode
     - 26 min 53 s (1,613 s)

The verdict of ``make signoff``::

    SIGNOFF PASS event_builder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv``, which run signoff-r17 wrote. The run synthesized the same netlist and built the same final layout as signoff-r17: the synthesized netlists are equal, and the final DEFs agree from their components to their nets. The record check passed its 16 figures, and the figures equal signoff-r17's::

    figures: bench_link_mrecords_per_s=31.21 synth_cells=95916 ... power_mw=108.59 period_ns=8 setup_slack_ns=0.04071 hold_slack_ns=0.076582 ...

The lock check did not apply in the clone, which has no copy of the locked files beside it; it passed in the development checkout in run signoff-r17.

Every project check after it passed: ``clock_network: done``, ``check_floorplan: all checks passed on build/flow/final.def``, ``clock_windows: PASS (6 of 28 targets missed)``, the gate enable slack over 336 gates in 15 units in func and capture at both corners, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1705 endpoints in 46 exceptions)``, the seven gate-level simulation runs (four of them on seeded faults, which were caught, the four-state run over 276 gated clocks and the scan shift through all 16 chains, 43,616 bits compared) and the proof of the routed netlist's equivalence with the gated RTL. The sign-off's rtl check passed with a note that 11 of 84,577 compare points, bits of the merge unit's ``flush_sum``, rest on 20,000 random cycles rather than a proof.

The sign-off's release mode applies the release bars, under which an open item fails. It ran next on the same layout, in the development checkout with its own output folder, since its final DEF equals the clone's to the nets, and not in the clone as for release 1.2. It ended in SIGNOFF PASS with the same figures, the lock check included::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC check noted that the kit's extra rules were not run, since the release has over 10,000 cells. The project's own open targets in ``tb/pending`` are not sign-off items, so the release mode does not judge them; they stay open and are listed in the README.

Release 1.2 stays buildable from its commit: checking out commit c67a7fe and running ``make signoff`` there builds it, as its release run release-1.2 did; that build was not run again for this release.

Differences from the README
---------------------------

None. The README's figures for release 1.3 come from signoff-r17 and its layout, which this run repeated exactly.
