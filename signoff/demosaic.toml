include = "signoff/demosaic.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/demosaic.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/demosaic.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["model/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement by the flow's own script"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.request_q", "u_ring_regs.acknowledge_q", "u_frame_control.line_error_q"]
reason = "request and acknowledge toggles of the configuration transfer, and the line error flag held until the ring reads it, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_regs.u_sync_ring_reset.stage1_q"]
reason = "the ring reset reaches clk only through its two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.send_q"]
to = ["u_ring_regs.pending_q"]
reason = "held configuration, loaded in clk when the synchronized request toggle differs from the acknowledge toggle"

[[retimed]]
registers = ["u_port_select0.estimate_q", "u_port_select1.estimate_q", "u_port_select0.estimate_address_q", "u_port_select1.estimate_address_q"]
reason = "synthesis replaces the estimate address bits that never change (the row of the horizontal rays and the column of the vertical ones) by constants"
