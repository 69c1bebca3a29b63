include tools/tools.mk
include releases/sources.mk
include tools/equivalence.mk
include flow/top/top.mk
include tests/checks.mk
include signoff/figures.mk

LEVELS := ofec_lane ofec_gearbox
KIT := $(FLOW_HOME)/platforms/asap7

# equivalence of release 1.0's levels reads its copy of the sources
$(foreach level,$(EQUIVALENCE_LEVELS),$(level)-equivalence): release-sources

# the partitions of release 1.0, from its copy of the sources
ofec_lane_RTL ?= $(addprefix $(BASE_SRC)/rtl/,ofec_pkg.sv ofec_clock_gate.sv ofec_sram_2p.sv ofec_parity.sv ofec_lane.sv)
ofec_lane_SYNTH_OPTIONS := -macro $(KIT)/lib/NLDM/fakeregfile_128x64.lib
ofec_gearbox_RTL ?= $(addprefix $(BASE_SRC)/,rtl/ofec_pkg.sv rtl/ofec_clock_gate.sv) \
    $(filter $(BASE_SRC)/rtl/ofec_gearbox%,$(call release_rtl,1.0))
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

build/$(1)/1_synth.hash: $(BASE_SRC)/.made FORCE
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

build/$(1)/6_final.gds: build/$(1)/6_final.def flow/gds.py flow/stream_gds.py
	klayout -zz -r flow/gds.py -rd def_file=build/$(1)/6_final.def -rd gds_file=$$@ > build/$(1)/6_final_gds.log 2>&1

# views for the top, one corner a session; the top reads the slow one as LEVEL.lib
$(1)_VIEW_INPUTS := build/$(1)/6_final.odb build/$(1)/6_final.spef flow/views.tcl flow/sdc_copy.tcl $(FLOW_COMMON) \
    constraints/$(1).func.sdc constraints/$(1).sdc
build/$(1)/$(1).lef build/$(1)/$(1).v build/$(1)/$(1).slow.lib &: $$($(1)_VIEW_INPUTS)
	CORNERS=slow $$(call layout,$(1),constraints/$(1).func.sdc,flow/views.tcl,build/$(1)/views_slow.log)
build/$(1)/$(1).typical.lib: $$($(1)_VIEW_INPUTS)
	CORNERS=typical $$(call layout,$(1),constraints/$(1).func.sdc,flow/views.tcl,build/$(1)/views_typical.log)
build/$(1)/$(1).fast.lib: $$($(1)_VIEW_INPUTS)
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

# the sign-off configurations of each release, and the sign-off runs' folder
SIGNOFF_OUT := build/signoff
SIGNOFF_1.0 := ofec_lane ofec_gearbox ofec_top
SIGNOFF_1.1 := ofec_lane ofec_gearbox ofec_top_eco
SIGNOFF_1.2 := ofec_lane_spares ofec_gearbox_spares ofec_top_spares
SIGNOFF_1.3 := ofec_lane_spares ofec_gearbox_spares ofec_top_revision
SIGNOFF_2.0 := ofec_lane_1200 ofec_gearbox_1200 ofec_top_1200

# Continuous integration: release 2.0's function checks and the project's own tests on its sources, the
# grade checks and their mutants, the grade's lane through placement with its gate, equivalence and
# floorplan targets, and the early sign-off check of every level of the grade. Releases 1.0 to 1.3 enter
# only through release-check, and their function checks, model tests and bench runs are part of make
# signoff-1.x.
CI := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-parts ci-tests ci-function ci-flow ci-equivalence ci-early ci-floorplan
# The parts run side by side, four at a time: the three function runs, which took 10 to 12 minutes each
# one after the other (CI4), share the cores with the tests and the lane's flow. Each function run gets a
# quarter of the cores.
CI_PARALLEL ?= 4
CI_SIGNOFF_JOBS ?= $(shell n=$$(nproc); j=$$((n / 4)); [ $$j -ge 1 ] || j=1; echo $$j)
CI_FUNCTION := $(addprefix ci-function-,$(SIGNOFF_2.0))
ci: release-check
	$(MAKE) -j $(CI_PARALLEL) --output-sync=target -o release-check ci-parts
ci-parts: ci-tests $(CI_FUNCTION) ci-flow ci-equivalence ci-early ci-floorplan

