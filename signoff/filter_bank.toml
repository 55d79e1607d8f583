include = "signoff/filter_bank.limits.toml"
design = "designs/filter_bank.json"
patience = 2

[files]
synth = "build/flow_bank/results/asap7/filter_bank/base/1_2_yosys.v"
odb = "build/flow_bank/results/asap7/filter_bank/base/6_final.odb"
gds = "build/flow_bank/results/asap7/filter_bank/base/6_final.gds"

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

[power]
workload = "test=workload"
