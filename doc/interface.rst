Event builder interface
=======================

This manual gives what is seen at the ports and in the registers of ``event_builder``, with the outcome wherever two requests can meet on one address or resource. The internal design is in the specification (the event builder specification). All numbers are for ``CHANNELS`` = 8 unless a formula is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 5 12 10 43

   * - edge
     - port
     - dir
     - width
     - clock
     - function
   * - south
     - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 125 MHz
   * - south
     - ``adc_sample``
     - in
     - 15 x CHANNELS
     - clk_smp
     - unsigned ADC sample, channel c in bits 15c+14 to 15c
   * - south
     - ``adc_trigger``
     - out
     - CHANNELS
     - clk_smp
     - fast-trigger strobe, high for one sample cycle
   * - south
     - ``adc_offset``
     - out
     - 6 x CHANNELS
     - clk_smp
     - offset-DAC code of channel c in bits 6c+5 to 6c
   * - east
     - ``clk_link``
     - in
     - 1
     -
     - transmitter word clock, 125 MHz +-100 ppm
   * - east
     - ``rst_link_n``
     - in
     - 1
     -
     - link-domain reset, active low, asynchronous
   * - east
     - ``link_data``
     - out
     - 16
     - clk_link
     - record word or idle word
   * - east
     - ``link_kchar``
     - out
     - 1
     - clk_link
     - high when ``link_data`` is the idle word
   * - east
     - ``link_ready``
     - in
     - 1
     - clk_link
     - transmitter takes the word on the pins
   * - north
     - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz
   * - north
     - ``hresetn``
     - in
     - 1
     -
     - hclk-domain reset, active low, released on an hclk edge
   * - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - north
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - north
     - ``ts_sync``
     - in
     - 1
     - clk_smp
     - loads the timestamp and flushes the builder
   * - north
     - ``rst_smp_n``
     - in
     - 1
     -
     - sample-domain reset, active low, asynchronous
   * - north
     - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - north
     - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan enable
   * - north
     - ``test_mode``
     - in
     - 1
     -
     - static, high in the scan modes
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan_clk
     - chain inputs and outputs, ``scan_out`` low while ``test_mode`` is low
   * - north
     - ``test_occ_smp``, ``test_occ_link``, ``test_occ_double``
     - in
     - 1
     -
     - static per pattern: capture pulses in the sample or link domain, two pulses instead of one

Every port except the clocks, resets, static test inputs and the AHB-Lite inputs is registered at its pin. ``hburst`` and ``hprot`` are not used.

Sample ports
------------

A sample is taken from ``adc_sample`` at every ``clk_smp`` rising edge. The timestamp of a sample is the value of the 48-bit sample counter at the edge that captures it. The counter advances by one at every edge.

``adc_trigger`` of channel c rises for one cycle when the channel's difference filter reaches its threshold, the channel is enabled and no hold-off is running. The strobe register loads at the fourth ``clk_smp`` edge after the edge that captured the sample on which the filter crossed, so the strobe leaves the pin within 48 ns of that sample reaching the pin (the derivation is in the specification). Every strobe is issued whether or not the hit later reaches the link.

``adc_offset`` of channel c follows the OFFSET field of the channel's CONTROL register at most 10 sample cycles after the AHB write completes.

While the sample domain is in reset, ``adc_trigger`` is low and ``adc_offset`` holds 0x20.

Timestamp synchronisation
-------------------------

