# SKARN-TRG limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling allows for synthesis settings.
cells = 62000

[limits]
# The specification allows 2% per core rail at 1.25 times peak power.
# Static drop scales with current, so at the workload's own power the bar is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.2727

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# Trigger bus forwarded clock, half the core rate
[[timing.clock]]
name = ["trg_clk"]
modes = ["func", "bist"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["din_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# Input bus, against its forwarded clock at the pins
[[timing.port]]
name = ["din"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

# Trigger bus, against trg_clk at its pin
[[timing.port]]
name = ["trg_data"]
modes = ["func", "bist"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["ring_din", "ring_frame"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_dout"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

# Scan shift tester timing, as for the ring
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Board drive and load; 10 pF is the trigger bus load and is used for every output
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 10000.0

# Throughput: core cycles per input word while the FIFO never runs empty
[[goal]]
figure = "bench_cycles_per_word"
max = 1.0

# Trigger latency from the FIFO output to the trigger bus register
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 12

# Die outline at RTL freeze: a 1,391.04 um square core at 53% utilization inside the pad ring,
# 2,116.80 um square (4,480,842 um2)
[[goal]]
figure = "die_area_um2"
max = 4481000
