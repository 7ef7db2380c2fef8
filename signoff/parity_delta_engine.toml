include = "signoff/parity_delta_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/parity_delta_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/parity_delta_engine/base/6_final.odb"
gds = "build/flow/results/asap7/parity_delta_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

# scan enable and chain ports stand in the RTL, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings of the APB front end
[[crossing]]
scheme = "synchroniser"
from = ["apb.request"]
reason = "four-phase request level into registers.request_cell"

[[crossing]]
scheme = "synchroniser"
from = ["registers.acknowledge", "registers.core_ready"]
reason = "acknowledge level and the clk domain's reset state into apb.acknowledge_cell and apb.core_ready_cell"

[[crossing]]
scheme = "qualified"
from = ["apb.request_address", "apb.request_write"]
reason = "held stable while the request is high and read only after request_cell has seen it"

[[crossing]]
scheme = "qualified"
from = ["registers.response_data", "registers.response_error"]
reason = "held stable while the acknowledge is high and read only after acknowledge_cell has seen it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the resets drive the flops directly while shifting"

# structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata"]
reason = "an access starts at its setup phase, and a counter write clears the counter whatever the data (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cmd_data[7]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]"]
reason = "reserved command fields, which the engine ignores (Interface, Commands)"

[[allow]]
what = "constant_output"
names = ["cmd_rsp_data[3]", "cmd_rsp_data[45]", "cmd_rsp_data[46]", "cmd_rsp_data[47]"]
reason = "top bits of the kind and state codes, whose largest values (5 for both) fit in three bits (Interface, Responses and events)"

[[allow]]
what = "constant_output"
names = ["parity_tuser[11]"]
reason = "top bit of the slot number in the parity tag, which is 0 with four slots at eight banks (Interface, Parity output)"
