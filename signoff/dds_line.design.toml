# dds_line: sign-off entries of the design itself, read by the release's configuration and by those of
# its ECOs, which differ only in their files, goals and frozen layout

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_clocks.sdc", "constraints/func_case.sdc", "constraints/electrical.sdc",
       "constraints/core_ports.sdc", "constraints/fabric_ports.sdc", "constraints/crossings.sdc",
       "constraints/scan_ports.sdc", "$spares_sdc/spares_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_clocks.sdc", "constraints/shift_case.sdc", "constraints/electrical.sdc",
       "constraints/core_ports.sdc", "constraints/fabric_ports.sdc", "constraints/crossings.sdc",
       "constraints/scan_ports.sdc", "$spares_sdc/spares_shift.sdc"]

# Port budgets beyond the locked ones. rst_n is released on a clk edge common to all four
# lines and timed like a request input. Scan ports get 40% of the period in each mode.
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

# Functional ports keep their functional budgets during shift
[[timing.port]]
name = ["req_valid", "req_data", "req_ready"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["dac_i0", "dac_q0", "dac_i1", "dac_q1"]
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The Liberty files give A_DOUT a max_capacitance of 6.4e-14 in pF units, a unit slip for 64 fF
# that no net can meet. The SDC holds these pins to 64 fF instead.
[[timing.macro_pin]]
name = ["u_req_buffer.u_queue.u_macro/A_DOUT*", "u_phase_restore.u_table.u_macro/A_DOUT*",
        "g_bank[0].u_envelope_bank.u_sram.u_sram/A_DOUT*", "g_bank[1].u_envelope_bank.u_sram.u_sram/A_DOUT*"]
reason = "Liberty max_capacitance 6.4e-14 pF is a unit slip for 64 fF; the SDC sets 64 fF on these pins"

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives scan_out low"

# Bus crossings: a four-phase handshake with held words
[[crossing]]
scheme = "synchroniser"
from = ["u_bus_bridge.request_reg"]
reason = "bridge request level from hclk, taken into clk by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bus_bridge.acknowledge_reg", "u_bus_bridge.core_running_reg"]
reason = "bridge acknowledge and the core's out-of-reset level from clk, taken into hclk by u_acknowledge_sync and u_core_running_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.request_write_reg", "u_bus_bridge.request_address[*]_reg", "u_bus_bridge.request_write_data[*]_reg"]
reason = "held from before the request rises until the acknowledge is seen; the clk side copies them only after u_request_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.response_error_reg", "u_bus_bridge.response_read_data[*]_reg"]
reason = "held while the acknowledge is up; the hclk side copies them only after u_acknowledge_sync has passed the acknowledge"

# Bus map
[[allow]]
what = "constant_output"
names = ["hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register of the bus map has bits 31:28, so they read 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no register of the bus map has bits 31:28"
