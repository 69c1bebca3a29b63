# Release 1.3: the REVISION register made in metal alone from spare cells of release 1.2's top, on the
# partitions of release 1.2, in build/revision

REVISION := build/revision
REVISION_START := $(SPARES)/ofec_top/14_final
REVISION_LEFS := $(SPARE_CELL_LEFS)
REVISION_ENV := REVISION_BUILD=$(REVISION) REVISION_START=$(REVISION_START).odb \
    REVISION_MACRO_LEFS="$(SPARE_PARTITION_LEFS)"

.PHONY: revision revision-final
revision: $(REVISION)/ofec_top.gds $(REVISION)/revision.png $(REVISION)/1_synth.v
revision-final: $(REVISION)/14_final.def

# the plan's nets found by query in the released layout
$(REVISION)/patch.tcl $(REVISION)/branches.txt $(REVISION)/used_spares.txt &: flow/revision/plan.toml \
    flow/revision/patch.py $(REVISION_START).def
	@mkdir -p $(REVISION)
	python3 flow/revision/patch.py flow/revision/plan.toml $(REVISION_START).def $(REVISION) $(REVISION_LEFS) \
	    > $(REVISION)/patch.log

# connections changed in the released database, wires as released
$(REVISION)/1_patched.odb $(REVISION)/1_patched.def &: $(REVISION)/patch.tcl flow/revision/edit.tcl \
    $(REVISION_START).odb
	$(REVISION_ENV) $(call layout_in,ofec_top,$(REVISION),$(TOP_SDC),flow/revision/edit.tcl,$(REVISION)/1_patched.log)

# the cut pieces deleted, the new branches routed alone, and both encoded into the changed database
$(REVISION)/2_pruned.def: $(REVISION)/1_patched.def $(REVISION)/branches.txt flow/revision/wires.py
	python3 flow/revision/wires.py prune $< $(REVISION)/branches.txt $@ $(REVISION_LEFS) > $(REVISION)/2_pruned.log

$(REVISION)/3_branches.def: $(REVISION)/2_pruned.def flow/revision/route.tcl $(SPARE_PARTITION_LEFS)
	$(REVISION_ENV) $(call layout_in,ofec_top,$(REVISION),$(TOP_SDC),flow/revision/route.tcl,$(REVISION)/3_branches.log)

$(REVISION)/4_wires.tcl $(REVISION)/changed_shapes.txt &: $(REVISION)/3_branches.def flow/revision/wires.py
	python3 flow/revision/wires.py scratch-drc $(REVISION)/3_branches_drc.rpt $(REVISION)/2_pruned.def \
	    $(REVISION)/branches.txt $(REVISION_LEFS) > $(REVISION)/3_branches_drc.txt
	python3 flow/revision/wires.py splice $(REVISION)/2_pruned.def $< $(REVISION)/branches.txt \
	    $(REVISION)/4_wires.tcl $(REVISION)/changed_shapes.txt $(REVISION_LEFS) > $(REVISION)/4_wires.log

$(REVISION)/14_final.odb $(REVISION)/14_final.def $(REVISION)/14_final.v $(REVISION)/14_final.spef &: \
    $(REVISION)/4_wires.tcl $(REVISION)/1_patched.odb flow/revision/final.tcl $(SPARE_PARTITION_LEFS)
	$(REVISION_ENV) $(SPARE_TOP_ENV) \
	    $(call layout_in,ofec_top,$(REVISION),$(TOP_SDC),flow/revision/final.tcl,$(REVISION)/14_final.log)

$(REVISION)/ofec_top.gds: $(REVISION)/14_final.def flow/top/stream.py flow/stream_gds.py \
    $(SPARE_PARTITION_LEFS) $(SPARE_PARTITION_GDS)
	klayout -zz -r flow/top/stream.py -rd def_file=$< -rd gds_file=$@ -rd block_lefs="$(SPARE_PARTITION_LEFS)" \
	    -rd block_gds="$(SPARE_PARTITION_GDS)" > $(REVISION)/stream.log 2>&1

