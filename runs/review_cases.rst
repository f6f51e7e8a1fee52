Second review cases: the fixes taken out one at a time
======================================================

The second review of the plan added five cases to the design review table (R1 to R5). Each row names the fix that is now in the RTL and the testbench run that covers it. For this record each fix was taken out of a copy of the repository at commit 3cd3a96 by a patch of one or two lines, and the named run was repeated on the copy. A patch that still passes its run shows a case that the testbench does not see. The RTL has held these fixes since the units were first committed, so each patch rebuilds the failing behaviour of the review's row rather than restoring an older file.

Method
------

Every copy is a git worktree of 3cd3a96 under /tmp, one for each patch. In each copy the bench's plusargs list in design.json was cut down to the named run, and the bench was run by the sign-off command from the copy's root::

   signoff run signoff/skarn_trg.toml --only bench -j 4 --out /tmp/review_NAME/out

The unpatched copy ran the four named runs together (``setup_hold``, ``recognizer``, ``resets`` and ``log_bist``), and each ended with ``BENCH PASS``::

   PASS  bench        9 of 9 items passed, 28 s

Where a patched copy passed its named run, the same copy was run again with all eleven runs of design.json, and the patch of the reset term of priming was run that way only. The unpatched copy passed all eleven as well (``16 of 16 items passed, 28 s``). Every run is RTL simulation with the bench's default seed.

R1: two hold pairs in one word
------------------------------

In ``sh_unit`` the hold compare of each lane serves the word's first data edge against the clock record (``hold_record0``, line 217). A clock edge at sample 0 with a data edge at sample 1 flags hold at sample 1 by decode alone when the window exceeds 1 (``hold_near1``, line 219). Each part was taken out on its own.

The first patch removes the decode of the pair inside the word::

   --- a/rtl/sh_unit.sv
   +++ b/rtl/sh_unit.sv
   @@ -219 +219 @@
   -      hold_near1[lane] = stage_edge1[lane] & stage_clock_edge[0] & hold_over_one;
   +      hold_near1[lane] = 1'b0;

``test=setup_hold`` failed with 21 mismatches. The first review case lost its violation at sample 101 (time 173 is sample 101 of the case)::

   [23393 ns] setup_hold: review case: clock at 90 and 100, data at 100 and 101, hold 5
   [34350 ns] ERROR 1 expected trigger frames did not appear, first: source 9 time 173
   [40753 ns] MISMATCH  read TRIG_TIME data under mask 0xffffffff: expected 0xad (173), observed 0x0 (0)
   [45233 ns] MISMATCH  read register 0x0012 data under mask 0xffffffff: expected 0x800000ad (2147483821), observed 0x0 (0)
   BENCH FAIL (21 mismatches)

The second patch gives the lane's one hold result to the pair inside the word, so the sample 0 edge is not compared with the record when the word also holds a clock edge at sample 0 and a data edge at sample 1::

   --- a/rtl/sh_unit.sv
   +++ b/rtl/sh_unit.sv
   @@ -217 +217 @@
   -      hold_record0[lane] = stage_edge0[lane] & stage_ready[lane] & stage_clock_live;
   +      hold_record0[lane] = stage_edge0[lane] & ~(stage_clock_edge[0] & stage_edge1[lane]) & stage_ready[lane] & stage_clock_live;

``test=setup_hold`` failed with 8 mismatches in the second review case (clocks at 98 and 100). With a step count of 1 the chip fired at sample 101 instead of 100, and with a count of 2 it did not fire::

   [85373 ns] setup_hold: review case: clock at 98 and 100, data at 100 and 101, hold 5
   [97769 ns] MISMATCH trigger frame time: expected 0x1d8 (472), observed 0x1d9 (473)
   [129110 ns] ERROR 1 expected trigger frames did not appear, first: source 9 time 623
   BENCH FAIL (8 mismatches)

R2: priming, and the arm clearing the edge records
--------------------------------------------------

