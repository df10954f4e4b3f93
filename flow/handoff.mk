# =============================================================================
# handoff.mk : integration views of both levels and their manifest
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs and outputs
# -----------------------------------------------------------------------------
# 'make handoff' builds what is missing first, as 'make signoff' does, and
# then writes every view again from the final databases. With
# HANDOFF_STAGES empty it takes the databases as they are, so the inputs
# can also come from another build folder.
HANDOFF            ?= $(BUILD)/handoff
HANDOFF_RELEASE    ?= 1.2
HANDOFF_STAGES     ?= slice top
HANDOFF_SLICE      ?= $(SLICE)
HANDOFF_TOP        ?= $(TOP)
HANDOFF_TOP_CONFIG ?= sf_top
HANDOFF_ABSTRACT   ?= $(TOP)/abstract
HANDOFF_SIGNOFF    ?= $(BUILD)/signoff
HANDOFF_FAULT      ?= $(BUILD)/handoff_fault
HANDOFF_THREADS    ?= 4

HANDOFF_LEVELS  := sf_slice sf_top
HANDOFF_CONFIGS := sf_slice sf_top
HANDOFF_CORNERS := SS TT FF
handoff_input    = $(if $(filter sf_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_SLICE))
handoff_config   = $(if $(filter sf_top,$(1)),$(HANDOFF_TOP_CONFIG),$(1))
handoff_corner   = $(lastword $(subst _, ,$(1)))
handoff_level    = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))
abstract_corner  = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

HANDOFF_LIBERTY  := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff_liberty_$(level)_$(corner)))
HANDOFF_PHYSICAL := $(foreach level,$(HANDOFF_LEVELS),handoff_physical_$(level))

# Runs one view session with its log, and shows the end of the log if it
# fails
define handoff_session
	@echo "== handoff $(1)"
	@start=$$(date +%s); \
	  $(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -n 40 $(HANDOFF)/logs/$(1).log; exit 1; }; \
	  echo "   $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff handoff_folder handoff_copies $(HANDOFF_LIBERTY) $(HANDOFF_PHYSICAL)

# -----------------------------------------------------------------------------
# Folder
# -----------------------------------------------------------------------------
# The folder is emptied first, so that no view of an earlier hand-off stays
# beside the new ones.
handoff_folder: $(HANDOFF_STAGES)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc signoff logs work)

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
# The top's GDS already holds the slice's GDS. The fakeram macros stay
# empty cells in both, because the kit has no layout for them.
handoff_copies: handoff_folder
	$(foreach level,$(HANDOFF_LEVELS), \
	  cp $(call handoff_input,$(level))/6_final.gds  $(HANDOFF)/gds/$(level).gds && \
	  cp $(call handoff_input,$(level))/6_final.v    $(HANDOFF)/netlist/$(level).v && \
	  cp $(call handoff_input,$(level))/6_final.spef $(HANDOFF)/spef/$(level).spef && \
	  cp constraints/$(level)_func.sdc constraints/$(level)_shift.sdc $(HANDOFF)/sdc/ && \
	  cp $(HANDOFF_SIGNOFF)/$(call handoff_config,$(level))/report.json $(HANDOFF)/signoff/$(level).report.json &&) true

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# One session a level and corner, in functional mode. The top times its
# slices by the slice models that it was built and signed off with.
$(HANDOFF_LIBERTY): handoff_liberty_%: handoff_folder
	$(call handoff_session,liberty_$*, \
	  THREADS=$(HANDOFF_THREADS) DESIGN=$(call handoff_level,$*) CORNER=$(call handoff_corner,$*) \
	  DB=$(call handoff_input,$(call handoff_level,$*))/6_final.odb \
	  SPEF=$(call handoff_input,$(call handoff_level,$*))/6_final.spef \
	  SDC=constraints/$(call handoff_level,$*)_func.sdc \
	  $(if $(filter sf_top,$(call handoff_level,$*)),BLOCK_LIB=$(HANDOFF_ABSTRACT)/sf_slice_$(call abstract_corner,$(call handoff_corner,$*)).lib) \
	  OUT=$(HANDOFF)/lib/$*.lib openroad -no_init -exit flow/handoff/liberty.tcl)

# -----------------------------------------------------------------------------
# Abstracts and power-pin netlists
# -----------------------------------------------------------------------------
# The top's supply straps on M8 and M9 stay open in its abstract as pins.
$(HANDOFF_PHYSICAL): handoff_physical_%: handoff_folder
	$(call handoff_session,physical_$*, \
	  THREADS=$(HANDOFF_THREADS) DB=$(call handoff_input,$*)/6_final.odb \
	  LEF=$(HANDOFF)/lef/$*.lef NETLIST=$(HANDOFF)/work/$*_pg.v \
	  $(if $(filter sf_top,$*),SUPPLY_LAYERS="M8 M9") \
	  openroad -no_init -exit flow/handoff/physical.tcl)

# -----------------------------------------------------------------------------
# Block netlist and manifest
# -----------------------------------------------------------------------------
# The slice's module comes first, so that a reader that wants modules
# declared before use takes the file as it is.
handoff: handoff_copies $(HANDOFF_LIBERTY) $(HANDOFF_PHYSICAL)
	cat $(HANDOFF)/work/sf_slice_pg.v $(HANDOFF)/work/sf_top_pg.v > $(HANDOFF)/netlist/sf_block_pg.v
	rm -rf $(HANDOFF)/work
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF) --release $(HANDOFF_RELEASE) \
	  --database sf_slice=$(HANDOFF_SLICE)/6_final.odb --database sf_top=$(HANDOFF_TOP)/6_final.odb \
	  --configuration sf_top=$(HANDOFF_TOP_CONFIG) \
	  $(foreach config,$(HANDOFF_CONFIGS),--signoff $(config)=$(HANDOFF_SIGNOFF)/$(config)) \
	  --slice-models $(HANDOFF_ABSTRACT)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF)/manifest.json

# The check's planted faults, on a copy of the hand-off
.PHONY: handoff_fault
handoff_fault:
	PYTHON=$(PYTHON) tests/handoff_fault.sh $(HANDOFF) $(HANDOFF_FAULT)
