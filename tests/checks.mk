# scan shift through every chain of each level, and the four-state reset run of the top

SCAN_LEVELS := ofec_lane ofec_gearbox ofec_top
RESET_VIEWS := rtl netlist

.PHONY: scan-check reset-check $(addprefix scan-check-,$(SCAN_LEVELS)) $(addprefix reset-check-,$(RESET_VIEWS))

scan-check: $(addprefix scan-check-,$(SCAN_LEVELS))

$(addprefix scan-check-,$(SCAN_LEVELS)): scan-check-%:
	tests/scan/run.sh $*

reset-check: $(addprefix reset-check-,$(RESET_VIEWS))

$(addprefix reset-check-,$(RESET_VIEWS)): reset-check-%:
	tests/reset_x/run.sh $*
