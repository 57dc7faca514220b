# Sign-off configuration of mip_lane, following the implementation
include = "signoff/mip_lane.limits.toml"
design = "design.json"
patience = 4

# The hand-off database is the ECO's. "-D stage=final" signs off the routed
# database before the ECO.
[vars]
stage = "eco"

[files]
synth = "build/synth/mip_lane.v"
odb = "build/$stage/mip_lane.odb"
gds = "build/$stage/mip_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/mip_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mip_lane_shift.sdc"]

# Kit macros without a model of their own
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Resets are asynchronous inputs, each through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized in the core domain by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous configuration reset, synchronized in the cfg_clk domain by u_cfg_reset and in the core domain by u_cfg_reset_core"

# Control port handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.link_request", "u_control.core_ack", "u_control.request_stale"]
reason = "four-phase request into the core domain, and the acknowledge and the stale flag after a reset back to cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.write_captured", "u_control.address_captured", "u_control.data_captured"]
reason = "the access is held on the cfg_clk side from before the request rises until the acknowledge returns, and the core samples it only once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "the core holds the read data from before its acknowledge rises until the request falls, and the cfg_clk side loads cfg_rdata only once its synchronized acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# Functional ports in shift mode: the tester holds them, and they are given the control port's budget on the
# 10 ns shift clock, which the shift SDC sets.
[[timing.port]]
name = "str_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan ports in func mode: scan_en is 0, so they only reach the flip-flops' SI pins and the chains' last QN.
# The SDC gives the core chains the stream's budget on core_clk and chain 8 the control port's on cfg_clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
