# release 1.2: spare groups added to the released layouts of every level, the partitions from release 1.0 and
# the top from release 1.1, each in build/spares/LEVEL

SPARES := build/spares
SPARE_LEVELS := ofec_lane ofec_gearbox ofec_top
SPARE_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_COMMON := flow/spares/group.toml flow/spares/defdata.py
spare_final = $(SPARES)/$(1)/$(if $(filter ofec_top,$(1)),14_final,6_final).def
SPARE_PARTITION_LEFS := $(foreach block,$(TOP_PARTITIONS),$(SPARES)/$(block)/$(block).lef)
SPARE_PARTITION_GDS := $(foreach block,$(TOP_PARTITIONS),$(SPARES)/$(block)/6_final.gds)
SPARE_TOP_ENV := TOP_CORNERS="slow fast" TOP_BLOCK_LEFS="$(SPARE_PARTITION_LEFS)" \
    TOP_BLOCK_LIBS="$(foreach block,$(TOP_PARTITIONS),$(SPARES)/$(block)/$(block).slow.lib)" \
    TOP_BLOCK_FAST_LIBS="$(foreach block,$(TOP_PARTITIONS),$(SPARES)/$(block)/$(block).fast.lib)"

.PHONY: spares $(addprefix spares-,$(SPARE_LEVELS))
spares: $(addprefix spares-,$(SPARE_LEVELS))

