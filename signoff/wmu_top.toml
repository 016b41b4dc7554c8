# Top-level sign-off. Variants: peak (functional-peak IR workload) and shift (shift IR workload).
include = ["signoff/wmu_top.limits.toml", "signoff/wmu_top_$variant.toml"]
name = "wmu_top-$variant"
design = "designs/wmu_top.json"
patience = 4

[vars]
variant = "peak"
# CI points this at early views of its placed bank
bank_views = "build/views/wmu_bank"

[files]
synth = "build/flow_top/results/asap7/wmu_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/wmu_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/wmu_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "wmu_bank"
lef = "$bank_views/wmu_bank.lef"
gds = "$bank_views/wmu_bank.gds"
lib = { slow = "$bank_views/wmu_bank_slow.lib", fast = "$bank_views/wmu_bank_fast.lib", typical = "$bank_views/wmu_bank_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wmu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wmu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wmu_top/mbist.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"
