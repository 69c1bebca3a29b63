# top level: synthesis with the partitions as black boxes, then floorplan to placement in build/top

TOP_BUILD := build/top
TOP_SDC := constraints/ofec_top.func.sdc
TOP_SDCS := constraints/ofec_top.func.sdc constraints/ofec_top.shift.sdc constraints/ofec_top.sdc
TOP_RTL := rtl/ofec_pkg.sv $(filter-out rtl/ofec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL_1.0 = $(call release_rtl,1.0)
TOP_SYNTH_RTL = $(TOP_RTL_1.0)
TOP_PARTITIONS := ofec_lane ofec_gearbox

# Partition views: the abstracts of the partition flow once they exist, else placeholders from the planned
# sizes, pin sides and port budgets. The fast view serves the hold corner.
# A speed grade reads its own partitions, in build/LEVEL$(TOP_PARTITION_SUFFIX).
TOP_PARTITION_SUFFIX :=
top_block = build/$(1)$(TOP_PARTITION_SUFFIX)
top_source = $(if $(wildcard $(call top_block,$(1))/$(1).$(2)),$(call top_block,$(1))/$(1).$(2),$(TOP_BUILD)/placeholder/$(1).$(3))
TOP_SOURCES = $(foreach block,$(TOP_PARTITIONS),$(call top_source,$(block),lef,lef) \
    $(call top_source,$(block),lib,lib) $(call top_source,$(block),fast.lib,lib))
TOP_PLACEHOLDERS = $(sort $(filter $(TOP_BUILD)/placeholder/%,$(TOP_SOURCES)))

# The partitions' views are only read here, never built, and the top's stages read copies of them, so that
# the partition flow can write new ones while a stage runs. A hash of the copies stands in for them.
TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_BLOCK_LEFS = $(foreach block,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(block).lef)
TOP_BLOCK_LIBS = $(foreach block,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(block).lib)
TOP_BLOCK_FAST_LIBS = $(foreach block,$(TOP_PARTITIONS),$(TOP_VIEW_DIR)/$(block).fast.lib)
TOP_BLOCK_GDS = $(foreach block,$(TOP_PARTITIONS),$(call top_block,$(block))/6_final.gds)
TOP_ENV = TOP_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" TOP_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
    TOP_BLOCK_FAST_LIBS="$(TOP_BLOCK_FAST_LIBS)"
# A speed grade adds its own settings files.
TOP_SETTINGS_FILES :=
TOP_COMMON := flow/top/setup.tcl $(TOP_SDCS) $(TOP_LAYOUT_HOOK) $(TOP_SETTINGS_FILES)

TOP_VIEWS := $(TOP_BUILD)/views.hash
$(TOP_VIEWS): FORCE $(TOP_PLACEHOLDERS)
	@mkdir -p $(TOP_VIEW_DIR)
	@$(foreach block,$(TOP_PARTITIONS),cp $(call top_source,$(block),lef,lef) $(TOP_VIEW_DIR)/$(block).lef && \
	    cp $(call top_source,$(block),lib,lib) $(TOP_VIEW_DIR)/$(block).lib && \
	    cp $(call top_source,$(block),fast.lib,lib) $(TOP_VIEW_DIR)/$(block).fast.lib &&) true
	@$(call stamp,$@,$(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) $(TOP_BLOCK_FAST_LIBS))

# $(call top_stage,SCRIPT,LOG)
top_stage = $(TOP_ENV) $(call layout_in,top,$(TOP_BUILD),$(TOP_SDC),$(1),$(2))

.PHONY: top top-synth top-floorplan top-pins top-grid top-taps top-scan top-stitch top-place top-repair \
        top-report top-congestion top-picture top-sources top-clock top-clock-repair \
        top-global-route top-route top-final top-gds top-routed-picture
top: top-report top-congestion top-picture top-sources
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pins: $(TOP_BUILD)/3_pins.odb
top-grid: $(TOP_BUILD)/4_grid.odb
top-taps: $(TOP_BUILD)/5_taps.odb
top-scan: $(TOP_BUILD)/6_scan.odb
top-stitch: $(TOP_BUILD)/7_stitch.odb
top-place: $(TOP_BUILD)/8_place.odb
top-repair: $(TOP_BUILD)/9_repair.odb
top-report: $(TOP_BUILD)/reports/summary.txt
top-congestion: $(TOP_BUILD)/reports/congestion.log
top-picture: $(TOP_BUILD)/ofec_top.png
top-sources: flow/top/power_sources.toml
top-clock: $(TOP_BUILD)/10_clock.odb
top-clock-repair: $(TOP_BUILD)/11_shift_hold.odb
top-global-route: $(TOP_BUILD)/12_global_route.odb $(TOP_BUILD)/reports/12_congestion_map.txt
top-route: $(TOP_BUILD)/13_route.odb
top-final: $(TOP_BUILD)/14_final.odb
top-gds: $(TOP_BUILD)/ofec_top.gds
top-routed-picture: $(TOP_BUILD)/ofec_top_routed.png

$(TOP_BUILD)/placeholder/%.lef $(TOP_BUILD)/placeholder/%.lib: flow/top/placeholder_views.py
	python3 flow/top/placeholder_views.py $(TOP_BUILD)/placeholder

# Release 1.0's top reads its copy of the sources. Synthesis follows the hash of its inputs, since the copy
# is written again whenever the project's sources change.
$(TOP_BUILD)/1_synth.hash: $(BASE_SRC)/.made $(TOP_VIEWS) FORCE
	@$(call stamp,$@,$(TOP_SYNTH_RTL) $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	mkdir -p $(TOP_BUILD)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(TOP_SYNTH_RTL))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_VIEWS)
	$(call top_stage,flow/top/floorplan.tcl,$(TOP_BUILD)/2_floorplan.log)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pins.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/pins.tcl,$(TOP_BUILD)/3_pins.log)

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/3_pins.odb flow/top/grid.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/grid.tcl,$(TOP_BUILD)/4_grid.log)

