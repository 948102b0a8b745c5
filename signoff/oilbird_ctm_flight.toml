include = ["signoff/oilbird_ctm.limits.toml", "signoff/oilbird_ctm_power_sources.toml"]
design = "designs/oilbird_ctm.json"

# Folder of the routed base that the ECO starts from. A run against a copy of it names that
# folder with -D base=FOLDER.
[vars]
base = "build/oilbird_ctm/final"

[files]
synth = "build/oilbird_ctm/synth/oilbird_ctm.v"
def = "build/oilbird_ctm_flight/final/oilbird_ctm.def"
gds = "build/oilbird_ctm_flight/final/oilbird_ctm.gds"

[[mode]]
name = "func"
sdc = ["constraints/oilbird_ctm_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oilbird_ctm_flight_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The flight top holds the flight partition.
[[macro]]
name = "ctm_partition"
lef = "build/ctm_partition_flight/abstract/ctm_partition.lef"
gds = "build/ctm_partition_flight/final/ctm_partition.gds"
lib = { slow = "build/ctm_partition_flight/abstract/ctm_partition_SS.lib", typical = "build/ctm_partition_flight/abstract/ctm_partition_TT.lib", fast = "build/ctm_partition_flight/abstract/ctm_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location in the layout flow"

# Ports outside the locked budgets. Scan pins carry data only in shift mode; in
# functional mode scan_en is held low and they get a token budget so that the
# drivers and loads are still stated.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

# The stream ports keep their functional budgets in shift mode.
[[timing.port]]
name = "ingest*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# Crossings between clk_ingest and clk_core, all inside the ingest FIFOs and the reset logic
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.consumed_gray", "u_fifo*.packet_gray", "u_fifo*.read_gray"]
reason = "Gray-coded counts of each ingest FIFO, every bit into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.length_entry"]
to = ["u_fifo*.packet_length", "u_fifo*.packet_overlong", "u_fifo*.remaining"]
reason = "the packet lengths are written on the ingest side and read on the core side only after the synchronized count of completed packets has passed the entry, so the entry holds still while it is read"

[[crossing]]
scheme = "reset"
from = ["rst_ingest_n"]
to = ["u_reset.u_ingest_in_core.stage1", "u_reset.u_ingest_in_core.stage2", "u_reset.u_ingest_in_ingest.stage1", "u_reset.u_ingest_in_ingest.stage2"]
modes = ["func"]
reason = "the ingest reset pin enters only the reset synchronizers of both clocks; the logic takes their registered outputs"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_in_core.stage1", "u_reset.u_core_in_core.stage2", "u_reset.u_core_in_ingest.stage1", "u_reset.u_core_in_ingest.stage2"]
modes = ["func"]
reason = "the core reset pin enters only the reset synchronizers of both clocks; the logic takes their registered outputs"

# The flight revision is an ECO on the routed base. Only sizes and buffers may differ, and
# the ports, pin shapes, outline and clock trees stay as they are.
[frozen]
start = "$base/oilbird_ctm.def"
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
