# Sources of every release. rtl/, tb/, model/ and tests/ are release 1.3's. The earlier releases are built
# from copies under build/sources that reverse patches make from them: release 1.1's (which release 1.2
# shares) by eco/revision/reverse.patch, and release 1.0's from that by eco/reverse.patch. Each copy, and
# the project's sources, must equal the committed manifest of its release.

SOURCES := build/sources
ECO_SRC := $(SOURCES)/1.1
BASE_SRC := $(SOURCES)/1.0
RELEASE_TREES := rtl tb model tests
RELEASE_TREE_FILES = $(shell find $(RELEASE_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)
RELEASE_MANIFESTS := releases/1.0.sha256 releases/1.1.sha256 releases/1.3.sha256

# files that the partitions read, which must be the same in every release
PARTITION_SOURCES := $(shell python3 -c 'import json; print(" ".join(sorted({file for name in ("ofec_lane", "ofec_gearbox") \
    for file in json.load(open(f"designs/{name}_spares.json"))["files"]})))')

.PHONY: release-sources release-check release-manifest-1.3 release-patch-1.1

release-sources: $(BASE_SRC)/.made

# A copy is made again whenever the hash of the project's sources, a reverse patch or a manifest changes.
$(SOURCES)/1.1.hash: FORCE
	@$(call stamp,$@,$(RELEASE_TREE_FILES) eco/revision/reverse.patch releases/1.1.sha256 releases/manifest.py)

$(ECO_SRC)/.made: $(SOURCES)/1.1.hash
	python3 releases/manifest.py copy . --patch eco/revision/reverse.patch --to $(ECO_SRC) \
	    --manifest releases/1.1.sha256

$(SOURCES)/1.0.hash: $(ECO_SRC)/.made FORCE
	@$(call stamp,$@,$(SOURCES)/1.1.hash eco/reverse.patch releases/1.0.sha256 releases/manifest.py)

$(BASE_SRC)/.made: $(SOURCES)/1.0.hash
	python3 releases/manifest.py copy $(ECO_SRC) --patch eco/reverse.patch --to $(BASE_SRC) \
	    --manifest releases/1.0.sha256

# before any sign-off run: the project's sources are release 1.3's, each copy is its release's, and the
# partitions' files are the same in all three
release-check: release-sources
	python3 releases/manifest.py check . releases/1.3.sha256
	python3 releases/manifest.py check $(ECO_SRC) releases/1.1.sha256
	python3 releases/manifest.py check $(BASE_SRC) releases/1.0.sha256
	python3 releases/manifest.py same $(RELEASE_MANIFESTS) --files $(PARTITION_SOURCES)

# A change to release 1.3's own sources is written into its manifest and into the reverse patch to
# release 1.1. Make the copies before the change, then run both targets after it.
release-manifest-1.3:
	python3 releases/manifest.py write . 1.3 --out releases/1.3.sha256 --origin "rtl/, tb/, model/ and tests/"

release-patch-1.1:
	python3 releases/manifest.py check $(ECO_SRC) releases/1.1.sha256
	python3 releases/manifest.py patch . $(ECO_SRC) --out eco/revision/reverse.patch \
	    --title "Release 1.3's sources to release 1.1's: no REVISION register, and the bench and model of release 1.1."
