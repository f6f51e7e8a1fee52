SKARN-TRG interface
===================

SKARN-TRG takes two samples of each of 16 channels on a 32-bit input bus, decides a trigger, and reports the trigger's source and time on a forwarded trigger bus. You configure it, read its status and its edge log, and run memory BIST through a daisy-chained serial ring. This page gives everything that is visible at the pins and in the registers. It describes release 1.2 and notes where release 1.1 differs. It is the reference for the testbench and the reference model.

Pins
----

================= ===== ======================================================================
Pin               Dir   Function
================= ===== ======================================================================
``core_clk``      in    core clock, 137.5 MHz
``din_clk``       in    input bus clock, 100 MHz, forwarded with ``din``
``din[31:0]``     in    ``din[c]`` is sample 0 and ``din[16+c]`` is sample 1 of channel c
``rst_n``         in    chip reset, active low, asynchronous assertion
``test_mode``     in    scan test mode, 0 in normal operation
``scan_en``       in    scan shift enable, 0 in normal operation
``ring_clk``      in    ring clock, 25 MHz at most
``ring_frame``    in    ring frame, high while a frame shifts
``ring_din``      in    ring serial data in
``ring_dout``     out   ring serial data out
``trg_clk``       out   trigger bus clock, ``core_clk`` divided by 2
``trg_data[6:0]`` out   trigger bus data
================= ===== ======================================================================

The three input clocks are mutually asynchronous. Sample 0 is the earlier sample of a word.

Samples, words and time
-----------------------

A word is one capture of ``din``, two samples of every channel. The core takes at most one word per ``core_clk`` cycle, and the time base advances by one for every word that the core takes. The time base is 28 bits wide and wraps. It is cleared when the acquisition reset ends (see Resets). A gap in the input does not clear it.

The time of sample s (0 or 1) of the word with time T is the 29-bit value 2T + s. Every time reported by the chip (trigger time, first violations, log words) is in these units. A sample time ``t`` refers to the channels' levels after deskew and glitch filtering.

Signal processing
-----------------

Processing runs on every word that the core takes, whether acquisition is armed or not, so that deskew and filter histories always hold real data.

Priming
~~~~~~~

The first word taken after the acquisition reset ends, and every word that carries the gap bit (see Input port), primes the pipeline: every history (deskew, glitch filter, previous level) is loaded with that word's sample 0 levels. A priming word therefore produces no edge at sample 0; its sample 1 can hold an edge.

Deskew
~~~~~~

``DESKEW`` gives each channel a delay d of 0 to 15 samples. The deskewed level of channel c at sample time t is its input level at sample t - d. Before a channel has seen d samples since priming, the primed level is used.

Glitch filter
~~~~~~~~~~~~~

``GLITCH`` gives one width W of 0 to 15 samples for all channels. The filtered level f(t) of a channel takes the value v when the deskewed level x has been v at each of the samples t - W to t, and otherwise keeps f(t - 1). Pulses of W samples or fewer are therefore removed, and every edge that passes appears W samples after it appeared at the filter's input. At W = 0 the filter passes every sample unchanged.

Edges
~~~~~

Channel c has a rising edge at sample t when f(t - 1) = 0 and f(t) = 1, and a falling edge when f(t - 1) = 1 and f(t) = 0. Sample t - 1 of sample 0 is sample 1 of the previous word taken.

Setup and hold units
~~~~~~~~~~~~~~~~~~~~

There are ``SH_UNITS`` units (3 in this design). Unit u takes channel ``SH_CONTROL[u].clock_channel`` as a bus clock, on its rising edges (``edge`` = 0) or falling edges (``edge`` = 1). The other channels that are set in ``CHANNEL_ENABLE`` are its data channels. A unit with ``enable`` = 0 reports nothing. Windows S (setup) and H (hold) are 0 to 4,095 samples.

Only edges at or after the arm count: arming clears every edge record. An edge more than 4,095 samples old is forgotten.

* Setup violation at sample c: the unit's clock has an edge at c, and some data channel's last edge at a sample d <= c satisfies c - d < S. The violation is reported at sample c. With S = 0 there are no setup violations. A data edge at the clock's own sample (d = c) is a setup violation whenever S >= 1.
* Hold violation at sample d: some data channel has an edge at d, the unit's clock has its last edge before d at a sample c, that data channel has no edge at any sample e with c < e < d, and d - c < H. The violation is reported at sample d. With H <= 1 there are no hold violations, since d - c >= 1.

