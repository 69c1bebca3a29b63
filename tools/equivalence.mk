# equivalence of each level's last netlist with its RTL

EQUIVALENCE_LEVELS := ofec_lane ofec_gearbox ofec_top
EQUIVALENCE_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(EQUIVALENCE_LIB_DIR)/fakeregfile_128x64.lib

# sources as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

ofec_lane_EQUIVALENCE_FOLDER ?= build/ofec_lane/equivalence
ofec_lane_EQUIVALENCE_NETLIST ?= build/ofec_lane/ofec_lane.v
ofec_lane_EQUIVALENCE_STAGES ?= build/ofec_lane/stages
ofec_lane_EQUIVALENCE_RTL ?= $(call design_files,ofec_lane)
ofec_lane_EQUIVALENCE_BOXES :=

ofec_gearbox_EQUIVALENCE_FOLDER ?= build/ofec_gearbox/equivalence
ofec_gearbox_EQUIVALENCE_NETLIST ?= build/ofec_gearbox/ofec_gearbox.v
ofec_gearbox_EQUIVALENCE_STAGES ?= build/ofec_gearbox/stages
ofec_gearbox_EQUIVALENCE_RTL ?= $(call design_files,ofec_gearbox)
ofec_gearbox_EQUIVALENCE_BOXES :=

ofec_top_EQUIVALENCE_FOLDER ?= build/top/equivalence
ofec_top_EQUIVALENCE_NETLIST ?= build/top/ofec_top.v
ofec_top_EQUIVALENCE_LAYOUT ?= build/top/9_repair.odb
ofec_top_EQUIVALENCE_STAGES ?= build/top/stages
ofec_top_EQUIVALENCE_RTL ?= $(call design_files,ofec_top)
ofec_top_EQUIVALENCE_BOXES := ofec_lane ofec_gearbox


# The top's flow leaves its last stage as a layout database only, so its netlist is written from that.
build/top/ofec_top.v: $(ofec_top_EQUIVALENCE_LAYOUT) tools/equivalence/netlist.tcl
	LAYOUT=$< NETLIST=$@ $(LAYPNR) -exit tools/equivalence/netlist.tcl > build/top/netlist.log 2>&1

# The check refuses inputs reached through the build link and inputs in its own folder, so it runs in the
# real folder and reads everything from inputs/ below it. The stage netlists of the top name the partitions
# without defining them, so each gets the box definitions appended.
define equivalence_rules
.PHONY: $(1)-equivalence
$(1)-equivalence: $$($(1)_EQUIVALENCE_NETLIST) tools/equivalence/$(1).yaml tools/equivalence/drop_ports.py
	rm -rf $$($(1)_EQUIVALENCE_FOLDER)
	mkdir -p $$($(1)_EQUIVALENCE_FOLDER)/inputs/stages
	$$(call reference,$(1),$$($(1)_EQUIVALENCE_FOLDER)/inputs/reference.v,$$(foreach lib,$$(EQUIVALENCE_LIBS),--lib $$(lib)) \
	    $$(foreach box,$$($(1)_EQUIVALENCE_BOXES),--blackbox $$(box)) --remove-port scan_out \
	    --findings $$($(1)_EQUIVALENCE_FOLDER)/inputs/findings.txt $$($(1)_EQUIVALENCE_RTL))
	python3 tools/equivalence/drop_ports.py $$< $$($(1)_EQUIVALENCE_FOLDER)/inputs/netlist.v --top $(1) --port scan_out
	cp $$($(1)_EQUIVALENCE_STAGES)/* $$($(1)_EQUIVALENCE_FOLDER)/inputs/stages/
	$$(if $$($(1)_EQUIVALENCE_BOXES),for stage in $$($(1)_EQUIVALENCE_FOLDER)/inputs/stages/*.v; do \
	    cat $$($(1)_EQUIVALENCE_FOLDER)/inputs/reference.v.boxes >> $$$$stage; done)
	sed 's|@LIB_DIR@|$$(EQUIVALENCE_LIB_DIR)|g' tools/equivalence/$(1).yaml > $$($(1)_EQUIVALENCE_FOLDER)/job.yaml
	$$(call equivalence,$$$$(realpath $$($(1)_EQUIVALENCE_FOLDER)),job.yaml)
endef
$(foreach level,$(EQUIVALENCE_LEVELS),$(eval $(call equivalence_rules,$(level))))

.PHONY: equivalence
equivalence: $(foreach level,$(EQUIVALENCE_LEVELS),$(level)-equivalence)
