# =============================================================================
# eco/layout.mk : slice fence ECO on the routed 1.0 top
# =============================================================================

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------
# The 1.0 stages and their scripts are not touched. Each ECO stage follows
# the stage before it, and the insertion also follows the 1.0 top's clock
# balance, whose flat arrivals choose the clock leaves.
ECO_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,L R SL, \
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))

ECO_SYNTH_KEY  := $(call key,sf_top $(PERIOD_PS) sf_slice $(TOP_RTL) $(YOSYS_VERSION) $(FLOW_HOME), \
                    eco/fence_rtl.patch $(TOP_RTL) flow/synth.tcl $(COMMON_TCL) $(ABC_SCRIPT))
ECO_START_KEY  := $(call key,$(TOP_FINAL_KEY) $(SLICE_FINAL_KEY), \
                    eco/check_start.sh eco/starts.txt)
ECO_INSERT_KEY := $(call key,$(ECO_SYNTH_KEY) $(ECO_START_KEY) $(TOP_CLOCK_KEY) $(THREADS), \
                    eco/cone_patch.py eco/insert.tcl eco/frozen_table.py $(COMMON_TCL) \
                    $(wildcard signoff/sf_top_eco1.frozen_*.toml))

# -----------------------------------------------------------------------------
# Resynthesis of the patched top
# -----------------------------------------------------------------------------
# The same script and settings as the 1.0 top's synthesis, on the patched
# copy. Its netlist is what the ECO inserts and what equivalence compares
# with. It follows the RTL patch alone, so a change to the bench's patch
# does not start the layout stages again.
$(ECO)/synth.$(ECO_SYNTH_KEY).done: | $(ECO_SOURCE_DONE)
	$(call run_stage,sf_top_eco1 synthesis,$(ECO)/logs/1_synth.log,$(ECO)/synth, \
	  DESIGN=sf_top OUT_DIR=$(ECO) BLACKBOXES=sf_slice CLOCK_PERIOD_PS=$(PERIOD_PS) \
	  RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl)
	@grep -A1 "^Cell count" $(ECO)/logs/1_synth.log

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
# The rebuilt 1.0 top and slice must be a start that a release run signed
# off (eco/starts.txt), or one that the sign-off runs of this build folder
# passed under the release bars. Under make signoff the check therefore
# waits for the top's sign-off run (which waits for the slice's); the ECO
# then starts from whichever start the rebuild found, and a new start's
# line for eco/starts.txt is left in $(ECO)/start_entry.txt.
ECO_START_AFTER := $(if $(filter signoff,$(MAKECMDGOALS)),signoff_sf_top)

$(ECO)/start.$(ECO_START_KEY).done: $(TOP)/final.$(TOP_FINAL_KEY).done $(SLICE)/final.$(SLICE_FINAL_KEY).done \
                                    | $(ECO_START_AFTER)
	$(call run_stage,sf_top_eco1 start check,$(ECO)/logs/0_start.log,$(ECO)/start, \
	  PYTHON=$(PYTHON) eco/check_start.sh $(TOP)/6_final.def $(SLICE)/6_final.def eco/starts.txt \
	    $(BUILD)/signoff $(ECO)/start_entry.txt)
	@tail -n 1 $(ECO)/logs/0_start.log

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------
# The changed registers' cones, from the two netlists, go into the routed
# 1.0 top; the new cells are placed with every start cell locked, hung on
# clock leaves and stitched into the chains. Nothing is routed yet. The
# frozen table is written from the gates it removed and the sinks it added
# ($(ECO)/frozen_start.toml); on a recorded start the stage fails when it
# differs from the committed table of that start. A new start's table is
# the one its sign-off run reads, and is committed when the start is.
TOP_CLOCK_ROUND = $(shell sed -n -E 's/^round ([0-9]+) applied.*/\1/p' $(TOP)/clock_balance.rpt)

