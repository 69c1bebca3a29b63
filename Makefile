include tools/tools.mk
include tools/equivalence.mk
include flow/top/top.mk
include tests/checks.mk
include signoff/figures.mk

LEVELS := ofec_lane ofec_gearbox
KIT := $(FLOW_HOME)/platforms/asap7

ofec_lane_RTL ?= rtl/ofec_pkg.sv rtl/ofec_clock_gate.sv rtl/ofec_sram_2p.sv rtl/ofec_parity.sv rtl/ofec_lane.sv
ofec_lane_SYNTH_OPTIONS := -macro $(KIT)/lib/NLDM/fakeregfile_128x64.lib
ofec_gearbox_RTL ?= rtl/ofec_pkg.sv rtl/ofec_clock_gate.sv $(sort $(wildcard rtl/ofec_gearbox*.sv))
ofec_gearbox_SYNTH_OPTIONS :=

FLOW_COMMON := flow/setup.tcl

# A stage reruns only when the hash of its inputs changes.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | cmp -s - $(1) || sha256sum $(2) > $(1)

.PHONY: all $(LEVELS) FORCE
all: $(LEVELS)

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-stitch $(1)-place $(1)-gate $(1)-cts $(1)-route $(1)-final $(1)-gds \
        $(1)-views $(1)-abstract $(1)-picture
$(1): $(1)-gate $(1)-gds $(1)-views $(1)-picture
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-stitch: build/$(1)/3_stitch.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-gate: build/$(1)/4_place.gate
$(1)-cts: build/$(1)/5_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-views: build/$(1)/$(1).lef build/$(1)/$(1).lib build/$(1)/$(1).typical.lib build/$(1)/$(1).fast.lib
$(1)-abstract: $(1)-views
$(1)-picture: build/$(1)/$(1).png build/$(1)/$(1)_routed.png

build/$(1)/1_synth.hash: FORCE
	@$$(call stamp,$$@,$$($(1)_RTL) tools/synth.tcl constraints/$(1).func.sdc constraints/$(1).sdc)
build/$(1)/1_synth.v: build/$(1)/1_synth.hash
	$$(call synthesize,$(1),$$@,constraints/$(1).func.sdc,$$($(1)_SYNTH_OPTIONS) $$($(1)_RTL))

build/$(1)/2_floorplan.hash: build/$(1)/1_synth.v FORCE
	@$$(call stamp,$$@,$$< $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl flow/$(1).tcl constraints/$(1).func.sdc constraints/$(1).sdc)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.hash
	$$(call layout,$(1),constraints/$(1).func.sdc,flow/floorplan.tcl,build/$(1)/2_floorplan.log)

build/$(1)/3_stitch.hash: build/$(1)/2_floorplan.odb FORCE
	@$$(call stamp,$$@,$$< $(FLOW_COMMON) flow/stitch.tcl flow/scan_stitch.tcl flow/scan_check.tcl flow/pins.tcl flow/$(1).tcl)
build/$(1)/3_stitch.odb: build/$(1)/3_stitch.hash
	$$(call layout,$(1),constraints/$(1).func.sdc,flow/stitch.tcl,build/$(1)/3_stitch.log)

build/$(1)/4_place.hash: build/$(1)/3_stitch.odb FORCE
	@$$(call stamp,$$@,$$< $(FLOW_COMMON) flow/place.tcl flow/report.tcl flow/scan_check.tcl flow/pins.tcl flow/$(1).tcl constraints/$(1).func.sdc constraints/$(1).sdc)
build/$(1)/4_place.odb: build/$(1)/4_place.hash
	$$(call layout,$(1),constraints/$(1).func.sdc,flow/place.tcl,build/$(1)/4_place.log)

# unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies stop here
build/$(1)/4_place.gate: build/$(1)/4_place.odb flow/gate.tcl
	STAGE=4_place $$(call layout,$(1),constraints/$(1).func.sdc,flow/gate.tcl,build/$(1)/4_place_gate.log) || { grep "GATE FAIL" build/$(1)/4_place_gate.log; exit 1; }
	touch $$@

