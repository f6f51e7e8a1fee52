Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: budgets, pin and area counts, timing across boundaries and corners, clock and power plans, and the design's own hazards. A second review of the plan added five cases (R1 to R5). A change of the compare bank during the RTL work was reviewed the same way (A1), and so was the plan of ECO 1, the force trigger of release 1.2 (E1 to E5). Three faults found later in the design itself are kept in the same form (F1 to F3). Each row gives the failing case as found, its severity, the fix now in the specification, and the test or run that covers it. Run names are the testbench's plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A word at c0 in cycle k reached the trigger bus register at k + 8 or k + 9 depending on the parity of k, so the trigger point moved by one core cycle with the bus phase.
     - serious
     - ``trg_out`` re-phases ``trg_clk`` at a frame start: one period stretches to three core cycles, and the first beat always loads at c8.
     - ``test=latency``: triggers in both bus phases, every ``FIGURE trigger_latency_cycles`` equal, and the assertion that no ``trg_clk`` period is shorter than two core cycles.
   * - 2
     - Clock rising at sample 2n - 1, data changing at 2n, hold window 2: at c5 the record already held 2n + 1 for the clock, the difference was -1 and the violation was lost. The mirror case lost setup.
     - serious
     - Operands are chosen at c4 by sample index from the records of earlier words and this word's two samples, never from a record that holds a later edge.
     - ``test=setup_hold``: clock and data edges in one word, two data edges per word, windows 0, 1, 2 and 4,095, checked against the model.
   * - 3
     - Either-edge recognizer on a channel toggling every sample, count 4: with one event bit per source per word the count completed two words late, and with count 1 the trigger time's lowest bit was unknown.
     - serious
     - Two event bits per source, counters that add 0, 1 or 2 with a greater-or-equal compare, the trigger time's lowest bit from the completing sample, one step per word.
     - ``test=sequencer``: counts 1, 2 and 65,535 on toggling channels, trigger time checked to the sample.
   * - 4
     - c0 lies inside the chip and the FIFO crossing varies with clock phase, so a pin-to-pin latency read 11 to 13, and 2,001 cycles for 2,000 words failed a limit of exactly 1.0.
     - moderate
     - The interface specification defines both figures by port events: the FIFO crossing is fixed and stated, and the throughput window runs between two first-beat edges.
     - ``test=saturate`` and ``test=latency``.
   * - 5
     - A log read during BIST returned March data with good status, and the macro forbids an access in the cycle on each side of an A_BIST_EN change, also when a reset ends BIST.
     - moderate
     - Every log read answers ``busy`` during BIST; both enables are held low around each A_BIST_EN change; A_CLK and A_BIST_CLK share one ungated leaf.
     - ``test=log_bist``: log read during BIST, reset during BIST; the gate-level BIST simulation.
   * - 6
     - Channel 2 high and channel 7 rising for 10 samples never matched, because a rising term holds for one sample only.
     - moderate
     - The duration counts the level terms; the event fires where the edge terms match after the levels have held.
     - ``test=recognizer``.
   * - 7
     - ``core_clk`` starting late after ``rst_n``: the command toggle flipped, the host read ``not ready``, and the core later took the stale toggle and armed.
     - serious
     - A synchronized core-ready level gates the toggle, the core's detector loads its reference at reset release, and a reply is never loaded during a frame.
     - ``test=resets``: ``core_clk`` started late and stopped in mid-command, a ring access in the first cycle after each reset.
   * - 8
     - A frame of 47 clocks shifted every field by one bit and could turn a read into a write; ``rst_n`` released mid-frame did the same.
     - serious
     - ``ring_if`` counts bits and executes only a non-zero multiple of 48 that began after its reset, else answers ``frame error``.
     - ``test=ring``: 47- and 49-bit frames, a frame cut by reset, frames closer than 8 cycles, a chain of chips.
   * - 9
     - ``core_clk`` stopped for 1 us with ``din`` running: the core resumed with word n + 7 then n + 108 at consecutive times, giving false edges and violations.
     - moderate
     - A gap bit marks the first word after a drop; it primes the pipeline and stops acquisition with the status ``gap``.
     - ``test=overflow`` and ``test=saturate``.
   * - 10
     - The FIFO's input-side ready had no crossing scheme, a binary drop count in the ``din_clk`` domain fit none, and the ``rst_n`` bypass in ``test_mode`` failed the reset scheme in ``shift``.
     - moderate
     - Ready levels are listed as synchronized, drops are counted in Gray code, and ``shift`` has its own crossing entry for the bypass.
     - Sign-off crossings in ``func``, ``shift`` and ``bist``.
   * - 11
     - The ``trg_clk`` divider is a rising-edge flop on the inverted clock, so in a chain it passed a bit in half a cycle and shortened the chain by one stage.
     - minor
     - The divider stays out of scan.
     - Gate-level scan shift simulation through every chain.
   * - 12
     - Two columns of four SRAMs with their channels measure about 893 by 675 um against a 715 um quadrant, leaving 251 um to the keep-out for ``ring_if``, ``cfg_regs`` and five pads.
     - serious
     - The SRAM block runs along the north edge, only ``ring_if`` sits in the column beside it, ``cfg_regs`` is placed by its units, and the pads above the keep-out route in the band outside the core.
     - First floorplan and placement run, and the floorplan check.
   * - 13
     - Utilization was sized after the tree but checked at placement: the placed design reads about 49%, and the SRAM inputs need up to 0.91 ns of hold repair at the slow corner.
     - moderate
     - 53% is held at the final routed layout; the placed check allows the tree-and-repair share measured on the first routed run; C is set again at RTL freeze.
     - First routed run and the utilization check.
   * - 14
     - The cell ceiling in the limits allows twice the planned 31,000 cells.
     - minor
     - None: synthesis settings alone move the count by half. 31,000 stays the planned size, and ``SH_UNITS`` is set at the first synthesis to come nearest it.
     - First synthesis count in the run table.
   * - R1
     - Glitch width 0, hold window 5, clock rising at samples 90 and 100, data edges at 100 and 101 (one word). With one hold compare per channel, either the violation at 101 is missed, or with clocks at 98 and 100 only one of two violations counts.
     - serious
     - The compare serves the word's first data edge against the clock record; a clock edge at sample 0 with a data edge at sample 1 flags hold at sample 1 when the window exceeds 1. Both samples can flag in one word.
     - ``test=setup_hold``: both cases of the finding.
   * - R2
     - Channel 3 steady at 1 across an acquisition soft reset: the cleared pipeline saw a rising edge at time 0 whose record stayed valid, and a setup violation fired although the channel never moved. Records from before a gap survived likewise.
     - serious
     - The first word after a reset or a gap primes every history with its sample 0 levels and gives no edge at sample 0; an arm clears every edge record.
     - ``test=resets``: steady channel across an acquisition reset and across ``rst_n``, and a clock edge just before an arm with a hold window of 4,095. ``test=overflow``: the gap word primes the filter.
   * - R3
     - An input-port soft reset while armed and empty: the write pointer and input-ready resolved a core cycle apart, so the core read an old word; with ``din_clk`` stopped across a soft reset the core read 13 stale words.
     - serious
     - Either soft reset closes the read side at once from its control bit; the read side reopens only after synchronized input-ready has been seen low and then high.
     - ``test=resets``: soft resets in mid-traffic and with ``din_clk`` stopped. A read side that closes one cycle late is not seen, since the specification does not fix the cycle in which a ring write takes effect (listed among the open items).
   * - R4
     - An arm written in the frame after a BIST start ran acquisition while the macros were on their BIST port, so the log was lost without an error.
     - moderate
     - An arm while BIST runs is refused with status ``refused`` and ``STATUS.arm_refused``.
     - ``test=log_bist``.
   * - R5
     - A level-only recognizer (channel 0 high, duration 10) with a step count of 3 completed on three successive samples of the first pulse rather than on the third pulse.
     - moderate
     - A level-only pattern fires once, where its duration is first met, and again only after its levels have stopped matching.
     - ``test=recognizer``.
   * - A1
     - The plan's bank of 30 compares of 29-bit differences per unit is larger than the function needs. Checked case: a data record 4,095 samples old against a setup window of 4,095, with the sample time wrapping through a multiple of 2^14 between the two edges.
     - minor
     - Setup compares the low 14 bits of the sample times, exact because no valid record is older than 4,095 samples; hold uses two compares per unit and a moved-since-clock bit per channel. 16 lanes, the clock lane masked.
     - ``test=setup_hold``: window 4,095 at its boundaries, records going stale.
   * - E1
     - Copying the fan-in cones of every changed register duplicated the sequencer's step compare (the trigger registers' enable becomes "last step complete or force"), rebuilt three read-back OR trees of about 150 terms for new status bits, and needed a new flop and cone at the ``trg_data[4]`` bus register for a source of 31. Goals set from a few tens of gates then fail, and the step path gains loads.
     - serious
     - Source 15, which fits the existing four source bits and no step can select with three units, no new status bits, and a hand-listed edit list: an OR after the enable's existing drivers, the source and time-bit selects, the command decode beside the stop command's, and the ID's two read-back terms. Equivalence against the patched RTL's synthesis proves it.
     - The ECO's edit list in the plan (section ECO 1) and sign-off's ``cells_added`` and ``nets_rerouted`` on ``skarn_trg_eco1``; sign-off ``equiv`` and setup on the sequencer's paths.
   * - E2
     - Upsizing the driver of the new enable net, or buffering it, after the routed splice leaves pins unrouted, and release 1.1's extraction has no wires for the rerouted nets.
     - moderate
     - The ECO extracts its own routed database and repairs every path through a new or rerouted net before fill and GDS, routing any repaired net by the same step, until timing is clean.
     - Sign-off ``parasitics``, ``slack``, ``routing`` and ``lvs`` on ``skarn_trg_eco1``.
   * - E3
     - A new flop on a full clock leaf breaks the Liberty fanout limit of 8, which also holds on clock nets.
     - moderate
     - New flops hang on a leaf with seven sinks or fewer within 60 um of them, or on a named twin of the nearest leaf buffer.
     - Sign-off ``electrical`` and ``clocks`` on ``skarn_trg_eco1``, and its ``[frozen]`` clock-tree item.
   * - E4
     - The ``[frozen]`` exceptions left out changes that the ECO makes: added gates, repair buffers and resizes, antenna diodes and leaf twins.
     - minor
     - Each class the ECO makes is named with its reason in the ECO level's configuration.
     - Sign-off ``frozen`` on ``skarn_trg_eco1``.
   * - E5
     - On a release 1.1 part, ``COMMAND`` bit 4 is ignored and answered ``ok``, so an auto-mode host would wait for ever.
     - minor
     - ``ID`` reads 0x534B0002 in release 1.2.
     - ``test=force`` on the ECO level: the ``ID`` read.
   * - F1
     - A re-arm in mid-traffic whose arm word triggers a few words behind a trigger from before the arm: the second trigger's first beat falls 9 core cycles after the first's, ``trg_out`` loads it over the frame on the bus and holds ``trg_clk``, and the receiver sees beats 0 to 3 of the first frame and then a new beat 0. A force after a re-arm meets the same.
     - serious
     - A trigger whose first beat would load while a frame holds the bus sends no frame and is still taken by the acquisition, so every frame sent is whole and keeps the fixed latency (interface specification, Trigger bus; the time a frame holds the bus is F3's).
     - ``test=latency``: re-arm triggers at n + 1 to n + 13, not sent, in both ``trg_clk`` phases, and at n + 14, sent; ``test=force``: re-arm triggers at n + 9 to n + 11, n + 13 and n + 14 behind a forced frame (runs/trigger_bus_frames.rst).
   * - F2
     - Sign-off's power counted the whole workload run, of which the sustained load is about 13%, so the grid was judged at 63.6 mW. At the peak (92.8 mW) a ``VSS`` rail end at the east side of the core ring carries 0.855 of the DC limit at 1.25 times, since the rails near the east pads feed from the ring along Metal1.
     - serious
     - Power, drop and current density are taken over the workload's sustained load, which loads every unit. The rails no longer join the east side of the core ring.
     - Sign-off ``power`` and ``ir`` with the window, ``make power_maps`` (runs/peak_power_grid.rst).
   * - F3
     - A re-arm whose arm word's first beat falls 13 core cycles after that of a frame whose beat 5 is not zero (trigger times of 2^24 samples or more): the frame's return to zero loads at n + 12, the new first beat loads over it at n + 13 with ``trg_clk`` low and holds ``trg_clk``, so the zero is never sampled and ``trg_data`` changes twice in one ``trg_clk`` low phase.
     - serious
     - A frame holds the bus 14 core cycles from its first beat, until its return to zero has been sampled, so no frame starts, and no stretch holds ``trg_clk``, over a change still due to be sampled (interface specification, Trigger bus).
     - ``test=frame_tail`` of ``make long_bench``: the time base past 2^23 words, first beats 13 cycles after a frame loaded in both ``trg_clk`` phases, and the frame checker failing any change of ``trg_data`` that no ``trg_clk`` rise samples 1.5 core cycles later (runs/trigger_bus_tail.rst).
