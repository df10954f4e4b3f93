# =============================================================================
# Makefile : implementation flow of Sphalerite-SF
# =============================================================================

THREADS ?= 8
BUILD   ?= build
PYTHON  ?= python3

export FLOW_HOME
export THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------
# A stage is redone when the content of its inputs or settings changes, and
# never because of file dates, since each session lays the checkout anew
# while build/ survives. Each key hashes the stage's files, its settings and
# the key of the stage before it, and names the stamp that the stage leaves.
key = $(shell { cat $(2); echo '$(1)'; } | sha256sum | cut -c1-16)

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

YOSYS_VERSION    := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
SIGNOFF_SDC      := /opt/signoff/sdc.tcl
ABC_SCRIPT       := $(FLOW_HOME)/scripts/abc_speed.script
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
PERIOD_PS        := 1111

COMMON_TCL := flow/common/libraries.tcl
TIMING_TCL := $(COMMON_TCL) flow/common/corners.tcl flow/common/rc.tcl

# Runs a stage with its log, and shows the end of the log if it fails
define run_stage
	@echo "== $(1)"
	@mkdir -p $(dir $(2))
	@rm -f $(3).*.done
	@start=$$(date +%s); \
	  $(4) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; \
	  echo "   $$(( $$(date +%s) - start )) s"
	@touch $@
endef

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
SLICE     := $(BUILD)/sf_slice
SLICE_RTL := $(call design_files,designs/sf_slice.json)
SLICE_SDC := constraints/sf_slice_func.sdc
SLICE_SHIFT_SDC := constraints/sf_slice_shift.sdc

# Views that the GDS is streamed with. The fakeram macros have no layout
# and stay empty cells.
LEF_DIR    := $(PLATFORM_DIR)/lef
SLICE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef
CELL_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

SLICE_SYNTH_KEY     := $(call key,sf_slice $(PERIOD_PS) $(SLICE_RTL) $(YOSYS_VERSION) $(FLOW_HOME), \
                         flow/synth.tcl $(COMMON_TCL) $(SLICE_RTL) $(ABC_SCRIPT))
SLICE_FLOORPLAN_KEY := $(call key,$(SLICE_SYNTH_KEY) $(THREADS) $(OPENROAD_VERSION), \
                         flow/slice/floorplan.tcl $(COMMON_TCL) $(PLATFORM_DIR)/openRoad/make_tracks.tcl)
SLICE_PDN_KEY       := $(call key,$(SLICE_FLOORPLAN_KEY), \
                         flow/slice/pdn.tcl $(COMMON_TCL))
SLICE_PLACE_KEY     := $(call key,$(SLICE_PDN_KEY) $(SLICE_SDC), \
                         flow/slice/place.tcl flow/common/scan_stitch.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SIGNOFF_SDC) $(PLATFORM_DIR)/setRC.tcl)
SLICE_PICTURE_KEY   := $(call key,$(SLICE_PLACE_KEY), \
                         flow/common/picture.tcl)
SLICE_CTS_KEY       := $(call key,$(SLICE_PLACE_KEY), \
                         flow/slice/cts.tcl flow/common/summary.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SIGNOFF_SDC))
SLICE_ROUTE_KEY     := $(call key,$(SLICE_CTS_KEY), \
                         flow/slice/route.tcl flow/common/summary.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SIGNOFF_SDC))
SLICE_FINAL_KEY     := $(call key,$(SLICE_ROUTE_KEY), \
                         flow/slice/final.tcl flow/slice/report.tcl flow/common/summary.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SIGNOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)
SLICE_GDS_KEY       := $(call key,$(SLICE_FINAL_KEY), \
                         $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
                         $(FLOW_HOME)/util/generate_klayout_tech.py $(CELL_GDS))
SLICE_ROUTED_PICTURE_KEY := $(call key,$(SLICE_FINAL_KEY), \
                         flow/common/picture.tcl)

$(SLICE)/synth.$(SLICE_SYNTH_KEY).done:
	$(call run_stage,sf_slice synthesis,$(SLICE)/logs/1_synth.log,$(SLICE)/synth, \
	  DESIGN=sf_slice OUT_DIR=$(SLICE) BLACKBOXES="" CLOCK_PERIOD_PS=$(PERIOD_PS) \
	  RTL_FILES="$(SLICE_RTL)" yosys -c flow/synth.tcl)
	@grep -A1 "^Cell count" $(SLICE)/logs/1_synth.log

$(SLICE)/floorplan.$(SLICE_FLOORPLAN_KEY).done: $(SLICE)/synth.$(SLICE_SYNTH_KEY).done
	$(call run_stage,sf_slice floorplan,$(SLICE)/logs/2_floorplan.log,$(SLICE)/floorplan, \
	  OUT_DIR=$(SLICE) openroad -no_init -exit flow/slice/floorplan.tcl)

