# the kit's density rules on the GDS of configuration ifc_final, which carries no fill; run with --only drc
include = ["signoff/ifc_final.toml"]

[decks]
density = true
