# Valaam-COR partition, hardened once and tested where it stands in the top's testbench
include = "signoff/vcor_part.limits.toml"
design = "designs/vcor_part.json"

[[mode]]
name = "func"
sdc = ["constraints/vcor_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcor_part.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; the RTL ties scan_out low"

[files]
synth = "build/vcor_part/1_synth.v"
odb = "build/vcor_part/6_final.odb"
gds = "build/vcor_part/6_final.gds"

# Pin budgets from the plan: samples and reset 0.30 ns in, rd_en and
# rd_addr 0.50 ns in, rd_data 0.60 ns out, scan_in 0.75 ns and
# scan_out 0.80 ns, and 5.0 ns in shift. Every input may change right at the
# mean clock arrival (0 ps) except scan_in, which the top holds to 40 ps or
# later (a hold budget: the top drives each scan_in pin through 120 to 235 um
# of repeated wire from its north-edge port, and the top's flat hold check
# holds it to that). The first entry of each mode binds every port; the named
# ones after it bring the other inputs' hold budget back to 0 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.30]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.04, 0.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

# The partition has no clock gate: its counters and sweep are never gated, so
# test_mode reaches nothing inside it. The pin keeps the partition's test
# interface the same as the plan's at every copy.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no clock gate inside the partition; the test pin is part of its planned interface"
