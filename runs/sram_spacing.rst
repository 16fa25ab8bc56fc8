SRAM spacing
============

The layout of release 1.7 (commit 7707248, and commit 3c3c571, which builds the same netlist and
layout) breaks the kit's design rules where two SRAMs abut: the two SRAMs of each channel stack,
and the two event SRAMs. The kit's SRAMs draw NWell up to their outline, the two-port SRAM its
Metal2 within 0.03 um of its upper edge, and the 512x64 SRAM its Metal1 within 0.06 um of its side
edges, so two that touch leave NWell notches under 0.62 um (NW.b) and metal spaces under 0.21 and
0.18 um (M2.b, M1.b) between their layouts. The sign-off's drc reads the kit's SRAMs as black boxes and did not see them.

The layout now leaves a gap between any two macros, and two checks hold it.

The gaps
--------

* The two SRAMs of a stack stand one row (3.78 um) apart. A whole row keeps the upper SRAM and the
  band above it on the same rows and tracks as before.
* The event SRAMs stand four sites (1.92 um) apart, above the kit's PWell width of 1.80 um between
  NWells of different nets (NW.b1).
* The rows are cut in both gaps, so they hold no cells.

The checks
----------

``make check-macro-drc`` cuts a strip of 6 um to each side of every edge of every SRAM out of the
final GDS, SRAM layouts included, and runs the kit's main deck (ihp-sg13g2.drc, each table) and
its extra rules (sg13g2_maximal.drc) on the strips, flat, through the kit's run_drc.py. The density
deck is not run, since density means nothing in a strip. Cutting leaves shapes open at the strips'
cut edges, where the decks find widths, spaces and enclosures that the layout does not have: a
marker counts only when it lies wholly within 4 um of an SRAM edge (the strips less 2 um at their
cut edges); the others are listed by rule and not counted. Each SRAM master is also placed alone
beside the design and checked in the same run; a marker that the master alone has at the same
place by the same rule is the kit's own drawing, listed and not counted. The 512x64 SRAM has 8
such markers (metal1_pin_Offgrid, Metal1 pin shapes off the 5 nm grid near its east and west
edges). The check fails on any marker counted, and on a missing file, a table whose log does not
say that it completed, or a marker that it can't read.

The floorplan check (``make check-floorplan``) now fails any two macros closer than 1.80 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - layout of commit 3c3c571 (run macro-drc-1)
     - this layout (runs signoff-r27 and macro-drc-2)
   * - make check-macro-drc
     - FAIL: 2,277 markers within 4 um of the SRAM edges, NW.b 8 (at (375.750, 1130.750), (774.910, 1130.750), (1060.460, 1130.750), (1793.190, 1130.750) um and 4 more), M2.b 2,068 along both stacks' middle line y = 1130.750 um, M1.b 201 along the event SRAMs' shared edge x = 2768.320 um; 16 of the kit's own markers and the cut artifacts not counted; 7 min on 8 threads
     - PASS: no marker counted; 16 of the kit's own markers (metal1_pin_Offgrid) and the cut artifacts not counted; 8.1 min on 6 threads beside the sign-off
   * - make check-floorplan, macro clearance
     - FAIL: channel 0 and 1, channel 2 and 3, and the two event SRAMs 0.00 um apart, under 1.80
     - passes, closest pair 1.92 um apart

