include = "signoff/ctm_partition.limits.toml"
design = "designs/ctm_partition.json"

[files]
synth = "build/ctm_partition/synth/ctm_partition.v"
def = "build/ctm_partition_flight/final/ctm_partition.def"
gds = "build/ctm_partition_flight/final/ctm_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctm_partition_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctm_partition_flight_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location in the layout flow"

# Port budgets of the partition, as in the base: every port is registered on both sides,
# and the top's side takes 400 ps of the cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The flight revision is an ECO on the routed base. Only sizes and buffers may differ, and
# the ports, pin shapes, outline and clock tree stay as they are.
[frozen]
start = "build/ctm_partition/final/ctm_partition.def"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]

# The ECO may add or resize 4% of the base's cells and move 2%.
[[goal]]
figure = "eco_added_or_resized_pct"
value = "100.0 * (cells_added + cells_resized) / placed_cells"
max = 4.0

[[goal]]
figure = "eco_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
