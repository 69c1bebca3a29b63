# scan shift through every chain of each level, and the four-state reset run of the top, released and
# after the ECO

SCAN_LEVELS := ofec_lane ofec_gearbox ofec_top
RESET_VIEWS := rtl netlist
RESET_ECO := RESETX_DESIGN=designs/ofec_top_eco.json RESETX_TOP_NETLIST=build/eco/14_final.v \
    RESETX_WORK=build/checks/reset_x_eco

.PHONY: scan-check reset-check reset-check-eco $(addprefix scan-check-,$(SCAN_LEVELS)) \
        $(addprefix reset-check-,$(RESET_VIEWS)) $(addprefix reset-check-eco-,$(RESET_VIEWS))

scan-check: $(addprefix scan-check-,$(SCAN_LEVELS))

$(addprefix scan-check-,$(SCAN_LEVELS)): scan-check-%:
	tests/scan/run.sh $*

reset-check: $(addprefix reset-check-,$(RESET_VIEWS))

$(addprefix reset-check-,$(RESET_VIEWS)): reset-check-%:
	tests/reset_x/run.sh $*

reset-check-eco: $(addprefix reset-check-eco-,$(RESET_VIEWS))

reset-check-rtl reset-check-eco-rtl: release-sources

$(addprefix reset-check-eco-,$(RESET_VIEWS)): reset-check-eco-%:
	$(RESET_ECO) tests/reset_x/run.sh $*
