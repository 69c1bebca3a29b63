# The 1.2 GHz grade of release 2.0 and after: the partitions from the project's sources into
# build/LEVEL_1200, with the grade's own constraints and settings and the partition scripts of release 1.0

GRADE := 1200
GRADE_LEVELS := ofec_lane ofec_gearbox

ofec_lane_GRADE_RTL := $(addprefix rtl/,ofec_pkg.sv ofec_clock_gate.sv ofec_sram_2p.sv ofec_parity.sv ofec_lane.sv)
ofec_gearbox_GRADE_RTL := rtl/ofec_pkg.sv rtl/ofec_clock_gate.sv $(sort $(wildcard rtl/ofec_gearbox*.sv))

# $(call grade_layout,LEVEL,SCRIPT,LOG)
grade_layout = SETTINGS=flow/grade/$(1).tcl \
    $(call layout_in,$(1),build/$(1)_$(GRADE),constraints/$(1)_$(GRADE).func.sdc,$(2),$(3))

define grade_level_rules
$(1)_GRADE_BUILD := build/$(1)_$(GRADE)
$(1)_GRADE_SDCS := constraints/$(1)_$(GRADE).func.sdc constraints/$(1)_$(GRADE).sdc
$(1)_GRADE_COMMON := $(FLOW_COMMON) flow/pins.tcl flow/$(1).tcl flow/grade/$(1).tcl $$($(1)_GRADE_SDCS)

.PHONY: $(1)_$(GRADE) $(1)_$(GRADE)-synth $(1)_$(GRADE)-floorplan $(1)_$(GRADE)-stitch $(1)_$(GRADE)-place \
        $(1)_$(GRADE)-gate $(1)_$(GRADE)-cts $(1)_$(GRADE)-route $(1)_$(GRADE)-final $(1)_$(GRADE)-gds \
        $(1)_$(GRADE)-views $(1)_$(GRADE)-picture
$(1)_$(GRADE): $(1)_$(GRADE)-gate $(1)_$(GRADE)-gds $(1)_$(GRADE)-views $(1)_$(GRADE)-picture
$(1)_$(GRADE)-synth: $$($(1)_GRADE_BUILD)/1_synth.v
$(1)_$(GRADE)-floorplan: $$($(1)_GRADE_BUILD)/2_floorplan.odb
$(1)_$(GRADE)-stitch: $$($(1)_GRADE_BUILD)/3_stitch.odb
$(1)_$(GRADE)-place: $$($(1)_GRADE_BUILD)/4_place.odb
$(1)_$(GRADE)-gate: $$($(1)_GRADE_BUILD)/4_place.gate
$(1)_$(GRADE)-cts: $$($(1)_GRADE_BUILD)/5_cts.odb
$(1)_$(GRADE)-route: $$($(1)_GRADE_BUILD)/5_route.odb
$(1)_$(GRADE)-final: $$($(1)_GRADE_BUILD)/6_final.odb
$(1)_$(GRADE)-gds: $$($(1)_GRADE_BUILD)/6_final.gds
$(1)_$(GRADE)-views: $$(addprefix $$($(1)_GRADE_BUILD)/$(1).,lef lib typical.lib fast.lib)
$(1)_$(GRADE)-picture: $$($(1)_GRADE_BUILD)/$(1).png $$($(1)_GRADE_BUILD)/$(1)_routed.png

$$($(1)_GRADE_BUILD)/1_synth.hash: FORCE
	@$$(call stamp,$$@,$$($(1)_GRADE_RTL) tools/synth.tcl $$($(1)_GRADE_SDCS))
$$($(1)_GRADE_BUILD)/1_synth.v: $$($(1)_GRADE_BUILD)/1_synth.hash
	$$(call synthesize,$(1),$$@,constraints/$(1)_$(GRADE).func.sdc,$$($(1)_SYNTH_OPTIONS) $$($(1)_GRADE_RTL))

$$($(1)_GRADE_BUILD)/2_floorplan.hash: $$($(1)_GRADE_BUILD)/1_synth.v FORCE
	@$$(call stamp,$$@,$$< $$($(1)_GRADE_COMMON) flow/floorplan.tcl flow/grid.tcl flow/scan_swap.tcl)
$$($(1)_GRADE_BUILD)/2_floorplan.odb: $$($(1)_GRADE_BUILD)/2_floorplan.hash
	$$(call grade_layout,$(1),flow/floorplan.tcl,$$($(1)_GRADE_BUILD)/2_floorplan.log)

