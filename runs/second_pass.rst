Second pass: placement constraints, clock shaping and a whole sign-off pass
===========================================================================

Run signoff-r4 repeated the whole sign-off on the layout of commit aaa6400, which is the layout of signoff-r2 with the crossing entry removed. It ended in SIGNOFF PASS, with 30 checks passed and frozen, rebuilt, levels and faults not applicable. Its figures equal those of signoff-r2 (setup +0.083 ns, hold +0.055 ns, 168.1 mW).

The passes that followed changed the flow, not the RTL. Every figure below is from the flow on twelve threads, which CI repeats, unless a run is named as a trial.

Setup at placement
------------------

The placement repair had reported -1.77 ns (TNS -274.65 ns), against the target of -0.40 ns. Its worst paths were crossings: from the builder counters' hold registers (clk_link) to their copies in hclk, and from the FIFO read pointers' Gray registers (clk_link) to the first synchronizer stage in clk_smp. The constraints bound both with ``set_max_delay -ignore_clock_latency``, but the placement step read them without those bounds::

    [WARNING STA-3294] set_max_delay -from {instance u_link_status.hold[0]$_DFFE_PP0P_ ...} -to {...}
      is dropped: instance u_link_status.hold[9]$_DFFE_PP0P_ is gone, and -from names nothing else.

The scan swap after the floorplan replaces every flip-flop by a new instance, so each exception that named a source register lost its target, and the constraints that the floorplan step wrote out held one ``set_max_delay`` of the 24. The repair then chased 8 ns paths between asynchronous clocks, on which it had placed thousands of buffers. The swap now reads the constraints again once it has finished (commit 6a5558a), and every later stage holds all 24 bounds.

.. list-table::
   :header-rows: 1

   * - figure, func, slow corner, ideal clocks where placed
     - before (signoff-r2 flow)
     - after (commits e1c4026 and 1afe80f)
   * - worst setup after the placement repair
     - -1.77 ns
     - +0.03 ns
   * - TNS after the placement repair
     - -274.65 ns
     - 0
   * - worst setup after extraction, before the routed ECO
     - -0.70 ns (AHB read path)
     - -0.65 ns at commit e1c4026 (AHB read path, met by resizing 13 cells); +0.045 ns at commit 1afe80f, repaired to +0.103 ns
   * - placed cells
     - 139,339
     - 132,957

Before the placement repair, with the bounds in place, these endpoints were the worst. The repair met all of them by sizing and buffering, without a change of logic.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - cause
   * - ``u_watermark_sync.count_target`` of channel 3
     - -5.95 ns
     - the 48-bit Gray-to-binary decode came out of synthesis as a chain of 13 exclusive-or gates of the smallest size, three of them on wires of 0.08 to 0.1 pF
   * - ``u_sample_status.hold`` (from ``hresetn``)
     - -2.69 ns
     - the load enable of 645 hold registers, behind the reset bypass multiplexer, as one unbuffered tree
   * - ``u_timestamp.count[41]``
     - -1.51 ns
     - the 48-bit timestamp increment
   * - ``u_sample_config.shadow[35]`` (recovery)
     - -0.81 ns
     - the sample-side reset spread over the shadow registers in the north band
   * - ``read_capture`` of channel 4's FIFO
     - +0.03 ns after the repair
     - the SRAM's read access of 7.07 ns, which is why the capture registers are clocked late after the tree

Clock shaping and global route
------------------------------

In the shift mode scan_clk reaches all three trees. The adc port registers stood at 1.76 ns and the link tree's read capture registers at 2.53 ns, so the project's own measurement read 0.768 ns of skew against 0.6 ns in the 8-thread trial. A third buffer stage now delays the port registers by about 0.1 ns (they stay below the 1.83 ns of the output budget), and two buffers delay scan_clk's branch to the sample controller by about 0.2 ns (commit 1f6ec79).

Global route left its overflow on the status buses from the channel band to the north band, on gcell edges that still had free tracks. Lighter layer adjustments (Metal1 0.8, Metal3 0.25, Metal5 0.1 in place of 0.85, 0.3 and 0.15) reduced it from 197 tracks to 42 in the trial (commit 4358280). On twelve threads it is 25 tracks on 24 edges at commit 1f6ec79, 38 tracks on 37 edges at commit e1c4026 and 33 tracks on 32 edges at commit 607e184. Lighter adjustments on Metal1 (0.7) and Metal2 (0.35) left 26 to 27 tracks, most of them on Metal1, and were not kept. Detailed routing ends with 0 violations.

