# the kit's density rules on the GDS of configuration ifc, which carries no fill; run with --only drc
include = ["signoff/ifc.toml"]

[decks]
density = true
