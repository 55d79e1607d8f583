include = "signoff/snoop_filter.limits.toml"
design = "design.json"
patience = 4

# The bench run whose activity gives power and IR
[vars]
bench_run = "workload"

[files]
synth = "build/flow_top/results/asap7/snoop_filter/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/snoop_filter/base/6_final.odb"
gds = "build/flow_top/results/asap7/snoop_filter/base/6_final.gds"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments on different clocks and at the partition boundary"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/snoop_filter_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snoop_filter_mbist.sdc"]

[[macro]]
name = "filter_bank"
lef = "build/flow_bank/results/asap7/filter_bank/base/filter_bank.lef"
gds = "build/flow_bank/results/asap7/filter_bank/base/6_final.gds"
lib = { slow = "build/flow_bank/results/asap7/filter_bank/base/filter_bank_slow.lib", typical = "build/flow_bank/results/asap7/filter_bank/base/filter_bank_typical.lib", fast = "build/flow_bank/results/asap7/filter_bank/base/filter_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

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
