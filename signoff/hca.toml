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

# The SRAM's Liberty limits these inputs to a 0.04 ns transition, which no kit cell meets.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM Liberty's 0.04 ns transition limit on address and mask pins is met by no kit cell; the SDC's max transition holds them instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops after the first global placement and are stitched into eight chains by location"