# from the clock tree on, both corners are timed and repaired
build/$(1)/5_cts.hash: build/$(1)/4_place.odb FORCE
	@$$(call stamp,$$@,$$< $(FLOW_COMMON) flow/cts.tcl flow/report.tcl flow/scan_check.tcl flow/pins.tcl flow/$(1).tcl constraints/$(1).func.sdc constraints/$(1).sdc)
build/$(1)/5_cts.odb: build/$(1)/5_cts.hash
	rm -f build/$(1)/hold_cells.txt
	CORNERS="slow fast" $$(call layout,$(1),constraints/$(1).func.sdc,flow/cts.tcl,build/$(1)/5_cts.log)

build/$(1)/5_route.hash: build/$(1)/5_cts.odb FORCE
	@$$(call stamp,$$@,$$< $(FLOW_COMMON) flow/route.tcl flow/report.tcl flow/pins.tcl flow/$(1).tcl $(ROUTED_REPAIR_HOOK) constraints/$(1).func.sdc constraints/$(1).sdc)
build/$(1)/5_route.odb: build/$(1)/5_route.hash
	CORNERS="slow fast" $$(call layout,$(1),constraints/$(1).func.sdc,flow/route.tcl,build/$(1)/5_route.log)

build/$(1)/6_final.hash: build/$(1)/5_route.odb FORCE
	@$$(call stamp,$$@,$$< $(FLOW_COMMON) flow/final.tcl flow/report.tcl flow/scan_check.tcl flow/pins.tcl constraints/$(1).func.sdc constraints/$(1).sdc)
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.spef &: build/$(1)/6_final.hash
	CORNERS="slow fast" $$(call layout,$(1),constraints/$(1).func.sdc,flow/final.tcl,build/$(1)/6_final.log)

build/$(1)/6_final.gds: build/$(1)/6_final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=build/$(1)/6_final.def -rd gds_file=$$@ > build/$(1)/6_final_gds.log 2>&1

# views for the top, one corner a session; the top reads the slow one as LEVEL.lib
build/$(1)/$(1).lef build/$(1)/$(1).v build/$(1)/$(1).slow.lib &: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl
	CORNERS=slow $$(call layout,$(1),constraints/$(1).func.sdc,flow/views.tcl,build/$(1)/views_slow.log)
build/$(1)/$(1).typical.lib: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl
	CORNERS=typical $$(call layout,$(1),constraints/$(1).func.sdc,flow/views.tcl,build/$(1)/views_typical.log)
build/$(1)/$(1).fast.lib: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl
	CORNERS=fast $$(call layout,$(1),constraints/$(1).func.sdc,flow/views.tcl,build/$(1)/views_fast.log)
build/$(1)/$(1).lib: build/$(1)/$(1).slow.lib
	cp $$< $$@

build/$(1)/$(1).png: build/$(1)/4_place.odb flow/picture.tcl
	LEVEL=$(1) BUILD=build/$(1) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/$(1)/picture.log 2>&1

build/$(1)/$(1)_routed.png: build/$(1)/6_final.def flow/picture.tcl
	LEVEL=$(1) BUILD=build/$(1) STAGE=6_final PICTURE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > build/$(1)/picture_routed.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

FORCE:

# continuous integration: function at every level, the model's and the project's own tests, the lane through
# placement with its gate and equivalence, the early sign-off check of every level, and the floorplan targets
CI := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-tests ci-function ci-flow ci-equivalence ci-early ci-floorplan
ci: ci-tests ci-function ci-flow ci-equivalence ci-early ci-floorplan

ci-tests:
	python3 -m pytest -q tests
	tests/mesh/run.sh
	QUICK=1 tests/bench/run.sh --rows 1

ci-function:
	signoff run signoff/ofec_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/ofec_top
	signoff run signoff/ofec_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/ofec_lane
	signoff run signoff/ofec_gearbox.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/ofec_gearbox

ci-flow: ofec_lane-gate ofec_gearbox-gate top-report

# The placed netlist is the last one of the flow that CI runs.
build/ofec_lane/4_place.v: build/ofec_lane/4_place.gate ;

ci-equivalence: ci-flow
	$(MAKE) ofec_lane-equivalence ofec_lane_EQUIVALENCE_NETLIST=build/ofec_lane/4_place.v

