# SKARN-TRG sign-off settings shared by the base level and its ECO

# Pad cells' own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# Behavioural model with per-instance stuck-at faults for the BIST runs
model = ["tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# Power at the peak: the workload's sustained part, which it marks by two figures
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Output pads drive the board's 10 pF, beyond their Liberty limits but inside their tables
[[timing.macro_pin]]
name = ["u_pad_trg_clk/pad", "g_trg_data[0].u_pad/pad", "g_trg_data[1].u_pad/pad", "g_trg_data[2].u_pad/pad",
        "g_trg_data[3].u_pad/pad", "g_trg_data[4].u_pad/pad", "g_trg_data[5].u_pad/pad", "g_trg_data[6].u_pad/pad",
        "u_pad_ring_dout/pad"]
reason = "the specification's 10 pF board load on every output exceeds the pads' Liberty capacitance limit, while their delay tables reach 10 to 30 pF"

# Scan enables exist only in the layout, and test_mode selects the scan outputs
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped and stitched after global placement; functional mode holds both test pins low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_pointer_gray[*]_reg", "u_core.u_fifo.read_pointer_gray[*]_reg", "u_core.u_fifo.write_open_reg",
        "u_core.u_fifo.read_ready_reg", "u_core.u_in_port.drop_count_gray[*]_reg", "u_core.u_in_port.drop_count[15]_reg",
        "u_core.u_ring.command_toggle_reg", "u_core.u_cfg.reply_toggle_reg", "u_core.u_cfg.core_ready_reg"]
reason = "FIFO pointers and the drop count in Gray code, ready levels and command/reply toggles, each through sync_2ff; the drop count's top bit is shared by its Gray and binary forms"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.memory[*]_reg"]
reason = "FIFO words, held until read and read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.command_word[*]_reg"]
reason = "held command, taken only after its toggle has passed the core's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg.reply_word[*]_reg"]
reason = "held reply, loaded into the ring register only after its toggle has passed the ring's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset: asserts every domain at once, released by two flops on each domain's clock; the BIST enable's reset is delayed by two more core flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that rst_n reaches every flop directly; rst_n is held high while shifting"

# The kit's TopMetal2 rule TM2.bR (5 um beside a line wider than 5 um over a parallel run of
# more than 50 um), which the kit's deck as sign-off runs it does not report on this layout
[decks]
own = ["signoff/rules/tm2_wide_space.drc"]