$(TOP_BUILD)/5_taps.odb: $(TOP_BUILD)/4_grid.odb flow/top/taps.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/taps.tcl,$(TOP_BUILD)/5_taps.log)

$(TOP_BUILD)/6_scan.odb: $(TOP_BUILD)/5_taps.odb flow/top/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/scan.tcl,$(TOP_BUILD)/6_scan.log)

$(TOP_BUILD)/7_stitch.odb: $(TOP_BUILD)/6_scan.odb flow/top/stitch.tcl flow/top/chains.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/stitch.tcl,$(TOP_BUILD)/7_stitch.log)

$(TOP_BUILD)/8_place.odb: $(TOP_BUILD)/7_stitch.odb flow/top/place.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/place.tcl,$(TOP_BUILD)/8_place.log)

$(TOP_BUILD)/9_repair.odb: $(TOP_BUILD)/8_place.odb flow/top/repair.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/repair.tcl,$(TOP_BUILD)/9_repair.log)

$(TOP_BUILD)/reports/summary.txt: $(TOP_BUILD)/9_repair.odb flow/top/report.tcl $(TOP_COMMON)
	REPORT_STAGE=9_repair $(call top_stage,flow/top/report.tcl,$(TOP_BUILD)/report.log)

$(TOP_BUILD)/reports/congestion.log: $(TOP_BUILD)/9_repair.odb flow/top/congestion.tcl $(TOP_COMMON)
	mkdir -p $(TOP_BUILD)/reports
	$(call top_stage,flow/top/congestion.tcl,$@)

# from the clock tree on, setup is repaired at the slow corner and hold at both
$(TOP_BUILD)/10_clock.odb: $(TOP_BUILD)/9_repair.odb flow/top/clock.tcl flow/top/clock_balance.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/clock.tcl,$(TOP_BUILD)/10_clock.log)