The unit gives two event bits per word, setup flags for sample 0 and sample 1, and two more for hold. Both samples of one word can flag. A unit's clock channel has at most one active edge per word, because one polarity is taken.

``SH_FIRST_TIME[u]`` and ``SH_FIRST_CHANNEL[u]`` hold the first violation since the last arm, reset or acquisition reset, in any acquisition state: its sample time, channel and kind. Within one word the earlier sample wins, then setup before hold, then the lower channel.

Word recognizers
~~~~~~~~~~~~~~~~

Each of the eight recognizers r has a 3-bit term per channel (``REC_TERMS``) and a 16-bit duration D (``REC_DURATION``):

====== ================ ===================================================
Code   Term             Matches at sample t when
====== ================ ===================================================
0      don't care       always
1      low              f(t) = 0
2      high             f(t) = 1
3      rising           rising edge at t
4      falling          falling edge at t
5      either edge      either edge at t
6, 7   reserved         never
====== ================ ===================================================

Codes 1 and 2 are level terms, 3 to 5 edge terms. Let L(t) be true when every level term matches at t (true when there are none), and let the run R(t) be the number of consecutive samples ending at t at which L holds (0 when L(t) is false). The count R starts from 0 at the arm and saturates at 65,536.

* With at least one edge term, the recognizer fires at every sample t at which every edge term matches, L(t) holds, and R(t) >= D + 1.
* With level terms only, or no terms at all, it fires once, at the sample where R(t) = D + 1 is first reached, and can fire again only after L has stopped matching.

Sequencer
~~~~~~~~~

The sequencer has eight steps, 0 to ``SEQ_CONTROL.last_step``. Step s waits for ``SEQ_STEP[s].count`` occurrences of its source (a count of 0 acts as 1):

======== ==================================================================
Source   Event
======== ==================================================================
0 to 7   recognizer 0 to 7
8 + 2u   setup violation of unit u
9 + 2u   hold violation of unit u
15       never as a step's source, and the source of a forced trigger (see Force)
others   never (unit numbers beyond ``SH_UNITS`` included)
======== ==================================================================

Each word gives each source two bits, one for each sample. The step's counter adds 0, 1 or 2 and completes when it reaches the count. The sequencer moves at most one step per word: events in the word that completed a step count only toward that step, and the next step counts from the following word. The count completes at sample 0 when the counter had reached count - 1 before the word and sample 0 holds the event, otherwise at sample 1.

When the last step completes, the sequencer triggers. A step at or beyond ``SEQ_CONTROL.last_step`` counts as the last, which matters when you lower ``last_step`` below the current step. The trigger time is the sample time at which that count completed, and the trigger source is the last step's source code. The trigger is reported on the trigger bus and in ``TRIG_TIME`` and ``TRIG_SOURCE``. A force command also makes the sequencer trigger (see Force).

Acquisition
-----------

=========== ===== ===========================================================================
State       Code  Meaning
=========== ===== ===========================================================================
stopped     0     after reset, a stop command, or a gap; the sequencer is idle, logs hold
armed       1     the sequencer runs, every log is written
post        2     the trigger has fired; logs are written for ``POST_COUNT`` more words
frozen      3     logging has ended; the logs hold their contents until the next arm
=========== ===== ===========================================================================

An arm command, taken in any state, is carried with the first word that the core takes after the command executes. That word is the first one that counts: when it reaches each unit, the edge records, the recognizer runs, the sequencer's counters and step, the first violations, ``TRIG_TIME``, ``TRIG_SOURCE``, and every log's pointer and wrap flag are cleared, and acquisition enters armed. Until then ``STATUS.arm_pending`` is set and ``STATUS.state`` keeps its old value. Words taken before that word never count, even if they are still in the pipeline.

In armed, a trigger enters post. Post counts the words taken after the trigger word and enters frozen after ``POST_COUNT`` of them (at once with ``POST_COUNT`` = 0). The trigger word itself is logged.

An arm word that also carries the gap bit arms: the arm wins. A gap word that finds acquisition frozen or stopped changes nothing but the priming.

A stop command enters stopped from any state at once, and cancels a pending arm. Words still in the pipeline are then not logged, so a stop that meets the trigger word can keep its trigger (frame, ``TRIG_TIME``, ``TRIG_SOURCE``) and still leave that word out of the log. A word with the gap bit, taken in armed or post, is not logged, counts toward no step, enters stopped and sets ``STATUS.gap``. An arm command while BIST runs is refused (see BIST).

