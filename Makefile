# SKARN-TRG build

include flow/settings.mk

THREADS ?= 4
# Detailed routing runs on more threads than the other stages
ROUTE_THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FLOW_SDC ?= constraints/flow.sdc
export THREADS FLOW_DIR RTL_FILES FLOW_SDC

LOG_DIR = $(FLOW_DIR)/logs
export REPORT_DIR = $(FLOW_DIR)/reports

# Tool runs: fixed threads, time and peak memory kept beside each log
TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(LOG_DIR)/$(1).time
YOSYS = $(TIMED) yosys -q -l $(LOG_DIR)/$(1).log -c
OPENROAD = $(TIMED) openroad -no_init -no_splash -exit -threads $(or $(2),$(THREADS)) -log $(LOG_DIR)/$(1).log
STAMP = sh flow/stamp.sh

# Inputs of each stage beyond the previous checkpoint
OPEN_SCRIPT = flow/open.tcl
SYNTH_INPUTS = flow/synth.tcl design.json $(RTL_FILES) \
    THREADS=$(THREADS) $(DESIGN_TOP) $(SYNTH_PERIOD_PS) $(DONT_USE_CELLS) \
    $(TIEHI_CELL) $(TIELO_CELL) $(SLOW_LIBS)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl $(OPEN_SCRIPT) \
    $(TECH_LEF) $(CELL_LEFS) $(CORE_SIDE_UM) $(DIE_SIDE_UM) $(CORE_UTILIZATION) $(TREE_REPAIR_AREA_UM2) $(UTILIZATION_TOLERANCE) \
    $(IO_LENGTH) $(BONDPAD_SIZE) $(SEALRING_OFFSET) $(CORE_RING_BAND) \
    $(KEEPOUT_FRACTION) $(SRAM_WEST_CHANNEL) $(SRAM_ROW_CHANNEL) \
    $(SRAM_COLUMN_GAP) $(SRAM_HALO)
SCAN_REPLACE_INPUTS = flow/scan_replace.tcl $(OPEN_SCRIPT)
PDN_INPUTS = flow/pdn.tcl flow/pad_links.tcl $(OPEN_SCRIPT) \
    $(WORKLOAD_POWER_MW) $(LOG_POWER_MW) $(SUPPLY_VOLTS) $(IR_BUDGET_PCT)
PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl $(OPEN_SCRIPT) \
    $(FLOW_SDC) constraints/func.sdc THREADS=$(THREADS) $(PLACE_DENSITY) \
    $(GPL_TIMING_DRIVEN) $(PLACE_DONT_USE) $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) \
    $(SCAN_CHAINS) $(SCAN_INPUTS) $(SCAN_OUTPUTS)
DETAIL_PLACE_INPUTS = flow/detail_place.tcl $(OPEN_SCRIPT)
CTS_INPUTS = flow/cts.tcl $(OPEN_SCRIPT) $(FLOW_SDC) constraints/func.sdc constraints/bist.sdc \
    THREADS=$(THREADS) $(FAST_LIBS) $(SRAM_MASTER) $(PLACE_DONT_USE) $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) \
    $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_LEAF_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
    $(CTS_BUFFER_DISTANCE) $(SETUP_MARGIN) $(HOLD_MARGIN)
GLOBAL_ROUTE_INPUTS = flow/global_route.tcl $(OPEN_SCRIPT) $(FLOW_SDC) constraints/func.sdc constraints/bist.sdc \
    THREADS=$(THREADS) $(FAST_LIBS) $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) $(GRT_LAYER_ADJUSTMENTS) $(HOLD_MARGIN) \
    $(GRT_SLEW_MARGIN) $(GRT_CAP_MARGIN)
DETAIL_ROUTE_INPUTS = flow/detail_route.tcl $(OPEN_SCRIPT) $(FLOW_SDC) constraints/func.sdc \
    THREADS=$(ROUTE_THREADS) $(FAST_LIBS) $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) $(FILL_CELLS) $(RC_SPREAD)
ECO_INPUTS = flow/eco.tcl $(OPEN_SCRIPT) $(FLOW_SDC) constraints/func.sdc \
    THREADS=$(ROUTE_THREADS) $(FAST_LIBS) $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) $(FILL_CELLS) \
    $(ECO_SETUP_MARGIN) $(HOLD_MARGIN) $(GRT_LAYER_ADJUSTMENTS) $(RC_SPREAD) $(GRT_SLEW_MARGIN) $(GRT_CAP_MARGIN) $(SRAM_PIN_BUFFER) $(SRAM_PIN_SLEW)
