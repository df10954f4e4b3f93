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

# The slice keeps M7 free for the top: signals on M2 to M6, the clock on
# M4 to M6.
SLICE_LAYERS := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6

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
                         flow/slice/cts.tcl flow/common/clock_tree.tcl flow/common/summary.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SIGNOFF_SDC))
SLICE_ROUTE_KEY     := $(call key,$(SLICE_CTS_KEY) $(SLICE_LAYERS), \
                         flow/common/route.tcl flow/common/route_check.tcl flow/common/summary.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SIGNOFF_SDC))
SLICE_ECO_KEY       := $(call key,$(SLICE_ROUTE_KEY), \
                         flow/common/eco.tcl flow/common/extract.tcl flow/common/net_names.tcl flow/common/route_check.tcl \
                         flow/common/summary.tcl flow/common/eco_route.sh flow/common/eco_route_nets.tcl \
                         flow/common/eco_route_scratch.tcl flow/common/eco_spacing_check.tcl flow/common/eco_corner_patch.tcl \
                         flow/common/wire_shapes.tcl flow/common/wire_signatures.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SIGNOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)
# The final database comes from the ECO stage, or with SLICE_ROUTED=route
# straight from the routing stage.
SLICE_ROUTED        ?= eco
SLICE_ROUTED_KEY    := $(if $(filter eco,$(SLICE_ROUTED)),$(SLICE_ECO_KEY),$(SLICE_ROUTE_KEY))
SLICE_FINAL_KEY     := $(call key,$(SLICE_ROUTED_KEY) $(SLICE_ROUTED), \
                         flow/slice/final.tcl flow/common/net_names.tcl flow/slice/report.tcl flow/common/summary.tcl $(TIMING_TCL) \
                         $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SIGNOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)
SLICE_GDS_KEY       := $(call key,$(SLICE_FINAL_KEY), \
                         flow/common/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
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
	  OUT_DIR=$(SLICE) SDC=$(SLICE_SDC) $(SLICE_LAYERS) openroad -no_init -exit flow/common/route.tcl)
	@cat $(SLICE)/route_summary.rpt

# Slews and hold are repaired on extracted parasitics of the routed
# database, by threshold-voltage swaps first, and only nets that changed
# are routed again, with every other wire held (flow/common/eco_route.sh).
# The extraction has a session of its own.
$(SLICE)/eco.$(SLICE_ECO_KEY).done: $(SLICE)/route.$(SLICE_ROUTE_KEY).done
	$(call run_stage,sf_slice ECO,$(SLICE)/logs/5_eco.log,$(SLICE)/eco, \
	  { DB=$(SLICE)/5_route.odb SPEF=$(SLICE)/5_route.spef openroad -no_init -exit flow/common/extract.tcl && \
	    OUT_DIR=$(SLICE) SDC=$(SLICE_SDC) $(SLICE_LAYERS) openroad -no_init -exit flow/common/eco.tcl && \
	    SDC=$(SLICE_SDC) $(SLICE_LAYERS) flow/common/eco_route.sh $(SLICE); })
	@cat $(SLICE)/eco_before.rpt
	@grep -E "^(eco:|eco_route:|nets_rerouted|router_markers|held_nets_changed|spacing_markers|corner_patches)" \
	  $(SLICE)/logs/5_eco.log

# Timing is reported on extracted parasitics in each mode, one session each.
$(SLICE)/final.$(SLICE_FINAL_KEY).done: $(SLICE)/$(SLICE_ROUTED).$(SLICE_ROUTED_KEY).done
	$(call run_stage,sf_slice final,$(SLICE)/logs/6_final.log,$(SLICE)/final, \
	  { OUT_DIR=$(SLICE) ROUTED_DB=5_$(SLICE_ROUTED).odb openroad -no_init -exit flow/slice/final.tcl && \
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
	    klayout -zz \
	      -rd design_name=sf_slice -rd in_def=$(SLICE)/6_final.def \
	      -rd in_files="$(CELL_GDS)" -rd allow_empty='fakeram.*' \
	      -rd tech_file=$(SLICE)/klayout.lyt -rd out_file=$(SLICE)/6_final.gds \
	      -r flow/common/stream.py; })