# the change's region: used spares, new wires and removed pieces
$(REVISION)/revision.png: $(REVISION)/14_final.def $(REVISION)/changed_shapes.txt flow/revision/picture.py
	$(PYTHON_EXE) flow/revision/picture.py $< $(REVISION)/changed_shapes.txt $@ 0 88 14 123.2 $(REVISION_LEFS) \
	    > $(REVISION)/picture.log 2>&1

# the project's own checks on release 1.3: scan with the used spare flip-flop on the hclk chain and the
# other spares off the chains, four-state reset, flat timing and figures, spare figures (in spares.mk)
REVISION_REGISTER = $(shell grep -h '^spare_.*_flop[0-9]$$' $(REVISION)/used_spares.txt)

.PHONY: scan-check-revision reset-check-revision flat-timing-revision figures-revision \
        $(addprefix reset-check-revision-,$(RESET_VIEWS))
$(REVISION)/spare_flops.txt: $(SPARES)/ofec_top/spare_flops.txt $(REVISION)/used_spares.txt
	grep -vxF -f $(REVISION)/used_spares.txt $< > $@

scan-check-revision: $(REVISION)/spare_flops.txt release-sources
	SCAN_NETLIST=$(REVISION)/14_final.v SCAN_SPARES=$(REVISION)/spare_flops.txt \
	    SCAN_ON_CHAIN="$(foreach flop,$(REVISION_REGISTER),14=$(flop))" SCAN_STUBS="$(SPARE_NETLISTS)" \
	    SCAN_WORK=build/checks/scan_revision SCAN_SOURCES=$(REVISION_SRC) tests/scan/run.sh ofec_top

reset-check-revision: $(addprefix reset-check-revision-,$(RESET_VIEWS))

$(addprefix reset-check-revision-,$(RESET_VIEWS)): reset-check-revision-%: release-sources
	RESETX_DESIGN=designs/ofec_top_revision.json RESETX_SOURCES=$(REVISION_SRC) RESETX_TOP_NETLIST=$(REVISION)/14_final.v \
	    RESETX_PARTITIONS="$(SPARE_NETLISTS)" RESETX_WORK=build/checks/reset_x_revision tests/reset_x/run.sh $*

flat-timing-revision:
	python3 signoff/flat/flat.py --out build/flat_revision --run ofec_lane=$(SIGNOFF_OUT)/ofec_lane_spares \
	    --run ofec_gearbox=$(SIGNOFF_OUT)/ofec_gearbox_spares --run ofec_top=$(SIGNOFF_OUT)/ofec_top_revision \
	    $(addprefix --cell ,$(REVISION_REGISTER))

figures-revision:
	python3 signoff/figures/figures.py --flat build/flat_revision

# Hand-off of release 1.3: the top's views from its changed layout, one corner a session, and the
# partitions of release 1.2, with a manifest of its own
HANDOFF_REVISION := build/handoff_1.3
HANDOFF_REVISION_CHECK := build/handoff_1.3_check
HANDOFF_REVISION_FILES :=

define revision_top_view
$(REVISION)/ofec_top.$(1).lib $(REVISION)/views/ofec_top.$(1).arrival \
    $(if $(filter slow,$(1)),$(REVISION)/ofec_top.lef) &: $(REVISION)/14_final.odb \
    $(REVISION)/14_final.spef flow/top/views.tcl flow/sdc_copy.tcl $(TOP_COMMON) $(SPARE_TOP_TYPICAL_LIBS)
	mkdir -p $(REVISION)/views
	$(SPARE_TOP_ENV) TOP_CORNERS=$(1) TOP_BLOCK_TYPICAL_LIBS="$(SPARE_TOP_TYPICAL_LIBS)" \
	    $$(call layout_in,ofec_top,$(REVISION),$(TOP_SDC),flow/top/views.tcl,$(REVISION)/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call revision_top_view,$(corner))))