REPORT_INPUTS = flow/report.tcl $(OPEN_SCRIPT) constraints/func.sdc $(REPORT_CORNER) \
    $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER)

.PHONY: flow synth floorplan scan_replace pdn place detail_place cts global_route detail_route eco final route_reports eco_reports reports \
    image routed_image congestion ir_estimate check_floorplan check_floorplan_cases check_outline_cases shell times clean_flow FORCE

flow: reports image ir_estimate check_floorplan times

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan_replace: $(FLOW_DIR)/3_scan_replace.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/5_place.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb
cts: $(FLOW_DIR)/7_cts.odb
global_route: $(FLOW_DIR)/8_grt.odb
detail_route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb
reports: $(foreach mode,$(REPORT_MODES),$(REPORT_DIR)/timing_$(mode).rpt)
image: $(FLOW_DIR)/6_detail_place.png

$(FLOW_DIR) $(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

# Synthesis
$(FLOW_DIR)/1_synth.stamp: FORCE | $(LOG_DIR) $(REPORT_DIR)
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	$(call YOSYS,1_synth) flow/synth.tcl
	ln -sf 1_synth.v $(FLOW_DIR)/synth.v

# Floorplan, pad ring and macros
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_INPUTS)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call OPENROAD,2_floorplan) flow/floorplan.tcl

# Scan flops, swapped before the grid exists
$(FLOW_DIR)/3_scan_replace.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SCAN_REPLACE_INPUTS)

$(FLOW_DIR)/3_scan_replace.odb: $(FLOW_DIR)/3_scan_replace.stamp
	$(call OPENROAD,3_scan_replace) flow/scan_replace.tcl

# Power grid
$(FLOW_DIR)/4_pdn.stamp: $(FLOW_DIR)/3_scan_replace.odb FORCE
	@$(STAMP) $@ $< $(PDN_INPUTS)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.stamp
	$(call OPENROAD,4_pdn) flow/pdn.tcl

# Global placement and scan stitching
$(FLOW_DIR)/5_place.stamp: $(FLOW_DIR)/4_pdn.odb FORCE
	@$(STAMP) $@ $< $(PLACE_INPUTS)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.stamp
	$(call OPENROAD,5_place) flow/global_place.tcl

# Detailed placement
$(FLOW_DIR)/6_detail_place.stamp: $(FLOW_DIR)/5_place.odb FORCE
	@$(STAMP) $@ $< $(DETAIL_PLACE_INPUTS)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/6_detail_place.stamp
	$(call OPENROAD,6_detail_place) flow/detail_place.tcl

# Clock trees, then setup and hold repair on propagated clocks
$(FLOW_DIR)/7_cts.stamp: $(FLOW_DIR)/6_detail_place.odb FORCE
	@$(STAMP) $@ $< $(CTS_INPUTS)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.stamp
	$(call OPENROAD,7_cts) flow/cts.tcl

# Global route, antenna repair and timing on route estimates
$(FLOW_DIR)/8_grt.stamp: $(FLOW_DIR)/7_cts.odb FORCE
	@$(STAMP) $@ $< $(GLOBAL_ROUTE_INPUTS)

$(FLOW_DIR)/8_grt.odb: $(FLOW_DIR)/8_grt.stamp
	$(call OPENROAD,8_grt) flow/global_route.tcl

# Filler cells and detailed route
$(FLOW_DIR)/9_route.stamp: $(FLOW_DIR)/8_grt.odb FORCE
	@$(STAMP) $@ $< $(DETAIL_ROUTE_INPUTS)

$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.stamp
	$(call OPENROAD,9_route,$(ROUTE_THREADS)) flow/detail_route.tcl

# Timing repair on the routed wires, legalized and routed again
$(FLOW_DIR)/10_eco.stamp: $(FLOW_DIR)/9_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS)

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.stamp
	ECO_FROM=9_route ECO_TO=10_eco ECO_MARGIN=$(ECO_SETUP_MARGIN) ECO_SCAN_GATES=0 ECO_REPAIR_DESIGN=1 ECO_SRAM_SLEW_BUFFERS=0 \
	    $(call OPENROAD,10_eco,$(ROUTE_THREADS)) flow/eco.tcl

