# Fetlar-QFP sign-off configuration

include = "signoff/fetlar_qfp.limits.toml"
design = "design.json"
patience = 4

# build folder of the run under judgement (make RUN=...)
[vars]
run = "fetlar_qfp"

[files]
synth = "build/$run/synth/netlist.v"
odb = "build/$run/final/final.odb"
gds = "build/$run/final/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# directed run beyond the twelve of design.json: descriptor-only frames to one queue in every beat
[[extra_bench]]
top = "fetlar_qfp_tb"
files = ["tb/qfp_reference_model.sv", "tb/qfp_packet_builder.sv", "tb/fetlar_qfp_tb.sv"]
plusargs = ["+test=descriptor_rate"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en at 0"

# registers that synthesis removes
[[retimed]]
registers = ["u_decoder.first_after_four", "u_dispatcher.u_stream_realigner.align_position", "u_dispatcher.u_stream_realigner.align_space"]
reason = "synthesis removes them: the first_after_four bits of positions that always read beyond the look-ahead or always have bit 5 set are constant, and the stream realigner, whose header beats are off, never reads align_position and align_space"

# clock domain crossings (interface specification, Configuration registers, Counters and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["config_request", "config_acknowledge", "snapshot_request", "snapshot_acknowledge", "reset_status", "reset_acknowledge"]
reason = "requests and acknowledges of the three four-phase handshakes between the ring and clk domains (configuration, snapshot and clk reset status), each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage_1", "u_ring.u_clk_reset_sync.stage_1"]
reason = "rst_n is asynchronous and enters two-flop synchronizers only: the reset synchronizer of the clk domain, and one in the ring domain whose output holds the reset status acknowledge low during a clk reset"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_config_sync.u_ring_reset_sync.stage_1"]
reason = "ring_rst_n, synchronous to ring_clk, also enters a two-flop synchronizer of the clk domain, so that the clk side takes the reset status acknowledge as low while the ring domain is held in reset, ring_clk running or not"

[[crossing]]
scheme = "qualified"
from = ["config_hold_enable", "config_hold_role"]
to = ["config_enable", "config_role"]
reason = "configuration held in the ring domain while config_request is up; the clk domain loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_address"]
to = ["snapshot_value"]
reason = "counter address held in the ring domain while snapshot_request is up; the clk domain takes the snapshot on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_value"]
to = ["ring_out_data"]
reason = "snapshot held in the clk domain while snapshot_acknowledge is up; the ring domain reads it on its synchronized acknowledge"