$$($(1)_GRADE_BUILD)/3_stitch.hash: $$($(1)_GRADE_BUILD)/2_floorplan.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_GRADE_COMMON) flow/stitch.tcl flow/scan_stitch.tcl flow/scan_check.tcl)
$$($(1)_GRADE_BUILD)/3_stitch.odb: $$($(1)_GRADE_BUILD)/3_stitch.hash
	$$(call grade_layout,$(1),flow/stitch.tcl,$$($(1)_GRADE_BUILD)/3_stitch.log)

$$($(1)_GRADE_BUILD)/4_place.hash: $$($(1)_GRADE_BUILD)/3_stitch.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_GRADE_COMMON) flow/place.tcl flow/report.tcl flow/scan_check.tcl)
$$($(1)_GRADE_BUILD)/4_place.odb: $$($(1)_GRADE_BUILD)/4_place.hash
	$$(call grade_layout,$(1),flow/place.tcl,$$($(1)_GRADE_BUILD)/4_place.log)

$$($(1)_GRADE_BUILD)/4_place.gate: $$($(1)_GRADE_BUILD)/4_place.odb flow/gate.tcl
	STAGE=4_place $$(call grade_layout,$(1),flow/gate.tcl,$$($(1)_GRADE_BUILD)/4_place_gate.log) || \
	    { grep "GATE FAIL" $$($(1)_GRADE_BUILD)/4_place_gate.log; exit 1; }
	touch $$@

$$($(1)_GRADE_BUILD)/5_cts.hash: $$($(1)_GRADE_BUILD)/4_place.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_GRADE_COMMON) flow/cts.tcl flow/report.tcl flow/scan_check.tcl)
$$($(1)_GRADE_BUILD)/5_cts.odb: $$($(1)_GRADE_BUILD)/5_cts.hash
	rm -f $$($(1)_GRADE_BUILD)/hold_cells.txt
	CORNERS="slow fast" $$(call grade_layout,$(1),flow/cts.tcl,$$($(1)_GRADE_BUILD)/5_cts.log)

# spare groups, anchored on the placed layout behind the clock tree and inserted by the route stage
$$($(1)_GRADE_BUILD)/spare_sites.tcl: $$($(1)_GRADE_BUILD)/5_cts.odb flow/grade/spare_sites.py \
    flow/grade/spares/$(1).toml flow/spares/group.toml flow/spares/defdata.py flow/spares/sites.py
	python3 flow/grade/spare_sites.py flow/grade/spares/$(1).toml flow/spares/group.toml \
	    $$($(1)_GRADE_BUILD)/5_cts.def $$@ $(SPARE_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef

$$($(1)_GRADE_BUILD)/5_route.hash: $$($(1)_GRADE_BUILD)/5_cts.odb $$($(1)_GRADE_BUILD)/spare_sites.tcl FORCE
	@$$(call stamp,$$@,$$< $$($(1)_GRADE_COMMON) flow/route.tcl flow/report.tcl flow/grade/spares.tcl \
	    $$($(1)_GRADE_BUILD)/spare_sites.tcl $(ROUTED_REPAIR_HOOK))
$$($(1)_GRADE_BUILD)/5_route.odb: $$($(1)_GRADE_BUILD)/5_route.hash
	CORNERS="slow fast" $$(call grade_layout,$(1),flow/route.tcl,$$($(1)_GRADE_BUILD)/5_route.log)

$$($(1)_GRADE_BUILD)/6_final.hash: $$($(1)_GRADE_BUILD)/5_route.odb FORCE
	@$$(call stamp,$$@,$$< $$($(1)_GRADE_COMMON) flow/final.tcl flow/report.tcl flow/scan_check.tcl)
$$($(1)_GRADE_BUILD)/6_final.odb $$($(1)_GRADE_BUILD)/6_final.def $$($(1)_GRADE_BUILD)/6_final.spef &: \
    $$($(1)_GRADE_BUILD)/6_final.hash
	CORNERS="slow fast" $$(call grade_layout,$(1),flow/final.tcl,$$($(1)_GRADE_BUILD)/6_final.log)

$$($(1)_GRADE_BUILD)/6_final.gds: $$($(1)_GRADE_BUILD)/6_final.def flow/gds.py flow/stream_gds.py
	klayout -zz -r flow/gds.py -rd def_file=$$($(1)_GRADE_BUILD)/6_final.def -rd gds_file=$$@ \
	    > $$($(1)_GRADE_BUILD)/6_final_gds.log 2>&1

$(1)_GRADE_VIEW_INPUTS := $$($(1)_GRADE_BUILD)/6_final.odb $$($(1)_GRADE_BUILD)/6_final.spef flow/views.tcl \
    flow/sdc_copy.tcl $$($(1)_GRADE_COMMON)
$$($(1)_GRADE_BUILD)/$(1).lef $$($(1)_GRADE_BUILD)/$(1).v $$($(1)_GRADE_BUILD)/$(1).slow.lib &: $$($(1)_GRADE_VIEW_INPUTS)
	CORNERS=slow $$(call grade_layout,$(1),flow/views.tcl,$$($(1)_GRADE_BUILD)/views_slow.log)
$$($(1)_GRADE_BUILD)/$(1).typical.lib: $$($(1)_GRADE_VIEW_INPUTS)
	CORNERS=typical $$(call grade_layout,$(1),flow/views.tcl,$$($(1)_GRADE_BUILD)/views_typical.log)
$$($(1)_GRADE_BUILD)/$(1).fast.lib: $$($(1)_GRADE_VIEW_INPUTS)
	CORNERS=fast $$(call grade_layout,$(1),flow/views.tcl,$$($(1)_GRADE_BUILD)/views_fast.log)
$$($(1)_GRADE_BUILD)/$(1).lib: $$($(1)_GRADE_BUILD)/$(1).slow.lib
	cp $$< $$@

$$($(1)_GRADE_BUILD)/$(1).png: $$($(1)_GRADE_BUILD)/4_place.odb flow/picture.tcl
	LEVEL=$(1) BUILD=$$($(1)_GRADE_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $$($(1)_GRADE_BUILD)/picture.log 2>&1
$$($(1)_GRADE_BUILD)/$(1)_routed.png: $$($(1)_GRADE_BUILD)/6_final.def flow/picture.tcl
	LEVEL=$(1) BUILD=$$($(1)_GRADE_BUILD) STAGE=6_final PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $$($(1)_GRADE_BUILD)/picture_routed.log 2>&1
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_level_rules,$(level))))

