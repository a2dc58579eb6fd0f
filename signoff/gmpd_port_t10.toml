include = "signoff/gmpd_port_t10.limits.toml"
design = "designs/gmpd_port_t10.json"

[files]
synth = "build/gmpd_port_t10/1_synth.v"
odb = "build/gmpd_port_t10/6_final.odb"
gds = "build/gmpd_port_t10/6_final.gds"

# macros, with the project's own models
[[macro]]
name = "fakeregfile_32x46"
model = ["build/t10/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/t10/rtl/macros/fakeregfile_128x64.sv"]

# the top's SRAMs, which the top's bench around the partition needs
[[macro]]
name = "fakeram7_128x64"
model = ["build/t10/rtl/macros/fakeram7_128x64.sv"]

# modes, with the derivative's tributary count for the SDC
[[mode]]
name = "func"
sdc = ["constraints/gmpd_port.sdc"]
vars = { GMPD_TRIBUTARIES = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/gmpd_port.sdc"]
vars = { GMPD_TRIBUTARIES = "10" }

# Port budgets at the partition, derived from the top's budgets and the
# floorplan in constraints/gmpd_port.sdc, the same as release 1.x's.
[[timing.port]]
name = ["line_data", "line_valid", "line_sof"]
modes = ["func"]
input_ns = [-0.060, 0.66411]

[[timing.port]]
name = ["line_data", "line_valid", "line_sof"]
modes = ["shift"]
input_ns = [-0.060, 6.42]

[[timing.port]]
name = ["line_lock", "line_slip"]
modes = ["func"]
output_ns = [0.0, 0.98411]

[[timing.port]]
name = ["line_lock", "line_slip"]
modes = ["shift"]
output_ns = [0.0, 6.74]

[[timing.port]]
name = ["sw_credit_valid", "sw_credit_trib"]
modes = ["func"]
input_ns = [-0.035, 0.52439]

[[timing.port]]
name = ["sw_credit_valid", "sw_credit_trib"]
modes = ["shift"]
input_ns = [-0.035, 4.595]

[[timing.port]]
name = ["sw_data", "sw_valid", "sw_trib", "sw_ready"]
modes = ["func"]
output_ns = [-0.035, 0.52439]

[[timing.port]]
name = ["sw_data", "sw_valid", "sw_trib", "sw_ready"]
modes = ["shift"]
output_ns = [-0.035, 4.595]

[[timing.port]]
name = ["inc_valid", "inc_trib", "inc_value", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_live"]
input_ns = [-0.020, 0.190]

[[timing.port]]
name = ["st_valid", "st_trib", "st_error", "st_hold", "st_cm", "st_cnd", "ev_valid", "ev_trib", "ev_kind", "ev_count", "cfg_rvalid", "cfg_rdata"]
output_ns = [-0.060, 0.100]
load_ff = 15.0

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 10.0]
load_ff = 15.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_line_write.write_gray*"]
reason = "Gray write pointer of the crossing FIFO into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross_fifo.read_*"]
reason = "Gray read pointer of the crossing FIFO into the line domain; synthesis shares its top bit with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_write.line_lock*"]
reason = "line lock flag into the core domain for PORT_STATUS"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "line_rst_n"]
reason = "raw resets, each cleared into both domains by a reset synchronizer of that domain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at the end of every scan segment that leaves a level, added by the flow"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the widest configuration read (Cm, CnD and two flags) has 26 bits, and the other bits are driven low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's writable registers take bits 7 to 0 (slot map entries) and 9 to 0 (tributary enables, at ten tributaries) of the 32-bit configuration bus, and the other bits have no register behind them"
