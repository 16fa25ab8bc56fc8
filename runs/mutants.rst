Surviving mutants
=================

Release 1.4's RTL left ten survivors in the sign-off's mutant check (runs signoff-r17 and signoff-r19, 86.7% over all modules and 70.0% in control logic). The RTL, the flow and the layout stay as released, and each survivor was taken either to a new testbench check, written from the specification and the interface manual, or to a proof against the RTL from reset. The draw is the same 50 mutants, since it follows the RTL's text.

.. list-table::
   :header-rows: 1
   :widths: 7 35 36 22

   * - mutant
     - change
     - settled by
     - result
   * - 102
     - bit 8 of channel 2's freed pointer reads 0
     - run test=backpressure, every FIFO past 512 records
     - caught (run signoff-r20)
   * - 98
     - the upper half of RECORDS_TRUNCATED loads whenever the lower half reads 0xFFFF
     - own run test=counter_carry, 10.9 ms of samples, too long for the sign-off's twelve runs
     - caught by ``make bench-mutant`` in 44 s; the sign-off still counts it as a survivor
   * - 97
     - the event buffer's ``read_returned`` without reset
     - proof at the event assembly, run mutant-proofs-1
     - equivalent
   * - 105
     - the merge unit's ``winner_marker`` without reset
     - proof at the event assembly, run mutant-proofs-1
     - equivalent
   * - 0
     - the sample-side status hold gate opens whenever the acknowledge is low
     - proof at the block, run mutant-proofs-1; counter copies read back to back (test=registers)
     - not equivalent, survives every run
   * - 5
     - channel 0's BASELINE SHIFT without reset
     - proof undecided; sample reset with a changed shift (test=resets)
     - survives
   * - 9
     - the flush request's synchronizer into the link domain without reset
     - proof undecided; resets during a flush (test=resets)
     - survives
   * - 12
     - the sample side's configuration acknowledge without reset
     - proof undecided in one run and not equivalent on a boxed block in the other; resets right after an acknowledged handshake (test=resets)
     - survives
   * - 109
     - channel 0's watermark release without its FIFO clear term
     - proof undecided; pulses at 40 offsets around eight flushes (test=ts_sync)
     - survives
   * - 111
     - channel 3's rising-edge detector without its flush term
     - proof undecided; as for 109
     - survives

New checks
----------

Every check of the earlier testbench stays as it was. The additions fall into the existing runs, so the sign-off still runs twelve, and they simulate 1,349 us where the release's runs took 1,150 us.

* The resets start high and fall 0.1 ns after time zero, before the first clock edge, as a four-state simulation sees them fall from unknown.
* test=registers reads the counter copies of every channel's HITS and of RECORDS_SENT one after another in dense traffic. Each read must lie between the count 16 hclk cycles before it and the count at the read, and never below the previous read (Event builder interface, section Registers), with the counts timed by the strobes and link words at the pins.
* test=resets writes channel 0's BASELINE SHIFT to 10, resets the sample domain alone while the ADC level moves, and compares the records after the settings return. It also resets each domain, alone and with the other two, while a flush runs, a settings handshake has just been acknowledged, records leave the event buffer and a time marker has just won the selection, and follows each release with a bus transfer in the first cycles and a traffic check.
* test=backpressure takes every channel FIFO past 512 records, so that each pointer wraps twice, and checks the records of every channel after the wrap.
* test=ts_sync places one pulse per channel at 40 offsets from 110 samples before to 65 after the edge that samples ``ts_sync``, over eight flushes, with RECORDS, LOST and RECORDS_FLUSHED accounting for every hit.
* Two runs of the project's own list (``make bench``) stay out of the sign-off's twelve: test=counter_carry takes RECORDS_TRUNCATED, RECORDS_SENT, HITS and RECORDS through their 16-bit carries with a 1023-sample window and every channel at its shortest hold-off (1,311 events to reach 0xFFFF), and test=copy_age reads the counter copies from the first transfer after an hclk reset alone.

Each new check was seen to fail on a bad input. The sign-off's mutant run catches mutant 102 in test=backpressure, and ``make bench-mutant MUTANT=98 MUTANT_RUNS=test=counter_carry`` fails on the first read, which gives 0x1E2FFFF for 0xFFFF. The snapshot check failed on a copy of the RTL whose hold register is refreshed only at every fourth handshake, the baseline check on a copy whose restorer ignores the sample reset, and the event buffer case of test=resets hung on a copy whose ``read_returned`` keeps its value through a link reset. The released testbench passes on the last two copies.

