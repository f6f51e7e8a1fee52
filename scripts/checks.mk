# Layout checks of the routed design and the supply maps

CHECK_DIR = build/checks
ROUTED_CHECKPOINT ?= 9_route
SIGNOFF_IR_DIR ?= build/signoff/$(DESIGN_TOP)/ir
SIGNOFF_ODB ?= $(FLOW_DIR)/final.odb
POWER_MAPS_DIR ?= $(CHECK_DIR)/power

.PHONY: check_layout check_layout_cases power_maps power_maps_cases

$(CHECK_DIR)/logs:
	mkdir -p $@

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
	@rm -rf $(CHECK_DIR)/power_cases/$*
	@mkdir -p $(CHECK_DIR)/power_cases/$*
	@echo "power_maps_cases: $* started"
	@if CASE_DIR=$(CHECK_DIR)/power_cases/$* POWER_MAPS_IR=$(SIGNOFF_IR_DIR) POWER_MAPS_RUN="$(POWER_MAPS_RUN)" \
	        sh $< > $(CHECK_DIR)/power_cases/$*.log 2>&1; then \
	    echo "power_maps_cases: FAIL $* passed the supply maps (log $(CHECK_DIR)/power_cases/$*.log)"; exit 1; \
	fi
	@expected="$$(sed -n 's/^# expect: //p' $<)"; \
	test -n "$$expected" || { echo "power_maps_cases: FAIL $< has no expect line"; exit 1; }; \
	if ! grep -qE "$$expected" $(CHECK_DIR)/power_cases/$*.log; then \
	    echo "power_maps_cases: FAIL $* failed, but not with \"$$expected\" (log $(CHECK_DIR)/power_cases/$*.log)"; \
	    tail -n 5 $(CHECK_DIR)/power_cases/$*.log; exit 1; \
	fi; \
	grep -hE "$$expected" $(CHECK_DIR)/power_cases/$*.log | sed 's/^ */power_maps_cases: $*: /'
