Event builder specification
===========================

The event builder is the digital core of an eight-channel list-mode readout chip for scintillator detectors, in IHP SG13G2. It takes 15-bit samples from eight external ADCs on the 125 MHz sample clock, finds pulses, measures their energy and time in each channel, and writes one 64-bit hit record per pulse into a channel FIFO. The builder merges the channels oldest-first into coincidence events, and accepted events leave as 16-bit words for a 2.5 Gb/s link transmitter on its own 125 MHz word clock. An AHB-Lite slave on the 50 MHz fabric clock holds the settings and the counters.

The block is one flat level, ``event_builder``, with ``CHANNELS`` identical channel instances and ``CHANNELS`` + 2 SRAM macros. Eight channels were planned and 4 to 9 are accepted. The first synthesis gave 160,978 cells at eight channels and about 19,500 more for every channel, so ``CHANNELS`` = 5 (100,933 cells, seven SRAMs) comes nearest the planned 105,000 cells and stays inside what the sign-off run fits on its machine. The record rate at the link is unchanged, so each channel takes 31.2 / 5 = 6.24 M hits/s. Ports, registers and the behaviour seen at them are given in the event builder interface manual. This document gives the internal design and derives its sizes and margins.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - clock
     - function
   * - ``adc_port``
     - clk_smp
     - sample input registers, trigger and offset output registers, in the strip along the south edge
   * - ``baseline_restorer``
     - clk_smp
     - tracks the baseline while no pulse is present and subtracts it
   * - ``fast_trigger``
     - clk_smp
     - difference filter against a threshold, with hold-off
   * - ``decimator``
     - clk_smp
     - sums eight samples into one decimated sample
   * - ``energy_filter``
     - clk_smp
     - trapezoid with pole-zero correction on decimated samples
   * - ``pileup_inspector``
     - clk_smp
     - flags triggers closer than the pile-up interval
   * - ``cfd_timing``
     - clk_smp
     - constant-fraction zero crossing, interpolated to 1/256 sample by a sequential divider
   * - ``hit_assembler``
     - clk_smp
     - pending-hit queue, record assembly, FIFO writes, counters
   * - ``channel_fifo``
     - both
     - dual-clock FIFO on the two-port SRAM, Gray pointers, Gray watermark, read side and credit loop
   * - ``channel``
     - both
     - one channel's units, placed in its slice
   * - ``timestamp_counter``
     - clk_smp
     - ``ts_sync`` port register, 48-bit sample counter and flush sequence
   * - ``merge_unit``
     - clk_link
     - head buffers and oldest-first selection of the channel heads and the time marker
   * - ``coincidence_unit``
     - clk_link
     - window, multiplicity and pattern, accept or reject
   * - ``event_buffer``
     - clk_link
     - circular buffer of 1024 records in two single-port SRAMs
   * - ``link_formatter``
     - clk_link
     - records as four words, idle words, link timeout, output registers at the east edge
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave and register file
   * - ``config_sync``, ``status_sync``
     - both
     - handshakes from hclk into each fast domain and back
   * - ``reset_control``
     - each
     - reset synchronizer, test bypass and ready indicator of one domain
   * - ``clock_controller``
     - each fast domain
     - glitch-free switch between scan_clk and the functional clock, capture pulses

The wrappers ``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate`` (sg13g2_slgcp_1), ``clock_mux``, ``clock_or``, ``sync_cell``, ``reset_sync`` and ``gray_sync`` hold every kit cell and macro that the RTL names.

Channel
-------

Samples
~~~~~~~

The port register captures ``adc_sample`` at every edge. The sample x[n] carries the timestamp of that edge. The timestamp counter is shared by all channels and is aligned with the port registers, so that every pipeline stage carries its sample's timestamp implicitly.

Fast trigger
~~~~~~~~~~~~

The difference filter is d[n] = x[n] - x[n-G], with the gap G from 1 to 7 samples. A trigger fires on sample n when d[n] >= THRESHOLD, the channel is enabled, the sample domain is not flushing and no hold-off runs. The hold-off then runs for HOLDOFF samples (at least 16). The baseline cancels in d, so the trigger path does not wait for the baseline restorer.

The strobe path has three register stages between the input and output port registers: d[n] - THRESHOLD in carry-save form, its sign, and the hold-off decision. The gap and the threshold are therefore taken in the same cycle. The ``adc_trigger`` register thus loads at the fourth edge after the edge that captured x[n].

Baseline restorer
~~~~~~~~~~~~~~~~~

The baseline b is an average with 8 fraction bits, updated while no pulse is present as b += ((x << 8) - b) >> SHIFT. A pulse is present from the trigger sample n_t through n_t + max(HOLDOFF, PILEUP) - 1, and a flush does not end it. After a reset, b is loaded with the sample captured at the third clk_smp edge after ``rst_smp_n`` rises, the first that the port register takes. It is then held through the sample of the fourteenth edge, while the trigger's hold-off after reset runs. After a flush, it is loaded with the sample captured three edges before the flush ends. The output is y[n] = x[n] - round(b), with b as updated through sample n - 2, a signed 16-bit value.

