# Bank partition sign-off. Variants: peak (functional-peak IR workload) and shift (shift IR workload).
include = ["signoff/wmu_bank.limits.toml", "signoff/wmu_bank_$variant.toml"]
name = "wmu_bank-$variant"
design = "designs/wmu_bank.json"

# flow_variant names the routed database, base or eco (the ECO stage's), and follows
# BANK_HANDOFF_VARIANT in mk/flow.mk.
[vars]
variant = "peak"
flow_variant = "eco"

[files]
synth = "build/flow/wmu_bank/results/asap7/wmu_bank/base/1_2_yosys.v"
odb = "build/flow/wmu_bank/results/asap7/wmu_bank/$flow_variant/6_final.odb"
gds = "build/flow/wmu_bank/results/asap7/wmu_bank/$flow_variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Port budgets of the partition, from the top's floorplan: time outside the bank in each cycle,
# counted from the mean clock arrival (derivation in the plan, section Partition port budgets).
# The top drives in_*, the ready inputs, rst_n and mbist_start from registers, so each input
# keeps at least a clock-to-output at FF (20 ps) outside the bank.
[[timing.port]]
name = ["in_*"]
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["rsp_*", "wb_*", "idle", "mbist_done", "mbist_fail*"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["l2f_*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rst_n", "mbist_start"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
