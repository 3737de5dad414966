include = "signoff/cbf.limits.toml"
design = "design.json"

[files]
synth = "build/cbf/synth.v"
odb = "build/cbf/final.odb"
gds = "build/cbf/final.gds"

# Both modes read the same file, which switches on SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/cbf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbf.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the eight chains are stitched after global placement"

# Port budgets that the specification leaves to the implementation. The resets come from the
# link logic beside the V stream, so they take its budget. The scan ports keep that budget in
# the functional mode, where the chains stay wired. In the shift mode at 100 MHz the tester
# takes 30% of the period each way on the scan ports, and the functional ports keep the budgets
# of their interfaces.
[[timing.port]]
name = "rst_n"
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
name = "v_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Own behavioural models with the LEF's pins: the kit's register file model has other ports,
# and its RAM models OR a write into the old word.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Coverage points that no input at the ports can reach; the bounds are derived in the
# specification's verification section.
[[coverage.exclude]]
module = "cbf_smooth"
text = ["if (above) begin", "end else if (below) begin"]
reason = "the clamp of the scaled sum needs an aligned component above 65535 / 2.75 / 2^14 = 1.4545, and a 12-bit input element rotated by a unit phasor reaches 1.4142"

[[coverage.exclude]]
module = "cbf_givens"
text = ["return over ? 15'sd16383", "total <= total_over ?"]
reason = "the halving saturates only at a smoothed component of 32767 and the energy sum only above 2^32; the smoother's largest output component is 17378 (1.0607), so a column's energy is at most 8 * 17378^2 < 2^32"
