include = ["signoff/pcl_slice.limits.toml", "signoff/pcl_slice.feeds.toml"]
design = "designs/pcl_slice.json"

[files]
synth = "build/pcl_slice/synth.v"
odb = "build/pcl_slice/final.odb"
gds = "build/pcl_slice/final.gds"

# Port budgets of the slice, derived from the spine registers on either side (specification,
# Timing budgets): requests and write data leave spine flops at edge 1 and cross the spine edge, and
# responses feed the four-way merge ahead of the edge-9 register.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/pcl_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_slice.shift.sdc"]

# kit macros with the project's overwrite models, the spine's two for the top's bench
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# activity for power: the top's workload, traffic window
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
