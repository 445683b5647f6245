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

# The top's last reset register stands next to each bank's rst_n pin.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_pct = [0.0, 15.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Bank pins are registered on both sides, and 65% of the period is left to
# the hub's logic and the spine's wires outside the bank.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[extra_bench]]
top = "llc_bank_tb"
files = ["tb/llc_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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

[[allow]]
what = "constant_output"
names = ["rsp_header[20]", "rsp_header[21]", "rsp_header[22]", "rsp_header[23]", "rsp_header[24]", "rsp_header[25]", "rsp_header[26]", "rsp_header[27]", "rsp_header[28]", "rsp_header[29]", "rsp_header[30]", "rsp_header[31]"]
reason = "bits [31:20] of the response header are zero by the interface note, and the bank drives them as such"

[[allow]]
what = "unread_input"
names = ["req_header[4]", "req_header[5]", "req_header[6]"]
reason = "header bits [6:4] hold the bank number, which the hub has already used to pick this bank's valid"

[[allow]]
what = "unread_input"
names = ["req_header[58]", "req_header[59]", "req_header[60]", "req_header[61]"]
reason = "a FILL's epoch is compared with the slice's reset epoch in the hub, which drops a stale FILL before it reaches a bank"

[[allow]]
what = "unread_input"
names = ["req_header[63]"]
reason = "header bit 63 is zero by the interface note"

[[allow]]
what = "unread_input"
names = ["cfg_inject[4]", "cfg_inject[5]", "cfg_inject[6]"]
reason = "the bank field of the error injection register selects the bank in the hub, so the bank ignores it"

[[allow]]
what = "unread_input"
names = ["cfg_drain"]
reason = "the bank reports cfg_idle whether or not the hub drains it, and the hub holds new requests back itself during a drain"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock mux that test mode selects sits in the hub, and the bank's clock gates take their test enable from scan_en"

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
