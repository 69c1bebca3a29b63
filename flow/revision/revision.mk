# Release 1.3: the REVISION register made in metal alone from spare cells of release 1.2's top, on the
# partitions of release 1.2, in build/revision

REVISION := build/revision
REVISION_START := $(SPARES)/ofec_top/14_final
REVISION_LEFS := $(SPARE_CELL_LEFS)
REVISION_ENV := REVISION_BUILD=$(REVISION) REVISION_START=$(REVISION_START).odb \
    REVISION_MACRO_LEFS="$(SPARE_PARTITION_LEFS)"

.PHONY: revision revision-final
revision: $(REVISION)/ofec_top.gds $(REVISION)/revision.png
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
