include = "signoff/ofec_top.limits.toml"
design = "designs/ofec_top_eco.json"
name = "spares_views"

# Release 1.2's partition timing views, written again from the layouts with the spares, against those of
# release 1.0 that releases 1.0 and 1.1 read. Only the rebuilt check is run with this file
# (make spares-views-compare).
[[rebuilt]]
committed = "build/ofec_lane/ofec_lane.*.lib"
built = "build/spares/ofec_lane/ofec_lane.*.lib"

[[rebuilt]]
committed = "build/ofec_gearbox/ofec_gearbox.*.lib"
built = "build/spares/ofec_gearbox/ofec_gearbox.*.lib"
