include = "signoff/ctr_pool.limits.toml"
name = "ctr_pool-$rev"
design = "design.json"

[vars]
rev = "a"

[files]
synth = "build/ctr_pool-$rev/1_synth.v"
odb = "build/ctr_pool-$rev/6_final.odb"
gds = "build/ctr_pool-$rev/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctr_pool.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctr_pool.shift.sdc"]

# Scan ports in functional mode, at the partitions' budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Partitions
[[macro]]
name = "ctr_bank"
lef = "build/ctr_bank/ctr_bank.lef"
gds = "build/ctr_bank/6_final.gds"
lib = { slow = "build/ctr_bank/ctr_bank_slow.lib", fast = "build/ctr_bank/ctr_bank_fast.lib", typical = "build/ctr_bank/ctr_bank_typical.lib" }

[[macro]]
name = "ctr_index"
lef = "build/ctr_index-$rev/ctr_index.lef"
gds = "build/ctr_index-$rev/6_final.gds"
lib = { slow = "build/ctr_index-$rev/ctr_index_slow.lib", fast = "build/ctr_index-$rev/ctr_index_fast.lib", typical = "build/ctr_index-$rev/ctr_index_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and are released through ctr_rst_sync: rst_n into clk (u_reset.u_core_sync), presetn into pclk (u_reset.u_apb_sync) and into clk for the command endpoint (u_reset.u_cmd_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_cmd.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each taken through a ctr_sync (u_cmd.u_req_sync in clk, u_apb.u_ack_sync in pclk)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb"]
reason = "request words are held from req rising until ack is seen, and u_cmd captures them only once the synchronized req has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.resp_data", "u_cmd.resp_err"]
reason = "the response is held from ack rising until req falls, and u_apb takes it only on the synchronized ack"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "APB4 protection is ignored, as the register interface states"
