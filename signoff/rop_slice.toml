# Thunersee-ROP slice sign-off

include = "signoff/rop_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rop_slice/synth.v"
odb = "build/rop_slice/final.odb"
gds = "build/rop_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own macro model with the LEF's pin names
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# Port drivers and loads, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