$(SLICE)/routed_picture.$(SLICE_ROUTED_PICTURE_KEY).done: $(SLICE)/final.$(SLICE_FINAL_KEY).done
	$(call run_stage,sf_slice routed picture,$(SLICE)/logs/6_final_picture.log,$(SLICE)/routed_picture, \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(SLICE)/.xdg \
	  ODB=$(SLICE)/6_final.odb PNG=$(SLICE)/6_final.png \
	  openroad -no_init -exit flow/common/picture.tcl)

.PHONY: slice_synth slice_floorplan slice_pdn slice_place slice_picture slice
.PHONY: slice_cts slice_route slice_eco slice_final slice_gds slice_routed_picture
slice_synth:          $(SLICE)/synth.$(SLICE_SYNTH_KEY).done
slice_floorplan:      $(SLICE)/floorplan.$(SLICE_FLOORPLAN_KEY).done
slice_pdn:            $(SLICE)/pdn.$(SLICE_PDN_KEY).done
slice_place:          $(SLICE)/place.$(SLICE_PLACE_KEY).done
slice_picture:        $(SLICE)/picture.$(SLICE_PICTURE_KEY).done
slice_cts:            $(SLICE)/cts.$(SLICE_CTS_KEY).done
slice_route:          $(SLICE)/route.$(SLICE_ROUTE_KEY).done
slice_eco:            $(SLICE)/eco.$(SLICE_ECO_KEY).done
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
.PHONY: bench model check_floorplan check_floorplan_top ci
bench:
	scripts/run_bench.sh $(BUILD)/bench_rtl

model:
	$(MAKE) -C model

check_floorplan: slice_place
	LEVEL=sf_slice FLOORPLAN_ODB=$(SLICE)/2_floorplan.odb PLACE_ODB=$(SLICE)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The top is judged on its scan rules, synchronizers out of the chains
check_floorplan_top: top_place
	LEVEL=sf_top FLOORPLAN_ODB=$(TOP)/2_floorplan.odb PLACE_ODB=$(TOP)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Each level is judged once it is built, the slice before the top, whose
# check of levels reads the slice's run, and each run covers both modes.
# With make -j the slice's run goes on while the top is built, and the own
# checks, which read only the built databases, go on while the top's run
# does. They run even when a run is open or failed, each with its log
# under $(BUILD)/signoff/own, and the summary, which waits for both runs
# and the checks, fails the target unless both runs say SIGNOFF PASS and
# every own check passes. The recipes name
# no $(MAKE), which 'make -n' would run, so a dry run starts no sign-off.
.PHONY: signoff signoff_sf_slice signoff_sf_top signoff_checks
signoff_sf_slice: slice
	@BUILD=$(BUILD) scripts/signoff_summary.sh level sf_slice
signoff_sf_top: top_gds top_routed_picture signoff_sf_slice
	@BUILD=$(BUILD) scripts/signoff_summary.sh level sf_top
signoff_checks: top_gds top_routed_picture slice
	@BUILD=$(BUILD) scripts/signoff_summary.sh checks
signoff: signoff_sf_slice signoff_sf_top signoff_checks
	BUILD=$(BUILD) scripts/signoff_summary.sh summary

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# What the sign-off command does not measure: scan shift through every chain,
# the four-state reset simulation, the SLVT share, the clock insertion
# delay and skew, and flat timing across both levels. Each has a planted
# fault under tests/.
#
# The top's checks run on its routed database and netlist with the routed
# slice below, so they fail until the top's final stage has written
# TOP_FINAL_ODB and TOP_FINAL_V. 'make scan_shift_top TOP_FINAL_ODB=...'
# runs the flush on an earlier stitched top.
TOP_FINAL_ODB ?= $(TOP)/6_final.odb
TOP_FINAL_V   ?= $(TOP)/6_final.v

SLICE_SCAN_CLOCKS := clk:0-3
TOP_SCAN_CLOCKS   := clk:0-15 w_ring_clk:16

