Trigger frames cut by a second trigger
======================================

This record is of the first mend, at commit ab9aa9e, with the 12-cycle rule below. A frame now holds the bus 14 core cycles, until its return to zero has been sampled (runs/trigger_bus_tail.rst).

A trigger that came while a frame was on the trigger bus cut that frame. ``trg_out`` loaded beat 0, restarted its beat count and time shift on every ``trigger``, and held ``trg_clk`` one more cycle when it was low, whatever frame it was still sending. The beat loaded just before was then overwritten before any rising edge of ``trg_clk``. Two triggers come that close when a re-arm's arm word triggers a few words behind a trigger from before the arm, or when a re-arm follows a forced trigger. Release 1.1's RTL and the release 1.2 patch had the same ``trg_out``.

Rule and fix
------------

Two frames less than 12 core cycles apart cannot both keep the fixed latency, so the later trigger gives way. The interface specification (Trigger bus) now states that a frame holds the bus for 12 core cycles, from the edge that loads its first beat until its last beat has been sampled, and that a trigger whose first beat would load within that time sends no frame while the acquisition still takes it. ``trg_out`` starts a frame only when no beat is left and the last beat is not waiting for its ``trg_clk`` rising edge (``last_beat_waiting``), and the stretch of ``trg_clk`` follows the frame start, not the trigger. The reference model decides the same from each trigger word's c0 (``frame_sent``).

Tests
-----

The testbench's frame checker fails a beat with ``trg_data[6]`` set inside a frame, a ``trg_clk`` period other than two core cycles before beats 1 to 5, and first beats less than 12 cycles apart. The ``latency`` run re-arms in mid-traffic with channel 0 high, so that the arm word triggers at its sample 0 with its first beat at every offset from n + 1 to n + 11 after the previous frame's first beat (6 offsets with ``trg_clk`` low, 5 with it high, none sent), at n + 12 (sent back to back) and later. The ``force`` run puts a re-arm trigger at n + 9 to n + 11 behind a forced frame, and one at n + 28. Both runs fail if a phase or the n + 12 case is not reached.

``signoff run signoff/skarn_trg.toml --only design,bench`` on copies of the working tree:

=========================================== ==================================== ==========================================================================
``trg_out``                                 Result                               First failure
=========================================== ==================================== ==========================================================================
release 1.1's                               latency FAIL (47), force FAIL (15)   ``trigger frame cut after 1 beats: trg_data[6] set where beat 1 was due (0x40)``
``last_beat_waiting`` left out of the start latency FAIL (5), force FAIL (5)     ``trg_clk period of 21818 ps before beat 5``, at n + 11
mended                                      PASS, 12 runs                        
=========================================== ==================================== ==========================================================================

On release 1.1's RTL the n + 1 case shows no cut, because the second frame replaces the first whole. It fails as a frame time that the model does not expect, at a latency of 9.

The arm word and the forced word are found from what the chip reports (``TRIG_TIME`` and the forced frame), since the specification does not fix the core cycle in which a command executes, so the runs check bounds on them. Where the bench does not know a word's c0, a trigger 12 or more words after the last frame is expected to send one, and a closer trigger may or may not. No run reaches that case.

Workload
--------

The same change set the power workload to enable and load every setup/hold unit up to ``SH_UNITS``. Unit 2 had stayed disabled through the peak. Its events in the peak now read ``setup2=4000 hold2=3999``, beside 3,999 of each for units 0 and 1. The peak figures now mark the sustained load alone, from the queueing of the toggling words to 12 core cycles after the last one is sampled: ``peak_start_ns 109333`` and ``peak_end_ns 149421`` (40.1 us for 4,000 words).

The workload run now fails when any unit flags no setup or no hold event during the sustained load. On a copy that loads units 0 and 1 only, as before, ``signoff run ... --only bench`` gives ``BENCH FAIL (1 mismatches), after: [151793 ns] ERROR setup/hold unit 2 flagged no setup or no hold event in the peak``, with ``setup2=0 hold2=0``. On the working tree ``design``, ``bench``, ``coverage``, ``gatesim`` (on the netlists of the sign-off run of commit ae21bc5) and ``mutants`` pass with it (93.3% and 85%).
