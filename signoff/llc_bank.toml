include = "signoff/llc_bank.limits.toml"
design = "designs/llc_bank.json"

[files]
synth = "build/llc_bank/results/asap7/llc_bank/base/1_2_yosys.v"
odb = "build/llc_bank/results/asap7/llc_bank/base/6_final.odb"
gds = "build/llc_bank/results/asap7/llc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank_shift.sdc"]

# Bank pins are registered on both sides, and 65% of the period is left to
# the hub's logic and the spine's wires outside the bank.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
