Sustained rate at eight channels
================================

The block is laid out at five channels, but eight is a value of the same RTL, and the sustained workload was run at eight channels to check the planned configuration against the goal of 31.0 M records/s. This is an RTL simulation only. The eight-channel configuration is neither laid out nor signed off in the present flow.

The run
-------

``make bench-rate8`` builds the testbench with ``CHANNELS`` = 8 in its own folder and runs the workload test with seed 1. The workload spaces each channel's pulses by 4 x ``CHANNELS`` samples on average (29 to 35 samples at eight channels, 17 to 23 at five), so that every channel offers its share of the link, 3.9 M hits/s at eight channels. The other settings are those of the five-channel run: amplitudes 300 to 2500, pile-up window 18 samples, coincidence window 16 and multiplicity 1 to 15. The traffic lasts 3750 samples (30 us), and the rate is the number of records that the receiver takes between 6 us and 30 us after the traffic starts, divided by 24 us. The run passes only when the stream, the channel and link counters and the record conservation agree with the reference model.

The testbench takes its channel count from the macro ``BENCH_CHANNELS`` when a build defines it, and only then passes it to the design, so the sign-off's build of the bench keeps the design's own default of 5. The bench and model packages size their per-channel arrays for nine channels, the largest count the block accepts. The five-channel bench is unchanged by this: its workload gives the same 935 hits and 31.21 M records/s as before, and all twelve runs pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - eight channels
     - five channels
   * - hits in the traffic, seed 1
     - 932
     - 935
   * - hit rate per channel over the 30 us
     - 3.88 M hits/s
     - 6.23 M hits/s
   * - records taken (hits and time markers)
     - 933 (932 and 1)
     - 936 (935 and 1)
   * - sustained rate at the link, seed 1
     - 31.17 M records/s
     - 31.21 M records/s
   * - sustained rate, seeds 1 to 6
     - 31.17 to 31.25 M records/s
     - 31.04 to 31.25 M records/s
   * - link cycles with a data word in the window
     - 2,994 of 3,000
     - 2,998 of 3,000
   * - event buffer, peak occupancy
     - 13 of 1,024 records
     - 12 of 1,024 records
   * - channel FIFOs, peak link-side count
     - 1
     - 1
   * - simulated time and wall time of the run
     - 50 us in 0.12 s
     - 48 us in 0.14 s

The build takes about 63 s on three threads. The occupancy and link figures come from a trial build outside the repository, with probes on the FIFO counts, the event buffer pointers and the link words added to the testbench. It gave the same hits, records and rate as the repository's bench.

The goal is met. The link is the only resource near its limit, with a data word on 99.8% of its cycles, which is the load that the specification derives in its Throughput section. The rest of the builder keeps up with ease. Every record leaves its channel FIFO for the head buffers almost at once, and the event buffer never holds more than 13 records. The small distance below 31.25 M records/s comes from the stimulus, whose random spacing leaves a few link cycles idle, and not from the builder.

Overload
--------

Two further trials in the same trial build offered more than the link carries, with eight channels at gaps of 27 to 33 and 24 to 30 samples.

.. list-table::
   :header-rows: 1

   * - gaps (samples)
     - hits offered over 30 us
     - rate at the link
     - event buffer peak
     - result
   * - 27 to 33
     - 998 (33.3 M hits/s)
     - 31.25 M records/s
     - 72 records
     - BENCH PASS
   * - 24 to 30
     - 1,110 (37.0 M hits/s)
     - 31.25 M records/s
     - 182 records
     - BENCH PASS

The link then carries data on every cycle, the backlog waits in the event buffer and no record is lost, so the merge and the event buffer have room beyond the link at eight channels. Denser trials (gaps of 20 to 26 and 17 to 23) still sent data on every link cycle, but their runs ended before the backlog had drained, so the bench's counts did not close and they are not used.

Not checked
-----------

Only the workload run was made to fit eight channels. At eight channels the registers, link_timeout, ts_sync, coincidence, filters and pulses runs also pass. The resets, reset_random (both seeds), backpressure and link_stall runs fail on counter reads (RECORDS_SENT, LOST) and, in resets, on one record that the model did not expect. Their stimulus and waits were written for five channels, and these failures were not investigated. Timing, area and power at eight channels are not covered by this run. The first placement at eight channels is described in the record First placement, eight channels.
