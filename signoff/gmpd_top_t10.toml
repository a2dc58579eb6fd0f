include = "signoff/gmpd_top_t10.limits.toml"
design = "designs/gmpd_top_t10.json"

[files]
synth = "build/gmpd_top_t10/1_synth.v"
odb = "build/gmpd_top_t10/6_final.odb"
gds = "build/gmpd_top_t10/6_final.gds"

# the hardened partition, from its own run
[[macro]]
name = "gmpd_port"
lef = "build/gmpd_port_t10/abstract/gmpd_port.lef"
gds = "build/gmpd_port_t10/6_final.gds"
lib = { slow = "build/gmpd_port_t10/abstract/gmpd_port_slow.lib", typical = "build/gmpd_port_t10/abstract/gmpd_port_typical.lib", fast = "build/gmpd_port_t10/abstract/gmpd_port_fast.lib" }

# macros, with the project's own models
[[macro]]
name = "fakeregfile_32x46"
model = ["build/t10/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/t10/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/t10/rtl/macros/fakeram7_128x64.sv"]

# modes, with the derivative's tributary count for the SDC
[[mode]]
name = "func"
sdc = ["constraints/gmpd_top.sdc"]
vars = { GMPD_TRIBUTARIES = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/gmpd_top.sdc"]
vars = { GMPD_TRIBUTARIES = "10" }

# port budgets in shift mode, the same shares as in func
[[timing.port]]
name = ["line*_data", "line*_valid", "line*_sof", "line*_lock", "line*_slip"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["sw*_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_p*", "apb_irq"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports, in both modes
[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 10.0]

# drivers and loads, the specification's choice
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle*"]
reason = "APB request toggle into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write*", "u_apb_slave.request_address*", "u_apb_slave.request_wdata*", "u_apb_slave.request_invalid*", "u_apb_slave.request_top*", "u_apb_slave.request_counter*", "u_apb_slave.request_port*"]
reason = "held APB request, read in the core domain only after its toggle has passed the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.acknowledge_toggle*"]
reason = "acknowledge toggle into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.response_data*", "u_apb_slave.response_error*"]
reason = "held response, read in the APB domain only after the acknowledge has passed the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.irq_level*"]
reason = "interrupt level into the APB domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "line*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.line_rst_n"]
reason = "raw resets into the partitions, each cleared into its domains by the partition's own reset synchronizers, which the partition's sign-off checks under its reset entry"

[[crossing]]
scheme = "static"
from = ["u_port*.cfg_rdata"]
to = ["edge_cfg_rdata"]
reason = "cfg_rdata[31:26] are tied low inside the partition, so its timing view has no arc to them and they read as asynchronous; the other bits are timed on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "raw resets, each cleared into every domain it resets by a reset synchronizer of that domain"

# scan
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; the partitions' scan inputs, which the stitched chains drive from the top's head segments, reach only scan inputs that scan_en = 0 deselects inside the partition, as its own sign-off proves"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and an access reaches the whole register that holds the addressed byte, as the interface reference's register map states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at the end of every scan segment that leaves a level, added by the flow"

# coverage
[[coverage.exclude]]
module = "elastic_buffer"
text = ["read_next = (row_read == TOP)"]
reason = "a read row starts at the tributary's base row and moves two rows a beat through its 24 rows, so it only ever sits at an even offset from the base, and the top row (offset 23) is never the read row"

[[coverage.exclude]]
module = "loop_filter"
text = ["increment_sum[33:32] != 2'd0"]
reason = "the largest feed-forward (Cm 16383, CnD 1023, both gains 2^24 - 1), proportional term (error 32767, LOOP_KP 65535) and integral term ((2^31 - 1) >> 4) add up to 3,422,322,620, below 2^32, so no input takes the increment over its upper limit"

# A third steering stage writes the fifth word of a bank eight cycles after
# its FIFO read, and the write-bound assertion must stop the bench.
[[fault]]
patch = "tests/faults/extra_steer_stage.patch"
build = "make t10-sources"
fails = "bench"
