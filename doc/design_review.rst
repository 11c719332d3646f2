Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written, by readers who had no part in it. Each finding below was worked as a
concrete case by hand. All were accepted, and the plan and the specification
were changed as the fix column says. The last column names the test or run
that covers the finding. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset reaches the channelizer side only after two or three
       ``clk_chan`` edges, so beats are accepted while the read side is in
       reset. If each reset cleared only its own pointer, an empty FIFO with
       both pointers at 13 shows 13 stale entries after a core reset. With
       ``clk_chan`` stopped a core reset is never seen.
     - high
     - A core reset clears both FIFO sides and ``s_axis_tready``
       asynchronously, released through a synchronizer on each clock.
     - ``reset_core``, ``reset_both`` (minimum length, stepped phases,
       ``clk_chan`` stopped, first-cycle access)
   * - R2
     - A floor on the covariance diagonal does not keep the Cholesky pivots
       positive. One strong interferer on both antennas gives diagonals of
       5e5 but pivots near 2, which truncation turns negative.
     - high
     - Each pivot is floored inside the factorization at the larger of a
       fixed floor and the trace times 2^-8, after normalization. The
       reciprocal and the whitened width are sized for it, and whitened
       values saturate.
     - ``pivot`` (noiseless interferer, identical antennas, saturated
       constant, all zeros), model tests
   * - R3
     - An exception for an idle trellis in the admission rule lets a third
       burst queue. Three bursts back to back from idle leave the last soft
       value of burst 2 at 2,218 cycles after its last sample.
     - high
     - No exception. A count of admitted bursts not yet at mid-trellis
       admits a new one at one or less. The traceback budget is 200 cycles.
     - ``workload``, ``latency`` (trains of three, pauses, saturation;
       ``latency_cycles``)
   * - R4
     - The arm's inner macro row walled off the estimator and traceback
       rooms behind a 49.5 um gap with about 150 tracks for about 200 nets,
       and two macros reached into the notch.
     - high
     - Decision bank 1 moved under the arm's east end, burst buffer 1 faces
       burst buffer 0, 40 um gaps and halos, positions derived from the
       synthesized area.
     - floorplan check in CI, global-route overflow of the rooms
   * - R5
     - Per-burst results had no bank. In saturation the SNR of one burst is
       overwritten by the next one's before its header leaves.
     - high
     - Estimator results are copied into the prewhitener at hand-over.
       Taps, SNR and descriptor ride in spare words of the whitened bank,
       then of the decision bank.
     - ``channels`` (a different channel and SNR per burst, every header
       and soft value checked)
   * - R6
     - ``STATES_PER_CYCLE`` = 2 misses the latency bound (2,200 cycles with
       nothing waiting) and the 96-carrier rate.
     - high if taken
     - 4 is delivered. 2 is synthesized once to count cells.
     - first synthesis record, ``burst_pair_cycles`` in ``workload``
   * - R7
     - Tables registered per add-compare-select unit need 4,608 flops, and
       the trellis region was too small for them.
     - medium
     - One table copy, halved by sign symmetry, buffered to the branch-metric
       units. Residuals saturate before squaring. The trellis region is the
       foot and the strip west of it.
     - area of ``jdm_trellis`` in the first synthesis, region utilization
       after placement
   * - R8
     - A registered ``m_axis_tready`` loses and repeats beats when it falls
       for many cycles.
     - medium
     - ``m_axis_tready`` loads a two-entry skid buffer at the output in the
       same cycle.
     - ``stalls`` (1 to 500 cycles, on header and last beats)
   * - R9
     - A burst that names a pair never loaded is demodulated from
       uninitialised words. A short configuration packet leaves a mixed
       table, a long one writes the next pair, and a beat with both TUSER
       bits has no rule.
     - medium
     - Loaded flag per pair, writes bounded to the pair, error packets with
       codes 3 and 4.
     - ``config``
   * - R10
     - Feeding the drop analysis along the whole TopMetal1 straps hides the
       real feed, which is only where the chip's TopMetal2 straps cross.
     - medium
     - Feed points only at the assumed crossings, their pitch stated in the
       integration notes. The chip's drop to the feed points adds to the
       block's, so the integration notes give the block's measured drop and
       leave the chip the rest of the 3%.
     - ir check with those sources
   * - R11
     - Soft-value pins spread over both inner edges land over a macro edge or
       in 9 um slots.
     - medium
     - Pins on the notch's vertical edge and on the first 250 um of its
       horizontal edge from the inner corner, never over a macro.
     - floorplan check in CI, pin access in the first detailed route
   * - S1
     - A channelizer reset that clears core-side FIFO flops asynchronously
       changes the empty flag and read data inside the setup window of the
       parser, which resets on the core reset only. The parser can then lose
       the promised error packet or hang.
     - high
     - A channelizer reset alone clears no core flop and keeps both
       pointers. The core learns of it through a toggle handshake.
     - ``reset_chan`` (every phase of a transfer)
   * - S2
     - A burst start waiting in the FIFO for admission is lost when a
       channelizer reset clears both FIFO sides, so its packet never appears
       and the decoder's count slips by one.
     - high
     - The core drains every accepted beat before it acknowledges the
       reset, then closes the open burst with code 2.
     - ``reset_chan`` (start waiting behind admission, fill levels 0 to 8)
   * - S3
     - The training symbols needed for the covariance and the trellis's
       known states had no source. A table loaded with sequences 2 and 5
       into pair 3 is used with sequence 3.
     - medium
     - Each user's 26 training bits sit in the spare half of the pair's last
       table word and travel with the burst.
     - ``config`` (swapped sequences in pair 3), model tests
   * - S4
     - With ``clk_core`` not yet running at power-up, the channelizer side
       leaves reset and accepts up to eight beats while the core is still in
       reset.
     - high
     - ``s_axis_tready`` rises only after the core acknowledges the reset,
       which needs ``clk_core`` running and the core out of reset.
     - ``reset_both`` (``clk_core`` stopped at power-up)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Found by the reference model before the RTL of the prewhitener. A
       full-scale user with little noise is whitened with the fixed floor
       alone, so its whitened taps saturate at 12 bits from about 38 dB. Six
       bursts at 40 dB lost 64 bits, at 45 dB 485, and noiseless 595.
     - high
     - The pivot floor also takes the tap energy times 2^-12, and the
       normalization counts it. No bits are lost up to the noiseless case,
       and nothing changes below about 26 dB.
     - model tests at 45 dB and without noise, ``pivot`` (burst
       ``0x200004``)
   * - T1
     - Found by synthesis of the trellis alone. The two-cycle loop of the
       plan holds about 22 ns of logic at the slow corner against about
       12.6 ns for two cycles. With groups issued by state bits 2 and 0,
       every group reads a state of every other group, so the loop can take
       at most three of the six cycles.
     - high
     - Half-groups issued in an order that frees four stages inside the same
       six-cycle step, partial residuals formed before issue, carry-save
       compare, negated feedback kept per state. Results unchanged, 782
       cycles a burst pair.
     - trellis unit bench against the model at both values of
       ``STATES_PER_CYCLE``, ``workload``, P4 timing

   * - G1
     - Found by a review of the routed design. The core grid's TopMetal1
       pin straps, one every 18.9 um, were joined to every Metal1 rail by a
       via stack as wide as the 3 um strap, through Metal2 to Metal5. Under
       run Y's placement the global router had 1,080,440 vertical tracks on
       Metal2 with the grid and 1,257,356 without it (14.1% lost, the same
       on Metal4), in the trellis rooms where the detours were, for a drop
       of 0.98 mV against a budget of 36 mV (F4).
     - medium
     - The pitch stays at 37.8 um a net, set by the 40 um channels between
       macros, and the drop is derived in the specification's floorplan
       section. Each stack keeps two cut columns, which gives back 1,199,606
       tracks (4.6% lost).
     - capacity probe on run Y's placement, global route and sign-off
       ``ir`` of run Z1
   * - G2
     - Found by a review of the routed design. Placement split trellis lane
       0 in two: 33.8% of its cells and 33.2% of the path-metric registers
       lay in the traceback room above ``u_decision1`` (run Y). Nets between
       the halves crowded the 120 um slot beside the bank or ran round its
       west end. Clock nets of 200 to 450 um routed to 2 to 2.6 mm, and the
       worst slews of F4 (3.34 ns) sat on nets of lane 0 routed to 3 to 4.7
       mm.
     - high
     - The traceback room is capped at 30% placement density during global
       placement. Lane 0 keeps 0.1% of its cells and the path metrics 0.4%
       in the room. A hard region for the trellis made the global placer
       diverge (GPL-0307) and was dropped.
     - ``scripts/trellis_map.py`` on runs Y and Z1, global route and
       sign-off of run Z1
   * - C1
     - Found by a review of the constraints. The FIFO words were bounded to
       7.0 ns with clock latency ignored, on the reason that they are read
       two core cycles after they are written. The parser uses the head
       register's sample from the edge at which the write pointer's second
       stage first shows the entry, one core period after the first stage
       can catch it. At the slow corner a 7.0 ns word path, 0.1 ns of setup
       and a head register clocked 0.45 ns before the first stage need
       7.10 ns where 7.04 ns is there, and the parser takes the word written
       eight entries earlier. The read pointer's 7.0 ns bound likewise left
       its bits 0.142 ns for skew within one core period.
     - high
     - The words and the read pointer are bounded to 3.5 ns, and
       ``make check-crossings`` adds the clock skews at both ends to each
       path on the layout at both corners.
     - ``check-crossings`` and its selftest, run F14; ``check-crossings``
       and ``check-crossings-eco`` on both routed revisions, run F15

The first review also checked, and found to hold, the throughput of about 780
cycles per burst pair against 841, the ingest at 423 cycles, the memory read
path with the clock advance, hold padding on memory inputs, the port budgets,
and the hold fix on memory pins in the ECO. The two-cycle trellis loop was
estimated at 11.3 to 12.0 ns of logic against about 11.7 ns, so it could be
shown neither to pass nor to fail. It was synthesized first.