# $(call spare_stage,LEVEL,START,FINAL,MACRO_LEFS,SDC,FINAL_ENV): sites from the plan, placement and ties,
# the tie nets routed alone in a scratch session, their wiring encoded again in the placed database, then
# the final layout, netlist and parasitics. START and FINAL are names without their extensions.
define spare_stage
$(SPARES)/$(1)/sites.tcl: flow/spares/sites.py flow/spares/$(1).toml $(SPARE_COMMON) $(2).def
	@mkdir -p $$(@D)
	python3 flow/spares/sites.py flow/spares/$(1).toml flow/spares/group.toml $(2).def $$(@D) \
	    $(SPARE_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef > $$(@D)/sites.log

$(SPARES)/$(1)/1_placed.def: $(SPARES)/$(1)/sites.tcl flow/spares/place.tcl $(2).odb
	SPARE_BUILD=$(SPARES)/$(1) SPARE_START=$(2).odb \
	    $$(call layout_in,$(1),$(SPARES)/$(1),$(5),flow/spares/place.tcl,$(SPARES)/$(1)/1_placed.log)

$(SPARES)/$(1)/2_ties_wires.tcl: $(SPARES)/$(1)/1_placed.def flow/spares/route.tcl $(4)
	SPARE_BUILD=$(SPARES)/$(1) SPARE_MACRO_LEFS="$(4)" \
	    $$(call layout_in,$(1),$(SPARES)/$(1),$(5),flow/spares/route.tcl,$(SPARES)/$(1)/2_ties.log)

$(SPARES)/$(1)/$(3).odb $(SPARES)/$(1)/$(3).def $(SPARES)/$(1)/$(3).v $(SPARES)/$(1)/$(3).spef &: \
    $(SPARES)/$(1)/2_ties_wires.tcl flow/spares/final.tcl $(4)
	$(6) SPARE_BUILD=$(SPARES)/$(1) SPARE_FINAL=$(3) \
	    $$(call layout_in,$(1),$(SPARES)/$(1),$(5),flow/spares/final.tcl,$(SPARES)/$(1)/$(3).log)
endef

# the partitions, their GDS and their views for the top, one corner a session
define spare_partition
$(eval $(call spare_stage,$(1),build/$(1)/6_final,6_final,$(if $(filter ofec_lane,$(1)),$(KIT)/lef/fakeregfile_128x64.lef),constraints/$(1).func.sdc,CORNERS="slow fast"))

$(SPARES)/$(1)/6_final.gds: $(SPARES)/$(1)/6_final.def flow/gds.py flow/stream_gds.py
	klayout -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ > $(SPARES)/$(1)/6_final_gds.log 2>&1

$(SPARES)/$(1)/$(1).lef $(SPARES)/$(1)/$(1).v $(SPARES)/$(1)/$(1).slow.lib &: $(SPARES)/$(1)/6_final.odb \
    $(SPARES)/$(1)/6_final.spef flow/views.tcl flow/sdc_copy.tcl
	CORNERS=slow $$(call layout_in,$(1),$(SPARES)/$(1),constraints/$(1).func.sdc,flow/views.tcl,$(SPARES)/$(1)/views_slow.log)
$(SPARES)/$(1)/$(1).typical.lib: $(SPARES)/$(1)/6_final.odb $(SPARES)/$(1)/6_final.spef flow/views.tcl
	CORNERS=typical $$(call layout_in,$(1),$(SPARES)/$(1),constraints/$(1).func.sdc,flow/views.tcl,$(SPARES)/$(1)/views_typical.log)
$(SPARES)/$(1)/$(1).fast.lib: $(SPARES)/$(1)/6_final.odb $(SPARES)/$(1)/6_final.spef flow/views.tcl
	CORNERS=fast $$(call layout_in,$(1),$(SPARES)/$(1),constraints/$(1).func.sdc,flow/views.tcl,$(SPARES)/$(1)/views_fast.log)

spares-$(1): $(SPARES)/$(1)/6_final.gds $(SPARES)/$(1)/$(1).lef $(SPARES)/$(1)/$(1).typical.lib \
    $(SPARES)/$(1)/$(1).fast.lib $(SPARES)/$(1)/spares.png
endef
$(foreach level,$(TOP_PARTITIONS),$(eval $(call spare_partition,$(level))))

# the top, on the partitions of release 1.2
$(eval $(call spare_stage,ofec_top,$(ECO)/14_final,14_final,$(SPARE_PARTITION_LEFS),$(TOP_SDC),$(SPARE_TOP_ENV)))

$(SPARES)/ofec_top/ofec_top.gds: $(SPARES)/ofec_top/14_final.def flow/top/stream.py flow/stream_gds.py \
    $(SPARE_PARTITION_LEFS) $(SPARE_PARTITION_GDS)
	klayout -zz -r flow/top/stream.py -rd def_file=$< -rd gds_file=$@ -rd block_lefs="$(SPARE_PARTITION_LEFS)" \
	    -rd block_gds="$(SPARE_PARTITION_GDS)" > $(SPARES)/ofec_top/stream.log 2>&1

spares-ofec_top: $(SPARES)/ofec_top/ofec_top.gds $(SPARES)/ofec_top/spares.png

# pictures of each level with its spare groups in red
$(foreach level,$(SPARE_LEVELS),$(SPARES)/$(level)/spares.png): $(SPARES)/%/spares.png: flow/spares/picture.py \
    flow/spares/defdata.py
	$(PYTHON_EXE) flow/spares/picture.py $(call spare_final,$*) $@ $(SPARE_CELL_LEFS) \
	    $(KIT)/lef/fakeregfile_128x64.lef $(if $(filter ofec_top,$*),$(SPARE_PARTITION_LEFS)) > $(SPARES)/$*/picture.log 2>&1
$(foreach level,$(TOP_PARTITIONS),$(SPARES)/$(level)/spares.png): $(SPARES)/%/spares.png: $(SPARES)/%/6_final.def
$(SPARES)/ofec_top/spares.png: $(SPARES)/ofec_top/14_final.def $(SPARE_PARTITION_LEFS)

# spare figures of release 1.2 at every level: counts, share and reach against the plan
SPARE_FIGURE_LEFS := $(SPARE_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef

.PHONY: spare-figures $(addprefix spare-figures-,$(SPARE_LEVELS))
spare-figures: $(addprefix spare-figures-,$(SPARE_LEVELS))

$(addprefix spare-figures-,$(SPARE_LEVELS)): spare-figures-%:
	@mkdir -p build/checks/spares
	python3 signoff/spares/spares.py --plan flow/spares/$*.toml --group flow/spares/group.toml \
	    --def $(call spare_final,$*) --lef $(SPARE_FIGURE_LEFS) --out build/checks/spares/$*.txt

# the project's own checks on release 1.2; scan at every level, with the spare flip-flops as the only flops
# allowed off the chains, and the rest on the top with the partitions of release 1.2
SPARE_NETLISTS := $(foreach block,$(TOP_PARTITIONS),$(SPARES)/$(block)/$(block).v)

.PHONY: scan-check-spares reset-check-spares flat-timing-spares figures-spares \
        $(addprefix scan-check-spares-,$(SPARE_LEVELS)) $(addprefix reset-check-spares-,$(RESET_VIEWS))
scan-check-spares: $(addprefix scan-check-spares-,$(SPARE_LEVELS))

$(addprefix scan-check-spares-,$(TOP_PARTITIONS)): scan-check-spares-%: release-sources
	SCAN_NETLIST=$(SPARES)/$*/$*.v SCAN_SPARES=$(SPARES)/$*/spare_flops.txt SCAN_WORK=build/checks/scan_spares \
	    SCAN_SOURCES=$(ECO_SRC) tests/scan/run.sh $*

scan-check-spares-ofec_top: release-sources
	SCAN_NETLIST=$(SPARES)/ofec_top/14_final.v SCAN_SPARES=$(SPARES)/ofec_top/spare_flops.txt \
	    SCAN_STUBS="$(SPARE_NETLISTS)" SCAN_WORK=build/checks/scan_spares SCAN_SOURCES=$(ECO_SRC) \
	    tests/scan/run.sh ofec_top

reset-check-spares: $(addprefix reset-check-spares-,$(RESET_VIEWS))

$(addprefix reset-check-spares-,$(RESET_VIEWS)): reset-check-spares-%: release-sources
	RESETX_DESIGN=designs/ofec_top_eco.json RESETX_SOURCES=$(ECO_SRC) RESETX_TOP_NETLIST=$(SPARES)/ofec_top/14_final.v \
	    RESETX_PARTITIONS="$(SPARE_NETLISTS)" RESETX_WORK=build/checks/reset_x_spares tests/reset_x/run.sh $*

flat-timing-spares:
	python3 signoff/flat/flat.py --out build/flat_spares $(foreach level,$(SIGNOFF_1.2),\
	    --run $(subst _spares,,$(level))=$(SIGNOFF_OUT)/$(level))

figures-spares:
	python3 signoff/figures/figures.py --flat build/flat_spares

# Hand-off of release 1.2: every level's views from its layout with the spares, and a manifest of its own.
# The rules repeat those of releases 1.0 and 1.1, whose make files stay as released.
HANDOFF_SPARES := build/handoff_1.2
HANDOFF_SPARES_CHECK := build/handoff_1.2_check
HANDOFF_SPARES_FILES :=
SPARE_TOP_TYPICAL_LIBS := $(foreach block,$(TOP_PARTITIONS),$(SPARES)/$(block)/$(block).typical.lib)

define spare_top_view
$(SPARES)/ofec_top/ofec_top.$(1).lib $(SPARES)/ofec_top/views/ofec_top.$(1).arrival \
    $(if $(filter slow,$(1)),$(SPARES)/ofec_top/ofec_top.lef) &: $(SPARES)/ofec_top/14_final.odb \
    $(SPARES)/ofec_top/14_final.spef flow/top/views.tcl flow/sdc_copy.tcl $(TOP_COMMON) $(SPARE_TOP_TYPICAL_LIBS)
	mkdir -p $(SPARES)/ofec_top/views
	$(SPARE_TOP_ENV) TOP_CORNERS=$(1) TOP_BLOCK_TYPICAL_LIBS="$(SPARE_TOP_TYPICAL_LIBS)" \
	    $$(call layout_in,ofec_top,$(SPARES)/ofec_top,$(TOP_SDC),flow/top/views.tcl,$(SPARES)/ofec_top/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spare_top_view,$(corner))))

