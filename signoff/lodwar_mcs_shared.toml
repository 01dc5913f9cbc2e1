# What the base and the ECO revision share: macros, scan, crossings, allowances and retimed registers

# Macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched by location after global placement"

# Scan ports in the functional mode, where scan_en holds their paths off
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_request"]
to = ["u_reg_file.u_request_sync.first_stage"]
reason = "register request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.access_acknowledge"]
to = ["u_reg_port.u_acknowledge_sync.first_stage"]
reason = "register acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["dfi0_init_complete", "dfi1_init_complete"]
to = ["u_init_sync_0.first_stage", "u_init_sync_1.first_stage"]
reason = "DFI init complete, a level from the PHY with no clock of ours"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_address*", "u_reg_port.access_wdata*"]
to = ["u_reg_file.*"]
reason = "register write flag, address and data, held while the request is high and loaded after the request synchronizer"

# Synthesis keeps a second copy of u_reg_file.address[6:4] (the region index) under names of its
# own, with the same D inputs as the named flops, so they load on the same start pulse. Their
# names change with every synthesis, so the entry takes any unnamed flop that the held address
# reaches.
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_address"]
to = ["_*_"]
reason = "register address bits 6 to 4, copied by synthesis, held while the request is high and loaded after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata*"]
to = ["u_reg_port.reg_rdata*"]
reason = "register read data, held while the acknowledge is high and loaded after the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["mclk_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode each reset bypasses its synchronizer, so that the tester controls reset in capture"

# Ports that the function leaves unused
[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "reg_wdata[31]"]
reason = "requests are whole lines, so the byte offset below the critical half (bit 5) is not needed, and no register field uses bit 31 of the write data"

[[allow]]
what = "constant_output"
names = ["dp1_tag_error"]
reason = "an unmapped request's error tag always leaves on channel 0's data-path port, so channel 1's error bit is 0"

# Registers that synthesis removed
[[retimed]]
registers = ["u_error_tags.fifo[27]", "u_error_tags.fifo[56]", "u_error_tags.fifo[85]", "u_error_tags.fifo[114]", "u_error_tags.fifo[143]", "u_error_tags.fifo[172]", "u_error_tags.fifo[201]", "u_error_tags.fifo[230]"]
reason = "every error tag is queued with its error bit set, so synthesis keeps that bit of the eight FIFO entries as a constant and removes their flops"
