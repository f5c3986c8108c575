# the kit's density rules and its main rules on the filled GDS of configuration ifc_fast, run with --only drc;
# its own sign-off run checks the extra rules
include = ["signoff/ifc_fast.limits.toml", "signoff/ifc_sources.toml"]
name = "ifc_fast_density"
design = "eco/fast.json"

[files]
synth = "build/fast/layout/ifc/synth/ifc.v"
def = "build/fast/layout/ifc/final/ifc_filled.def"
gds = "build/fast/layout/ifc/final/ifc.gds"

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