Priming starts in ``deskew`` at line 27 (``prime = ~primed | word_gap``). The flag fills the deskew history with sample 0 (line 38) and, passed on as ``out_prime``, loads the glitch filter and the previous level in ``edge_unit`` (lines 62 to 64), so the priming word has no edge at sample 0. The first patch takes priming out for resets and gaps alike::

   --- a/rtl/deskew.sv
   +++ b/rtl/deskew.sv
   @@ -27 +27 @@
   -  assign prime = ~primed | word_gap;
   +  assign prime = 1'b0;

``test=resets`` still passed (``0 mismatches``, ``BENCH PASS``). Of the eleven runs only ``test=overflow`` failed, in its case of the gap word::

   [71953 ns] overflow: the gap word primes the filter: channel 4 falls only in dropped words, glitch width 15
   [107139 ns] ERROR unexpected trigger frame: source 0, time 277
   BENCH FAIL (5 mismatches)

A second patch kept gap priming and took out only the reset term (``assign prime = word_gap;``). All eleven runs passed. In this design every reset is followed by at least one dropped word while the FIFO reopens, because the write side needs two ``din_clk`` edges to see the read side ready, so the first word written carries the gap bit and primes by that path. The reset term may therefore have no effect at the pins. This was read from in_port.sv and cdc_fifo.sv and has not been proved.

