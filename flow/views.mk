# -----------------------------------------------------------------------------
# views.mk                Hand-off views and the layout check
# -----------------------------------------------------------------------------

VIEWS_ODB       ?= $(BUILD)/6_final.odb
VIEWS_SPEF      ?= $(BUILD)/6_final.spef
VIEWS_GDS       ?= $(BUILD)/6_final.gds
VIEWS_NETLIST   ?= $(BUILD)/6_final.v
VIEWS           := $(BUILD)/views
VIEW_CORNERS    := slow typ fast
VIEW_MODELS     := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES      := $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_pins.txt \
                   $(foreach model,$(VIEW_MODELS),$(VIEWS)/$(LEVEL)_$(model).lib) \
                   $(foreach mode,$(MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc)
VIEW_BUILT      := $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef)
VIEW_SCRIPTS    := flow/views.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl
OPENROAD_VIEWS   = FMUX_ODB=$(VIEWS_ODB) $(OPENROAD)
VIEW_CHECKS     := $(BUILD)/reports/views
VIEW_CASES      := $(BUILD)/view_cases
COMMITTED_VIEWS := views
OTHER_LEVEL     := $(if $(filter fmux,$(LEVEL)),fmux4,fmux)

.PHONY: views view-files update-views check-views test-check-views test-view-parasitics check-layout test-check-layout

# -----------------------------------------------------------------------------
# Abstract, pin order, constraints and timing models
# -----------------------------------------------------------------------------

# VIEWS_ODB, VIEWS_SPEF, VIEWS_GDS and VIEWS_NETLIST pick another build's
# final files.
views: view-files check-views

view-files: $(VIEW_FILES) $(VIEW_BUILT)

# The final stage writes its parasitics beside its database.
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(STAMPS)/views_lef:  $(VIEWS_ODB) $(VIEW_SCRIPTS)
$(STAMPS)/views_pins: $(VIEWS_ODB) $(VIEW_SCRIPTS)
$(STAMPS)/views_spef: $(VIEWS_SPEF)
$(addprefix $(STAMPS)/views_sdc_,$(MODES)): $(VIEWS_ODB) $(VIEW_SCRIPTS) constraints/fmux.sdc
$(foreach model,$(VIEW_MODELS),$(eval $(STAMPS)/views_$(model): $(VIEWS_ODB) \
    $(VIEWS)/$(LEVEL)_$(lastword $(subst _, ,$(model))).spef $(VIEW_SCRIPTS) constraints/fmux.sdc))

$(VIEWS)/$(LEVEL).lef: $(STAMPS)/views_lef
	FMUX_VIEW=lef $(OPENROAD_VIEWS) flow/views.tcl $(STAGE_LOG)

$(VIEWS)/$(LEVEL)_pins.txt: $(STAMPS)/views_pins
	FMUX_VIEW=pins $(OPENROAD_VIEWS) flow/views.tcl $(STAGE_LOG)

$(VIEWS)/$(LEVEL)_%.sdc: $(STAMPS)/views_sdc_%
	FMUX_VIEW=sdc FMUX_VIEW_MODE=$* $(OPENROAD_VIEWS) flow/views.tcl $(STAGE_LOG)

# Sign-off times the slow corner on the extracted capacitance scaled by 1.12
# and the fast corner on 0.88 of it. Each corner's parasitics carry that
# scale in their C_UNIT, so that the models see what sign-off sees.
CAP_SCALE_slow := 1.12
CAP_SCALE_typ  := 1
CAP_SCALE_fast := 0.88
CAP_SCALES     := $(foreach corner,$(VIEW_CORNERS),$(corner) $(CAP_SCALE_$(corner)))

$(VIEWS)/$(LEVEL)_%.spef: $(STAMPS)/views_spef
	@mkdir -p $(VIEWS)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$*) PF/' $(VIEWS_SPEF) > $@.new
	sed -n '1,40p' $@.new | grep -cx '\*C_UNIT $(CAP_SCALE_$*) PF'
	mv $@.new $@

