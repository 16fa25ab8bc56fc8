Release 1.7
===========

Release 1.7 is commit 7707248. It mends a fault of release 1.6's RTL in the time-marker source, and brings the sample domain's clock skew and insertion back within the requirements' limits on a new layout of that RTL, where release 1.6's layout missed them. The clock windows check fails again on any limit miss.

The time marker after a flush that the link domain misses
----------------------------------------------------------

A ``ts_sync`` flush that began and ended while ``rst_link_n`` was low suppressed the next time marker. The merge unit keeps the boundary after the last marker taken through a link-domain reset, and a flush invalidated it only through ``flush_acknowledge``, which such a flush never raises. When merging resumed, the kept boundary lay one above the start taken from the new watermark, so marker 0 of the new time base was taken as sent. The kept boundary was also loaded through a clock gate whose enable and data came from registers that ``rst_link_n`` clears asynchronously, so a link reset asserted within the gate's setup window could catch it between two values.

The flush request now also crosses into clk_link through a synchronizer of its own under the sample-domain reset (``u_flush_marker_sync``), and its output invalidates the kept boundary. A marker taken at link edge k is staged at k and committed to the kept registers at edge k+3, only if ``rst_link_n`` was still high at edge k+1, as two stages under the sample-domain reset sample it, and no flush is seen. Every input of the kept registers and of their gate then comes from registers that ``rst_link_n`` does not clear. A marker taken within two cycles of a link reset is discarded with the event buffer and sent again after it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.6 (commit ed27b93)
     - this release
   * - test=flush_link_reset (own run): marker 0 after a flush inside a link reset, 4 fixed and 8 drawn trials and a control with the link ready
     - control passes, 12 of 12 trials fail; in trial 0 the first record of the new time base (channel 0, coarse 0xB4, at 31,569.8 ns) has no marker 0 before it, and marker 0 never comes in 1,500 sample cycles
     - every trial passes, marker 0 401.0 to 403.0 sample cycles after timestamp 0, against 402.0 in the control (1.4 s)
   * - make check-kept-state: the start points of the kept registers' data and gate enable cones on the synthesized netlist
     - FAIL, 34 start points cleared by ``rst_link_n`` (``flush_acknowledge``, the winner registers, ``read_clear``, the flush request synchronizer) and the port ``rst_smp_n``
     - PASS, 18 kept registers, 1 gate, 21 start points, all under the sample-domain reset

``make bench`` passes all 27 runs on this RTL, ``marker_link_reset`` included (2 min 50 s). The new run was seen to fail on each of its checks with a copy of the testbench seeded with a bad expectation.

The sample domain's clock skew and insertion
--------------------------------------------

On release 1.6's layout the sample domain's derated skew was 0.783 ns against the 0.6 ns limit in func, capture and shift, and the derated shift insertion 3.083 ns against 3.0 ns (run signoff-r23). The counter handshake's hold registers ended about 0.2 ns past the domain's other groups behind a 0.36 ns delay stage, and one settings shadow register with a clock buffer of its own at 2.391 ns.

The cause of the first was a gate feed that crossed channel 4's SRAM. The feed buffer stood south of the SRAM and the hold gate north of it. The placement estimate routes a net straight across a macro, and the router went round it: that net was routed at 2.7 times its half perimeter (1,898 um for 703 um), and its capacitance read 0.299 pF extracted against 0.138 pF estimated, so the stage chosen on the estimate was 0.18 ns too long. The estimate saw four such crossings in release 1.6's tree, three of them on gate feeds of the counter holds. The second came from a gate part of fewer than sixteen registers, which was never split by spread and so held a shadow register 1,100 um from the rest.

The flow now keeps its own clock nets clear of macros, and corrects on the routed layout what the estimate still gets wrong:

* A part of the common group joins the nearest slice only if no macro stands between them (both L-shaped paths blocked), else it stays on the common tap north of the SRAMs. Gates on either side of a macro in their column get feeds and roots of their own, and a tap whose registers' centre falls inside a macro moves to the side where most of them lie.
* A gate's parts are split by spread at any size, and a part of fewer than eight registers joins the nearest larger part of its gate.
* A tap with 9 to 16 loads shares them with a twin on the same feed instead of split buffers, so that no register gains a level.
* Only groups past 2.12 ns take a sizing round of their trees (2.02 ns before). In release 1.6 three rounds on slice 1, for 0.06 ns, had raised the sample domain's leaves from 5.9 to 8.7 mW, most of the clock network's rise from 37.54 to 41.28 mW.
* The routed-design ECO drops the delay stage nearest a group whose latest register, extracted, ends more than 0.03 ns past the domain's registers without a stage, while every path into the group keeps 0.1 ns of setup slack and every path out of it 0.05 ns of hold slack at the fast corner. It then sizes each adc port branch's driver and leaves, one leaf at a time after the driver, and ranks a branch's earliest register against the skew floor ahead of the outputs' slack margin.

