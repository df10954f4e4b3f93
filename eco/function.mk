# =============================================================================
# eco/function.mk : patched sources and bench of release 1.1
# =============================================================================

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The 1.0 sources stay as they were signed off. The fence patch is applied
# to a copy, and the copy's design description names the copy's files from
# the root, which is where the sign-off command runs.
ECO         := $(BUILD)/sf_top_eco1
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/fence_rtl.patch eco/fence_bench.patch
ECO_THREADS ?= 4
ECO_SOURCES := $(sort $(shell find rtl tb designs -type f)) scripts/run_bench.sh

ECO_SOURCE_KEY  := $(call key,$(ECO_SOURCES), \
                     $(ECO_PATCHES) $(ECO_SOURCES) eco/design_json.py eco/function.mk)
ECO_SOURCE_DONE := $(ECO)/source.$(ECO_SOURCE_KEY).done

# Top RTL of the copy, in the order of its design description, for the
# resynthesis of the top
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
export ECO_RTL

# A hunk that needs fuzz or is rejected stops the build, so the patch never
# lands on sources other than the ones it was made against.
$(ECO_SOURCE_DONE):
	@rm -f $(ECO)/source.*.done
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb designs $(ECO_SRC)/
	cp scripts/run_bench.sh $(ECO_SRC)/scripts/
	$(foreach patch,$(ECO_PATCHES),cd $(ECO_SRC) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(abspath $(patch)) && cd $(CURDIR) &&) true
	$(PYTHON) eco/design_json.py $(ECO_SRC) > $(ECO)/design.json
	@touch $@

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# 'make eco_bench' builds the patched testbench and runs all of its runs,
# the twelve of 1.0 and the fence runs.
ECO_BENCH := $(BUILD)/bench_eco1

.PHONY: eco_source eco_bench
eco_source: $(ECO_SOURCE_DONE)

eco_bench: $(ECO_SOURCE_DONE)
	cd $(ECO_SRC) && THREADS=$(ECO_THREADS) scripts/run_bench.sh $(abspath $(ECO_BENCH))