Decimator and energy filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decimator sums eight consecutive y into v[j], a signed 19-bit value, and raises a strobe every eighth cycle. The decimation phase is free-running from reset or flush.

The energy filter runs once per strobe and is pipelined like the rest, with no multicycle exception. With rise k and flat top m (k + m at most 32) and l = k + m:

* d[j] = v[j] - v[j-k] - v[j-l] + v[j-k-l]
* p[j] = p[j-1] + d[j]
* r[j] = p[j] + ((M x d[j]) >> 8), with M = POLE_ZERO
* s[j] = s[j-1] + r[j]

The delayed samples come from the newest decimated sample and a 63-entry line behind it (63 x 19 flip-flops, since k + l is at most 64), clocked through a clock gate on the decimation strobe. The three delayed terms of d[j] are read and summed in the step before v[j] arrives, and p, s and the product M x d are kept in carry-save form, so that no stage holds a carry chain of more than 12 bits. For a pulse of height A per sample that decays with time constant tau samples, and M = 256 / (exp(8/tau) - 1), s rises by a trapezoid whose flat top is 8 x A x k x (1 + M/256).

The energy of a hit is the rise of s from step j_t - 2 to step j_t + k + floor(m/2), where j_t is the step whose sum holds the trigger sample, shifted right by SHIFT and limited to 0 to 65535. The pulse starts in step j_t or j_t - 1, so the first point lies before it, and for m >= 3 the second lies on the flat top. Taking the difference removes the offset that s gathers from earlier pulses, from the truncation of M x d and from a pole-zero setting that does not match the pulses, so s may wrap freely. The accumulators p and s are 36 bits wide and are cleared at reset and flush.

Pile-up inspection
~~~~~~~~~~~~~~~~~~

A trigger that follows the previous trigger of the channel by fewer than PILEUP samples sets pileup in the records of both hits. A hit whose record has been written before the second trigger keeps pileup clear.

Constant-fraction timing
~~~~~~~~~~~~~~~~~~~~~~~~

c[n] = y[n-D] - ((f x y[n]) >> 3), with f = FRACTION from 1 to 7 and D from 1 to 15. On the leading edge c first goes negative with the attenuated prompt sample and then crosses to positive as the delayed sample overtakes it. After a trigger on sample n_t, the search looks for the first n from n_t - 2 to n_t + 13 with c[n-1] < 0 and c[n] >= 0. If one is found, coarse is the timestamp of sample n-1 and fine = floor(256 x -c[n-1] / (c[n] - c[n-1])), limited to 255, and cfd_valid is set. Otherwise coarse is the timestamp of n_t, fine is 0 and cfd_valid is clear. The quotient comes from an 8-step restoring divider that finishes before the next trigger that the hold-off of 16 samples allows.

Hit assembly
~~~~~~~~~~~~

Each trigger enters a pending-hit queue of 8 entries with its timestamp, CFD result and pile-up flag. A trigger that finds the queue full is counted in LOST and sets the next record's lost bit. The head entry takes its energy at its sample point and becomes a record. A record is written into the FIFO as two 32-bit words in consecutive cycles, low word at the even address. It is written only if the FIFO, as seen on clk_smp, has room for it when its first word is due; otherwise it is counted in LOST. The write pointer advances once the second word is written.

Every record is written at most LATENCY_LIMIT = 352 sample cycles after the sample of its coarse timestamp. The longest setting (k + m = 32, sample point at step j_t + 32) puts the energy at most 8 x 33 + 8 = 272 cycles after the trigger, and the CFD crossing lies at most 2 samples before the trigger. The pipeline adds less than 40 cycles, which leaves 40 cycles of margin.

A channel is drained when it is disabled, its queue is empty and no record is being written. Channel settings are applied only while it is drained, so a channel's latency is fixed while it runs and its records leave the FIFO in timestamp order.

New settings restart the energy filter at the next decimation strobe, and the restart renumbers the steps. A trigger that comes between the apply and the restart would have its sample point counted in the old numbering and wait for the step counter to wrap, 1024 cycles later, with the queue blocked behind it. Such a trigger is therefore not queued and is counted in LOST. It can only occur when the settings arrive in the same handshake as the enable bit, as after a sample-domain reset.

Channel FIFO and watermark
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 256 records in one two-port 512 x 32 SRAM, port A written on clk_smp and port B read on clk_link. The write and read pointers count records (8 address bits and a wrap bit) and cross as Gray counts.

The watermark of a channel is its timestamp minus WATERMARK_LAG = 384, the coarse timestamp below which it will write no more records. It advances by one every sample cycle and crosses to clk_link as a 48-bit Gray count. The lag exceeds LATENCY_LIMIT by 32 cycles, which covers the difference between the watermark's and the write pointer's crossing by a wide margin. Both Gray counts cross through four stages, two more than the ready indicators, so that the link side always sees a reset or flush before the counts that it clears (see Clocks and resets).

