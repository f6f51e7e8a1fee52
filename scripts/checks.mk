# Layout checks of the routed design and the supply maps

CHECK_DIR = build/checks
ROUTED_CHECKPOINT ?= 9_route
SIGNOFF_IR_DIR ?= build/signoff/$(DESIGN_TOP)/ir
SIGNOFF_ODB ?= $(FLOW_DIR)/final.odb
POWER_MAPS_DIR ?= $(CHECK_DIR)/power

.PHONY: check_layout check_layout_cases power_maps power_maps_cases

$(CHECK_DIR)/logs:
	mkdir -p $@

# Run one fault case: $(call run_case,TARGET,CASE_DIR,ENVIRONMENT) in the recipe of a pattern rule
# whose prerequisite is the case script. The case must fail, with the line that its
# "# expect:" comment gives.
define run_case
	@rm -rf $(2)/$*
	@mkdir -p $(2)/$*
	@echo "$(1): $* started"
	@if CASE_DIR=$(2)/$* $(3) sh $< > $(2)/$*.log 2>&1; then \
	    echo "$(1): FAIL $* passed its check (log $(2)/$*.log)"; exit 1; \
	fi
	@expected="$$(sed -n 's/^# expect: //p' $<)"; \
	test -n "$$expected" || { echo "$(1): FAIL $< has no expect line"; exit 1; }; \
	if ! grep -qE "$$expected" $(2)/$*.log; then \
	    echo "$(1): FAIL $* failed, but not with \"$$expected\" (log $(2)/$*.log)"; \
	    tail -n 5 $(2)/$*.log; exit 1; \
	fi; \
	grep -hE "$$expected" $(2)/$*.log | head -n 1 | cut -c1-300 | sed 's/^ */$(1): $*: /'
endef

# Floorplan, pad, keep-out and routing-layer targets on the routed design
check_layout: $(FLOW_DIR)/$(ROUTED_CHECKPOINT).odb
	CHECKPOINT=$(ROUTED_CHECKPOINT) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl

# Each deliberate fault in tests/cases must also fail its check on the routed design
check_layout_cases: $(FLOW_DIR)/$(ROUTED_CHECKPOINT).odb | $(CHECK_DIR)/logs
	@for case in tests/cases/floorplan_*.tcl; do \
	    log=$(CHECK_DIR)/logs/layout_$$(basename $$case .tcl).log; \
	    echo "check_layout_cases: $$case"; \
	    CHECKPOINT=$(ROUTED_CHECKPOINT) CASE=$$case openroad -no_init -no_splash -exit -threads $(THREADS) \
	        scripts/check_floorplan.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "caught by" $$log; \
	done

# Current density and static drop maps from sign-off's ir results, which `signoff run` leaves in SIGNOFF_IR_DIR
power_maps:
	openroad -python -no_init -no_splash -exit scripts/power_maps.py \
	    --ir $(SIGNOFF_IR_DIR) --odb $(SIGNOFF_ODB) --lef $(TECH_LEF) --out $(POWER_MAPS_DIR) \
	    --volts $(SUPPLY_VOLTS) --keepout-fraction $(KEEPOUT_FRACTION)

# Each bad input in tests/cases/power_maps must fail the supply maps with the line that the case expects.
# The cases edit copies of VDD's tables, so they judge VDD alone.
POWER_MAPS_CASES = $(patsubst tests/cases/power_maps/%.sh,power_maps_case_%,$(wildcard tests/cases/power_maps/*.sh))
POWER_MAPS_RUN = openroad -python -no_init -no_splash -exit scripts/power_maps.py --odb $(SIGNOFF_ODB) --lef $(TECH_LEF) \
    --volts $(SUPPLY_VOLTS) --keepout-fraction $(KEEPOUT_FRACTION) --nets VDD

power_maps_cases: $(POWER_MAPS_CASES)
	@test -n "$(POWER_MAPS_CASES)" || { echo "power_maps_cases: FAIL no cases in tests/cases/power_maps"; exit 1; }
	@echo "power_maps_cases: PASS, all $(words $(POWER_MAPS_CASES)) bad inputs failed the supply maps"

power_maps_case_%: tests/cases/power_maps/%.sh
	$(call run_case,power_maps_cases,$(CHECK_DIR)/power_cases,POWER_MAPS_IR=$(SIGNOFF_IR_DIR) POWER_MAPS_RUN="$(POWER_MAPS_RUN)")

# Read-back of the hand-off views (scripts/handoff_check.sh, scripts/handoff_design.py):
# the timing views at each corner, one corner a session, and the netlists, the DEF and the abstract.
# With the OCV derate the Liberty model must give the netlist's input slacks within
# HANDOFF_MODEL_TOLERANCE_NS, and no output slack more than that above the netlist's: its arcs
# are tables in load and slew, and the board's 10 pF falls between their points.
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_MODEL_TOLERANCE_NS = 0.05
HANDOFF_DESIGN_RUN = python3 scripts/handoff_design.py
HANDOFF_CASES = $(patsubst tests/cases/handoff/%.sh,handoff_case_%,$(wildcard tests/cases/handoff/*.sh))

.PHONY: handoff_check handoff_check_cases

handoff_check:
	rm -rf $(HANDOFF_CHECK_DIR)
	for corner in slow typ fast; do \
	    scripts/handoff_check.sh $$corner $(HANDOFF_MODEL_TOLERANCE_NS) $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) || exit 1; \
	done
	scripts/handoff_check.sh slow $(HANDOFF_MODEL_TOLERANCE_NS) $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) shift bist
	$(HANDOFF_DESIGN_RUN) $(HANDOFF_DIR)

# Each spoilt view in tests/cases/handoff must fail the read-back with the line that the case expects.
# The timing cases read the slow corner only.
handoff_check_cases: $(HANDOFF_CASES)
	@test -n "$(HANDOFF_CASES)" || { echo "handoff_check_cases: FAIL no cases in tests/cases/handoff"; exit 1; }
	@echo "handoff_check_cases: PASS, all $(words $(HANDOFF_CASES)) spoilt views failed the read-back"

handoff_case_%: tests/cases/handoff/%.sh
	$(call run_case,handoff_check_cases,$(CHECK_DIR)/handoff_cases,HANDOFF_VIEWS=$(HANDOFF_DIR) \
	    HANDOFF_TIMING_RUN="scripts/handoff_check.sh slow $(HANDOFF_MODEL_TOLERANCE_NS)" \
	    HANDOFF_DESIGN_RUN="$(HANDOFF_DESIGN_RUN)")
