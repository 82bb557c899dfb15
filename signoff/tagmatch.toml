include = "signoff/tagmatch.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tagmatch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tagmatch/base/6_final.odb"
gds = "build/flow/results/asap7/tagmatch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the specification sets no scan budgets, so the tester's strobe is taken at
# a fifth of the 10 ns shift period each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL leaves scan_in unread and drives scan_out low"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
