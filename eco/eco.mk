# Release 1.1: the counters restart at each snapshot and saturate, made as an ECO on the released top.
# The released sources stay as they are. The patches in eco/ are applied to a copy of rtl/, tb/, model/
# and tests/ under build/eco/src, which the patched RTL's synthesis, the ECO's sign-off configuration and
# its benches read.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TREES := rtl tb model tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# The copy is made again whenever the hash of the released trees or of a patch changes.
$(ECO)/sources.hash: FORCE
	@$(call stamp,$@,$(ECO_TREE_FILES) $(ECO_PATCHES) eco/eco.mk)

$(ECO_SRC)/.applied: $(ECO)/sources.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	set -e; for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

# the patched RTL, synthesized as the top is, with the partitions as black boxes
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# Synthesis follows the hash of the patched RTL, so that a change to the benches or the model leaves it.
$(ECO)/rtl.hash: $(ECO_SRC)/.applied FORCE
	@$(call stamp,$@,$(ECO_RTL))

$(ECO)/1_synth.v: $(ECO)/rtl.hash $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(ECO_RTL))

# the new cones of the counters' registers, from the patched RTL's netlist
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
