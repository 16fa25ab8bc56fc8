Runs
====

Each row is one run of the flow or of synthesis, with the commit of the RTL and scripts it used where one exists. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.24 ns setup uncertainty. A dash means the stage was not reached or the figure was not taken.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - CHANNELS
     - cells
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - synth-c8
     - synthesis
     - 8
     - 160,978
     - -1.99 (before repair)
     - -357
     - \-
     - \-
     - \-
     - 4.61 (1.51 macros)
   * - synth-c4, c5, c6
     - synthesis
     - 4, 5, 6
     - 82,371, 100,933, 120,427
     - -1.92 (c5, before repair)
     - \-
     - \-
     - \-
     - \-
     - 2.50, 3.01, 3.54
   * - place-c8-run7
     - clock tree, global route of an earlier placement
     - 8
     - 198,710 placed
     - -0.37 (clk_link, SRAM read capture, ideal clocks)
     - \-
     - -1.46 after the tree
     - 96,092
     - \-
     - 9.49 die, 4.20 cells
   * - synth-c5-split
     - synthesis
     - 5
     - 103,542
     - -1.00 (before repair)
     - \-
     - \-
     - \-
     - \-
     - \-

   * - place-c5-ci (commit of this table, clean checkout)
     - placement
     - 5
     - 123,767 placed (2.70 mm2)
     - -9.57 (hclk reset synchronizer to the register file, ideal clocks); -0.65 on SRAM write pins
     - -2,193
     - \-
     - \-
     - \-
     - 6.18 die (3516 x 1758 um)

   * - place-c5-run1
     - global route
     - 5
     - 123,743 placed
     - -1.37 at placement, -0.92 after the tree and repair
     - -343
     - -0.50
     - 85,209
     - \-
     - 6.18 die
   * - place-c5-run2 (read-side strips at the SRAM pins, settings shadows in the channels)
     - global route
     - 5
     - 123,300 placed
     - -1.45 at placement, -1.53 after the tree and repair
     - -302
     - -0.51 (SRAM A_DIN)
     - 66,565
     - \-
     - 6.18 die
   * - place-c5-run3 (channel band 760 um)
     - placement, rejected
     - 5
     - 127,163 placed
     - -2.07
     - -476
     - \-
     - \-
     - \-
     - channel band 75% (over the 70% limit)

   * - signoff-r1 (commit 8ac8670, whole sign-off run)
     - GDS, whole sign-off
     - 5
     - 113,676 synthesized, 138,505 placed
     - -0.377 at sign-off (AHB read path)
     - -0.589
     - +0.022
     - 147 tracks on 140 gcell edges, none short of tracks
     - 0
     - 6.18 die
   * - signoff-r2 (commit 5d400c1, whole sign-off run)
     - GDS, whole sign-off
     - 5
     - 113,661 synthesized, 139,339 placed
     - +0.083 at sign-off; -1.77 after the placement repair, ideal clocks
     - 0 (sign-off); -274.65 at placement
     - +0.055
     - 265 tracks on 255 gcell edges, none short of tracks
     - 0
     - 6.18 die (3516 x 1758 um), 2.90 cells, 1.05 macros
   * - signoff-r4 (commit aaa6400, the layout of signoff-r2, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 113,661 synthesized, 139,339 placed
     - +0.083 at sign-off
     - 0
     - +0.055
     - as signoff-r2
     - 0
     - 6.18 die
   * - signoff-r5 (commit 1f6ec79, placement constraints bound, whole sign-off run)
     - GDS, whole sign-off; failed clocks (clock slew at the typical corner) and record
     - 5
     - 113,661 synthesized, 132,957 placed
     - +0.044 at sign-off; +0.03 after the placement repair, ideal clocks
     - 0 (sign-off); 0 at placement
     - +0.056
     - 25 tracks on 24 gcell edges, none short of tracks
     - 0
     - 6.18 die, 2.90 cells
   * - signoff-r6 (commit e1c4026, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 113,661 synthesized, 132,957 placed
     - +0.046 at sign-off; +0.03 after the placement repair, ideal clocks
     - 0 (sign-off); 0 at placement
     - +0.035
     - 38 tracks on 37 gcell edges, none short of tracks
     - 0
     - 6.18 die, 2.90 cells
   * - signoff-r7 (commit 607e184, scan_clk branches lined up, whole sign-off run)
     - GDS, whole sign-off, stopped after slack failed (adc_offset[26] output, -0.006 ns)
     - 5
     - 113,661 synthesized, 132,957 placed
     - -0.006 at sign-off
     - -0.006
     - \-
     - 33 tracks on 32 gcell edges, none short of tracks
     - 0
     - 6.18 die
   * - signoff-r8 (commit 1afe80f, ECO below its margin, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 113,661 synthesized, 132,957 placed, 139,351 final
     - +0.054 at sign-off; +0.03 after the placement repair, ideal clocks
     - 0 (sign-off); 0 at placement
     - +0.034
     - 33 tracks on 32 gcell edges, none short of tracks
     - 0
     - 6.18 die, 2.90 cells
   * - signoff-r9 (commit c3a5d36, frozen outline, whole sign-off run)
     - GDS, whole sign-off; failed record only (the recorded outline of signoff-r8)
     - 5
     - 113,661 synthesized, 132,890 placed
     - +0.174 at sign-off; +0.04 after the placement repair, ideal clocks
     - 0 (sign-off); 0 at placement
     - +0.068
     - 2 tracks on 2 gcell edges, 4 on 4 after the repair there
     - 0
     - 6.397 die (3562.56 x 1795.50 um), 2.90 cells
   * - signoff-r10 (commit 574bd26, RTL fixes of the reset sweep, whole sign-off run)
     - GDS, whole sign-off, stopped after electrical failed (slew of one SRAM data pin, 0.649 ns against 0.5952)
     - 5
     - 113,728 synthesized, 132,551 placed
     - +0.163 at sign-off; -0.20 after the placement repair, ideal clocks
     - 0 (sign-off); -0.60 at placement
     - +0.050
     - 7 tracks on 7 gcell edges, 4 on 4 after the repair there
     - 0
     - 6.397 die
   * - signoff-r11 (commit 9b9fa16, ECO repairs slew, whole sign-off run)
     - GDS, whole sign-off; failed clocks (port skew 0.510 ns against 0.5 at the slow corner)
     - 5
     - 113,728 synthesized, 132,551 placed
     - +0.163 at sign-off; -0.20 after the placement repair, ideal clocks
     - 0 (sign-off); -0.60 at placement
     - +0.050
     - 7 tracks on 7 gcell edges, 4 on 4 after the repair there
     - 0
     - 6.397 die, 2.89 cells
   * - signoff-r12 (commit 79e2519, sixth port delay stage, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 113,728 synthesized, 132,551 placed
     - +0.091 at sign-off; -0.20 after the placement repair, ideal clocks
     - 0 (sign-off); -0.60 at placement
     - +0.068
     - 6 tracks on 6 gcell edges (Metal1 3, Metal5 3), 6 on 6 after the repair there
     - 0
     - 6.397 die
   * - release-1.0 (commit 6cda7ec, make signoff from a fresh clone)
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - 5
     - 113,728 synthesized, 132,551 placed
     - +0.091 at sign-off, every figure as signoff-r12
     - 0 (sign-off)
     - +0.068
     - 6 tracks on 6 gcell edges, 6 on 6 after the repair there
     - 0
     - 6.397 die
   * - trunk-t1 (trunks and taps, sign-off timing, electrical and clock checks only)
     - GDS, partial sign-off FAIL (port branch fanout, clock port buffers, hold -0.010 ns)
     - 5
     - 113,721 synthesized
     - +0.039 at sign-off
     - \-
     - -0.010
     - 9 tracks on 9 gcell edges
     - 0
     - 6.397 die
   * - trunk-t2 to t9 (clock structure trials, own clock measurement)
     - GDS
     - 5
     - 113,721 synthesized
     - \-
     - \-
     - -0.020 to +0.068 where the sign-off's checks ran
     - 6 to 11 tracks on as many edges
     - 0
     - 6.397 die
   * - trunk-p1, trunk-p2 (buffer sizes for clock power)
     - clock tree, stopped by the port branch check
     - 5
     - 113,721 synthesized
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6.397 die
   * - signoff-r13 (layout of trunk-t10, release 1.1 clock trunks, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 113,721 synthesized, 132,551 placed
     - +0.006 at sign-off
     - 0 (sign-off)
     - +0.0004
     - 6 tracks on 6 gcell edges, 6 on 6 after the repair there
     - 0
     - 6.397 die
   * - release-1.1 (commit 925bf0a, make signoff from a fresh clone)
     - GDS, whole sign-off and own checks, SIGNOFF PASS
     - 5
     - 113,721 synthesized, 132,551 placed
     - +0.006 at sign-off, every figure as signoff-r13
     - 0 (sign-off)
     - +0.0004
     - 6 tracks on 6 gcell edges, 6 on 6 after the repair there
     - 0
     - 6.397 die
   * - clock-r10 (layout of signoff-r12, release 1.0, sign-off timing and power checks only)
     - sign-off timing and power, for the clock network measurement
     - 5
     - 113,721 synthesized
     - +0.091 at sign-off
     - 0 (sign-off)
     - +0.068
     - \-
     - \-
     - 6.397 die
   * - loaded-c3 to c11 (trees sized by load, clock tree to GDS at eight threads)
     - GDS; timing, power and electrical checks on c3, c9 and c11
     - 5
     - 113,721 synthesized
     - -0.244 (c3), +0.123 (c9), +0.052 (c11) at sign-off
     - \-
     - +0.031 to +0.054 where the sign-off's checks ran
     - 6 to 12 tracks on as many edges
     - 0
     - 6.397 die
   * - loaded-d1 to d6 (default flow at twelve threads, port goals and the chain map)
     - GDS
     - 5
     - 113,721 synthesized, 132,551 placed
     - +0.002 to +0.092 after the routed repair
     - \-
     - \-
     - 6 to 11 tracks on as many edges
     - 0
     - 6.397 die
   * - signoff-r14 (layout of loaded-d4, whole sign-off)
     - stopped after structure found 16 unread scan_in ports
     - 5
     - 113,721 synthesized
     - \-
     - \-
     - \-
     - 11 tracks on 11 gcell edges
     - \-
     - 6.397 die
   * - signoff-r15 (layout of loaded-d6, release 1.2 trees sized by load, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 113,721 synthesized, 132,551 placed
     - +0.082 at sign-off
     - 0 (sign-off)
     - +0.027
     - 6 tracks on 6 gcell edges
     - 0
     - 6.397 die

   * - release-1.2 (commit c67a7fe, make signoff from a fresh clone, then the sign-off's release mode)
     - GDS, whole sign-off and own checks, SIGNOFF PASS; release mode SIGNOFF PASS
     - 5
     - 113,721 synthesized, 132,551 placed
     - +0.082 at sign-off, every figure as signoff-r15
     - 0 (sign-off)
     - +0.027
     - 6 tracks on 6 gcell edges
     - 0
     - 6.397 die

   * - gated-g1 to gated-g28 (the gated RTL of commit 66df56b, clock gates as roots of their groups)
     - global route or GDS, sign-off timing from gated-g13
     - 5
     - 95,923 synthesized
     - +0.041 to -0.18 at sign-off
     - \-
     - -0.07 to +0.077
     - 4 to 104 tracks, 8 on 6 at the end
     - 0
     - 6.397 die
   * - signoff-r17 (layout of gated-g28, release 1.3 clock gates, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 95,916 synthesized, 123,157 final
     - +0.041 at sign-off
     - 0 (sign-off)
     - +0.077
     - 8 tracks on 6 gcell edges
     - 0
     - 6.397 die
   * - release-1.3 (commit 43d102c, make signoff from a fresh clone, then the sign-off's release mode)
     - GDS, whole sign-off and own checks, SIGNOFF PASS; release mode SIGNOFF PASS; the same netlist and final layout as signoff-r17
     - 5
     - 95,916 synthesized, 123,157 final
     - +0.041 at sign-off
     - 0 (sign-off)
     - +0.077
     - 8 tracks on 6 gcell edges
     - 0
     - 6.397 die
   * - parasitics-p1 to parasitics-p10 (the flow on the sign-off's parasitics)
     - GDS, sign-off timing on p9 and p10; p3, p4 stopped at routing
     - 5
     - 95,916 synthesized
     - +0.012 (p9, p10) to -0.334 (p7) on the sign-off's parasitics
     - \-
     - +0.061 to +0.072
     - 1 to 5 tracks, 1 on 1 at the end
     - 0
     - 6.397 die
   * - signoff-r18 (layout of parasitics-p9, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS; the floorplan check after it failed on corner blocks over srams
     - 5
     - 95,916 synthesized, 121,586 final
     - +0.013 at sign-off
     - 0 (sign-off)
     - +0.072
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - signoff-r19 (layout of parasitics-p10, release 1.4, whole sign-off run)
     - GDS, whole sign-off, SIGNOFF PASS
     - 5
     - 95,916 synthesized, 121,586 final
     - +0.013 at sign-off
     - 0 (sign-off)
     - +0.072
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - early-p10 (placed DEF of parasitics-p10, the sign-off's early mode)
     - placement, SIGNOFF PARTIAL by design (4 passed)
     - 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6.397 die
   * - release-1.4 (commit bf3f590, make signoff from a fresh clone)
     - GDS, whole sign-off, SIGNOFF PASS; the same netlist and final DEF as signoff-r19
     - 5
     - 95,916 synthesized, 121,586 final
     - +0.013 at sign-off
     - 0 (sign-off)
     - +0.072
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - signoff-r20 (release 1.5's testbench, make signoff with --record from an empty folder)
     - GDS, whole sign-off, SIGNOFF PASS; the same netlist and final DEF as signoff-r19, mutants 86.7% and 75.0% in control logic
     - 5
     - 95,916 synthesized, 121,586 final
     - +0.013 at sign-off
     - 0 (sign-off)
     - +0.072
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - release-1.5 (commit 2a8e967, make signoff from a fresh clone, then the sign-off's release mode)
     - GDS, whole sign-off and own checks, SIGNOFF PASS; release mode SIGNOFF PASS; the same netlist and final DEF as signoff-r19 and signoff-r20
     - 5
     - 95,916 synthesized, 121,586 final
     - +0.013 at sign-off
     - 0 (sign-off)
     - +0.072
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - mended-1 (release 1.6's RTL, commit ebd6029, sign-off without the function checks)
     - GDS, sign-off FAIL on electrical only: two sample taps with a fanout of 9
     - 5
     - 97,972 synthesized
     - +0.027 at sign-off
     - 0 (sign-off)
     - +0.099
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - signoff-r21 (commit 0d6482f, split buffers below the two taps, make signoff with --record)
     - GDS, whole sign-off, SIGNOFF FAIL on clocks: one clock pin at 183.6 ps against 150 ps; clock network 48.59 mW
     - 5
     - 97,972 synthesized
     - +0.026 at sign-off
     - 0 (sign-off)
     - +0.061
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - signoff-r23 (commit 80e3f1d, twin taps and the far register ECO, make signoff with --record from an empty folder)
     - GDS, whole sign-off, SIGNOFF PASS, 28 passed; own clock windows over the 0.6 ns skew limit (listed)
     - 5
     - 97,972 synthesized, 123,736 placed
     - +0.054 at sign-off
     - 0 (sign-off)
     - +0.056
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - release-1.6 (commit ed27b93, make signoff from a fresh clone, then the sign-off's release mode)
     - GDS, whole sign-off and own checks, SIGNOFF PASS; release mode SIGNOFF PASS; the same netlist and final DEF as signoff-r23
     - 5
     - 97,972 synthesized, 123,736 placed
     - +0.054 at sign-off
     - 0 (sign-off)
     - +0.056
     - 1 track on 1 gcell edge
     - 0
     - 6.397 die
   * - c17-2 (release 1.7's RTL, macro-aware gate feeds, flow's extraction)
     - GDS; sample skew 0.738 ns, port branch 2 under its floor
     - 5
     - \-
     - +0.021 after the ECO
     - \-
     - +0.103
     - \-
     - \-
     - 6.397 die
   * - c17-3 (twin taps up to 16 loads, port ranking on the floor)
     - GDS; sample skew 0.666 ns, a gate behind five stages 0.08 ns late
     - 5
     - 98,032 synthesized
     - +0.004 after the ECO
     - \-
     - +0.078
     - 2 tracks on 2 gcell edges
     - \-
     - 6.397 die
   * - c17-5 (stage trim in the ECO)
     - GDS, sign-off's parasitics, slack and power only; sample skew 0.538 ns, 35.52 mW
     - 5
     - 98,032 synthesized
     - +0.014 at sign-off
     - 0 (sign-off)
     - +0.099
     - 2 tracks on 2 gcell edges
     - \-
     - 6.397 die
   * - signoff-r24 (commit 113599a, make signoff with --record from an empty folder)
     - GDS, whole sign-off, SIGNOFF PASS, 29 passed; 1,613 hold buffers, 540 added by the routed repair
     - 5
     - 98,032 synthesized, 123,573 placed
     - +0.014 at sign-off
     - 0 (sign-off)
     - +0.099
     - 2 tracks on 2 gcell edges
     - 0
     - 6.397 die
   * - c17-8 (hold bound on the stage trim)
     - GDS; sample skew 0.568 ns, shift 0.582 ns, on the flow's extraction
     - 5
     - 98,032 synthesized
     - +0.013 after the ECO
     - \-
     - +0.079
     - 2 tracks on 2 gcell edges
     - \-
     - 6.397 die
   * - signoff-r25 (commit 8dfac5d, make signoff with --record from an empty folder)
     - GDS, whole sign-off, SIGNOFF PASS, 29 passed; every project check passed, every clock limit met
     - 5
     - 98,032 synthesized, 123,038 placed
     - +0.014 at sign-off
     - 0 (sign-off)
     - +0.078
     - 2 tracks on 2 gcell edges
     - 0
     - 6.397 die
   * - release-1.7 (commit 7707248, make signoff from a fresh clone)
     - GDS, whole sign-off and own checks, SIGNOFF PASS, 30 passed; the same netlist and final DEF as signoff-r25
     - 5
     - 98,032 synthesized, 123,038 placed
     - +0.014 at sign-off
     - 0 (sign-off)
     - +0.078
     - 2 tracks on 2 gcell edges
     - 0
     - 6.397 die
   * - macro-drc-1 (layout of commit 3c3c571, make check-macro-drc of commit 12bb854)
     - the kit's main deck and extra rules within 4 um of the SRAM edges: FAIL, NW.b 8, M2.b 2,068, M1.b 201 where SRAMs abut
     - 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,277 (own check)
     - 6.397 die
   * - signoff-r26 (commit 111f191's floorplan with the twin fix of 1f518cd, make final and signoff with --record)
     - GDS, whole sign-off, SIGNOFF PASS, 29 passed; own clock measurement: shift skew 0.640 ns against the 0.6 ns limit
     - 5
     - 98,032 synthesized, 124,081 placed
     - +0.028 at sign-off
     - 0 (sign-off)
     - +0.096
     - 2 tracks on 2 gcell edges
     - 0
     - 6.397 die
   * - signoff-r27 (commit 1f518cd, route and finish again from the tree of signoff-r26, signoff with --record)
     - GDS, whole sign-off, SIGNOFF PASS, 29 passed; every project check passed, every clock limit met (shift skew 0.589 ns)
     - 5
     - 98,032 synthesized, 124,114 placed
     - +0.028 at sign-off
     - 0 (sign-off)
     - +0.096
     - 2 tracks on 2 gcell edges
     - 0
     - 6.397 die
   * - macro-drc-2 (layout of signoff-r27)
     - the kit's main deck and extra rules within 4 um of the SRAM edges: PASS
     - 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0 (own check)
     - 6.397 die

Releases
--------

Each release was built by one ``make signoff`` from a fresh clone of its commit. The verdicts are those of the whole sign-off run and of that release run, and of the sign-off's release mode after it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - release
     - commit
     - sign-off run
     - verdict
   * - 1.0
     - 6cda7ec
     - signoff-r12, release-1.0
     - SIGNOFF PASS in both; release mode SIGNOFF PASS
   * - 1.1
     - 925bf0a
     - signoff-r13, release-1.1
     - SIGNOFF PASS in both; release mode not run
   * - 1.2
     - c67a7fe
     - signoff-r15, release-1.2
     - SIGNOFF PASS in both; release mode SIGNOFF PASS
   * - 1.3
     - 43d102c
     - signoff-r17, release-1.3
     - SIGNOFF PASS in both; release mode SIGNOFF PASS
   * - 1.4
     - bf3f590
     - signoff-r19, release-1.4
     - SIGNOFF PASS in both; release mode SIGNOFF PASS
   * - 1.5
     - 2a8e967
     - signoff-r20, release-1.5
     - SIGNOFF PASS in both; release mode SIGNOFF PASS
   * - 1.6
     - ed27b93
     - signoff-r23, release-1.6
     - SIGNOFF PASS in both; release mode SIGNOFF PASS; own clock windows with listed limit misses
   * - 1.7
     - 7707248
     - signoff-r25, release-1.7
     - SIGNOFF PASS in both; release mode not run. Its GDS breaks the kit's NW.b, M2.b and M1.b where SRAMs abut, which the sign-off did not see (run macro-drc-1, record SRAM spacing)

The clock measurements of releases 1.0 to 1.3 read the flow's own parasitics, in which vias had a tenth of the sign-off's resistance. Release 1.3's were taken again on the sign-off's parasitics and release 1.4's were taken on them.

From release 1.2 the layout targets build the trunks with local trees sized by load, from release 1.3 they build the RTL with its clock gates, and from release 1.4 they time the layout with the sign-off's parasitics. An earlier release is rebuilt by checking out its commit and running ``make signoff`` there. ``CLOCK_TREE=stock`` still selects the tree builder's own structure on later commits, in a results folder of its own, but only the release commits repeat releases 1.0 and 1.1 exactly.

Records:

.. toctree::

   sizing
   placement_c8
   placement_c5
   congestion_c5
   first_pass
   second_pass
   third_pass
   eight_channels
   release_1_0
   clock_trunks
   release_1_1
   clock_loads
   release_1_2
   clock_gates
   release_1_3
   gated_rtl_proof
   parasitics
   release_1_4
   mutants
   release_1_5
   release_1_6
   release_1_7
   sram_spacing