# $(call revision_copy,LEVEL,FILE,SOURCE)
define revision_copy
$(HANDOFF_REVISION)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_REVISION_FILES += $(HANDOFF_REVISION)/$(1)/$(2)
endef

define revision_sdc
$(HANDOFF_REVISION)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc constraints/$(1).sdc flow/sdc_copy.tcl
	@mkdir -p $$(@D)
	tclsh flow/sdc_copy.tcl constraints/$(1).$(2).sdc $$@
HANDOFF_REVISION_FILES += $(HANDOFF_REVISION)/$(1)/$(1).$(2).sdc
endef

define revision_level
$(eval $(call revision_copy,$(1),$(1).gds,$(2)))
$(eval $(call revision_copy,$(1),$(1).lef,$(3)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call revision_copy,$(1),$(1).$(corner).lib,$(4).$(corner).lib)))
$(eval $(call revision_copy,$(1),$(1).v,$(5)))
$(eval $(call revision_copy,$(1),$(1).spef,$(6)))
$(foreach mode,func shift,$(eval $(call revision_sdc,$(1),$(mode))))
endef

$(foreach level,$(TOP_PARTITIONS),$(eval $(call revision_level,$(level),$(SPARES)/$(level)/6_final.gds,\
    $(SPARES)/$(level)/$(level).lef,$(SPARES)/$(level)/$(level),$(SPARES)/$(level)/$(level).v,\
    $(SPARES)/$(level)/6_final.spef)))
$(eval $(call revision_level,ofec_top,$(REVISION)/ofec_top.gds,$(REVISION)/ofec_top.lef,\
    $(REVISION)/ofec_top,$(REVISION)/14_final.v,$(REVISION)/14_final.spef))

# second streams, after the first and from the same inputs
$(HANDOFF_REVISION_CHECK)/ofec_top.gds: $(REVISION)/14_final.def flow/top/stream.py flow/stream_gds.py \
    $(SPARE_PARTITION_LEFS) $(SPARE_PARTITION_GDS) | $(REVISION)/ofec_top.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/top/stream.py -rd def_file=$(REVISION)/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(SPARE_PARTITION_LEFS)" -rd block_gds="$(SPARE_PARTITION_GDS)" \
	    > $(HANDOFF_REVISION_CHECK)/ofec_top.log 2>&1

$(foreach level,$(TOP_PARTITIONS),$(HANDOFF_REVISION_CHECK)/$(level).gds): $(HANDOFF_REVISION_CHECK)/%.gds: \
    $(SPARES)/%/6_final.def flow/gds.py flow/stream_gds.py | $(SPARES)/%/6_final.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=$(SPARES)/$*/6_final.def -rd gds_file=$@ > $(HANDOFF_REVISION_CHECK)/$*.log 2>&1

HANDOFF_REVISION_TWINS := $(foreach level,ofec_top $(TOP_PARTITIONS),\
    $(HANDOFF_REVISION)/$(level)/$(level).gds:$(HANDOFF_REVISION_CHECK)/$(level).gds)
HANDOFF_REVISION_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(REVISION)/views/ofec_top.$(corner).arrival)

$(HANDOFF_REVISION)/manifest.txt: flow/handoff_manifest.py $(HANDOFF_REVISION_FILES) \
    $(subst :, ,$(HANDOFF_REVISION_TWINS)) $(HANDOFF_REVISION_ARRIVALS)
	python3 flow/handoff_manifest.py --folder $(HANDOFF_REVISION) --out $@ \
	    $(addprefix --expect ,$(HANDOFF_REVISION_FILES)) $(addprefix --twin ,$(HANDOFF_REVISION_TWINS)) \
	    $(foreach block,$(TOP_PARTITIONS),--built-after $(REVISION)/14_final.odb:$(SPARES)/$(block)/$(block).lef) \
	    --database $(REVISION)/14_final.odb \
	    $(foreach block,$(TOP_PARTITIONS),--database $(SPARES)/$(block)/6_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(corner):$(REVISION)/views/ofec_top.$(corner).arrival)

handoff: $(HANDOFF_REVISION)/manifest.txt