The check was seen to fail on a bad input in four more ways: a GDS cut short (an unreadable
layout), a top cell that the GDS lacks, a report whose marker it can't parse, and a table log
removed from an earlier run (``--judge-only`` judges an earlier run's reports again).

Layout
------

With the gaps the flow's tree stage split a tap of 9 loads on channel 4's slice with a twin on the
same feed for the first time, and stopped where the twin's input joined the held trunk net (ODB-0373).
The twin's feed is now released and held again around that connection, as the stage removal
already did.

The first layout on the new floorplan (run signoff-r26, SIGNOFF PASS) missed the shift skew limit
in the own clock measurement: 0.640 ns against 0.6 ns. Four link taps (merge, head, read0, read1)
came 0.12 to 0.14 ns past the tree stage's estimate once routed, against 0.03 to 0.05 ns for the
others, so the link tree's latest register ended at 2.381 ns (release 1.7: 2.293 ns). In shift it
met the sample tree's earliest register, and no count of the ECO's scan stages gave under 0.62 ns,
since the link tree's earliest registers, 84 of channels 3 and 4 behind delay stages at 2.119 to
2.127 ns, 0.036 ns before the rest of the domain, bounded it from the other side. The routed-design
ECO also chose the scan stages before its other steps, on a sample window 0.14 ns longer than the
one they left.

The ECO now lifts the link domain's earliest groups by a stage when they end over 0.03 ns before
the rest of the domain, within its latest register and the hold margin, and chooses the scan
stages last. On the same tree (run signoff-r27) it lifted the three groups of those 84 registers to
about 2.2 ns, chose one scan stage on the sample tree and two on the bus tree, and the shift skew
came to 0.589 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.7 (signoff-r25)
     - this layout (signoff-r27)
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup, hold
     - +0.014 ns, +0.078 ns
     - +0.028 ns at adc_offset[29], +0.096 ns
   * - derated skew: clk_smp, clk_link, hclk, shift
     - 0.568, 0.340, 0.311, 0.582 ns
     - 0.573, 0.387, 0.286, 0.589 ns
   * - derated shift insertion
     - 2.846 ns
     - 2.955 ns
   * - placed cells, utilization at sign-off
     - 123,038, 61.9%
     - 124,114, 62.2%
   * - hold buffers, of them added by the routed repair
     - 1,073, 0
     - 1,789, 720
   * - clock network, block (typical corner, bench workload, estimates)
     - 35.58 mW, 106.56 mW (again in run power-r25q)
     - 41.86 mW, 113.31 mW
   * - global-route overflow
     - 2 tracks on 2 gcell edges
     - 2 tracks on 2 gcell edges, at the north corners of the stack of channels 2 and 3
   * - static IR drop
     - 0.43%
     - 0.48%

Every limit of the requirements is met on this layout, and every project check after the sign-off
passed on it (``make clock-network``, ``check-floorplan``, ``check-macro-drc``, ``clock-windows``
on the sign-off's parasitics, ``gate-enables``, ``check-exceptions``, ``sim-netlist``, ``equiv``,
``settings-hold`` and ``check-kept-state``). Three own targets that release 1.7 met are missed:
the hold buffers (1,789 against 1,346; the extraction read the worst hold slack at +0.024 ns, under
the ECO's margin of 0.05 ns, so the repair after it ran and added 720), the clock network (41.86
against 36.8 mW; 4.55 mW of the rise are the sample domain's local tree leaves, which came out of
the clock tree stage at buf_8 in slices 1 to 4, against buf_2 and buf_4 in release 1.7) and the
block's power (113.31 against 108.59 mW). They are listed in ``tb/pending`` with the open targets
that remain. Run signoff-r27 routed again from the tree stage of run signoff-r26; ``.ci/run`` on a
clean clone of commit 72489fb built the same netlist and final DEF from an empty folder (31 min,
1,853 s) and passed. Run power-r25q took the sign-off's parasitics and power again on release 1.7's layout
(``--only parasitics,power``) and ``make clock-network`` on it, for the comparison by part.

What was not run
----------------

* The kit's extra rules on the whole GDS: the sign-off leaves them out at this size
  (``extra_rules = false`` in its configuration), and the own check runs them only within 4 um of
  the SRAM edges.
* The sign-off's release mode, the hand-off views and their arcs, and the comparison of the flow's
  parasitics with the sign-off's.
* The kit's decks on the SRAM layouts away from their edges, which the sign-off reads as black
  boxes.
