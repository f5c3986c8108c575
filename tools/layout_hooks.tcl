# keep global routes on the tracks, so that its overflow counts what the detailed router can really use
set global_route_options {-keep_to_tracks}
