include = "signoff/ctr_bank.limits.toml"
design = "designs/ctr_bank.json"

[files]
synth = "build/ctr_bank/1_synth.v"
odb = "build/ctr_bank/6_final.odb"
gds = "build/ctr_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctr_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_bank.shift.sdc"]

# Partition budgets: 650 ps of each cycle in the top, 350 ps here
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates take their test enable from scan_en, so nothing in the partition reads test_mode; the port stays in the fixed port list"


# The design's own bench is the bank's bench (tb/ctr_bank_tb.sv), which drives what the top
# never does but the interface allows, and is the one that binds at a release. It has no run
# named workload: the power figure comes from a random run, which sends on every sub-bank at
# full rate wherever a credit allows, with read-and-clears between.
[power]
workload = "test=random,seed=1"
