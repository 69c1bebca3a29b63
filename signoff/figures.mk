# flat timing across both levels, and the clock, area and floorplan figures of its slow functional session

FLAT_OUT ?= build/flat
FLAT_OPTIONS ?=

.PHONY: flat-timing figures

flat-timing:
	python3 signoff/flat/flat.py --out $(FLAT_OUT) $(FLAT_OPTIONS)

# reads the sessions of the last flat-timing run, and fails if a layout is newer
figures:
	python3 signoff/figures/figures.py --flat $(FLAT_OUT)