Force
~~~~~

A force command (``COMMAND`` bit 4) ends an armed acquisition with a trigger from the host, for a force-trigger key or for an auto mode that triggers when no condition has fired within a time-out. Release 1.2 has the command. Release 1.1 ignores bit 4 and answers ``ok``, so read ``ID`` to tell the two apart (see Registers).

A force that is taken waits in the sequencer. It acts on the first word that reaches the sequencer after the command executes, if acquisition is still armed, and that word triggers at its sample 0 with source 15.

================================================================================== =====================================================================================================================================
Case                                                                               Outcome
================================================================================== =====================================================================================================================================
force in armed with no arm pending                                                 Reply ``ok``. The next word that the sequencer takes while still armed triggers, with source 15 and the time of that word's sample 0.
force in stopped, post or frozen, with an arm pending, or while BIST runs          Reply ``refused``. Nothing else changes, and no status bit is set.
force while an earlier force waits                                                 Reply ``ok``, with no further effect.
the word that the force meets also completes the last step                         The step's trigger stands with its own source and time, and the force is spent.
armed ends before a word comes (stop, gap word, trigger, ``acq_reset``, ``rst_n``) The force is dropped. A word with the gap bit stops acquisition as usual and does not trigger.
arm while a force waits                                                            The force is dropped, and the arm acts as usual.
================================================================================== =====================================================================================================================================

A forced trigger is an ordinary trigger from then on. ``TRIG_TIME`` holds the forced word's sample 0 time, ``TRIG_SOURCE`` reads 15 with valid set, and the trigger bus sends the six-beat frame with source 15 in beat 0. Acquisition enters post and counts ``POST_COUNT`` words, the logs are written as after any trigger, and the first beat is loaded exactly 8 core cycles after c0 of the forced word. Source 15 names no event, because the sources of the three setup and hold units end at 13. A step on source 15 therefore never completes, and ``TRIG_SOURCE`` reads 15 only after a force.

The force does not travel with a word as the arm does, so in mid-traffic you cannot choose the forced word. A word reaches the sequencer 7 core cycles after c0. The command executes after the frame that carries it ends and before its reply is back, at most 8 ``ring_clk`` cycles later (see Ring). The forced word therefore reaches the sequencer after that frame ends, and the word taken just before it reaches the sequencer no later than 8 ``ring_clk`` cycles after the frame ends. With no word on its way (FIFO empty, input quiet), the forced word is the next word that the core takes. Note that the word sampled at the last ``din_clk`` edge is still on its way, because it is written into the FIFO only at the next edge (see Input port).

While no word comes (``din_clk`` stopped, FIFO empty), the force waits. No status bit shows a waiting force, and you see it act when ``STATUS.state`` leaves armed.

Edge log
--------

Log k (0 to 7) records channels 2k and 2k + 1. In armed and post, every word in which either channel has an edge at sample 0 or sample 1 is written to log k at its pointer, which then advances. After address 255 the pointer wraps to 0 and the log's wrap flag is set. The oldest entry is at address 0 when the wrap flag is clear, and at the pointer when it is set.

=========== ==================================================
Bits        Log word
=========== ==================================================
31:4        word time T
3           channel 2k + 1, sample 1 (filtered level)
2           channel 2k + 1, sample 0
1           channel 2k, sample 1
0           channel 2k, sample 0
=========== ==================================================

Log reads (address window ``LOG``) answer status ``ok`` only while acquisition is stopped or frozen and BIST is not running; otherwise they answer ``busy`` with data 0 and change nothing. A log read therefore never meets a log write or BIST on one memory port.

BIST
----

A ``bist_start`` command runs March C- with a solid and a checkerboard background on all eight memories at once. It is taken only in stopped or frozen with no arm pending; otherwise it is refused: the reply status is ``refused`` and ``STATUS.bist_refused`` is set. While BIST runs, an arm command is refused in the same way and sets ``STATUS.arm_refused``. ``LOG_POINTER`` reads 0 from the BIST start on, and BIST ends with every log empty, ``STATUS.bist_done`` set, and ``BIST_RESULT`` holding the failing memories. A start while BIST runs is ignored with status ``ok``. A reset of the ``core_clk`` domain during BIST ends it and leaves the results clear, but ``acq_reset`` and ``input_reset`` do not affect BIST.

