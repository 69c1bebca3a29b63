# Release 1.1: the counters restart at each snapshot and saturate, made as an ECO on the released top from
# release 1.1's copy of the sources (releases/sources.mk).

ECO := build/eco

# release 1.1's RTL, synthesized as the top is, with the partitions as black boxes
ECO_RTL = $(call release_rtl,1.1)

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# Synthesis follows the hash of the RTL, so that a change to the benches or the model leaves it.
$(ECO)/rtl.hash: $(ECO_SRC)/.made FORCE
	@$(call stamp,$@,$(ECO_RTL))

$(ECO)/1_synth.v: $(ECO)/rtl.hash $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(ECO_RTL))

# the new cones of the counters' registers, from the netlist of release 1.1's RTL
ECO_REGISTERS := u_regs\.u_counters\.(count_q|low_full_q)\[

$(ECO)/patch.tcl: $(ECO)/1_synth.v flow/eco/cones.py
	python3 flow/eco/cones.py $< --registers '$(ECO_REGISTERS)' --out $@ > $(ECO)/cones.txt

# The ECO on the released top's routed database: old cones out, new cones in, fill back, the changed nets
# routed again. Nothing of the released build is written.
.PHONY: eco eco-final eco-gds eco-pictures eco-frozen-list eco-frozen-check
eco: eco-gds eco-pictures
eco-final: $(ECO)/14_final.odb

$(ECO)/14_final.odb $(ECO)/14_final.def $(ECO)/14_final.v $(ECO)/14_final.spef &: $(TOP_BUILD)/14_final.odb \
    $(TOP_BUILD)/14_final.spef $(ECO)/patch.tcl flow/eco/counters.tcl $(TOP_COMMON) $(TOP_VIEWS)
	TOP_CORNERS="slow fast" ECO_START=$(TOP_BUILD)/14_final ECO_PATCH=$(ECO)/patch.tcl \
	    $(TOP_ENV) $(call layout,eco,$(TOP_SDC),flow/eco/counters.tcl,$(ECO)/14_final.log)

eco-gds: $(ECO)/ofec_top.gds
$(ECO)/ofec_top.gds: $(ECO)/14_final.def flow/top/stream.py flow/stream_gds.py $(TOP_VIEWS) $(TOP_BLOCK_GDS)
	klayout -zz -r flow/top/stream.py -rd def_file=$(ECO)/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(TOP_BLOCK_LEFS)" -rd block_gds="$(TOP_BLOCK_GDS)" > $(ECO)/stream.log 2>&1

eco-pictures: $(ECO)/ofec_top_routed.png $(ECO)/eco_region.png
$(ECO)/ofec_top_routed.png: $(ECO)/14_final.def flow/top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(ECO)/14_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/top/picture.tcl > $(ECO)/picture_routed.log 2>&1

$(ECO)/eco_region.png: $(ECO)/14_final.def flow/eco/region_map.py
	$(PYTHON_EXE) flow/eco/region_map.py $(ECO)/14_final.def $(ECO)/eco_added.txt $@ \
	    $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) > $(ECO)/picture_region.log 2>&1

# The sign-off's [frozen] exceptions name the removed cells; the committed list must be the stage's.
eco-frozen-list: $(ECO)/14_final.odb
	python3 flow/eco/removed.py $(ECO)/eco_removed.txt --out signoff/ofec_top_eco.removed.toml

eco-frozen-check: $(ECO)/14_final.odb
	python3 flow/eco/removed.py $(ECO)/eco_removed.txt --check signoff/ofec_top_eco.removed.toml

# the project's own checks on the ECO'd top; flat timing takes it from its whole sign-off run
.PHONY: scan-check-eco flat-timing-eco figures-eco
scan-check-eco:
	SCAN_NETLIST=$(ECO)/14_final.v SCAN_WORK=build/checks/scan_eco tests/scan/run.sh ofec_top

flat-timing-eco:
	python3 signoff/flat/flat.py --out build/flat_eco --run ofec_top=$(SIGNOFF_OUT)/ofec_top_eco

figures-eco:
	python3 signoff/figures/figures.py --flat build/flat_eco

# Hand-off of release 1.1: the ECO'd top's views, with the partitions' views as release 1.0 hands them
# off, and a manifest of its own.
HANDOFF_ECO := build/handoff_1.1
HANDOFF_ECO_CHECK := build/handoff_1.1_check
HANDOFF_ECO_FILES :=