# $(call spare_copy,LEVEL,FILE,SOURCE)
define spare_copy
$(HANDOFF_SPARES)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_SPARES_FILES += $(HANDOFF_SPARES)/$(1)/$(2)
endef

define spare_sdc
$(HANDOFF_SPARES)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc constraints/$(1).sdc flow/sdc_copy.tcl
	@mkdir -p $$(@D)
	tclsh flow/sdc_copy.tcl constraints/$(1).$(2).sdc $$@
HANDOFF_SPARES_FILES += $(HANDOFF_SPARES)/$(1)/$(1).$(2).sdc
endef

define spare_level
$(eval $(call spare_copy,$(1),$(1).gds,$(2)))
$(eval $(call spare_copy,$(1),$(1).lef,$(3)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spare_copy,$(1),$(1).$(corner).lib,$(4).$(corner).lib)))
$(eval $(call spare_copy,$(1),$(1).v,$(5)))
$(eval $(call spare_copy,$(1),$(1).spef,$(6)))
$(foreach mode,func shift,$(eval $(call spare_sdc,$(1),$(mode))))
endef

$(foreach level,$(TOP_PARTITIONS),$(eval $(call spare_level,$(level),$(SPARES)/$(level)/6_final.gds,\
    $(SPARES)/$(level)/$(level).lef,$(SPARES)/$(level)/$(level),$(SPARES)/$(level)/$(level).v,\
    $(SPARES)/$(level)/6_final.spef)))