$(ECO)/insert.$(ECO_INSERT_KEY).done: $(ECO)/synth.$(ECO_SYNTH_KEY).done $(ECO)/start.$(ECO_START_KEY).done \
                                      $(TOP)/clock.$(TOP_CLOCK_KEY).done
	$(call run_stage,sf_top_eco1 insertion,$(ECO)/logs/5_1_insert.log,$(ECO)/insert, \
	  { $(PYTHON) eco/cone_patch.py $(TOP)/1_synth.v $(ECO)/1_synth.v $(ECO)/cone_patch.tcl \
	      $(ECO)/cone_summary.txt $(ECO_LIBERTY) && \
	    START=$(TOP)/6_final.odb PATCH=$(ECO)/cone_patch.tcl THREADS=$(THREADS) OUT_DIR=$(ECO) \
	      SINKS=$(TOP)/clock_balance/round_$(TOP_CLOCK_ROUND).sinks SCAN_ORDER=$(TOP)/scan_order.txt \
	      openroad -no_init -exit eco/insert.tcl && \
	    run=$$(sed -n 's/^check_start: PASS, the start of release run //p' $(ECO)/logs/0_start.log) && \
	    $(PYTHON) eco/frozen_table.py $(ECO)/eco_removed.txt $(ECO)/eco_sinks.txt $${run:-new} \
	      > $(ECO)/frozen_start.toml && \
	    if [ -n "$$run" ]; then diff $(ECO)/frozen_start.toml signoff/sf_top_eco1.frozen_$$run.toml; \
	    else grep -q '^check_start: PASS. a start that this build signed off' $(ECO)/logs/0_start.log; fi; })
	@grep -E "^eco: " $(ECO)/logs/5_1_insert.log

# Scan chain report and order of the ECO'd top: the 1.0 top's chains with
# each new register where the insertion stitched it (eco/scan_files.py),
# for the scan shift check of release 1.1.
ECO_SCAN_KEY := $(call key,$(ECO_INSERT_KEY),eco/scan_files.py)

$(ECO)/scan.$(ECO_SCAN_KEY).done: $(ECO)/insert.$(ECO_INSERT_KEY).done
	$(call run_stage,sf_top_eco1 scan chain files,$(ECO)/logs/5_1_scan.log,$(ECO)/scan, \
	  $(PYTHON) eco/scan_files.py $(TOP)/scan_chains.txt $(TOP)/scan_order.txt $(ECO)/eco_sinks.txt $(ECO))
	@grep -E "^scan_files: " $(ECO)/logs/5_1_scan.log

.PHONY: eco_synth eco_start eco_insert eco_scan
eco_synth:  $(ECO)/synth.$(ECO_SYNTH_KEY).done
eco_start:  $(ECO)/start.$(ECO_START_KEY).done
eco_insert: $(ECO)/insert.$(ECO_INSERT_KEY).done
eco_scan:   $(ECO)/scan.$(ECO_SCAN_KEY).done

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
# Only the nets whose pins changed are routed, in a scratch session in
# which every other net is held as special wiring, and their wires are
# copied back (eco/route_changed.tcl). The stage fails on any router
# marker and on any held net whose wiring changed. The scratch router
# keeps no corner spacing to the held wires, so the rules are checked
# again around the routed nets; a routed line end that faces a held one
# corner to corner is lengthened along its track (eco/corner_patch.tcl),
# and the nets that a marker left after that names, a held one among
# them, are routed again in a further round from the last round's
# database (eco/route_eco.sh). The SDC lets the scratch router put clock
# nets on the clock layers.
ECO_ROUTE_KEY := $(call key,$(ECO_INSERT_KEY) $(TOP_LAYERS) $(TOP_ROUTE_THREADS), \
                   eco/route_eco.sh eco/route_changed.tcl eco/route_scratch.tcl eco/wire_shapes.tcl \
                   eco/wire_signatures.tcl eco/spacing_check.tcl eco/corner_patch.tcl $(COMMON_TCL))

