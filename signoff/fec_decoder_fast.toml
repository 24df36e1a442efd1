include = "signoff/fec_decoder_fast.limits.toml"
design = "build/fast/src/design.json"
patience = 4

[files]
synth = "build/fast/synth/fec_decoder.v"
def = "build/fast/final.def"
gds = "build/fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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

# supply bumps of 16 um: each rail's bumps stand 43.2 um apart in rows 45 um apart, with
# the VSS rows halfway between the VDD rows (28.8 um between neighbouring bumps), and each
# bump feeds every M9 strap of its rail under it at three points
[power]
sources.VDD = [
    ["M9", 6.38, 2.5], ["M9", 6.38, 8.5], ["M9", 6.38, 14.5],
    ["M9", 11.78, 2.5], ["M9", 11.78, 8.5], ["M9", 11.78, 14.5],
    ["M9", 44.18, 2.5], ["M9", 44.18, 8.5], ["M9", 44.18, 14.5],
    ["M9", 49.58, 2.5], ["M9", 49.58, 8.5], ["M9", 49.58, 14.5],
    ["M9", 54.98, 2.5], ["M9", 54.98, 8.5], ["M9", 54.98, 14.5],
    ["M9", 87.38, 2.5], ["M9", 87.38, 8.5], ["M9", 87.38, 14.5],
    ["M9", 92.78, 2.5], ["M9", 92.78, 8.5], ["M9", 92.78, 14.5],
    ["M9", 98.18, 2.5], ["M9", 98.18, 8.5], ["M9", 98.18, 14.5],
    ["M9", 130.58, 2.5], ["M9", 130.58, 8.5], ["M9", 130.58, 14.5],
    ["M9", 135.98, 2.5], ["M9", 135.98, 8.5], ["M9", 135.98, 14.5],
    ["M9", 141.38, 2.5], ["M9", 141.38, 8.5], ["M9", 141.38, 14.5],
    ["M9", 173.78, 2.5], ["M9", 173.78, 8.5], ["M9", 173.78, 14.5],
    ["M9", 179.18, 2.5], ["M9", 179.18, 8.5], ["M9", 179.18, 14.5],
    ["M9", 184.58, 2.5], ["M9", 184.58, 8.5], ["M9", 184.58, 14.5],
    ["M9", 216.98, 2.5], ["M9", 216.98, 8.5], ["M9", 216.98, 14.5],
    ["M9", 222.38, 2.5], ["M9", 222.38, 8.5], ["M9", 222.38, 14.5],
    ["M9", 227.78, 2.5], ["M9", 227.78, 8.5], ["M9", 227.78, 14.5],
    ["M9", 260.18, 2.5], ["M9", 260.18, 8.5], ["M9", 260.18, 14.5],
    ["M9", 265.58, 2.5], ["M9", 265.58, 8.5], ["M9", 265.58, 14.5],
    ["M9", 270.98, 2.5], ["M9", 270.98, 8.5], ["M9", 270.98, 14.5],
    ["M9", 6.38, 47.5], ["M9", 6.38, 53.5], ["M9", 6.38, 59.5],
    ["M9", 11.78, 47.5], ["M9", 11.78, 53.5], ["M9", 11.78, 59.5],
    ["M9", 44.18, 47.5], ["M9", 44.18, 53.5], ["M9", 44.18, 59.5],
    ["M9", 49.58, 47.5], ["M9", 49.58, 53.5], ["M9", 49.58, 59.5],
    ["M9", 54.98, 47.5], ["M9", 54.98, 53.5], ["M9", 54.98, 59.5],
    ["M9", 87.38, 47.5], ["M9", 87.38, 53.5], ["M9", 87.38, 59.5],
    ["M9", 92.78, 47.5], ["M9", 92.78, 53.5], ["M9", 92.78, 59.5],
    ["M9", 98.18, 47.5], ["M9", 98.18, 53.5], ["M9", 98.18, 59.5],
    ["M9", 130.58, 47.5], ["M9", 130.58, 53.5], ["M9", 130.58, 59.5],
    ["M9", 135.98, 47.5], ["M9", 135.98, 53.5], ["M9", 135.98, 59.5],
    ["M9", 141.38, 47.5], ["M9", 141.38, 53.5], ["M9", 141.38, 59.5],
    ["M9", 173.78, 47.5], ["M9", 173.78, 53.5], ["M9", 173.78, 59.5],
    ["M9", 179.18, 47.5], ["M9", 179.18, 53.5], ["M9", 179.18, 59.5],
    ["M9", 184.58, 47.5], ["M9", 184.58, 53.5], ["M9", 184.58, 59.5],
    ["M9", 216.98, 47.5], ["M9", 216.98, 53.5], ["M9", 216.98, 59.5],
    ["M9", 222.38, 47.5], ["M9", 222.38, 53.5], ["M9", 222.38, 59.5],
    ["M9", 227.78, 47.5], ["M9", 227.78, 53.5], ["M9", 227.78, 59.5],
    ["M9", 260.18, 47.5], ["M9", 260.18, 53.5], ["M9", 260.18, 59.5],
    ["M9", 265.58, 47.5], ["M9", 265.58, 53.5], ["M9", 265.58, 59.5],
    ["M9", 270.98, 47.5], ["M9", 270.98, 53.5], ["M9", 270.98, 59.5],
    ["M9", 6.38, 92.5], ["M9", 6.38, 98.5], ["M9", 6.38, 104.5],
    ["M9", 11.78, 92.5], ["M9", 11.78, 98.5], ["M9", 11.78, 104.5],
    ["M9", 44.18, 92.5], ["M9", 44.18, 98.5], ["M9", 44.18, 104.5],
    ["M9", 49.58, 92.5], ["M9", 49.58, 98.5], ["M9", 49.58, 104.5],
    ["M9", 54.98, 92.5], ["M9", 54.98, 98.5], ["M9", 54.98, 104.5],
    ["M9", 87.38, 92.5], ["M9", 87.38, 98.5], ["M9", 87.38, 104.5],
    ["M9", 92.78, 92.5], ["M9", 92.78, 98.5], ["M9", 92.78, 104.5],
    ["M9", 98.18, 92.5], ["M9", 98.18, 98.5], ["M9", 98.18, 104.5],
    ["M9", 130.58, 92.5], ["M9", 130.58, 98.5], ["M9", 130.58, 104.5],
    ["M9", 135.98, 92.5], ["M9", 135.98, 98.5], ["M9", 135.98, 104.5],
    ["M9", 141.38, 92.5], ["M9", 141.38, 98.5], ["M9", 141.38, 104.5],
    ["M9", 173.78, 92.5], ["M9", 173.78, 98.5], ["M9", 173.78, 104.5],
    ["M9", 179.18, 92.5], ["M9", 179.18, 98.5], ["M9", 179.18, 104.5],
    ["M9", 184.58, 92.5], ["M9", 184.58, 98.5], ["M9", 184.58, 104.5],
    ["M9", 216.98, 92.5], ["M9", 216.98, 98.5], ["M9", 216.98, 104.5],
    ["M9", 222.38, 92.5], ["M9", 222.38, 98.5], ["M9", 222.38, 104.5],
    ["M9", 227.78, 92.5], ["M9", 227.78, 98.5], ["M9", 227.78, 104.5],
    ["M9", 260.18, 92.5], ["M9", 260.18, 98.5], ["M9", 260.18, 104.5],
    ["M9", 265.58, 92.5], ["M9", 265.58, 98.5], ["M9", 265.58, 104.5],
    ["M9", 270.98, 92.5], ["M9", 270.98, 98.5], ["M9", 270.98, 104.5],
    ["M9", 6.38, 137.5], ["M9", 6.38, 143.5], ["M9", 6.38, 149.5],
    ["M9", 11.78, 137.5], ["M9", 11.78, 143.5], ["M9", 11.78, 149.5],
    ["M9", 44.18, 137.5], ["M9", 44.18, 143.5], ["M9", 44.18, 149.5],
    ["M9", 49.58, 137.5], ["M9", 49.58, 143.5], ["M9", 49.58, 149.5],
    ["M9", 54.98, 137.5], ["M9", 54.98, 143.5], ["M9", 54.98, 149.5],
    ["M9", 87.38, 137.5], ["M9", 87.38, 143.5], ["M9", 87.38, 149.5],
    ["M9", 92.78, 137.5], ["M9", 92.78, 143.5], ["M9", 92.78, 149.5],
    ["M9", 98.18, 137.5], ["M9", 98.18, 143.5], ["M9", 98.18, 149.5],
    ["M9", 130.58, 137.5], ["M9", 130.58, 143.5], ["M9", 130.58, 149.5],
    ["M9", 135.98, 137.5], ["M9", 135.98, 143.5], ["M9", 135.98, 149.5],
    ["M9", 141.38, 137.5], ["M9", 141.38, 143.5], ["M9", 141.38, 149.5],
    ["M9", 173.78, 137.5], ["M9", 173.78, 143.5], ["M9", 173.78, 149.5],
    ["M9", 179.18, 137.5], ["M9", 179.18, 143.5], ["M9", 179.18, 149.5],
    ["M9", 184.58, 137.5], ["M9", 184.58, 143.5], ["M9", 184.58, 149.5],
    ["M9", 216.98, 137.5], ["M9", 216.98, 143.5], ["M9", 216.98, 149.5],
    ["M9", 222.38, 137.5], ["M9", 222.38, 143.5], ["M9", 222.38, 149.5],
    ["M9", 227.78, 137.5], ["M9", 227.78, 143.5], ["M9", 227.78, 149.5],
    ["M9", 260.18, 137.5], ["M9", 260.18, 143.5], ["M9", 260.18, 149.5],
    ["M9", 265.58, 137.5], ["M9", 265.58, 143.5], ["M9", 265.58, 149.5],
    ["M9", 270.98, 137.5], ["M9", 270.98, 143.5], ["M9", 270.98, 149.5],
]
sources.VSS = [
    ["M9", 19.88, 25.0], ["M9", 19.88, 31.0], ["M9", 19.88, 37.0],
    ["M9", 25.28, 25.0], ["M9", 25.28, 31.0], ["M9", 25.28, 37.0],
    ["M9", 30.68, 25.0], ["M9", 30.68, 31.0], ["M9", 30.68, 37.0],
    ["M9", 63.08, 25.0], ["M9", 63.08, 31.0], ["M9", 63.08, 37.0],
    ["M9", 68.48, 25.0], ["M9", 68.48, 31.0], ["M9", 68.48, 37.0],
    ["M9", 73.88, 25.0], ["M9", 73.88, 31.0], ["M9", 73.88, 37.0],
    ["M9", 106.28, 25.0], ["M9", 106.28, 31.0], ["M9", 106.28, 37.0],
    ["M9", 111.68, 25.0], ["M9", 111.68, 31.0], ["M9", 111.68, 37.0],
    ["M9", 117.08, 25.0], ["M9", 117.08, 31.0], ["M9", 117.08, 37.0],
    ["M9", 149.48, 25.0], ["M9", 149.48, 31.0], ["M9", 149.48, 37.0],
    ["M9", 154.88, 25.0], ["M9", 154.88, 31.0], ["M9", 154.88, 37.0],
    ["M9", 160.28, 25.0], ["M9", 160.28, 31.0], ["M9", 160.28, 37.0],
    ["M9", 192.68, 25.0], ["M9", 192.68, 31.0], ["M9", 192.68, 37.0],
    ["M9", 198.08, 25.0], ["M9", 198.08, 31.0], ["M9", 198.08, 37.0],
    ["M9", 203.48, 25.0], ["M9", 203.48, 31.0], ["M9", 203.48, 37.0],
    ["M9", 235.88, 25.0], ["M9", 235.88, 31.0], ["M9", 235.88, 37.0],
    ["M9", 241.28, 25.0], ["M9", 241.28, 31.0], ["M9", 241.28, 37.0],
    ["M9", 246.68, 25.0], ["M9", 246.68, 31.0], ["M9", 246.68, 37.0],
    ["M9", 19.88, 70.0], ["M9", 19.88, 76.0], ["M9", 19.88, 82.0],
    ["M9", 25.28, 70.0], ["M9", 25.28, 76.0], ["M9", 25.28, 82.0],
    ["M9", 30.68, 70.0], ["M9", 30.68, 76.0], ["M9", 30.68, 82.0],
    ["M9", 63.08, 70.0], ["M9", 63.08, 76.0], ["M9", 63.08, 82.0],
    ["M9", 68.48, 70.0], ["M9", 68.48, 76.0], ["M9", 68.48, 82.0],
    ["M9", 73.88, 70.0], ["M9", 73.88, 76.0], ["M9", 73.88, 82.0],
    ["M9", 106.28, 70.0], ["M9", 106.28, 76.0], ["M9", 106.28, 82.0],
    ["M9", 111.68, 70.0], ["M9", 111.68, 76.0], ["M9", 111.68, 82.0],
    ["M9", 117.08, 70.0], ["M9", 117.08, 76.0], ["M9", 117.08, 82.0],
    ["M9", 149.48, 70.0], ["M9", 149.48, 76.0], ["M9", 149.48, 82.0],
    ["M9", 154.88, 70.0], ["M9", 154.88, 76.0], ["M9", 154.88, 82.0],
    ["M9", 160.28, 70.0], ["M9", 160.28, 76.0], ["M9", 160.28, 82.0],
    ["M9", 192.68, 70.0], ["M9", 192.68, 76.0], ["M9", 192.68, 82.0],
    ["M9", 198.08, 70.0], ["M9", 198.08, 76.0], ["M9", 198.08, 82.0],
    ["M9", 203.48, 70.0], ["M9", 203.48, 76.0], ["M9", 203.48, 82.0],
    ["M9", 235.88, 70.0], ["M9", 235.88, 76.0], ["M9", 235.88, 82.0],
    ["M9", 241.28, 70.0], ["M9", 241.28, 76.0], ["M9", 241.28, 82.0],
    ["M9", 246.68, 70.0], ["M9", 246.68, 76.0], ["M9", 246.68, 82.0],
    ["M9", 19.88, 115.0], ["M9", 19.88, 121.0], ["M9", 19.88, 127.0],
    ["M9", 25.28, 115.0], ["M9", 25.28, 121.0], ["M9", 25.28, 127.0],
    ["M9", 30.68, 115.0], ["M9", 30.68, 121.0], ["M9", 30.68, 127.0],
    ["M9", 63.08, 115.0], ["M9", 63.08, 121.0], ["M9", 63.08, 127.0],
    ["M9", 68.48, 115.0], ["M9", 68.48, 121.0], ["M9", 68.48, 127.0],
    ["M9", 73.88, 115.0], ["M9", 73.88, 121.0], ["M9", 73.88, 127.0],
    ["M9", 106.28, 115.0], ["M9", 106.28, 121.0], ["M9", 106.28, 127.0],
    ["M9", 111.68, 115.0], ["M9", 111.68, 121.0], ["M9", 111.68, 127.0],
    ["M9", 117.08, 115.0], ["M9", 117.08, 121.0], ["M9", 117.08, 127.0],
    ["M9", 149.48, 115.0], ["M9", 149.48, 121.0], ["M9", 149.48, 127.0],
    ["M9", 154.88, 115.0], ["M9", 154.88, 121.0], ["M9", 154.88, 127.0],
    ["M9", 160.28, 115.0], ["M9", 160.28, 121.0], ["M9", 160.28, 127.0],
    ["M9", 192.68, 115.0], ["M9", 192.68, 121.0], ["M9", 192.68, 127.0],
    ["M9", 198.08, 115.0], ["M9", 198.08, 121.0], ["M9", 198.08, 127.0],
    ["M9", 203.48, 115.0], ["M9", 203.48, 121.0], ["M9", 203.48, 127.0],
    ["M9", 235.88, 115.0], ["M9", 235.88, 121.0], ["M9", 235.88, 127.0],
    ["M9", 241.28, 115.0], ["M9", 241.28, 121.0], ["M9", 241.28, 127.0],
    ["M9", 246.68, 115.0], ["M9", 246.68, 121.0], ["M9", 246.68, 127.0],
    ["M9", 19.88, 160.0], ["M9", 19.88, 166.0], ["M9", 19.88, 172.0],
    ["M9", 25.28, 160.0], ["M9", 25.28, 166.0], ["M9", 25.28, 172.0],
    ["M9", 30.68, 160.0], ["M9", 30.68, 166.0], ["M9", 30.68, 172.0],
    ["M9", 63.08, 160.0], ["M9", 63.08, 166.0], ["M9", 63.08, 172.0],
    ["M9", 68.48, 160.0], ["M9", 68.48, 166.0], ["M9", 68.48, 172.0],
    ["M9", 73.88, 160.0], ["M9", 73.88, 166.0], ["M9", 73.88, 172.0],
    ["M9", 106.28, 160.0], ["M9", 106.28, 166.0], ["M9", 106.28, 172.0],
    ["M9", 111.68, 160.0], ["M9", 111.68, 166.0], ["M9", 111.68, 172.0],
    ["M9", 117.08, 160.0], ["M9", 117.08, 166.0], ["M9", 117.08, 172.0],
    ["M9", 149.48, 160.0], ["M9", 149.48, 166.0], ["M9", 149.48, 172.0],
    ["M9", 154.88, 160.0], ["M9", 154.88, 166.0], ["M9", 154.88, 172.0],
    ["M9", 160.28, 160.0], ["M9", 160.28, 166.0], ["M9", 160.28, 172.0],
    ["M9", 192.68, 160.0], ["M9", 192.68, 166.0], ["M9", 192.68, 172.0],
    ["M9", 198.08, 160.0], ["M9", 198.08, 166.0], ["M9", 198.08, 172.0],
    ["M9", 203.48, 160.0], ["M9", 203.48, 166.0], ["M9", 203.48, 172.0],
    ["M9", 235.88, 160.0], ["M9", 235.88, 166.0], ["M9", 235.88, 172.0],
    ["M9", 241.28, 160.0], ["M9", 241.28, 166.0], ["M9", 241.28, 172.0],
    ["M9", 246.68, 160.0], ["M9", 246.68, 166.0], ["M9", 246.68, 172.0],
]

# release 1.3: 20% below release 1.2's 268.0 mW on the workload at TT, by register-file
# port clocks stopped in idle cycles
[[goal]]
figure = "power_mw"
max = 214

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
to = ["u_cfg_reset.u_sync.first_stage", "u_registers.u_pin_sync.first_stage"]
modes = ["func"]
reason = "the raw register reset enters only two two-flop synchronizers: the register block's reset on cfg_clk, and from release 1.1.2 the core's view of the pin on clk (u_registers.u_pin_sync.first_stage), through which the core refuses a configuration request raised during a register reset"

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
to = ["u_registers.read_data", "u_registers.drop_pending"]
reason = "the status snapshot is held in the core clock until the synchronized acknowledge lets the register clock take it, into the read data and, for its drop_seen bit, into drop_pending"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold"]
to = ["u_registers.core_llr_shift"]
reason = "the configuration word is held in the register clock until the synchronized request lets the core take it"
