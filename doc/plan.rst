SKARN-TRG implementation plan
=============================

SKARN-TRG is the trigger chip of a 16-channel mixed-signal scope. A front-end chip forwards two samples of every channel on a 32-bit bus at 100 MHz. SKARN-TRG aligns the channels, filters glitches, finds edges, checks setup and hold between channels, matches patterns, and runs an eight-step sequencer that decides the trigger. It reports the trigger's source and sample time on a forwarded trigger bus, and keeps the latest edges of every channel pair in eight SRAMs. A serial ring configures it, reads the log and runs memory BIST. The chip is one flat level, ``skarn_trg``, with its 67-pad ring, built on IHP SG13G2 and signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast corner.

The pins, registers, frames and behaviour are specified in the interface specification. This page gives the implementation: clocks, pipeline, memories, floorplan, power grid and the budgets behind them.

Clocks and modes
----------------

============ ================ ================================ ===========
Clock        Source           ``func``, ``bist``               ``shift``
============ ================ ================================ ===========
``core_clk`` pad, north       7.2727 ns (137.5 MHz)            40 ns
``din_clk``  pad, west        10 ns, forwarded with ``din``    40 ns
``ring_clk`` pad, north       40 ns                            40 ns
``trg_clk``  ``core_clk`` / 2 14.5454 ns, generated on its pin not a clock
============ ================ ================================ ===========

The three pad clocks are mutually asynchronous. ``trg_clk`` comes from one flop on the falling edge of ``core_clk``, so its rising edge falls midway between two core edges, and the flop stays out of scan. Uncertainty is 0.22 ns for setup and 0.05 ns for hold in every mode.

