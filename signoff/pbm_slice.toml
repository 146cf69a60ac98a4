include = "signoff/pbm_slice.limits.toml"
design  = "designs/pbm_slice.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# only the top's testbench, which tests the slice where it stands, uses it
[[macro]]
name = "fakeram7_2048x39"
