# Sources of every release. rtl/, tb/, model/ and tests/ are the project's. Releases 1.0 to 2.0 are built
# from copies under build/sources, each made by a reverse patch from the one after it: release 2.0's from
# the project's sources by releases/reverse-2.0.patch, release 1.3's from that by
# releases/reverse-1.3.patch, release 1.1's (which release 1.2 shares) from that by
# eco/revision/reverse.patch, and release 1.0's from that by eco/reverse.patch. Each copy must equal the
# committed manifest of its release.

SOURCES := build/sources
GRADE_SRC := $(SOURCES)/2.0
REVISION_SRC := $(SOURCES)/1.3
ECO_SRC := $(SOURCES)/1.1
BASE_SRC := $(SOURCES)/1.0
RELEASE_TREES := rtl tb model tests
RELEASE_TREE_FILES = $(shell find $(RELEASE_TREES) -type f -not -path tb/pending -not -path '*/__pycache__/*' \
    -not -name '*.pyc' | sort)
RELEASE_MANIFESTS := releases/1.0.sha256 releases/1.1.sha256 releases/1.3.sha256

# $(call release_rtl,RELEASE): the RTL of a release's top in its copy, from its manifest, package first.
# The list follows the manifest rather than rtl/, so that a file that the project adds or removes leaves
# the releases' synthesis alone.
release_rtl = $(addprefix $(SOURCES)/$(1)/,rtl/ofec_pkg.sv $(filter-out rtl/ofec_pkg.sv,$(sort \
    $(shell awk '$$2 ~ /^rtl\/[^/]*\.sv$$/ { print $$2 }' releases/$(1).sha256))))

# files that the partitions read, which must be the same in every release
PARTITION_SOURCES := $(shell python3 -c 'import json; from pathlib import Path; \
    print(" ".join(sorted({Path(file).relative_to("$(REVISION_SRC)").as_posix() for name in ("ofec_lane", "ofec_gearbox") \
    for file in json.load(open(f"designs/{name}_spares.json"))["files"]})))')

.PHONY: release-sources release-check release-patch-2.0 release-patch-1.3 release-patch-1.1 release-manifest-2.0

release-sources: $(BASE_SRC)/.made

# A copy is made again whenever the hash of the sources that it comes from, its reverse patch or its
# manifest changes.
$(SOURCES)/2.0.hash: FORCE
	@$(call stamp,$@,$(RELEASE_TREE_FILES) releases/reverse-2.0.patch releases/2.0.sha256 releases/manifest.py)

$(GRADE_SRC)/.made: $(SOURCES)/2.0.hash
	python3 releases/manifest.py copy . --patch releases/reverse-2.0.patch --to $(GRADE_SRC) \
	    --manifest releases/2.0.sha256

$(SOURCES)/1.3.hash: $(GRADE_SRC)/.made FORCE
	@$(call stamp,$@,$(SOURCES)/2.0.hash releases/reverse-1.3.patch releases/1.3.sha256 releases/manifest.py)

$(REVISION_SRC)/.made: $(SOURCES)/1.3.hash
	python3 releases/manifest.py copy $(GRADE_SRC) --patch releases/reverse-1.3.patch --to $(REVISION_SRC) \
	    --manifest releases/1.3.sha256

$(SOURCES)/1.1.hash: $(REVISION_SRC)/.made FORCE
	@$(call stamp,$@,$(SOURCES)/1.3.hash eco/revision/reverse.patch releases/1.1.sha256 releases/manifest.py)

$(ECO_SRC)/.made: $(SOURCES)/1.1.hash
	python3 releases/manifest.py copy $(REVISION_SRC) --patch eco/revision/reverse.patch --to $(ECO_SRC) \
	    --manifest releases/1.1.sha256

$(SOURCES)/1.0.hash: $(ECO_SRC)/.made FORCE
	@$(call stamp,$@,$(SOURCES)/1.1.hash eco/reverse.patch releases/1.0.sha256 releases/manifest.py)

$(BASE_SRC)/.made: $(SOURCES)/1.0.hash
	python3 releases/manifest.py copy $(ECO_SRC) --patch eco/reverse.patch --to $(BASE_SRC) \
	    --manifest releases/1.0.sha256

# before any sign-off run: each copy is its release's, and the partitions' files are the same in the three
# releases before 2.0
release-check: release-sources
	python3 releases/manifest.py check $(GRADE_SRC) releases/2.0.sha256
	python3 releases/manifest.py check $(REVISION_SRC) releases/1.3.sha256
	python3 releases/manifest.py check $(ECO_SRC) releases/1.1.sha256
	python3 releases/manifest.py check $(BASE_SRC) releases/1.0.sha256
	python3 releases/manifest.py same $(RELEASE_MANIFESTS) --files $(PARTITION_SOURCES)

# A change to the project's sources is written into the reverse patch to release 2.0. Make the copies
# before the change, then run release-patch-2.0 after it. A failed copy leaves the last checked one in place.
release-patch-2.0:
	python3 releases/manifest.py check $(GRADE_SRC) releases/2.0.sha256
	python3 releases/manifest.py patch . $(GRADE_SRC) --out releases/reverse-2.0.patch \
	    --title "The project's sources to release 2.0's."

release-patch-1.3:
	python3 releases/manifest.py check $(GRADE_SRC) releases/2.0.sha256
	python3 releases/manifest.py check $(REVISION_SRC) releases/1.3.sha256
	python3 releases/manifest.py patch $(GRADE_SRC) $(REVISION_SRC) --out releases/reverse-1.3.patch \
	    --title "Release 2.0's sources to release 1.3's."

release-patch-1.1:
	python3 releases/manifest.py check $(REVISION_SRC) releases/1.3.sha256
	python3 releases/manifest.py check $(ECO_SRC) releases/1.1.sha256
	python3 releases/manifest.py patch $(REVISION_SRC) $(ECO_SRC) --out eco/revision/reverse.patch \
	    --title "Release 1.3's sources to release 1.1's: no REVISION register, and the bench and model of release 1.1."

# at the release of 2.0, the manifest of its sources. It was written at the release, and the project's
# sources have changed since, so the target refuses to write it again.
release-manifest-2.0:
	@test ! -e releases/2.0.sha256 || { echo "MANIFEST FAIL: releases/2.0.sha256 was written at release 2.0 and is kept"; exit 1; }
	python3 releases/manifest.py write . 2.0 --out releases/2.0.sha256 --origin "rtl/, tb/, model/ and tests/"