The read side reads a record as two words in consecutive cycles, whenever the FIFO as seen on clk_link is not empty and the merge unit's head buffer has a credit. The read data is captured in a flip-flop at the macro pins, then carried to the head buffer in the north band by a transport register. The channel is empty, as seen on clk_link, when the crossed write pointer equals the read pointer and no read is in the credit loop. The read side presents that flag in the same cycle as the record that ends the credit loop, so a record is never both in flight and missing from the flag.

Builder
-------

Keys and selection
~~~~~~~~~~~~~~~~~~

The merge unit keeps a head buffer of HEAD_DEPTH = 4 records for each channel, filled by the credit loop. Every channel offers a key while both domains are ready and no flush runs. The key is its oldest head's coarse timestamp. With an empty head buffer it is the low 32 bits of the channel's crossed watermark, but only while the channel is empty as seen on clk_link; otherwise the channel offers no key and the selection waits. The enable bit does not remove a channel from the merge: a disabled channel delivers what it holds and then offers its watermark, which advances like every other.

A time-marker source offers a key as a further head: the next boundary B at which bit 31 of the watermark changes. Its record carries bits 47 to 32 of B. After a marker leaves, B advances by 2^31. After a reset or flush B is set, on the first merging cycle, to the first multiple of 2^31 above channel 0's crossed watermark minus 64, so that a boundary that channel 0 has only just passed, while another channel's watermark may still lie below it, is not skipped. The boundary after the last marker taken is also kept in registers that only a sample-domain reset clears, and a flush invalidates. The flush request reaches them through a synchronizer of its own under the sample-domain reset, so a flush that begins and ends while the link domain is in reset also invalidates them. A marker taken at link edge k is committed to them at edge k+3, and only if ``rst_link_n`` was still high at edge k+1, so nothing that a link reset clears loads them. A marker taken so shortly before a link reset is not kept, and is sent again if its boundary is still the start when merging resumes. After a link-domain reset alone, when the kept boundary lies one above that start, the start was taken already and B continues from the kept boundary, so no marker is sent twice, and a marker that the reset discarded from the event buffer is not sent. The marker source is a candidate only while B minus channel 0's watermark, modulo 2^32, lies in [-2^30, 2^30), that is, while bits 31 and 30 of the difference agree. Every other key then lies within 2^30 + 2^20 of B (a head is never older than the link timeout), so no two keys are ever 2^31 apart, where the modulo compare would be ambiguous.

The selection compares every pair of keys modulo 2^32 at once (a < b when bit 31 of a - b is set), breaks ties by the lower source with the marker lowest, and registers the winner. In the next cycle it pops the winner if it is a head. A selection and its pop take two link cycles, which gives one record every two cycles. Pops fall on even cycles of a free-running phase bit, matching the event buffer's write slots.

Windows
~~~~~~~

With no window open, a winning head opens a window at T0 = its key, with end E = T0 + WINDOW, and becomes the event's first record. With a window open:

* a winner whose key is at or above E closes the window (every key is then at or above E, since the winner is the least), and in the same pop cycle a winning head opens the next window and a winning marker is written outside it;
* a winning head below E joins the event;
* a winning watermark below E waits.

The one exception is a rejected event that holds a marker: the write slot then writes the marker again, and the winner is popped in the next pop cycle. E is formed in two halves of 16 bits. When the lower half carries, the upper half is completed in the cycle after the opening, and the pop that follows, whose winner was selected against the unfinished E, is passed over and selected again. For opening times spread evenly, this costs one pop slot in WINDOW of every 65,536 windows.

At the close the event is accepted when the number of distinct channels lies in [MIN, MAX], it holds every REQUIRED_MASK channel and no VETO_MASK channel. Hit records beyond 255 are popped and dropped (RECORDS_TRUNCATED) but count for the pattern.

A marker that wins while no window is open is written and committed alone. A marker that wins inside a window is written in stream order into the event, which remembers it. If the event is rejected, the write pointer returns to the commit pointer and the marker is written there again and committed.

Event buffer
~~~~~~~~~~~~

The buffer holds 1024 records in two single-port 512 x 64 SRAMs, interleaved by address bit 0. Each SRAM gives even link cycles to the writer and odd ones to the reader, so a write and a read never meet on one macro. It keeps three pointers: the write pointer, the commit pointer (accepted or marker records end here) and the free pointer (records sent or expired end here). An accept moves the commit pointer to the write pointer, ahead of the next event's first record when that is written in the same cycle, and a reject moves the write pointer back to the commit pointer, where that record is then written. The writer stalls while the buffer is full. Since an event holds at most 256 records including one marker, and committed records always leave by the link or the timeout, a full buffer with a window open cannot deadlock.

Link formatter
~~~~~~~~~~~~~~

