include = "signoff/iba.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iba/1_synth.v"
odb = "build/iba/6_final.odb"
gds = "build/iba/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the twelve chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and passes two plain flip-flops before any other register sees it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizer is bypassed so that the tester controls the reset synchronously"

[power]
workload = "test=workload"
from_ns = "fill_start_ns"
to_ns = "fill_end_ns"