define eco_view
$(ECO)/ofec_top.$(1).lib $(ECO)/views/ofec_top.$(1).arrival $(if $(filter slow,$(1)),$(ECO)/ofec_top.lef) &: \
    $(ECO)/14_final.odb $(ECO)/14_final.spef flow/top/views.tcl flow/sdc_copy.tcl $(TOP_COMMON) $(TOP_VIEWS) \
    $(TOP_BLOCK_TYPICAL_LIBS)
	mkdir -p $(ECO)/views
	TOP_CORNERS=$(1) TOP_BLOCK_TYPICAL_LIBS="$(TOP_BLOCK_TYPICAL_LIBS)" \
	    $(TOP_ENV) $$(call layout,eco,$(TOP_SDC),flow/top/views.tcl,$(ECO)/views_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_view,$(corner))))

# $(call eco_copy,LEVEL,FILE,SOURCE)
define eco_copy
$(HANDOFF_ECO)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_ECO_FILES += $(HANDOFF_ECO)/$(1)/$(2)
endef

define eco_sdc
$(HANDOFF_ECO)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc constraints/$(1).sdc flow/sdc_copy.tcl
	@mkdir -p $$(@D)
	tclsh flow/sdc_copy.tcl constraints/$(1).$(2).sdc $$@
HANDOFF_ECO_FILES += $(HANDOFF_ECO)/$(1)/$(1).$(2).sdc
endef

define eco_level
$(eval $(call eco_copy,$(1),$(1).gds,$(2)))
$(eval $(call eco_copy,$(1),$(1).lef,$(3)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_copy,$(1),$(1).$(corner).lib,$(4).$(corner).lib)))
$(eval $(call eco_copy,$(1),$(1).v,$(5)))
$(eval $(call eco_copy,$(1),$(1).spef,$(6)))
$(foreach mode,func shift,$(eval $(call eco_sdc,$(1),$(mode))))
endef

$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level),build/$(level)/6_final.gds,build/$(level)/$(level).lef,\
    build/$(level)/$(level),build/$(level)/$(level).v,build/$(level)/6_final.spef)))
$(eval $(call eco_level,ofec_top,$(ECO)/ofec_top.gds,$(ECO)/ofec_top.lef,$(ECO)/ofec_top,$(ECO)/14_final.v,\
    $(ECO)/14_final.spef))

$(HANDOFF_ECO_CHECK)/ofec_top.gds: $(ECO)/14_final.def flow/top/stream.py flow/stream_gds.py $(TOP_VIEWS) \
    $(TOP_BLOCK_GDS) | $(ECO)/ofec_top.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/top/stream.py -rd def_file=$(ECO)/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(TOP_BLOCK_LEFS)" -rd block_gds="$(TOP_BLOCK_GDS)" > $(HANDOFF_ECO_CHECK)/ofec_top.log 2>&1

HANDOFF_ECO_TWINS := $(HANDOFF_ECO)/ofec_top/ofec_top.gds:$(HANDOFF_ECO_CHECK)/ofec_top.gds \
    $(foreach level,$(LEVELS),$(HANDOFF_ECO)/$(level)/$(level).gds:$(HANDOFF_CHECK)/$(level).gds)
HANDOFF_ECO_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO)/views/ofec_top.$(corner).arrival)

$(HANDOFF_ECO)/manifest.txt: flow/handoff_manifest.py $(HANDOFF_ECO_FILES) $(subst :, ,$(HANDOFF_ECO_TWINS)) \
    $(HANDOFF_ECO_ARRIVALS) $(TOP_VIEWS)
	python3 flow/handoff_manifest.py --folder $(HANDOFF_ECO) --out $@ $(addprefix --expect ,$(HANDOFF_ECO_FILES)) \
	    $(addprefix --twin ,$(HANDOFF_ECO_TWINS)) --built-after $(ECO)/14_final.odb:$(TOP_VIEWS) \
	    --database $(ECO)/14_final.odb $(foreach level,$(LEVELS),--database build/$(level)/6_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(corner):$(ECO)/views/ofec_top.$(corner).arrival)

handoff: $(HANDOFF_ECO)/manifest.txt