# The grade's top runs the top's flow of release 1.0 in build/top_1200, on the project's sources, the grade's
# constraints and partitions, and the released die.
GRADE_TOP := build/top_$(GRADE)
GRADE_TOP_SDCS := $(addprefix constraints/ofec_top_$(GRADE).,func.sdc shift.sdc sdc)
# The top's west strip and its least east strip, in um. The wider partitions of the grade take 0.864 um of
# the west strip and the rest from the channels, so that the east strip keeps nearly release 1.3's width.
GRADE_TOP_STRIPS ?= 11.232 16.85
GRADE_TOP_MAKE = TOP_DIE="383.184 123.12" TOP_STRIPS="$(GRADE_TOP_STRIPS)" TOP_ROUTED_STAGE=13_shift_eco \
    TOP_SHIFT_SDC=constraints/ofec_top_$(GRADE).shift.sdc \
    TOP_SETTINGS=flow/grade/top.tcl \
    $(MAKE) TOP_BUILD=$(GRADE_TOP) TOP_SDC=constraints/ofec_top_$(GRADE).func.sdc TOP_SDCS="$(GRADE_TOP_SDCS)" \
    TOP_SYNTH_RTL="$(TOP_RTL)" TOP_PARTITION_SUFFIX=_$(GRADE) \
    TOP_SETTINGS_FILES="flow/grade/top.tcl flow/grade/spares.tcl" TOP_GLOBAL_ROUTE_INPUTS="$(GRADE_TOP)/spare_sites.tcl"

# Shift-mode hold of the scan inputs, repaired on the routed layout (flow/grade/shift_eco.tcl gives the reason).
$(GRADE_TOP)/13_shift_eco.odb: $(GRADE_TOP)/13_route.odb flow/grade/shift_eco.tcl $(ROUTED_HOLD_HOOK) $(TOP_COMMON)
	TOP_CORNERS="slow fast" $(call top_stage,flow/grade/shift_eco.tcl,$(GRADE_TOP)/13_shift_eco.log)

$(GRADE_TOP)/11_shift_hold.def: $(GRADE_TOP)/11_shift_hold.odb ;
$(GRADE_TOP)/spare_sites.tcl: $(GRADE_TOP)/11_shift_hold.def flow/grade/spare_sites.py flow/grade/spares/ofec_top.toml \
    flow/spares/group.toml flow/spares/defdata.py flow/spares/sites.py
	python3 flow/grade/spare_sites.py flow/grade/spares/ofec_top.toml flow/spares/group.toml $< $@ \
	    $(SPARE_CELL_LEFS) $(TOP_BLOCK_LEFS)

.PHONY: top_$(GRADE)
top_$(GRADE)-%: FORCE
	$(GRADE_TOP_MAKE) top-$*

# Release 2.0's top, from its copy of the sources, in build/top_1200_2.0. The partitions are the grade's,
# whose sources are the same in release 2.0.
top_$(GRADE)_2.0-%: release-sources FORCE
	$(MAKE) GRADE_TOP=$(GRADE_TOP)_2.0 TOP_RTL="$(call release_rtl,2.0)" top_$(GRADE)-$*