The formatter reads up to the commit pointer, keeps the record being sent and the next one, and sends each as four words. ``link_ready`` is registered at the pin and reaches the word choice two cycles late. The formatter keeps, for each word on the pins, whether it was taken. When a word was not taken, it sends idle words until an idle word has been seen taken, and restarts from the oldest record not yet confirmed. The link timeout waits for a taken idle word in the same way before it sends data again. Otherwise the receiver could take four data words of two records with no idle word between them. A record is confirmed, and the free pointer advances, when its fourth word was taken. With ``link_ready`` low for LINK_TIMEOUT cycles as seen by the formatter, committed records are discarded one per cycle and counted until ``link_ready`` rises.

The late view means that words of the next record may be taken after an untaken word. The interface manual therefore requires ``link_ready`` to stay low at least four cycles: the next record's first words are then never taken, and the receiver sees a short group, which it drops.

Throughput
~~~~~~~~~~

The link takes one record every four cycles, 31.25 M records/s at 125 MHz. Eight channels at 3.9 M hits/s offer 31.2 M records/s, 99.8% of the link, with no header record. The merge drains a record every two cycles, twice the link rate, also when every event holds one record, so a backlog after ``link_ready`` low or a burst clears. The sustained bench run measures the rate at the link, and a backlog of rejected single-record events measures the merge.

Settings and counters across clocks
-----------------------------------

The hclk register file is the master copy of every setting. ``config_sync`` sends each fast domain its settings by a toggle handshake: the hclk side holds the registers stable and toggles a request, the fast domain sees the toggle through a synchronizer and loads its shadow registers, and toggles an acknowledgement back. A write to a domain's register during a handshake waits (wait states) until it ends, and a handshake starts after every write and whenever the domain becomes ready, so every domain holds the latest settings after a reset of either side. The fast side loads and acknowledges only while its own domain and hclk are both ready, since after a reset of either side its synchronized request can still show a handshake that was answered before.

In the sample domain each channel keeps two copies: the received settings, and the applied settings, which follow the received ones only while the channel is drained. ENABLE and OFFSET use the received copy directly.

``status_sync`` copies the counters and status flags of each fast domain to hclk in a continuous toggle loop: the hclk side toggles a request, the fast domain loads its hold registers and toggles back, and hclk copies the hold registers. One loop takes at most 16 hclk cycles. After a reset of either side the first loop copies nothing, because its hold registers may be older than the reset.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - clk_smp
     - 8.000 ns
     - ADC sample clock from a chip pad through the analog section
   * - clk_link
     - 7.999 ns
     - transmitter word clock, 125 MHz + 100 ppm, asynchronous to clk_smp
   * - hclk
     - 20 ns
     - fabric clock, asynchronous to both
   * - scan_clk
     - 40 ns
     - test pad

Each fast domain's tree starts at its ``clock_controller``, next to its clock pin. The hclk tree starts at a ``clock_mux`` that selects scan_clk while ``test_mode`` is high.

Clock controller
~~~~~~~~~~~~~~~~

The controller gates the functional clock and scan_clk with one ``clock_gate`` each and combines them in a ``clock_or``. With ``test_mode`` low only the functional gate is open. With ``test_mode`` high:

* the scan gate's enable is ``scan_en`` and not busy, so it follows ``scan_en`` directly while scan_clk is held low;
* a sequencer on the functional clock takes ``scan_en`` through a two-stage synchronizer. When it sees ``scan_en`` low it waits two cycles, then, if its domain is selected, opens the functional gate for one cycle or, with ``test_occ_double``, two consecutive cycles, and holds it closed until ``scan_en`` is seen high again. Busy is high from the first cycle it sees ``scan_en`` low until it sees it high.

The sequence ends within 8 functional cycles of ``scan_en`` falling, well within the 100 ns for which scan_clk stays low, and the scan gate reopens within 4 cycles of ``scan_en`` rising. Pulses are whole functional clock periods (4 ns high), so the output has no high or low phase under 3.6 ns. The sequencer flip-flops are not scanned and are cleared while ``test_mode`` is low. The gates' test enables are tied low, because a test enable would open both gates in shift.

Resets and ready indicators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain. A domain's ``reset_control`` raises its ready indicator 32 of its own cycles after release, so a reset of any length at or above its minimum is seen by the other domains as at least 32 cycles of not-ready (256 ns for a fast domain, 640 ns for hclk). Each other domain takes the indicator through a two-stage synchronizer, asserted and released synchronously in the receiving domain, and holds every FIFO side, handshake and head buffer of that crossing cleared while it is low.

The Gray counts from the sample domain to the link domain have four stages, two more than the ready indicator. When the sample domain resets, the link domain therefore stops merging, clears the open event and the head buffers at least one cycle before any cleared count arrives, and can neither close a window on a cleared watermark nor read a record at a cleared pointer.

A link-domain reset alone clears the link side of every Gray count, which then reads zero until its four stages and output register have refilled, while the sample domain's ready indicator is seen again after two cycles. The merge unit therefore holds the read side cleared for five cycles after its reset, so that the keys and the time-marker boundary are taken from the real watermarks.