$(TOP_BUILD)/11_clock_repair.odb: $(TOP_BUILD)/10_clock.odb flow/top/clock_repair.tcl $(TOP_COMMON)
	TOP_CORNERS="slow fast" $(call top_stage,flow/top/clock_repair.tcl,$(TOP_BUILD)/11_clock_repair.log)

# global route with no overflow, then repair on its wires; the map counts the tracks over each partition
# and channel and in the corridor
$(TOP_BUILD)/11_shift_hold.odb: $(TOP_BUILD)/11_clock_repair.odb flow/top/shift_hold.tcl $(TOP_COMMON)
	TOP_CORNERS="slow fast" $(call top_stage,flow/top/shift_hold.tcl,$(TOP_BUILD)/11_shift_hold.log)

# A speed grade adds its spare sites here.
TOP_GLOBAL_ROUTE_INPUTS :=
$(TOP_BUILD)/12_global_route.odb: $(TOP_BUILD)/11_shift_hold.odb flow/top/global_route.tcl \
    flow/top/clock_balance.tcl $(TOP_COMMON) $(TOP_GLOBAL_ROUTE_INPUTS)
	TOP_CORNERS="slow fast" $(call top_stage,flow/top/global_route.tcl,$(TOP_BUILD)/12_global_route.log)

$(TOP_BUILD)/reports/12_congestion_map.txt: $(TOP_BUILD)/12_global_route.odb flow/top/congestion_map.py
	python3 flow/top/congestion_map.py $(TOP_BUILD)/12_global_route.def $(TOP_BUILD)/12_global_route.guide $@ \
	    $(TOP_BLOCK_LEFS)

# detailed route, fill and the final reports at both corners on extracted wires
$(TOP_BUILD)/13_route.odb: $(TOP_BUILD)/12_global_route.odb flow/top/route.tcl flow/top/clock_balance.tcl \
    $(ROUTED_REPAIR_HOOK) $(TOP_COMMON)
	TOP_CORNERS="slow fast" $(call top_stage,flow/top/route.tcl,$(TOP_BUILD)/13_route.log)

# A speed grade may put an ECO stage between the route and the final stage, named by TOP_ROUTED_STAGE in the
# environment, which the final stage loads.
TOP_ROUTED_STAGE ?= 13_route
$(TOP_BUILD)/14_final.odb $(TOP_BUILD)/14_final.def &: $(TOP_BUILD)/$(TOP_ROUTED_STAGE).odb flow/top/final.tcl \
    flow/top/clock_balance.tcl $(TOP_COMMON)
	TOP_CORNERS="slow fast" $(call top_stage,flow/top/final.tcl,$(TOP_BUILD)/14_final.log)

# The partitions' layouts are read where the partition flow leaves them.
$(TOP_BUILD)/ofec_top.gds: $(TOP_BUILD)/14_final.def flow/top/stream.py flow/stream_gds.py $(TOP_VIEWS) $(TOP_BLOCK_GDS)
	klayout -zz -r flow/top/stream.py -rd def_file=$(TOP_BUILD)/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(TOP_BLOCK_LEFS)" -rd block_gds="$(TOP_BLOCK_GDS)" > $(TOP_BUILD)/stream.log 2>&1

$(TOP_BUILD)/ofec_top_routed.png: $(TOP_BUILD)/14_final.def flow/top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/14_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1

$(TOP_BUILD)/ofec_top.png: $(TOP_BUILD)/9_repair.odb flow/top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/9_repair.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

$(TOP_BUILD)/4_grid.def: $(TOP_BUILD)/4_grid.odb

flow/top/power_sources.toml: $(TOP_BUILD)/4_grid.def flow/top/power_sources.py
	python3 flow/top/power_sources.py $(TOP_BUILD)/4_grid.def $@
