Trigger bus: a return to zero loaded over
=========================================

Release 1.2's first mend of the trigger bus (runs/trigger_bus_frames.rst) started a frame only when no beat was left and the last beat was not waiting for its ``trg_clk`` rising edge, so that a frame held the bus for 12 core cycles. After its last beat, sampled at n + 11.5 (n is the edge that loads the frame's first beat), ``trg_out`` loads the return to zero at n + 12, while ``trg_clk`` is high; that zero is due to be sampled at n + 13.5. A trigger whose first beat fell at n + 13, with ``trg_clk`` low, loaded beat 0 over it and held ``trg_clk`` low one more cycle, so ``trg_data`` changed twice in one low phase and the zero was never sampled. No beat was lost. Beat 5 is ``{0, trigger time [28:24]}``, so the return to zero changes the bus only for trigger times of 2^24 samples or more, when the time base has passed 2^23 words (84 ms of input at 100 MHz). The bench's runs, each well under a millisecond, never reach such times.

Rule and fix
------------

A frame now holds the bus for 14 core cycles, from the edge that loads its first beat until its return to zero has been sampled, and the interface specification (Trigger bus) gives that figure in place of 12. ``trg_out`` keeps a 2-bit count of the cycles left after the last beat loads (3 at the last beat's edge), and starts a frame only when no beat and no such cycle is left. A frame that starts with ``trg_clk`` low, and so holds it, then never does so over a change that is still due to be sampled, and two frames are always separated by a zero at one ``trg_clk`` rising edge at least. Triggers whose first beat falls at n + 12 or n + 13 now send no frame, as those at n + 1 to n + 11 did before; the acquisition still takes them. The reference model (``FRAME_CYCLES``) and the bench follow the new figure.

Tests
-----

The frame checker of tb/skarn_tb.sv now fails any change of ``trg_data`` that no ``trg_clk`` rising edge samples 1.5 core cycles later: a change that follows another before a rise, and a rise whose last change was not 1.5 core cycles before it. This check runs in every bench run.

The new run ``test=frame_tail`` powers up, runs ``din_clk`` with the input held for 8,388,672 words so that the time base passes 2^23, takes the time base from the chip, and then re-arms in mid-traffic as ``test=latency`` does (recognizer 0 on channel 0 high, one step, ``POST_COUNT`` 0), with the arm word's first beat 12, 13 or 14 core cycles after the first beat of a frame from before the arm, wherever the calibrating re-arm offers a word at that offset. Each such case runs once as calibrated and once 80 ns later (11 core cycles, 8 ``din_clk`` and 2 ``ring_clk`` periods), which loads the earlier frame's first beat in the other ``trg_clk`` phase. The run fails if the frame before has a trigger time under 2^24 samples, or if the 13-cycle case has not been met with that frame's first beat loaded in both ``trg_clk`` phases. It simulates 84 ms, about 4 minutes, so it is not one of the sign-off bench's runs, which must stay under 40 seconds together. ``make long_bench`` builds the same bench with Verilator (kit cells modelled from the kit's Liberty, the log SRAM from the bench's model) and runs it; CI runs it, and ``make signoff`` runs it with its fault cases (``make long_bench_cases``).

Runs
----

``python3 scripts/long_bench/run.py +test=frame_tail`` (the recipe of ``make long_bench``) on the working tree of 2026-12-26, single-threaded:

=============================================== ======================================================= ==================================================================================================
RTL and model                                   Result                                                  First failure
=============================================== ======================================================= ==================================================================================================
mended ``trg_out``, model at 14 cycles          PASS in 228 s                                           (time base 8,388,707 after the fill; 13-cycle case met with the frame before in both phases)
release 1.2's ``trg_out`` (commit f3984dd)      FAIL, 27 mismatches, in 251 s                           ``ERROR trg_data changed to 0x40 7273 ps after a change that no trg_clk rising edge sampled``
``trg_out`` held 13 cycles, model at 13 cycles  FAIL, 7 mismatches (case ``tail_zero_overwritten``)      the same line, 6 times; the model and the chip agree on which frames are sent, so only the frame checker and the coverage rule fail
=============================================== ======================================================= ==================================================================================================

On release 1.2's ``trg_out`` the run also reports the frames sent at n + 12 and n + 13 as unexpected (the model now drops them) and the first beats 12 and 13 cycles apart. The mended run met n + 13 twice, not sent, with the frame before at trigger times 16,777,528 (first beat loaded with ``trg_clk`` high) and 16,777,614 (low), and n + 14 twice, sent; its calibration offered no word at n + 12, which ``test=latency`` covers at short trigger times. Every frame before has beat 5 0x01, as in the case that the fault was found with.

The time-out case (``run_time_out``, 20 s) fails with ``FAIL timed out after 20 s``.

``signoff run signoff/skarn_trg.toml --only design,bench`` on a copy of commit 87ce852 with release 1.2's ``trg_out``: ``latency`` FAIL (4 mismatches, first ``first beats of two trigger frames 13 core cycles apart, under the 14 that a frame holds the bus``, then the frame at n + 13 and one at n + 12 as unexpected), ``force`` FAIL (2, the same at n + 13); the other ten runs pass. These runs see the frames that the 14-cycle rule no longer sends, but not the lost return to zero, since their trigger times are under 2^24 samples and beat 5 is zero.

Sign-off's ``lock,design,bench,coverage,mutants`` on the working tree with the mend and the new checker: all PASS; coverage 100% of lines and branches, mutants 93.3% and 85% with the same five survivors. The ``latency`` run re-arms at every offset from n + 1 to n + 14 (n + 1 to n + 13 not sent, in both ``trg_clk`` phases; n + 14 sent), and ``force`` puts re-arm triggers at n + 9, 10, 11, 13 and 14 behind a forced frame.