$(eval $(call spare_level,ofec_top,$(SPARES)/ofec_top/ofec_top.gds,$(SPARES)/ofec_top/ofec_top.lef,\
    $(SPARES)/ofec_top/ofec_top,$(SPARES)/ofec_top/14_final.v,$(SPARES)/ofec_top/14_final.spef))

# second streams, after the first and from the same inputs
$(HANDOFF_SPARES_CHECK)/ofec_top.gds: $(SPARES)/ofec_top/14_final.def flow/top/stream.py flow/stream_gds.py \
    $(SPARE_PARTITION_LEFS) $(SPARE_PARTITION_GDS) | $(SPARES)/ofec_top/ofec_top.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/top/stream.py -rd def_file=$(SPARES)/ofec_top/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(SPARE_PARTITION_LEFS)" -rd block_gds="$(SPARE_PARTITION_GDS)" \
	    > $(HANDOFF_SPARES_CHECK)/ofec_top.log 2>&1

$(foreach level,$(TOP_PARTITIONS),$(HANDOFF_SPARES_CHECK)/$(level).gds): $(HANDOFF_SPARES_CHECK)/%.gds: \
    $(SPARES)/%/6_final.def flow/gds.py flow/stream_gds.py | $(SPARES)/%/6_final.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=$(SPARES)/$*/6_final.def -rd gds_file=$@ > $(HANDOFF_SPARES_CHECK)/$*.log 2>&1

HANDOFF_SPARES_TWINS := $(foreach level,ofec_top $(TOP_PARTITIONS),\
    $(HANDOFF_SPARES)/$(level)/$(level).gds:$(HANDOFF_SPARES_CHECK)/$(level).gds)
HANDOFF_SPARES_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(SPARES)/ofec_top/views/ofec_top.$(corner).arrival)

$(HANDOFF_SPARES)/manifest.txt: flow/handoff_manifest.py $(HANDOFF_SPARES_FILES) \
    $(subst :, ,$(HANDOFF_SPARES_TWINS)) $(HANDOFF_SPARES_ARRIVALS)
	python3 flow/handoff_manifest.py --folder $(HANDOFF_SPARES) --out $@ \
	    $(addprefix --expect ,$(HANDOFF_SPARES_FILES)) $(addprefix --twin ,$(HANDOFF_SPARES_TWINS)) \
	    $(foreach block,$(TOP_PARTITIONS),--built-after $(SPARES)/ofec_top/14_final.odb:$(SPARES)/$(block)/$(block).lef) \
	    $(foreach level,ofec_top $(TOP_PARTITIONS),--database $(SPARES)/$(level)/$(if $(filter ofec_top,$(level)),14,6)_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(corner):$(SPARES)/ofec_top/views/ofec_top.$(corner).arrival)

