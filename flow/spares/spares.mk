# release 1.2: spare groups added to the released layouts of every level, the partitions from release 1.0 and
# the top from release 1.1, each in build/spares/LEVEL

SPARES := build/spares
SPARE_LEVELS := ofec_lane ofec_gearbox ofec_top
SPARE_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_COMMON := flow/spares/group.toml flow/spares/defdata.py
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

# pictures of each level with its spare cells in red
$(foreach level,$(SPARE_LEVELS),$(SPARES)/$(level)/spares.png): $(SPARES)/%/spares.png: $(SPARES)/%/sites.tcl \
    flow/eco/region_map.py
	awk '/^    \{spare_g/ {print substr($$1, 2)}' $(SPARES)/$*/sites.tcl > $(SPARES)/$*/spare_cells.txt
	$(PYTHON_EXE) flow/eco/region_map.py $(SPARES)/$*/$(if $(filter ofec_top,$*),14_final,6_final).def \
	    $(SPARES)/$*/spare_cells.txt $@ $(SPARE_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef > $(SPARES)/$*/picture.log 2>&1
$(foreach level,$(TOP_PARTITIONS),$(SPARES)/$(level)/spares.png): $(SPARES)/%/spares.png: $(SPARES)/%/6_final.def
$(SPARES)/ofec_top/spares.png: $(SPARES)/ofec_top/14_final.def

# spare figures of release 1.2 at every level: counts, share and reach against the plan
SPARE_FIGURE_LEFS := $(SPARE_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef
spare_final = $(SPARES)/$(1)/$(if $(filter ofec_top,$(1)),14_final,6_final).def

.PHONY: spare-figures $(addprefix spare-figures-,$(SPARE_LEVELS))
spare-figures: $(addprefix spare-figures-,$(SPARE_LEVELS))

$(addprefix spare-figures-,$(SPARE_LEVELS)): spare-figures-%:
	@mkdir -p build/checks/spares
	python3 signoff/spares/spares.py --plan flow/spares/$*.toml --group flow/spares/group.toml \
	    --def $(call spare_final,$*) --lef $(SPARE_FIGURE_LEFS) --out build/checks/spares/$*.txt
