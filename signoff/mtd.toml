include = "signoff/mtd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mtd/synth/mtd.v"
odb = "build/mtd/final/mtd.odb"
gds = "build/mtd/final/mtd.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/mtd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/mtd.sdc"]
vars = { MODE = "shift" }
