include = "signoff/ctm_partition.limits.toml"
design = "designs/ctm_partition.json"

[files]
synth = "build/ctm_partition/synth/ctm_partition.v"
def = "build/ctm_partition/final/ctm_partition.def"
gds = "build/ctm_partition/final/ctm_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctm_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location in the layout flow"

# Port budgets of the partition, derived in the plan: every port is registered on
# both sides, and the top's side takes 400 ps of the cycle.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