$(SLICE)/pdn.$(SLICE_PDN_KEY).done: $(SLICE)/floorplan.$(SLICE_FLOORPLAN_KEY).done
	$(call run_stage,sf_slice power grid,$(SLICE)/logs/3_pdn.log,$(SLICE)/pdn, \
	  OUT_DIR=$(SLICE) openroad -no_init -exit flow/slice/pdn.tcl)

# A constraint that matches nothing is only a warning in OpenROAD, so the
# log is searched for it.
$(SLICE)/place.$(SLICE_PLACE_KEY).done: $(SLICE)/pdn.$(SLICE_PDN_KEY).done
	$(call run_stage,sf_slice placement,$(SLICE)/logs/4_place.log,$(SLICE)/place, \
	  OUT_DIR=$(SLICE) SDC=$(SLICE_SDC) openroad -no_init -exit flow/slice/place.tcl)
	@! grep -E "WARNING STA-03[4-6][0-9]\].* not found" $(SLICE)/logs/4_place.log || { rm -f $@; exit 1; }
	@head -n 2 $(SLICE)/place_timing.rpt

$(SLICE)/picture.$(SLICE_PICTURE_KEY).done: $(SLICE)/place.$(SLICE_PLACE_KEY).done
	$(call run_stage,sf_slice picture,$(SLICE)/logs/4_place_picture.log,$(SLICE)/picture, \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(SLICE)/.xdg \
	  ODB=$(SLICE)/4_place.odb PNG=$(SLICE)/4_place.png \
	  openroad -no_init -exit flow/common/picture.tcl)

$(SLICE)/cts.$(SLICE_CTS_KEY).done: $(SLICE)/place.$(SLICE_PLACE_KEY).done
	$(call run_stage,sf_slice clock tree,$(SLICE)/logs/4_cts.log,$(SLICE)/cts, \
	  OUT_DIR=$(SLICE) SDC=$(SLICE_SDC) openroad -no_init -exit flow/slice/cts.tcl)
	@cat $(SLICE)/cts_summary.rpt

$(SLICE)/route.$(SLICE_ROUTE_KEY).done: $(SLICE)/cts.$(SLICE_CTS_KEY).done
	$(call run_stage,sf_slice routing,$(SLICE)/logs/5_route.log,$(SLICE)/route, \
	  OUT_DIR=$(SLICE) SDC=$(SLICE_SDC) openroad -no_init -exit flow/slice/route.tcl)
	@cat $(SLICE)/route_summary.rpt

# Timing is reported on extracted parasitics in each mode, one session each.
$(SLICE)/final.$(SLICE_FINAL_KEY).done: $(SLICE)/route.$(SLICE_ROUTE_KEY).done
	$(call run_stage,sf_slice final,$(SLICE)/logs/6_final.log,$(SLICE)/final, \
	  { OUT_DIR=$(SLICE) openroad -no_init -exit flow/slice/final.tcl && \
	    OUT_DIR=$(SLICE) MODE=func SDC=$(SLICE_SDC) \
	      openroad -no_init -exit flow/slice/report.tcl && \
	    OUT_DIR=$(SLICE) MODE=shift SDC=$(SLICE_SHIFT_SDC) \
	      openroad -no_init -exit flow/slice/report.tcl; })
	@cat $(SLICE)/final_summary_func.rpt $(SLICE)/final_summary_shift.rpt

# The technology file lists the LEFs relative to the DEF's folder, where
# KLayout looks for them, or the GDS loses its vias.
$(SLICE)/gds.$(SLICE_GDS_KEY).done: $(SLICE)/final.$(SLICE_FINAL_KEY).done
	$(call run_stage,sf_slice GDS,$(SLICE)/logs/6_gds.log,$(SLICE)/gds, \
	  { $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(SLICE)/klayout.lyt \
	      --lef-files $(SLICE_LEFS) --reference-dir $(SLICE) && \
	    GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	      -rd design_name=sf_slice -rd in_def=$(SLICE)/6_final.def \
	      -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	      -rd tech_file=$(SLICE)/klayout.lyt -rd out_file=$(SLICE)/6_final.gds \
	      -r $(FLOW_HOME)/util/def2stream.py; })

$(SLICE)/routed_picture.$(SLICE_ROUTED_PICTURE_KEY).done: $(SLICE)/final.$(SLICE_FINAL_KEY).done
	$(call run_stage,sf_slice routed picture,$(SLICE)/logs/6_final_picture.log,$(SLICE)/routed_picture, \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(SLICE)/.xdg \
	  ODB=$(SLICE)/6_final.odb PNG=$(SLICE)/6_final.png \
	  openroad -no_init -exit flow/common/picture.tcl)

