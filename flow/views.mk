# -----------------------------------------------------------------------------
# views.mk                Hand-off views and the layout check
# -----------------------------------------------------------------------------

VIEWS_ODB       ?= $(BUILD)/6_final.odb
VIEWS_SPEF      ?= $(BUILD)/6_final.spef
VIEWS           := $(BUILD)/views
VIEW_CORNERS    := slow typ fast
VIEW_MODELS     := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES      := $(VIEWS)/fmux.lef $(foreach model,$(VIEW_MODELS),$(VIEWS)/fmux_$(model).lib)
VIEW_INPUTS     := $(VIEWS_ODB) $(VIEWS_SPEF) flow/views.tcl flow/settings.tcl constraints/fmux.sdc
OPENROAD_VIEWS   = FMUX_ODB=$(VIEWS_ODB) FMUX_SPEF=$(VIEWS_SPEF) $(OPENROAD)
VIEW_CASES      := $(BUILD)/view_cases

.PHONY: views check-views test-check-views check-layout test-check-layout

# -----------------------------------------------------------------------------
# Abstract and timing views
# -----------------------------------------------------------------------------

# VIEWS_ODB and VIEWS_SPEF pick another database. An empty VIEWS_SPEF takes
# the parasitics from the database's global route, which serves development
# only.
views: $(VIEW_FILES) check-views

# The final stage writes its parasitics beside its database.
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(STAMPS)/views_lef:  $(VIEWS_ODB) flow/views.tcl flow/settings.tcl
$(addprefix $(STAMPS)/views_,$(VIEW_MODELS)): $(VIEW_INPUTS)

$(VIEWS)/fmux.lef: $(STAMPS)/views_lef
	FMUX_VIEW=lef $(OPENROAD_VIEWS) flow/views.tcl $(STAGE_LOG)

# one session for each mode and corner
$(VIEWS)/fmux_%.lib: $(STAMPS)/views_%
	FMUX_VIEW_MODE=$(firstword $(subst _, ,$*)) FMUX_VIEW=$(lastword $(subst _, ,$*)) \
	    $(OPENROAD_VIEWS) flow/views.tcl $(STAGE_LOG)

check-views: $(VIEW_FILES)
	@mkdir -p $(BUILD)/reports
	FMUX_VIEW=check FMUX_VIEW_FILES="$(VIEW_FILES)" $(OPENROAD_VIEWS) flow/views.tcl \
	    2>&1 | tee $(BUILD)/reports/check_views.txt

# Broken copies of the views must each fail with their own message: a pin
# and the size lost from the abstract, a table emptied and a pin renamed in
# the slow view, and a view that is missing.
test-check-views: $(VIEW_FILES)
	@mkdir -p $(VIEW_CASES)
	sed -e '/^  PIN up_valid$$/,/^  END up_valid$$/d' -e 's/^  SIZE [0-9.]* BY/  SIZE 2000 BY/' \
	    $(VIEWS)/fmux.lef > $(VIEW_CASES)/fmux.lef
	sed -e '0,/values("[^"]*")/s//values("")/' -e 's/pin("up_valid")/pin("up_valid_n")/' \
	    $(VIEWS)/fmux_func_slow.lib > $(VIEW_CASES)/fmux_slow.lib
	! FMUX_VIEW=check FMUX_VIEW_FILES="$(VIEW_CASES)/fmux.lef $(VIEW_CASES)/fmux_slow.lib $(VIEW_CASES)/fmux_none.lib" \
	    $(OPENROAD_VIEWS) flow/views.tcl > $(VIEW_CASES)/check.txt
	cat $(VIEW_CASES)/check.txt
	grep -q "FAIL fmux.lef: size 2000.00" $(VIEW_CASES)/check.txt
	grep -q "FAIL fmux.lef: missing ports (1), first up_valid" $(VIEW_CASES)/check.txt
	grep -q "FAIL fmux_slow.lib: missing ports (1), first up_valid" $(VIEW_CASES)/check.txt
	grep -q "FAIL fmux_slow.lib: ports not in the design (1), first up_valid_n" $(VIEW_CASES)/check.txt
	grep -q "FAIL fmux_slow.lib: 1 empty or broken tables" $(VIEW_CASES)/check.txt
	grep -q "FAIL no view $(VIEW_CASES)/fmux_none.lib" $(VIEW_CASES)/check.txt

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
# it must fail with its own message, and so must a missing database.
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
