include = "signoff/lyonnesse_deq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lyonnesse_deq.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func_fast"
sdc = ["constraints/lyonnesse_deq_func_fast.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/lyonnesse_deq_func_slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lyonnesse_deq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