.PHONY: slice_synth slice_floorplan slice_pdn slice_place slice_picture slice
.PHONY: slice_cts slice_route slice_final slice_gds slice_routed_picture
slice_synth:          $(SLICE)/synth.$(SLICE_SYNTH_KEY).done
slice_floorplan:      $(SLICE)/floorplan.$(SLICE_FLOORPLAN_KEY).done
slice_pdn:            $(SLICE)/pdn.$(SLICE_PDN_KEY).done
slice_place:          $(SLICE)/place.$(SLICE_PLACE_KEY).done
slice_picture:        $(SLICE)/picture.$(SLICE_PICTURE_KEY).done
slice_cts:            $(SLICE)/cts.$(SLICE_CTS_KEY).done
slice_route:          $(SLICE)/route.$(SLICE_ROUTE_KEY).done
slice_final:          $(SLICE)/final.$(SLICE_FINAL_KEY).done
slice_gds:            $(SLICE)/gds.$(SLICE_GDS_KEY).done
slice_routed_picture: $(SLICE)/routed_picture.$(SLICE_ROUTED_PICTURE_KEY).done
slice:                slice_picture slice_gds slice_routed_picture

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The slice is a black box here, so the top's cells are its own.
TOP     := $(BUILD)/sf_top
TOP_RTL := $(call design_files,designs/sf_top.json)

TOP_SYNTH_KEY := $(call key,sf_top $(PERIOD_PS) sf_slice $(TOP_RTL) $(YOSYS_VERSION) $(FLOW_HOME), \
                   flow/synth.tcl $(COMMON_TCL) $(TOP_RTL) $(ABC_SCRIPT))

$(TOP)/synth.$(TOP_SYNTH_KEY).done:
	$(call run_stage,sf_top synthesis,$(TOP)/logs/1_synth.log,$(TOP)/synth, \
	  DESIGN=sf_top OUT_DIR=$(TOP) BLACKBOXES=sf_slice CLOCK_PERIOD_PS=$(PERIOD_PS) \
	  RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl)
	@grep -A1 "^Cell count" $(TOP)/logs/1_synth.log

.PHONY: top_synth top
top_synth: $(TOP)/synth.$(TOP_SYNTH_KEY).done
top:       top_synth

# Abstract of the slice, floorplan, power grid and placement of the top
include flow/top/top.mk

# -----------------------------------------------------------------------------
# Restarts
# -----------------------------------------------------------------------------
# 'make redo_slice_place' runs that stage again from the checkpoint before
# it. Later stages follow when they are next made, because their stamps are
# then older than this one's.
.PHONY: redo_%
redo_%:
	rm -f $(BUILD)/sf_$(firstword $(subst _, ,$*))/$(word 2,$(subst _, ,$*)).*.done
	$(MAKE) $*

# -----------------------------------------------------------------------------
# Verification
# -----------------------------------------------------------------------------
# 'make bench' builds the top testbench once and runs all twelve runs.
# 'make model' runs the protocol models, which take minutes and stay out of
# CI.
.PHONY: bench model check_floorplan ci
bench:
	scripts/run_bench.sh $(BUILD)/bench_rtl

model:
	$(MAKE) -C model

check_floorplan: slice_place
	LEVEL=sf_slice FLOORPLAN_ODB=$(SLICE)/2_floorplan.odb PLACE_ODB=$(SLICE)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# What the sign-off command does not measure: scan shift through every chain,
# the four-state reset simulation, the SLVT share and the clock insertion
# delay and skew. Each has a planted fault under tests/.
.PHONY: scan_shift reset_x slvt_share clock_report own_faults
scan_shift: slice_place
	scripts/scan_shift.sh $(SLICE)/4_place.odb

reset_x: slice_synth top_synth
	scripts/reset_x.sh $(TOP)/1_synth.v $(SLICE)/1_synth.v

slvt_share: slice_place
	ODB=$(SLICE)/4_place.odb openroad -no_init -exit scripts/slvt_share.tcl

clock_report:
	ODB=$(SLICE)/4_cts.odb SDC=$(SLICE_SDC) openroad -no_init -exit scripts/clock_report.tcl

own_faults: slice_place
	tests/scan_shift_fault.sh $(SLICE)/4_place.odb
	tests/reset_x_fault.sh
	tests/slvt_share_fault.sh $(SLICE)/4_place.odb
	tests/clock_report_fault.sh $(SLICE)/4_cts.odb

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
.PHONY: all clean
all: slice top

clean:
	rm -rf $(SLICE) $(TOP)