.PHONY: scan_shift scan_shift_slice scan_shift_top reset_x slvt_share clock_report own_faults
scan_shift: scan_shift_slice scan_shift_top

scan_shift_slice: slice_final
	CLOCKS="$(SLICE_SCAN_CLOCKS)" scripts/scan_shift.sh $(SLICE)/6_final.odb

scan_shift_top: slice_final
	CLOCKS="$(TOP_SCAN_CLOCKS)" scripts/scan_shift.sh $(TOP_FINAL_ODB) $(SLICE)/6_final.odb

reset_x: slice_final
	scripts/reset_x.sh $(TOP_FINAL_V) $(SLICE)/6_final.v

# Each level alone, then the whole block with the slice counted once a copy
slvt_share: slice_final
	ODB=$(SLICE)/6_final.odb openroad -no_init -exit scripts/slvt_share.tcl
	ODB=$(TOP_FINAL_ODB) BLOCKS=$(SLICE)/6_final.odb openroad -no_init -exit scripts/slvt_share.tcl

clock_report:
	ODB=$(SLICE)/4_cts.odb SDC=$(SLICE_SDC) openroad -no_init -exit scripts/clock_report.tcl

# Flat timing and clock of the whole block in sta, from both netlists, with
# the slice's SPEF read once for each copy. Timing has one session a mode
# and corner, and 'make -j4 flat_timing FLAT_THREADS=1' runs them side by
# side. THREADS is left alone for this because it is part of the stage
# keys. These targets start no stage, and a missing file fails them.
FLAT           := $(BUILD)/flat
FLAT_THREADS   ?= $(THREADS)
TOP_FINAL_SPEF ?= $(TOP)/6_final.spef
SLICE_COPIES   := $(foreach index,0 1 2 3 4 5 6 7,g_slice[$(index)].u_slice)
FLAT_INPUTS    := DESIGN=sf_top NETLISTS="$(TOP_FINAL_V) $(SLICE)/6_final.v" \
                  SPEF="$(TOP_FINAL_SPEF) $(foreach copy,$(SLICE_COPIES),$(copy)=$(SLICE)/6_final.spef)"
FLAT_SESSIONS  := $(foreach session,func_SS func_FF shift_SS shift_FF,flat_timing_$(session))

.PHONY: flat_timing clock_flat $(FLAT_SESSIONS)
flat_timing: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat_timing_%:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/$*.rpt
	@$(FLAT_INPUTS) THREADS=$(FLAT_THREADS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/sf_top_$(word 1,$(subst _, ,$*)).sdc OUT=$(FLAT)/$*.rpt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	  || { if [ -f $(FLAT)/$*.rpt ]; then cat $(FLAT)/$*.rpt; else tail -n 20 $(FLAT)/$*.log; fi; exit 1; }
	@cat $(FLAT)/$*.rpt

clock_flat:
	$(FLAT_INPUTS) SDC=constraints/sf_top_func.sdc sta -no_init -no_splash -exit scripts/clock_report.tcl

# Power by cell kind and register group, from each level's sign-off run
# under $(BUILD)/signoff; the top also lists the slices from the slice's run.
.PHONY: power_breakdown
power_breakdown:
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/sf_slice --config signoff/sf_slice.toml
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/sf_top --config signoff/sf_top.toml \
	  --block $(BUILD)/signoff/sf_slice signoff/sf_slice.toml

own_faults: slice_final
	tests/scan_shift_fault.sh $(SLICE)/6_final.odb
	tests/reset_x_fault.sh
	tests/slvt_share_fault.sh $(SLICE)/6_final.odb
	tests/clock_report_fault.sh $(SLICE)/4_cts.odb
	tests/flat_timing_fault.sh $(TOP_FINAL_V) $(TOP_FINAL_SPEF)
	tests/sync_chain_fault.sh $(TOP)
	SCRATCH=$(BUILD)/own_faults/power_breakdown tests/power_breakdown_fault.sh $(BUILD)/signoff/sf_slice signoff/sf_slice.toml

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------
.PHONY: all clean
all: slice top

clean:
	rm -rf $(SLICE) $(TOP)
include flow/handoff.mk
