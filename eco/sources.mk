# ============================================================================
# sources.mk    Patched copy of the sources of an ECO design
# ============================================================================

# Revision A's RTL and the locked testbench and model stay as they are. An
# ECO design reads a copy of them with the patches of eco/ applied, and its
# design file names that copy, so the copy lies at a fixed path in the
# design's own build folder whatever BUILD says.
ECO_SOURCE_DIR   := build/$(DESIGN)/source
ECO_SOURCE_STAMP := build/$(DESIGN)/source.sha
ECO_PATCHES      := eco/rtl.patch eco/model.patch eco/testbench.patch
PATCH_VERSION     = $(shell patch --version | head -n 1)

# ----------------------------------------------------------------------------
# Files of the copy
# ----------------------------------------------------------------------------

ECO_BENCH := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); \
  print(" ".join(d["bench"]["files"] + [d["model"]]))')

ECO_OUTSIDE := $(filter-out $(ECO_SOURCE_DIR)/%,$(RTL) $(ECO_BENCH))
ifneq ($(ECO_OUTSIDE),)
  $(error $(DESIGN_FILE) names sources outside $(ECO_SOURCE_DIR): $(ECO_OUTSIDE))
endif

ECO_SOURCES   := $(sort $(RTL) $(ECO_BENCH))
ECO_ORIGINALS := $(patsubst $(ECO_SOURCE_DIR)/%,%,$(ECO_SOURCES))

# ----------------------------------------------------------------------------
# Copy and patches
# ----------------------------------------------------------------------------

$(ECO_SOURCE_STAMP): FORCE
	$(call content_stamp,$(ECO_ORIGINALS) $(ECO_PATCHES) eco/sources.mk,$(ECO_SOURCES) $(PATCH_VERSION))

# Every patch must apply exactly as written. Rejects, fuzz and offsets fail
# the copy, as does any line of patch's output but the files it names,
# because a hunk that lands elsewhere means that revision A's text moved
# under the patch. The old copy goes first, so that a failed patch leaves
# nothing for the sign-off command to read.
$(ECO_SOURCES) &: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR).new
	for file in $(ECO_ORIGINALS); do install -D -m 644 $$file $(ECO_SOURCE_DIR).new/$$file; done
	@for patch in $(ECO_PATCHES); do \
	  status=0; \
	  output=$$(patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SOURCE_DIR).new < $$patch 2>&1) || status=$$?; \
	  printf '%s\n' "$$output" | sed "s|^|$$patch: |"; \
	  unexpected=$$(printf '%s\n' "$$output" | grep -v '^patching file ' || true); \
	  if [ $$status -ne 0 ] || [ -n "$$unexpected" ]; then \
	    echo "$$patch does not apply exactly to $(ECO_SOURCE_DIR) (patch exit $$status)"; exit 1; \
	  fi; \
	done
	mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

# ----------------------------------------------------------------------------
# Readers of the copy
# ----------------------------------------------------------------------------

# The stamps of synthesis and of the equivalence jobs hash the copy, and
# the sign-off command reads it through the design file
$(SYNTH_DIR)/inputs.sha $(EQ_DIR)/synth.sha $(EQ_DIR)/layout.sha $(EQ_DIR)/final.sha: $(ECO_SOURCES)
bench bench-probes ci-function signoff-design: $(ECO_SOURCES)

clean::
	rm -rf $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR).new $(ECO_SOURCE_STAMP)
