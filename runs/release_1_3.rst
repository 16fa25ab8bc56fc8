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

Its DRC check noted that the kit's extra rules were not run, since the release has over 10,000 cells. The project's own open targets in ``tb/pending`` are not sign-off items, so the release mode does not judge them. They stay open: the sample domain's derated skew and the shift skew at 0.576 ns against 0.55 ns, the shift span and 60 read capture registers before the late half of their window, +0.041 ns of setup slack at ``adc_trigger[0]`` against +0.05 ns, the clock network's 37.07 mW against 36.8 mW, 2,054 hold buffers against 1,346, the starting utilization of the gated netlist in the frozen outline, 8 tracks of global-route overflow on 6 edges, ten surviving mutants, and the proof of the gated RTL against release 1.2's RTL.

Release 1.2 stays buildable from its commit: checking out commit c67a7fe and running ``make signoff`` there builds it, as its release run release-1.2 did; that build was not run again for this release.

Figures at the release
----------------------

The figures are those of run signoff-r17, which release-1.3 repeated, and of the project's own measurements on its layout. The clock measurement of the release read the flow's own parasitics, whose vias had a tenth of the sign-off's resistance. Measured again on the sign-off's parasitics (Release 1.4: the flow's parasitics brought to the sign-off's, section Release 1.3 measured again), the sample domain's derated skew and the shift skew are over the specification's limit of 0.6 ns. The sign-off's own figures have one reading, and the second column gives those of the project's measurements taken again.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure, slow corner unless named
     - as released
     - on the sign-off's parasitics
   * - setup and hold slack, every mode and corner (sign-off)
     - +0.041 ns (adc_trigger[0], target +0.05 ns open), +0.077 ns (fast corner)
     - \-
   * - hold buffers
     - 2,054, 284 of them on scan paths (open)
     - \-
   * - setup slack at placement
     - not taken, a new placement of the gated netlist
     - \-
   * - registers on port paths from the mean clock arrival (sign-off)
     - 0.432 ns
     - \-
   * - derated skew, common path credited (own measurement)
     - clk_smp 0.576 ns, clk_link 0.323 ns, hclk 0.164 ns, scan_clk in shift 0.576 ns (target 0.55 ns missed)
     - clk_smp 0.706 ns and scan_clk in shift 0.799 ns, over the limit, clk_link 0.558 ns, hclk 0.181 ns
   * - derated insertion delay (own measurement)
     - 2.617 ns at most (scan_clk in shift)
     - 2.894 ns
   * - clock windows, func (own measurement)
     - latest clk_smp register 2.057 ns against 2.135 ns, clk_link 2.127 ns against 2.347 ns, 60 of 288 read capture registers before the late half (open)
     - \-
   * - adc port registers (own measurement)
     - 1.605 to 1.713 ns, within 0.45 ns of the mean, no delay stages, worst adc output slack +0.041 ns, one under +0.05 ns (open)
     - 1.631 to 1.821 ns
   * - trunk taps, slow and fast corner (own measurement)
     - clk_smp 0.078 and 0.041 ns, clk_link 0.063 and 0.075 ns
     - clk_smp 0.111 and 0.092 ns, clk_link 0.238 and 0.262 ns (missed)
   * - scan_clk in shift over the three trees (own measurement)
     - span 0.453 ns against the derived 0.317 ns (open), each tree's latest at most 2.492 ns against 2.57 ns
     - span 0.573 ns
   * - flow's parasitics against the sign-off's
     - resistance 0.23 of the sign-off's on the median net, capacitance within 5% on 66.5% of the nets over 50 um (run parasitics-p0)
     - \-
   * - tree stage against the routed layout
     - not measured
     - \-
   * - power, bench workload, typical corner (estimate)
     - clock network 37.07 mW against at most 36.8 mW (open), block 108.59 mW against at most 140 mW
     - \-
   * - sustained link rate, resets, coverage, mutants
     - 31.21 M records/s, 20 of 20 reset bench runs pass, lines 97.1% and branches 96.0%, mutants 86.7% (control 70.0%) with ten survivors
     - \-
   * - cells
     - 95,916 synthesized, 123,157 final
     - \-
   * - utilization at sign-off
     - 61.8%
     - \-
   * - global-route overflow before detailed routing
     - 8 tracks on 6 gcell edges (open), 0 detailed-route violations
     - \-
   * - static IR drop
     - 0.44%
     - \-
   * - DRC, LVS, antennas
     - clean
     - \-

CI on a clean checkout of commit 5e75729, the landing of this release, took 25 minutes (1,514 s) with an empty ``HOME``.

Differences from the README
---------------------------

None. The README's figures for release 1.3 come from signoff-r17 and its layout, which this run repeated exactly.
