include = "signoff/llc_slice.limits.toml"
design = "designs/llc_slice.json"
patience = 4

[files]
synth = "build/llc_slice/results/asap7/llc_slice/base/1_2_yosys.v"
odb = "build/llc_slice/results/asap7/llc_slice/base/6_final.odb"
gds = "build/llc_slice/results/asap7/llc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice_shift.sdc"]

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

[[macro]]
name = "llc_bank"
lef = "build/llc_bank/abstract/llc_bank.lef"
gds = "build/llc_bank/results/asap7/llc_bank/base/6_final.gds"
lib = { slow = "build/llc_bank/abstract/llc_bank_slow.lib", fast = "build/llc_bank/abstract/llc_bank_fast.lib", typical = "build/llc_bank/abstract/llc_bank_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the slice reset is asynchronous at the port and synchronized on clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
