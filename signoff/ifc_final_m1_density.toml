# the kit's density rules and its main rules on the filled GDS of configuration ifc_final_m1, run with --only drc;
# its own sign-off run checks the extra rules
include = ["signoff/ifc.limits.toml", "signoff/ifc_sources.toml"]
name = "ifc_final_m1_density"
design = "eco/m1.json"

[files]
synth = "build/m1/synth/ifc.v"
def = "build/m1/layout/ifc/final/ifc_filled.def"
gds = "build/m1/layout/ifc/final/ifc.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
density = true
extra_rules = false
