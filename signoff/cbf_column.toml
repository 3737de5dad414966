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

# Static drop from the chip's feeds: every M9 strap is fed from above at points 45.9 um apart (at
# most 50 um, the design review's finding R4), 27.27 um from each end of the column. These are the
# feed points of the links' own drop analysis (signoff/cbf.toml), moved up by the 4.32 um south
# strip, so that a link's current enters the column grid where its own analysis feeds it (the
# link's LEF gives each M9 supply pin as one box about each of those points). The column's figure
# is then the drop in its own grid, on top of the link's own. The x values are the strap centres
# of the floorplan.
[power]
sources.VDD = [
  ["M9", 7.196, 27.27], ["M9", 7.196, 73.17], ["M9", 7.196, 119.07], ["M9", 7.196, 164.97],
  ["M9", 7.196, 210.87], ["M9", 7.196, 256.77], ["M9", 7.196, 302.67], ["M9", 7.196, 348.57],
  ["M9", 7.196, 394.47], ["M9", 7.196, 440.37], ["M9", 7.196, 486.27], ["M9", 7.196, 532.17],
  ["M9", 7.196, 578.07], ["M9", 7.196, 623.97], ["M9", 7.196, 669.87], ["M9", 7.196, 715.77],
  ["M9", 7.196, 761.67], ["M9", 7.196, 807.57], ["M9", 7.196, 853.47], ["M9", 7.196, 899.37],
  ["M9", 7.196, 945.27], ["M9", 7.196, 991.17], ["M9", 7.196, 1037.07], ["M9", 7.196, 1082.97],
  ["M9", 16.916, 27.27], ["M9", 16.916, 73.17], ["M9", 16.916, 119.07], ["M9", 16.916, 164.97],
  ["M9", 16.916, 210.87], ["M9", 16.916, 256.77], ["M9", 16.916, 302.67], ["M9", 16.916, 348.57],
  ["M9", 16.916, 394.47], ["M9", 16.916, 440.37], ["M9", 16.916, 486.27], ["M9", 16.916, 532.17],
  ["M9", 16.916, 578.07], ["M9", 16.916, 623.97], ["M9", 16.916, 669.87], ["M9", 16.916, 715.77],
  ["M9", 16.916, 761.67], ["M9", 16.916, 807.57], ["M9", 16.916, 853.47], ["M9", 16.916, 899.37],
  ["M9", 16.916, 945.27], ["M9", 16.916, 991.17], ["M9", 16.916, 1037.07], ["M9", 16.916, 1082.97],
  ["M9", 26.636, 27.27], ["M9", 26.636, 73.17], ["M9", 26.636, 119.07], ["M9", 26.636, 164.97],
  ["M9", 26.636, 210.87], ["M9", 26.636, 256.77], ["M9", 26.636, 302.67], ["M9", 26.636, 348.57],
  ["M9", 26.636, 394.47], ["M9", 26.636, 440.37], ["M9", 26.636, 486.27], ["M9", 26.636, 532.17],
  ["M9", 26.636, 578.07], ["M9", 26.636, 623.97], ["M9", 26.636, 669.87], ["M9", 26.636, 715.77],
  ["M9", 26.636, 761.67], ["M9", 26.636, 807.57], ["M9", 26.636, 853.47], ["M9", 26.636, 899.37],
  ["M9", 26.636, 945.27], ["M9", 26.636, 991.17], ["M9", 26.636, 1037.07], ["M9", 26.636, 1082.97],
  ["M9", 36.356, 27.27], ["M9", 36.356, 73.17], ["M9", 36.356, 119.07], ["M9", 36.356, 164.97],
  ["M9", 36.356, 210.87], ["M9", 36.356, 256.77], ["M9", 36.356, 302.67], ["M9", 36.356, 348.57],
  ["M9", 36.356, 394.47], ["M9", 36.356, 440.37], ["M9", 36.356, 486.27], ["M9", 36.356, 532.17],
  ["M9", 36.356, 578.07], ["M9", 36.356, 623.97], ["M9", 36.356, 669.87], ["M9", 36.356, 715.77],
  ["M9", 36.356, 761.67], ["M9", 36.356, 807.57], ["M9", 36.356, 853.47], ["M9", 36.356, 899.37],
  ["M9", 36.356, 945.27], ["M9", 36.356, 991.17], ["M9", 36.356, 1037.07], ["M9", 36.356, 1082.97],
  ["M9", 46.076, 27.27], ["M9", 46.076, 73.17], ["M9", 46.076, 119.07], ["M9", 46.076, 164.97],
  ["M9", 46.076, 210.87], ["M9", 46.076, 256.77], ["M9", 46.076, 302.67], ["M9", 46.076, 348.57],
  ["M9", 46.076, 394.47], ["M9", 46.076, 440.37], ["M9", 46.076, 486.27], ["M9", 46.076, 532.17],
  ["M9", 46.076, 578.07], ["M9", 46.076, 623.97], ["M9", 46.076, 669.87], ["M9", 46.076, 715.77],
  ["M9", 46.076, 761.67], ["M9", 46.076, 807.57], ["M9", 46.076, 853.47], ["M9", 46.076, 899.37],
  ["M9", 46.076, 945.27], ["M9", 46.076, 991.17], ["M9", 46.076, 1037.07], ["M9", 46.076, 1082.97],
  ["M9", 55.796, 27.27], ["M9", 55.796, 73.17], ["M9", 55.796, 119.07], ["M9", 55.796, 164.97],
  ["M9", 55.796, 210.87], ["M9", 55.796, 256.77], ["M9", 55.796, 302.67], ["M9", 55.796, 348.57],
  ["M9", 55.796, 394.47], ["M9", 55.796, 440.37], ["M9", 55.796, 486.27], ["M9", 55.796, 532.17],
  ["M9", 55.796, 578.07], ["M9", 55.796, 623.97], ["M9", 55.796, 669.87], ["M9", 55.796, 715.77],
  ["M9", 55.796, 761.67], ["M9", 55.796, 807.57], ["M9", 55.796, 853.47], ["M9", 55.796, 899.37],
  ["M9", 55.796, 945.27], ["M9", 55.796, 991.17], ["M9", 55.796, 1037.07], ["M9", 55.796, 1082.97],
  ["M9", 65.516, 27.27], ["M9", 65.516, 73.17], ["M9", 65.516, 119.07], ["M9", 65.516, 164.97],
  ["M9", 65.516, 210.87], ["M9", 65.516, 256.77], ["M9", 65.516, 302.67], ["M9", 65.516, 348.57],
  ["M9", 65.516, 394.47], ["M9", 65.516, 440.37], ["M9", 65.516, 486.27], ["M9", 65.516, 532.17],
  ["M9", 65.516, 578.07], ["M9", 65.516, 623.97], ["M9", 65.516, 669.87], ["M9", 65.516, 715.77],
  ["M9", 65.516, 761.67], ["M9", 65.516, 807.57], ["M9", 65.516, 853.47], ["M9", 65.516, 899.37],
  ["M9", 65.516, 945.27], ["M9", 65.516, 991.17], ["M9", 65.516, 1037.07], ["M9", 65.516, 1082.97],
  ["M9", 75.236, 27.27], ["M9", 75.236, 73.17], ["M9", 75.236, 119.07], ["M9", 75.236, 164.97],
  ["M9", 75.236, 210.87], ["M9", 75.236, 256.77], ["M9", 75.236, 302.67], ["M9", 75.236, 348.57],
  ["M9", 75.236, 394.47], ["M9", 75.236, 440.37], ["M9", 75.236, 486.27], ["M9", 75.236, 532.17],
  ["M9", 75.236, 578.07], ["M9", 75.236, 623.97], ["M9", 75.236, 669.87], ["M9", 75.236, 715.77],
  ["M9", 75.236, 761.67], ["M9", 75.236, 807.57], ["M9", 75.236, 853.47], ["M9", 75.236, 899.37],
  ["M9", 75.236, 945.27], ["M9", 75.236, 991.17], ["M9", 75.236, 1037.07], ["M9", 75.236, 1082.97],
  ["M9", 84.956, 27.27], ["M9", 84.956, 73.17], ["M9", 84.956, 119.07], ["M9", 84.956, 164.97],
  ["M9", 84.956, 210.87], ["M9", 84.956, 256.77], ["M9", 84.956, 302.67], ["M9", 84.956, 348.57],
  ["M9", 84.956, 394.47], ["M9", 84.956, 440.37], ["M9", 84.956, 486.27], ["M9", 84.956, 532.17],
  ["M9", 84.956, 578.07], ["M9", 84.956, 623.97], ["M9", 84.956, 669.87], ["M9", 84.956, 715.77],
  ["M9", 84.956, 761.67], ["M9", 84.956, 807.57], ["M9", 84.956, 853.47], ["M9", 84.956, 899.37],
  ["M9", 84.956, 945.27], ["M9", 84.956, 991.17], ["M9", 84.956, 1037.07], ["M9", 84.956, 1082.97],
  ["M9", 94.676, 27.27], ["M9", 94.676, 73.17], ["M9", 94.676, 119.07], ["M9", 94.676, 164.97],
  ["M9", 94.676, 210.87], ["M9", 94.676, 256.77], ["M9", 94.676, 302.67], ["M9", 94.676, 348.57],
  ["M9", 94.676, 394.47], ["M9", 94.676, 440.37], ["M9", 94.676, 486.27], ["M9", 94.676, 532.17],
  ["M9", 94.676, 578.07], ["M9", 94.676, 623.97], ["M9", 94.676, 669.87], ["M9", 94.676, 715.77],
  ["M9", 94.676, 761.67], ["M9", 94.676, 807.57], ["M9", 94.676, 853.47], ["M9", 94.676, 899.37],
  ["M9", 94.676, 945.27], ["M9", 94.676, 991.17], ["M9", 94.676, 1037.07], ["M9", 94.676, 1082.97],
]
sources.VSS = [
  ["M9", 1, 27.27], ["M9", 1, 73.17], ["M9", 1, 119.07], ["M9", 1, 164.97],
  ["M9", 1, 210.87], ["M9", 1, 256.77], ["M9", 1, 302.67], ["M9", 1, 348.57],
  ["M9", 1, 394.47], ["M9", 1, 440.37], ["M9", 1, 486.27], ["M9", 1, 532.17],
  ["M9", 1, 578.07], ["M9", 1, 623.97], ["M9", 1, 669.87], ["M9", 1, 715.77],
  ["M9", 1, 761.67], ["M9", 1, 807.57], ["M9", 1, 853.47], ["M9", 1, 899.37],
  ["M9", 1, 945.27], ["M9", 1, 991.17], ["M9", 1, 1037.07], ["M9", 1, 1082.97],
  ["M9", 12.056, 27.27], ["M9", 12.056, 73.17], ["M9", 12.056, 119.07], ["M9", 12.056, 164.97],
  ["M9", 12.056, 210.87], ["M9", 12.056, 256.77], ["M9", 12.056, 302.67], ["M9", 12.056, 348.57],
  ["M9", 12.056, 394.47], ["M9", 12.056, 440.37], ["M9", 12.056, 486.27], ["M9", 12.056, 532.17],
  ["M9", 12.056, 578.07], ["M9", 12.056, 623.97], ["M9", 12.056, 669.87], ["M9", 12.056, 715.77],
  ["M9", 12.056, 761.67], ["M9", 12.056, 807.57], ["M9", 12.056, 853.47], ["M9", 12.056, 899.37],
  ["M9", 12.056, 945.27], ["M9", 12.056, 991.17], ["M9", 12.056, 1037.07], ["M9", 12.056, 1082.97],
  ["M9", 21.776, 27.27], ["M9", 21.776, 73.17], ["M9", 21.776, 119.07], ["M9", 21.776, 164.97],
  ["M9", 21.776, 210.87], ["M9", 21.776, 256.77], ["M9", 21.776, 302.67], ["M9", 21.776, 348.57],
  ["M9", 21.776, 394.47], ["M9", 21.776, 440.37], ["M9", 21.776, 486.27], ["M9", 21.776, 532.17],
  ["M9", 21.776, 578.07], ["M9", 21.776, 623.97], ["M9", 21.776, 669.87], ["M9", 21.776, 715.77],
  ["M9", 21.776, 761.67], ["M9", 21.776, 807.57], ["M9", 21.776, 853.47], ["M9", 21.776, 899.37],
  ["M9", 21.776, 945.27], ["M9", 21.776, 991.17], ["M9", 21.776, 1037.07], ["M9", 21.776, 1082.97],
  ["M9", 31.496, 27.27], ["M9", 31.496, 73.17], ["M9", 31.496, 119.07], ["M9", 31.496, 164.97],
  ["M9", 31.496, 210.87], ["M9", 31.496, 256.77], ["M9", 31.496, 302.67], ["M9", 31.496, 348.57],
  ["M9", 31.496, 394.47], ["M9", 31.496, 440.37], ["M9", 31.496, 486.27], ["M9", 31.496, 532.17],
  ["M9", 31.496, 578.07], ["M9", 31.496, 623.97], ["M9", 31.496, 669.87], ["M9", 31.496, 715.77],
  ["M9", 31.496, 761.67], ["M9", 31.496, 807.57], ["M9", 31.496, 853.47], ["M9", 31.496, 899.37],
  ["M9", 31.496, 945.27], ["M9", 31.496, 991.17], ["M9", 31.496, 1037.07], ["M9", 31.496, 1082.97],
  ["M9", 41.216, 27.27], ["M9", 41.216, 73.17], ["M9", 41.216, 119.07], ["M9", 41.216, 164.97],
  ["M9", 41.216, 210.87], ["M9", 41.216, 256.77], ["M9", 41.216, 302.67], ["M9", 41.216, 348.57],
  ["M9", 41.216, 394.47], ["M9", 41.216, 440.37], ["M9", 41.216, 486.27], ["M9", 41.216, 532.17],
  ["M9", 41.216, 578.07], ["M9", 41.216, 623.97], ["M9", 41.216, 669.87], ["M9", 41.216, 715.77],
  ["M9", 41.216, 761.67], ["M9", 41.216, 807.57], ["M9", 41.216, 853.47], ["M9", 41.216, 899.37],
  ["M9", 41.216, 945.27], ["M9", 41.216, 991.17], ["M9", 41.216, 1037.07], ["M9", 41.216, 1082.97],
  ["M9", 50.936, 27.27], ["M9", 50.936, 73.17], ["M9", 50.936, 119.07], ["M9", 50.936, 164.97],
  ["M9", 50.936, 210.87], ["M9", 50.936, 256.77], ["M9", 50.936, 302.67], ["M9", 50.936, 348.57],
  ["M9", 50.936, 394.47], ["M9", 50.936, 440.37], ["M9", 50.936, 486.27], ["M9", 50.936, 532.17],
  ["M9", 50.936, 578.07], ["M9", 50.936, 623.97], ["M9", 50.936, 669.87], ["M9", 50.936, 715.77],
  ["M9", 50.936, 761.67], ["M9", 50.936, 807.57], ["M9", 50.936, 853.47], ["M9", 50.936, 899.37],
  ["M9", 50.936, 945.27], ["M9", 50.936, 991.17], ["M9", 50.936, 1037.07], ["M9", 50.936, 1082.97],
  ["M9", 60.656, 27.27], ["M9", 60.656, 73.17], ["M9", 60.656, 119.07], ["M9", 60.656, 164.97],
  ["M9", 60.656, 210.87], ["M9", 60.656, 256.77], ["M9", 60.656, 302.67], ["M9", 60.656, 348.57],
  ["M9", 60.656, 394.47], ["M9", 60.656, 440.37], ["M9", 60.656, 486.27], ["M9", 60.656, 532.17],
  ["M9", 60.656, 578.07], ["M9", 60.656, 623.97], ["M9", 60.656, 669.87], ["M9", 60.656, 715.77],
  ["M9", 60.656, 761.67], ["M9", 60.656, 807.57], ["M9", 60.656, 853.47], ["M9", 60.656, 899.37],
  ["M9", 60.656, 945.27], ["M9", 60.656, 991.17], ["M9", 60.656, 1037.07], ["M9", 60.656, 1082.97],
  ["M9", 70.376, 27.27], ["M9", 70.376, 73.17], ["M9", 70.376, 119.07], ["M9", 70.376, 164.97],
  ["M9", 70.376, 210.87], ["M9", 70.376, 256.77], ["M9", 70.376, 302.67], ["M9", 70.376, 348.57],
  ["M9", 70.376, 394.47], ["M9", 70.376, 440.37], ["M9", 70.376, 486.27], ["M9", 70.376, 532.17],
  ["M9", 70.376, 578.07], ["M9", 70.376, 623.97], ["M9", 70.376, 669.87], ["M9", 70.376, 715.77],
  ["M9", 70.376, 761.67], ["M9", 70.376, 807.57], ["M9", 70.376, 853.47], ["M9", 70.376, 899.37],
  ["M9", 70.376, 945.27], ["M9", 70.376, 991.17], ["M9", 70.376, 1037.07], ["M9", 70.376, 1082.97],
  ["M9", 80.096, 27.27], ["M9", 80.096, 73.17], ["M9", 80.096, 119.07], ["M9", 80.096, 164.97],
  ["M9", 80.096, 210.87], ["M9", 80.096, 256.77], ["M9", 80.096, 302.67], ["M9", 80.096, 348.57],
  ["M9", 80.096, 394.47], ["M9", 80.096, 440.37], ["M9", 80.096, 486.27], ["M9", 80.096, 532.17],
  ["M9", 80.096, 578.07], ["M9", 80.096, 623.97], ["M9", 80.096, 669.87], ["M9", 80.096, 715.77],
  ["M9", 80.096, 761.67], ["M9", 80.096, 807.57], ["M9", 80.096, 853.47], ["M9", 80.096, 899.37],
  ["M9", 80.096, 945.27], ["M9", 80.096, 991.17], ["M9", 80.096, 1037.07], ["M9", 80.096, 1082.97],
  ["M9", 89.816, 27.27], ["M9", 89.816, 73.17], ["M9", 89.816, 119.07], ["M9", 89.816, 164.97],
  ["M9", 89.816, 210.87], ["M9", 89.816, 256.77], ["M9", 89.816, 302.67], ["M9", 89.816, 348.57],
  ["M9", 89.816, 394.47], ["M9", 89.816, 440.37], ["M9", 89.816, 486.27], ["M9", 89.816, 532.17],
  ["M9", 89.816, 578.07], ["M9", 89.816, 623.97], ["M9", 89.816, 669.87], ["M9", 89.816, 715.77],
  ["M9", 89.816, 761.67], ["M9", 89.816, 807.57], ["M9", 89.816, 853.47], ["M9", 89.816, 899.37],
  ["M9", 89.816, 945.27], ["M9", 89.816, 991.17], ["M9", 89.816, 1037.07], ["M9", 89.816, 1082.97],
  ["M9", 99.536, 27.27], ["M9", 99.536, 73.17], ["M9", 99.536, 119.07], ["M9", 99.536, 164.97],
  ["M9", 99.536, 210.87], ["M9", 99.536, 256.77], ["M9", 99.536, 302.67], ["M9", 99.536, 348.57],
  ["M9", 99.536, 394.47], ["M9", 99.536, 440.37], ["M9", 99.536, 486.27], ["M9", 99.536, 532.17],
  ["M9", 99.536, 578.07], ["M9", 99.536, 623.97], ["M9", 99.536, 669.87], ["M9", 99.536, 715.77],
  ["M9", 99.536, 761.67], ["M9", 99.536, 807.57], ["M9", 99.536, 853.47], ["M9", 99.536, 899.37],
  ["M9", 99.536, 945.27], ["M9", 99.536, 991.17], ["M9", 99.536, 1037.07], ["M9", 99.536, 1082.97],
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