handoff: $(HANDOFF_SPARES)/manifest.txt

# The partitions' Liberty views of release 1.2 against those of release 1.0, by the sign-off's rebuilt
# check in a run of its own. Their abstracts are compared in the top's sign-off of release 1.2.
.PHONY: spares-views-compare
spares-views-compare: $(foreach block,$(TOP_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(SPARES)/$(block)/$(block).$(corner).lib build/$(block)/$(block).$(corner).lib))
	signoff run signoff/spares_views.toml --only rebuilt -v --out build/checks/spares_views

# Further draws of the sign-off's DRC on release 1.2, each with a seed of its own, until the windows that the
# whole runs and the draws checked hold every spare group; the seeds are those that the run record gives.
SPARE_DRC_SEEDS_ofec_lane := 1 2
SPARE_DRC_SEEDS_ofec_gearbox := 1 2 3 4 5 6 7 8 9 10 11 12
SPARE_DRC_SEEDS_ofec_top := 1 2 3 4 5 6 7 8 9 10 11 12 13 14
SPARE_DRC_JOBS ?= 3

.PHONY: spares-drc-draws spares-drc-coverage $(addprefix spares-drc-draws-,$(SPARE_LEVELS))
spares-drc-draws: $(addprefix spares-drc-draws-,$(SPARE_LEVELS))

$(addprefix spares-drc-draws-,$(SPARE_LEVELS)): spares-drc-draws-%:
	for seed in $(SPARE_DRC_SEEDS_$*); do \
	    signoff run signoff/$*_spares.toml --only drc --seed $$seed -j $(SPARE_DRC_JOBS) \
	        --out build/drc_draws/$*/seed$$seed; \
	done

spares-drc-coverage:
	@mkdir -p build/checks/drc_coverage
	status=0; $(foreach level,$(SPARE_LEVELS),$(PYTHON_EXE) flow/spares/drc_windows.py \
	    --def $(call spare_final,$(level)) --draw whole=$(SIGNOFF_OUT)/$(level)_spares/drc \
	    $(foreach seed,$(SPARE_DRC_SEEDS_$(level)),--draw seed$(seed)=build/drc_draws/$(level)/seed$(seed)/drc) \
	    --out build/checks/drc_coverage/$(level).txt $(SPARE_FIGURE_LEFS) || status=1;) exit $$status

# release 1.3: the top after the metal-only change, with its used spares
.PHONY: spare-figures-1.3
spare-figures-1.3:
	@mkdir -p build/checks/spares
	python3 signoff/spares/spares.py --plan flow/spares/ofec_top_1.3.toml --group flow/spares/group.toml \
	    --def build/revision/14_final.def --used build/revision/used_spares.txt --lef $(SPARE_FIGURE_LEFS) \
	    --out build/checks/spares/ofec_top_1.3.txt

# release 1.3: the windows that hold the change's added and removed shapes and its used spares, against the
# whole run and any further draws of the sign-off's DRC on the changed top
REVISION_DRC_SEEDS :=

.PHONY: revision-drc-coverage
revision-drc-coverage:
	@mkdir -p build/checks/drc_coverage
	$(PYTHON_EXE) flow/spares/drc_windows.py --def build/revision/14_final.def \
	    --boxes build/revision/changed_shapes.txt --draw whole=$(SIGNOFF_OUT)/ofec_top_revision/drc \
	    $(foreach seed,$(REVISION_DRC_SEEDS),--draw seed$(seed)=build/drc_draws/ofec_top_revision/seed$(seed)/drc) \
	    --out build/checks/drc_coverage/ofec_top_1.3.txt $(SPARE_FIGURE_LEFS)