# The workload run of the top-level bench measures both latencies on the assembled RTL. The sign-off bench
# cannot reach inside the design, so this run is where the mesh latency is measured.
ci-tests: release-check
	python3 -m pytest -q tests
	tests/counters/run.sh
	tests/mesh/run.sh
	QUICK=1 tests/bench/run.sh workload
	QUICK=1 tests/bench/run.sh --rows 1
	tests/grade/run.sh
	python3 tests/grade/mutants.py
	tests/crossing/run.sh
	python3 tests/crossing/mutants.py
	$(MAKE) grade-bench-stand-in

ci-function: $(CI_FUNCTION)
$(CI_FUNCTION): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI)/$*

ci-flow: ofec_lane_1200-gate ofec_gearbox_1200-gate top_1200-synth

# The placed netlist is the last one of the flow that CI runs.
build/ofec_lane_1200/4_place.v: build/ofec_lane_1200/4_place.gate ;

ci-equivalence: ci-flow
	$(MAKE) ofec_lane-equivalence ofec_lane_EQUIVALENCE_NETLIST=build/ofec_lane_1200/4_place.v \
	    ofec_lane_EQUIVALENCE_STAGES=build/ofec_lane_1200/stages \
	    ofec_lane_EQUIVALENCE_FOLDER=build/ofec_lane_1200/equivalence \
	    ofec_lane_EQUIVALENCE_RTL="$(call design_files,ofec_lane_1200)"

ci-early: ci-flow
	signoff run signoff/ofec_lane_1200.toml --early build/ofec_lane_1200/4_place.def --out $(CI)/ofec_lane_1200.early
	signoff run signoff/ofec_gearbox_1200.toml --early build/ofec_gearbox_1200/4_place.def \
	    --out $(CI)/ofec_gearbox_1200.early
	signoff run signoff/ofec_top_1200.toml --early build/top_1200/1_synth.v --out $(CI)/ofec_top_1200.early

ci-floorplan: ci-flow
	python3 flow/check_floorplan.py --def build/ofec_lane_1200/4_place.def --targets flow/targets/ofec_lane.toml \
	    $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))
	python3 flow/check_floorplan.py --def build/ofec_gearbox_1200/4_place.def \
	    --targets flow/targets/ofec_gearbox.toml $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

FLOORPLAN_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT)/lef/fakeregfile_128x64.lef

# bus plan of the routed top, written from its layout
BUS_PLAN_RUN ?= the last routed top
.PHONY: bus-plan
bus-plan: build/top/14_final.def flow/top/bus_plan.py
	python3 flow/top/bus_plan.py --def build/top/14_final.def --run "$(BUS_PLAN_RUN)" --out doc/bus_plan.rst

# The sign-off's check writes the bus plan into build/checks and fails unless the committed one says the
# same after its opening paragraph, which names the run.
BUS_PLAN_BODY = awk 'body; /^$$/ { blank++; if (blank == 2) body = 1 }'
.PHONY: bus-plan-check
BUS_PLAN_DEF ?= build/top/14_final.def
BUS_PLAN_CHECK ?= build/checks/bus_plan
BUS_PLAN_COMMITTED ?= doc/bus_plan.rst
bus-plan-check: $(BUS_PLAN_DEF) flow/top/bus_plan.py
	@mkdir -p build/checks
	python3 flow/top/bus_plan.py --def $(BUS_PLAN_DEF) --run "$(BUS_PLAN_RUN)" --out $(BUS_PLAN_CHECK).rst
	@$(BUS_PLAN_BODY) $(BUS_PLAN_COMMITTED) > $(BUS_PLAN_CHECK).committed
	@$(BUS_PLAN_BODY) $(BUS_PLAN_CHECK).rst > $(BUS_PLAN_CHECK).built
	@test -s $(BUS_PLAN_CHECK).built || { echo "BUS PLAN FAIL: the written plan has no body"; exit 1; }
	@diff $(BUS_PLAN_CHECK).committed $(BUS_PLAN_CHECK).built > $(BUS_PLAN_CHECK).diff \
	    && echo "BUS PLAN PASS: $(BUS_PLAN_COMMITTED) is the layout's ($(BUS_PLAN_DEF))" \
	    || { echo "BUS PLAN FAIL: $(BUS_PLAN_COMMITTED) differs from $(BUS_PLAN_DEF) ($(BUS_PLAN_CHECK).diff); make bus-plan writes it"; exit 1; }

