# SKARN-TRG

SKARN-TRG is the 16-channel setup/hold and pattern trigger chip of a mixed-signal scope, on IHP SG13G2 at 137.5 MHz. It takes two samples of every channel on a 32-bit input bus at 100 MHz, aligns and filters the channels, checks setup and hold between them, matches patterns, and runs an eight-step sequencer that decides the trigger. It reports the trigger's source and sample time on a forwarded trigger bus, keeps the latest edges of each channel pair in eight 256x32 SRAMs, and is configured through a daisy-chained serial ring. It is one flat level, `skarn_trg`, with its 67-pad ring.

![Routed layout](runs/routed.png)

The picture is the routed, repaired and filled design (`make routed_image`, the layout of the sign-off run of commit 93277a3): the eight SRAMs along the north edge, the logic below them, and the free north-east keep-out.

**Status: the layout of commit 93277a3 is signed off; the last tagged release is 1.2 (`v1.2`, commit 87ce852), whose layout has the known issue below.** The full-size design is routed, repaired, filled with decap cells, streamed to GDS with seal ring and fill, and the whole sign-off run (`make final gds` from an empty build folder, then `make signoff SIGNOFF_ARGS=--record`, 2026-12-27) gives `SIGNOFF PASS` with 29 checks passed, the lock and the die-area goal of the frozen outline among them, and 5 not applicable (frozen, rebuilt, levels and faults have nothing to judge, and record had just been written). Its `drc` runs the kit's deck and the project's own TopMetal2 rule (Known issues). The project's own scripts and their fault cases pass (gate-level scan, reset and BIST, the layout check and the supply maps), the long bench run and its two fault cases pass, and the hand-off views are written and read back with their 9 fault cases, in the same command. The own rule's cases failed there on a path fault of their script; after its mend (commit c5bade6) a second `make signoff` on the same build gave `SIGNOFF PASS` with 30 checks passed, the recorded figures among them, and every own script, hand-off view and case passed, status 0 (runs/drc_tm2_wide_space.rst). Nothing stands in signoff/pending.

## Known issues

- Release 1.2 as tagged (`v1.2`, commit 87ce852): `skarn_trg:drc:rule/TM2.bR`, 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1058.40, 346.38) and (1058.40, 1770.42). The core ring's `VDD` and `VSS` sides, 12 um wide on TopMetal2 along the north and south, stand 3 um apart where the kit's rule TM2.bR asks 5 um. Release 1.2's sign-off did not show it: the kit's deck runs TM2.bR but finds no gap between two wide lines (runs/drc_tm2_wide_space.rst). The layout of commit 93277a3 and later draws the ring 5 um apart, and sign-off now runs TM2.bR as an own rule (signoff/rules/tm2_wide_space.drc, item `own/tm2_wide_space`), which finds no marker there and both markers on release 1.2's ring spacing. The RTL and the pads are unchanged, so `ID` reads 0x534B0002 on both.

## Release 1.2

Release 1.2 is laid out anew from its own RTL (commit 58be43b and later). It adds the force command (`COMMAND` bit 4, `ID` 0x534B0002; the interface specification, section Force) and mends the trigger bus: a frame holds the bus 14 core cycles from its first beat, until its return to zero has been sampled, and a later trigger within that time sends no frame while the acquisition still reports it (the interface specification, Trigger bus; runs/trigger_bus_frames.rst and runs/trigger_bus_tail.rst record the faults and their runs). The testbench's `latency` and `force` runs cover both `trg_clk` phases and a force; `make long_bench` runs the time base past 2^23 words, where beat 5 of a frame is not zero, and re-arms 13 cycles behind such a frame in both `trg_clk` phases.

