# Bank partition sign-off. Variants: peak (functional-peak IR workload) and shift (shift IR workload).
include = ["signoff/wmu_bank.limits.toml", "signoff/wmu_bank_$variant.toml"]
name = "wmu_bank-$variant"
design = "designs/wmu_bank.json"

[vars]
variant = "peak"

[files]
synth = "build/flow/wmu_bank/results/asap7/wmu_bank/base/1_2_yosys.v"
odb = "build/flow/wmu_bank/results/asap7/wmu_bank/base/6_final.odb"
gds = "build/flow/wmu_bank/results/asap7/wmu_bank/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wmu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmu_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wmu_bank/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wmu_bank/mbist.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"