# one session for each mode and corner, with that corner's parasitics
$(VIEWS)/$(LEVEL)_%.lib: $(STAMPS)/views_%
	FMUX_VIEW=model FMUX_VIEW_MODE=$(firstword $(subst _, ,$*)) FMUX_VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	    FMUX_SPEF=$(VIEWS)/$(LEVEL)_$(lastword $(subst _, ,$*)).spef $(OPENROAD_VIEWS) flow/views.tcl $(STAGE_LOG)

# The layout, the netlist and the parasitics are handed over from the build
# and never committed.
$(VIEWS)/$(LEVEL).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	ln -sfn $(abspath $<) $@

$(VIEWS)/$(LEVEL).v: $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS)
	ln -sfn $(abspath $<) $@

# signoff's rebuilt check compares these copies with each new build.
update-views: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEW_FILES) $(COMMITTED_VIEWS)/

# -----------------------------------------------------------------------------
# Check of the views against the final database
# -----------------------------------------------------------------------------

VIEW_CHECK = $(OPENROAD_VIEWS) scripts/check_views.tcl

# Each SDC, the block's and the hand-off's, is written back by the timer in
# a session of its own; then the abstract check compares them, the LEF and
# the pin order with the database, and each model is timed against the
# block in its own mode and corner.
check-views: view-files
	@mkdir -p $(VIEW_CHECKS)
	rm -f $(VIEW_CHECKS)/*.sdc
	status=0; \
	for mode in $(MODES); do \
	    FMUX_VIEW_CHECK=constraints SIGNOFF_MODE=$$mode FMUX_SDC=constraints/fmux.sdc \
	        FMUX_SDC_DUMP=$(VIEW_CHECKS)/block_$$mode.sdc $(VIEW_CHECK) > $(VIEW_CHECKS)/block_$$mode.log 2>&1 || status=1; \
	    FMUX_VIEW_CHECK=constraints SIGNOFF_MODE=$$mode FMUX_SDC=$(VIEWS)/$(LEVEL)_$$mode.sdc \
	        FMUX_SDC_DUMP=$(VIEW_CHECKS)/handoff_$$mode.sdc $(VIEW_CHECK) > $(VIEW_CHECKS)/handoff_$$mode.log 2>&1 || status=1; \
	done; \
	FMUX_VIEW_CHECK=abstract FMUX_VIEW_FILES="$(filter-out %.lib,$(VIEW_FILES)) $(VIEW_BUILT)" \
	    FMUX_SDC_DUMPS=$(VIEW_CHECKS) FMUX_CAP_SCALES="$(CAP_SCALES)" $(VIEW_CHECK) \
	    2>&1 | tee $(VIEW_CHECKS)/abstract.txt || status=1; \
	for model in $(VIEW_MODELS); do \
	    FMUX_VIEW_CHECK=model FMUX_VIEW_FILES=$(VIEWS)/$(LEVEL)_$$model.lib SIGNOFF_MODE=$${model%_*} \
	        FMUX_VIEW_CORNER=$${model#*_} FMUX_SPEF=$(VIEWS)/$(LEVEL)_$${model#*_}.spef $(VIEW_CHECK) \
	        2>&1 | tee $(VIEW_CHECKS)/model_$$model.txt || status=1; \
	done; \
	grep -h "^FAIL\|^check_views" $(VIEW_CHECKS)/*.log $(VIEW_CHECKS)/*.txt | tee $(BUILD)/reports/check_views.txt; \
	exit $$status

# Broken copies of the views must each fail with their own message: in the
# abstract a pin moved to another edge, an obstruction removed, a pin lost
# and the size changed; in the pin order two pins swapped and a line that
# cannot be read; in the func constraints a period changed and a reason
# removed; in the slow func model a clock-to-output, a setup and an
# insertion figure moved by 50 ps, a table emptied and a pin renamed, and
# in another copy a line that cannot be read; views that are missing; and
# the abstract judged as the other level's.
test-check-views: view-files
	@mkdir -p $(VIEW_CASES)
	sed -e '/^  PIN up_valid$$/,/^  END up_valid$$/s/RECT  [0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.8 \2 ;/' \
	    -e '/^    LAYER Metal3 ;$$/{N;d}' -e '/^  PIN apb_psel$$/,/^  END apb_psel$$/d' \
	    -e 's/^  SIZE [0-9.]* BY/  SIZE 2000 BY/' $(VIEWS)/$(LEVEL).lef > $(VIEW_CASES)/$(LEVEL).lef
	awk '$$3 == "cell_valid" {$$2 = 2} $$3 == "cell_first" {$$2 = 1} {print} END {print "west 38 cell_spare"}' \
	    $(VIEWS)/$(LEVEL)_pins.txt > $(VIEW_CASES)/$(LEVEL)_pins.txt
	sed -e 's/-name clk_samp -period 9.1146/-name clk_samp -period 9.0/' \
	    -e '/^# The strobe and the resets have no clock/,/^# bounded, to one period/d' \
	    $(VIEWS)/$(LEVEL)_func.sdc > $(VIEW_CASES)/$(LEVEL)_func.sdc
	FMUX_VIEW_CHECK=constraints SIGNOFF_MODE=func FMUX_SDC=constraints/fmux.sdc \
	    FMUX_SDC_DUMP=$(VIEW_CASES)/block_func.sdc $(VIEW_CHECK) > $(VIEW_CASES)/block_func.log 2>&1
	FMUX_VIEW_CHECK=constraints SIGNOFF_MODE=func FMUX_SDC=$(VIEW_CASES)/$(LEVEL)_func.sdc \
	    FMUX_SDC_DUMP=$(VIEW_CASES)/handoff_func.sdc $(VIEW_CHECK) > $(VIEW_CASES)/handoff_func.log 2>&1
	! FMUX_VIEW_CHECK=abstract FMUX_SDC_DUMPS=$(VIEW_CASES) FMUX_CAP_SCALES="$(CAP_SCALES)" \
	    FMUX_VIEW_FILES="$(VIEW_CASES)/$(LEVEL).lef $(VIEW_CASES)/$(LEVEL)_pins.txt $(VIEW_CASES)/$(LEVEL)_func.sdc $(VIEW_CASES)/$(LEVEL).gds" \
	    $(VIEW_CHECK) > $(VIEW_CASES)/abstract.txt
	grep FAIL $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL).lef: pin up_valid is on the west edge, the layout has it on the east edge" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL).lef: Metal3 carries wiring in the layout but is not obstructed over the whole block" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL).lef: missing ports (1), first apb_psel" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL).lef: size 2000.000" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL)_pins.txt: cell_valid is number 2 on the west edge, the layout has it number 1" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL)_pins.txt: line [0-9]* cannot be read: west 38 cell_spare" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL)_func.sdc: differs from constraints/fmux.sdc in mode func.*create_clock -name clk_samp -period 9.000000" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL $(LEVEL)_func.sdc: 4 exceptions without a written reason" $(VIEW_CASES)/abstract.txt
	grep -q "FAIL no view $(VIEW_CASES)/$(LEVEL).gds" $(VIEW_CASES)/abstract.txt
	! FMUX_VIEW_CHECK=abstract FMUX_SDC_DUMPS=$(VIEW_CASES) FMUX_VIEW_FILES=$(VIEWS)/$(LEVEL).lef \
	    $(patsubst FMUX_LEVEL=%,FMUX_LEVEL=$(OTHER_LEVEL),$(VIEW_CHECK)) > $(VIEW_CASES)/other_level.txt
	grep -q "FAIL the database's top module is $(LEVEL), not the level's $(OTHER_LEVEL)" $(VIEW_CASES)/other_level.txt
	awk '/^    pin\("up_valid"\)/ {port = "up_valid"} /^    pin\("cell_valid"\)/ {port = "cell_valid"} \
	     /^    pin\("clk_samp"\)/ {port = "clk_samp"} /^    pin\("apb_pready"\)/ {port = "apb_pready"} \
	     /^    \}/ {port = ""} \
	     port == "up_valid" && /cell_rise/ || port == "cell_valid" && /setup_rising/ || \
	         port == "clk_samp" && /max_clock_tree_path/ {if (!(port in done)) shift = 1; done[port] = 1} \
	     shift && /values\(/ {split($$0, parts, "\""); n = split(parts[2], values, ","); line = ""; \
	         for (i = 1; i <= n; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.05); \
	         sub(/values\("[^"]*"\)/, "values(\"" line "\")"); shift = 0} \
	     port == "apb_pready" && /values\(/ && !emptied {sub(/values\("[^"]*"\)/, "values(\"\")"); emptied = 1} \
	     {print}' $(VIEWS)/$(LEVEL)_func_slow.lib | sed 's/pin("ifft_car_valid")/pin("ifft_car_valid_n")/' \
	    > $(VIEW_CASES)/$(LEVEL)_func_slow.lib
	! FMUX_VIEW_CHECK=model FMUX_VIEW_FILES=$(VIEW_CASES)/$(LEVEL)_func_slow.lib SIGNOFF_MODE=func FMUX_VIEW_CORNER=slow \
	    FMUX_SPEF=$(VIEWS)/$(LEVEL)_slow.spef $(VIEW_CHECK) > $(VIEW_CASES)/model.txt
	grep FAIL $(VIEW_CASES)/model.txt
	grep -q "FAIL $(LEVEL)_func_slow.lib: up_valid clock-to-output (clk_samp rising, data rise) .* off by +0.0499" $(VIEW_CASES)/model.txt
	grep -q "FAIL $(LEVEL)_func_slow.lib: cell_valid setup (clk_cell rising, data rise) .* off by +0.05000 ns" $(VIEW_CASES)/model.txt
	grep -q "FAIL $(LEVEL)_func_slow.lib: clk_samp insertion max, rise at the port to rise at the register .* off by +0.05000 ns" $(VIEW_CASES)/model.txt
	grep -q "FAIL $(LEVEL)_func_slow.lib: 1 empty or broken tables, first apb_pready" $(VIEW_CASES)/model.txt
	grep -q "FAIL $(LEVEL)_func_slow.lib: ports not in the design (1), first ifft_car_valid_n" $(VIEW_CASES)/model.txt
	@mkdir -p $(VIEW_CASES)/unreadable
	sed '12i\  this is not liberty' $(VIEWS)/$(LEVEL)_func_slow.lib > $(VIEW_CASES)/unreadable/$(LEVEL)_func_slow.lib
	! FMUX_VIEW_CHECK=model FMUX_VIEW_FILES=$(VIEW_CASES)/unreadable/$(LEVEL)_func_slow.lib SIGNOFF_MODE=func \
	    FMUX_VIEW_CORNER=slow FMUX_SPEF=$(VIEWS)/$(LEVEL)_slow.spef $(VIEW_CHECK) > $(VIEW_CASES)/unreadable.txt
	grep -q "FAIL $(LEVEL)_func_slow.lib: line 12 cannot be read: this is not liberty" $(VIEW_CASES)/unreadable.txt
	! FMUX_VIEW_CHECK=model FMUX_VIEW_FILES=$(VIEW_CASES)/$(LEVEL)_none.lib SIGNOFF_MODE=func FMUX_VIEW_CORNER=slow \
	    FMUX_SPEF=$(VIEWS)/$(LEVEL)_slow.spef $(VIEW_CHECK) > $(VIEW_CASES)/missing.txt
	grep -q "FAIL no view $(VIEW_CASES)/$(LEVEL)_none.lib" $(VIEW_CASES)/missing.txt

# A model session must stop on parasitics that leave a loaded net out: here
# the first net of the extraction, an inverter into a flop. Its views go to
# a folder of the case's own.
test-view-parasitics: view-files
	@mkdir -p $(VIEW_CASES)/parasitics
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	    $(VIEWS)/$(LEVEL)_slow.spef > $(VIEW_CASES)/parasitics/$(LEVEL)_slow.spef
	! FMUX_VIEW=model FMUX_VIEW_MODE=func FMUX_VIEW_CORNER=slow FMUX_SPEF=$(VIEW_CASES)/parasitics/$(LEVEL)_slow.spef \
	    $(patsubst FMUX_BUILD=%,FMUX_BUILD=$(VIEW_CASES)/parasitics,$(OPENROAD_VIEWS)) flow/views.tcl \
	    > $(VIEW_CASES)/parasitics/model.txt 2>&1
	grep FAIL $(VIEW_CASES)/parasitics/model.txt
	grep -q "^FAIL 1 drivers with a net but no parasitics in $(LEVEL)_slow.spef" $(VIEW_CASES)/parasitics/model.txt
	[ ! -e $(VIEW_CASES)/parasitics/views/$(LEVEL)_func_slow.lib ]

# -----------------------------------------------------------------------------
# Outline, utilization and macros
# -----------------------------------------------------------------------------

LAYOUT_ODB      ?= $(BUILD)/6_final.odb
LAYOUT_TEST_ODB ?= $(BUILD)/3_place.odb
LAYOUT_CASES    := $(BUILD)/layout_cases
LAYOUT_FAULTS   := die_area macro_moved macro_removed cells_removed

check-layout:
	@mkdir -p $(BUILD)/reports
	FMUX_ODB=$(LAYOUT_ODB) $(OPENROAD) scripts/check_layout.tcl 2>&1 | tee $(BUILD)/reports/check_layout.txt

# The placed database meets every target and must pass. Each broken copy of
# it must fail with its own message, and so must a missing database, the
# same database held to the other level's figures, and a level without
# stated figures.
test-check-layout:
	@mkdir -p $(LAYOUT_CASES)
	FMUX_ODB=$(LAYOUT_TEST_ODB) $(OPENROAD) scripts/check_layout.tcl > $(LAYOUT_CASES)/pass.txt
	cat $(LAYOUT_CASES)/pass.txt
	for fault in $(LAYOUT_FAULTS); do \
	    LAYOUT_CASE=$$fault LAYOUT_CASES=$(LAYOUT_CASES) FMUX_ODB=$(LAYOUT_TEST_ODB) \
	        $(OPENROAD) tests/layout/layout_case.tcl || exit 1; \
	    ! FMUX_ODB=$(LAYOUT_CASES)/$$fault.odb $(OPENROAD) scripts/check_layout.tcl \
	        > $(LAYOUT_CASES)/$$fault.txt || exit 1; \
	    grep FAIL $(LAYOUT_CASES)/$$fault.txt; \
	    grep -qF -f $(LAYOUT_CASES)/$$fault.expect $(LAYOUT_CASES)/$$fault.txt || exit 1; \
	    rm $(LAYOUT_CASES)/$$fault.odb; \
	done
	! FMUX_ODB=$(LAYOUT_CASES)/missing.odb $(OPENROAD) scripts/check_layout.tcl > $(LAYOUT_CASES)/missing.txt
	grep -q "FAIL no database" $(LAYOUT_CASES)/missing.txt
	! FMUX_ODB=$(LAYOUT_TEST_ODB) $(patsubst FMUX_LEVEL=%,FMUX_LEVEL=$(OTHER_LEVEL),$(OPENROAD)) \
	    scripts/check_layout.tcl > $(LAYOUT_CASES)/other_level.txt
	grep FAIL $(LAYOUT_CASES)/other_level.txt
	grep -q "FAIL the database's top module is $(LEVEL), not the level's $(OTHER_LEVEL)" $(LAYOUT_CASES)/other_level.txt
	grep -q "FAIL die (um) is .*, target " $(LAYOUT_CASES)/other_level.txt
	grep -q "FAIL macros is [0-9]*, target " $(LAYOUT_CASES)/other_level.txt
	! FMUX_ODB=$(LAYOUT_TEST_ODB) $(patsubst FMUX_LEVEL=%,FMUX_LEVEL=fmux5,$(OPENROAD)) \
	    scripts/check_layout.tcl > $(LAYOUT_CASES)/no_level.txt
	grep -q "FAIL no stated figures for level fmux5" $(LAYOUT_CASES)/no_level.txt
