# Bontebok-CBF column: three abutted macros, timed with the macro's models.
kind = "block"
kit = "asap7"

[limits]
# 2% per rail in all, shared with the macro level (1.5%).
ir_drop_pct = 0.5

[timing]

# 960 MHz core clock at SS 0.63 V 100 C; hold also at FF.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on the same port.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Neighbour drive and load, every port, every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# V streams of the three links, west edge: 420 ps in, ready 420 ps out.
[[timing.port]]
name = "v*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Report bus, north in and south out, ready south to north: 470 ps.
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[routing]
# Signals on M1 to M6; M7 is the chip's; M8 and M9 carry power.
top_layer = "M6"
top_supply_layer = "M9"

# One grouped tone every four cycles planned at two elements a cycle;
# one every eight accepted at one element a cycle.
[[goal]]
figure = "bench_cycles_per_tone"
max = 8.0
