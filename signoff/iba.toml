include = ["signoff/iba.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/iba/orfs/results/asap7/iba/base/1_2_yosys.v"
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

# Port budgets outside the specification's func and capture entries. Shift
# keeps the func budgets on the data ports; scan pins get half the func period
# at speed and half the shift period in shift; the test and status pins take
# the MAC budgets.
[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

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

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist.start_delay"]
stages = 3
reason = "bist_start is a level set before rst_n rises; three flip-flops sample it during reset and the controller reads the last sample taken in reset"

[power]
workload = "test=workload"
from_ns = "fill_start_ns"
to_ns = "fill_end_ns"

[[coverage.exclude]]
module = "iba_sram_data"
text = ["test_check && (test_expect"]
reason = "the comparator flags only a macro that reads back a wrong value; the macro models hold no fault and no pin can corrupt a macro during the self-test"

[[coverage.exclude]]
module = "iba_sram_link"
text = ["test_check && (test_expect"]
reason = "the comparator flags only a macro that reads back a wrong value; the macro models hold no fault and no pin can corrupt a macro during the self-test"
