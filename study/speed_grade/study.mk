# speed grade study: release 1.3 (runs SP2 and SR2) timed at a faster clk, in build/study/PERIOD

SPEED_PERIODS := 941 889 833
speed_study = mkdir -p build/study/$(1) && { python3 study/speed_grade/study.py $(1) > build/study/$(1)/study.txt; \
    code=$$?; cat build/study/$(1)/study.txt; test $$code = 0; }

.PHONY: speed-study speed-study-constraints $(addprefix speed-study-,$(SPEED_PERIODS))

# The periods run one after another, since each already runs two timing sessions at once.
speed-study:
	status=0; for period in $(SPEED_PERIODS); do $(call speed_study,$$period) || status=1; done; exit $$status

$(addprefix speed-study-,$(SPEED_PERIODS)): speed-study-%:
	$(call speed_study,$*)

speed-study-constraints:
	python3 study/speed_grade/constraints.py $(SPEED_PERIODS)