Run signoff-r5 (commit 1f6ec79) passed every check except two. The clock check failed the slew limit at the typical corner on two read capture registers of channel 1, and the record check failed because the excepted endpoints had moved from the recorded figure::

    FAIL  clocks       24 of 27 items passed
            fail slew/func/typ_1p20V_25C: 167.51 ps (at most 150), g_channel[1].u_channel.u_fifo.read_capture[28]$_DFF_PP0_/CLK; 2 of 27478 pins over
    FAIL  record       15 of 16 items passed
            fail excepted_endpoints: 1.3596e+05, recorded as 1.3596e+05 (within 0.02)

The capture registers' clock buffer was a buf_2 left at its driver's place. It is now a buf_4 at the registers' centre (commit e1c4026). On that layout a run of the clock, slack and electrical checks passed all three (clocks 27 of 27, setup +0.046 ns, hold +0.035 ns).

Run signoff-r6 (commit e1c4026, recorded) then ended in SIGNOFF PASS, with setup +0.046 ns and hold +0.035 ns. Run signoff-r7 (commit 607e184, with the scan_clk branches lined up as below) was stopped once its slack check had failed on one output path::

    FAIL  slack        55 of 57 items passed
            fail output_setup/func/slow_1p08V_125C: -0.005785 ns (at least 0), g_channel[4].u_channel.u_port.adc_offset[2]$_DFF_PP0_/Q to adc_offset[26]; 1 of 86 endpoints miss, by 0.005785 ns in all

The routed ECO had read that design at +0.045 ns and so had not repaired it, since it repaired only a miss. It now repairs whenever setup is under its margin of 0.1 ns (commit 1afe80f), which mended 4 endpoints and read +0.103 ns afterwards. Run signoff-r8 (commit 1afe80f, recorded) ended in SIGNOFF PASS::

    PASS  slack        57 of 57 items passed
    PASS  clocks       27 of 27 items passed
    figures: ... power_mw=167.63 period_ns=8 setup_slack_ns=0.053781 hold_slack_ns=0.033512 ...
    SIGNOFF PASS event_builder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path is the adc_offset output of channel 4 (+0.054 ns, func and capture, slow corner), its worst hold path ends on a scan data input at the fast corner (+0.034 ns), the port registers lie 0.274 ns from their domain's mean arrival, IR drop is 0.53%, and DRC, LVS and antennas are clean (the kit's optional extra DRC rules were not run).

Own measurement of the clock trees
----------------------------------

On the layout of signoff-r6, the three trees' latest arrivals in the shift mode spread 0.216 ns against the plan's 0.15 ns, because the link and hclk trees ended before the sample tree. One buffer on scan_clk's branch to the link controller (buf_4) and one on the hclk mux's scan input (buf_1) line them up (commit 607e184). A trial that built the trees from buf_8 and buf_16 alone, to shorten the sample tree, made them deeper (up to 22 levels) and later (clk_smp up to 2.353 ns), and was dropped.

``make clock-windows`` passes on the routed design of commit 1afe80f, whose trees are those of commit 607e184. At the slow corner:

.. list-table::
   :header-rows: 1

   * - domain and mode
     - registers from the clock port
     - skew (limit 0.6 ns)
   * - clk_smp, func and capture
     - 1.680 to 2.029 ns (adc port registers 1.680 to 1.762 ns)
     - 0.349 ns
   * - clk_link, func and capture
     - 1.678 to 1.926 ns (read capture registers 1.820 to 1.926 ns)
     - 0.248 ns
   * - hclk, func
     - 0.940 to 1.027 ns
     - 0.087 ns
   * - scan_clk, shift, over all three trees
     - 2.151 to 2.501 ns
     - 0.349 ns

In the shift mode the three trees' earliest arrivals now lie within 0.125 ns and their latest within 0.137 ns. The link domain's registers all lie inside its window of 1.50 to 1.95 ns. The sample tree does not meet its window: 13,233 of its 21,278 other registers lie past 1.90 ns, up to 2.029 ns. The tree is rooted at the die's centre, and its eastern half ends about 0.2 ns after its western half.

Hand-off views
--------------

``make handoff`` had never written a view, because the tool that writes them took its settings as arguments that it does not accept. It now writes, from the final database of commit 1afe80f, the GDS, the abstract LEF, the netlist, the SPEF, the constraints, and a Liberty model for each corner, each corner in a session of its own with only that corner's libraries loaded. Clock to ``link_data[0]`` at the smallest load reads 2.10 ns in the slow model and 0.93 ns in the fast one. The models leave out the path exceptions that have ``-through`` or ``-to``, so they can be tighter than the block.