Input port
----------

The input port samples ``din`` on the rising edge of ``din_clk`` and writes each word into an 8-word FIFO that crosses into the ``core_clk`` domain. The write side sees reads through a synchronizer, so it counts a word as waiting until the third ``din_clk`` edge after its read. A word that finds 8 words waiting, or the FIFO closed (see Resets), is dropped. Every drop increments ``DROP_COUNT`` (16 bits, wrapping), which only ``rst_n`` clears. The first word written after any drop carries the gap bit. A word with the gap bit primes the pipeline, and stops an armed acquisition (see Acquisition).

The FIFO crossing is fixed. A word sampled on ``din_clk`` rising edge k is written into the FIFO at edge k + 1. When the FIFO holds no earlier word, the word reaches the FIFO output register (cycle c0) at the third ``core_clk`` rising edge strictly after ``din_clk`` edge k + 1, otherwise one core cycle after the word before it, or at its own third edge if that is later. An edge of the other clock at the same instant counts as before.

Trigger bus
-----------

``trg_clk`` runs at half the ``core_clk`` rate. ``trg_data`` changes only on the ``core_clk`` rising edge 1.5 core cycles before a rising edge of ``trg_clk``, and you sample it on that rising edge of ``trg_clk``. The bus is all zero when idle. A trigger frame is six beats, one ``trg_clk`` period each:

====== =============== ====================================================
Beat   ``trg_data[6]`` ``trg_data[5:0]``
====== =============== ====================================================
0      1               {0, source[4:0]}
1      0               trigger time [5:0]
2      0               trigger time [11:6]
3      0               trigger time [17:12]
4      0               trigger time [23:18]
5      0               {0, trigger time [28:24]}
====== =============== ====================================================

The first beat is loaded exactly 8 core cycles after c0 of the word that holds the trigger sample. When that edge does not fall 1.5 cycles before a ``trg_clk`` rising edge, ``trg_clk`` holds its level for one more core cycle, so one ``trg_clk`` period lasts three core cycles. No ``trg_clk`` period is ever shorter than two core cycles, and no high or low phase shorter than one.

A frame occupies the bus for 14 core cycles, from the edge that loads its first beat until its return to zero has been sampled: the last beat loads 10 core cycles after the first and is sampled 1.5 cycles later, and the zero loads 12 cycles after the first beat and is sampled at 13.5. Between two frames, ``trg_data`` is therefore zero at one ``trg_clk`` rising edge at least. A trigger whose first beat would load less than 14 core cycles after the first beat of the frame on the bus sends no frame, and that frame is sent whole. The acquisition still takes such a trigger, and ``TRIG_TIME`` and ``TRIG_SOURCE`` report it as usual. Every frame that is sent keeps the fixed latency.

Figures
~~~~~~~

Both figures are measured at the pins.

* ``trigger_latency_cycles``: the number of ``core_clk`` cycles from c0 of the trigger word, found as stated under Input port from the ``din_clk`` edge that sampled it, to the ``core_clk`` edge that loads the first beat, which is 1.5 core cycles before the ``trg_clk`` rising edge at which beat 0 is sampled. It is 8 at every deskew and glitch width setting; the specification's limit is 12 at zero deskew and glitch width.
* ``cycles_per_word``: with ``din_clk`` faster than ``core_clk``, so that the FIFO never runs empty, two successive triggers at word times T1 and T2 (T2 - T1 >= 2,000, one arm each) give (E2 - E1) / (T2 - T1), where E1 and E2 are the ``core_clk`` edges that load their first beats, counted in core cycles. Both window ends are first-beat edges, so the fixed latency cancels. The target is 1.0.

Ring
----

While ``ring_frame`` is high, each rising edge of ``ring_clk`` shifts ``ring_din`` into the low end of a 48-bit shift register, and ``ring_dout`` is the register's high end (bit 47). Chips chain by joining ``ring_dout`` to the next chip's ``ring_din``; a frame holds 48 bits for each chip, and the first 48 bits sent reach the last chip of the chain. Send the most significant bit first, and sample ``ring_dout`` on each rising edge of ``ring_clk``, before it shifts. ``ring_frame`` and ``ring_din`` change between rising edges of ``ring_clk``.

=========== ==========================
Bits        Command
=========== ==========================
47          1 for a write, 0 for a read
46:32       register address
31:0        write data (ignored in a read)
=========== ==========================

