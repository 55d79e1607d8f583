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
reason = "the chains are stitched by placement after synthesis, through the banks' own chains"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_acknowledge", "u_ring_node.ring_request", "u_tap.mbist_start_pulse"]
reason = "the ring handshake levels and the TAP's one-TCK MBIST start pulse, which lasts 32 core cycles, each through a two-stage synchronizer; the core starts MBIST on the pulse's synchronized rising edge alone"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_status"]
to = ["u_tap.u_done_sync.stage1"]
reason = "the MBIST done bits, each through a two-stage synchronizer on tap_tck"

[[crossing]]
scheme = "qualified"
from = ["mbist_status"]
to = ["u_tap.data_shift"]
reason = "each status field is captured only once its own synchronized done bit is set, and holds from then on"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_data", "u_ring_node.frame_write", "u_ring_node.frame_address"]
reason = "the ring frame is held while ring_request is high and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "the response is held until the ring side sees the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets of the logic directly"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is released through a two-stage synchronizer per domain and per bank"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the TAP is reset directly, as IEEE 1149.1 specifies, and tap_tms is high while tap_trst_n rises"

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
