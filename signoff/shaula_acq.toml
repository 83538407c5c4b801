include = "signoff/shaula_acq.limits.toml"
design = "design.json"

[files]
synth = "build/shaula_acq/synth.v"
odb = "build/shaula_acq/final.odb"
gds = "build/shaula_acq/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]

[[mode]]
name = "hr"
sdc = ["constraints/hr.sdc"]

[[mode]]
name = "lr"
sdc = ["constraints/lr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL and the synthesized netlist carry the scan ports unconnected"

[power]
workload = "test=workload"
