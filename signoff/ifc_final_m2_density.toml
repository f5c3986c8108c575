# the kit's density rules on the GDS of configuration ifc_final_m2, which carries no fill; run with --only drc
include = ["signoff/ifc_final_m2.toml"]

[decks]
density = true
