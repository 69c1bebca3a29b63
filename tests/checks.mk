# scan shift through every chain of each level, and the four-state reset run of the top, released and
# after the ECO, each on its release's copy of the sources

SCAN_LEVELS := ofec_lane ofec_gearbox ofec_top
RESET_VIEWS := rtl netlist
RESET_BASE := RESETX_DESIGN=designs/ofec_top.json RESETX_SOURCES=$(BASE_SRC)
RESET_ECO := RESETX_DESIGN=designs/ofec_top_eco.json RESETX_SOURCES=$(ECO_SRC) RESETX_TOP_NETLIST=build/eco/14_final.v \
    RESETX_WORK=build/checks/reset_x_eco

.PHONY: scan-check reset-check reset-check-eco $(addprefix scan-check-,$(SCAN_LEVELS)) \
        $(addprefix reset-check-,$(RESET_VIEWS)) $(addprefix reset-check-eco-,$(RESET_VIEWS))

scan-check: $(addprefix scan-check-,$(SCAN_LEVELS))

$(addprefix scan-check-,$(SCAN_LEVELS)): scan-check-%: release-sources
	SCAN_SOURCES=$(BASE_SRC) tests/scan/run.sh $*

reset-check: $(addprefix reset-check-,$(RESET_VIEWS))

$(addprefix reset-check-,$(RESET_VIEWS)): reset-check-%: release-sources
	$(RESET_BASE) tests/reset_x/run.sh $*

reset-check-eco: $(addprefix reset-check-eco-,$(RESET_VIEWS))

$(addprefix reset-check-eco-,$(RESET_VIEWS)): reset-check-eco-%: release-sources
	$(RESET_ECO) tests/reset_x/run.sh $*
