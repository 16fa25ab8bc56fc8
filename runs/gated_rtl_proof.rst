Gated RTL against release 1.2's RTL
===================================

Release 1.3 adds 272 clock gates to the RTL, each in the ``clock_gate`` wrapper with ``test_enable`` on ``scan_en``, and the equivalence checker had not proved the gated RTL equal to release 1.2's RTL (commit c67a7fe). Its difference was taken to simulation here, with both designs side by side, and the proof was then attempted again against a form of the gated RTL without the gates.

The checker's difference
------------------------

``make equiv-release`` was run again on a copy of the synthesized netlist of the gated RTL (the same file as ``build/synth/event_builder.v``), with four threads. It ended in 63 s with a difference at ``g_channel[0].u_channel.u_fifo.u_memory.u_macro.A_ADDR[1]``, with the bus's held-address gate (``u_ahb_regs.u_held_gate``) as the suspect. The checker's own lines are kept with the tools (``tools/README.rst``, Equivalence).

The report places the difference in frame 12, where the earlier run had given frame 4. Its witness holds one value for each input and no trace by frame, and the report marks it incomplete. Among these values ``scan_en``, ``test_mode``, ``test_occ_smp`` and ``test_occ_double`` are 1, while ``ahb_hsel`` and ``ahb_hready`` are 0, so the bus takes no transfer at all. Every held-address bit that the diagnosis lists has ``scan_en`` at 1 among its leaves. The job holds no input constant, so the checker is free to raise the test enable, which opens every added gate.

Side by side in simulation
--------------------------

``make release-compare`` (``sim/release_compare.mk``) builds one simulation of both designs. Release 1.2's files are taken from its commit at build time, every module and package gets the prefix ``r12_`` (``scripts/prefix_modules.py``), and the prefixed files alone are checked to elaborate, so that no module of the gated RTL can stand in for one of release 1.2. The bench (``sim/release_compare.sv``) drives both tops with the same inputs on the locked testbench's clocks, with the kit's gate latch model, and compares every output port and every pin of the seven SRAM macros a quarter period after each edge of the pin's own clock. It prints the first 20 mismatches with time, signal and both values, and ends with ``COMPARE PASS`` or ``COMPARE FAIL``. A random case that leaves the designs idle fails, as does a case file with an unknown key or an unparsed line. The cases are text files in ``tests/cases``. The three that must pass took 518 s in all, one after another on one thread, after a build of 21 s.

The random cases drive the bus as a pipelined master with reads and writes to every register, unmapped addresses, wrong sizes, BUSY and SEQ transfers, and ``ahb_hready`` forced to a random level in 10% of the cycles, so that address phases also arrive while the slave holds, waits or answers an error. This is outside the bus protocol, and it reaches the two terms of the held-address gate's enable that exclude those states (1,188 and 1,838 such address phases in the two random cases). The channels see baseline noise, pulses, bursts, pile-ups, quiet and noisy stretches and occasional ts_sync pulses. The link stalls, now and then past a short link timeout, and half the writes of the preset's low word put it just short of a 2^31 boundary, so that time markers follow. ``scan_en``, ``test_mode`` and the clock controllers' test inputs stay at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - case
     - inputs
     - result
     - run time
   * - release_witness
     - the checker's witness as found, held for 12 frames of one scan_clk cycle after 4 in reset
     - differs (expected), first at 234.3 ns
     - under 1 s
   * - release_witness_functional
     - the same values with the test inputs at 0
     - pass
     - under 1 s
   * - release_random
     - seed 20261225, 2,000,000 sample cycles, a reset of one domain or all in one of 20,000 hclk cycles
     - pass, 837,660,496 comparisons
     - 195 s
   * - release_random_bursts
     - seed 7, 3,000,000 sample cycles, every channel in bursts, no reset after the first, ts_sync in one of 3,000 cycles
     - pass, 1,256,490,746 comparisons
     - 323 s
   * - release_compare_fault
     - the random case shortened to 20,000 cycles, with one read of the ID register that only the gated design sees
     - fails on ``ahb_hrdata`` (required)
     - 2 s

The witness as found gives the checker's difference. Within three scan_clk cycles of the reset release every channel's FIFO write address differs:

.. code-block:: text

   MISMATCH 234.300 ns clk_smp g_channel[0].u_channel.u_fifo.u_memory.u_macro.A_ADDR: release 1.2 0, gated 2

With ``scan_en`` high the write pointer's gate is open on every edge of the sample clock, so the pointer counts, and address bit 1 is its lowest bit. Release 1.2's pointer loads only on a commit. The held-address gate opens in the same way, which is where the checker put its suspect. This is the test enable doing what it is there for. In release 1.2's RTL ``scan_en`` reaches only the clock controllers and the energy lines' gates, the scan flip-flops that shift every register are added by the layout, and the functional comparison holds ``scan_en`` at 0, as ``make equiv`` does for the scanned netlist. With the test inputs at 0 the same witness passes, and so do both random runs. ``make release-compare-witness`` keeps the reproduction, and ``make release-compare-fault`` the negative run:

.. code-block:: text

   release-compare-fault: pass in 2 s, fault caught: MISMATCH 60020.100 ns hclk ahb_hrdata: release 1.2 0, gated 45420105