ci-early: ci-flow
	signoff run signoff/ofec_lane.toml --early build/ofec_lane/4_place.def --out $(CI)/ofec_lane.early
	signoff run signoff/ofec_gearbox.toml --early build/ofec_gearbox/4_place.def --out $(CI)/ofec_gearbox.early
	signoff run signoff/ofec_top.toml --early build/top/1_synth.v --out $(CI)/ofec_top.early

ci-floorplan: ci-flow
	python3 flow/check_floorplan.py --def build/ofec_lane/4_place.def --targets flow/targets/ofec_lane.toml \
	    $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))
	python3 flow/check_floorplan.py --def build/ofec_gearbox/4_place.def --targets flow/targets/ofec_gearbox.toml \
	    $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

FLOORPLAN_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT)/lef/fakeregfile_128x64.lef

# bus plan of the routed top, written from its layout
BUS_PLAN_RUN ?= the last routed top
.PHONY: bus-plan
bus-plan: build/top/14_final.def flow/top/bus_plan.py
	python3 flow/top/bus_plan.py --def build/top/14_final.def --run "$(BUS_PLAN_RUN)" --out doc/bus_plan.rst

# Sign-off of every level from the sources: the partitions to GDS and views, the top to GDS, the sign-off
# command at each level, then the project's own checks. Every step runs even when one before it fails, and
# the last one fails unless every level says SIGNOFF PASS and every check passes.
SIGNOFF_OUT := build/signoff
SIGNOFF_LEVELS := ofec_lane ofec_gearbox ofec_top

.PHONY: signoff signoff-layouts signoff-runs signoff-checks
signoff: signoff-layouts
	-$(MAKE) signoff-runs
	-$(MAKE) -k signoff-checks
	python3 signoff/verdicts.py $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level)/report.json) \
	    build/checks/summary.txt

signoff-layouts: ofec_lane ofec_gearbox top-gds top-routed-picture

signoff-runs:
	-signoff run signoff/ofec_lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ofec_lane
	-signoff run signoff/ofec_gearbox.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ofec_gearbox
	-signoff run signoff/ofec_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ofec_top

signoff-checks:
	@mkdir -p build/checks
	@rm -f build/checks/summary.txt
	-$(MAKE) scan-check && echo "scan-check PASS" >> build/checks/summary.txt || echo "scan-check FAIL" >> build/checks/summary.txt
	-$(MAKE) reset-check && echo "reset-check PASS" >> build/checks/summary.txt || echo "reset-check FAIL" >> build/checks/summary.txt
	-$(MAKE) flat-timing && echo "flat-timing PASS" >> build/checks/summary.txt || echo "flat-timing FAIL" >> build/checks/summary.txt
	-$(MAKE) figures && echo "figures PASS" >> build/checks/summary.txt || echo "figures FAIL" >> build/checks/summary.txt
	-$(MAKE) bus-plan && echo "bus-plan PASS" >> build/checks/summary.txt || echo "bus-plan FAIL" >> build/checks/summary.txt

# hand-off views of the top: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC by mode
HANDOFF := build/top/handoff
.PHONY: handoff
handoff: $(HANDOFF)/ofec_top.lef $(HANDOFF)/ofec_top.fast.lib build/top/ofec_top.gds
	cp build/top/ofec_top.gds $(HANDOFF)/ofec_top.gds
	cp build/top/14_final.v $(HANDOFF)/ofec_top.v
	cp build/top/14_final.spef $(HANDOFF)/ofec_top.spef
	cp constraints/ofec_top.func.sdc constraints/ofec_top.shift.sdc constraints/ofec_top.sdc $(HANDOFF)/

$(HANDOFF)/ofec_top.lef $(HANDOFF)/ofec_top.slow.lib &: build/top/14_final.odb flow/top/views.tcl flow/sdc_copy.tcl
	mkdir -p $(HANDOFF)
	TOP_CORNERS=slow $(call top_stage,flow/top/views.tcl,build/top/views_slow.log)

$(HANDOFF)/ofec_top.fast.lib: build/top/14_final.odb flow/top/views.tcl flow/sdc_copy.tcl
	mkdir -p $(HANDOFF)
	TOP_CORNERS=fast $(call top_stage,flow/top/views.tcl,build/top/views_fast.log)
