include = "signoff/fec_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/fec_decoder.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a shift cycle where a chain passes between the clk and cfg_clk registers"

# supply bumps of 16 um: each rail's bumps stand on every second M9 strap of the rail,
# 43.2 um apart, in rows 45 um apart, with the VSS rows halfway between the VDD rows
# (28.8 um between neighbouring bumps), and each bump feeds its strap at three points
[power]
sources.VDD = [
    ["M9", 7.68, 2.5], ["M9", 7.68, 8.5], ["M9", 7.68, 14.5],
    ["M9", 50.88, 2.5], ["M9", 50.88, 8.5], ["M9", 50.88, 14.5],
    ["M9", 94.08, 2.5], ["M9", 94.08, 8.5], ["M9", 94.08, 14.5],
    ["M9", 137.28, 2.5], ["M9", 137.28, 8.5], ["M9", 137.28, 14.5],
    ["M9", 180.48, 2.5], ["M9", 180.48, 8.5], ["M9", 180.48, 14.5],
    ["M9", 223.68, 2.5], ["M9", 223.68, 8.5], ["M9", 223.68, 14.5],
    ["M9", 266.88, 2.5], ["M9", 266.88, 8.5], ["M9", 266.88, 14.5],
    ["M9", 7.68, 47.5], ["M9", 7.68, 53.5], ["M9", 7.68, 59.5],
    ["M9", 50.88, 47.5], ["M9", 50.88, 53.5], ["M9", 50.88, 59.5],
    ["M9", 94.08, 47.5], ["M9", 94.08, 53.5], ["M9", 94.08, 59.5],
    ["M9", 137.28, 47.5], ["M9", 137.28, 53.5], ["M9", 137.28, 59.5],
    ["M9", 180.48, 47.5], ["M9", 180.48, 53.5], ["M9", 180.48, 59.5],
    ["M9", 223.68, 47.5], ["M9", 223.68, 53.5], ["M9", 223.68, 59.5],
    ["M9", 266.88, 47.5], ["M9", 266.88, 53.5], ["M9", 266.88, 59.5],
    ["M9", 7.68, 92.5], ["M9", 7.68, 98.5], ["M9", 7.68, 104.5],
    ["M9", 50.88, 92.5], ["M9", 50.88, 98.5], ["M9", 50.88, 104.5],
    ["M9", 94.08, 92.5], ["M9", 94.08, 98.5], ["M9", 94.08, 104.5],
    ["M9", 137.28, 92.5], ["M9", 137.28, 98.5], ["M9", 137.28, 104.5],
    ["M9", 180.48, 92.5], ["M9", 180.48, 98.5], ["M9", 180.48, 104.5],
    ["M9", 223.68, 92.5], ["M9", 223.68, 98.5], ["M9", 223.68, 104.5],
    ["M9", 266.88, 92.5], ["M9", 266.88, 98.5], ["M9", 266.88, 104.5],
    ["M9", 7.68, 137.5], ["M9", 7.68, 143.5], ["M9", 7.68, 149.5],
    ["M9", 50.88, 137.5], ["M9", 50.88, 143.5], ["M9", 50.88, 149.5],
    ["M9", 94.08, 137.5], ["M9", 94.08, 143.5], ["M9", 94.08, 149.5],
    ["M9", 137.28, 137.5], ["M9", 137.28, 143.5], ["M9", 137.28, 149.5],
    ["M9", 180.48, 137.5], ["M9", 180.48, 143.5], ["M9", 180.48, 149.5],
    ["M9", 223.68, 137.5], ["M9", 223.68, 143.5], ["M9", 223.68, 149.5],
    ["M9", 266.88, 137.5], ["M9", 266.88, 143.5], ["M9", 266.88, 149.5],
]
sources.VSS = [
    ["M9", 25.68, 25.0], ["M9", 25.68, 31.0], ["M9", 25.68, 37.0],
    ["M9", 68.88, 25.0], ["M9", 68.88, 31.0], ["M9", 68.88, 37.0],
    ["M9", 112.08, 25.0], ["M9", 112.08, 31.0], ["M9", 112.08, 37.0],
    ["M9", 155.28, 25.0], ["M9", 155.28, 31.0], ["M9", 155.28, 37.0],
    ["M9", 198.48, 25.0], ["M9", 198.48, 31.0], ["M9", 198.48, 37.0],
    ["M9", 241.68, 25.0], ["M9", 241.68, 31.0], ["M9", 241.68, 37.0],
    ["M9", 25.68, 70.0], ["M9", 25.68, 76.0], ["M9", 25.68, 82.0],
    ["M9", 68.88, 70.0], ["M9", 68.88, 76.0], ["M9", 68.88, 82.0],
    ["M9", 112.08, 70.0], ["M9", 112.08, 76.0], ["M9", 112.08, 82.0],
    ["M9", 155.28, 70.0], ["M9", 155.28, 76.0], ["M9", 155.28, 82.0],
    ["M9", 198.48, 70.0], ["M9", 198.48, 76.0], ["M9", 198.48, 82.0],
    ["M9", 241.68, 70.0], ["M9", 241.68, 76.0], ["M9", 241.68, 82.0],
    ["M9", 25.68, 115.0], ["M9", 25.68, 121.0], ["M9", 25.68, 127.0],
    ["M9", 68.88, 115.0], ["M9", 68.88, 121.0], ["M9", 68.88, 127.0],
    ["M9", 112.08, 115.0], ["M9", 112.08, 121.0], ["M9", 112.08, 127.0],
    ["M9", 155.28, 115.0], ["M9", 155.28, 121.0], ["M9", 155.28, 127.0],
    ["M9", 198.48, 115.0], ["M9", 198.48, 121.0], ["M9", 198.48, 127.0],
    ["M9", 241.68, 115.0], ["M9", 241.68, 121.0], ["M9", 241.68, 127.0],
    ["M9", 25.68, 160.0], ["M9", 25.68, 166.0], ["M9", 25.68, 172.0],
    ["M9", 68.88, 160.0], ["M9", 68.88, 166.0], ["M9", 68.88, 172.0],
    ["M9", 112.08, 160.0], ["M9", 112.08, 166.0], ["M9", 112.08, 172.0],
    ["M9", 155.28, 160.0], ["M9", 155.28, 166.0], ["M9", 155.28, 172.0],
    ["M9", 198.48, 160.0], ["M9", 198.48, 166.0], ["M9", 198.48, 172.0],
    ["M9", 241.68, 160.0], ["M9", 241.68, 166.0], ["M9", 241.68, 172.0],
]

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "CONTROL holds two bits; the other bits of a register write are ignored, as the specification's register map says"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
modes = ["func"]
reason = "the raw core reset enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_sync.first_stage"]
modes = ["func"]
reason = "the raw register reset enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.logic_stage"]
modes = ["func"]
reason = "the core's reset state is synchronized into the register clock, so that status reads during a core reset are answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_ack", "u_registers.config_request", "u_registers.status_ack", "u_registers.status_request"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.status_hold"]
to = ["u_registers.read_data"]
reason = "the status snapshot is held in the core clock until the synchronized acknowledge lets the register clock take it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold"]
to = ["u_registers.core_llr_shift"]
reason = "the configuration word is held in the register clock until the synchronized request lets the core take it"