Proofs
------

``make mutant-proofs`` (tools README, section Equivalence) synthesizes a copy of the RTL with the mutant's patch from ``tests/mutants`` and proves it against the RTL from reset. A wrapper holds each reset for its minimum low time in edges of its own clock (Event builder interface, section Resets) plus one edge, because the checker may take the edge at which a clear ends as a clock edge. The reset pins stay free after the first frame, so every reset of legal length is covered, at power-up and later in operation, alone or overlapping the others, and the clocks tick in any order. The claim is one way: every run of the mutant from reset is a run of the design. The design's own registers without a reset and the SRAM contents may power up as the proof needs, the mutant's registers power up in any state, and the mutated register keeps whatever its logic loads through a reset. ``scan_en`` and ``test_mode`` are held low, since the first belongs to the chains that the layout stitches and the second is static in operation. Glitches are not looked for.

The full block was too large for the checker, so the modules that a mutant does not touch are boxes, whose outputs are free and whose inputs are compared in every frame. A pass therefore holds for any behaviour of the boxed modules, while a difference at a box pin need not reach a port. Mutants inside the event assembly are proved on that unit alone, with all of its inputs free.

Run mutant-proofs-0 was made with the patches and wrappers as committed and the target before an edit of its comments alone, and run mutant-proofs-1 with the committed target from an empty build folder, each with 4 threads a proof and two proofs at a time.

.. list-table::
   :header-rows: 1
   :widths: 8 14 46 16 16

   * - mutant
     - level
     - boxes
     - mutant-proofs-0
     - mutant-proofs-1
   * - 97
     - event assembly
     - merge unit, coincidence unit
     - equivalent, 91 s
     - equivalent, 104 s
   * - 105
     - event assembly
     - event buffer, link formatter
     - equivalent, 30 s
     - equivalent, 37 s
   * - 0
     - block
     - channels, configuration handshakes, event assembly
     - not equivalent, 28 s
     - not equivalent, 25 s
   * - 5
     - block
     - register file, status handshakes, event assembly, channel FIFOs, trigger and filter stages
     - undecided, 1,201 s
     - undecided, 1,205 s
   * - 9
     - block
     - channels, register file, handshakes, coincidence unit, event buffer, link formatter
     - undecided, 188 s
     - undecided, 203 s
   * - 12
     - block
     - channels, status handshakes, event assembly
     - undecided, 316 s
     - not equivalent, 410 s
   * - 98
     - event assembly
     - merge unit, event buffer, link formatter
     - undecided, 532 s
     - undecided, 542 s
   * - 102
     - block
     - register file, handshakes, coincidence unit, event buffer, link formatter, hit assemblers, baseline restorers, trigger and filter stages
     - undecided, 715 s
     - undecided, 714 s
   * - 109
     - block
     - as for 102
     - undecided, 613 s
     - undecided, 602 s
   * - 111
     - block
     - register file, handshakes, event assembly, channel FIFOs, baseline restorers, trigger and filter stages
     - undecided, 709 s
     - undecided, 703 s
   * - 8 (control)
     - event assembly
     - merge unit, coincidence unit
     - not equivalent, 1 s
     - not equivalent, 1 s
   * - 94 (control)
     - block
     - channels, status handshakes, event assembly
     - not equivalent, 18 s
     - not equivalent, 20 s

Every undecided proof ended with the checker finding neither a relation between the registers of the two designs nor a run that parts them, mutant 5 after its whole share of the budget. Mutant 12 came out differently in the two runs. In mutant-proofs-1 the checker found ``ahb_hrdata[2]`` different in frame 22,450 and marked its witness incomplete, with the channels, the status handshakes and the event assembly boxed, so the difference may rest on outputs of those boxes that the real units never give. The witness was not replayed on the whole block, and mutant 12 stays a survivor. The witness writer of the target took 51 minutes on that trace without ending, and was rewritten to group the trace by frame (48 s). Mutant 98 first shows after 65,535 truncated records and mutant 102 after 256 records through channel 2's FIFO, far beyond the depth that the search reaches, and both are caught by bench runs instead.

Mutant 0 is not equivalent: ``ahb_hrdata[0]`` differs in a bus read of a channel counter while the channel's status changes, because the mutant's hold register keeps loading while the acknowledge is low and the copy that the bus reads can be newer than the design's. Both copies keep the interface's rule, which bounds a copy's age and not its freshness, so no check written from the interface can catch it in a zero-delay simulation. In silicon the hold register would change while the bus side copies it, which the qualified crossing forbids.

