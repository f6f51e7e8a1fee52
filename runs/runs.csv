run,date,commit,sh_units,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,utilization_pct,record
synth_sh2,2026-12-23,cb23ab5,2,synthesis,,,,,,,,"flat 28,244 cells with ABC buffers, about 25,300 without; hierarchical 30,393"
synth_sh3,2026-12-23,e6571a3,3,synthesis,,,,,,,,"flat 35,323 cells, 27,411 without buffers, ties, pads and SRAMs; hierarchical 34,081"
place_1,2026-12-23,9eff08d,3,detail_place,-10.229,-1953.0,-0.539,,,,48.7,runs/flow_placement.rst: no setup repair after placement
place_2,2026-12-23,ce4fafe,3,detail_place,-1.350,-8.267,-0.543,1027,,529825,47.1,runs/flow_placement.rst: setup repair; overflow from a clockless global route
place_3,2026-12-23,697eafe,3,detail_place,-0.578,-1.428,-0.548,,,533699,47.0,runs/placement_read_path.rst: register read in two phases; pre-tree trg_clk latency
place_4,2026-12-23,1b6a704,3,detail_place,-0.678,-1.840,-0.568,0,,534294,47.0,runs/flow_global_route.rst: 40 um corridor between the SRAM columns; reproduced on a clean clone
cts_1,2026-12-23,80e46d2,3,cts,-0.503,-1.157,0.047,,,,,runs/flow_cts.rst: hold is the fast corner; placement parasitics
grt_1,2026-12-23,80e46d2,3,global_route,-0.383,-1.585,0.064,0,,,,runs/flow_global_route.rst: hold at the slow corner; fast-corner trg_data hold -2.687 is a two-corner session artifact
route_1,2026-12-23,35b184e,3,detail_route (stopped),,,,0,3925,,,runs/flow_detail_route.rst: trial stopped after two iterations; setup at global route -0.383
place_5,2026-12-24,1d212b1,3,detail_place,-0.083,-0.355,-0.554,,,539526,48.6,"runs/flow_closure.rst: repair slew limit 0.75 ns, shift-mode hold view, C from the first routed run"
cts_2,2026-12-24,1d212b1,3,cts,0.064,0.000,0.039,,,,,runs/flow_closure.rst: setup slow; hold at the fast corner
grt_2,2026-12-24,1d212b1,3,global_route,-0.050,-0.207,0.159,0,,,,runs/flow_closure.rst: setup and hold repair on route parasitics
route_2,2026-12-24,1d212b1,3,detail_route,-1.138,-5.922,-0.006,0,0,,,"runs/flow_closure.rst: 0 violations, 0 antenna nets; func at the slow corner on extracted wires"
eco_1,2026-12-24,3515d92,3,eco,-0.151,-0.151,0.050,0,0,,52.8,runs/flow_closure.rst: repair on the extracted wires; func slow setup and fast hold
signoff_1,2026-12-24,3515d92,3,signoff,-0.597,-7.16,0.026,0,0,621070,52.8,"runs/signoff_first.rst: FAIL in crossings, constrained, slack, electrical, clocks; DRC and LVS pass"
eco_2,2026-12-24,f2249a3,3,eco,-0.816,-1.492,0.041,0,0,621720,52.9,"runs/flow_closure.rst: scan-in gates, setup margin 0.5 ns; figures from sign-off's own extraction"
signoff_2,2026-12-24,f2249a3,3,signoff,-0.816,-1.492,0.041,0,0,621720,52.9,"runs/flow_closure.rst: FAIL in slack, electrical, clocks; crossings and constrained pass; DRC 0, LVS clean; recorded in runs/signoff.csv"
route_3,2026-12-24,896b0b4,3,detail_route,-2.738,-20.828,0.016,0,0,,,"runs/flow_signoff_correlation.rst: extraction as sign-off's; worst endpoints are the chain heads' scan inputs before the scan-in gates"
eco_3,2026-12-24,896b0b4,3,eco,-2.744,-15.158,0.027,0,0,,,"runs/flow_signoff_correlation.rst: first round with slew repair; chain heads worst, core_clk group -0.394 on the register read-back"
eco_4,2026-12-24,896b0b4,3,eco,0.099,0.000,0.006,0,0,,,"runs/flow_signoff_correlation.rst: second round; sign-off slack and clocks pass, electrical fails on 19 SRAM inputs"
eco_trial,2026-12-24,896b0b4,3,eco,0.056,0.000,0.036,0,0,,,"runs/flow_signoff_correlation.rst: a trial third round on eco_4 with SRAM input buffers on shared nets (the first rule of 7b1f32e); 1 SRAM input over"
cts_3,2026-12-24,31299f5,3,cts,0.089,0.000,0.036,,,,,"runs/flow_signoff_correlation.rst: one-hot read picks, leaf buffers on inner clock nets"
grt_3,2026-12-24,31299f5,3,global_route,-0.136,-0.229,0.160,0,,,,"runs/flow_signoff_correlation.rst: two slew passes with 20% margin; hold at the slow corner"
route_4,2026-12-24,31299f5,3,detail_route,-1.835,-27.743,0.034,0,0,,,"runs/flow_signoff_correlation.rst: chain heads' scan inputs worst; core_clk group -0.52"
eco_5,2026-12-24,7b1f32e,3,eco,-1.827,-19.750,0.027,0,0,,,"runs/flow_signoff_correlation.rst: first round, 508 SRAM input buffers; chain heads worst, core_clk group -0.647 behind a repair buffer on a longer route"
eco_6,2026-12-24,7b1f32e,3,eco,0.099,0.000,0.047,0,0,,,"runs/flow_signoff_correlation.rst: second round, 18 more SRAM input buffers; no SRAM input over its slew limit"
signoff_3,2026-12-24,298f04c,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/flow_signoff_correlation.rst: SIGNOFF PASS, 29 checks passed; own scripts pass; recorded in runs/signoff.csv"
signoff_clean,2026-12-24,e5314bd,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/signoff_clean_rebuild.rst: make signoff from an empty build folder in a fresh clone; SIGNOFF PASS, same figures, checkpoints byte equal"
signoff_release,2026-12-24,18bf76b,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/signoff_clean_rebuild.rst: release run on the signed-off database; SIGNOFF PASS, 30 checks passed"
cts_gated_1,2026-12-24,4bee276,3,7_cts,0.076,0.000,0.036,,,,,"runs/flow_cts_gated_skew.rst: -balance_levels, gates left to the tree builder; gated registers early, register spread 0.661 ns; not kept"
cts_gated_2,2026-12-24,4bee276,3,7_cts,0.062,0.000,0.036,,,,,"runs/flow_cts_gated_skew.rst: gate twins moved up their branch by delay; spread 0.686 ns; not kept"
cts_gated_3,2026-12-24,4bee276,3,7_cts,0.058,0.000,0.034,,,,,"runs/flow_cts_gated_skew.rst: gate twins moved to any branch by arrival and distance; spread 0.948 ns; not kept"
cts_gated_4,2026-12-24,4bee276,3,7_cts,0.039,0.000,0.036,,,,,"runs/flow_cts_gated_skew.rst: as 2, twins of eight drive halfway to the branch; spread 0.921 ns; not kept"
cts_gated_5,2026-12-24,4bee276,3,7_cts,0.068,0.000,0.036,,,,,"runs/flow_cts_gated_skew.rst: as 2, branches within 120 um only; spread 0.726 ns; not kept"
cts_gated_6,2026-12-24,0c445dc,3,7_cts,0.091,0.000,0.036,,,,,"runs/flow_cts_gated_skew.rst: a copy of each gate per leaf net of its own tree, 176 copies; spread 0.797 ns; not kept"
cts_gated_7,2026-12-24,0c445dc,3,7_cts,0.053,0.000,0.028,,,,,"runs/flow_cts_gated_skew.rst: as 6, copies on twins one level up; spread 0.809 ns; not kept"
cts_gated_8,2026-12-24,0c445dc,3,7_cts,0.099,0.000,0.037,,,,,"runs/flow_cts_gated_skew.rst: as 7, at most four registers a copy, 295 copies; spread 0.906 ns; not kept"
cts_gated_9,2026-12-24,0c445dc,3,7_cts,,,,,,,,"runs/flow_cts_gated_skew.rst: copies for registers grouped by place; stopped after 368 copies, no free leaf branch left"
cts_gated_10,2026-12-24,8226731,3,signoff,-0.236,-2.604,0.037,0,0,636971,53.4,"runs/flow_cts_gated_skew.rst: gate copies on shared twins, tree-stage spread 0.371 ns; SIGNOFF FAIL in slack, sign-off skew 0.758 ns, clock slew 107.3 ps; reverted"
cts_gated_11,2026-12-24,8226731,3,7_cts,0.059,0.000,0.036,,,,,"runs/flow_cts_gated_skew.rst: as 10 with up to six registers within 60 um, 339 copies; spread 0.413 ns; not kept"
eco_incremental,2026-12-24,66da997,3,10_eco (trial),,,,,,,,"runs/flow_eco_incremental.rst: wires kept, stored guides loaded; repair as the stage, detailed route stopped on DRT-1231 in each of nine attempts; not kept"
outline_cases,2026-12-25,3cd3a96,3,2_floorplan,,,,,,,,"doc/plan.rst: frozen core and die; the floorplan checkpoint is byte-equal, and both bad netlists (58.6% and 50.2%) stop the stage"
place_tdp,2026-12-25,3cd3a96,3,5_place (trial),,,,,,,,"runs/flow_timing_driven_place.rst: timing-driven global placement aborted in the timing engine's required-time search (signal 6); not kept"
decap_trial,2026-12-25,3cd3a96,3,fill (trial),,,,,0,636260,53.3,"runs/flow_decap.rst: decap cells in the fill of the signed-off database after routing; drc, lvs, routing, antenna, placement, power and ir pass"
decap_preroute,2026-12-25,395c616,3,9_route,,,,,,,,"runs/flow_decap.rst: decap_8 alone before detailed routing stopped on DPL-0002 (a gap of 29 sites); not kept"
review_cases,2026-12-25,68d03ed,3,bench,,,,,,,,"runs/review_cases.rst: each second-review fix taken out; seven of eleven patches failed the named run at first, nine of eleven with the strengthened reset run"
signoff_4,2026-12-25,68d03ed,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/flow_decap.rst: SIGNOFF PASS with the decap fill and the die goal, 29 checks; own scripts and hand-off views pass; recorded in runs/signoff.csv"
release_rebuild,2026-12-25,ea83a4b,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/release_1_0.rst: make signoff --record in a fresh clone, empty build folder; SIGNOFF PASS, 29 checks; own scripts and hand-off pass; checkpoints byte-equal; 1 h 54 min"
release_run,2026-12-25,ea83a4b,3,signoff --release,0.099,0.000,0.047,0,0,636259,53.3,"runs/release_1_0.rst: release run on that build; SIGNOFF PASS, 30 checks with lock, goals and record"
pad_links_trial_1,2026-12-25,888a13f,3,signoff --only drc on trial,,,,,186,,,"runs/flow_pad_links.rst: pad links applied to the signed-off final.odb of 68d03ed; grid, power, ir, lvs, routing pass; drc fails, 84 TV2.a, 98 TV2.b, 2 TM1.b where link vias sat on pdngen's vias"
pad_links_plain_fill,2026-12-25,888a13f,3,signoff --only power ir on trial,,,,,,,,"runs/flow_pad_links.rst: same links with plain fill in place of decap; VDD 0.387%, VSS 0.353%, Metal1 rails 0.337 and 0.319"
pad_links_trial_2,2026-12-25,c369ea9,3,signoff --only drc on trial,,,,,0,,,"runs/flow_pad_links.rst: links clear of own TopMetal1 and every TopVia2 array; drc pass"
signoff_5,2026-12-25,c369ea9,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/flow_pad_links.rst: SIGNOFF PASS with the pad links, 29 checks; IR VDD 0.479%, VSS 0.314%; worst rail 0.531; least pad 4.30 mA; own scripts and hand-off pass; recorded in runs/signoff.csv"
handoff_models,2026-12-25,90ba7c1,3,handoff,,,,,,,,"make handoff on the c369ea9 database: timing models without set_driving_cell, core_clk tree arcs 0.128 ns shorter at slow; SDC views unchanged; all 15 views written"
handoff_readback,2026-12-25,c369ea9,3,handoff read-back,,,,,,,,"runs/handoff_readback.rst: models of 90ba7c1 fail (trg_clk arcs from itself, trg_data -2.98 ns at the board against +4.71); new models within 0.027 ns of the netlist at nominal delays, inputs up to 0.371 ns optimistic with the 5% derate at slow; netlists and DEF agree; 7 spoilt views fail"
signoff_6,2026-12-25,36a4467,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"make signoff --record in the working build (flow stages unchanged since c369ea9): SIGNOFF PASS, 29 checks; own scripts and cases, hand-off views, their read-back and its 8 cases pass; 50 min"
release_1_1_rebuild,2026-12-25,36a4467,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"runs/release_1_1.rst: fresh clone, empty build, make signoff --record: SIGNOFF PASS, 29 checks, own scripts, hand-off and read-back with all cases, 7,486 s; checkpoints byte-equal to the working build"
release_1_1_release_run,2026-12-25,36a4467,3,signoff --release,0.099,0.000,0.047,0,0,636259,53.3,"runs/release_1_1.rst: signoff run --release on the clean rebuild: SIGNOFF PASS, 30 checks with lock, goals and record; 861 s"
handoff_ocv_margins,2026-12-25,36a4467,3,handoff,,,,,,,,"runs/handoff_readback.rst: models with OCV margins on the inputs' setup and hold (largest 0.371 ns slow, 0.222 typ, 0.139 fast); with the derate inputs match the netlist within 0.001 ns, trg_data 0.177 ns pessimistic at slow; release 1.1 models fail the new read-back on 68 input checks; 9 cases fail as expected"
antenna_strict_deck,2026-12-25,36a4467,3,antenna deck on GDS,,,,,0,,,"runs/antenna_strict_deck.rst: stricter copy of the kit's antenna deck on the hand-off GDS: 0 markers in 15 min; 342 markers on a copy without its 160 antenna diodes"
signoff_7,2026-12-25,c1123eb,3,signoff,0.099,0.000,0.047,0,0,636259,53.3,"make signoff --record in the working build (flow stages unchanged since c369ea9; hand-off models with OCV margins): SIGNOFF PASS, 29 checks; shift setup +1.880 (recovery from rst_n); IR VDD 0.479%, VSS 0.314%; worst rail 0.531; own scripts and cases, hand-off and read-back with 9 cases pass; 51 min"
supply_maps_cell_pins,2026-12-25,c1123eb,3,power maps and ir analysis on copies,,,,,,,,"runs/supply_maps_cell_pins.rst: cell pins not judged: VSS 0.738 in the VSS finger of clkbuf_7_86_0_core_clk_core_regs (sg13g2_buf_16) beside a decap_8, VDD 0.611 in the VDD finger of fanout2768 (sg13g2_buf_1); the solver joins each pin rectangle to its cell node by 1 mOhm, so row current runs through decap cells; with fill in place of decap cells 0.336 and 0.390, rails 0.317 and 0.337"
eco1_first_edit,2026-12-25,0e8caef,3,ECO routed,-0.897,-9.541,0.187,0,,,,"runs/eco1_force_trigger.rst: first edit list, ORs of the force after the step's completion net, which then drove seven pins; flow timing at slow"
eco1_splice_def,2026-12-25,0e8caef,3,ECO routed in scratch,,,,0,0,,,"runs/eco1_force_trigger.rst: scratch session from DEF with held nets special: 27 violations, 0 after three blocker rounds; copy of the wires failed (dbWireDecoder.getRect in Python)"
eco1_splice_detach,2026-12-25,366999f,3,ECO routed,0.123,0.000,0.047,0,0,,,"runs/eco1_force_trigger.rst: held wires detached and reattached in the ECO database; crash in dbITerm::setAccessPoint until the stored pin access was cleared; then 87 nets, 0 router violations, 16 in the whole-design check (patches missing from the held wiring)"
eco1_signoff,2026-12-25,fdc4294,3,signoff,0.110,0.000,0.049,0,0,636589,53.4,"runs/eco1_force_trigger.rst: signoff run signoff/skarn_trg_eco1.toml --record on the ECO database: SIGNOFF PASS, 30 checks; cells_added 25, cells_moved 0, nets_rerouted 87; the run before found 2 NW.b markers where the antenna repair's refill had failed"
trigger_bus_frames,2026-12-26,ab9aa9e,3,bench,,,,,,,,"runs/trigger_bus_frames.rst: trg_out restarted a frame on any trigger; latency and force runs with re-arm triggers at n+1 to n+11 in both trg_clk phases fail on release 1.1's trg_out (47 and 15 mismatches) and on a copy without last_beat_waiting (5 and 5); pass on the mend; workload loads unit 2 (4,000 setup and 3,999 hold events)"
peak_power_release_1_1,2026-12-26,fd7f9dc,3,power and ir at the peak,,,,,,,,"runs/peak_power_grid.rst: release 1.1's flow rebuilt, 10_eco.odb, power window on the sustained load, unit 2 loaded: 91.6 mW (63.6 over the whole run), drop 0.601%, worst VSS rail 0.689 of the DC limit"
release_1_2_old_grid,2026-12-26,a792910,3,signoff power ir slack,0.009,,0.034,0,,,,"runs/peak_power_grid.rst: first layout of release 1.2's RTL with release 1.1's grid: 92.79 mW at the peak; supply maps FAIL, VSS rail end at the east ring 0.855 of the DC limit, 3 judged segments over 0.70"
rails_off_east_ring,2026-12-26,328476e,3,grid edit on a routed copy,,,,,,,,"runs/peak_power_grid.rst: rail vias alone taken off: grid FAIL (149 shapes cut off); every rail shape under 2 um taken off: grid PASS, worst judged Metal1 0.538 VSS and 0.378 VDD, drop 0.632% and 0.482%, supply maps PASS"
signoff_8,2026-12-26,ae21bc5,3,signoff,0.085,0.000,0.019,0,0,639747,53.5,"runs/peak_power_grid.rst: release 1.2's layout, rails off the east ring, power window on the sustained load: make signoff --record: SIGNOFF PASS, 29 checks; 92.8 mW, drop 0.634% and 0.483%, worst judged rail 0.518, cell pin 0.835 not judged; own scripts and cases, hand-off views, read-back and 9 cases pass; 52 min after the flow"
frame_tail_long,2026-12-26,f33fafa,3,long bench,,,,,,,,"runs/trigger_bus_tail.rst: make long_bench +test=frame_tail, time base 8,388,707: PASS in 228 s with trg_out holding the bus 14 cycles; release 1.2's trg_out FAIL (27 mismatches, return to zero overwritten at n + 13); trg_out and model at 13 cycles FAIL by the frame checker alone; 20 s time limit FAIL"
signoff_9,2026-12-26,58be43b,3,signoff,0.013,0.000,0.036,0,0,639719,53.5,"runs/trigger_bus_tail.rst: frame held 14 cycles; fresh clone with an empty build, make signoff --record: SIGNOFF PASS, 28 checks (lock N/A outside the workspace); 92.8 mW, drop 0.631% and 0.495%, worst judged rail 0.445, cell pin 0.640 not judged; skew 0.785 ns; LVS 115,286 instances; own scripts and cases, hand-off views, read-back and 9 cases pass; 2 h 15 min with the flow"
release_1_2,2026-12-26,87ce852,3,signoff --release,0.013,0.000,0.036,0,0,639719,53.5,"runs/release_1_2.rst: the fresh clone's build of 58be43b taken by the release commit, every stage up to date; make signoff --release: SIGNOFF PASS, 30 checks (lock, goals, record); own scripts, long bench, hand-off views and all cases pass; .ci/run on a fresh clone without an error in about 16 min"
tm2_ring_probe,2026-12-27,93277a3,3,grid stage with the old ring spacing,,,,,2,,,"runs/drc_tm2_wide_space.rst: power-grid stage with -spacings 3.0 on this build's 3_scan_replace.odb, streamed without its unplaced cells; signoff --only drc: kit's deck 0 TM2.bR items, own rule 2 at (1058.40, 346.38) and (1058.40, 1770.42); with -spacings 5.0 the own rule gives 0"
signoff_10,2026-12-27,93277a3,3,signoff,0.030,0.000,0.042,0,0,639512,53.5,"runs/drc_tm2_wide_space.rst: core ring 5 um apart; empty build folder in the working checkout, make final gds in 1 h 23 min, then make signoff --record: SIGNOFF PASS, 29 checks (lock included), own TM2.bR rule 0 markers; 92.8 mW, drop 0.633% and 0.496%, worst judged rail 0.451, cell pin 0.686 not judged; skew 0.784 ns; LVS 115,205 instances; own scripts, long bench, hand-off views and their cases pass; own_deck_cases failed on relative paths (status 1), mended in c5bade6"
signoff_10b,2026-12-27,c5bade6,3,signoff,0.030,0.000,0.042,0,0,639512,53.5,"runs/drc_tm2_wide_space.rst: the same build, make signoff without --record (07:37 to 08:38 UTC): SIGNOFF PASS, 30 checks, record 20 of 20 figures equal to runs/signoff.csv; own scripts, long bench (243 s), hand-off views, their cases and the own DRC rule's 14 cases pass, status 0"
