# beam_pair: partition settings shared by every outline of the partition

# Modes

[[mode]]
name = "func"
sdc = ["constraints/beam_pair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_pair/shift.sdc"]

# Memories

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# Pin budgets, from the top's spine stage (see the constraints document)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.428]
output_ns = [0.0, 0.428]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Structure

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, whose synchronizers test_mode bypasses, so nothing inside reads it; the port keeps the test interface of both levels alike"
