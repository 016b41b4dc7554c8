# Top-level sign-off. Variants: peak (functional-peak IR workload) and shift (shift IR workload).
include = ["signoff/wmu_top.limits.toml", "signoff/wmu_top_$variant.toml"]
name = "wmu_top-$variant"
design = "designs/wmu_top.json"
patience = 4

# flow_variant names the routed database, base or eco (the ECO stage's), and follows
# TOP_SIGNOFF_VARIANT in mk/flow_top.mk.
[vars]
variant = "peak"
flow_variant = "base"
# CI points this at early views of its placed bank
bank_views = "build/views/wmu_bank"

[files]
synth = "build/flow_top/results/asap7/wmu_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/wmu_top/$flow_variant/6_final.odb"
gds = "build/flow_top/results/asap7/wmu_top/$flow_variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "wmu_bank"
lef = "$bank_views/wmu_bank.lef"
gds = "$bank_views/wmu_bank.gds"
# Each bank counts with the power of its whole run of the same variant, which the peak variant has;
# the shift variant has only a power and IR run, so the shift configuration states its power.
report = "build/signoff/wmu_bank-$variant/report.json"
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

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "In capture mode test_mode bypasses the reset synchronizer, so the tester's rst_n reaches the reset registers directly; it is held steady while capture pulses are given"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage", "u_rst_sync.released"]
reason = "Asynchronous assertion, release through two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctl.all_done", "u_tap.mbist_ctrl"]
reason = "MBIST start into clk and done into tck, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctl.fail_held"]
to = ["u_tap.dr"]
reason = "The fail bits are stable once every engine is done, and the status word passes them only under the synchronized done"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_ctrl", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 TRST: an asynchronous reset of the TAP's own registers, asserted and released while TCK is stopped"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank_e*.scan_in", "u_bank_w*.scan_in"]
reason = "Scan data is read only while scan_en is high, in shift mode, whose constraints time it against clk"
