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

[[crossing]]
scheme = "static"
from = ["u_bank_*.rsp_header[20]", "u_bank_*.rsp_header[21]", "u_bank_*.rsp_header[22]", "u_bank_*.rsp_header[23]", "u_bank_*.rsp_header[24]", "u_bank_*.rsp_header[25]", "u_bank_*.rsp_header[26]", "u_bank_*.rsp_header[27]", "u_bank_*.rsp_header[28]", "u_bank_*.rsp_header[29]", "u_bank_*.rsp_header[30]", "u_bank_*.rsp_header[31]"]
to = ["u_response_arbiter.rsp_header"]
reason = "bits 20 to 31 of a bank's response header are zero by the interface specification (Response header): the bank ties them low, so its timing view gives them no clock arc, and they never change"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[coverage.exclude]]
module = "llc_bank_entries"
text = ["if (kill_here) begin"]
reason = "with ECC_LANES = 4 the issue unit starts an operation only while L1 is empty, so L1 never holds one when L2 replays and a kill finds no request or fill entry to drop"

[[coverage.exclude]]
module = "llc_bank_entries"
text = ["end else if (outcome_done) begin"]
reason = "an L2 outcome of a request is a replay or a live result, and a live result is merge due, second pass due or done, so the arm after outcome_done is never taken"

[[coverage.exclude]]
module = "llc_bank_issue"
text = ["space = replay_config ?"]
reason = "a CFG_READ checks no tags and is issued again only after a kill, which never finds an operation with ECC_LANES = 4, so replay_config is never 1"

[[coverage.exclude]]
module = "llc_bank_lookup"
text = ["= same ?", "(same & last_new_tag[way]) ?", "= changed ?"]
reason = "the last-write bypass serves an operation one cycle behind another of its set, and with ECC_LANES = 4 the issue unit keeps every operation two cycles apart, so same and changed are never 1"