# A second round on the first round's extracted wires
$(FLOW_DIR)/11_eco.stamp: $(FLOW_DIR)/10_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS) $(ECO2_SETUP_MARGIN) SCAN_GATES=1 REPAIR_DESIGN=1 SRAM_SLEW_BUFFERS=1

$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/11_eco.stamp
	ECO_FROM=10_eco ECO_TO=11_eco ECO_MARGIN=$(ECO2_SETUP_MARGIN) ECO_SCAN_GATES=1 ECO_REPAIR_DESIGN=1 ECO_SRAM_SLEW_BUFFERS=1 \
	    $(call OPENROAD,11_eco,$(ROUTE_THREADS)) flow/eco.tcl

# Hand-off database, DEF and netlist
$(FLOW_DIR)/12_final.stamp: $(FLOW_DIR)/11_eco.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl $(OPEN_SCRIPT)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/12_final.stamp
	$(call OPENROAD,12_final) flow/final.tcl

# Hand-off views: GDS, abstract, a timing model and extracted wires for each corner, netlists,
# DEF and the constraints of each mode
HANDOFF_DIR ?= build/handoff
HANDOFF_SPEF_STAGE = 11_eco
HANDOFF_VIEWS = skarn_trg.gds skarn_trg.def skarn_trg.v skarn_trg_pg.v skarn_trg.lef pinout.rst \
    $(foreach corner,slow typ fast,skarn_trg_$(corner).spef skarn_trg_$(corner).lib) \
    $(foreach mode,func shift bist,skarn_trg_$(mode).sdc)
.PHONY: handoff
handoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds flow/handoff.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/skarn_trg.gds
	cp $(FLOW_DIR)/final.def $(HANDOFF_DIR)/skarn_trg.def
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/skarn_trg.v
	cp $(FLOW_DIR)/final_pg.v $(HANDOFF_DIR)/skarn_trg_pg.v
	for corner in slow typ fast; do \
	    cp $(FLOW_DIR)/$(HANDOFF_SPEF_STAGE).$$corner.spef $(HANDOFF_DIR)/skarn_trg_$$corner.spef; \
	done
	for session in model_func_slow model_func_typ model_func_fast \
	        constraints_func_slow constraints_shift_slow constraints_bist_slow; do \
	    fields=$$(echo $$session | tr _ ' '); set -- $$fields; \
	    VIEW=$$1 MODE=$$2 CORNER=$$3 HANDOFF_DIR=$(HANDOFF_DIR) SPEF_STAGE=$(HANDOFF_SPEF_STAGE) \
	        $(call OPENROAD,handoff_$$session,1) flow/handoff.tcl || exit 1; \
	done
	PINOUT_FILE=$(HANDOFF_DIR)/pinout.rst $(call OPENROAD,handoff_pinout,1) flow/pinout.tcl
	@cmp -s $(HANDOFF_DIR)/pinout.rst doc/pinout.rst \
	    || { echo "handoff: doc/pinout.rst differs from the routed database, run make pinout"; \
	         diff doc/pinout.rst $(HANDOFF_DIR)/pinout.rst | head -20; exit 1; }
	@echo "handoff: doc/pinout.rst matches the routed database"
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: FAIL $(HANDOFF_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	@echo "handoff: all $(words $(HANDOFF_VIEWS)) views written"
	ls -l $(HANDOFF_DIR)
	$(MAKE) handoff_check HANDOFF_DIR=$(HANDOFF_DIR)

# Pinout page, generated from the routed database and committed
.PHONY: pinout
pinout: $(FLOW_DIR)/final.odb flow/pinout.tcl
	PINOUT_FILE=doc/pinout.rst $(call OPENROAD,pinout,1) flow/pinout.tcl

# Timing of the tree and global-route checkpoints, each mode and corner in a session of its own
STAGE_REPORTS = $(foreach stage,7_cts 8_grt,$(foreach mode,func shift bist,$(foreach corner,slow typ fast,$(REPORT_DIR)/$(stage)_$(mode)_$(corner).rpt)))
.PHONY: stage_reports
stage_reports: $(STAGE_REPORTS)
	@cat $(STAGE_REPORTS) | grep -E '^(7_cts|8_grt):'

$(REPORT_DIR)/7_cts_%.rpt: $(FLOW_DIR)/7_cts.odb flow/stage_report.tcl $(foreach mode,func shift bist,constraints/$(mode).sdc)
	STAGE=7_cts MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call OPENROAD,7_cts_report_$*,1) flow/stage_report.tcl