# Sign-off of each release from its copy of the sources. make signoff-1.3 signs off release 1.3: the
# partitions of release 1.0 to GDS, the top of release 1.0 and the ECO of release 1.1 on it, the spare groups
# on all three, the REVISION change on the top of release 1.2, the sign-off command on the partitions of
# release 1.2 and the top of release 1.3, and the project's own checks. make signoff-1.0, make signoff-1.1
# and make signoff-1.2 sign off the earlier releases as they were. Every step runs even when one before it
# fails, and the last one fails unless every configuration says SIGNOFF PASS and every check passes. The
# configurations of each release (SIGNOFF_1.0 to SIGNOFF_2.0) are listed ahead of the CI rules.

# $(call check,TARGET,NAME,SUMMARY): one own check, its verdict appended to the summary
check = -$(MAKE) $(1) && echo "$(2) PASS" >> $(3) || echo "$(2) FAIL" >> $(3)

RELEASES := 1.0 1.1 1.2 1.3

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-layouts signoff-runs-2.0 signoff-checks-2.0 \
        $(foreach release,$(RELEASES),signoff-runs-$(release) signoff-function-$(release) signoff-checks-$(release)) \
        $(foreach release,1.0 1.1 1.3,model-tests-$(release)) bench-runs-1.3

# release 2.0, the 1.2 GHz grade: release 1.3's layouts first, since the grade's top keeps release 1.3's pins,
# then the grade's partitions and top from the project's sources, the sign-off command on its three
# configurations, and the project's own checks
signoff: release-check
	$(MAKE) signoff-layouts
	$(MAKE) revision
	$(MAKE) ofec_lane_$(GRADE) ofec_gearbox_$(GRADE)
	$(MAKE) top_$(GRADE)-gds top_$(GRADE)-routed-picture
	-$(MAKE) signoff-runs-2.0
	-$(MAKE) -k signoff-checks-2.0
	python3 signoff/verdicts.py $(foreach level,$(SIGNOFF_2.0),$(SIGNOFF_OUT)/$(level)/report.json) \
	    build/checks/summary_2.0.txt

signoff-1.3: release-check
	$(MAKE) signoff-layouts
	$(MAKE) revision
	-$(MAKE) signoff-runs-1.3
	-$(MAKE) -k signoff-checks-1.3
	python3 signoff/verdicts.py $(foreach level,$(SIGNOFF_1.3),$(SIGNOFF_OUT)/$(level)/report.json) \
	    build/checks/summary_1.3.txt

signoff-1.2: release-check
	$(MAKE) signoff-layouts
	-$(MAKE) signoff-runs-1.2
	-$(MAKE) -k signoff-checks-1.2
	python3 signoff/verdicts.py $(foreach level,$(SIGNOFF_1.2),$(SIGNOFF_OUT)/$(level)/report.json) \
	    build/checks/summary_1.2.txt

signoff-1.0: release-check
	$(MAKE) ofec_lane ofec_gearbox top-gds top-routed-picture
	-$(MAKE) signoff-runs-1.0
	-$(MAKE) -k signoff-checks-1.0
	python3 signoff/verdicts.py $(foreach level,$(SIGNOFF_1.0),$(SIGNOFF_OUT)/$(level)/report.json) \
	    build/checks/summary_1.0.txt

signoff-1.1: release-check
	$(MAKE) ofec_lane ofec_gearbox top-gds top-routed-picture
	$(MAKE) eco
	-$(MAKE) signoff-runs-1.1
	-$(MAKE) -k signoff-checks-1.1
	python3 signoff/verdicts.py $(foreach level,$(SIGNOFF_1.1),$(SIGNOFF_OUT)/$(level)/report.json) \
	    build/checks/summary_1.1.txt

signoff-layouts: release-sources
	$(MAKE) ofec_lane ofec_gearbox top-gds top-routed-picture
	$(MAKE) eco
	$(MAKE) spares

$(foreach release,$(RELEASES) 2.0,signoff-runs-$(release)): signoff-runs-%:
	for level in $(SIGNOFF_$*); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level; \
	done

# function checks of a release's configurations, in folders of their own
$(foreach release,$(RELEASES),signoff-function-$(release)): signoff-function-%: release-sources
	status=0; for level in $(SIGNOFF_$*); do \
	    signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/function/$$level || status=1; \
	done; exit $$status

