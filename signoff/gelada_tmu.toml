include = "signoff/gelada_tmu.limits.toml"
design = "design.json"
# The audit traces each of the 1,381 input ports besides clk twice (before and
# after the exceptions), one timer search a port, in one session a mode. On
# the release 1.0 layout a search from an input took 3.9 to 5.5 s in a
# one-thread session, and 4.3 s an input within a make signoff at a load of 2:
# some 2,762 searches, about 3.3 h a mode. patience = 6 gives the audit a 6 h
# time-out, about 1.5 times that need, and multiplies every other time-out too.
patience = 6

# The routed layout by default; CI gives its placed one (-D def=...) for the
# placement check and the outline goal.
[vars]
def = "build/flow/results/asap7/gelada_tmu/base/6_final.def"

[files]
synth = "build/synth/gelada_tmu.v"
def = "$def"
gds = "build/flow/results/asap7/gelada_tmu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 8 chains stitched after the floorplan, so the RTL has scan ports with outputs tied low"

[[allow]]
what = "constant_output"
names = ["fill_req_addr[0]", "fill_req_addr[1]", "fill_req_addr[2]", "fill_req_addr[3]", "fill_req_addr[4]", "fill_req_addr[5]"]
reason = "line requests are 64-byte aligned, so the interface specification fixes fill_req_addr[5:0] at 0"
