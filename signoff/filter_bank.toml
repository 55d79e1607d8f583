include = "signoff/filter_bank.limits.toml"
design = "designs/filter_bank.json"
patience = 2

# The bench run whose activity gives power and IR
[vars]
bench_run = "workload"

[files]
synth = "build/flow_bank/results/asap7/filter_bank/base/1_2_yosys.v"
odb = "build/flow_bank/results/asap7/filter_bank/base/6_final.odb"
gds = "build/flow_bank/results/asap7/filter_bank/base/6_final.gds"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments on different clocks and at the partition boundary"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no test-mode logic of its own"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/filter_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/filter_bank_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/filter_bank_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# The bank is tested where it stands in the top's testbench, which needs the top's register files
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[power]
# Count the activity of the run's steady-state window, where the lookups run at full rate
workload = "test=$bench_run"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets at the bank pins, derived from the top's registers beside them
[[timing.port]]
name = ["bank_reset", "issue_slot", "lookup_*", "result_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.15]
output_ns = [-0.03, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*", "mbist_start", "busy", "mbist_done*", "mbist_fail*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.3]
output_ns = [-0.03, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The scan input is launched by the top's lockup latch on the falling edge
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "test_mode", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [-0.03, 4.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_en", "test_mode", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.7]
output_ns = [-0.03, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