The ``core_clk`` tree clusters its registers by up to eight within 60 um, because the Liberty fanout limit of 8 holds on clock nets too. Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` hang on one twin of the nearest flop's leaf buffer, and each of the 45 clock gates hangs on a twin of its own. The 867 configuration registers behind the gates come one gate and up to three buffers of the gate's own tree after the other registers, 0.56 ns later on average at the slow corner on the tree stage's estimates, which sign-off's clock checks allow.

* ``func``: normal operation, ``test_mode`` and ``scan_en`` held at 0 by case analysis.
* ``shift``: scan shift, ``test_mode`` = 1, ``scan_en`` timed as an input, every clock at 25 MHz.
* ``bist``: as ``func``, with the SRAMs held on their BIST port by case analysis on the BIST enable.

Units and pipeline
------------------

The core takes at most one word per ``core_clk`` cycle. The front end supplies one word every 1.375 core cycles on average, so most cycles carry a word and the rest a bubble. Every stage passes a valid bit with its data and never stalls, so the latency is fixed.

===== ============================ ===============================================================
Cycle Unit                          Work
===== ============================ ===============================================================
      ``in_port``                   captures ``din`` on ``din_clk``, writes the 8-word FIFO
c0    ``cdc_fifo``                  FIFO output register, arm tag
c1    ``deskew``                    0 to 15 samples per channel from a 17-sample history, priming
c2    ``edge_unit``                 glitch filter, one width for all channels
c3    ``edge_unit``                 edges, sample times, last-edge records, time base
c4    ``sh_unit``, ``word_rec``     clock-edge time copied beside each compare bank, operand select; pattern terms
c5    ``sh_unit``, ``word_rec``     30 window compares to flags; duration qualifier to event
c6    ``sequencer``                 events aligned and registered, two bits per source
c7    ``sequencer``                 one step a cycle, occurrence counters, trigger and its time
c8    ``trg_out``                   trigger bus register, first beat
===== ============================ ===============================================================

The trigger latency from c0 to the first beat is 8 cycles, against the specification's limit of 12. The four spare cycles are kept for retiming during closure. The bench measures 8 in every trigger of its runs (``bench_trigger_latency_cycles``, sign-off run of commit f5953ff).

Compare bank
~~~~~~~~~~~~

Each ``sh_unit`` keeps its own record of the clock channel's last active edge, because the shared records hold either polarity. Setup needs one compare per data channel: the clock edge's sample against the window bound and the channel's last edge. A record is valid for at most 4,095 samples, so the compares work on the low 14 bits of the sample time, modulo 2^14, and are exact. Hold needs no compare per channel: the distance from the clock record to a data edge depends only on the sample that holds the edge, so two compares per unit (one for each sample) serve all channels, with a bit per channel that says whether the channel has moved since the clock edge. A clock edge at sample 0 with a data edge at sample 1 gives a hold violation at sample 1 whenever the window exceeds 1, so both samples of one word can flag. The bank has 16 lanes, with the clock channel's lane masked, which costs less than the multiplexers that would map 15 lanes.

Size
----

``SH_UNITS`` moves the size most. The flat netlist has about 25,300 logic cells with two units and 27,700 with three (buffers, ties, pads and SRAMs aside), against the planned 31,000, so ``SH_UNITS`` is 3. Counts by unit, from the hierarchical mapping of ``make synth`` (slow corner, commit 697eafe):

=============== ======= ==================
Unit            Cells   Plan's estimate
=============== ======= ==================
``in_port``     217     1,000 with FIFO
``cdc_fifo``    1,875
``deskew``      2,517   1,200
``edge_unit``   4,595   2,500
``sh_unit``     3,334   4,500 each, 3 units
``word_rec``    715     600 each, 8 units
``sequencer``   1,586   1,500
``edge_log``    2,166   2,000
``mbist``       605     1,200
``ring_if``     496     5,500 with cfg_regs
``cfg_regs``    3,345
``trg_out``     259     800 with rst_ctrl
=============== ======= ==================

The flat netlist for placement holds 35,664 cells, 27,731 of them logic cells.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The input rate is 100 M words per second and the core takes up to 137.5 M, so the FIFO only fills when ``core_clk`` stops or runs slower than ``din_clk``. Eight words cover the crossing's round trip (two synchronizer flops on each side plus the write and read registers) with margin.

Memories
--------

The edge log is eight ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros (416.64 by 118.78 um each) behind ``log_ram``, one for each channel pair. The read clock-to-output is 5.13 ns at the slow corner, so read data goes straight into a register beside each macro. Logging writes at most one word per macro per cycle. BIST (March C-, solid and checkerboard) runs on all eight at once through the BIST port; A_CLK and A_BIST_CLK share one ungated leaf of the core tree.

Floorplan
---------

The core is square. Its side C is set so that the final routed layout holds 53% utilization (standard cells, without fill and decap, plus the SRAMs, over the core area). The plan's estimate is 600,000 um2 of cells with scan, 90,000 um2 more for the tree, repair and hold cells on the SRAM inputs, and 395,900 um2 of SRAM:

   C = sqrt((600,000 + 90,000 + 395,900) / 0.53) = 1,431 um

The pad ring takes 180 um of I/O cell, 70 um of bond pad and 70 um of seal-ring offset on each side, and the core ring about 40 um, so the die side is about C + 720 um = 2,150 um. Seventeen pads a side need about 2,000 um, so the die is set by the core.

The derivation below set the outline, which is frozen from then on: flow/settings.mk gives the core side (``CORE_SIDE_UM``) and the die side (``DIE_SIDE_UM``), and the floorplan stage takes them as they are. The first routed run (commit 1d212b1) held 1,016,500 um2 of cells and SRAMs, 51.4% of a core of 1,406.40 by 1,406.16 um that an allowance of 90,000 um2 had sized, so the growth from the synthesized cells with scan twins to the routed layout is 60,000 um2. With that allowance, the netlist of commit 31299f5 (495,734 um2 of cells, 68,599 um2 for the scan twins of 4,726 flops) and 395,908 um2 of SRAM give:

   C = sqrt(1,020,241 / 0.53) = 1,387.4 um

set on the site and row grids to 1,391.04 by 1,391.04 um (1,934,992 um2). The die is 2,116.80 um a side, an outline of (0, 0) to (2,116.80, 2,116.80) um and 4,480,842 um2. The final routed layout of that floorplan holds 53.3% (636,259 um2 of cells and 395,908 um2 of SRAM, sign-off run of commit 298f04c).

The floorplan stage still sums the netlist as above and prints the utilization that it estimates on the frozen core (52.7% for the netlist of commit 31299f5). It stops with an error when that estimate lies more than 2.0 points from 53%, the same tolerance as the layout check's utilization item, since the outline then no longer suits the netlist and would have to be derived again. It also stops when the core side is off the site grid or the die leaves the pad ring less than its 362.88 um margin. ``make check_outline_cases`` runs the stage on two bad netlists in tests/cases, one grown by a copy of every fifth cell (58.6%) and one without an SRAM (50.2%), and each must stop on that error; CI runs it.

The north-east corner of the core, C/5 each way, is kept free of cells, routing and straps for the wafer-sort process monitor. The input port and FIFO write side sit in the south-west corner by ``din_clk`` and both input rows. The edge pipeline runs from there toward the middle, where the compare banks and recognizers sit together, with the sequencer east of them and ``trg_out`` by the trigger pads in the middle of the east edge. The SRAMs stand along the north edge in two columns of four, pins facing south, from a 60 um channel at the west edge; each row stands over a 50 um channel for its log writers, read registers and hold cells. ``ring_if`` sits in the column between the SRAM block and the keep-out. A 40 um corridor between the two SRAM columns carries the nets of the log channels south; without it global routing overflowed over the macros, which block Metal2 and Metal4. The block is then 933.6 um wide and leaves 179.0 um to the keep-out.

Power grid
----------

Current enters only from the north and east pads. The core ring on TopMetal1 and TopMetal2 joins every core supply pad. Each net's ring is 12 um wide, and the two stand 5 um apart, 3 um outside the core: the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (runs/drc_tm2_wide_space.rst). The ring's north and south sides are on TopMetal2, with ``VDD`` outside ``VSS``, and so are the pad connections that the grid generator draws there, which it stops 2 um short of the ring. The flow therefore extends each ``VDD`` connection into the ``VDD`` ring and links each ``VSS`` connection on TopMetal1, under the ``VDD`` ring, to the ``VSS`` ring (flow/pad_links.tcl). Each core ``VDD`` pad also gets a strap of its own from its TopMetal2 pin to the ring, 10 to 30 um wide, since the generator draws none under the pad's TopMetal2 obstruction. Without these shapes the north pairs beyond the north-west corner fed the core only along the pad ring. TopMetal2 straps run east to west and TopMetal1 straps north to south over the whole core except the keep-out. Metal5 straps run east to west, dense over the SRAMs, whose Metal4 supply pins they cross, and sparse over the logic, where the compare banks need Metal5 tracks. Metal1 rails follow the rows and join the core ring on its west side only. Joined on the east side too, the rails nearest the east pads would carry their rows' current along Metal1 into the ring, which puts a rail end at 0.855 of the DC limit at 1.25 times peak power, so the grid stage takes those joints off after the generator has drawn them. The west joints stay, because the rows in the channel west of the SRAMs have no ``VDD`` strap of their own (runs/peak_power_grid.rst).

Peak power is that of the workload's sustained load, between the ``peak_start_ns`` and ``peak_end_ns`` figures that the workload prints, and sign-off measures power, drop and the supply maps' currents over that window. The specification allows 2% static drop per rail at 1.25 times peak power, which is 1.6% at the peak itself. It is shared as 0.3% in the pads and ring, 0.8% in the TopMetal mesh and 0.5% in Metal5, the via stacks and the rails. The far point from the supply is the south-west corner, where the input port sits. Every strap, via and pad connection is held under 70% of the technology LEF's DC limit at 1.25 times the peak current. The supply maps (``make power_maps``) hold each of them to that limit from sign-off's per-segment currents, and ``make power_maps_cases`` shows the check failing on eight bad inputs: a strap and the pad connections over the limit, a segment off the grid, a cut line, a missing table, a pin above the supply, and a supply pad without current or with a twentieth of it. A supply pad that carries less than a quarter of the even share (the pads' total over their number) fails the maps, since its connection to the ring is then taken as broken.

The maps report the Metal1 pin shapes of standard cells without judging them, because the specification's limit names straps, vias and pad connections. Sign-off's solver joins every rectangle of a cell's supply pin to one node, so the rail current of a row runs through the cells and gathers in the fingers where two cells' links meet, most of all beside decap cells, which have four to six rectangles per pin and draw no current. In the sign-off run of commit 93277a3, the worst cell pin reads 0.686 of the DC limit at 1.25 times the peak on ``VSS``, in the ``VSS`` pin of the decap cell ``FILLER_242_140`` (``sg13g2_decap_8``, Metal1 at 433.15, 1,277.65 um), and 0.536 on ``VDD``, in the decap cell ``FILLER_2_2020`` (1,335.61, 373.88 um). On the layout of commit ae21bc5 the ``VSS`` figure was 0.835, above the 0.70 bar, which the maps do not apply to cell pins. On release 1.1's layout, with fill cells in place of the decap cells, the worst cell pins fell from 0.738 and 0.611 to 0.336 and 0.390, and the worst judged Metal1 rail from 0.531 to 0.317 (run record "Cell pin shapes in the supply maps").

Decoupling
~~~~~~~~~~

At the workload's peak, 92.8 mW, 11.0 mW is the pads' own, so the core grid carries 81.8 mW, 0.50 nC at 1.2 V in each 7.27 ns cycle (0.56 nC if the whole 92.8 mW is counted). The clock tree takes 31.6 mW of it, 0.19 nC drawn at the rising edge (sign-off run of commit 93277a3). The grid and pads deliver the average, and the charge of the fast edges comes first from capacitance on the die. The table estimates that capacitance at the typical corner and 1.2 V. The decap cells, the SRAM's bit cell and fill capacitors and the n-well junction were measured in ngspice with the kit's typical models, and the net capacitance was summed by the timing tool on the typical extraction of release 1.1's signed-off layout (runs/flow_decap.rst gives the deck).

============================================= ============== =========================================================
Source                                        Capacitance    Basis
============================================= ============== =========================================================
Nets that hold their level in a cycle         about 550 pF   773 pF of pin and wire load, less the 218 pF that the peak's switching power toggles each cycle
SRAM arrays                                   151 pF         8,192 bit cells of 1.47 fF and the macro's 276 fill capacitors, eight macros
N-well junction                               about 43 pF    0.053 fF/um2 at 1.2 V over about 812,000 um2 of rows
Decap cells                                   2.0 nF         52,838 ``sg13g2_decap_8`` of 35.5 fF and 6,814 ``sg13g2_decap_4`` of 17.9 fF in the fill
============================================= ============== =========================================================

Without decap cells the die holds about 0.75 nF, so one cycle's charge of the core at the peak drawn from it alone would pull the rails apart by 0.66 V. With the decap cells in every gap of four sites or more, the total is about 2.7 nF, that bound falls to 0.18 V, and the clock tree's share at the edge to about 70 mV. These are bounds on the charge, not the dynamic drop, which was not analysed. The SRAM arrays count only their bit cells and fill capacitors, and the idle cells only their load capacitance, so the die holds somewhat more than the table.

Interface budgets
-----------------

* Input bus: ``din`` arrives 1.0 to 4.5 ns after the ``din_clk`` edge at the pins, which leaves 5.5 ns of the 10 ns period for setup and 1.0 ns for hold, less the difference between the clock and data pad paths.
* Trigger bus: ``trg_data`` is launched on the core edge 1.5 core cycles (10.9 ns) before the ``trg_clk`` rising edge that samples it, and changes again 0.5 core cycles (3.6 ns) after that edge. Through two equal pads into 10 pF, the 5.8 ns output delay leaves about 5 ns for setup, and hold has about 3.6 ns, less OCV on the two pad paths.
* Ring: 20 ns in and out of the 40 ns period.

Test
----

Scan uses mux-D flops, one chain set per clock domain, so no chain crosses domains and none needs a lockup latch. Scan inputs come from ``din`` pins, scan outputs replace ``trg_clk``, ``trg_data`` and ``ring_dout`` through the muxes in the RTL. The chains are stitched after global placement in placement order, no chain ends on a synchronizer's first stage, and the ``trg_clk`` divider stays out. Clock gates take their test enable from ``scan_en``. Each chain head takes its ``din`` pin through an AND gate with ``scan_en``, added by the post-route ECO: shift mode gives the tester's data no minimum delay, so the pin needs about 2.5 ns of hold delay, and without the gate that delay would reach the flop in functional mode too.

Three gate-level runs on the routed netlist go with the hand-off (``make gls``, Icarus, cell models taken from the kit's Liberty at run time). The scan run shifts a pattern through all nine chains at 25 MHz and checks that each output returns it exactly the chain's length later, with no unknown bit. The reset run starts from every flop and SRAM output unknown, holds ``rst_n`` low for 160 ns with the clocks running, and checks that ``trg_clk``, ``trg_data[6:0]`` and ``ring_dout`` and the enables of all eight SRAMs are never unknown after release. The BIST run starts the BIST through ring frames and reads ``BIST_RESULT``, once on clean memories (0) and once with a stuck bit in log 5 (0x20). ``make gls_cases`` shows each of these checks failing on a bad input.

RTL freeze
----------

The RTL was frozen at commit 697eafe. Every RTL change after it needs a reason from a report, a review or a failing test, recorded in runs/. One change has been made since, at commit 31299f5: the register read-back and the log read multiplexers take one-hot picks decoded into registers, in place of the index decoded at the multiplexer, because both selects fanned out across the die and were the slowest paths of the routed design in the first full sign-off run (-0.816 ns and -0.238 ns, runs/flow_signoff_correlation.rst). Read latency is unchanged. Release 1.2 changes the RTL three times more: at commit ab9aa9e, the force command of the interface specification (section Force), and the start of a trigger frame, which ``trg_out`` now takes only on an idle bus because a trigger within a frame time of the last one cut that frame (runs/trigger_bus_frames.rst); at commit 58be43b, the time a frame holds the bus, now until its return to zero has been sampled, because a frame that started 13 core cycles after the one before loaded its first beat over that zero (runs/trigger_bus_tail.rst). Coverage has run in CI since the freeze.


ECO 1: force trigger
--------------------

The force command was first added to release 1.1 as a functional ECO on its routed database. Release 1.2 also mends the trigger bus in ``trg_out``, which release 1.1 shares, so release 1.2 is laid out anew from its own RTL and the ECO is no longer part of the build or CI. Its files stay in eco/ and run at commit fd7f9dc, where ``make eco1`` builds the ECO die and ``signoff run signoff/skarn_trg_eco1.toml`` gave ``SIGNOFF PASS`` on it (runs/eco1_force_trigger.rst). The rest of this section describes that ECO. ``eco/force_trigger.patch`` changed ``cfg_regs``, ``sequencer`` and ``trg_core``, the reference model and the testbench, and make applied it to a copy under build/eco1/src, whose synthesis by the flow's own script was the netlist that equivalence compared against. The ECO level ``skarn_trg_eco1`` had its own sign-off configuration (now eco/skarn_trg_eco1.toml), with the chip's limits, a ``[frozen]`` table that starts from release 1.1's ``final.odb``, and the goals below.

The force takes the stop command's path from ``cfg_regs`` to the sequencer. A force register beside the stop command's decode pulses when a force is taken in armed with no arm pending, and a waiting flag in the sequencer holds it until a word in armed meets it. The trigger registers, the state and the post count load on the step's completion or on the force, and the source and the time's lowest bit take 15 and 0 unless the step completed.

Edit list
~~~~~~~~~

The edits were found on release 1.1's netlist and are listed by name in eco/force_trigger.tcl, which checks every name before it changes anything. No fan-in cone is copied.

============================== ===== ===========================================================================
Edit                           Cells What it does
============================== ===== ===========================================================================
force decode and register      6     bit 4 with bits 0 to 2 clear, a write to ``COMMAND`` in execute (the stop decode's net), armed and no arm pending; a scan flop
refused reply                  3     the force outside armed or with an arm pending, ORed into the refusal terms of reply bits 32 and 34
waiting flag                   4     force or waiting, held unless a word is taken, stop, arm or ``acq_reset``, and only in armed; a scan flop
enable roots                   4     the two AND-OR-invert roots of the trigger, state and post-count enables rebuilt with the force beside the step's completion, replacing two NAND3 gates
post and state                 1     a word that fires only by the force counts as a trigger word
source and time bit 0          6     source 15 and sample 0 unless the step completed, from the OR of c's own inputs, off the enable's path
``ID``                         2     read-back bit 0 loses the ID select's term (a gate replaced), bit 1 gains it
============================== ===== ===========================================================================

That is 25 new cells (two scan flops and 23 gates), 3 removed gates, 10 pins moved onto new nets and 67 nets whose pins change. The new flops take their clock from ``core_clk`` leaves with five sinks, within 60 um of them, and join scan chain 2 after a neighbouring flop of their own domain, which makes that chain 611 flops long.

Each new cell is placed at the mean place of the cells on its nets, into the room that taking out the fill and decap cells within 10 um gives. Every other cell is locked while the new cells are legalized, and the gaps are filled again with the base flow's fill and decap cells.

The router moves the wires of nets that it is not asked to route, so the changed nets are routed while every other signal net is held as special wiring with its own wire detached, and each held wire goes back to its net unchanged afterwards (eco/route_splice.py). Where a held wire blocks a new pin's access, the router cannot finish. Such a net is then listed and routed with the changed nets in the next round, at most three rounds.

Goals
~~~~~

=================== ===== ================================================================================
Figure              Bound Basis
=================== ===== ================================================================================
``cells_added``     30    the edit list's 25 cells and up to 5 repair cells (the two new scan links and the three longest new nets)
``cells_moved``     0     every cell of release 1.1 is locked while the new ones are legalized
``nets_rerouted``   92    the 67 nets whose pins change, and at most one held net for each new cell whose pin access it blocks
=================== ===== ================================================================================

Timing is closed in rounds after the routing: extract the ECO database, repair every path through a new or rerouted net, route the repaired nets by the same step, and extract again. Setup at the slow corner with OCV stays at or above release 1.1's +0.099 ns, hold at the fast corner at or above 0, and static drop, current density and utilization within the chip's limits.
