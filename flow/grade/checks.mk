# the project's own checks on release 2.0: scan at every level with the spare flip-flops as the only flops
# off the chains, the four-state reset, flat timing in both modes on the grade's constraints, the clock,
# area and floorplan figures, the spare figures and the bus plan

GRADE_NETLISTS := $(foreach level,$(GRADE_LEVELS),build/$(level)_$(GRADE)/$(level).v)
GRADE_CHECKS := build/checks/$(GRADE)
GRADE_SIGNOFF := ofec_lane_$(GRADE) ofec_gearbox_$(GRADE) ofec_top_$(GRADE)
GRADE_FINAL = $(if $(filter ofec_top,$(1)),$(GRADE_TOP)/14_final,build/$(1)_$(GRADE)/6_final)

.PHONY: grade-scan-check grade-reset-check grade-flat-timing grade-figures grade-spare-figures grade-bus-plan \
        grade-bus-plan-check $(addprefix grade-scan-check-,$(SPARE_LEVELS)) \
        $(addprefix grade-reset-check-,$(RESET_VIEWS)) $(addprefix grade-spare-figures-,$(SPARE_LEVELS))

# spare flip-flops of a level, from its final layout
$(GRADE_CHECKS)/%.spare_flops.txt: FORCE
	@mkdir -p $(@D)
	grep -oE '^ *- spare_g[0-9]+_flop[0-9]+ ' $(call GRADE_FINAL,$*).def | sed 's/^ *- //; s/ $$//' > $@

grade-scan-check: $(addprefix grade-scan-check-,$(SPARE_LEVELS))

$(addprefix grade-scan-check-,$(GRADE_LEVELS)): grade-scan-check-%: $(GRADE_CHECKS)/%.spare_flops.txt
	SCAN_NETLIST=build/$*_$(GRADE)/$*.v SCAN_SPARES=$< SCAN_WORK=$(GRADE_CHECKS)/scan tests/scan/run.sh $*

grade-scan-check-ofec_top: $(GRADE_CHECKS)/ofec_top.spare_flops.txt
	SCAN_NETLIST=$(GRADE_TOP)/14_final.v SCAN_SPARES=$< SCAN_STUBS="$(GRADE_NETLISTS)" \
	    SCAN_WORK=$(GRADE_CHECKS)/scan tests/scan/run.sh ofec_top

grade-reset-check: $(addprefix grade-reset-check-,$(RESET_VIEWS))

$(addprefix grade-reset-check-,$(RESET_VIEWS)): grade-reset-check-%:
	RESETX_DESIGN=designs/ofec_top_$(GRADE).json RESETX_TOP_NETLIST=$(GRADE_TOP)/14_final.v \
	    RESETX_PARTITIONS="$(GRADE_NETLISTS)" RESETX_WORK=$(GRADE_CHECKS)/reset_x tests/reset_x/run.sh $*

grade-flat-timing:
	python3 signoff/flat/flat.py --out build/flat_$(GRADE) \
	    $(foreach level,$(GRADE_SIGNOFF),--run $(subst _$(GRADE),,$(level))=$(SIGNOFF_OUT)/$(level)) \
	    --sdc func=constraints/ofec_top_$(GRADE).func.sdc --sdc shift=constraints/ofec_top_$(GRADE).shift.sdc

grade-figures:
	python3 signoff/figures/figures.py --flat build/flat_$(GRADE)

grade-spare-figures: $(addprefix grade-spare-figures-,$(SPARE_LEVELS))

$(addprefix grade-spare-figures-,$(SPARE_LEVELS)): grade-spare-figures-%:
	@mkdir -p $(GRADE_CHECKS)/spares
	python3 signoff/spares/spares.py --plan flow/grade/spares/$*.toml --group flow/spares/group.toml \
	    --def $(call GRADE_FINAL,$*).def --lef $(SPARE_FIGURE_LEFS) $(if $(filter ofec_top,$*),$(GRADE_BLOCK_LEFS)) \
	    --out $(GRADE_CHECKS)/spares/$*.txt

GRADE_BLOCK_LEFS = $(foreach level,$(GRADE_LEVELS),build/$(level)_$(GRADE)/$(level).lef)

# the grade's bus plan, written from its routed top and checked against the committed one
GRADE_BUS_PLAN_RUN ?= GT15 (commit 826a9c2)
grade-bus-plan: $(GRADE_TOP)/14_final.def flow/top/bus_plan.py
	python3 flow/top/bus_plan.py --def $< --run "$(GRADE_BUS_PLAN_RUN)" --out doc/bus_plan_$(GRADE).rst

grade-bus-plan-check:
	$(MAKE) bus-plan-check BUS_PLAN_DEF=$(GRADE_TOP)/14_final.def BUS_PLAN_CHECK=$(GRADE_CHECKS)/bus_plan \
	    BUS_PLAN_COMMITTED=doc/bus_plan_$(GRADE).rst BUS_PLAN_RUN="$(GRADE_BUS_PLAN_RUN)"

# The simulator that sign-off runs the testbench in skips the testbench's falling-edge step in one cycle of
# the entries reset_clk and snapshots at 833 ps. Both entries run here in the project's simulator instead.
.PHONY: grade-bench-stand-in
grade-bench-stand-in:
	eco/revision/bench.sh --simulator project --work $(GRADE_CHECKS)/bench_stand_in reset_clk snapshots
