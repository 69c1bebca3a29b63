# Hand-off of the grade: the views of its three levels from their routed databases, the top's one corner a
# session, with a manifest of their own. The top is the one built from the project's sources, which since
# release 2.0 has the changed register block; release 2.0's own top is built by make top_1200_2.0-gds.
# make handoff-2.0 writes the top's views in the top's flow and then the folder; each GDS is streamed a
# second time from the same inputs. The rules repeat the shape of those of releases 1.0 to 1.3, whose make
# files stay as released (their hand-offs were built again byte for byte in run V10), with the grade's
# folders and constraint names.
HANDOFF_GRADE := build/handoff_2.0
HANDOFF_GRADE_CHECK := build/handoff_2.0_check
HANDOFF_GRADE_FILES :=

# $(call grade_handoff_copy,LEVEL,FILE,SOURCE)
define grade_handoff_copy
$(HANDOFF_GRADE)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_GRADE_FILES += $(HANDOFF_GRADE)/$(1)/$(2)
endef

# The mode constraints are handed off under the level's name, with the files that they source inlined.
define grade_handoff_sdc
$(HANDOFF_GRADE)/$(1)/$(1).$(2).sdc: constraints/$(1)_$(GRADE).$(2).sdc constraints/$(1)_$(GRADE).sdc flow/sdc_copy.tcl
	@mkdir -p $$(@D)
	tclsh flow/sdc_copy.tcl constraints/$(1)_$(GRADE).$(2).sdc $$@
HANDOFF_GRADE_FILES += $(HANDOFF_GRADE)/$(1)/$(1).$(2).sdc
endef

# $(call grade_handoff_level,LEVEL,GDS,LEF,LIB STEM,NETLIST,SPEF)
define grade_handoff_level
$(eval $(call grade_handoff_copy,$(1),$(1).gds,$(2)))
$(eval $(call grade_handoff_copy,$(1),$(1).lef,$(3)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call grade_handoff_copy,$(1),$(1).$(corner).lib,$(4).$(corner).lib)))
$(eval $(call grade_handoff_copy,$(1),$(1).v,$(5)))
$(eval $(call grade_handoff_copy,$(1),$(1).spef,$(6)))
$(foreach mode,func shift,$(eval $(call grade_handoff_sdc,$(1),$(mode))))
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_handoff_level,$(level),build/$(level)_$(GRADE)/6_final.gds,\
    build/$(level)_$(GRADE)/$(level).lef,build/$(level)_$(GRADE)/$(level),build/$(level)_$(GRADE)/$(level).v,\
    build/$(level)_$(GRADE)/6_final.spef)))
$(eval $(call grade_handoff_level,ofec_top,$(GRADE_TOP)/ofec_top.gds,$(GRADE_TOP)/ofec_top.lef,\
    $(GRADE_TOP)/ofec_top,$(GRADE_TOP)/14_final.v,$(GRADE_TOP)/14_final.spef))

# second streams, after the first and from the same inputs: the top with the copies of the partitions'
# abstracts that its flow read
GRADE_TOP_VIEW_LEFS := $(foreach level,$(GRADE_LEVELS),$(GRADE_TOP)/views/$(level).lef)
GRADE_BLOCK_GDS := $(foreach level,$(GRADE_LEVELS),build/$(level)_$(GRADE)/6_final.gds)
$(HANDOFF_GRADE_CHECK)/ofec_top.gds: $(GRADE_TOP)/14_final.def flow/top/stream.py flow/stream_gds.py \
    $(GRADE_TOP_VIEW_LEFS) $(GRADE_BLOCK_GDS) | $(GRADE_TOP)/ofec_top.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/top/stream.py -rd def_file=$(GRADE_TOP)/14_final.def -rd gds_file=$@ \
	    -rd block_lefs="$(GRADE_TOP_VIEW_LEFS)" -rd block_gds="$(GRADE_BLOCK_GDS)" \
	    > $(HANDOFF_GRADE_CHECK)/ofec_top.log 2>&1

$(foreach level,$(GRADE_LEVELS),$(HANDOFF_GRADE_CHECK)/$(level).gds): $(HANDOFF_GRADE_CHECK)/%.gds: \
    build/%_$(GRADE)/6_final.def flow/gds.py flow/stream_gds.py | build/%_$(GRADE)/6_final.gds
	@mkdir -p $(@D)
	klayout -zz -r flow/gds.py -rd def_file=build/$*_$(GRADE)/6_final.def -rd gds_file=$@ \
	    > $(HANDOFF_GRADE_CHECK)/$*.log 2>&1

HANDOFF_GRADE_TWINS := $(foreach level,ofec_top $(GRADE_LEVELS),\
    $(HANDOFF_GRADE)/$(level)/$(level).gds:$(HANDOFF_GRADE_CHECK)/$(level).gds)
HANDOFF_GRADE_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_TOP)/views/ofec_top.$(corner).arrival)

$(HANDOFF_GRADE)/manifest.txt: flow/handoff_manifest.py $(HANDOFF_GRADE_FILES) \
    $(subst :, ,$(HANDOFF_GRADE_TWINS)) $(HANDOFF_GRADE_ARRIVALS)
	python3 flow/handoff_manifest.py --folder $(HANDOFF_GRADE) --out $@ \
	    $(addprefix --expect ,$(HANDOFF_GRADE_FILES)) $(addprefix --twin ,$(HANDOFF_GRADE_TWINS)) \
	    $(foreach level,$(GRADE_LEVELS),--built-after $(GRADE_TOP)/14_final.odb:build/$(level)_$(GRADE)/$(level).lef) \
	    --database $(GRADE_TOP)/14_final.odb \
	    $(foreach level,$(GRADE_LEVELS),--database build/$(level)_$(GRADE)/6_final.odb) \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(corner):$(GRADE_TOP)/views/ofec_top.$(corner).arrival)

.PHONY: handoff-2.0
handoff-2.0:
	$(MAKE) ofec_lane_$(GRADE)-views ofec_gearbox_$(GRADE)-views ofec_lane_$(GRADE)-gds ofec_gearbox_$(GRADE)-gds
	$(MAKE) top_$(GRADE)-gds top_$(GRADE)-views
	$(MAKE) $(HANDOFF_GRADE)/manifest.txt
