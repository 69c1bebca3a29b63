# synthesis, placement and route, simulation and equivalence, one command line each

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# $(call synthesize,TOP,NETLIST,SDC,OPTIONS AND SOURCES)
synthesize = $(GATESYN) --run-record $(dir $(2))synth_record.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(dir $(2))synth.log 2>&1

# repair on extracted wires, sourced by the route stage
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl

# hold repair alone on extracted wires, sourced by the grade's shift-mode ECO stage of the top
export ROUTED_HOLD_HOOK := tools/routed_hold_repair.tcl

# the top's layout settings that only laypnr has, sourced by flow/top/setup.tcl
export TOP_LAYOUT_HOOK := tools/top_layout.tcl

# $(call layout,LEVEL,SDC,SCRIPT,LOG): one stage script on the level's folder build/LEVEL
layout = LEVEL=$(1) BUILD=build/$(1) SDC=$(2) $(LAYPNR) -exit $(3) > $(4) 2>&1

# $(call layout_in,LEVEL,FOLDER,SDC,SCRIPT,LOG): the same on a folder of its own
layout_in = LEVEL=$(1) BUILD=$(2) SDC=$(3) $(LAYPNR) -exit $(4) > $(5) 2>&1

# $(call reference,TOP,FILE,OPTIONS AND SOURCES): the RTL as the equivalence reference
reference = $(GATESYN) ref --top $(1) -o $(2) $(3)

# $(call equivalence,FOLDER,JOB): run in the real folder that holds the job, inputs one folder below
equivalence = cd $(1) && $(EQCHECK) --config $(2)

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)