$(ECO)/route.$(ECO_ROUTE_KEY).done: $(ECO)/insert.$(ECO_INSERT_KEY).done
	$(call run_stage,sf_top_eco1 routing of the changed nets,$(ECO)/logs/5_2_route.log,$(ECO)/route, \
	  THREADS=$(TOP_ROUTE_THREADS) SDC=$(TOP_SDC) $(TOP_LAYERS) $(TOP_VIEWS) eco/route_eco.sh $(ECO))
	@grep -E "^(route_eco|nets_rerouted|held_nets_changed|spacing_markers|corner_patches)" $(ECO)/logs/5_2_route.log

# -----------------------------------------------------------------------------
# Final database, parasitics and timing
# -----------------------------------------------------------------------------
# The 1.0 top's final, extraction and report scripts, unchanged, on the
# ECO's folder.
ECO_FINAL_KEY := $(call key,$(ECO_ROUTE_KEY), \
                   flow/top/final.tcl flow/common/extract.tcl flow/common/net_names.tcl flow/top/report.tcl \
                   flow/common/summary.tcl $(TIMING_TCL) $(TOP_SDC) $(TOP_SHIFT_SDC) \
                   $(SIGNOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules)

$(ECO)/final.$(ECO_FINAL_KEY).done: $(ECO)/route.$(ECO_ROUTE_KEY).done
	$(call run_stage,sf_top_eco1 final,$(ECO)/logs/6_final.log,$(ECO)/final, \
	  { OUT_DIR=$(ECO) ROUTED_DB=5_2_route.odb THREADS=$(THREADS) openroad -no_init -exit flow/top/final.tcl && \
	    DB=$(ECO)/6_final.odb SPEF=$(ECO)/6_final.spef THREADS=$(THREADS) openroad -no_init -exit flow/common/extract.tcl && \
	    OUT_DIR=$(ECO) MODE=func SDC=$(TOP_SDC) THREADS=$(THREADS) $(TOP_VIEWS) \
	      openroad -no_init -exit flow/top/report.tcl && \
	    OUT_DIR=$(ECO) MODE=shift SDC=$(TOP_SHIFT_SDC) THREADS=$(THREADS) $(TOP_VIEWS) \
	      openroad -no_init -exit flow/top/report.tcl; })
	@cat $(ECO)/final_summary_func.rpt $(ECO)/final_summary_shift.rpt

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------
ECO_GDS_KEY := $(call key,$(ECO_FINAL_KEY) $(SLICE_GDS_KEY), \
                 $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
                 $(FLOW_HOME)/util/generate_klayout_tech.py $(CELL_GDS))
ECO_PICTURE_KEY := $(call key,$(ECO_FINAL_KEY), flow/common/picture.tcl)

$(ECO)/gds.$(ECO_GDS_KEY).done: $(ECO)/final.$(ECO_FINAL_KEY).done $(SLICE)/gds.$(SLICE_GDS_KEY).done
	$(call run_stage,sf_top_eco1 GDS,$(ECO)/logs/6_gds.log,$(ECO)/gds, \
	  { $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO)/klayout.lyt \
	      --lef-files $(TOP_LEFS) --reference-dir $(ECO) && \
	    GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	      -rd design_name=sf_top -rd in_def=$(ECO)/6_final.def \
	      -rd in_files="$(CELL_GDS) $(SLICE)/6_final.gds" -rd seal_file= -rd layer_map= \
	      -rd tech_file=$(ECO)/klayout.lyt -rd out_file=$(ECO)/6_final.gds \
	      -r $(FLOW_HOME)/util/def2stream.py; })

$(ECO)/picture.$(ECO_PICTURE_KEY).done: $(ECO)/final.$(ECO_FINAL_KEY).done
	$(call run_stage,sf_top_eco1 routed picture,$(ECO)/logs/6_final_picture.log,$(ECO)/picture, \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(ECO)/.xdg \
	  ODB=$(ECO)/6_final.odb PNG=$(ECO)/6_final.png \
	  openroad -no_init -exit flow/common/picture.tcl)

