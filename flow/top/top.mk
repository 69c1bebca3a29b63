# top level: synthesis with the partitions as black boxes, then floorplan to placement in build/top

TOP_BUILD := build/top
TOP_SDC := constraints/ofec_top.func.sdc
TOP_SDCS := constraints/ofec_top.func.sdc constraints/ofec_top.shift.sdc constraints/ofec_top.sdc
TOP_RTL := rtl/ofec_pkg.sv $(filter-out rtl/ofec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_PARTITIONS := ofec_lane ofec_gearbox

# Partition views: the abstracts of the partition flow once they exist, else placeholders from the planned
# sizes, pin sides and port budgets.
top_view = $(if $(wildcard build/$(1)/$(1).$(2)),build/$(1)/$(1).$(2),$(TOP_BUILD)/placeholder/$(1).$(2))
TOP_BLOCK_LEFS = $(foreach block,$(TOP_PARTITIONS),$(call top_view,$(block),lef))
TOP_BLOCK_LIBS = $(foreach block,$(TOP_PARTITIONS),$(call top_view,$(block),lib))
TOP_ENV = TOP_BLOCK_LEFS="$(TOP_BLOCK_LEFS)" TOP_BLOCK_LIBS="$(TOP_BLOCK_LIBS)"
TOP_COMMON := flow/top/setup.tcl $(TOP_SDCS)

# $(call top_stage,SCRIPT,LOG)
top_stage = $(TOP_ENV) $(call layout,top,$(TOP_SDC),$(1),$(2))

.PHONY: top top-synth top-floorplan top-pins top-grid top-taps top-scan top-stitch top-place top-repair \
        top-report top-congestion top-picture top-sources top-clock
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

$(TOP_BUILD)/placeholder/%.lef $(TOP_BUILD)/placeholder/%.lib: flow/top/placeholder_views.py
	python3 flow/top/placeholder_views.py $(TOP_BUILD)/placeholder

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_SDCS) tools/synth.tcl $(TOP_BLOCK_LIBS)
	mkdir -p $(TOP_BUILD)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(TOP_RTL))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_BLOCK_LEFS) \
    $(TOP_BLOCK_LIBS)
	$(call top_stage,flow/top/floorplan.tcl,$(TOP_BUILD)/2_floorplan.log)

$(TOP_BUILD)/3_pins.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pins.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/pins.tcl,$(TOP_BUILD)/3_pins.log)

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/3_pins.odb flow/top/grid.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/grid.tcl,$(TOP_BUILD)/4_grid.log)

$(TOP_BUILD)/5_taps.odb: $(TOP_BUILD)/4_grid.odb flow/top/taps.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/taps.tcl,$(TOP_BUILD)/5_taps.log)

$(TOP_BUILD)/6_scan.odb: $(TOP_BUILD)/5_taps.odb flow/top/scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/scan.tcl,$(TOP_BUILD)/6_scan.log)

$(TOP_BUILD)/7_stitch.odb: $(TOP_BUILD)/6_scan.odb flow/top/stitch.tcl $(TOP_COMMON)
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

# the clock tree belongs to the next stage and is not part of the target top
$(TOP_BUILD)/10_clock.odb: $(TOP_BUILD)/9_repair.odb flow/top/clock.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/clock.tcl,$(TOP_BUILD)/10_clock.log)

$(TOP_BUILD)/ofec_top.png: $(TOP_BUILD)/9_repair.odb flow/top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/9_repair.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

$(TOP_BUILD)/4_grid.def: $(TOP_BUILD)/4_grid.odb

flow/top/power_sources.toml: $(TOP_BUILD)/4_grid.def flow/top/power_sources.py
	python3 flow/top/power_sources.py $(TOP_BUILD)/4_grid.def $@
