include = "signoff/hca.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hca/synth.v"
odb = "build/hca/final.odb"
gds = "build/hca/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hca.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hca.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hca/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