``ts_sync`` is sampled at every ``clk_smp`` edge. A high level at an edge gives the sample captured at the next edge the timestamp TS_PRESET, and starts a flush. ``ts_sync`` may stay high for several cycles, and then the last high edge counts. The flush discards every hit that is pending in the channel pipelines (counted in each channel's LOST counter), every record in the channel FIFOs, head buffers and the credit loop, and every hit record of the open event (counted in RECORDS_FLUSHED). Committed records in the event buffer are kept and sent. No trigger strobe is issued during the flush, which ends 44 to 46 sample cycles after the first high level of ``ts_sync``, or 33 after the last if that is later, and at most 56 after the last when it falls while the previous flush is still being acknowledged. Samples taken during the flush reach the filters, so filters keep their state. A ``ts_sync`` during a flush loads the timestamp again and extends the flush as above.

Link
----

A record leaves as four 16-bit words, most significant word first, with ``link_kchar`` low, and committed records follow each other with no gap. Whenever nothing is committed, the idle word 0x50BC is sent with ``link_kchar`` high. The transmitter takes a word when ``link_ready`` is high at the ``clk_link`` edge that ends the word's cycle.

``link_ready``, once low, must stay low for at least four link cycles. A record counts as sent when all four of its words were taken. A record of which any word was not taken is sent again whole once ``link_ready`` is high again, and the words already taken of the next record, if any, are followed by an idle word before any other data. A receiver therefore aligns on the first data word after an idle word and drops any group of fewer than four data words. With ``link_ready`` low for LINK_TIMEOUT link cycles, committed records are discarded and counted in RECORDS_EXPIRED until ``link_ready`` rises again.

While the link domain is in reset, the idle word is sent.

Hit record
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - start
     - first record of an event
   * - 62
     - pileup
     - a second trigger came within the pile-up interval before or after this one
   * - 61
     - lost
     - a hit of this channel was lost after its previous record was written and before this one was
   * - 60
     - cfd_valid
     - the constant-fraction zero crossing was found; otherwise fine is 0 and coarse is the trigger sample's timestamp
   * - 59:56
     - channel
     - channel number, 15 for a time marker
   * - 55:40
     - energy
     - trapezoid height, shifted and limited to 16 bits
   * - 39:32
     - fine
     - zero-crossing time after the coarse sample, in 1/256 sample
   * - 31:0
     - coarse
     - low 32 bits of the timestamp

A time marker has channel 15, start, pileup, lost, cfd_valid and fine at 0, the timestamp bits 47 to 32 in the energy field, and bits 31 to 0 of the boundary in coarse (0x0000_0000 or 0x8000_0000). It is placed in stream order: every record before it has a lower timestamp, and every record after it the same or a higher one, modulo 2^32. The first marker after a flush or a sample-domain reset is that of the first boundary above the watermark less 64 when merging resumes. After ``rst_link_n`` alone no marker that was sent comes again.

Events
------

The stream of records is ordered by coarse timestamp, modulo 2^32, with ties ordered by channel. An event opens at the oldest record not yet taken, at timestamp T0, and takes every hit record with a timestamp below T0 + WINDOW. It is accepted when the number of distinct channels among its records lies in [MULTIPLICITY.MIN, MULTIPLICITY.MAX], every channel of REQUIRED_MASK is among them and none of VETO_MASK. An accepted event's first record has start set. A rejected event is not sent.

An event keeps at most 255 hit records. The rest of its window is dropped and counted in RECORDS_TRUNCATED, and still counts for the channel pattern. A time marker that falls inside an event is sent in its place in the stream whether the event is accepted or rejected, and does not count toward the limit or the pattern.

Registers
---------

Every register is 32 bits wide and is accessed by 32-bit transfers only (HSIZE = 2). Addresses are byte addresses. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - address
     - register
     - access
     - domain
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x4542_0100 + CHANNELS
   * - 0x004
     - STATUS
     - RO
     - hclk
     - 0 SAMPLE_READY, 1 LINK_READY, 2 SAMPLE_BUSY, 3 LINK_BUSY: a settings handshake to that domain is in flight, 16+c DRAINED of channel c
   * - 0x008
     - TS_PRESET_LO
     - RW
     - sample
     - 31:0 timestamp bits 31 to 0 loaded by ``ts_sync`` (0)
   * - 0x00C
     - TS_PRESET_HI
     - RW
     - sample
     - 15:0 timestamp bits 47 to 32 (0)
   * - 0x010
     - WINDOW
     - RW
     - link
     - 9:0 coincidence window W in sample cycles, 0 acts as 1 (16)
   * - 0x014
     - MULTIPLICITY
     - RW
     - link
     - 3:0 MIN (1), 11:8 MAX (15)
   * - 0x018
     - REQUIRED_MASK
     - RW
     - link
     - CHANNELS-1:0 channels that an accepted event must hold (0)
   * - 0x01C
     - VETO_MASK
     - RW
     - link
     - CHANNELS-1:0 channels that an accepted event must not hold (0)
   * - 0x020
     - LINK_TIMEOUT
     - RW
     - link
     - 20:0 link cycles of ``link_ready`` low before committed records are discarded, 0 acts as 1 (0x10_0000)
   * - 0x040
     - EVENTS_ACCEPTED
     - RO
     - link
     - count
   * - 0x044
     - EVENTS_REJECTED
     - RO
     - link
     - count
   * - 0x048
     - RECORDS_SENT
     - RO
     - link
     - records sent, markers included
   * - 0x04C
     - RECORDS_TRUNCATED
     - RO
     - link
     - hit records dropped beyond 255 in an event
   * - 0x050
     - RECORDS_EXPIRED
     - RO
     - link
     - committed records discarded after the link timeout
   * - 0x054
     - RECORDS_FLUSHED
     - RO
     - link
     - records discarded by ``ts_sync``
   * - 0x100 + 0x40 x c
     - CONTROL
     - RW
     - sample
     - 0 ENABLE (0), 13:8 OFFSET (0x20)
   * - 0x104 + 0x40 x c
     - TRIGGER
     - RW
     - sample
     - 14:0 THRESHOLD (100), 18:16 GAP in samples, 0 acts as 1 (2)
   * - 0x108 + 0x40 x c
     - HOLDOFF
     - RW
     - sample
     - 7:0 HOLDOFF in samples, below 16 acts as 16 (32), 24:16 PILEUP interval in samples (64)
   * - 0x10C + 0x40 x c
     - ENERGY
     - RW
     - sample
     - 5:0 RISE k, 0 acts as 1 (4), 13:8 FLAT m (4), 19:16 SHIFT (3). With k + m above 32, m acts as 32 - k; k above 32 acts as 32
   * - 0x110 + 0x40 x c
     - POLE_ZERO
     - RW
     - sample
     - 15:0 M in units of 1/256 (0)
   * - 0x114 + 0x40 x c
     - CFD
     - RW
     - sample
     - 3:0 DELAY D in samples, 0 acts as 1 (2), 6:4 FRACTION f in eighths, 0 acts as 1 (4)
   * - 0x118 + 0x40 x c
     - BASELINE
     - RW
     - sample
     - 3:0 SHIFT of the baseline average (6)
   * - 0x120 + 0x40 x c
     - HITS
     - RO
     - sample
     - triggers of the enabled channel
   * - 0x124 + 0x40 x c
     - RECORDS
     - RO
     - sample
     - records written into the channel FIFO
   * - 0x128 + 0x40 x c
     - LOST
     - RO
     - sample
     - hits without a record: hit queue full, FIFO full, flush, link-domain reset or a settings restart
   * - 0x12C + 0x40 x c
     - PILEUPS
     - RO
     - sample
     - records written with pileup set

Every other address in 0x000 to 0xFFF, and channel numbers at or above CHANNELS, answer with an ERROR response.

Counters count up from 0 at their domain's reset and wrap at 2^32. A counter read returns a copy that is refreshed continuously by the status handshake, at most 16 hclk cycles old.

Channel settings (TRIGGER, HOLDOFF, ENERGY, POLE_ZERO, CFD, BASELINE) are applied only while the channel is disabled and drained (STATUS.DRAINED). Written at other times, they are held and applied as soon as the channel is next disabled and drained. ENABLE, OFFSET and TS_PRESET apply as soon as they reach the sample domain. A new WINDOW applies to the windows that open after it reaches the link domain, new MULTIPLICITY and masks to the events that close after it. When new channel settings and ENABLE arrive in one handshake, as they do after a sample-domain reset, a trigger within the next eight sample cycles can come before the energy filter has restarted on the new settings. Such a hit is counted in LOST. In those cycles the trigger may still use the settings applied before (after a sample-domain reset, the reset values).

Bus transfers
-------------

The slave responds with zero wait states, except as listed below. A read returns the value that was last written, or, for a counter or STATUS, the latest copy.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write to a sample or link register while that domain's configuration handshake is in flight
     - wait states (``ahb_hreadyout`` low) until the handshake completes, then the write lands and a new handshake carries it
   * - several writes to registers of one domain in a row
     - each lands in order; the domain receives the registers together, and may see an intermediate set
   * - read of a register of a domain in reset (STATUS.SAMPLE_READY or LINK_READY low)
     - ERROR response, two cycles, data 0
   * - write to a register of a domain in reset
     - ERROR response, the register keeps its value
   * - unmapped address, or HSIZE other than 2
     - ERROR response
   * - IDLE or BUSY transfer
     - OKAY, zero wait states, nothing changes
   * - transfer with ``ahb_hsel`` low
     - ignored
   * - address phase in the first three hclk cycles after ``hresetn`` rises
     - the transfer is taken; ``ahb_hreadyout`` stays low until the hclk logic has left reset, at the end of the third cycle, then it completes normally
   * - write to a sample or link register in the first 35 hclk cycles after ``hresetn`` rises
     - wait states until the defaults have been sent, at most 37
   * - read of a counter or STATUS after ``hresetn`` rises, while the counter's domain (the sample domain for STATUS) is ready and has not sent its first counter copy since
     - wait states until that copy, at most 38
   * - write to a read-only register
     - OKAY, nothing changes
   * - hclk reset alone
     - registers return to their reset values, which are sent to both domains; counters keep counting in their domains
   * - read-back of a write to the same address in the next transfer
     - returns the new value

While ``clk_smp`` or ``clk_link`` is stopped with its domain ready, a write to that domain's registers during its handshake, and a read that waits for that domain's first counter copy, wait until the clock runs again.

Resets
------

Each reset is asynchronous when asserted. It is released inside its domain through a two-stage synchronizer, and the domain then signals ready after 32 more cycles of its own clock. The other domains see each domain's ready signal through a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_smp_n``
     - 4 clk_smp cycles
     - clears the channel pipelines, timestamp (to 0), channel settings (sent again from hclk once ready), channel counters and FIFO write sides. The link domain clears the FIFO read sides, the head buffers and the open event (not counted); committed records are sent. Registers of the sample domain answer ERROR until ready.
   * - ``rst_link_n``
     - 4 clk_link cycles
     - clears the FIFO read sides, head buffers, event buffer, formatter and link counters; sends idle. The sample domain clears the FIFO write sides and counts hits that complete meanwhile as LOST. Builder settings are sent again once ready.
   * - ``hresetn``
     - 2 hclk cycles
     - returns every register to its reset value and sends the defaults to both domains, which disables every channel. The defaults reach both domains within 35 hclk cycles after the release.

A reset shorter than its minimum may leave a domain partly reset. Reset lengths above the minimum are free, and the resets may overlap in any order. While ``test_mode`` is high every reset and every crossed reset follows its reset pin directly.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of at least its minimum length may meet a transfer between clocks in any cycle, alone or together with the other resets. Apart from the records that the table above discards without a count, no record is lost, sent twice or sent out of stream order, and an event is sent whole or not at all, except the event being sent when ``rst_link_n`` is asserted, whose records not yet sent are discarded without a count. A bus transfer whose address phase ends while ``hresetn`` is low is not taken.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - transfer
     - outcome
   * - settings of the sample or link domain
     - A write that has completed on the bus stays in the register, unless ``hresetn`` returns the register to its reset value. Once both domains are ready, the domain holds the current register values. Until then it holds the values of its last completed handshake, or its reset values, and never part of one register's new value (``adc_offset`` shows the old code, the new code or 0x20).
   * - counter copy to hclk
     - A counter read returns no less than an earlier read of the same counter, unless the counter's own domain was reset between them, and no more than the count. This holds for the first transfer after ``hresetn`` rises as for every other.
   * - ``ts_sync`` flush
     - ``rst_smp_n`` ends the flush and the timestamp restarts from 0. With ``rst_link_n`` alone the sample domain completes the flush without the acknowledge and the timestamp keeps TS_PRESET. With ``hresetn`` alone the flush completes unchanged, since the preset was taken when ``ts_sync`` was sampled. RECORDS_FLUSHED counts a flush's records at most once, and the next ``ts_sync`` runs a complete flush. With the link domain not ready at ``ts_sync`` the flush ends 33 to 34 sample cycles after the last high level, and when it leaves ready during the flush, between that and the end given above.
   * - FIFO write and read
     - A hit whose record has not been written when the sample domain sees the link domain leave ready is counted in LOST, and a record written before is discarded with the FIFO. Once a channel is idle, RECORDS + LOST equals HITS.
   * - watermark
     - After any reset the link domain takes its keys and the time-marker boundary from the crossed watermarks only once they are real again, so records keep stream order across the reset.

Scan
----

With ``test_mode`` and ``scan_en`` high, ``scan_clk`` clocks every scanned flip-flop and the sixteen chains shift from ``scan_in`` to ``scan_out``. After every change of ``scan_en``, ``scan_clk`` must stay low for at least 100 ns, because the clock controllers switch between ``scan_clk`` and their functional clocks in that time. With ``scan_en`` low the controller selected by ``test_occ_smp`` or ``test_occ_link`` issues one functional clock pulse, or two pulses 8.0 ns apart with ``test_occ_double`` high, about 40 ns after ``scan_en`` falls, and then holds its clock low. A ``scan_clk`` pulse with ``scan_en`` low captures the hclk flip-flops.
