# =============================================================================
# backend.mk : top-level stages from clock tree to GDS
# =============================================================================

TOP_SHIFT_SDC := constraints/sf_top_shift.sdc

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------
# The GDS is streamed with the slice's own GDS merged in, and the slice is
# read from its abstract LEF in the DEF.
TOP_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(ABSTRACT)/sf_slice.lef

# Signals on M2 to M7. The clock tree's inner nets take M6 and M7 alone, so
# that matching branches of the H-tree get the same layers, while leaf nets
# route like signals.
TOP_LAYERS := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M6-M7

# The clock-tree stage runs at one thread. At 8 threads its hold repair
# wrote a different database in six of nine runs from the same inputs, and
# at one thread the same database three times (r19, r21, r22).
TOP_CTS_THREADS := 1
TOP_CTS_KEY   := $(call key,$(TOP_PLACE_KEY) $(TOP_CTS_THREADS), \
                   flow/top/cts.tcl flow/top/scan_reorder.tcl flow/common/clock_tree.tcl flow/common/summary.tcl $(TIMING_TCL) \
                   $(TOP_SDC) $(SIGNOFF_SDC))
# Detailed routing is most of the top's build and runs with nothing else
# beside it, so it takes more threads than the other stages. The count is
# pinned like THREADS, since a routing repeats exactly only at one count.
TOP_ROUTE_THREADS ?= 14
TOP_ROUTE_KEY := $(call key,$(TOP_CTS_KEY) $(TOP_LAYERS) $(TOP_ROUTE_THREADS), \
                   flow/common/route.tcl flow/common/route_check.tcl flow/common/summary.tcl $(TIMING_TCL) \
                   $(TOP_SDC) $(SIGNOFF_SDC))
