[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "tv_sensor"
lef = "views/tv_sensor.lef"
lib = { slow = "views/tv_sensor_ss.lib", typical = "views/tv_sensor_tt.lib", fast = "views/tv_sensor_ff.lib" }
model = ["tb/models/tv_sensor_pkg.sv", "tb/models/tv_sensor.sv"]

[[macro]]
name = "mlsd_engine_partition"
lef = "build/mlsd_engine_partition/views/mlsd_engine_partition.lef"
gds = "build/mlsd_engine_partition/final.gds"
lib = { slow = "build/mlsd_engine_partition/views/mlsd_engine_partition_ss.lib", typical = "build/mlsd_engine_partition/views/mlsd_engine_partition_tt.lib", fast = "build/mlsd_engine_partition/views/mlsd_engine_partition_ff.lib" }

[[macro]]
name = "mlsd_distributor"
lef = "build/mlsd_distributor/views/mlsd_distributor.lef"
gds = "build/mlsd_distributor/final.gds"
lib = { slow = "build/mlsd_distributor/views/mlsd_distributor_ss.lib", typical = "build/mlsd_distributor/views/mlsd_distributor_tt.lib", fast = "build/mlsd_distributor/views/mlsd_distributor_ff.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB address is a byte address whose bits 1:0 are ignored, and LEVEL_OFFSET keeps bits 5:0 of each byte (interface specification, Registers); bits 6 and 7 are read as CTRL's engine enables"

# CROSSINGS (specification, Clocks, resets and modes: Crossings and Reset of one side)
[[crossing]]
scheme = "synchroniser"
from = ["u_config_receiver.config_acknowledge", "u_config_receiver.core_alive", "u_config_sender.apb_alive", "u_config_sender.config_request", "u_sensor_interface.alarm_latched", "u_status_receiver.status_acknowledge", "u_status_sender.status_request"]
reason = "toggle requests and acknowledges of the configuration and status handshakes, each side's alive flag and the latched sensor alarm, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sender.config_data"]
to = ["u_config_receiver.config_word"]
reason = "configuration held in the sender's transmit register while its request toggle travels; the receiver copies it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.status_data"]
to = ["u_status_receiver.status_word"]
reason = "status held in the core's transmit register while its request toggle travels; the APB side copies it on the synchronized toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_rst_n"]
reason = "each raw reset is sampled by a two-flop synchronizer of its own clock, at assertion and at release"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan data, taken only while scan_en shifts the chains (shift mode, where it is timed); in functional mode scan_en is 0 and the scan flops ignore it"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
# DRIVERS, LOADS AND SCAN PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

# the functional ports keep their budgets in shift mode
[[timing.port]]
name = ["sample_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
