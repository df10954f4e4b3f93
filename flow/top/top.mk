# =============================================================================
# top.mk : top-level stages from the slice abstract to placement
# =============================================================================

TOP_SDC ?= constraints/sf_top_func.sdc

# -----------------------------------------------------------------------------
# Slice abstract
# -----------------------------------------------------------------------------
# The top is built on views of the routed slice. 'make
# SLICE_ABSTRACT_FROM=place top_place' takes the placed one for early trials.
SLICE_ABSTRACT_FROM ?= final
ifeq ($(SLICE_ABSTRACT_FROM),final)
SLICE_ABSTRACT_DB    := $(SLICE)/6_final.odb
SLICE_ABSTRACT_STAMP := $(SLICE)/final.$(SLICE_FINAL_KEY).done
SLICE_ABSTRACT_BASE  := $(SLICE_FINAL_KEY)
else
SLICE_ABSTRACT_DB    := $(SLICE)/4_place.odb
SLICE_ABSTRACT_STAMP := $(SLICE)/place.$(SLICE_PLACE_KEY).done
SLICE_ABSTRACT_BASE  := $(SLICE_PLACE_KEY)
endif

ABSTRACT := $(TOP)/abstract
TOP_ABSTRACT_KEY := $(call key,$(SLICE_ABSTRACT_BASE) $(SLICE_ABSTRACT_FROM) $(OPENROAD_VERSION), \
                      flow/top/abstract.tcl $(COMMON_TCL) flow/common/rc.tcl $(SLICE_SDC) $(SIGNOFF_SDC) \
                      $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

# Each corner is written in a session of its own.
abstract_session = SLICE_DB=$(SLICE_ABSTRACT_DB) SLICE_SDC=$(SLICE_SDC) OUT_DIR=$(ABSTRACT) \
                   CORNER=$(1) openroad -no_init -exit flow/top/abstract.tcl

$(TOP)/abstract.$(TOP_ABSTRACT_KEY).done: $(SLICE_ABSTRACT_STAMP)
	$(call run_stage,sf_top slice abstract,$(TOP)/logs/1_abstract.log,$(TOP)/abstract, \
	  { LEF_OUT=$(ABSTRACT)/sf_slice.lef $(call abstract_session,slow) && \
	    $(call abstract_session,typical) && \
	    $(call abstract_session,fast); })

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------
TOP_VIEWS := SLICE_LEF=$(ABSTRACT)/sf_slice.lef \
             SLICE_LIB_SS=$(ABSTRACT)/sf_slice_slow.lib SLICE_LIB_FF=$(ABSTRACT)/sf_slice_fast.lib

TOP_FLOORPLAN_KEY := $(call key,$(TOP_SYNTH_KEY) $(TOP_ABSTRACT_KEY) $(THREADS) $(OPENROAD_VERSION), \
                       flow/top/floorplan.tcl flow/top/synchronizers.tcl $(COMMON_TCL) \
                       $(PLATFORM_DIR)/openRoad/make_tracks.tcl)
TOP_PDN_KEY       := $(call key,$(TOP_FLOORPLAN_KEY), \
                       flow/top/pdn.tcl $(COMMON_TCL) signoff/sf_top.bumps.toml)
TOP_PLACE_KEY     := $(call key,$(TOP_PDN_KEY) $(TOP_SDC), \
                       flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/synchronizers.tcl $(TIMING_TCL) $(TOP_SDC) $(SIGNOFF_SDC) \
                       $(PLATFORM_DIR)/setRC.tcl)
TOP_PICTURE_KEY   := $(call key,$(TOP_PLACE_KEY), \
                       flow/common/picture.tcl)

$(TOP)/floorplan.$(TOP_FLOORPLAN_KEY).done: $(TOP)/synth.$(TOP_SYNTH_KEY).done \
                                            $(TOP)/abstract.$(TOP_ABSTRACT_KEY).done
	$(call run_stage,sf_top floorplan,$(TOP)/logs/2_floorplan.log,$(TOP)/floorplan, \
	  OUT_DIR=$(TOP) $(TOP_VIEWS) openroad -no_init -exit flow/top/floorplan.tcl)

# The grid stage writes the bump feed points. The sign-off configuration
# reads the committed copy, signoff/sf_top.bumps.toml, which the stage
# must reproduce.
$(TOP)/pdn.$(TOP_PDN_KEY).done: $(TOP)/floorplan.$(TOP_FLOORPLAN_KEY).done signoff/sf_top.bumps.toml
	$(call run_stage,sf_top power grid,$(TOP)/logs/3_pdn.log,$(TOP)/pdn, \
	  { OUT_DIR=$(TOP) openroad -no_init -exit flow/top/pdn.tcl && \
	    cmp $(TOP)/power_sources.toml signoff/sf_top.bumps.toml; })

# A constraint that matches nothing is only a warning in OpenROAD, so the
# log is searched for it.
$(TOP)/place.$(TOP_PLACE_KEY).done: $(TOP)/pdn.$(TOP_PDN_KEY).done
	$(call run_stage,sf_top placement,$(TOP)/logs/4_place.log,$(TOP)/place, \
	  OUT_DIR=$(TOP) SDC=$(TOP_SDC) $(TOP_VIEWS) openroad -no_init -exit flow/top/place.tcl)
	@! grep -E "WARNING STA-03[4-6][0-9]\].* not found" $(TOP)/logs/4_place.log || { rm -f $@; exit 1; }
	@head -n 2 $(TOP)/place_timing.rpt

$(TOP)/picture.$(TOP_PICTURE_KEY).done: $(TOP)/place.$(TOP_PLACE_KEY).done
	$(call run_stage,sf_top picture,$(TOP)/logs/4_place_picture.log,$(TOP)/picture, \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(TOP)/.xdg \
	  ODB=$(TOP)/4_place.odb PNG=$(TOP)/4_place.png \
	  openroad -no_init -exit flow/common/picture.tcl)

.PHONY: top_abstract top_floorplan top_pdn top_place top_picture
top_abstract:  $(TOP)/abstract.$(TOP_ABSTRACT_KEY).done
top_floorplan: $(TOP)/floorplan.$(TOP_FLOORPLAN_KEY).done
top_pdn:       $(TOP)/pdn.$(TOP_PDN_KEY).done
top_place:     $(TOP)/place.$(TOP_PLACE_KEY).done
top_picture:   $(TOP)/picture.$(TOP_PICTURE_KEY).done
top:           top_picture
include flow/top/backend.mk