A frame ends at the first rising edge of ``ring_clk`` at which ``ring_frame`` is low. The chip then executes the command that it holds, but only if the frame held a non-zero multiple of 48 bits and began after the ring domain left reset. Otherwise it answers ``frame error`` and changes nothing.

Each frame's end loads the register with a ``busy`` reply. When the command's reply comes back from the core while ``ring_frame`` is still low, it replaces the ``busy`` reply; the next frame then shifts it out. A reply is never loaded while ``ring_frame`` is high, and a late reply is discarded. Keep ``ring_frame`` low for at least 8 ``ring_clk`` cycles between frames, long enough for the round trip. A frame that ends while the previous command is still in the core is not executed, and answers ``busy``.

=========== ====================
Bits        Reply
=========== ====================
47:45       status
44:32       0
31:0        read data (0 for a write and for any status but ``ok``)
=========== ====================

====== =============== =============================================================
Status Name            Meaning
====== =============== =============================================================
0      ``ok``          done
1      ``busy``        the previous frame's reply was not back yet (that command can still execute); or not executed: command too close, or log access while running or in BIST
2      ``not ready``   not executed: the core domain is in reset
3      ``frame error`` not executed: bit count not a non-zero multiple of 48, or frame began in reset
4      ``bad address`` not executed: no register at that address, or a write to a read-only one
5      ``refused``     not executed: BIST start while armed or post, arm while BIST runs, force outside armed or with an arm pending
====== =============== =============================================================

Registers
---------

Addresses are 15-bit word addresses. Unused bits read 0 and are ignored on write.

========= ===================== ==== ============================================================
Address   Name                  Type Fields
========= ===================== ==== ============================================================
0x0000    ``ID``                RO   0x534B0002 in release 1.2 (0x534B0001 in release 1.1)
0x0001    ``CONTROL``           RW   [0] acq_reset, [1] input_reset
0x0002    ``COMMAND``           WO   [0] arm, [1] stop, [2] bist_start, [3] clear_status, [4] force; reads 0
0x0003    ``STATUS``            RO   see below
0x0004    ``DROP_COUNT``        RO   [15:0] words dropped since ``rst_n``
0x0005    ``TIME``              RO   [27:0] time base (up to 3 words taken last are not yet counted)
0x0006    ``TRIG_TIME``         RO   [28:0] trigger time
0x0007    ``TRIG_SOURCE``       RO   [4:0] source, [8] valid
0x0008    ``POST_COUNT``        RW   [15:0]
0x0009    ``DESKEW_LOW``        RW   [4c+3:4c] delay of channel c, c = 0 to 7
0x000A    ``DESKEW_HIGH``       RW   [4c+3:4c] delay of channel c + 8
0x000B    ``GLITCH``            RW   [3:0] width W
0x000C    ``CHANNEL_ENABLE``    RW   [15:0] data channels of the setup and hold units
0x0010+4u ``SH_CONTROL``        RW   [3:0] clock_channel, [4] edge, [5] enable
0x0011+4u ``SH_WINDOWS``        RW   [11:0] setup window S, [27:16] hold window H
0x0012+4u ``SH_FIRST_TIME``     RO   [28:0] sample time, [31] valid
0x0013+4u ``SH_FIRST_CHANNEL``  RO   [3:0] channel, [4] kind (0 setup, 1 hold)
0x0040+4r ``REC_TERMS_LOW``     RW   [3c+2:3c] term of channel c, c = 0 to 7
0x0041+4r ``REC_TERMS_HIGH``    RW   [3c+2:3c] term of channel c + 8
0x0042+4r ``REC_DURATION``      RW   [15:0] D
0x0060+s  ``SEQ_STEP``          RW   [15:0] count, [19:16] source
0x0068    ``SEQ_CONTROL``       RW   [2:0] last_step
0x0070    ``BIST_RESULT``       RO   [7:0] failing memories, [15:8] 0
0x0080+k  ``LOG_POINTER``       RO   [7:0] pointer, [8] wrap
0x4000    ``LOG``               RO   log k, address a at 0x4000 + 256k + a
========= ===================== ==== ============================================================

Unit numbers u run from 0 to ``SH_UNITS`` - 1, recognizers r from 0 to 7, steps s from 0 to 7 and logs k from 0 to 7; any other address answers ``bad address``. All RW registers reset to 0, so after reset no unit is enabled and every recognizer term is don't care.