.PHONY: eco_route eco_final eco_gds eco_picture eco
eco_route:   $(ECO)/route.$(ECO_ROUTE_KEY).done
eco_final:   $(ECO)/final.$(ECO_FINAL_KEY).done
eco_gds:     $(ECO)/gds.$(ECO_GDS_KEY).done
eco_picture: $(ECO)/picture.$(ECO_PICTURE_KEY).done
eco:         eco_gds eco_picture eco_scan

# -----------------------------------------------------------------------------
# Own checks of release 1.1
# -----------------------------------------------------------------------------
# The 1.0 checks on the ECO'd top over the routed slice: scan shift through
# every chain with its new length, the four-state reset simulation, the
# SLVT share, the flat clock at every sink and the four flat timing
# sessions.
ECO_FINAL_DONE := $(ECO)/final.$(ECO_FINAL_KEY).done
ECO_FLAT       := $(BUILD)/flat_eco1
ECO_FLAT_INPUTS := DESIGN=sf_top NETLISTS="$(ECO)/6_final.v $(SLICE)/6_final.v" \
                   SPEF="$(ECO)/6_final.spef $(foreach copy,$(SLICE_COPIES),$(copy)=$(SLICE)/6_final.spef)"
ECO_FLAT_SESSIONS := $(foreach session,func_SS func_FF shift_SS shift_FF,flat_timing_eco1_$(session))

.PHONY: scan_shift_top_eco1 reset_x_eco1 slvt_share_eco1 clock_flat_eco1 flat_timing_eco1 $(ECO_FLAT_SESSIONS)
scan_shift_top_eco1: $(ECO_FINAL_DONE) $(ECO)/scan.$(ECO_SCAN_KEY).done
	CLOCKS="$(TOP_SCAN_CLOCKS)" scripts/scan_shift.sh $(ECO)/6_final.odb $(SLICE)/6_final.odb

reset_x_eco1: $(ECO_FINAL_DONE)
	OUT=$(BUILD)/ownchecks/reset_x_eco1 scripts/reset_x.sh $(ECO)/6_final.v $(SLICE)/6_final.v

slvt_share_eco1: $(ECO_FINAL_DONE)
	ODB=$(SLICE)/6_final.odb openroad -no_init -exit scripts/slvt_share.tcl
	ODB=$(ECO)/6_final.odb BLOCKS=$(SLICE)/6_final.odb openroad -no_init -exit scripts/slvt_share.tcl

clock_flat_eco1: $(ECO_FINAL_DONE)
	$(ECO_FLAT_INPUTS) SDC=constraints/sf_top_func.sdc sta -no_init -no_splash -exit scripts/clock_report.tcl

flat_timing_eco1: $(ECO_FLAT_SESSIONS)

$(ECO_FLAT_SESSIONS): flat_timing_eco1_%: $(ECO_FINAL_DONE)
	@mkdir -p $(ECO_FLAT)
	@rm -f $(ECO_FLAT)/$*.rpt
	@$(ECO_FLAT_INPUTS) THREADS=$(FLAT_THREADS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=constraints/sf_top_$(word 1,$(subst _, ,$*)).sdc OUT=$(ECO_FLAT)/$*.rpt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(ECO_FLAT)/$*.log 2>&1 \
	  || { if [ -f $(ECO_FLAT)/$*.rpt ]; then cat $(ECO_FLAT)/$*.rpt; else tail -n 20 $(ECO_FLAT)/$*.log; fi; exit 1; }
	@cat $(ECO_FLAT)/$*.rpt

# -----------------------------------------------------------------------------
# Sign-off of release 1.1
# -----------------------------------------------------------------------------
# sf_top_eco1 is judged once the ECO is built, after the 1.0 levels, and
# its own checks follow; scripts/signoff_summary.sh draws one summary of
# both releases.
.PHONY: signoff_sf_top_eco1 signoff_checks_eco1
signoff_sf_top_eco1: eco signoff_sf_top
	@BUILD=$(BUILD) scripts/signoff_summary.sh level sf_top_eco1
signoff_checks_eco1: eco slice
	@BUILD=$(BUILD) scripts/signoff_summary.sh checks_eco1
