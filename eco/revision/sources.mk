# Release 1.3: the REVISION register, from release 1.3's copy of the sources (releases/sources.mk)

REVISION := build/revision
REVISION_RTL = $(call release_rtl,1.3)

.PHONY: revision-synth revision-bench revision-simulate revision-mutants
revision-synth: $(REVISION)/1_synth.v

$(REVISION)/rtl.hash: $(REVISION_SRC)/.made FORCE
	@$(call stamp,$@,$(REVISION_RTL))

$(REVISION)/1_synth.v: $(REVISION)/rtl.hash $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(REVISION_RTL))

# The top-level bench of release 1.3 at RTL, in build/revision_bench: every run of its design description
# in Verilator, or the runs named by REVISION_RUNS. revision-simulate runs them in the project's simulator.
REVISION_RUNS ?=
REVISION_BENCH := --design designs/ofec_top_revision.json --sources $(REVISION_SRC)

revision-bench: release-sources
	eco/revision/bench.sh $(REVISION_BENCH) $(REVISION_RUNS)

revision-simulate: release-sources
	eco/revision/bench.sh $(REVISION_BENCH) --simulator project $(or $(REVISION_RUNS),revision)

# each mutant of the REVISION logic against the revision run
revision-mutants: release-sources
	python3 eco/revision/mutants.py $(REVISION_BENCH)