Write the configuration while acquisition is stopped or frozen. In every state a configuration write takes effect at a word that the host cannot choose, and ``SH_FIRST_TIME`` can show it, because the units report violations in every state. A step's source and count are taken when the sequencer enters the step, and ``SEQ_CONTROL`` is read on every word. ``POST_COUNT`` is taken at the trigger word, so a write in post applies from the next trigger.

``COMMAND`` bits act once, in the order clear_status, then the first of stop, arm, bist_start and force that is set. The others of those four are ignored. Release 1.1 has no force and ignores bit 4.

``STATUS`` fields:

====== =================== ===================================================================
Bits   Name                Meaning
====== =================== ===================================================================
1:0    state               acquisition state code
2      gap                 acquisition stopped on a gap word; cleared when the arm word arms
3      overflow            a word was dropped since ``rst_n`` or clear_status
4      bist_running
5      bist_done           BIST finished since its last start; cleared by clear_status
6      bist_fail           BIST found a faulty memory; cleared by the next start
7      bist_refused        a BIST start was refused; cleared by clear_status
8      arm_refused         an arm was refused; cleared by clear_status
9      input_ready         the FIFO is open on both sides
10     arm_pending         an arm waits for its first word
====== =================== ===================================================================

Resets
------

``rst_n`` asserts the reset of all three clock domains at once. Each domain leaves reset on its own clock, two cycles after ``rst_n`` rises, so a domain whose clock is stopped stays in reset while the others run. Hold ``rst_n`` low for at least 4 cycles of the slowest running clock (160 ns at a 25 MHz ring clock); this clears every clock's pipeline and handshake.

=================== ================================================================================
Reset               Effect
=================== ================================================================================
``core_clk`` domain registers to 0, acquisition stopped, BIST ended, time base 0, FIFO closed on the read side
``din_clk`` domain  input register and FIFO write side, FIFO closed on the write side; ``DROP_COUNT`` only by ``rst_n``
``ring_clk`` domain shift register, bit counter and command state; a frame that began before the reset ended is not executed
``acq_reset``       while set: acquisition stopped, time base held at 0, sequencer, edge records, log pointers, ``TRIG_TIME``, ``TRIG_SOURCE``, ``STATUS.gap`` and first violations clear, FIFO closed; configuration kept
``input_reset``     while set: FIFO write side in reset and FIFO closed, words dropped and counted; configuration kept
=================== ================================================================================

No port accepts a transfer while the logic behind it is in reset.

Setting ``acq_reset`` cancels a pending arm, and an arm written while it is set answers ``ok`` and is dropped. Words that meet the closed FIFO while it reopens after any reset count as drops, so ``DROP_COUNT`` and ``STATUS.overflow`` are usually non-zero after ``rst_n`` while ``din_clk`` runs, and the first word written carries the gap bit.

* The FIFO is open only while both sides are out of reset and neither soft reset is set. When either side resets, or either soft reset is set, the read side closes at once, both pointers return to 0, and the FIFO reopens only after the write side has reported reset and then ready again through its synchronizer. Words written before the closure are never read.
* While the core domain is in reset, the ring answers every command ``not ready`` and sends nothing to the core. A command toggle left over from before a core reset is never executed.
* A frame that began before the ring domain left reset answers ``frame error``. The ring domain must see ``ring_frame`` low at one rising edge of ``ring_clk`` after it leaves reset, so the first frame may begin after the third rising edge of ``ring_clk`` that follows the rise of ``rst_n``, and its first bit is taken at the fourth.
* Words that are in the FIFO when it closes, or reach it before the write side sees the closure, are discarded without being counted as drops: at most 6 words.

Minimum lengths: ``acq_reset`` and ``input_reset`` take effect when their write is executed; each should stay set until a later frame clears it. The FIFO reopens within 8 ``din_clk`` cycles plus 8 ``core_clk`` cycles after the last of the resets ends, while both clocks run.

Scan test
---------

With ``test_mode`` = 1 every domain is clocked by its own pin clock, ``rst_n`` reaches every flip-flop directly, scan inputs are taken from ``din`` and scan outputs drive ``trg_clk``, ``trg_data`` and ``ring_dout``. The chains are listed in the integration notes. ``scan_en`` = 1 shifts. Keep ``test_mode`` and ``scan_en`` at 0 in normal operation.
