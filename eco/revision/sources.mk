# Release 1.3: the REVISION register. Its RTL, bench and model are the project's sources.

REVISION := build/revision
REVISION_RTL = $(TOP_RTL)

.PHONY: revision-synth revision-bench revision-simulate revision-mutants
revision-synth: $(REVISION)/1_synth.v

$(REVISION)/rtl.hash: FORCE
	@$(call stamp,$@,$(REVISION_RTL))

$(REVISION)/1_synth.v: $(REVISION)/rtl.hash $(TOP_SDCS) tools/synth.tcl $(TOP_VIEWS)
	$(call synthesize,ofec_top,$@,$(TOP_SDC),$(foreach lib,$(TOP_BLOCK_LIBS),-macro $(lib)) \
	    $(foreach block,$(TOP_PARTITIONS),-blackbox $(block)) $(REVISION_RTL))

# The top-level bench of release 1.3 at RTL, in build/revision_bench: every run of its design description
# in Verilator, or the runs named by REVISION_RUNS. revision-simulate runs them in the project's simulator.
REVISION_RUNS ?=

revision-bench:
	eco/revision/bench.sh $(REVISION_RUNS)

revision-simulate:
	eco/revision/bench.sh --simulator project $(or $(REVISION_RUNS),revision)

# each mutant of the REVISION logic against the revision run
revision-mutants:
	python3 eco/revision/mutants.py