The arm clears the data channels' records in ``edge_unit`` at line 164. The patch keeps them::

   --- a/rtl/edge_unit.sv
   +++ b/rtl/edge_unit.sv
   @@ -164 +164 @@
   -    end else if (filter_arm) begin
   +    end else if (1'b0) begin

``test=resets`` failed with 5 mismatches in the case written for it::

   [1180393 ns] resets: edge records from before a gap do not survive the next arm
   [1216452 ns] ERROR unexpected trigger frame: source 8, time 288
   [1223233 ns] MISMATCH  read TRIG_TIME data under mask 0xffffffff: expected 0x0 (0), observed 0x120 (288)
   [1227713 ns] MISMATCH  read register 0x0012 data under mask 0xffffffff: expected 0x0 (0), observed 0x80000120 (2147483936)
   BENCH FAIL (5 mismatches)

The setup/hold units also drop their clock record at the arm word (``sh_unit`` line 124) and clear each lane's hold readiness there (line 125). Taking out line 124 alone should change no output, because no hold compare runs on a lane whose readiness is clear and readiness returns only with a new clock edge, which rewrites the record. That patch was not run. The patch that was run takes out both lines::

   --- a/rtl/sh_unit.sv
   +++ b/rtl/sh_unit.sv
   @@ -124,2 +124,2 @@
   -  assign clock_record_live = clock_record_valid & ~in_word.arm & (clock_record[11:1] != in_word.time_word[10:0]);
   -  assign ready_live = hold_ready & {LANES{~in_word.arm}};
   +  assign clock_record_live = clock_record_valid & (clock_record[11:1] != in_word.time_word[10:0]);
   +  assign ready_live = hold_ready;

``test=resets`` passed. Of the eleven runs only ``test=setup_hold`` failed, in the episodes with a hold window of 4,095::

   [726380 ns] ERROR unexpected trigger frame: source 9, time 10912
   [747260 ns] ERROR 1 expected trigger frames did not appear, first: source 9 time 15018
   BENCH FAIL (4 mismatches)

R3: closing and reopening the FIFO read side
--------------------------------------------

Either soft reset drives ``close`` of ``cdc_fifo`` (trg_core.sv line 140). Line 117 closes the read side in the cycle that the control bit is set, and line 110 clears ``read_ready``, which the write side sees through its synchronizer. Line 112 lets ``read_ready`` return only after the synchronized input-ready (``write_open_sync``) has been seen low, and line 117 opens the read side only when it is high again. Three patches were run.

The first closes the read side one cycle late, from ``read_ready`` alone::

   --- a/rtl/cdc_fifo.sv
   +++ b/rtl/cdc_fifo.sv
   @@ -117 +117 @@
   -  assign read_open = read_ready & write_open_sync & ~close;
   +  assign read_open = read_ready & write_open_sync;

``test=resets`` passed, and so did all eleven runs. The only trace is one more word taken after each input-port soft reset in mid-traffic, within the bench's allowance::

   [390153 ns] resets: input_reset: 548 words sampled, 225 dropped, 319 taken

The unpatched copy took 318 words there.

The second lets the read side follow the write side's report alone, so the control bit no longer closes it::

   --- a/rtl/cdc_fifo.sv
   +++ b/rtl/cdc_fifo.sv
   @@ -117 +117 @@
   -  assign read_open = read_ready & write_open_sync & ~close;
   +  assign read_open = write_open_sync;

``test=resets`` failed with 12 mismatches, all in the scenarios with ``din_clk`` stopped. ``STATUS.input_ready`` (bit 9) stayed set, and the case without stale words logged two extra words. The mid-traffic scenarios passed, and each input-port reset there took 323 words where the unpatched copy took 318::

   [636753 ns] resets: acq_reset with din_clk stopped
   [648073 ns] MISMATCH  read STATUS data under mask 0x000007ff: expected 0x8 (8), observed 0x208 (520)
   [942873 ns] resets: no stale word: armed and toggling, then input_reset with din_clk stopped
   [1000553 ns] MISMATCH  read register 0x0080 data under mask 0xffffffff: expected 0x13 (19), observed 0x15 (21)
   BENCH FAIL (12 mismatches)

The third reopens the read side as soon as the control bit clears, without seeing input-ready low::

   --- a/rtl/cdc_fifo.sv
   +++ b/rtl/cdc_fifo.sv
   @@ -112 +112 @@
   -    end else if (!write_open_sync) begin
   +    end else begin

``test=resets`` failed with 19 mismatches, again only with ``din_clk`` stopped. The core read the stale words of the FIFO, which is the review's failure (50 taken of 40 sampled)::

   [648073 ns] MISMATCH  read STATUS data under mask 0x000007ff: expected 0x8 (8), observed 0x208 (520)
   [657913 ns] ERROR acq_reset: no word dropped while the FIFO was closed
   [657913 ns] ERROR acq_reset: 40 sampled words after din_clk restarted, but 0 dropped and 50 taken
   [1000553 ns] MISMATCH  read register 0x0080 data under mask 0xffffffff: expected 0x13 (19), observed 0x19 (25)
   BENCH FAIL (19 mismatches)

R4: arm refused while BIST runs
-------------------------------

``cfg_regs`` refuses the arm at line 470. The patch lets it through::

   --- a/rtl/cfg_regs.sv
   +++ b/rtl/cfg_regs.sv
   @@ -470 +470 @@
   -                  if (bist_running) begin
   +                  if (1'b0) begin

``test=log_bist`` failed with 24 mismatches. The arm written during BIST answered ``ok``, and ``STATUS`` then showed an arm pending (bit 10) instead of ``arm_refused`` (bit 8)::

   [186433 ns] log_bist: BIST passing, with reads, arm and start while it runs
   [197633 ns] ERROR write COMMAND: status expected refused, observed ok (reply 0x000000000000)
   [204353 ns] MISMATCH  read STATUS data under mask 0x0000078f: expected 0x30b (779), observed 0x60b (1547)
   BENCH FAIL (24 mismatches)

R5: level-only pattern fires once
---------------------------------

``word_rec`` fires a level-only pattern only where the run first reaches the duration (lines 144 and 145). The patch sends every pattern through the edge-term branch at line 140, which fires at every sample past the duration::

   --- a/rtl/word_rec.sv
   +++ b/rtl/word_rec.sv
   @@ -140 +140 @@
   -    if (edge_terms) begin
   +    if (1'b1) begin

``test=recognizer`` failed with 14 mismatches. The review case (channel 0 high, duration 10, step count 3) completed at sample 22 of the case, the third sample of the first pulse, instead of sample 90 in the third pulse::

   [73233 ns] recognizer: level-only pattern, duration 10, step count 3, three pulses
   [87783 ns] ERROR unexpected trigger frame: source 0, time 274
   [88570 ns] ERROR 1 expected trigger frames did not appear, first: source 0 time 342
   [94993 ns] MISMATCH  read TRIG_TIME data under mask 0xffffffff: expected 0x156 (342), observed 0x112 (274)
   BENCH FAIL (14 mismatches)

Strengthened reset run
----------------------

Two cases were added to ``test=resets`` for the two parts of R2 that it missed. Its old steady-channel case uses an acquisition reset, which in this RTL keeps the deskew history and the filter levels, and every later case arms before it uses a unit. The reference model already follows the specification in both new cases (it keeps no edge record across ``rst_n`` for a level that did not move, and the arm clears the clock records with the data records), so it was not changed.

The first case holds channel 3 at 1 while 100 words at steady levels run through a ``rst_n`` pulse of 160 ns, so ``din_clk`` keeps running. Unit 0 is then set up while stopped (clock channel 0 rising, data channel 3, setup window 4,095, hold window 0), and channel 0 rises. The first word taken after the reset primes, so the specification expects no edge on channel 3 and no setup violation. The case reads ``SH_FIRST_TIME`` and ``SH_FIRST_CHANNEL``, which keep the first violation in any acquisition state. This check has to come before any arm, because the arm clears every edge record, and no arm can execute before the first word is taken, since the FIFO reopens within 8 cycles of each clock after the reset while a ring command needs a 48-bit frame. The clock edge is then repeated armed, with step 0 on source 8, and no trigger may fire. That armed half cannot see priming.

The second case sets a hold window of 4,095 on unit 0 (clock channel 0 rising, data channel 5) and step 0 on source 9 with a count of 1. Channel 0 rises 6 samples before the arm word, or at the last sample before it, and channel 5 changes 7 samples after the arm word's sample 0, or at that sample 0. Only edges at or after the arm count, so neither data edge may flag. A clock edge and a data edge 6 samples apart follow, and the trigger frame, ``TRIG_TIME`` and ``SH_FIRST_TIME`` must show the hold violation at that data edge, so the case cannot pass with the unit idle. Note that the last word sent before an arm becomes the arm word, because a word is written into the FIFO only at the ``din_clk`` edge after the one that sampled it. The first version of the case put the clock edge in that word, and chip and model both flagged hold at the arm word's sample 0, as the specification requires. The wave before the arm was then given one more word.

The copies for these runs are worktrees of 395c616, whose rtl/, tb/, model/ and design.json are the same as at 3cd3a96. The strengthened tb/skarn_tb.sv was copied into each, design.json was cut to ``+test=resets``, and the patches above were applied one at a time. The unpatched copy passed::

   PASS  bench        6 of 6 items passed, 35 s

Taking out priming (``assign prime = 1'b0;``) now fails ``test=resets`` in the first case. The chip reports a setup violation at sample 187, the clock edge. Channel 3 is the only data channel, so the violation can only be against a false edge on it::

   [1180393 ns] resets: steady channel at 1 across rst_n with din_clk running: the first word primes and gives no edge
   [1214233 ns] MISMATCH  read register 0x0012 data under mask 0xffffffff: expected 0x0 (0), observed 0x800000bb (2147483835)
   BENCH FAIL (1 mismatches)

Keeping the clock record and hold readiness at the arm (``sh_unit`` lines 124 and 125) now fails in both placements of the second case. The chip fires at the data edge next to the arm instead of at the later pair::

   [1316393 ns] resets: clock 6 samples before the arm word, data 7 samples after its sample 0
   [1319732 ns] MISMATCH trigger frame time: expected 0x17c (380), observed 0x163 (355)
   [1340073 ns] resets: clock at the last sample before the arm word, data at its sample 0
   [1343383 ns] MISMATCH trigger frame time: expected 0x1bc (444), observed 0x19c (412)
   BENCH FAIL (8 mismatches)

The other patches run on ``test=resets`` gave the same counts as before: the arm keeping the data records 5 mismatches (now at time 310, in the case of records before a gap), the read side following the write side alone 12, and the early reopen 19. The two new cases add about 127 us of simulated time to ``test=resets`` (2,447,589 ns against 2,320,349 ns).

On the main checkout with the strengthened testbench, ``signoff run signoff/skarn_trg.toml --only design,bench,coverage -j 4`` passed, with all eleven runs taking 36 s of simulation together::

   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  bench        16 of 16 items passed, 60 s

Coverage stayed at 100% of lines (1,168 of 1,168) and branches (456 of 456). A separate run with ``--only mutants`` kept the scores at 93.3% (28 of 30) and 85% in control logic (17 of 20), with the same five survivors as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Part taken out
     - Patch
     - Run
     - Unpatched
     - Patched
     - Strengthened ``resets``
   * - R1
     - decode of the pair inside the word
     - sh_unit.sv 219
     - ``setup_hold``
     - pass
     - fail, 21 mismatches
     - not run
   * - R1
     - first data edge against the record
     - sh_unit.sv 217
     - ``setup_hold``
     - pass
     - fail, 8 mismatches
     - not run
   * - R2
     - priming after resets and gaps
     - deskew.sv 27
     - ``resets``
     - pass
     - **pass** (``overflow`` fails)
     - fail, 1 mismatch
   * - R2
     - priming after resets only
     - deskew.sv 27
     - all eleven
     - pass
     - **pass**
     - **pass**
   * - R2
     - arm clears the data records
     - edge_unit.sv 164
     - ``resets``
     - pass
     - fail, 5 mismatches
     - fail, 5 mismatches
   * - R2
     - arm clears the clock record and hold readiness
     - sh_unit.sv 124, 125
     - ``resets``
     - pass
     - **pass** (``setup_hold`` fails)
     - fail, 8 mismatches
   * - R3
     - read side closed in the same cycle
     - cdc_fifo.sv 117
     - ``resets``, then all eleven
     - pass
     - **pass**
     - **pass** (319 taken)
   * - R3
     - read side closed from the control bit
     - cdc_fifo.sv 117
     - ``resets``
     - pass
     - fail, 12 mismatches, only with ``din_clk`` stopped
     - fail, 12 mismatches
   * - R3
     - reopen after input-ready seen low then high
     - cdc_fifo.sv 112
     - ``resets``
     - pass
     - fail, 19 mismatches, only with ``din_clk`` stopped
     - fail, 19 mismatches
   * - R4
     - arm refused while BIST runs
     - cfg_regs.sv 470
     - ``log_bist``
     - pass
     - fail, 24 mismatches
     - not run
   * - R5
     - level-only pattern fires once
     - word_rec.sv 140
     - ``recognizer``
     - pass
     - fail, 14 mismatches
     - not run

What the testbench does not catch
---------------------------------

Before the change three parts passed the run that the design review table names for them: priming (R2), the arm clearing the clock record and hold readiness (R2), and the closure of the R3 read side in mid-traffic. The first two are now caught by ``test=resets``. Two parts still pass.

Priming after a reset alone (``assign prime = word_gap;``) passes the strengthened ``test=resets``. In the new case the first word written after ``rst_n`` follows dropped words and carries the gap bit, so it primes by that path. The specification calls drops after ``rst_n`` usual while ``din_clk`` runs, and the bench has no sequence in which the first word after a reset comes without a drop, so the reset term alone stays untested.

The R3 closure one cycle late (cdc_fifo.sv 117 without ``& ~close``) still passes, and the tolerance of the mid-traffic check was left as it was, so taken and dropped words may still add up to anything from 9 below to 1 above the sampled count. After the input-port soft reset the patched copy took 319 words and the unpatched one 318, with 225 of 548 dropped in both. The specification does not fix that count. A soft reset takes effect when its write executes, but the core cycle in which that happens after the frame ends is not stated, and the words discarded uncounted at the closure are bounded (at most 6) rather than given. A read side that closes one cycle late therefore shows at the pins what a chip whose write executes one core cycle later shows, and an exact count would rest on a guess. An exact check needs the interface specification to state the core cycle, counted from a pin event, in which a ring write executes. The case of an input-port reset while armed in mid-traffic could then give every word its own level pattern, so that every word is logged, and check from the log after the gap stop that no word sampled after that cycle plus the FIFO crossing was taken.

Not run
-------

The single-line patch of the clock record (``sh_unit`` line 124 alone) was not run. The patches of R1, R4 and R5 were not run again, because their runs did not change. The patched copies ran ``test=resets`` only, and coverage, mutants and gate-level simulation were not run on any copy. Gate-level simulation was not run on the main checkout either. Of the sources in the main checkout only tb/skarn_tb.sv changed, and the RTL and the reference model were not. The copies were removed after the runs.
