include = "signoff/gelada_tmu.limits.toml"
# The audit traces each of the 2,263 ports in turn, twice (before and after
# the exceptions), in one session a mode. On a quiet machine it took 3 h 36 min
# a mode for the first pass, 9 s an input, so a mode needs about 7.3 h and a
# whole run about 8 h. The time-out stays at 60 min, so that make signoff ends
# in about 95 min, and the four audit-bound checks stay open.
patience = 1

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