# the model's tests of a release, in its copy; release 1.2 has release 1.1's
$(foreach release,1.0 1.1 1.3,model-tests-$(release)): model-tests-%: release-sources
	cd $(SOURCES)/$* && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# release 1.3's mesh latency and the workload runs of its top-level bench, on its copy
bench-runs-1.3: release-sources
	tests/mesh/run.sh --design designs/ofec_top_revision.json --sources $(REVISION_SRC)
	QUICK=1 tests/bench/run.sh --design designs/ofec_top_revision.json --sources $(REVISION_SRC) workload
	QUICK=1 tests/bench/run.sh --design designs/ofec_top_revision.json --sources $(REVISION_SRC) --rows 1

# The bench's workload run with the mesh probe measures the payload and mesh latencies of release 2.0.
signoff-checks-2.0:
	@mkdir -p build/checks
	@rm -f build/checks/summary_2.0.txt
	$(call check,grade-scan-check,scan-check,build/checks/summary_2.0.txt)
	$(call check,grade-reset-check,reset-check,build/checks/summary_2.0.txt)
	$(call check,grade-flat-timing,flat-timing,build/checks/summary_2.0.txt)
	$(call check,grade-figures,figures,build/checks/summary_2.0.txt)
	$(call check,grade-spare-figures,spare figures,build/checks/summary_2.0.txt)
	$(call check,grade-bus-plan-check,bus-plan,build/checks/summary_2.0.txt)
	-QUICK=1 tests/bench/run.sh workload && echo "bench latencies PASS" >> build/checks/summary_2.0.txt || \
	    echo "bench latencies FAIL" >> build/checks/summary_2.0.txt
	$(call check,grade-bench-stand-in,bench entries reset_clk and snapshots in the project's simulator,build/checks/summary_2.0.txt)
	-tests/grade/run.sh && echo "grade checks PASS" >> build/checks/summary_2.0.txt || \
	    echo "grade checks FAIL" >> build/checks/summary_2.0.txt
	-python3 tests/grade/mutants.py && echo "grade mutants PASS" >> build/checks/summary_2.0.txt || \
	    echo "grade mutants FAIL" >> build/checks/summary_2.0.txt
	-tests/crossing/run.sh && echo "crossing checks PASS" >> build/checks/summary_2.0.txt || \
	    echo "crossing checks FAIL" >> build/checks/summary_2.0.txt
	-python3 tests/crossing/mutants.py && echo "crossing mutants PASS" >> build/checks/summary_2.0.txt || \
	    echo "crossing mutants FAIL" >> build/checks/summary_2.0.txt

signoff-checks-1.0:
	@mkdir -p build/checks
	@rm -f build/checks/summary_1.0.txt
	$(call check,signoff-function-1.0,function,build/checks/summary_1.0.txt)
	$(call check,model-tests-1.0,model tests,build/checks/summary_1.0.txt)
	$(call check,scan-check,scan-check,build/checks/summary_1.0.txt)
	$(call check,reset-check,reset-check,build/checks/summary_1.0.txt)
	$(call check,flat-timing,flat-timing,build/checks/summary_1.0.txt)
	$(call check,figures,figures,build/checks/summary_1.0.txt)
	$(call check,bus-plan-check,bus-plan,build/checks/summary_1.0.txt)

signoff-checks-1.1:
	@mkdir -p build/checks
	@rm -f build/checks/summary_1.1.txt
	$(call check,signoff-function-1.1,eco function,build/checks/summary_1.1.txt)
	$(call check,model-tests-1.1,eco model tests,build/checks/summary_1.1.txt)
	$(call check,eco-frozen-check,eco frozen-list,build/checks/summary_1.1.txt)
	-COUNTERS_SOURCES=$(ECO_SRC) tests/counters/run.sh && echo "eco counters unit bench PASS" >> build/checks/summary_1.1.txt || \
	    echo "eco counters unit bench FAIL" >> build/checks/summary_1.1.txt
	$(call check,scan-check-eco,eco scan-check,build/checks/summary_1.1.txt)
	$(call check,reset-check-eco,eco reset-check,build/checks/summary_1.1.txt)
	$(call check,flat-timing-eco,eco flat-timing,build/checks/summary_1.1.txt)
	$(call check,figures-eco,eco figures,build/checks/summary_1.1.txt)
	$(call check,bus-plan-check BUS_PLAN_DEF=build/eco/14_final.def \
	    BUS_PLAN_CHECK=build/checks/bus_plan_eco,eco bus-plan,build/checks/summary_1.1.txt)

signoff-checks-1.2:
	@mkdir -p build/checks
	@rm -f build/checks/summary_1.2.txt
	$(call check,signoff-function-1.2,spares function,build/checks/summary_1.2.txt)
	$(call check,model-tests-1.1,eco model tests,build/checks/summary_1.2.txt)
	$(call check,eco-frozen-check,eco frozen-list,build/checks/summary_1.2.txt)
	-COUNTERS_SOURCES=$(ECO_SRC) tests/counters/run.sh && echo "eco counters unit bench PASS" >> build/checks/summary_1.2.txt || \
	    echo "eco counters unit bench FAIL" >> build/checks/summary_1.2.txt
	$(call check,scan-check-spares,spares scan-check,build/checks/summary_1.2.txt)
	$(call check,reset-check-spares,spares reset-check,build/checks/summary_1.2.txt)
	$(call check,flat-timing-spares,spares flat-timing,build/checks/summary_1.2.txt)
	$(call check,figures-spares,spares figures,build/checks/summary_1.2.txt)
	$(call check,spare-figures,spare figures,build/checks/summary_1.2.txt)
	$(call check,bus-plan-check BUS_PLAN_DEF=build/spares/ofec_top/14_final.def \
	    BUS_PLAN_CHECK=build/checks/bus_plan_spares,spares bus-plan,build/checks/summary_1.2.txt)

signoff-checks-1.3:
	@mkdir -p build/checks
	@rm -f build/checks/summary_1.3.txt
	$(call check,signoff-function-1.3,revision function,build/checks/summary_1.3.txt)
	$(call check,model-tests-1.3,revision model tests,build/checks/summary_1.3.txt)
	$(call check,bench-runs-1.3,revision mesh and bench runs,build/checks/summary_1.3.txt)
	$(call check,eco-frozen-check,eco frozen-list,build/checks/summary_1.3.txt)
	-COUNTERS_SOURCES=$(REVISION_SRC) tests/counters/run.sh && echo "eco counters unit bench PASS" >> build/checks/summary_1.3.txt || \
	    echo "eco counters unit bench FAIL" >> build/checks/summary_1.3.txt
	$(call check,revision-mutants,revision mutants,build/checks/summary_1.3.txt)
	$(call check,scan-check-spares-ofec_lane scan-check-spares-ofec_gearbox scan-check-revision,revision scan-check,build/checks/summary_1.3.txt)
	$(call check,reset-check-revision,revision reset-check,build/checks/summary_1.3.txt)
	$(call check,flat-timing-revision,revision flat-timing,build/checks/summary_1.3.txt)
	$(call check,figures-revision,revision figures,build/checks/summary_1.3.txt)
	$(call check,spare-figures-ofec_lane spare-figures-ofec_gearbox spare-figures-1.3,revision spare figures,build/checks/summary_1.3.txt)
	$(call check,revision-drc-coverage,revision drc coverage,build/checks/summary_1.3.txt)
	$(call check,bus-plan-check BUS_PLAN_DEF=build/revision/14_final.def \
	    BUS_PLAN_CHECK=build/checks/bus_plan_revision,revision bus-plan,build/checks/summary_1.3.txt)

# Hand-off views of the top and of the partitions as the top uses them, from their routed databases. Each
# GDS is streamed a second time, and the manifest fails unless both streams are equal byte for byte and the
# top's database is newer than the partitions' views that it read.
HANDOFF := build/handoff
HANDOFF_CHECK := build/handoff_check
HANDOFF_CORNERS := slow typical fast
HANDOFF_FILES :=

# The partitions come first, so that the top's flow copies their views rather than placeholders. This
# order holds in a serial make.
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(level)-views $(level)-gds) $(HANDOFF)/manifest.txt