The ECO's far-register clock buffer is no longer needed on this layout and left the flow (below).

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - result
   * - c17-1
     - first layout of the mended RTL: the tree stage stopped on ``u_flush_marker_sync``, whose clock pins belonged to no group. The link control group now includes it, and the constraints bound its crossing.
   * - c17-2
     - macro-aware feeds and parts; the bus clock's gates split by macro side under a second feed, whose extra load the bus clock's root mux drove at a slew of 0.46 ns, so that split was dropped for the bus clock; the link merge tap drove nine loads and took a split buffer, 0.2 ns ahead of its 501 registers. Flow's extraction: sample skew 0.738 ns, latest register 2.269 ns, and port branch 2 at 1.653 ns, 0.19 ns under its floor.
   * - c17-3
     - twin taps up to 16 loads, the ranking of the port branches on the floor: sample skew 0.666 ns, latest register 2.303 ns, a hit assembler gate behind five delay stages of size 1 ending 0.08 ns past the sample taps' own registers.
   * - c17-4
     - the stage trim in the ECO stopped on a stage output net that kept its keep flag.
   * - c17-5
     - the trim dropped 49 stages and the latest sample register moved from 2.303 to 2.186 ns. Flow's extraction: sample skew 0.538 ns, shift skew 0.585 ns, shift insertion 2.803 ns; sign-off's timing, parasitics and power alone: setup +0.014 ns, hold +0.099 ns, 106.53 mW, clock network 35.52 mW.
   * - c17-6
     - adc port registers of size 1 sized up to 2 in the ECO: channel 2's branch came later with the larger clock pins, its outputs' slack fell from +0.024 to -0.021 ns, the branch went to the earlier driver, and the shift skew rose to 0.653 ns. Dropped.
   * - signoff-r24
     - the flow of c17-5 from an empty folder (commit 113599a, ``make signoff SIGNOFF_FLAGS=--record``), the same layout as c17-5: SIGNOFF PASS, 29 passed, and every project check passed, the clock windows on the sign-off's parasitics included (sample 0.538 ns, shift 0.585 ns, shift insertion 2.803 ns). But the repair after the ECO had added 540 hold buffers, 1,613 in all against the own target of 1,346, mostly between gated groups whose launching registers had lost a stage.
   * - c17-7
     - a group keeps its stage when the paths that its registers launch would keep less than 0.05 ns of hold at the fast corner: 44 stages dropped, 15 kept for hold, no hold repair after the ECO (worst hold +0.074 ns after extraction). Sample skew 0.567 ns.
   * - c17-8
     - the loads of a dropped stage listed under their database names, so that the merged clock nets are routed again explicitly (166 nets against 47). Sample skew 0.568 ns, shift skew 0.582 ns, shift insertion 2.846 ns, setup +0.013 ns, hold +0.079 ns, on the flow's extraction.
   * - signoff-r25
     - the flow of c17-8 from an empty folder (commit 8dfac5d, ``make signoff SIGNOFF_FLAGS=--record``), the same final DEF as c17-8 byte for byte: SIGNOFF PASS, 29 passed, and every project check passed, the clock windows on the sign-off's parasitics with every limit met.

The figures of run signoff-r25::

    figures: bench_link_mrecords_per_s=31.21 bench_merge_mrecords_per_s=62.51 synth_cells=98032 die_area_um2=6.3966e+06 core_area_um2=6.2817e+06 cell_area_um2=2.8331e+06 wire_length_um=9.8435e+06 power_mw=106.56 period_ns=8 setup_slack_ns=0.013777 hold_slack_ns=0.078337 ...
    SIGNOFF PASS event_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.6 (signoff-r23)
     - release 1.7 (signoff-r25)
   * - synthesized and placed cells
     - 97,972 and 123,736
     - 98,032 and 123,038
   * - setup, worst adc output
     - +0.054 ns
     - +0.014 ns
   * - hold
     - +0.056 ns
     - +0.078 ns
   * - hold buffers
     - 914
     - 1,073, none added by the routed repair
   * - block and clock network power (estimates)
     - 112.59 and 41.28 mW
     - 106.56 and 35.58 mW
   * - sample domain's derated skew, func and shift
     - 0.783 and 0.783 ns
     - 0.568 and 0.582 ns
   * - derated shift insertion
     - 3.083 ns
     - 2.846 ns
   * - sample domain's latest register and adc port registers, nominal
     - 2.391 ns; 1.736 to 1.843 ns
     - 2.226 ns; 1.800 to 1.868 ns
   * - link taps, slow and fast corner
     - 0.102 and 0.107 ns
     - 0.070 and 0.115 ns
   * - global-route overflow
     - 1 track on 1 edge
     - 2 tracks on 2 edges
   * - coverage, lines and branches
     - 97.30% and 96.18%
     - 97.32% and 96.21%
   * - mutants, all and control
     - 86.7% and 75.0%
     - 86.7% and 75.0%, the same nine survivors