A probe bound to the gated design's ``clock_gate`` counts the gates whose enable was seen both high and low at a clock edge. The random case reached 254 of the 276 gates and the burst case 255, together every gate but 21. Four of them are the clock controllers' gates, which are constant in functional mode. The other 17 are the upper halves of the counters (hits, records and pile-ups of each channel except channel 4's hits, events accepted, events rejected and records truncated), which open only when a lower half of 16 bits is full. Channel 4's hit count and the expired-record count did pass that point, without a difference.

The proof against the enable form
---------------------------------

``scripts/enable_form.py`` writes, for the proof only, a form of the gated RTL in which each ``clock_gate`` instance with ``scan_en`` on its test enable is removed and the registers on its gated clock load on the gate's own clock while the gate's enable is high. The clock controllers' gates, whose test enable is tied low, stay as they are. The script stops when a gated clock drives anything other than a register block's clock, or when a register block has another form than a reset branch followed by an else branch. Fed a copy of the FIFO whose SRAM read clock was moved to the read address gate's output, it failed:

.. code-block:: text

   enable_form: cannot convert, channel_fifo.sv: u_read_address_gate: read_address_clk is also used at line 121 of the converted text, not as a register clock

``make equiv-release-enable`` (``tools/equivalence.mk``) synthesizes the form with the synthesis script of the netlist and proves release 1.2's RTL against it, with the job of ``equiv-release`` and ``scan_en`` held at 0. The hold is needed because release 1.2's own energy line gates stay in the reference, and they open on ``scan_en`` where the form's enable registers do not. In the source 46 gate instances are turned into enables. The synthesized form has 128,382 cells against the gated netlist's 95,923, since every enable is now a multiplexer, the same 27,479 registers, and only the controllers' four clock gates.

In the first form each enable was copied as it stands. Three gates also open in reset (``|| !rst_fast_n`` on the configuration shadows, ``|| !rst_hclk_n`` on the channel and builder settings), so the form's data pins take the settings while the clear holds the register, where the reference's hold their value. The checker listed exactly the shadows' 522 bits (473 of the sample configuration and 49 of the link configuration) as points that differ, with the reset synchronizer's output at 0 among the leaves, and ended without an answer. The else branch runs only with the reset high, so the script now writes the reset as 1 in the enable there. This form, simulated in the bench against release 1.2 on both random cases, passed with the same activity counts as the gated RTL (134 s and 207 s).

With the reset written as 1 the proof passed in 34 s. The checker found no difference and its certificate was accepted, from the three resets with ``scan_en`` held at 0, registers free rather than paired one to one, release 1.2's line gates read as enables, and the seven SRAM macros compared at their pins.

The form's RTL was then proved equal to its own netlist with the job of ``make equiv``, so the proof reaches from release 1.2's RTL to the form's RTL. The last link, from the form's RTL to the gated netlist with the gates read as enables and ``scan_en`` at 0, was run by hand with the job of ``equiv-release-enable``. It ended without an answer after 2,264 s, on the same 522 shadow bits, because in the gated netlist the shadows' gates still open in reset. Treating the clears at the clock edge would take that term out of the comparison, but the checker refuses that with a word-level reference. That link rests on the form's construction and on simulation. ``make equiv`` proves the gated netlist equal to the gated RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - run
     - designs and job
     - verdict
     - wall time
   * - equiv-release, again
     - release 1.2's RTL against the gated netlist, gates as enables
     - not equivalent, frame 12, witness with ``scan_en`` at 1
     - 63 s
   * - equiv-release with ``scan_en`` at 0
     - the same job with ``scan_en`` held, by hand
     - stopped after 284 s without a verdict, to free the threads
     - \-
   * - equiv-release-enable, first form
     - release 1.2's RTL against the form with the enables as written
     - no answer (exit 2), no relation between the registers found, 522 points on the shadows
     - 1,579 s (1,592 s with synthesis)
   * - equiv-release-enable
     - the form with the reset written as 1 in the else branches
     - equivalent (exit 0), certificate accepted, 102 outputs and 2,128 macro pins compared
     - 34 s (52 s with synthesis)
   * - equiv on the form
     - the form's RTL against its own netlist, with the synthesis stages as hints
     - equivalent (exit 0)
     - 45 s with the reference
   * - the form's RTL against the gated netlist
     - gates as enables, ``scan_en`` at 0, by hand
     - no answer (exit 2), 522 points on the shadows
     - 2,264 s
   * - equiv-release with the clears at the clock edge
     - by hand
     - refused (exit 4), not with a word-level reference
     - \-

What was not done
-----------------

The proofs say nothing about ``scan_en`` at 1, which opens every added gate, and so no proof reaches from release 1.2's RTL to the gated netlist itself. Between the enable form and the gated RTL there is only the construction and the simulations above, and the checker stops at the three gates that also open in reset. The checker's witness gave values for the event buffer macros' outputs, which the simulation takes from the kit's models instead, and its frames are mapped to scan_clk cycles. The 17 counter upper halves and the controllers' gates were not exercised in simulation. The locked testbench and the sign-off were not run, since neither the RTL nor the testbench changed.
