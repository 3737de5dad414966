# Bontebok-CBF macro: the specification's limits.
kind = "block"
kit = "asap7"

# About 50,000 cells planned; the size check allows 1.5 times this ceiling.
cells = 100000

[limits]
# 2% per rail in all, shared with the column level (0.5%).
ir_drop_pct = 1.5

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

# V stream, west edge: 420 ps in, ready 420 ps out.
[[timing.port]]
name = "v_*"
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

[power]
# SRAM power estimates for IR analysis.
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.8, fakeregfile_64x64 = 1.2 }

# One grouped tone every four cycles planned at two elements a cycle;
# one every eight accepted at one element a cycle.
[[goal]]
figure = "bench_cycles_per_tone"
max = 8.0

# Report bus, north pin to south pin without contention.
[[goal]]
figure = "bench_rpt_latency"
max = 4

# Outline at RTL freeze: 4:1, sized for 53% starting utilization (91.80 x 367.20 um).
[[goal]]
figure = "die_area_um2"
max = 33709.0
