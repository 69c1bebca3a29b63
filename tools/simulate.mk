# gate-level and four-state runs of the checks in tests/, and a netlist written from a layout stage
# usage: make -f tools/simulate.mk simulation FILES=LIST TOP=MODULE LOG=FILE
#        make -f tools/simulate.mk stage-netlist LAYOUT=ODB NETLIST=FILE

include tools/tools.mk

SIMULATION_THREADS ?= 4
SIMULATION_SEED ?= 1

# The kit's cell models run without their specify blocks, and the netlists carry no timescale.
simulation_options = -nospecify --timescale 1ns/1ps --threads $(SIMULATION_THREADS)

.PHONY: simulation stage-netlist

simulation:
	$(call simulate,$(FILES),$(TOP),$(SIMULATION_SEED)) $(simulation_options) > $(LOG) 2>&1

stage-netlist:
	LAYOUT=$(LAYOUT) NETLIST=$(NETLIST) $(LAYPNR) -exit tools/equivalence/netlist.tcl > $(basename $(NETLIST)).log 2>&1
