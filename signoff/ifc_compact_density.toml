# the kit's density rules on the GDS of configuration ifc_compact, which carries no fill; run with --only drc
include = ["signoff/ifc_compact.toml"]

[decks]
density = true
