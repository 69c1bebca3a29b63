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

$(ECO)/1_synth.v: $(ECO_SRC)/.applied $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(ECO_RTL))
