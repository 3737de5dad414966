include = "signoff/cbf_column.limits.toml"
design = "designs/cbf_column.json"

# Planned cells at this level: one buffer for each port but clk (408) and the clock tree (13).
cells = 421

# The column's build and the links' hand-off views and layout; a trial run points these at its
# own folders and the stand-ins with -D.
[vars]
column_build = "build/cbf_column"
link_views = "build/cbf/views"
link_gds = "build/cbf/final.gds"

[files]
synth = "$column_build/synth.v"
odb = "$column_build/final.odb"
gds = "$column_build/final.gds"

# Both modes read the same file, which switches on SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/cbf_column.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbf_column.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 24 chains are stitched inside each link after its placement, so the RTL of cbf ties scan_out low"

# Port budgets that the specification leaves to the implementation, as at the macro level. The
# resets come from the link logic beside the V streams and take their budget. The scan ports keep
# that budget in the functional mode; in the shift mode at 100 MHz the tester takes 30% of the
# period each way, and the functional ports keep the budgets of their interfaces.
[[timing.port]]
name = "rst*_n"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "bus_rst_n"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "v*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Static drop from the chip's feeds: every M9 strap is fed from above at points 46.26 um apart
# (at most 50 um, the design review's finding R4), at the strap centres of the floorplan.
[power]
sources.VDD = [
  ["M9", 7.196, 23.13], ["M9", 7.196, 69.39], ["M9", 7.196, 115.65], ["M9", 7.196, 161.91],
  ["M9", 7.196, 208.17], ["M9", 7.196, 254.43], ["M9", 7.196, 300.69], ["M9", 7.196, 346.95],
  ["M9", 7.196, 393.21], ["M9", 7.196, 439.47], ["M9", 7.196, 485.73], ["M9", 7.196, 531.99],
  ["M9", 7.196, 578.25], ["M9", 7.196, 624.51], ["M9", 7.196, 670.77], ["M9", 7.196, 717.03],
  ["M9", 7.196, 763.29], ["M9", 7.196, 809.55], ["M9", 7.196, 855.81], ["M9", 7.196, 902.07],
  ["M9", 7.196, 948.33], ["M9", 7.196, 994.59], ["M9", 7.196, 1040.85], ["M9", 7.196, 1087.11],
  ["M9", 16.916, 23.13], ["M9", 16.916, 69.39], ["M9", 16.916, 115.65], ["M9", 16.916, 161.91],
  ["M9", 16.916, 208.17], ["M9", 16.916, 254.43], ["M9", 16.916, 300.69], ["M9", 16.916, 346.95],
  ["M9", 16.916, 393.21], ["M9", 16.916, 439.47], ["M9", 16.916, 485.73], ["M9", 16.916, 531.99],
  ["M9", 16.916, 578.25], ["M9", 16.916, 624.51], ["M9", 16.916, 670.77], ["M9", 16.916, 717.03],
  ["M9", 16.916, 763.29], ["M9", 16.916, 809.55], ["M9", 16.916, 855.81], ["M9", 16.916, 902.07],
  ["M9", 16.916, 948.33], ["M9", 16.916, 994.59], ["M9", 16.916, 1040.85], ["M9", 16.916, 1087.11],
  ["M9", 26.636, 23.13], ["M9", 26.636, 69.39], ["M9", 26.636, 115.65], ["M9", 26.636, 161.91],
  ["M9", 26.636, 208.17], ["M9", 26.636, 254.43], ["M9", 26.636, 300.69], ["M9", 26.636, 346.95],
  ["M9", 26.636, 393.21], ["M9", 26.636, 439.47], ["M9", 26.636, 485.73], ["M9", 26.636, 531.99],
  ["M9", 26.636, 578.25], ["M9", 26.636, 624.51], ["M9", 26.636, 670.77], ["M9", 26.636, 717.03],
  ["M9", 26.636, 763.29], ["M9", 26.636, 809.55], ["M9", 26.636, 855.81], ["M9", 26.636, 902.07],
  ["M9", 26.636, 948.33], ["M9", 26.636, 994.59], ["M9", 26.636, 1040.85], ["M9", 26.636, 1087.11],
  ["M9", 36.356, 23.13], ["M9", 36.356, 69.39], ["M9", 36.356, 115.65], ["M9", 36.356, 161.91],
  ["M9", 36.356, 208.17], ["M9", 36.356, 254.43], ["M9", 36.356, 300.69], ["M9", 36.356, 346.95],
  ["M9", 36.356, 393.21], ["M9", 36.356, 439.47], ["M9", 36.356, 485.73], ["M9", 36.356, 531.99],
  ["M9", 36.356, 578.25], ["M9", 36.356, 624.51], ["M9", 36.356, 670.77], ["M9", 36.356, 717.03],
  ["M9", 36.356, 763.29], ["M9", 36.356, 809.55], ["M9", 36.356, 855.81], ["M9", 36.356, 902.07],
  ["M9", 36.356, 948.33], ["M9", 36.356, 994.59], ["M9", 36.356, 1040.85], ["M9", 36.356, 1087.11],
  ["M9", 46.076, 23.13], ["M9", 46.076, 69.39], ["M9", 46.076, 115.65], ["M9", 46.076, 161.91],
  ["M9", 46.076, 208.17], ["M9", 46.076, 254.43], ["M9", 46.076, 300.69], ["M9", 46.076, 346.95],
  ["M9", 46.076, 393.21], ["M9", 46.076, 439.47], ["M9", 46.076, 485.73], ["M9", 46.076, 531.99],
  ["M9", 46.076, 578.25], ["M9", 46.076, 624.51], ["M9", 46.076, 670.77], ["M9", 46.076, 717.03],
  ["M9", 46.076, 763.29], ["M9", 46.076, 809.55], ["M9", 46.076, 855.81], ["M9", 46.076, 902.07],
  ["M9", 46.076, 948.33], ["M9", 46.076, 994.59], ["M9", 46.076, 1040.85], ["M9", 46.076, 1087.11],
  ["M9", 55.796, 23.13], ["M9", 55.796, 69.39], ["M9", 55.796, 115.65], ["M9", 55.796, 161.91],
  ["M9", 55.796, 208.17], ["M9", 55.796, 254.43], ["M9", 55.796, 300.69], ["M9", 55.796, 346.95],
  ["M9", 55.796, 393.21], ["M9", 55.796, 439.47], ["M9", 55.796, 485.73], ["M9", 55.796, 531.99],
  ["M9", 55.796, 578.25], ["M9", 55.796, 624.51], ["M9", 55.796, 670.77], ["M9", 55.796, 717.03],
  ["M9", 55.796, 763.29], ["M9", 55.796, 809.55], ["M9", 55.796, 855.81], ["M9", 55.796, 902.07],
  ["M9", 55.796, 948.33], ["M9", 55.796, 994.59], ["M9", 55.796, 1040.85], ["M9", 55.796, 1087.11],
  ["M9", 65.516, 23.13], ["M9", 65.516, 69.39], ["M9", 65.516, 115.65], ["M9", 65.516, 161.91],
  ["M9", 65.516, 208.17], ["M9", 65.516, 254.43], ["M9", 65.516, 300.69], ["M9", 65.516, 346.95],
  ["M9", 65.516, 393.21], ["M9", 65.516, 439.47], ["M9", 65.516, 485.73], ["M9", 65.516, 531.99],
  ["M9", 65.516, 578.25], ["M9", 65.516, 624.51], ["M9", 65.516, 670.77], ["M9", 65.516, 717.03],
  ["M9", 65.516, 763.29], ["M9", 65.516, 809.55], ["M9", 65.516, 855.81], ["M9", 65.516, 902.07],
  ["M9", 65.516, 948.33], ["M9", 65.516, 994.59], ["M9", 65.516, 1040.85], ["M9", 65.516, 1087.11],
  ["M9", 75.236, 23.13], ["M9", 75.236, 69.39], ["M9", 75.236, 115.65], ["M9", 75.236, 161.91],
  ["M9", 75.236, 208.17], ["M9", 75.236, 254.43], ["M9", 75.236, 300.69], ["M9", 75.236, 346.95],
  ["M9", 75.236, 393.21], ["M9", 75.236, 439.47], ["M9", 75.236, 485.73], ["M9", 75.236, 531.99],
  ["M9", 75.236, 578.25], ["M9", 75.236, 624.51], ["M9", 75.236, 670.77], ["M9", 75.236, 717.03],
  ["M9", 75.236, 763.29], ["M9", 75.236, 809.55], ["M9", 75.236, 855.81], ["M9", 75.236, 902.07],
  ["M9", 75.236, 948.33], ["M9", 75.236, 994.59], ["M9", 75.236, 1040.85], ["M9", 75.236, 1087.11],
  ["M9", 84.956, 23.13], ["M9", 84.956, 69.39], ["M9", 84.956, 115.65], ["M9", 84.956, 161.91],
  ["M9", 84.956, 208.17], ["M9", 84.956, 254.43], ["M9", 84.956, 300.69], ["M9", 84.956, 346.95],
  ["M9", 84.956, 393.21], ["M9", 84.956, 439.47], ["M9", 84.956, 485.73], ["M9", 84.956, 531.99],
  ["M9", 84.956, 578.25], ["M9", 84.956, 624.51], ["M9", 84.956, 670.77], ["M9", 84.956, 717.03],
  ["M9", 84.956, 763.29], ["M9", 84.956, 809.55], ["M9", 84.956, 855.81], ["M9", 84.956, 902.07],
  ["M9", 84.956, 948.33], ["M9", 84.956, 994.59], ["M9", 84.956, 1040.85], ["M9", 84.956, 1087.11],
  ["M9", 94.676, 23.13], ["M9", 94.676, 69.39], ["M9", 94.676, 115.65], ["M9", 94.676, 161.91],
  ["M9", 94.676, 208.17], ["M9", 94.676, 254.43], ["M9", 94.676, 300.69], ["M9", 94.676, 346.95],
  ["M9", 94.676, 393.21], ["M9", 94.676, 439.47], ["M9", 94.676, 485.73], ["M9", 94.676, 531.99],
  ["M9", 94.676, 578.25], ["M9", 94.676, 624.51], ["M9", 94.676, 670.77], ["M9", 94.676, 717.03],
  ["M9", 94.676, 763.29], ["M9", 94.676, 809.55], ["M9", 94.676, 855.81], ["M9", 94.676, 902.07],
  ["M9", 94.676, 948.33], ["M9", 94.676, 994.59], ["M9", 94.676, 1040.85], ["M9", 94.676, 1087.11],
]
sources.VSS = [
  ["M9", 1, 23.13], ["M9", 1, 69.39], ["M9", 1, 115.65], ["M9", 1, 161.91],
  ["M9", 1, 208.17], ["M9", 1, 254.43], ["M9", 1, 300.69], ["M9", 1, 346.95],
  ["M9", 1, 393.21], ["M9", 1, 439.47], ["M9", 1, 485.73], ["M9", 1, 531.99],
  ["M9", 1, 578.25], ["M9", 1, 624.51], ["M9", 1, 670.77], ["M9", 1, 717.03],
  ["M9", 1, 763.29], ["M9", 1, 809.55], ["M9", 1, 855.81], ["M9", 1, 902.07],
  ["M9", 1, 948.33], ["M9", 1, 994.59], ["M9", 1, 1040.85], ["M9", 1, 1087.11],
  ["M9", 12.056, 23.13], ["M9", 12.056, 69.39], ["M9", 12.056, 115.65], ["M9", 12.056, 161.91],
  ["M9", 12.056, 208.17], ["M9", 12.056, 254.43], ["M9", 12.056, 300.69], ["M9", 12.056, 346.95],
  ["M9", 12.056, 393.21], ["M9", 12.056, 439.47], ["M9", 12.056, 485.73], ["M9", 12.056, 531.99],
  ["M9", 12.056, 578.25], ["M9", 12.056, 624.51], ["M9", 12.056, 670.77], ["M9", 12.056, 717.03],
  ["M9", 12.056, 763.29], ["M9", 12.056, 809.55], ["M9", 12.056, 855.81], ["M9", 12.056, 902.07],
  ["M9", 12.056, 948.33], ["M9", 12.056, 994.59], ["M9", 12.056, 1040.85], ["M9", 12.056, 1087.11],
  ["M9", 21.776, 23.13], ["M9", 21.776, 69.39], ["M9", 21.776, 115.65], ["M9", 21.776, 161.91],
  ["M9", 21.776, 208.17], ["M9", 21.776, 254.43], ["M9", 21.776, 300.69], ["M9", 21.776, 346.95],
  ["M9", 21.776, 393.21], ["M9", 21.776, 439.47], ["M9", 21.776, 485.73], ["M9", 21.776, 531.99],
  ["M9", 21.776, 578.25], ["M9", 21.776, 624.51], ["M9", 21.776, 670.77], ["M9", 21.776, 717.03],
  ["M9", 21.776, 763.29], ["M9", 21.776, 809.55], ["M9", 21.776, 855.81], ["M9", 21.776, 902.07],
  ["M9", 21.776, 948.33], ["M9", 21.776, 994.59], ["M9", 21.776, 1040.85], ["M9", 21.776, 1087.11],
  ["M9", 31.496, 23.13], ["M9", 31.496, 69.39], ["M9", 31.496, 115.65], ["M9", 31.496, 161.91],
  ["M9", 31.496, 208.17], ["M9", 31.496, 254.43], ["M9", 31.496, 300.69], ["M9", 31.496, 346.95],
  ["M9", 31.496, 393.21], ["M9", 31.496, 439.47], ["M9", 31.496, 485.73], ["M9", 31.496, 531.99],
  ["M9", 31.496, 578.25], ["M9", 31.496, 624.51], ["M9", 31.496, 670.77], ["M9", 31.496, 717.03],
  ["M9", 31.496, 763.29], ["M9", 31.496, 809.55], ["M9", 31.496, 855.81], ["M9", 31.496, 902.07],
  ["M9", 31.496, 948.33], ["M9", 31.496, 994.59], ["M9", 31.496, 1040.85], ["M9", 31.496, 1087.11],
  ["M9", 41.216, 23.13], ["M9", 41.216, 69.39], ["M9", 41.216, 115.65], ["M9", 41.216, 161.91],
  ["M9", 41.216, 208.17], ["M9", 41.216, 254.43], ["M9", 41.216, 300.69], ["M9", 41.216, 346.95],
  ["M9", 41.216, 393.21], ["M9", 41.216, 439.47], ["M9", 41.216, 485.73], ["M9", 41.216, 531.99],
  ["M9", 41.216, 578.25], ["M9", 41.216, 624.51], ["M9", 41.216, 670.77], ["M9", 41.216, 717.03],
  ["M9", 41.216, 763.29], ["M9", 41.216, 809.55], ["M9", 41.216, 855.81], ["M9", 41.216, 902.07],
  ["M9", 41.216, 948.33], ["M9", 41.216, 994.59], ["M9", 41.216, 1040.85], ["M9", 41.216, 1087.11],
  ["M9", 50.936, 23.13], ["M9", 50.936, 69.39], ["M9", 50.936, 115.65], ["M9", 50.936, 161.91],
  ["M9", 50.936, 208.17], ["M9", 50.936, 254.43], ["M9", 50.936, 300.69], ["M9", 50.936, 346.95],
  ["M9", 50.936, 393.21], ["M9", 50.936, 439.47], ["M9", 50.936, 485.73], ["M9", 50.936, 531.99],
  ["M9", 50.936, 578.25], ["M9", 50.936, 624.51], ["M9", 50.936, 670.77], ["M9", 50.936, 717.03],
  ["M9", 50.936, 763.29], ["M9", 50.936, 809.55], ["M9", 50.936, 855.81], ["M9", 50.936, 902.07],
  ["M9", 50.936, 948.33], ["M9", 50.936, 994.59], ["M9", 50.936, 1040.85], ["M9", 50.936, 1087.11],
  ["M9", 60.656, 23.13], ["M9", 60.656, 69.39], ["M9", 60.656, 115.65], ["M9", 60.656, 161.91],
  ["M9", 60.656, 208.17], ["M9", 60.656, 254.43], ["M9", 60.656, 300.69], ["M9", 60.656, 346.95],
  ["M9", 60.656, 393.21], ["M9", 60.656, 439.47], ["M9", 60.656, 485.73], ["M9", 60.656, 531.99],
  ["M9", 60.656, 578.25], ["M9", 60.656, 624.51], ["M9", 60.656, 670.77], ["M9", 60.656, 717.03],
  ["M9", 60.656, 763.29], ["M9", 60.656, 809.55], ["M9", 60.656, 855.81], ["M9", 60.656, 902.07],
  ["M9", 60.656, 948.33], ["M9", 60.656, 994.59], ["M9", 60.656, 1040.85], ["M9", 60.656, 1087.11],
  ["M9", 70.376, 23.13], ["M9", 70.376, 69.39], ["M9", 70.376, 115.65], ["M9", 70.376, 161.91],
  ["M9", 70.376, 208.17], ["M9", 70.376, 254.43], ["M9", 70.376, 300.69], ["M9", 70.376, 346.95],
  ["M9", 70.376, 393.21], ["M9", 70.376, 439.47], ["M9", 70.376, 485.73], ["M9", 70.376, 531.99],
  ["M9", 70.376, 578.25], ["M9", 70.376, 624.51], ["M9", 70.376, 670.77], ["M9", 70.376, 717.03],
  ["M9", 70.376, 763.29], ["M9", 70.376, 809.55], ["M9", 70.376, 855.81], ["M9", 70.376, 902.07],
  ["M9", 70.376, 948.33], ["M9", 70.376, 994.59], ["M9", 70.376, 1040.85], ["M9", 70.376, 1087.11],
  ["M9", 80.096, 23.13], ["M9", 80.096, 69.39], ["M9", 80.096, 115.65], ["M9", 80.096, 161.91],
  ["M9", 80.096, 208.17], ["M9", 80.096, 254.43], ["M9", 80.096, 300.69], ["M9", 80.096, 346.95],
  ["M9", 80.096, 393.21], ["M9", 80.096, 439.47], ["M9", 80.096, 485.73], ["M9", 80.096, 531.99],
  ["M9", 80.096, 578.25], ["M9", 80.096, 624.51], ["M9", 80.096, 670.77], ["M9", 80.096, 717.03],
  ["M9", 80.096, 763.29], ["M9", 80.096, 809.55], ["M9", 80.096, 855.81], ["M9", 80.096, 902.07],
  ["M9", 80.096, 948.33], ["M9", 80.096, 994.59], ["M9", 80.096, 1040.85], ["M9", 80.096, 1087.11],
  ["M9", 89.816, 23.13], ["M9", 89.816, 69.39], ["M9", 89.816, 115.65], ["M9", 89.816, 161.91],
  ["M9", 89.816, 208.17], ["M9", 89.816, 254.43], ["M9", 89.816, 300.69], ["M9", 89.816, 346.95],
  ["M9", 89.816, 393.21], ["M9", 89.816, 439.47], ["M9", 89.816, 485.73], ["M9", 89.816, 531.99],
  ["M9", 89.816, 578.25], ["M9", 89.816, 624.51], ["M9", 89.816, 670.77], ["M9", 89.816, 717.03],
  ["M9", 89.816, 763.29], ["M9", 89.816, 809.55], ["M9", 89.816, 855.81], ["M9", 89.816, 902.07],
  ["M9", 89.816, 948.33], ["M9", 89.816, 994.59], ["M9", 89.816, 1040.85], ["M9", 89.816, 1087.11],
  ["M9", 99.536, 23.13], ["M9", 99.536, 69.39], ["M9", 99.536, 115.65], ["M9", 99.536, 161.91],
  ["M9", 99.536, 208.17], ["M9", 99.536, 254.43], ["M9", 99.536, 300.69], ["M9", 99.536, 346.95],
  ["M9", 99.536, 393.21], ["M9", 99.536, 439.47], ["M9", 99.536, 485.73], ["M9", 99.536, 531.99],
  ["M9", 99.536, 578.25], ["M9", 99.536, 624.51], ["M9", 99.536, 670.77], ["M9", 99.536, 717.03],
  ["M9", 99.536, 763.29], ["M9", 99.536, 809.55], ["M9", 99.536, 855.81], ["M9", 99.536, 902.07],
  ["M9", 99.536, 948.33], ["M9", 99.536, 994.59], ["M9", 99.536, 1040.85], ["M9", 99.536, 1087.11],
]

# The hardened link, from its hand-off views
[[macro]]
name = "cbf"
lef = "$link_views/cbf.lef"
gds = "$link_gds"
lib = { slow = "$link_views/cbf_SS.lib", typical = "$link_views/cbf_TT.lib", fast = "$link_views/cbf_FF.lib" }

# The memories inside each link, with their own behavioural models as at the macro level
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