$(REPORT_DIR)/8_grt_%.rpt: $(FLOW_DIR)/8_grt.odb flow/stage_report.tcl $(foreach mode,func shift bist,constraints/$(mode).sdc)
	STAGE=8_grt MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call OPENROAD,8_grt_report_$*,1) flow/stage_report.tcl

# Routed timing, each mode and corner in a session of its own
ROUTE_REPORTS = $(foreach mode,func shift bist,$(foreach corner,slow typ fast,$(REPORT_DIR)/9_route_$(mode)_$(corner).rpt))
ECO_REPORTS = $(foreach mode,func shift bist,$(foreach corner,slow typ fast,$(REPORT_DIR)/11_eco_$(mode)_$(corner).rpt))
route_reports: $(ROUTE_REPORTS)
	@cat $(ROUTE_REPORTS) | grep '^9_route:'
eco_reports: $(ECO_REPORTS)
	@cat $(ECO_REPORTS) | grep '^11_eco:'

$(REPORT_DIR)/9_route_%.rpt: $(FLOW_DIR)/9_route.odb flow/route_report.tcl $(foreach mode,func shift bist,constraints/$(mode).sdc)
	STAGE=9_route MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call OPENROAD,9_route_report_$*,1) flow/route_report.tcl

$(REPORT_DIR)/10_eco_%.rpt: $(FLOW_DIR)/10_eco.odb flow/route_report.tcl $(foreach mode,func shift bist,constraints/$(mode).sdc)
	STAGE=10_eco MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call OPENROAD,10_eco_report_$*,1) flow/route_report.tcl

$(REPORT_DIR)/11_eco_%.rpt: $(FLOW_DIR)/11_eco.odb flow/route_report.tcl $(foreach mode,func shift bist,constraints/$(mode).sdc)
	STAGE=11_eco MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call OPENROAD,11_eco_report_$*,1) flow/route_report.tcl

# Utilization and timing by mode
$(FLOW_DIR)/6_report_%.stamp: $(FLOW_DIR)/6_detail_place.odb FORCE
	@$(STAMP) $@ $< $(REPORT_INPUTS) constraints/$*.sdc

$(REPORT_DIR)/timing_%.rpt: $(FLOW_DIR)/6_report_%.stamp
	MODE=$* $(call OPENROAD,6_report_$*) flow/report.tcl

# Static drop estimate at the workload power
ir_estimate: $(REPORT_DIR)/ir_estimate.rpt

$(FLOW_DIR)/6_ir_estimate.stamp: $(FLOW_DIR)/6_detail_place.odb FORCE
	@$(STAMP) $@ $< flow/ir_estimate.tcl $(OPEN_SCRIPT) $(WORKLOAD_POWER_MW) $(LOG_POWER_MW) $(SUPPLY_VOLTS)

$(REPORT_DIR)/ir_estimate.rpt: $(FLOW_DIR)/6_ir_estimate.stamp
	$(call OPENROAD,6_ir_estimate) flow/ir_estimate.tcl > $@.tmp && mv $@.tmp $@
	grep -A9 "IR report" $@

# Global routing estimate, without a checkpoint
congestion: $(FLOW_DIR)/6_detail_place.odb
	$(call OPENROAD,6_congestion) flow/congestion.tcl

# Placed layout picture
$(FLOW_DIR)/6_detail_place.png: $(FLOW_DIR)/6_detail_place.odb flow/image.tcl
	IMAGE_STAGE=6_detail_place QT_QPA_PLATFORM=offscreen $(call OPENROAD,6_image) flow/image.tcl

routed_image: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/image.tcl
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(call OPENROAD,final_image) flow/image.tcl

# Floorplan and scan targets on the placed design
check_floorplan: $(FLOW_DIR)/6_detail_place.odb
	CHECKPOINT=6_detail_place openroad -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl

