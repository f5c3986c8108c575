include = ["signoff/ifc_compact.limits.toml", "signoff/ifc_sources.toml"]
name = "ifc_compact"
design = "eco/compact.json"

[files]
synth = "build/compact/synth/ifc.v"
def = "build/compact/layout/ifc/final/ifc.def"
gds = "build/compact/layout/ifc/final/ifc.gds"

# the overflow_seen run, beside the twelve, which are as many as a bench may have. Coverage and mutants count
# it; the bench check runs only the twelve, so make compact-seen runs it on the RTL and the netlist
[[extra_bench]]
top = "ifc_tb"
files = ["build/compact/src/tb/ifc_model_pkg.sv", "build/compact/src/tb/ifc_tb_pkg.sv", "build/compact/src/tb/ifc_tb.sv"]
plusargs = ["+test=overflow_seen +seed=13"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
