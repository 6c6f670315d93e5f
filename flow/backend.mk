# -----------------------------------------------------------------------------
# backend.mk              Clock tree, routing, final database and GDS
# -----------------------------------------------------------------------------

ROUTE_THREADS  ?= 8
OPENROAD_ROUTE := FMUX_BUILD=$(BUILD) FMUX_LEVEL=$(LEVEL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(ROUTE_THREADS)
CLOCK_ODB      ?= $(BUILD)/6_final.odb
CLOCK_SPEF     ?= $(if $(filter $(BUILD)/6_final.odb,$(CLOCK_ODB)),$(BUILD)/6_final.spef)
KLAYOUT_TECH   := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS    := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
GDS_INPUTS     := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
LEF_INPUTS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: cts route eco final gds clock-report

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(STAMPS)/4_1_cts: $(BUILD)/3_place.odb flow/cts.tcl $(FLOW_COMMON) constraints/fmux.sdc
$(STAMPS)/4_2_repair: $(BUILD)/4_1_cts.odb flow/cts_repair.tcl $(FLOW_COMMON) constraints/fmux.sdc
$(STAMPS)/4_cts:      $(BUILD)/4_2_repair.odb flow/shift_hold.tcl $(FLOW_COMMON) constraints/fmux.sdc

$(BUILD)/4_1_cts.odb: $(STAMPS)/4_1_cts
	$(OPENROAD) flow/cts.tcl $(STAGE_LOG)

$(BUILD)/4_2_repair.odb: $(STAMPS)/4_2_repair
	$(OPENROAD) flow/cts_repair.tcl $(STAGE_LOG)

# hold in shift mode, where tclk clocks every domain
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts
	$(OPENROAD) flow/shift_hold.tcl $(STAGE_LOG)

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

route: $(BUILD)/5_route.odb

$(STAMPS)/5_1_grt:  $(BUILD)/4_cts.odb flow/global_route.tcl flow/clock_balance.tcl flow/clock_common.tcl $(FLOW_COMMON) constraints/fmux.sdc
$(STAMPS)/5_2_fill: $(BUILD)/5_1_grt.odb flow/fill.tcl $(FLOW_COMMON)
$(STAMPS)/5_route:  $(BUILD)/5_2_fill.odb flow/route.tcl $(FLOW_COMMON)

$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(OPENROAD_ROUTE) flow/global_route.tcl $(STAGE_LOG)

# Fill goes in before detailed routing, where the router sees it.
$(BUILD)/5_2_fill.odb: $(STAMPS)/5_2_fill
	$(OPENROAD) flow/fill.tcl $(STAGE_LOG)

$(BUILD)/5_route.odb: $(STAMPS)/5_route
	$(OPENROAD_ROUTE) flow/route.tcl $(STAGE_LOG)

# -----------------------------------------------------------------------------
# Timing ECO on extracted parasitics
# -----------------------------------------------------------------------------

eco: $(BUILD)/5_7_eco.odb

# Four rounds, each on the extraction of the one before: two in the flow's
# own mode, then shift and capture with their own port budgets. The closing
# stage then extracts and times every mode at every corner, and repeats a
# round while anything is missed.
ECO_INPUTS := flow/eco.tcl flow/clock_balance.tcl flow/clock_common.tcl flow/clock_slew.tcl $(FLOW_COMMON) constraints/fmux.sdc

$(STAMPS)/5_route_spef: $(BUILD)/5_route.odb flow/eco_extract.tcl $(FLOW_COMMON)
$(STAMPS)/5_3_eco:      $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(ECO_INPUTS)
$(STAMPS)/5_3_eco_spef: $(BUILD)/5_3_eco.odb flow/eco_extract.tcl $(FLOW_COMMON)
$(STAMPS)/5_4_eco:      $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(ECO_INPUTS)
$(STAMPS)/5_4_eco_spef: $(BUILD)/5_4_eco.odb flow/eco_extract.tcl $(FLOW_COMMON)
$(STAMPS)/5_5_eco:      $(BUILD)/5_4_eco.odb $(BUILD)/5_4_eco.spef $(ECO_INPUTS)
$(STAMPS)/5_5_eco_spef: $(BUILD)/5_5_eco.odb flow/eco_extract.tcl $(FLOW_COMMON)
$(STAMPS)/5_6_eco:      $(BUILD)/5_5_eco.odb $(BUILD)/5_5_eco.spef $(ECO_INPUTS)

$(BUILD)/5_route.spef: $(STAMPS)/5_route_spef
	FMUX_ECO_ROUND=1 $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/5_route_spef.log

$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco
	FMUX_ECO_ROUND=1 $(OPENROAD_ROUTE) flow/eco.tcl $(STAGE_LOG)

$(BUILD)/5_3_eco.spef: $(STAMPS)/5_3_eco_spef
	FMUX_ECO_ROUND=2 $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco_spef.log

$(BUILD)/5_4_eco.odb: $(STAMPS)/5_4_eco
	FMUX_ECO_ROUND=2 $(OPENROAD_ROUTE) flow/eco.tcl $(STAGE_LOG)

$(BUILD)/5_4_eco.spef: $(STAMPS)/5_4_eco_spef
	FMUX_ECO_ROUND=3 $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/5_4_eco_spef.log

$(BUILD)/5_5_eco.odb: $(STAMPS)/5_5_eco
	FMUX_ECO_ROUND=3 $(OPENROAD_ROUTE) flow/eco.tcl $(STAGE_LOG)

$(BUILD)/5_5_eco.spef: $(STAMPS)/5_5_eco_spef
	FMUX_ECO_ROUND=4 $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/5_5_eco_spef.log

$(BUILD)/5_6_eco.odb: $(STAMPS)/5_6_eco
	FMUX_ECO_ROUND=4 $(OPENROAD_ROUTE) flow/eco.tcl $(STAGE_LOG)

$(STAMPS)/5_7_eco: $(BUILD)/5_6_eco.odb flow/eco_close.sh flow/eco_check.tcl flow/eco_extract.tcl $(ECO_INPUTS)

$(BUILD)/5_7_eco.odb: $(STAMPS)/5_7_eco
	FMUX_BUILD=$(BUILD) OPENROAD="$(OPENROAD)" OPENROAD_ROUTE="$(OPENROAD_ROUTE)" flow/eco_close.sh $(STAGE_LOG)

# -----------------------------------------------------------------------------
# Final database, reports and GDS
# -----------------------------------------------------------------------------

final: $(BUILD)/6_final.odb $(BUILD)/reports/final.done

$(STAMPS)/6_final:       $(BUILD)/5_7_eco.odb flow/final.tcl $(FLOW_COMMON)
$(STAMPS)/final_reports: $(BUILD)/6_final.odb flow/final_report.tcl $(FLOW_COMMON) constraints/fmux.sdc
$(STAMPS)/6_final_gds:   $(BUILD)/6_final.odb $(BUILD)/klayout.lyt

$(BUILD)/6_final.odb: $(STAMPS)/6_final
	$(OPENROAD) flow/final.tcl $(STAGE_LOG)

# timing in every mode with the extracted parasitics; the clock check runs
# from make signoff, so that a miss there does not stop the rest
$(BUILD)/reports/final.done: $(STAMPS)/final_reports
	for mode in $(MODES); do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) flow/final_report.tcl 2>&1 | tee $(BUILD)/logs/6_report_$$mode.log || exit 1; \
	done
	touch $@

# The klayout technology finds its LEFs relative to the DEF's folder, so it is
# written beside the DEF; from elsewhere the GDS loses its vias.
gds: $(BUILD)/6_final.gds

$(BUILD)/klayout.lyt: $(KLAYOUT_TECH) flow/backend.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $@ --lef-files $(LEF_INPUTS) --reference-dir $(BUILD) \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(BUILD)/6_final.gds: $(STAMPS)/6_final_gds
	cd $(BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(LEVEL) -rd in_def=6_final.def \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=6_final.gds \
	    -rd tech_file=klayout.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------

# every corner in each mode; CLOCK_ODB picks an earlier stage's database
clock-report:
	status=0; \
	for mode in $(MODES); do \
	    FMUX_ODB=$(CLOCK_ODB) FMUX_SPEF=$(CLOCK_SPEF) SIGNOFF_MODE=$$mode $(OPENROAD) scripts/clock_report.tcl \
	        2>&1 | tee $(BUILD)/reports/clock_$(basename $(notdir $(CLOCK_ODB)))_$$mode.txt || status=1; \
	done; \
	exit $$status
