Release 1.3: clock gates on the registers that seldom load
==========================================================

Release 1.2 (commit c67a7fe, run signoff-r15) met every limit with margin, but its clock network took 45.68 mW against the target of 36.8 mW and the block 164.99 mW, and three tree attempts had shown that the trees alone could not give more. The gating report on its layout listed 444 register groups, 13,306 registers, that load or change in fewer than one cycle in four of the bench workload, worth about 67.9 mW (estimate), most of it the registers' own clock pin power. Release 1.3 is a new revision of the RTL for that reason: clock gates on the groups that simulation confirms, with a full implementation. The outline, regions, pins, power grid, trunks and taps, release 1.2's tree sizes, slews and leaf sizes, the constraints' budgets and the locked testbench stay.

Selection
---------

A candidate's load share is taken in RTL simulation of the bench workload from its load condition, not from Q's activity, since synthesis had merged most enable multiplexers into other gates. ``make gating-selection`` builds the workload run with a probe bound to the ``clock_gate`` wrapper, which counts the edges on which each gate's enable is high, over the whole run (which the sign-off's power check simulates) and over the sustained window in which the testbench measures the link rate (6 to 30 us after the traffic starts, every channel at a fifth of the link). For a gated group the gate's enable is its load condition, or a wider one where noted. It then counts the registers below each gate in the synthesized netlist. The probe script stops on an unparsed line, on a run without a share and on a gate without a clock edge, and the table script on a gate missing from the netlist or without a share. Each was seen to fail on such an input.

A group is gated when it loads in fewer than one cycle in four of the sustained window and has at least eight registers under one load condition. The energy filter's gate in release 1.2's instance report draws 3.3 to 3.5 uW (``g_channel[c].u_channel.u_energy.u_line_gate``), against about 5.2 uW of clock pin power for each register that the gating report counts (7.32 mW over the 1,400 ``entry_base`` registers), so a gate over eight registers that load in a quarter of the cycles still saves about 28 uW net. The estimates are release 1.2's, summed over each row's register groups.