# $(call handoff_copy,LEVEL,FILE,SOURCE)
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
endef

# The mode constraints are handed off with the files that they source inlined.
define handoff_level
$(eval $(call handoff_copy,$(1),$(1).gds,$(2)))
$(eval $(call handoff_copy,$(1),$(1).lef,$(3)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),$(1).$(corner).lib,$(4).$(corner).lib)))
$(eval $(call handoff_copy,$(1),$(1).v,$(5)))
$(eval $(call handoff_copy,$(1),$(1).spef,$(6)))
$(foreach mode,func shift,$(eval $(call handoff_sdc,$(1),$(mode))))
endef

define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc constraints/$(1).sdc flow/sdc_copy.tcl
	tclsh flow/sdc_copy.tcl constraints/$(1).$(2).sdc $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).$(2).sdc
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level),build/$(level)/6_final.gds,build/$(level)/$(level).lef,\
    build/$(level)/$(level),build/$(level)/$(level).v,build/$(level)/6_final.spef)))
$(eval $(call handoff_level,ofec_top,$(TOP_BUILD)/ofec_top.gds,$(TOP_BUILD)/ofec_top.lef,$(TOP_BUILD)/ofec_top,\
    $(TOP_BUILD)/14_final.v,$(TOP_BUILD)/14_final.spef))

