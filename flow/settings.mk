# SKARN-TRG flow settings

# Kit views
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                   $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                   $(SRAM_DIR)/lef/$(SRAM_MASTER).lef

export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Synthesis
export DESIGN_TOP = skarn_trg
export SYNTH_PERIOD_PS = 7273
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner \
                        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                        sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp \
                        sg13g2_fill_* sg13g2_decap_*
export TIEHI_CELL = sg13g2_tiehi L_HI
export TIELO_CELL = sg13g2_tielo L_LO

# Floorplan: the outline frozen at the RTL freeze (doc/plan.rst gives its derivation). The
# floorplan stage judges each netlist on it against the utilization target and its tolerance.
export CORE_SIDE_UM = 1391.04
export DIE_SIDE_UM = 2116.80
export CORE_UTILIZATION = 0.53
# Growth from the synthesized cells with scan twins to the final routed layout: the first
# routed run measured 60,000 um2 (1,016,500 um2 of cells and SRAMs, against an estimate of
# 1,046,447 um2 with an allowance of 90,000), so C is set from that run
export TREE_REPAIR_AREA_UM2 = 60000
export IO_LENGTH = 180
export BONDPAD_SIZE = 70
export SEALRING_OFFSET = 70
export CORE_RING_BAND = 40
export KEEPOUT_FRACTION = 0.2
export SRAM_WEST_CHANNEL = 60
export SRAM_ROW_CHANNEL = 50
# The gap between the SRAM columns is a vertical routing corridor for the channels between the rows
export SRAM_COLUMN_GAP = 40.32
export SRAM_HALO = 2.4

# Power grid: sized for 100 mW at the workload's peak, where sign-off measures 92.8 mW.
# The logs alone draw about 27 mW (33 pJ a write, eight logs, 100 M words a second).
export WORKLOAD_POWER_MW = 100
export LOG_POWER_MW = 27
export SUPPLY_VOLTS = 1.2
export IR_BUDGET_PCT = 1.6

# Placement
export PLACE_DENSITY = 0.50
# Timing-driven placement aborted in one of two runs on the same database (signal 6
# in the resizer's required-time search), so placement is driven by wire length and routability.
export GPL_TIMING_DRIVEN = 0
export PLACE_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 \
                        sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
                        sg13g2_fill_* sg13g2_decap_*

# Scan chains per clock domain: the domain's clock port and its number of chains.
# Chains take the scan inputs and outputs in this order.
export SCAN_CHAINS = core_clk 7 din_clk 1 ring_clk 1
export SCAN_INPUTS = din[0] din[1] din[2] din[3] din[4] din[5] din[6] din[7] din[8]
export SCAN_OUTPUTS = trg_clk trg_data[0] trg_data[1] trg_data[2] trg_data[3] trg_data[4] \
                      trg_data[5] trg_data[6] ring_dout

# Routing: signals stay on Metal1 to Metal5
export SIGNAL_MIN_LAYER = Metal2
export SIGNAL_MAX_LAYER = Metal5

# Floorplan stage and floorplan check: utilization with the tree and repair allowance, against the target
export UTILIZATION_TOLERANCE = 2.0

# Clock tree: the Liberty fanout limit of 8 binds the leaves, and the root needs a buffer distance
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUFFER = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 100

# Repair after the tree: setup at the slow corner, hold at slow and fast
export SETUP_MARGIN = 0.1
export HOLD_MARGIN = 0.05
# At global route, slew and capacitance are repaired to this many percent under their limits,
# for the detours that the detailed routes take around the SRAMs
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 20
# Extracted wires for each corner: the capacitance scale of sign-off's corners, whose SPEFs
# state it in their C_UNIT (slow takes max RC, fast min RC, typical the nominal extraction)
export RC_SPREAD = slow 1.12 typ 1 fast 0.88
# After routing, setup is repaired on the extracted wires of each corner, to a margin for the
# nets that the ECO's new global route lays differently
export ECO_SETUP_MARGIN = 0.2
export ECO2_SETUP_MARGIN = 0.2
# An SRAM input whose net feeds other SRAMs as well gets a buffer of its own at the pin
export SRAM_PIN_BUFFER = sg13g2_buf_2
export SRAM_PIN_SLEW = 0.3

# Global routing: Metal2 carries most pin access, so it is derated most. Metal3 and Metal5
# are the only horizontal layers in the channels between the SRAM rows, so they are derated least.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.1

# Detailed route: the rows are filled after routing, with decap cells wherever four sites or more
# are free, and plain fill in the narrower gaps
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# Reports
export REPORT_CORNER = slow_1p08V_125C
export REPORT_MODES = func bist