Sign-off's power now covers the workload's sustained load alone (`[power]` from `peak_start_ns` to `peak_end_ns`), and the workload loads every setup/hold unit, unit 2 included. At that peak the design draws about 92.8 mW against the 63.6 mW averaged over the whole run before, and release 1.2's first layout failed the supply maps at a `VSS` rail end at the east side of the core ring (0.855 of the DC limit). The grid stage now takes the rails off the east ring side, so that the rows near the east pads feed up the via stacks under the TopMetal1 straps (runs/peak_power_grid.rst).

The force command was first built as a functional ECO on release 1.1's routed database. Release 1.2's layout no longer needs it, so its patch, scripts and sign-off configuration stay in eco/ outside the build and CI. They run at commit fd7f9dc (`make eco1`, then `signoff run signoff/skarn_trg_eco1.toml`), where the ECO die gave `SIGNOFF PASS` with 25 cells added, none moved and 87 nets routed again (runs/eco1_force_trigger.rst).

Also since release 1.1, the hand-off's timing models carry the OCV of the inputs' checks. The model writer computes every arc at nominal delay, and a board's derate scales only delay arcs, so the inputs' setup and hold read up to 0.371 ns optimistic at slow. `make handoff` adds to each input's setup and hold constraints, edge by edge, the slack that the 5% derate takes from that pin in the netlist with the SPEF, and the read-back fails an input beyond 0.05 ns either way, or an output more than 0.05 ns optimistic (runs/handoff_readback.rst). A stricter copy of the kit's antenna deck, which credits only a diode on a gate's own net, found no marker in release 1.1's hand-off GDS and 342 once its antenna diodes were deleted (runs/antenna_strict_deck.rst).

Release 1.2 is commit 87ce852, tagged `v1.2`. Its recorded sign-off run was a fresh clone's, of commit 58be43b, whose flow inputs are those of the release commit: `SIGNOFF PASS` with 28 checks passed in 2 h 15 min with the flow, setup +0.013 ns at slow and hold +0.036 ns at fast. The release commit then took that build, found every stage up to date, and `make signoff SIGNOFF_ARGS=--release` gave `SIGNOFF PASS` with 30 checks passed, the lock, the die goal and the recorded figures among them, and every own script, the long bench run, the hand-off views and all fault cases passed; `.ci/run` on a fresh clone of the release commit ran to its last step without an error in about 16 minutes (runs/release_1_2.rst).

## Release 1.1

Release 1.1 is commit 36a4467, tagged `v1.1`. It was signed off by the recorded run `make signoff SIGNOFF_ARGS=--record` on that commit and rebuilt from a fresh clone of it with an empty build folder: the same command gave `SIGNOFF PASS` in 2 h 5 min with every checkpoint byte for byte equal, the own scripts, the hand-off views, their read-back and all fault cases passed, and `signoff run signoff/skarn_trg.toml --release` on that build gave `SIGNOFF PASS` with 30 checks passed, the lock, the die goal and the recorded figures among them (runs/release_1_1.rst).

Closed in this release:

- The pad connections that the grid generator drew on the north and south sides stopped 2 um short of the core ring, so the north supply pads beyond the north-west corner fed the core only along the pad ring (0.1 to 1.3 mA each in sign-off's analysis). Release 1.0's notes had put that split down to the pad cells' abstract, but the cause was in the layout. The power-grid stage now joins every such connection to its ring and gives each core `VDD` pad a strap of its own (runs/flow_pad_links.rst): static drop 0.479% (`VDD`) and 0.314% (`VSS`) against 0.612% and 0.417%, worst rail 0.531 of the DC limit against 0.675, and every core pad 4.3 mA or more, with the same netlist and the same slacks to the picosecond. The supply maps now fail a pad under a quarter of the even share.
- The hand-off's timing models are written without the board driver on the inputs, which the model writer counted into every arc, and without the forwarded clock `trg_clk`, which it took as the clock of its own pin: it had given `trg_clk` arcs from itself and none from `core_clk`, so that `trg_data` read -2.98 ns at the board against +4.71 ns in the netlist. `make handoff` fails on a missing view and reads every view back: the models against the netlist with the SPEF at each corner (within 0.027 ns at nominal delays), the SDC and SPEF views without a message, both netlists and the DEF instance by instance and net by net, and the LEF's pins against the DEF and the bond pads (runs/handoff_readback.rst).

Open, with figure and reason (see Open items): the `core_clk` spread of 0.75 ns behind the 45 clock gates, the ECO rounds that route every net again, the five surviving mutants and the two variants of the review's fixes that the testbench does not see, the Metal1 current density that sign-off's solver gives beside decap cells (0.531 of the limit, against 0.319 with plain fill), the timing models' missing OCV on the inputs' checks (up to 0.371 ns optimistic at slow), and timing-driven placement, which stays off.

## Release 1.0

Release 1.0 is commit ea83a4b, tagged `v1.0`, superseded by release 1.1. It was signed off by the recorded run `make signoff SIGNOFF_ARGS=--record` on commit 68d03ed, whose flow and bench are those of the release, and rebuilt from a fresh clone of ea83a4b with an empty build folder: the same command gave `SIGNOFF PASS` with every checkpoint byte for byte equal, the own scripts and their fault cases passed, and `signoff run signoff/skarn_trg.toml --release` on that build gave `SIGNOFF PASS` with 30 checks passed, the lock, the die goal and the recorded figures among them (runs/release_1_0.rst).

Closed in this release: the full-size design at its targets in every mode and corner, the frozen outline with the die goal, decap cells in the fill, the second review's five cases with a run that takes each fix out, the hand-off views run by `make signoff`, and the pinout generated from the routed database.

Open, with figure and reason (see Open items): the `core_clk` spread of 0.75 ns behind the 45 clock gates, the ECO rounds that route every net again, the five surviving mutants and the two variants of the review's fixes that the testbench does not see, the Metal1 current density of 0.675 of the limit after the decap fill, the uneven per-pad current split, then put down to the pad cells' abstract and found in the layout for release 1.1, and timing-driven placement, which stays off.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 137.5 MHz (7.2727 ns) at 1.08 V, 125 C, 5% OCV | +0.030 ns in `func` and `bist`; typ +1.442, fast +2.155; `shift` at 25 MHz +1.699 | sign-off, commit 93277a3 |
| Hold | not negative at every corner | worst +0.042 ns (fast), +0.077 (typ), +0.156 (slow), every mode | sign-off, commit 93277a3 |
| Slew, capacitance, fanout | the Liberty limits, SRAM inputs included | 0 pins over in every mode and corner | sign-off `electrical`, commit 93277a3 |
| Clock pins | slew at most 150 ps at typ | worst 46.9 ps | sign-off `clocks`, commit 93277a3 |
| Placed setup | within about 5% of the period (-0.36 ns) | -0.077 ns, TNS -0.528 ns, `func` and `bist` | `make reports`, commit 93277a3 |
| Cells | about 31,000 planned (`SH_UNITS` = 3) | 27,944 logic cells, 35,948 with buffers, pads and SRAMs (synthesis); 36,977 placed at the end | sign-off `size`, `placement`, commit 93277a3 |
| Trigger latency | at most 12 core cycles | 8 in every frame sent | sign-off `bench`, commit 93277a3 |
| Throughput | at most 1.0 core cycle per word | 1.0 | sign-off `bench`, commit 93277a3 |
| Utilization | 53% of the core at the final layout | 53.5% (639,512 um2 of cells, 395,908 um2 of SRAM, core 1,391.04 um square; fill and decap left out) | sign-off `placement`, commit 93277a3 |
| Die | at most 4,481,000 um2, the outline frozen at the RTL freeze | 2,116.80 um square, 4,480,842 um2 | sign-off `goals`, commit 93277a3 |
| Static IR drop | 1.6% per rail at peak power, the workload's sustained load | VDD 0.633%, VSS 0.496% at 92.8 mW | sign-off `ir`, `power`, commit 93277a3 |
| Current density | under 70% of the DC limit at 1.25 times peak power, in straps, vias and pad connections | worst 0.451 of the limit (VSS Metal1 rail), 0 of 730,414 judged segments and vias over 0.70 (374,403 VDD, 356,011 VSS); every core pad 9.2 mA or more. Cell pin shapes are not judged: worst 0.686 (VSS pin of the decap cell `FILLER_242_140`) and 0.536 (VDD), Metal1 fingers where the solver carries rail current through cells (runs/supply_maps_cell_pins.rst) | `make power_maps` on that run |
| Decoupling | none in the specification; estimated against 0.50 nC a cycle at the peak | about 2.7 nF on the die, 2.0 nF of it in 59,720 decap cells of the fill | doc/plan.rst (Power grid), runs/flow_decap.rst |
| DRC, LVS | no marker, no fault | 0 markers (863 rules of the kit's deck with density, and the own TM2.bR rule), LVS clean on 115,205 instances | sign-off `drc`, `lvs`, commit 93277a3 |
| Density | the kit's density rules | pass | sign-off `drc` (its density deck), commit 93277a3 |
| Routing | no violation, signals on Metal1 to Metal5 | 0 violations, 0 antenna nets | sign-off `routing`, `antenna`, `make check_layout` |
| Gate-level scan, reset, BIST | every chain, no unknown control output, BIST pass and fail | pass: 9 chains (4,730 scan flops), reset clean, BIST_RESULT 0 and 0x20 with a stuck bit in log 5 | `make gls`, netlist of commit 93277a3 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, commit 93277a3 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% (28 of 30, 17 of 20 caught; survivors listed by sign-off) | sign-off `mutants`, commit 93277a3 |

Figures of runs are in runs/runs.csv, with a record for each run that decided something. The sign-off figures are in runs/signoff.csv. The flow's own routed reports (`make eco_reports`) extract the wires as sign-off does and give the same slacks.

## Using it

You need the installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants through `signoff`, the own DRC rule's cases, the long bench run, the flow through detailed placement, `signoff --early` on the placed design, and the floorplan check with its fault cases |
| `make check_outline_cases` | the floorplan stage on two netlists that no longer fit the frozen outline, each of which must stop it |
| `make place` | synthesis, floorplan, scan, power grid and placement of the full design |
| `make final` | the flow to the routed, repaired database `build/flow/final.odb` with its DEF and netlists |
| `make gds` | the GDS with seal ring and fill, `build/flow/final.gds` |
| `make stage_reports` | the tree and global-route checkpoints timed in each mode and corner, one corner a session |
| `make handoff` | the hand-off views in build/handoff/: GDS, LEF, a Liberty model and SPEF for each corner, netlists, DEF and the SDC of each mode, and the pinout page compared with doc/pinout.rst; then their read-back, `make handoff_check` |
| `make pinout` | doc/pinout.rst, every pad's cell, side, position and bond-pad centre, from the routed database |
| `make long_bench` | the testbench's long run `frame_tail` (84 ms simulated, about 4 minutes), built with Verilator outside sign-off, whose bench runs must stay under 40 seconds together |
| `make signoff` | every stage to GDS, the whole sign-off run, the project's own scripts below, the long bench run, the hand-off views and the own DRC rule's cases |

The project's own scripts cover what sign-off leaves to the project: `make gls` (gate-level scan shift through every chain, four-state reset in Icarus, BIST passing and failing on an injected fault), `make check_layout` (utilization, keep-out, pads and pins, macro orientation, chains and routing layers on the routed design), `make power_maps` (IR drop and current density of VDD and VSS from sign-off's per-segment currents, at 1.25 times the current of the workload's sustained peak against 70% of the technology LEF's DC limit), and `make handoff_check` (the hand-off views read back: the Liberty models timed on a board netlist against the netlist with the SPEF at each corner, the SDC and SPEF views read without a message, the two netlists and the DEF compared instance by instance and net by net, and the LEF's pins against the DEF and the bond pads). The long bench run (`make long_bench`) is the sign-off testbench's own run `frame_tail`, too long for sign-off's bench. Each has fault cases that must fail (`make gls_cases`, `make check_floorplan_cases`, `make check_layout_cases`, `make power_maps_cases`, `make handoff_check_cases`, `make long_bench_cases`), kept in tests/cases. The density rules are left to sign-off, which runs the kit's density deck in `drc`. The kit's rule TM2.bR, which the kit's deck runs but which finds no gap between two wide lines there, stands in as an own rule, signoff/rules/tm2_wide_space.drc, that sign-off runs in `drc` (`[decks] own`); `make own_deck_cases` holds it to the kit's rule on 14 small layouts, two wide lines too close among them (runs/drc_tm2_wide_space.rst).

The chip is one flat level, so sign-off timing is flat timing.

## Documents

- doc/plan.rst: the implementation plan with its floorplan, clocking, budgets and RTL freeze
- doc/interface.rst: pins, registers, frames and behaviour
- doc/design_review.rst: the review of the plan
- doc/integration.rst: notes for chip integration, with the hand-off views
- doc/pinout.rst: the pads and their bond-pad coordinates, generated from the routed database
- runs/: the table of runs and the record of each run that decided something; runs/release_1_2.rst, runs/release_1_1.rst and runs/release_1_0.rst record the releases

## RTL freeze

The RTL is frozen at commit 697eafe. Coverage runs in CI from the freeze on. Any later RTL change needs a reason from a report, a review or a failing test, recorded in runs/. Four changes have been made since: one-hot picks for the register read-back and log read multiplexers (commit 31299f5), for their routed setup misses (runs/flow_signoff_correlation.rst), and in release 1.2 the force command and the trigger bus's frame start (commit ab9aa9e; runs/eco1_force_trigger.rst, runs/trigger_bus_frames.rst) and the time a frame holds the bus (commit 58be43b; runs/trigger_bus_tail.rst).

## Rebuild

The layout of commit 93277a3 was built in the working checkout from a build folder that did not exist (`make final gds`, then `make signoff SIGNOFF_ARGS=--record`); no fresh clone and no second build were compared with it byte for byte (runs/drc_tm2_wide_space.rst). Release 1.2's sign-off run was itself a rebuild: a fresh clone of commit 58be43b, from a build folder that did not exist, ran `make signoff SIGNOFF_ARGS=--record` uninterrupted in 2 h 15 min to `SIGNOFF PASS` (runs/release_1_2.rst). No second build was compared with it byte for byte. For release 1.1, an uninterrupted `make signoff SIGNOFF_ARGS=--record` in a fresh clone of the release commit 36a4467, from a build folder that did not exist, gave `SIGNOFF PASS` with 29 checks passed in 2 h 5 min, and the own scripts, the hand-off views and their read-back passed with all their fault cases in the same command. The synthesis netlist, every checkpoint from the floorplan to `final.odb`, and the final netlists and DEF are byte for byte equal to those of the signed-off run; the SPEF files differ only in their date, and the GDS in its dates and the order of the top cell's elements (runs/release_1_1.rst). Earlier rebuilds did the same for release 1.0 (runs/release_1_0.rst) and for the flow before the decap fill (runs/signoff_clean_rebuild.rst).

## Open items

- With the decap fill, sign-off's static analysis carries rail current through cells: it joins every rectangle of a cell's supply pin to one node, and the decap cells, with four to six rectangles a pin and no current of their own, link a row's rail pieces (runs/supply_maps_cell_pins.rst). On release 1.1's layout this put the worst judged rail at 0.531 of the DC limit against 0.317 with fill cells in place of the decap cells. At peak power the worst judged rail is 0.451 (`VSS`), and the worst cell pin shape 0.686 on `VSS`, in the `VSS` pin of the decap cell `FILLER_242_140`, and 0.536 on `VDD`, in the decap cell `FILLER_2_2020` (run of commit 93277a3; 0.640 and 0.536 on release 1.2's layout, 0.835 and 0.635 on the layout of commit ae21bc5). The supply maps report cell pins without judging them, since the specification's limit names straps, vias and pad connections. No analysis without those joins was run, so the true current in these fingers is not known.
- The `core_clk` tree's latency spreads over 0.79 ns at the slow corner (sign-off `clocks`, skew figure 0.784 ns in the run of commit 93277a3, 0.785 ns on release 1.2's layout, 0.915 ns on the layout of commit ae21bc5 and 0.75 ns on release 1.1's), within the port-skew limits; the worst setup path keeps 0.030 ns. The decap fill changed no route and no slack, so no further attempt was made. The 867 configuration registers behind the 45 clock gates come on average 0.56 ns after the rest at the tree stage, one gate and its own small tree later. Of eleven changes to the tree stage, one (copies of the gates at their register groups) halved that spread and was taken through the whole flow, but sign-off's skew figure read 0.758 ns, the clock slew doubled and setup missed by 0.236 ns after the ECO rounds' rerouting, so it was reverted (runs/flow_cts_gated_skew.rst).
- The tree and global-route stage scripts time `trg_data` hold with both corners in one session, which reads about -2.3 ns. `make stage_reports` times those checkpoints one corner a session, as sign-off does, and gives `trg_data` hold +2.0 ns or more everywhere; its only misses there are the chain heads' scan inputs in `func` and `bist` (-1.90 ns at slow), which the second ECO round gates (runs/flow_stage_reports.rst).
- The ECO stages take up every signal wire and route the whole design again. The first tries failed in the resizer on the routed database (runs/flow_closure.rst); a later try that kept the wires and loaded the stored guides repaired as the stage does, but the detailed router stopped on pins without access point (DRT-1231), on nets it had kept and again on nets taken up for it, in each of nine attempts (runs/flow_eco_incremental.rst). Each round therefore changes the routes of nets that it did not touch; the second round absorbs that here.
- Five mutants survive in sign-off's draws (commits 298f04c and 68d03ed): the BIST guard count running two cycles longer (rtl/mbist.sv), the test-mode reset bypass stuck off on recognizer 0 (rtl/rst_ctrl.sv), the command word loaded while the ring is idle (rtl/cfg_regs.sv), a log address changed while its memory is disabled (rtl/edge_log.sv), and recognizer 3's stage valid flag without reset (rtl/word_rec.sv). Each was traced through the RTL and changes nothing that the pins and registers can show under the specification: the BIST duration is not specified, the bypass differs only in the two cycles after a test-mode reset release, before any word can reach the recognizer, the command word is loaded again in the cycle the command is taken, the address is loaded again in every cycle that enables the memory, and the flag loads 0 from its idle input while the core clock runs in reset. No test can catch them, so they stay listed (runs/bench_first_pass.rst).
- The testbench does not see two variants of the second review's fixes (runs/review_cases.rst). A FIFO read side that closes one core cycle late after a soft reset takes one more word in mid-traffic, within the bench's allowance, because the specification does not fix the core cycle in which a ring write takes effect. Priming by the reset term alone cannot be seen, since the first word after every reset carries the gap bit and primes by that path.
- The kit's deck writes its other wide-line spacing rules, M1.e, M1.f, Mn.e and Mn.f on Metal1 to Metal5, in the same shielded form as TM2.bR, so they too find no gap between two wide lines. A probe with transparent checks of those ten rules, with the kit's values, found no marker on the layout of commit 93277a3 (runs/drc_tm2_wide_space.rst). Sign-off's own rule covers TM2.bR alone, so such a gap on Metal1 to Metal5 in a later layout would go unseen.
- Timing-driven global placement stays off: tried again on the frozen netlist, it aborted in the timing engine's required-time search (runs/flow_timing_driven_place.rst).