The minimum lengths in the interface manual cover the reset synchronizer (2 cycles) and the reset recovery of the flip-flops, with margin. The stretch of 32 cycles covers the other domains' synchronizers and the hclk handshakes, which need at most 3 hclk cycles = 60 ns to see a change, against 256 ns.

``hresetn`` is released on an hclk edge, so the AHB bus interface takes it directly and captures an address phase in the first cycle after release. The rest of the hclk logic uses the synchronized copy, and ``ahb_hreadyout`` stays low from the first edge after release until one cycle after that copy is released. The settings registers have no reset: they keep their values through ``hresetn`` and load their reset values in that cycle, because each fast side can still load its shadow registers for two of its cycles after ``hresetn`` falls. The fast sides see hclk ready again 32 hclk cycles later, so the first counter copies after the reset arrive about 38 hclk cycles after the release, and a read of a counter or of STATUS waits for them.

With ``test_mode`` high, each synchronized or crossed reset is taken from its reset pin through a mux after the synchronizer, so the tester holds every domain out of reset while it shifts and captures.

Flush
~~~~~

A ``ts_sync`` flush is a four-phase handshake between the sample and link domains:

1. The sample domain loads the timestamp, clears the pending hits (counted LOST), stops FIFO writes with the write pointers held, and raises flush request.
2. The link domain sees the request, stops merging, waits six cycles so that the held write pointers have crossed, adds the records in the FIFOs, the credit loop, the head buffers and the open event to RECORDS_FLUSHED, clears them, resets the marker source and raises flush acknowledge.
3. The sample domain sees the acknowledge, or the link domain not ready, clears the FIFO write pointers, waits until ``ts_sync`` has been low for 32 cycles and drops the request.
4. The link domain sees the request low, drops the acknowledge and resumes with the new watermarks on the next cycle, and only if it still sees the sample domain ready.

The link domain starts merging only one cycle after it sees the sample domain ready, and only with the flush request low. A request seen together with ready runs the flush first. The sample domain writes into the FIFOs only while its own ready indicator is high, because a read pointer that the link side advanced just before it saw a reset would otherwise cross back after the write side was cleared. Each channel holds its watermark from the first cycle of a flush until its FIFO is cleared (step 3), so that a timestamp load whose request must wait is not seen as a jump while merging.

Two rules close the cases in which a sample-domain reset meets a flush. The link domain's request synchronizer can resolve a reset's falling request one edge before its ready synchronizer resolves the falling ready, so the link domain resumes merging only a cycle after the request falls and only while ready is still high. An acknowledge from a flush that a reset cut short can still be high when the next ``ts_sync`` comes, so the sample domain ignores the acknowledge and holds the request low while its own ready is low, and raises a new request only after it has seen the acknowledge of the previous handshake low. FIFO writes stay stopped in the meantime. Both cases were found by the watermark protocol model. The same model shows that the ready stretch must exceed the Gray count's stages plus the synchronizer stages (4 + 2 in the RTL), which the stretch of 32 cycles does with a wide margin.

