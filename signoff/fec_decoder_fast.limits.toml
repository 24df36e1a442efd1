# FEC decoder, 1.1 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[timing]
max_delay_ns = 0.909           # crossings and asynchronous inputs: one core period

# clocks: functional first, then scan shift on both ports
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west LLR port: the demapper abuts; its delays are the same in picoseconds as at 1.0 GHz
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.50]
load_ff = 2.0

# east decoded-bit port: the descrambler sits farther off
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
load_ff = 10.0

# north register port, on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.00]
output_ns = [0.0, 2.25]
load_ff = 5.0

# north scan port, shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 5.0

# every port and clock
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macros' power at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeregfile_64x64 = 3.3
macro_mw.fakeregfile_128x64 = 4.4

[[goal]]
figure = "bench_ldpc_interval_cycles"      # 1944-bit rate-5/6 codewords back to back
max = 1300

[[goal]]
figure = "bench_ldpc_latency_cycles"       # last LLR in to last bit out, z = 81, every rate
max = 1500

[[goal]]
figure = "bench_bcc_cycles_per_kbit"       # BCC steady state, two bits a cycle
max = 500

[[goal]]
figure = "die_area_um2"                    # outline fixed at RTL freeze: die 279.504 x 175.500 um
min = 49040
max = 49060
