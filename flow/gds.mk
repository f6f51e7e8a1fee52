# GDS stage: stream, seal ring and fill

GDS_ODB ?= $(FLOW_DIR)/final.odb
GDS_OUT ?= $(FLOW_DIR)/final.gds
GDS_WORK ?= $(basename $(GDS_OUT))_gds
GDS_THREADS ?= $(THREADS)
GDS_CELL_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
                 $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                 $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export GDS_ODB GDS_OUT GDS_WORK GDS_THREADS GDS_CELL_FILES

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_SCRIPTS = flow/gds/export.tcl flow/gds/stream.py flow/gds/fill.py
GDS_TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(GDS_WORK)/$(1).time
GDS_REPORT_TIMES = for file in $(GDS_WORK)/*.time; do \
    printf 'gds: %-10s %s\n' "$$(basename $$file .time)" "$$(tail -1 $$file)"; done

.PHONY: gds

gds: $(GDS_OUT)

# The seal ring is drawn to the die read from the database, and fill.py
# stops if its boundary is not exactly the die.
$(GDS_OUT): $(GDS_ODB) $(GDS_SCRIPTS) $(GDS_CELL_FILES)
	rm -rf $(GDS_WORK) $@
	mkdir -p $(GDS_WORK)
	$(call GDS_TIMED,export) openroad -no_init -no_splash -exit -log $(GDS_WORK)/export.log flow/gds/export.tcl
	$(call GDS_TIMED,stream) klayout -zz -r flow/gds/stream.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(call GDS_TIMED,sealring) \
	    klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$(jq '.die[2] / .dbu_per_micron' $(GDS_WORK)/design.json) \
	    -rd height=$$(jq '.die[3] / .dbu_per_micron' $(GDS_WORK)/design.json) \
	    -rd output=$(GDS_WORK)/sealring.gds
	$(call GDS_TIMED,fill) $(PYTHON_EXE) flow/gds/fill.py
	@$(GDS_REPORT_TIMES)
