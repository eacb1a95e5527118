include = "signoff/lpm_rtb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lpm_rtb/results/1_synth.v"
odb = "build/lpm_rtb/results/6_final.odb"
gds = "build/lpm_rtb/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_rtb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_rtb_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