With ``test_mode`` free as well (``MUTANT_TEST_MODE=free``), the checker found differences for 0, 5, 9 and 12 within 20 to 24 s, and every witness toggles ``test_mode`` while the domains run, which the interface rules out. The controls fail as required: mutant 8 (``read_returned`` read as 1) is not equivalent with ``link_data[0]`` different after 11 clk_link edges, and mutant 94 (``request`` set with ``pending`` in the link configuration handshake) with ``ahb_hreadyout`` different after 42 hclk edges. The control target also failed when mutant 97 was put among the controls.

Mutants 5, 9, 12, 109 and 111 were also run through the project's whole list of bench runs on copies (``make bench-mutant``, 20 runs each, test=copy_age left out since it fails on the RTL), and all five, with mutant 0, pass every run.

Resets at time zero
-------------------

Three clock gates open also while their reset is asserted: the sample and link configuration shadows and the channel and builder settings registers. ``make bench-reset-terms`` applies ``tests/reset_terms.patch`` to a copy of the RTL, which takes these terms out, and runs the whole list there.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - simulation
     - resets low from time zero (earlier testbench)
     - resets falling before the first edge
   * - two states, RTL without the terms
     - every run fails
     - every run that ended fails, counter_carry stopped by hand after 25 min
   * - four states, RTL without the terms
     - not run
     - every run passes except test=copy_age
   * - four states, RTL
     - not run
     - every run passes except test=copy_age

The first failures in two states are register 0x010 reading 0 after reset where 0x10 is expected, and a channel strobe without its crossing, so the settings registers never take their reset values. Starting the resets high does not help there, because the block's own reset synchronizers start at 0 in a two-state simulation and their outputs never fall. In four states (``make bench-reset-terms-four-state``) those outputs start unknown and fall, and every run that passes on the RTL also passes without the terms. The terms therefore serve only the two-state simulator that the sign-off's bench, coverage and mutant checks use. They stay in this release. Their removal, together with the proof of the gated netlist against release 1.2's RTL that they block, is left to a functional ECO in a later release.

Design fault found
------------------

test=copy_age fails on the released RTL. After an hclk reset alone, counter reads in the first 37 hclk cycles after the release return copies up to 32 hclk cycles old, against the 16 cycles of the interface manual (section Registers). In ``make bench`` the first wrong output is channel 4's HITS (0x220) reading 10 at 9,745.1 ns, when 11 had been counted by then and the count had left 10 for 20.2 hclk cycles, and the four-state run gives channel 2's HITS at 9,605.1 ns, 17.6 cycles after its count left the value read. The fast side of each counter handshake refreshes its hold register only once it sees the hclk domain's ready indicator, 32 hclk cycles after the release and its synchronizer, while the hclk side takes its first copies four cycles after the release, so it serves values held since ``hresetn`` fell. The run stays in ``make bench`` as a listed miss (pending row ``counter_copy_age``). The RTL does not change in this release, and the fix follows as a functional ECO on the released database.

Sign-off
--------

Run signoff-r20 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at the commits of this testbench. It rebuilt the synthesized netlist and the final DEF byte for byte as run signoff-r19 (the GDS differs only in the dates of its structure records), took 35 min 52 s, and every project check after it passed, with the same clock figures as release 1.4. Lines from its log::

    PASS  bench        18 of 18 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 463 s
    SIGNOFF PASS event_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Open
----

The sign-off's mutant check of run signoff-r20, with the new testbench, gives 86.7% over all modules (26 of 30, as before) and 75.0% in control logic (15 of 20, from 70.0%), with line and branch coverage unchanged at 97.06% and 95.96%. Nine mutants stay survivors there, 98 among them, since its run is not one of the twelve, and 97 and 105, since the sign-off's own proof did not decide them within its time. The two-state bench cannot show mutants 0, 5, 9, 12, 109 and 111, and their proofs are either undecided or, for mutant 0, show a difference that the interface allows. The counters' full 32-bit wrap (Event builder interface, section Registers) is not simulated, since 2^32 counts are far beyond any run. The snapshot check allows two sample cycles either side of a strobe, because the documents do not say when a hit is counted against its strobe at the pin.

Weaknesses seen while writing the checks: after any zone in which the model allows a record to be missing, every later event of that timestamp period is treated as optional, so the new phases start a fresh period with ``ts_sync``; the model expects the lost bit on the next record in stream order, while the design sets it on the next record written, which after a full queue belongs to an earlier hit, and the interface manual and the specification word this differently.