# Each deliberate fault in tests/cases must fail the check it aims at
check_floorplan_cases: $(FLOW_DIR)/6_detail_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    echo "check_floorplan_cases: $$case"; \
	    CHECKPOINT=6_detail_place CASE=$$case openroad -no_init -no_splash -exit -threads $(THREADS) \
	        scripts/check_floorplan.tcl > $(LOG_DIR)/check_$$(basename $$case .tcl).log 2>&1 \
	        || { tail -5 $(LOG_DIR)/check_$$(basename $$case .tcl).log; exit 1; }; \
	    grep "caught by" $(LOG_DIR)/check_$$(basename $$case .tcl).log; \
	done

# The floorplan stage must stop on a netlist that no longer fits the frozen outline. Each case
# runs the stage in a folder of its own, on the synthesized netlist, and must fail with that error.
OUTLINE_CASE_DIR = build/cases/outline
check_outline_cases: $(FLOW_DIR)/1_synth.v
	@rm -rf $(OUTLINE_CASE_DIR) && mkdir -p $(OUTLINE_CASE_DIR)/reports
	@ln -s $(abspath $(FLOW_DIR))/1_synth.v $(OUTLINE_CASE_DIR)/1_synth.v
	@for case in tests/cases/outline_*.tcl; do \
	    echo "check_outline_cases: $$case"; \
	    log=$(OUTLINE_CASE_DIR)/$$(basename $$case .tcl).log; \
	    if FLOW_DIR=$(OUTLINE_CASE_DIR) REPORT_DIR=$(OUTLINE_CASE_DIR)/reports CASE=$$case \
	        openroad -no_init -no_splash -exit -threads $(THREADS) flow/floorplan.tcl > $$log 2>&1; then \
	        echo "check_outline_cases: $$case was not caught"; exit 1; \
	    fi; \
	    grep -q "the outline no longer fits this netlist" $$log \
	        || { echo "check_outline_cases: $$case failed for another reason"; tail -5 $$log; exit 1; }; \
	    grep "estimated final utilization" $$log; \
	    echo "check_outline_cases: $$case caught by the floorplan stage's utilization stop"; \
	done

# Session on a checkpoint, for looking around: make shell CHECKPOINT=4_pdn
CHECKPOINT ?= 6_detail_place
export CHECKPOINT SCRIPT
shell:
	openroad -no_init -no_splash -threads $(THREADS) \
	    $(if $(SCRIPT),-exit,-gui) flow/shell.tcl

times:
	@for file in $(LOG_DIR)/*.time; do \
	    printf '%-18s %s\n' "$$(basename $$file .time)" "$$(tail -1 $$file)"; \
	done

clean_flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Keep the stamps that pattern rules make
.SECONDARY:

# Gate-level scan shift, four-state reset and BIST runs on the routed netlist
include scripts/gls/gls.mk

# Layout checks of the routed design, and the supply maps from sign-off's currents
include scripts/checks.mk

# Long runs of the RTL bench and their bad inputs
include scripts/long_bench/long_bench.mk

# Cases for the own DRC rule that sign-off runs
include scripts/own_deck/own_deck.mk

# GDS with seal ring and fill
include flow/gds.mk

# Landing checks: lock, design, bench and mutants through sign-off, the own DRC rule's cases, the long bench runs, the flow
# through placement, the floorplan check and its faults, and sign-off's early run
CI_DIR = build/ci
.PHONY: ci ci_function ci_early

ci: ci_function own_deck_cases long_bench detail_place check_floorplan check_floorplan_cases check_outline_cases ci_early

ci_function:
	signoff lock
	@mkdir -p $(CI_DIR)
	signoff run signoff/skarn_trg.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci_early: $(FLOW_DIR)/6_detail_place.odb
	signoff run signoff/skarn_trg.toml --early $(FLOW_DIR)/6_detail_place.odb --out $(CI_DIR)/early

# Sign-off: the flow to GDS, then the sign-off command, the project's own scripts, the hand-off views and the own DRC rule's cases.
# Every step runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_ARGS ?=
.PHONY: signoff own_checks

own_checks: $(FLOW_DIR)/final.odb
	$(MAKE) -k gls gls_cases check_layout check_layout_cases power_maps power_maps_cases ROUTED_CHECKPOINT=final

signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run signoff/skarn_trg.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) -j 3 long_bench long_bench_cases || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff_check_cases || status=1; \
	$(MAKE) own_deck_cases || status=1; \
	echo "signoff: sign-off command, own scripts and hand-off views finished, status $$status"; \
	exit $$status