$(TOP_BUILD)/14_final.v $(TOP_BUILD)/14_final.spef: $(TOP_BUILD)/14_final.odb ;

# views of the top, one corner a session; the slow session writes the abstract too
TOP_BLOCK_TYPICAL_LIBS = $(foreach block,$(TOP_PARTITIONS),$(call top_block,$(block))/$(block).typical.lib)
TOP_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/ofec_top.$(corner).arrival)

define top_view
$(TOP_BUILD)/ofec_top.$(1).lib $(TOP_VIEW_DIR)/ofec_top.$(1).arrival $(if $(filter slow,$(1)),$(TOP_BUILD)/ofec_top.lef) &: \
    $(TOP_BUILD)/14_final.odb $(TOP_BUILD)/14_final.spef flow/top/views.tcl flow/sdc_copy.tcl $(TOP_COMMON) \
    $(TOP_VIEWS) $(TOP_BLOCK_TYPICAL_LIBS)
	TOP_CORNERS=$(1) TOP_BLOCK_TYPICAL_LIBS="$(TOP_BLOCK_TYPICAL_LIBS)" \
	    $$(call top_stage,flow/top/views.tcl,$(TOP_BUILD)/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner))))

.PHONY: top-views
top-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/ofec_top.$(corner).lib)

# second streams, after the first and from the same inputs
$(HANDOFF_CHECK)/ofec_top.gds: $(TOP_BUILD)/14_final.def flow/top/stream.py flow/stream_gds.py $(TOP_VIEWS) \
    $(TOP_BLOCK_GDS) | $(TOP_BUILD)/ofec_top.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/top/stream.py -rd def_file=$(TOP_BUILD)/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(TOP_BLOCK_LEFS)" -rd block_gds="$(TOP_BLOCK_GDS)" > $(HANDOFF_CHECK)/ofec_top.log 2>&1

$(foreach level,$(LEVELS),$(HANDOFF_CHECK)/$(level).gds): $(HANDOFF_CHECK)/%.gds: build/%/6_final.def flow/gds.py \
    flow/stream_gds.py | build/%/6_final.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=build/$*/6_final.def -rd gds_file=$@ > $(HANDOFF_CHECK)/$*.log 2>&1

HANDOFF_LEVELS := ofec_top $(LEVELS)
HANDOFF_TWINS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds:$(HANDOFF_CHECK)/$(level).gds)
HANDOFF_DATABASES := $(TOP_BUILD)/14_final.odb $(foreach level,$(LEVELS),build/$(level)/6_final.odb)

$(HANDOFF)/manifest.txt: flow/handoff_manifest.py $(HANDOFF_FILES) $(subst :, ,$(HANDOFF_TWINS)) $(TOP_ARRIVALS) \
    $(TOP_VIEWS)
	python3 flow/handoff_manifest.py --folder $(HANDOFF) --out $@ $(addprefix --expect ,$(HANDOFF_FILES)) \
	    $(addprefix --twin ,$(HANDOFF_TWINS)) --built-after $(TOP_BUILD)/14_final.odb:$(TOP_VIEWS) \
	    $(addprefix --database ,$(HANDOFF_DATABASES)) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(corner):$(TOP_VIEW_DIR)/ofec_top.$(corner).arrival)

# release 1.1, made as an ECO on the top of release 1.0
include eco/eco.mk
include eco/revision/sources.mk

# release 1.2, spare groups on the released layouts
include flow/spares/spares.mk

# release 1.3, the REVISION register from the top's spare cells
include flow/revision/revision.mk

# timing study of a faster speed grade on release 1.3's layouts
include study/speed_grade/study.mk
include flow/grade/grade.mk
include flow/grade/checks.mk
include flow/grade/handoff.mk