The watermark jumps with the timestamp in step 1. Its four-stage crossing delivers the jump after the link domain has stopped using it, and the 32 cycles of step 3 let it settle before merging resumes.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - FIFO write pointer and watermark to clk_link
     - Gray count, four stages
   * - FIFO read pointer to clk_smp
     - Gray count, four stages
   * - ready indicators, flush request and acknowledge
     - two-stage synchronizer
   * - settings from hclk
     - shadow registers loaded by a toggle handshake (qualified)
   * - counters to hclk
     - hold registers copied by a toggle handshake (qualified)
   * - resets, ``test_occ_*``, ``scan_en`` into the controllers
     - synchronizers

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` at the faster clock's period, with the hold check cut. No clock group or blanket false path is used.

Timing budgets
--------------

The targets are at the slow corner (1.08 V, 125 C) with 5% OCV derates, setup uncertainty 240 ps and hold uncertainty 50 ps, and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - register to register
     - 8.0 - 0.24 uncertainty - 5% derate - setup - clock-to-output leaves about 6.6 ns for logic and wire
   * - SRAM read
     - the macro's clock-to-output of 6.3 to 6.7 ns plus derate leaves under 1 ns, so the capture flip-flop stands at the pins and may be clocked up to 0.4 ns late
   * - ``adc_trigger``, ``adc_offset``
     - 8.0 - 5.2 - 0.24 = 2.56 ns for clock arrival, clock-to-output and wire, so those registers need a clock arrival of 1.83 ns or less
   * - ``adc_sample``, ``link_ready``, ``ts_sync``, AHB inputs
     - setup is easy against the pin; hold at the fast corner against the 0.5 ns minimum input delay needs delay cells
   * - ``link_data``, ``link_kchar``
     - 8.0 - 3.6 - 0.24 = 4.16 ns
   * - AHB outputs
     - 20 - 10 - 0.24 = 9.76 ns
   * - merge selection
     - one cycle for the pairwise compare and the winner register, one for the pop

Trigger latency
~~~~~~~~~~~~~~~

The front end samples its integrator within 50 ns, so a strobe must leave within six sample cycles (48 ns) of its sample reaching the pin. A sample reaches the pin at least 0.5 ns after one edge (the minimum input delay) and is captured at the next, at most 7.5 ns later. The strobe register loads at the fourth edge after capture, 32 ns later, and the strobe reaches the pin at most 2.56 ns after that. The worst case from pin to pin is 7.5 + 32 + 2.56 = 42.1 ns, 5.9 ns inside the limit. A fifth register stage would give 50.1 ns and miss it.

Clocking
~~~~~~~~

Insertion delay is held to 3.0 ns and skew to 0.6 ns over each domain in every mode, with the 5% derates applied and the common clock path credited. The sample and link trees are built in two parts. A trunk of large buffers on a non-default rule (double width and double spacing) runs from each controller to one tap per group of registers, and below each tap the tree builder builds a local tree for that group alone. From release 1.2 the local trees are sized by load: buffers of size 2 to 16, leaves of at most eight registers, and a clock slew of about 0.22 ns at the registers at the slow corner, which is about 0.14 ns at the typical corner against the 0.15 ns limit.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - clock
     - structure
   * - clk_smp
     - The controller stands at the south pin. The trunk rises to the channel band's mid-height and runs east and west along it. It ends in one tap for each channel slice, at the centroid of that slice's sample-domain registers (the write side of its FIFO included, which for an odd channel lies north of its stack), and in one tap for the sample-domain registers placed outside the slices (``ts_sync`` port register, timestamp counter, reset synchronizer and the sample sides of the settings and counter handshakes). Each channel's energy-line clock gate hangs on the trunk beside its slice's tap. The ``adc_`` port registers of each slice are fed by a branch of their own from the slice's tap: one sized driver on the route south to the port strip and leaves of at most eight registers, with no delay cell and two buffers in series.
   * - clk_link
     - The controller stands at the east pin. The trunk runs west through the north band to the centre of the link-domain registers and branches there, with taps for the formatter and event assembly, the coincidence and merge units, the head buffers, the domain's control registers and the read side of each channel's SRAM (south of an even channel's SRAM and north of an odd one's). A channel's other link-domain registers join the nearest of these groups.
   * - hclk
     - a small tree in the north band from the test mux, as in release 1.0
   * - scan_clk
     - routes of sized buffers on the same rule from the scan pin on the north edge to the three controllers' scan inputs

The taps of one trunk lie from a few hundred microns to 2.8 mm from its controller, so the trunk is balanced by delay, not by length: the near taps get delay stages ahead of them and the drivers of their routes are sized, until every tap of the trunk arrives within 0.10 ns of the others at both corners. The local trees then differ in depth. A group that ends past 2.12 ns has its tree's buffers sized up, and the other groups of its domain are brought to the latest by stages of the smallest buffer between the tap and its local tree, so the taps keep their balance. The stages are chosen on the placement estimate, so on the routed layout a group whose extracted arrival ends more than 0.03 ns past the domain's registers without a stage loses the stage nearest to it, as long as the paths into its registers keep 0.1 ns of setup slack and the paths out of them 0.05 ns of hold slack. Each SRAM clock pin has a driver of its own on its group's tap, ahead of the registers below that tap.

The windows follow from the limits, at the slow corner. With a later register at L, an earlier one at E and a common clock path C, all nominal, the derated skew is 0.95 (L - E) + 0.10 (L - C), and it is held to 0.55 ns against the 0.6 ns limit. In shift, scan_clk reaches the sample and link registers through their controller's scan route and then the same controller, trunk and local tree as in the functional mode. The latest register of each tree in shift is therefore held to 2.57 ns (2.70 ns with the late derate, against the 3.0 ns limit), and a fast domain's latest register in the functional mode to 2.57 ns less the extra delay of its scan route over the functional pin, about 2.25 ns for clk_smp. The three trees' scan routes part at the scan pin, so between trees in shift C is nil, and at L = 2.57 ns the three trees' registers must lie within (0.55 - 0.257) / 0.95 = 0.31 ns. In the functional mode two slices share about 0.7 ns of controller and trunk, which allows about 0.42 ns between their registers. The scan routes take stages after the local trees are built, so that the three trees meet these spans in shift.

The ``adc_trigger`` and ``adc_offset`` outputs keep 0.05 ns of setup slack at sign-off. With the output budget's 2.56 ns for clock arrival, clock-to-output and wire (Timing budgets above), that puts the port registers at about 1.74 ns nominal at the latest. They stay within 0.45 ns of the sample domain's mean arrival (the sign-off's bound is 0.5 ns), so that mean stays at or below about 2.19 ns. The SRAM read capture flip-flops are clocked at the late end of their domain's window, because the read data arrives late in the cycle and the capture may stand up to 0.4 ns late.

After the trees are built, the scan chains are stitched again by clock group. A chain runs through the registers of one local tree, in bands of arrival 0.04 ns wide, before it moves to the next, and each crossing between trees is chosen so that the register that leaves a tree is clocked no earlier than the one that enters the next. Each chain stays in one domain, and a domain's chains are of equal length.

From release 1.3 the registers that load in fewer than one cycle in four of the workload sit behind clock gates, 272 in the RTL with the five energy lines. Each gate is the kit's scan-enabled integrated gate in the ``clock_gate`` wrapper, in the unit that owns its registers, with ``test_enable`` on ``scan_en``, so every gate is open in shift, and in capture it follows its functional enable. The enable is the registers' own load condition, except at the merge unit's head buffers (any push, or a loaded winner of that channel) and the channel settings (the channel drained), where it is an earlier and wider condition from registers and the registers keep their own. The gates of the settings with a reset value other than zero are also open while their reset is asserted.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 12 58

   * - unit
     - gates
     - groups and enables
   * - hit assembler, per channel
     - 28
     - per queue entry the base, timing and energy fields on their writes at that entry; the record on ``keep``; the rise parts on ``rise_low_valid``; the upper halves of the three counts on their carries
   * - energy filter, CFD timing, decimator, per channel
     - 14
     - the delay line on ``strobe``; the energy filter's and decimator's phase groups on their phase of eight or a restart; the CFD's crossing, coarse, divide and result groups on their steps
   * - channel FIFO and settings, per channel
     - 6
     - the write and freed pointers, the read address and the two halves of the head record on their loads; the settings while the channel is drained
   * - settings and counter handshakes
     - 4
     - each shadow on the seen request toggle, or reset; each hold register on the seen request while the loop is open
   * - merge, coincidence, formatter, event buffer
     - 19
     - each channel's head buffer; the formatter's slots; the event counters' upper halves, markers, boundary, window end and commit pointer on their steps
   * - bus registers
     - 4
     - the channel, builder and preset settings on a write to one of their words; the held address in the address phase

A gate is the root of its group's tree. The layout copies a gate whose registers lie in more than one group or spread over more than 600 um, so that each copy stands at the centre of its registers. A part of a gate's registers with fewer than eight registers joins the nearest larger part. Before the trees are built the gates of a group are clustered by eight under buffers that hang, in fours, on roots at the group's feed, level with the tap, and the tree below each gate is built by script, a root and leaves of at most eight registers. No clock net that the script builds crosses a macro, since the placement estimate would route it straight over one: gates north and south of an SRAM take separate buffers and roots, and a part of the common group across an SRAM from its nearest slice stays on the common tap. The bus clock's gates come off its root ahead of the tree builder's tree in the same way. Every group is then balanced with the others of its domain by the stages described above, the gate's own delay counted, and the ``adc_`` port branches and the SRAM clock pins stay ungated. An enable is timed against its gate's clock pin in the func and capture modes at every corner, and no exception covers a gate.

The trunk script lists every clock pin of the sample and link domains and stops if one falls in no group, so a register left out of every group can never hang on a trunk net unbalanced. ``make clock-windows`` reports the arrivals of every register per tap and per tree in each mode, with and without the derates, the spread of the taps at both corners and the scan route's delay to each controller.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - channel FIFO
     - 256 records
     - the lag of 384 cycles holds 12 records at 3.9 M hits/s, and the rest absorbs bursts and a link outage of 65 us at full rate
   * - head buffer
     - 4 records
     - covers the credit loop of five cycles at one record every two cycles
   * - event buffer
     - 1024 records
     - four events of the largest size, so a maximal event always fits behind committed records
   * - pending-hit queue
     - 8 entries
     - the longest latency of 272 cycles over the shortest trigger spacing of 32 cycles at the full rate
   * - watermark lag
     - 384 cycles
     - LATENCY_LIMIT of 352 plus 32 cycles for the crossings

The RTL was frozen at commit a8fcfb1, with the outline below. It changed to correct the two faults that the directed reset sweep found (commit 574bd26): the bus interface's hold after reset and the hit assembler's admission while the energy filter restarts. It changed again for release 1.3 (commit 66df56b), when the clock gates above were added because the power report of release 1.2 showed most of the clock power in registers that seldom load.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge to the south, sized for 62% starting utilization from the placed area and fixed with the RTL. No macro is rotated, because the SRAMs' Metal4 supply bars must cross the horizontal Metal5 straps.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - place
   * - channel band
     - the south band, about 900 um high (238 of the core's 469 rows), one slice of width W/CHANNELS per channel, channel 0 at the west
   * - ``adc_port`` strips
     - along the south edge under each slice, with the pins of channel c inside its slice
   * - channel SRAMs
     - one stack for each pair of channels (2p, 2p+1) above the pair's slices. Channel 2p's SRAM is R0 with its pins facing south onto the channel band, and channel 2p+1's is MX with its pins facing north onto the north band, so the two stand back to back, one row (3.78 um) apart, with no pins in the gap between them
   * - head buffers, merge, coincidence
     - the north band, about 430 um high above the row of stacks, centred
   * - event SRAMs
     - north-east corner, side by side and four sites (1.92 um) apart, flush with the north edge, with pins facing south. The macro has its pins on its lower edge when unturned, so the event SRAMs are R0. A mirrored (MX) event SRAM would face its pins into the die edge, and its wires would have to cross it, where only Metal5 runs
   * - formatter and link registers
     - east end of the north band, below the event SRAMs, pins on the east edge
   * - ``ahb_regs``
     - north band, west of centre, below the AHB pins

Macros that face each other's pins stand at least 40 um apart, with soft blockages in those spacings. No two macros abut: the kit's SRAMs draw NWell up to their outline, and metal within 0.03 to 0.06 um of some edges, so any two stand at least 1.8 um apart (the kit's PWell width between NWells of different nets), and the rows are cut in the gaps between them. The stacks close most of the edge between the bands, so every wire between the channel band and the north band passes beside them. The gaps between the stacks, and a 30 um square beside each stack corner, therefore carry soft blockages and hold only repair buffers. With logic in the gaps, global routing overflowed by 66,565 tracks at five channels. The SRAM read capture registers stand in strips of five rows along their SRAM's pins, and the ``adc_port`` registers in strips of four rows along the south edge.

Cells belong to a channel's fence when every register that they drive lies in that channel's sample domain. The channel's link-domain registers, and logic that feeds two channels or the top, are placed freely. The event buffer and formatter are held in a band 120 um deep under the event SRAMs.

Each region has a target density, none above 70% at the start. The grid uses Metal1 rails, horizontal Metal5 straps that cross the SRAMs' Metal4 bars, vertical TopMetal1 and horizontal TopMetal2. Signals route on Metal1 to Metal5, and only Metal5 passes over a macro. The block's supply pins are its TopMetal2 straps, and the static IR drop is computed with the grid fed only at their east and west ends, within 3% of the supply on each rail.

Test
----

Every flip-flop is scanned except the controllers' sequencers and the first stages of synchronizers, and no chain ends on a first stage. Sixteen chains each stay inside one clock domain, so no lockup latch is needed, and chains of one domain differ in length by at most 10%. Flip-flops are swapped for sg13g2_sdfrbp_1 after the floorplan and stitched by location after global placement. Every functional clock gate is sg13g2_slgcp_1 with its test enable on ``scan_en``, and ``scan_en`` gets a buffer tree. Shift is timed at scan_clk with 20 ns port budgets.

Protocol models
---------------

Two Murphi models, run by ``make model``, check the record protocol at the smallest sizes at which requests collide. The merge pipeline model follows the link domain cycle by cycle with two channels, head buffers of one record, a credit loop of two stages, an event limit of two, an event buffer of three records, the time marker and its rewrite after a reject, and the formatter with its two-cycle late view of ``link_ready`` and a timeout of four cycles. It checks the order of records, their data, the ownership of event-buffer slots, that no two keys are half the key range apart, and that the writer never stalls for good. It leaves out the crossings, resets, flushes and channel FIFOs. The watermark protocol model follows both domains edge by edge with two channels, one-record FIFOs, Gray counts with three stages and ready, request and acknowledge lines with one, a sample-domain reset and the flush handshake, and treats a message that a state does not expect as an error. Its crossings are one stage shorter than the RTL's, so the counts still trail the ready indicators by two stages, and its ready stretch of six cycles exceeds the Gray, synchronizer and selection stages (3 + 1 + 1). The sample side drops the flush request two cycles after it sees the acknowledge, and more than seven link cycles without progress count as a stall. Only channel 1 writes records, at the latency limit, while channel 0 offers its watermark. Every time is held as an offset from the sample timestamp, so keys compare exactly and states that differ only in the time of day are one state. Keys in the model lie up to nine counts apart, which a modulo compare over a range of 16 would misorder. A timestamp load or a reset moves the timestamp back by two counts, a jump that no Gray capture resolves. The model leaves out the event buffer, the formatter, the link-domain reset, hclk, records on a second channel and the time marker as a key, whose order and window the merge pipeline model checks. It keeps the marker's uses of the crossed watermark, on the first merging cycle and in every cycle after, as checks that the watermark is not in transit.

The models found the rules of the Flush, Keys and selection and Link formatter sections on the ready stretch, the start of merging, the stale acknowledge, FIFO writes during the stretch, the watermark hold, the marker window and the idle word before a restart. Each seeded fault (the watermark offered with a read in the credit loop, a record confirmed after its third word, a lag equal to the latency limit, an event buffer smaller than the event limit) gives a counterexample. The watermark protocol model also gives one for a load without the watermark hold, a request raised before the last acknowledge is seen low or while the sample side is not ready, FIFO writes during the stretch, merging resumed in the cycle in which the request is seen low, a stretch of four cycles (the Gray and synchronizer stages alone) and a request dropped one cycle after the acknowledge. In a ``make model`` run with two threads on the 15-core development machine, the merge pipeline model passed with 2,724,361 states in 116 s and the watermark protocol model with 1,537,198 states in 33 s.
