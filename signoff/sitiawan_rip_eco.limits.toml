# Sitiawan-RIP chip after a change by ECO: the specification's limits, as for the chip
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10.0

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["head_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["head_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# Host bus, functional mode
[[timing.port]]
name = ["host_valid", "host_data*"]
modes = ["func"]
input_ns = [1.0, 4.5]

# Head lanes, functional mode
[[timing.port]]
name = ["head_data*", "head_valid"]
modes = ["func"]
output_ns = [0.0, 4.0]
both_edges = true

# SPI, functional mode
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 18.0]

# Scan shift at 25 MHz, a quarter period each way for the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Board drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 8000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Sustained workload
[[goal]]
figure = "bench_line_cycles"
max = 512

[[goal]]
figure = "bench_active_edges"
min = 384

[[goal]]
figure = "bench_max_start_latency_cycles"
max = 8

# Outline at RTL freeze: the die that gives 52% starting utilization
# (standard cells with scan flops and the eight SRAMs over the core)
[[goal]]
figure = "die_area_um2"
min = 7.03e6
max = 7.12e6