The project's checks after it passed: ``check_floorplan: all checks passed on build/flow/final.def``, ``clock_windows: PASS (10 of 28 targets missed)`` on the sign-off's parasitics, the gate enables, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1706 endpoints in 48 exceptions)``, the gate-level simulations, the routed netlist's equivalence with the RTL (exit 0), ``settings-hold: pass`` and ``kept_state_cone: PASS``. The sign-off's mutant check drew the same nine survivors as on release 1.6 (0, 5, 9, 12, 97, 98, 105, 107 and 111).

The own targets that stay open are listed in ``tb/pending``: the adc outputs' setup slack of +0.014 ns against +0.05 ns, where channel 2's port branch cannot step between its driver sizes without leaving the skew floor; the sample and shift skew against the design's window of 0.55 ns and the shift insertion against 2.70 ns; two tracks of global-route overflow; the starting utilization; the surviving mutants; the tree stage's correlation; and the proof against release 1.2's RTL.

Retired ECO step
----------------

The routed-design ECO of release 1.6 gave a register more than 500 um from its leaf buffer a clock buffer of its own. No register of this layout lies that far from its leaf, and run c17-5 added none, so the step moved to ``flow/retired/far_clock_buffers.tcl``, outside the build and CI. It runs in ``flow/eco.tcl`` at commit ed27b93 (release 1.6).

Clock windows check
-------------------

In release 1.6 the clock windows script passed limit misses that ``tb/pending`` listed under ``clock_windows``. It now fails on every limit miss, whatever ``tb/pending`` lists. On release 1.6's layout with the sign-off's parasitics it ends ``clock_windows: FAIL (4 misses, 13 of 28 targets missed)``, exit 1.

Weaknesses
----------

* test=flush_link_reset tries only TS_PRESET 0 after a sample reset, a flush wholly inside the link reset and no hits pending during it, so LOST and RECORDS_FLUSHED are not checked in this case.
* A zero-delay simulation cannot show a register caught between two values, so the kept state's immunity to a link reset in mid-cycle rests on the structural check, not on a simulation.
* The trees that the tree builder builds below slices 1 and 3 still reach across the SRAM stacks (two nets in this layout's tree stage), and one link read tap's tree crosses channel 4's SRAM. They are judged only after extraction.
* The floorplan check still passes a starting utilization below its band when ``tb/pending`` lists ``starting_utilization``, as it has since release 1.4. The outline is frozen with the RTL, so the row stands for a figure that no layout run can change.
* The adc port branches still step 0.15 to 0.2 ns between driver sizes. Channel 2's outputs hold +0.014 ns of setup slack at sign-off against the own target of +0.05 ns, because the earlier driver size would put its registers under the skew floor.

Release run
-----------

Run release-1.7 is one ``make signoff`` from a fresh clone of commit 7707248 with an empty ``build/`` folder, on the 15-core development machine with the thread counts that the Makefile fixes (synthesis 8, layout 12). The clone stood beside the locked limits, so the lock check applied. A first attempt ran beside a local CI run and stopped 25 min into the sign-off, when the machine ran out of memory and the sign-off's process was killed. The CI run beside it passed (``.ci/run`` on a clean clone of 7707248 with an empty HOME, 2,548 s). The release run was then repeated alone.

It synthesized the same netlist and built the same final DEF as run signoff-r25, byte for byte. ``make signoff`` ended in 57 min 12 s (3,432 s), the sign-off's longest check being DRC (2,496 s)::

    SIGNOFF PASS event_builder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed its 17 figures against ``runs/signoff.csv`` from run signoff-r25. Every project check after it passed: ``clock_network: done``, ``check_floorplan: all checks passed on build/flow/final.def``, ``clock_windows: PASS (10 of 28 targets missed)`` with every limit met, the gate enables, ``exception_endpoints: PASS (4 flags)``, ``shift_exception_proof: PASS (1706 endpoints in 48 exceptions)``, the seven gate-level simulation runs (the seeded faults caught), the routed netlist's equivalence with the RTL (exit 0), ``settings-hold: pass`` and ``kept_state_cone: PASS``.

The sign-off's release mode was not run on release 1.7, for lack of time after the repeated release run.

Not run
-------

The sign-off's release mode, the hand-off views and their arcs, the flow's parasitics against the sign-off's, the tree stage's estimate against the routed layout, the mutant proofs and the comparison with release 1.2's RTL were not run on release 1.7.