# The clock-balance stage swaps the top's clock buffers between flavours on
# the routed top, against flat arrivals over the routed slice, so it also
# follows the slice's final stage. Three rounds of model and measurement.
TOP_CLOCK_ROUNDS := 3
TOP_CLOCK_KEY := $(call key,$(TOP_ROUTE_KEY) $(SLICE_FINAL_KEY) $(TOP_CLOCK_ROUNDS), \
                   flow/top/clock_balance.sh flow/top/clock_balance.tcl flow/top/clock_balance.py \
                   flow/top/clock_swaps.tcl flow/common/extract.tcl flow/common/net_names.tcl \
                   $(COMMON_TCL) $(TOP_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)
# The ECO stage repairs slews and hold on the clock-balance stage's
# database, by flavour swaps first, and the final database comes from it.
# 'make TOP_ROUTED=clock' skips the ECO stage, and 'make TOP_ROUTED=route'
# the clock balance too.
TOP_ECO_KEY   := $(call key,$(TOP_CLOCK_KEY), \
                   flow/common/eco.tcl flow/common/extract.tcl flow/common/net_names.tcl \
                   flow/common/route_check.tcl flow/common/summary.tcl flow/common/eco_route.sh \
                   flow/common/eco_route_nets.tcl flow/common/eco_route_scratch.tcl flow/common/eco_spacing_check.tcl \
                   flow/common/eco_corner_patch.tcl flow/common/wire_shapes.tcl flow/common/wire_signatures.tcl \
                   $(TIMING_TCL) $(TOP_SDC) $(SIGNOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)
TOP_ROUTED     ?= eco
TOP_ROUTED_KEY := $(if $(filter eco,$(TOP_ROUTED)),$(TOP_ECO_KEY),$(if $(filter clock,$(TOP_ROUTED)),$(TOP_CLOCK_KEY),$(TOP_ROUTE_KEY)))
TOP_FINAL_KEY := $(call key,$(TOP_ROUTED_KEY) $(TOP_ROUTED), \
                   flow/top/final.tcl flow/common/extract.tcl flow/common/net_names.tcl flow/top/report.tcl \
                   flow/common/summary.tcl $(TIMING_TCL) $(TOP_SDC) $(TOP_SHIFT_SDC) \
                   $(SIGNOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)
TOP_GDS_KEY   := $(call key,$(TOP_FINAL_KEY) $(SLICE_GDS_KEY), \
                   flow/common/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
                   $(FLOW_HOME)/util/generate_klayout_tech.py $(CELL_GDS))
TOP_ROUTED_PICTURE_KEY := $(call key,$(TOP_FINAL_KEY), \
                   flow/common/picture.tcl)

# -----------------------------------------------------------------------------
# Clock tree, routing and ECO
# -----------------------------------------------------------------------------
$(TOP)/cts.$(TOP_CTS_KEY).done: $(TOP)/place.$(TOP_PLACE_KEY).done
	$(call run_stage,sf_top clock tree,$(TOP)/logs/4_cts.log,$(TOP)/cts, \
	  THREADS=$(TOP_CTS_THREADS) OUT_DIR=$(TOP) SDC=$(TOP_SDC) $(TOP_VIEWS) openroad -no_init -exit flow/top/cts.tcl)
	@cat $(TOP)/cts_tree.rpt $(TOP)/cts_summary.rpt

$(TOP)/route.$(TOP_ROUTE_KEY).done: $(TOP)/cts.$(TOP_CTS_KEY).done
	$(call run_stage,sf_top routing,$(TOP)/logs/5_route.log,$(TOP)/route, \
	  THREADS=$(TOP_ROUTE_THREADS) OUT_DIR=$(TOP) SDC=$(TOP_SDC) $(TOP_VIEWS) $(TOP_LAYERS) \
	  openroad -no_init -exit flow/common/route.tcl)
	@cat $(TOP)/route_summary.rpt

# Flavour swaps of the top's clock buffers against the flat skew
# (flow/top/clock_balance.sh); no wire changes.
$(TOP)/clock.$(TOP_CLOCK_KEY).done: $(TOP)/route.$(TOP_ROUTE_KEY).done $(SLICE)/final.$(SLICE_FINAL_KEY).done
	$(call run_stage,sf_top clock balance,$(TOP)/logs/5_clock.log,$(TOP)/clock, \
	  THREADS=$(THREADS) PYTHON=$(PYTHON) flow/top/clock_balance.sh $(TOP) $(SLICE) $(TOP_SDC) $(TOP_CLOCK_ROUNDS))
	@cat $(TOP)/clock_balance.rpt

# Slews and hold are repaired on extracted parasitics of the clock-balance
# stage's database as in the slice's ECO stage: flavour swaps, which move
# no wire, and buffers only where a path is still short by more than 6 ps.
# The swaps follow data paths back to the launching register, whose
# flavour may change, and stop at its clock pin, so the clock buffers keep
# the flavours that the clock-balance stage gave them; the flat clock
# check reads the final database. The nets that changed are routed with
# every other wire held (flow/common/eco_route.sh), at the routing stage's
# thread count, and the stage fails on any marker left on a routed net and
# on any held net whose wiring changed.
$(TOP)/eco.$(TOP_ECO_KEY).done: $(TOP)/clock.$(TOP_CLOCK_KEY).done
	$(call run_stage,sf_top ECO,$(TOP)/logs/5_eco.log,$(TOP)/eco, \
	  { DB=$(TOP)/5_clock.odb SPEF=$(TOP)/5_clock.spef openroad -no_init -exit flow/common/extract.tcl && \
	    THREADS=$(TOP_ROUTE_THREADS) OUT_DIR=$(TOP) ROUTED_IN=5_clock SDC=$(TOP_SDC) $(TOP_VIEWS) $(TOP_LAYERS) \
	      openroad -no_init -exit flow/common/eco.tcl && \
	    THREADS=$(TOP_ROUTE_THREADS) SDC=$(TOP_SDC) $(TOP_VIEWS) $(TOP_LAYERS) flow/common/eco_route.sh $(TOP); })
	@cat $(TOP)/eco_before.rpt $(TOP)/eco_after.rpt
	@grep -E "^(eco:|eco_route:|nets_rerouted|router_markers|held_nets_changed|spacing_markers|corner_patches)" \
	  $(TOP)/logs/5_eco.log

# -----------------------------------------------------------------------------
# Final database, parasitics and timing
# -----------------------------------------------------------------------------
# Extraction has a session of its own, and timing is reported in each mode
# in a session of its own.
$(TOP)/final.$(TOP_FINAL_KEY).done: $(TOP)/$(TOP_ROUTED).$(TOP_ROUTED_KEY).done
	$(call run_stage,sf_top final,$(TOP)/logs/6_final.log,$(TOP)/final, \
	  { OUT_DIR=$(TOP) ROUTED_DB=5_$(TOP_ROUTED).odb openroad -no_init -exit flow/top/final.tcl && \
	    DB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef openroad -no_init -exit flow/common/extract.tcl && \
	    OUT_DIR=$(TOP) MODE=func SDC=$(TOP_SDC) $(TOP_VIEWS) \
	      openroad -no_init -exit flow/top/report.tcl && \
	    OUT_DIR=$(TOP) MODE=shift SDC=$(TOP_SHIFT_SDC) $(TOP_VIEWS) \
	      openroad -no_init -exit flow/top/report.tcl; })
	@cat $(TOP)/final_summary_func.rpt $(TOP)/final_summary_shift.rpt

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------
# The technology file lists the LEFs relative to the DEF's folder, where
# KLayout looks for them, or the GDS loses its vias. The fakeram cells
# inside the slice have no layout and stay empty.
$(TOP)/gds.$(TOP_GDS_KEY).done: $(TOP)/final.$(TOP_FINAL_KEY).done $(SLICE)/gds.$(SLICE_GDS_KEY).done
	$(call run_stage,sf_top GDS,$(TOP)/logs/6_gds.log,$(TOP)/gds, \
	  { $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	      --lef-files $(TOP_LEFS) --reference-dir $(TOP) && \
	    klayout -zz \
	      -rd design_name=sf_top -rd in_def=$(TOP)/6_final.def \
	      -rd in_files="$(CELL_GDS) $(SLICE)/6_final.gds" -rd allow_empty='fakeram.*' \
	      -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$(TOP)/6_final.gds \
	      -r flow/common/stream.py; })

$(TOP)/routed_picture.$(TOP_ROUTED_PICTURE_KEY).done: $(TOP)/final.$(TOP_FINAL_KEY).done
	$(call run_stage,sf_top routed picture,$(TOP)/logs/6_final_picture.log,$(TOP)/routed_picture, \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(TOP)/.xdg \
	  ODB=$(TOP)/6_final.odb PNG=$(TOP)/6_final.png \
	  openroad -no_init -exit flow/common/picture.tcl)

.PHONY: top_cts top_route top_clock top_eco top_final top_gds top_routed_picture
top_cts:            $(TOP)/cts.$(TOP_CTS_KEY).done
top_route:          $(TOP)/route.$(TOP_ROUTE_KEY).done
top_clock:          $(TOP)/clock.$(TOP_CLOCK_KEY).done
top_eco:            $(TOP)/eco.$(TOP_ECO_KEY).done
top_final:          $(TOP)/final.$(TOP_FINAL_KEY).done
top_gds:            $(TOP)/gds.$(TOP_GDS_KEY).done
top_routed_picture: $(TOP)/routed_picture.$(TOP_ROUTED_PICTURE_KEY).done
top:                top_gds top_routed_picture
