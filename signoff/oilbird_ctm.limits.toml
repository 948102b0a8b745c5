kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.120
max_delay_ns = 0.709

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.005, 0.021]

[[timing.clock]]
name = "clk_ingest"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.005, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.021]

[[timing.port]]
name = "ingest*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sustained_rate_pct"
min = 99
