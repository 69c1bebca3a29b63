# Release 1.3: the REVISION register. The patches in eco/revision/ are applied to a copy of release 1.1's
# patched sources (build/eco/src, which release 1.2 shares) under build/revision/src, so that release 1.1's
# copy stays as it is.

REVISION := build/revision
REVISION_SRC := $(REVISION)/src
REVISION_PATCHES := $(sort $(wildcard eco/revision/*.patch))
REVISION_BASE_FILES = $(shell find $(ECO_SRC) -type f -not -path '*/__pycache__/*' -not -name .applied | sort)

.PHONY: revision-sources revision-synth revision-bench revision-simulate revision-mutants
revision-sources: $(REVISION_SRC)/.applied

# The copy is made again whenever the hash of release 1.1's copy or of a patch changes.
$(REVISION)/sources.hash: $(ECO_SRC)/.applied FORCE
	@$(call stamp,$@,$(REVISION_BASE_FILES) $(REVISION_PATCHES) eco/revision/sources.mk)

$(REVISION_SRC)/.applied: $(REVISION)/sources.hash
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(REVISION_SRC)/
	find $(REVISION_SRC) -name __pycache__ -prune -exec rm -rf {} +
	set -e; for patch in $(REVISION_PATCHES); do patch -s -p1 -d $(REVISION_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

# the patched RTL, synthesized as release 1.1's is
REVISION_RTL = $(patsubst rtl/%,$(REVISION_SRC)/rtl/%,$(TOP_RTL))

revision-synth: $(REVISION)/1_synth.v

$(REVISION)/rtl.hash: $(REVISION_SRC)/.applied FORCE
	@$(call stamp,$@,$(REVISION_RTL))

$(REVISION)/1_synth.v: $(REVISION)/rtl.hash $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(REVISION_RTL))

# The top-level bench of release 1.3 at RTL, in build/revision_bench: every run of its design description
# in Verilator, or the runs named by REVISION_RUNS. revision-simulate runs them in the project's simulator.
REVISION_RUNS ?=

revision-bench: revision-sources
	eco/revision/bench.sh $(REVISION_RUNS)

revision-simulate: revision-sources
	eco/revision/bench.sh --simulator project $(or $(REVISION_RUNS),revision)

# each mutant of the REVISION logic against the revision run
revision-mutants: revision-sources
	python3 eco/revision/mutants.py