.. list-table:: Clock gate selection (load shares from make gating-selection on commit 66df56b, registers in its synthesized netlist)
   :header-rows: 1
   :widths: 24 10 22 8 8 9 19

   * - register group (all channels where named so)
     - registers (gates)
     - load condition, the gate's enable
     - share, sustained window
     - share, whole workload
     - estimate (release 1.2)
     - decision
   * - energy filter delay line ``line``
     - 5,985 (5)
     - ``strobe``
     - 0.125
     - 0.123
     - \-
     - gated since release 1.0
   * - hit assembler ``entry_base[i]``, per entry
     - 1,400 (40)
     - ``!flushing && base_write && base_index == i``
     - 0.006
     - 0.004
     - 7.32 mW
     - gated, hold multiplexer dropped
   * - hit assembler ``entry_coarse``, ``entry_fine``, ``entry_found`` of entry i
     - 1,640 (40)
     - ``!flushing && timing_write && timing_index == i``
     - 0.006
     - 0.004
     - 8.93 mW
     - gated, hold multiplexer dropped
   * - hit assembler ``entry_energy[i]``
     - 640 (40)
     - ``!flushing && rise_valid && rise_index == i``
     - 0.006
     - 0.004
     - 3.36 mW
     - gated, hold multiplexer dropped
   * - merge unit ``head_buffer[c]``
     - 1,260 (5)
     - a push, or a loaded winner of that channel (wider than the entries' own conditions)
     - 0.113
     - 0.070
     - 7.26 mW
     - gated, the entries keep their own conditions
   * - sample status ``hold``
     - 645 (1)
     - ``hclk_ready && request_seen != acknowledge``
     - 0.100
     - 0.098
     - 3.70 mW
     - gated, hold multiplexer dropped
   * - channel settings (15 fields)
     - 510 (5)
     - ``drained`` (wider than ``drained && change``)
     - 0.000
     - 0.102
     - 3.12 mW
     - gated, the fields keep ``change``
   * - sample settings ``shadow``
     - 473 (1)
     - the request toggle seen, or reset
     - 0.000
     - 0.008
     - 2.91 mW
     - gated, hold multiplexer dropped
   * - bus ``channel_settings``
     - 425 (1)
     - a write to one of its words, or reset
     - 0.000
     - 0.013
     - 1.05 mW
     - gated
   * - energy filter ``ramp_sum``, ``ramp_carry``
     - 350 (5)
     - ``restart || phase == 2``
     - 0.125
     - 0.131
     - 1.72 mW
     - gated
   * - energy filter ``trapezoid_sum``, ``trapezoid_carry``
     - 350 (5)
     - ``restart || phase == 6``
     - 0.125
     - 0.131
     - 1.78 mW
     - gated
   * - hit assembler ``record``
     - 320 (5)
     - ``keep``
     - 0.051
     - 0.032
     - 1.73 mW
     - gated
   * - link formatter ``slot[i]``
     - 256 (4)
     - read data landing in slot i
     - 0.063
     - 0.039
     - 1.35 mW
     - gated
   * - CFD ``divisor``, ``divide_*``
     - 255 (5)
     - ``!flushing && search_end``
     - 0.051
     - 0.032
     - 1.28 mW
     - gated
   * - energy filter ``sum_low``, ``trapezoid_step``
     - 210 (5)
     - ``restart || phase == 2``
     - 0.125
     - 0.131
     - 0.92 mW
     - gated
   * - link status ``hold``
     - 192 (1)
     - ``hclk_ready && request_seen != acknowledge``
     - 0.100
     - 0.098
     - 1.12 mW
     - gated
   * - hit assembler ``rise_low``, ``rise_high``
     - 175 (5)
     - ``rise_low_valid``
     - 0.051
     - 0.032
     - 0.74 mW
     - gated
   * - CFD ``numerator``, ``denominator``; ``coarse``; ``result_*``
     - 500 (15)
     - the crossing found; the crossing or the third search sample; the last divide step
     - 0.101
     - 0.063
     - 2.57 mW
     - gated
   * - channel FIFO ``head_record`` halves
     - 315 (10)
     - ``capture_low``, ``capture_high``
     - 0.051
     - 0.032
     - 1.70 mW
     - gated
   * - decimator ``decimated``
     - 95 (5)
     - ``restart || phase == 7``
     - 0.125
     - 0.131
     - 0.51 mW
     - gated
   * - hit assembler count upper halves
     - 240 (15)
     - a carry into the upper half
     - 0.000
     - 0.000
     - 1.47 mW
     - gated; the lower halves load every cycle
   * - energy filter ``difference`` halves, ``trapezoid_part`` thirds
     - 245 (25)
     - ``restart`` or one phase of eight each
     - 0.125
     - 0.136
     - 1.20 mW
     - gated
   * - FIFO pointers and read address
     - 130 (15)
     - a commit or clear; a late read or clear; a read start
     - 0.051
     - 0.048
     - 0.60 mW
     - gated
   * - settings and bus registers of the link side (``shadow``, ``ts_preset``, ``builder_settings``, held address)
     - 150 (4)
     - request seen or reset; a write; the address phase
     - 0.000
     - 0.024
     - 0.55 mW
     - gated
   * - event counters and markers of the merge, coincidence and formatter units
     - 207 (10)
     - an event, a flush, a carry or a marker step
     - 0.054
     - 0.034
     - 1.24 mW
     - gated

The following candidates of the gating report stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register group
     - reason
   * - status copies of ``u_sample_status`` and ``u_link_status`` (837 registers, hclk)
     - the handshake loop closes every fourth hclk cycle, so they load in exactly 0.250 of the cycles, not fewer
   * - merge ``winner_record`` and the winner's flags (71)
     - ``select`` holds in 0.317 of the sustained window
   * - coincidence ``event_hits`` (8)
     - its condition holds in 0.304 of the sustained window
   * - formatter ``records_sent``, ``send_pointer``, ``landed_pointer``, ``fetch_pointer``, event buffer ``free_pointer``, ``read_pending_address``
     - once per record, 0.250 of the cycles
   * - energy filter ``product_sum``, ``product_carry``, ``taps_part``, ``taps_carry``
     - five phases of eight
   * - CFD ``remainder``, ``quotient``
     - every dividing cycle, about 0.45 and 0.40 of the sustained window
   * - counters' lower halves, ``status.lost``, ``low_run``, ``watermark_count``, read capture, pipelines and filters
     - load every cycle as written; a counter is not rewritten to make an enable
   * - ``entry_target[i]`` (7 bits), ``entry_pileup``, ``entry_timed``, ``entry_measured``, queue pointers, ``step``, ``filled``, ``pending_step``, state bits
     - fewer than eight registers under one load condition

In all 267 new gates take 10,983 registers, and with the five energy lines 16,968 of the 27,479 registers are gated. Every gated group's sustained-window share is at most 0.125.

RTL
---

Each gate is a ``clock_gate`` wrapper in the unit that owns its registers, one for each group and load condition, with ``test_enable`` on ``scan_en``, so every gate is open in shift. Where the load condition is a few levels from registers it is the gate's enable, and the register lost its hold multiplexer: it loads on every edge of its gated clock and keeps its asynchronous reset. Two gates take a wider condition from registers, and their registers keep their own load condition inside: the merge unit's head buffers, whose pop comes late behind the winner selection, open on any push or on a loaded winner of that channel, and the channel settings, whose change is a deep comparison of the received settings, open while the channel is drained. The gates of the settings registers whose reset value is not zero (the sample and link shadows and the bus's channel and builder settings) are also open while their reset is asserted. The testbench's simulator is two-state, so a reset that starts low has no falling edge at time zero and a gated register would never take its reset value. The term changes nothing once the reset has been released. Register and instance names stay. The RTL changed after its freeze at commit 66df56b for this reason, the gating report on release 1.2's layout.

Function
--------

On commit 66df56b the sign-off's function checks passed (lock, design, bench, coverage and mutants): the locked testbench runs pass, with 31.21 Mrecords/s in the sustained window, line coverage is 97.06% and branch coverage 95.96%, and 86.7% of the mutants are killed (control mutants 70%). Ten mutants survive, and none of them only because a gate's enable is wider than its registers' condition:

.. list-table:: Surviving mutants, commit 66df56b
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - cause
   * - ``u_flush_request_sync.stage``, ``u_sample_config.acknowledge``, ``u_event_buffer.read_returned``, ``u_merge.winner_marker`` never reset
     - the four reset-drop survivors of the earlier releases, with the causes given there
   * - ``g_channel[0].u_channel.u_settings.baseline_shift`` never reset
     - the settings copy is loaded again while the channel is drained, as before the gates, so no port differs
   * - ``u_sample_status.request_seen`` stuck at 1 in the hold gate's enable
     - the enable is exact; the testbench does not check when the counter snapshot is taken
   * - ``truncated_step`` stuck at 1 in the upper-half gate's enable
     - the testbench never brings ``records_truncated`` to 0xFFFF
   * - ``g_channel[2].u_channel.u_fifo.freed_pointer[8]`` stuck at 0
     - the testbench never wraps channel 2's FIFO
   * - ``fifo_clear`` stuck at 0 in ``watermark_released``
     - a line the gates did not change
   * - ``flushing`` stuck at 0 in ``rise_low_valid``
     - the term is masked again by ``rise_valid``, as before the gates

The four-state simulation now checks every clock gate of the netlist, through a checker bound to the gate cell: 276 gated clocks are known from the last reset release to the first window's end on the synthesized netlist, and the run fails when it checks fewer gates than the netlist holds. A negative run ties off the reset of ``g_channel[0].u_channel.u_assembler.tail[0]``, whose unknown value reaches the entries' gate enables, and it is caught (``unknown after release at gated clock``).

Equivalence of the gated RTL with release 1.2's RTL was attempted with the equivalence checker (``make equiv-release``). The checker reads only a netlist as its second design, so the proof runs from release 1.2's RTL to the netlist of the gated RTL, which ``make equiv`` proves equal to the gated RTL. With clock gates taken as enables and the three resets named, it ended with a difference: it takes every gate for a register with no partner in release 1.2 and reports a difference at a FIFO SRAM's address in frame 4, which it puts on the bus's held-address gate. That gate's enable was checked by hand against release 1.2's state machine and is its load condition exactly. The checker could not be brought to model the gated clocks as enables against a design without them, so this is no proof either way, and the locked testbench, unchanged, stands for it.

Layout
------

The placement takes the gated netlist as it comes; the gates are placed with their logic at first. Before the tree is built each gate is made the root of its group, and the tree below it is built by the trunk script, not by the tree builder. The layout was judged run by run at the tree, at global route and, from gated-g13, at sign-off timing (runs gated-g1 to gated-g25 from one placement, gated-g26 to gated-g28 from the floorplan on; gated-g27 rebuilt the earlier placement and trees exactly from the committed scripts):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - runs
     - seen
     - cause and fix
   * - gated-g1, g2
     - the sample settings' and counter holds' gates ended at 2.36 and 2.44 ns against about 2.0 ns for the slices
     - their 473 and 645 registers lie along the whole channel band under one gate. A gate whose registers lie in several groups is copied, one copy for each group, and parts of the common group that spread join the nearest slice
   * - g3 to g5
     - a slice's tree ended 0.4 ns after the others (2.43 ns); its tap stood at the centre of the registers left on it, near the SRAM
     - the tap stands at the centre of all its group's registers, gated ones included, and the SRAM clock pins get their drivers before the tree is built, so the tree builder no longer stretches a slice's tree towards its SRAM
   * - g6 to g8
     - gated registers ended 0.3 ns after their slices (2.29 ns) behind a root, a cluster buffer and a tree of three levels that the tree builder gave 21 registers
     - the trees below the gates are built by script, a root and leaves of eight (a level between above 64 registers); the clustering buffers hang on the feed, level with the tap; an energy line's 1,197 registers are split into parts of at most 256 and 600 um
   * - g9 to g13
     - taps 0.109 to 0.135 ns apart, a delay stage overshooting by 0.1 ns; global route 104 tracks on 98 edges; stage placement took over 30 minutes for 400 groups
     - a tap's stage stays only where it brings the tap nearer the target and leaves it no more than 0.05 ns late; global-route cuts of 0.3, 0.1, 0.1 and 0.05 on Metal2 to Metal5 (4 tracks on 4 edges); all groups of a round take their stage together
   * - g13 (routed, sign-off timing)
     - ``adc_offset`` outputs -0.18 ns; 5 trunk drivers with 10 loads; the bus clock's derated skew 0.98 ns; shift hold -0.11 ns at one chain head
     - on the feed the cluster buffers had stretched it to 3.5 mm, and extracted, the tap's input slew reached 0.73 ns: more than two clusters now hang on roots of four, each at its clusters' centre. The bus clock's gates come off its root ahead of the tree builder's tree and get trees of their own
   * - g14, g16
     - hold misses at the fast corner of up to -0.07 ns (g14) and -0.024 ns (g16) on scan paths between groups, which the flow's extraction read at +0.077 ns; shift skew 0.600 ns with the bus clock's gated registers 0.33 ns early
     - the routed-design repair also repairs hold once extracted, with a margin of 0.15 ns; the bus clock is balanced by the same stages as the other domains, with its test mux held functional, since through the mux the flow's timing saw a late path 1.2 ns past the tree's own arrivals
   * - g18
     - with a hold margin of 0.15 ns on the nominal extraction the repair added 4,361 hold buffers, to 5,626
     - the margin went back to 0.05 ns; the fast corner's extraction is scaled as the sign-off's (capacitance 0.88)
   * - g19, g20, g21
     - hold misses of -0.030 ns remained at sign-off between gated groups (the flow read +0.13 ns on that path), and a repair buffer at 304 fF; gated trees of sizes 4 and 8 (g20, g21) put the sample domain's derated skew at 0.589 ns and the shift skew at 0.621 ns
     - the sign-off's resistance is 2.1 times this extraction's (3.3 times on the trunks' wide wires), so the fast corner's resistance is scaled by 2.2 in the repair; pins near their capacitance limit are repaired; the trees stay at sizes 8 and 16. Per-tree offsets on the shift estimate (g22) chose worse stages and were taken out
   * - g24, g25
     - with the resistance scaled at the slow corner too, the setup repair added 3,943 hold buffers (g24); scaled at the fast corner alone, 2,040 (g25), the shift skew at 0.630 ns by the own measurement. The sign-off's checks on gated-g25 (run signoff-r16, stopped after its slack, electrical, power and parasitics checks, which passed) found no hold miss
     - the slow corner keeps the nominal resistance; the routed-design repair chooses the scan-route stages again from the extraction (one on the bus clock's route in gated-g28, 0.576 ns)
   * - g26
     - from the floorplan on with the committed scripts, the placement differed from the one of the earlier runs, and the trees ended at 2.32 ns (shift estimate 0.865 ns)
     - the floorplan had read the global-route cuts, which the routability-driven placement takes; they had changed after the placement was made. The floorplan now reads the placement's own cuts (``flow/place_layers.tcl``), the router its own, and a placement from the committed scripts is the same, to its DEF
   * - g27, g28
     - from the floorplan on with the committed scripts, the placement and the trees were those of g24 again; with the scan stages chosen from the extraction (g28) every clock limit was met, derated skew 0.576 ns in the sample domain and in shift, and hold buffers 2,054
     - the layout of the release, signed off in run signoff-r17

The layout's copies of a gate keep its enable, test enable and clock source. The equivalence checker found no partner for them, so ``make equiv`` merges each copy back into its gate once its sources are seen to be its gate's, through buffers and inverters of the same parity; a copy given another enable stops it. On the merged netlist of run gated-g14 the routed design was proved equal to the gated RTL, and on the synthesized netlist without copies as well.

Whole sign-off
--------------

Run signoff-r17 ran the whole sign-off with ``--record`` on the layout of run gated-g28, built from the floorplan on by the committed scripts with the default thread counts, in 29 minutes (1,737 s). It ended in SIGNOFF PASS::

    figures: ... power_mw=108.59 period_ns=8 setup_slack_ns=0.04071 hold_slack_ns=0.076582 ...
    SIGNOFF PASS event_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.041 ns, at ``adc_trigger[0]`` in func and capture at the slow corner, under its target of +0.05 ns, and hold slack +0.077 ns at the fast corner, over its target of +0.02 ns. The gating checks are among the timed endpoints in func and capture at every corner, and no exception covers a gate. After it the project's checks passed on the same layout: the floorplan and scan check on the final DEF, the clock window measurement (6 of 28 targets missed, below), the gate enable slack, the exception count with its shift proof, the gate-level simulations (among them the four-state run over all 276 gated clocks and the scan shift through all 16 chains, 43,616 bits compared, each seeded fault caught) and the routed netlist's equivalence with the gated RTL, with the layout's 64 gate copies merged into their gates. ``make handoff`` wrote the hand-off views from the same database, one corner a session, and ``make model-arcs`` passed. ``make picture`` drew ``doc/layout.png`` from the final DEF.

Power
-----

The power comes from the sign-off's power check on the bench workload at the typical corner, without glitches, and is an estimate. The 336 gates of the layout (272 in the RTL and 64 copies) draw 0.85 mW together, 2.5 uW each on average, against the 3.4 uW of release 1.2's energy-line gates, which open more often.

.. list-table:: Power by part, mW (typical corner, estimate)
   :header-rows: 1

   * - part
     - release 1.2 (signoff-r15)
     - release 1.3 (signoff-r17)
   * - clock network
     - 45.68
     - 37.07
   * - of it: leaves, trees above them, register clock pins
     - 17.25, 14.93, 11.40
     - 11.26, 8.94, 5.96
   * - of it: gated trees, gate feeds, clock gates
     - \-, \-, 0.02
     - 3.93, 1.81, 0.85
   * - of it: group stages, trunks with their stages, taps and the rest
     - 0.24, 1.86
     - 2.26, 2.06
   * - sequential cells
     - 112.65
     - 66.04
   * - combinational cells and SRAMs
     - 5.84, 0.81
     - 4.66, 0.82
   * - block total
     - 164.99
     - 108.59

The block's total falls by 56.40 mW, the gates' own power included, against the 25 mW that the target asks (at most 140 mW). The clock network misses its target of 36.8 mW by 0.27 mW. The trees below the gates, their feeds and the stages that bring gated groups up to their domain take 8.0 mW, of which the buffers of size 8 and 16 below the gates take 3.9 mW. Two tree attempts were judged on the gated design: the sizes of release 1.2's trees below the gates (runs gated-g16 to g28, 37.07 mW at sign-off), and leaves of size 4 under roots of size 8 (gated-g21), which ended the gated groups later than the slices and broke the shift skew limit (0.621 ns) before power could be signed off. A third attempt, fewer stages by lining the gated groups up below their taps rather than to the latest group, was not made in this release, and the clock power stays an open target.

Enable paths
------------

``make gate-enables`` reads the worst setup and hold slack at every gate's enable pin from the sign-off's parasitics (run signoff-r17), by unit. It stops on a missing file, a layout without gates or an enable that is not timed, and was seen to stop on a missing parasitics file.

.. list-table:: Worst slack at the gates' enable pins, func and capture (run signoff-r17)
   :header-rows: 1

   * - unit (all channels where named so)
     - gates in the layout
     - setup, slow corner
     - hold, fast corner
   * - ``g_channel[c].u_channel.u_assembler``
     - 145
     - +1.861 ns
     - +0.314 ns
   * - ``g_channel[c].u_channel.u_fifo``
     - 25
     - +1.946 ns
     - +0.290 ns
   * - ``u_event_assembly.u_event_buffer``
     - 1
     - +2.092 ns
     - +1.029 ns
   * - ``g_channel[c].u_channel.u_energy``
     - 80
     - +2.344 ns
     - +0.502 ns
   * - ``u_event_assembly.u_link_formatter``
     - 5
     - +2.457 ns
     - +0.570 ns
   * - ``u_sample_config``
     - 14
     - +2.475 ns
     - +0.991 ns
   * - ``u_event_assembly.u_merge``
     - 8
     - +2.653 ns
     - +0.380 ns
   * - ``u_event_assembly.u_coincidence``
     - 5
     - +2.853 ns
     - +0.384 ns
   * - ``g_channel[c].u_channel.u_cfd``
     - 23
     - +3.055 ns
     - +0.405 ns
   * - ``g_channel[c].u_channel.u_decimator``
     - 5
     - +3.529 ns
     - +0.701 ns
   * - ``u_link_config``
     - 1
     - +3.795 ns
     - +0.513 ns
   * - ``u_sample_status``
     - 10
     - +4.142 ns
     - +0.589 ns
   * - ``g_channel[c].u_channel.u_settings``
     - 8
     - +5.096 ns
     - +0.490 ns
   * - ``u_link_status``
     - 2
     - +5.196 ns
     - +0.515 ns
   * - ``u_ahb_regs``
     - 4
     - +6.228 ns
     - +0.398 ns

The enables meet their gates with at least 1.861 ns of setup slack at the slow corner, in the hit assemblers, whose entry enables decode a pointer, and the least hold slack is +0.290 ns at the FIFOs. In capture the bus registers' gates, clocked there by scan_clk, keep +0.333 ns of hold at the slow corner, their least of the four views.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure, slow corner unless named
     - release 1.0 (signoff-r12)
     - release 1.2 (signoff-r15)
     - release 1.3 (signoff-r17)
   * - clk_smp registers, func and capture
     - 1.696 to 2.088 ns, derated 1.611 to 2.192 ns
     - 1.665 to 2.071 ns, derated 1.581 to 2.175 ns
     - 1.605 to 2.057 ns, derated 1.524 to 2.160 ns
   * - clk_link registers, func and capture
     - 1.837 to 2.084 ns, derated 1.745 to 2.188 ns
     - 1.878 to 2.017 ns, derated 1.784 to 2.118 ns
     - 1.947 to 2.127 ns, derated 1.850 to 2.233 ns
   * - hclk registers, func
     - 1.081 to 1.136 ns
     - 1.466 to 1.518 ns
     - 1.314 to 1.393 ns
   * - scan_clk registers, shift
     - 2.458 to 2.892 ns, derated 2.335 to 3.037 ns
     - 1.996 to 2.402 ns, derated 1.896 to 2.522 ns
     - 2.040 to 2.492 ns, derated 1.938 to 2.617 ns
   * - shift span over the three trees, nominal
     - 0.434 ns
     - 0.406 ns (derived target 0.326 ns)
     - 0.453 ns (derived target 0.317 ns)
   * - skew, derated with the common path credited (clk_smp, clk_link, scan_clk in shift)
     - 0.542, 0.360, 0.665 ns (miss)
     - 0.534, 0.275, 0.533 ns
     - 0.576, 0.323, 0.576 ns (target 0.55 ns missed)
   * - insertion delay, derated, latest register
     - 3.037 ns in shift (miss)
     - 2.522 ns in shift
     - 2.617 ns in shift
   * - derived func window end (clk_smp, clk_link)
     - \-
     - 2.239, 2.344 ns, latest registers 2.071 and 2.017 ns
     - 2.135, 2.347 ns, latest registers 2.057 and 2.127 ns
   * - adc port registers
     - 1.696 to 1.750 ns, six delay stages
     - 1.665 to 1.738 ns, no delay stages
     - 1.605 to 1.713 ns, no delay stages
   * - adc output setup slack, worst (sign-off)
     - \-
     - +0.082 ns (adc_trigger[0])
     - +0.041 ns (adc_trigger[0]), one under +0.05 ns
   * - port skew (sign-off)
     - 0.385 ns
     - 0.373 ns
     - 0.432 ns
   * - tap spread, slow and fast
     - no trunk
     - clk_smp 0.034 and 0.031 ns, clk_link 0.082 and 0.066 ns
     - clk_smp 0.078 and 0.041 ns, clk_link 0.063 and 0.075 ns
   * - clock gates (RTL, layout)
     - 5 and the controllers' 4
     - 5 and the controllers' 4
     - 272 and the controllers' 4; 336 in the layout with 64 copies
   * - clock buffers by size
     - 4,520, mostly size 4
     - 4,777: 86 of size 1, 1,453 of size 2, 2,390 of size 4, 360 of size 8, 488 of size 16
     - 6,767: 989 of size 1, 567 of size 2, 449 of size 4, 3,856 of size 8, 906 of size 16
   * - clock network power: leaves, trees above them, register clock pins, the rest (typical, estimate)
     - 17.92, 12.94, 11.41, 1.04 mW
     - 17.25, 14.93, 11.40, 2.09 mW
     - 11.26, 8.94, 5.96, 10.91 mW (gated trees, feeds, gates and stages 8.85 mW)
   * - clock network, sequential and total power (typical, estimate)
     - 43.3, \-, 162.85 mW
     - 45.68, 112.65, 164.99 mW
     - 37.07, 66.04, 108.59 mW
   * - setup and hold slack, every mode and corner
     - +0.091, +0.068 ns
     - +0.082, +0.027 ns
     - +0.041, +0.077 ns
   * - hold buffers, of them on scan paths
     - 1,346, 330
     - 1,074, 79
     - 2,054, 284
   * - cells, synthesized and final
     - 113,721, 137,763
     - 113,721, 137,381
     - 95,916, 123,157
   * - utilization at sign-off
     - \-
     - 62.7%
     - 61.8%
   * - global-route overflow
     - 6 on 6
     - 6 on 6
     - 8 on 6
   * - static IR drop, worst rail
     - 0.54%
     - 0.57% (6.78 mV)
     - 0.44% (5.34 mV)

The clock figures of all three releases were measured on the flow's own parasitics, in which vias had a tenth of the sign-off's resistance (Release 1.4: the flow's parasitics brought to the sign-off's, section Cause). Release 1.3's were measured again on the sign-off's parasitics in the same record, and those of releases 1.0 and 1.2 were not.

.. list-table:: Hold buffers by class, release 1.3 (run signoff-r17)
   :header-rows: 1

   * - class (binding mode and corner)
     - buffers
   * - register to register, between groups (func fast 803, shift fast 78)
     - 881
   * - input port to register (shift: 572 fast, 123 slow, 15 typical)
     - 710
   * - scan path Q to SI, crossing between groups (func 165, shift 94)
     - 259
   * - register to SRAM pin (func fast 125, shift fast 3)
     - 128
   * - register to register, same leaf
     - 42
   * - scan path Q to SI, same group, another leaf
     - 25
   * - register to register, same group, another leaf
     - 5
   * - no timed hold endpoint
     - 4
   * - hold buffers
     - 2,054

The classes between groups grew with the groups: 336 gate trees stand where release 1.2 had 20 taps, and their registers' paths now cross between trees that the stages line up at the slow corner and that part again at the fast one. The input port class is set by the shift constraints, as before.

Open
----

The open targets are listed in ``tb/pending``: the sample domain's derated skew and the shift skew at 0.576 ns against the 0.55 ns target, with the shift span and a read-capture window, the setup slack of +0.041 ns at ``adc_trigger[0]`` against +0.05 ns, the clock network's 37.07 mW against 36.8 mW, 2,054 hold buffers against 1,346, global-route overflow of 8 tracks on 6 edges before detailed routing, ten surviving mutants, and the proof of the gated RTL against release 1.2's RTL, which the equivalence checker could not make. The hold buffers are the price of hold at the fast corner between gated groups, which the routed-design repair now judges with the sign-off's resistance; the order of the targets puts the hold slack first.

Release 1.2 stays buildable from its commit: checking out commit c67a7fe and running ``make signoff`` there builds it, as its release run release-1.2 did. That build was not run again in this pass.
