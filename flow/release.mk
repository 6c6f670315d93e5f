# -----------------------------------------------------------------------------
# release.mk              Release runs, worst paths and test-mode power
# -----------------------------------------------------------------------------

RELEASE_OUT     := $(BUILD)/signoff-release
RECORD_OUT      := $(BUILD)/signoff-record
DECK_OUT        := $(BUILD)/signoff-deck
RELEASE_SUMMARY := $(BUILD)/release_summary.txt
RELEASE_CASES   := $(BUILD)/release_cases
SIGNOFF_CONFIG  := signoff/$(LEVEL).toml
PATH_SESSIONS   := func:slow capture:slow shift:slow func:fast shift:fast capture:fast
POWER_MODES     := shift capture

.PHONY: release release-deck release-record release-summary worst-paths power-modes exception-report skew-breakdown \
        test-timing-reports \
        test-worst-paths test-power-modes test-release-summary test-release

# -----------------------------------------------------------------------------
# Worst paths of the final layout
# -----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each mode and corner in
# a session of its own with that corner's parasitics.
worst-paths:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	rm -f $(BUILD)/reports/worst_paths.txt
	status=0; \
	for session in $(PATH_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    SIGNOFF_MODE=$$mode FMUX_PATH_CORNER=$$corner $(OPENROAD) flow/paths.tcl \
	        > $(BUILD)/logs/paths_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^PATHS " $(BUILD)/logs/paths_$${mode}_$$corner.log || \
	        { echo "PATHS FAIL: $$mode $$corner gave no verdict (see logs/paths_$${mode}_$$corner.log)"; status=1; }; \
	    if grep -q "^PATHS PASS" $(BUILD)/logs/paths_$${mode}_$$corner.log; then \
	        { cat $(BUILD)/reports/paths.$$mode.$$corner.txt; echo; } >> $(BUILD)/reports/worst_paths.txt; \
	    fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Timing exceptions and clock arrival spread of the final layout
# -----------------------------------------------------------------------------

# Each exception's endpoints in every mode, and the largest spread of mean
# clock arrivals with its parts (FMUX constraints and timing exceptions).
exception-report:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(OPENROAD) scripts/exception_report.tcl 2>&1 | tee $(BUILD)/logs/exception_report.log

skew-breakdown:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(OPENROAD) scripts/skew_breakdown.tcl 2>&1 | tee $(BUILD)/logs/skew_breakdown.log

# bad constraints and missing inputs, each of which must fail; about 25
# minutes on a final database
test-timing-reports:
	FMUX_LEVEL=$(LEVEL) FMUX_BUILD=$(BUILD) TIMING_CASES=$(BUILD)/timing_cases tests/timing/run.sh

# -----------------------------------------------------------------------------
# Power and static IR drop of the test modes
# -----------------------------------------------------------------------------

# signoff's power check takes its activity from a run of the bench, which
# holds scan_en low and cannot shift the chains that the flow stitches, so
# the test modes are measured with a stated activity (flow/power_modes.tcl).
power-modes:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	status=0; \
	for mode in $(POWER_MODES); do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) flow/power_modes.tcl > $(BUILD)/logs/power_$$mode.log 2>&1 || status=1; \
	    grep "^POWER MODES " $(BUILD)/logs/power_$$mode.log || \
	        { echo "POWER MODES FAIL: $$mode gave no verdict (see logs/power_$$mode.log)"; status=1; }; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------

# A release run leaves out the kit's extra DRC rules above 10,000 cells, and
# a run that is not a release runs the whole deck, so the deck has a run of
# its own beside the release run.
release-deck:
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) --only drc -j $(THREADS) --out $(DECK_OUT) > $(BUILD)/logs/signoff_deck.log 2>&1; \
	status=$$?; tail -n 8 $(BUILD)/logs/signoff_deck.log; exit $$status

# signoff writes the record only in a run of its own. It renews the figures
# of the checks that the release run recorded, and only after that run
# passed, so that runs/signoff.csv always holds a passing release.
release-record:
	@mkdir -p $(BUILD)/logs
	[ "$$(jq -r '.verdict + " " + (.release | tostring)' $(RELEASE_OUT)/report.json)" = "PASS true" ] || \
	    { echo "release record: no passing release run in $(RELEASE_OUT), runs/signoff.csv not renewed"; exit 1; }
	checks=$$(jq -r '[.checks | to_entries[] | select([.value.figures[]? | .recorded] | any) | .key] | join(",")' \
	    $(RELEASE_OUT)/report.json); \
	[ -n "$$checks" ] || { echo "release record: the release run recorded no figures"; exit 1; }; \
	signoff run $(SIGNOFF_CONFIG) --record --only $$checks -j $(THREADS) --out $(RECORD_OUT) \
	    > $(BUILD)/logs/signoff_record.log 2>&1; \
	status=$$?; tail -n 3 $(BUILD)/logs/signoff_record.log; exit $$status

# Every stage, then make signoff with --release and an output folder of its
# own (signoff takes the last --out), so that the release runs exactly the
# project's checks that make signoff runs. The whole DRC deck, the worst
# paths and the test-mode power run beside it, the record after it.
#
# make runs a recipe line that names $(MAKE) even under -n, and make
# signoff's line would then start signoff, so the sub-makes are called
# through SUBMAKE and make -n release only prints.
SUBMAKE = $(MAKE) --no-print-directory

release: final gds view-files
	@mkdir -p $(BUILD)/logs
	rm -f $(RELEASE_SUMMARY) $(RECORD_OUT)/report.json $(BUILD)/logs/signoff_record.log
	status=0; \
	$(SUBMAKE) -s release-deck > $(BUILD)/logs/release_deck.log 2>&1 & deck=$$!; \
	$(SUBMAKE) -s worst-paths power-modes > $(BUILD)/logs/release_reports.log 2>&1 & reports=$$!; \
	$(SUBMAKE) signoff SIGNOFF_FLAGS="--release -j $(THREADS) --out $(RELEASE_OUT)" \
	    2>&1 | tee $(BUILD)/logs/release_checks.log || status=1; \
	wait $$reports || status=1; \
	cat $(BUILD)/logs/release_reports.log; \
	$(SUBMAKE) release-record || status=1; \
	wait $$deck || status=1; \
	cat $(BUILD)/logs/release_deck.log; \
	$(SUBMAKE) release-summary || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Verdict lines and main figures of the three signoff runs, the project's
# checks, the test-mode power and the worst paths. A run, a verdict or a
# figure that is missing fails, as does any failure.
SUMMARY_FIGURES := period_ns setup_slack_ns hold_slack_ns power_mw ir_drop_pct drc_violations \
                   clock_latency_ns clock_skew_ns clock_slew_ps synth_cells logic_cells registers \
                   die_area_um2 core_area_um2 utilisation_pct wire_length_um router_violations
SLACK_MODES     := func shift capture
SLACK_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SUMMARY_RELEASE ?= $(RELEASE_OUT)
SUMMARY_RECORD  ?= $(RECORD_OUT)
SUMMARY_DECK    ?= $(DECK_OUT)
SUMMARY_LOGS    ?= $(BUILD)/logs
SUMMARY_REPORTS ?= $(BUILD)/reports
SUMMARY_OUT     ?= $(RELEASE_SUMMARY)
DRC_RULES       := .checks.drc.items[]? | select(.name == "deck") | .text | capture("ran (?<rules>[0-9]+) KLayout rules").rules
EXTRA_LEFT_OUT  := any(.checks.drc.notes[]?; test("extra rules were not run"))
ROUNDED         := if type == "number" then (. * 1000 | round / 1000) else . end
FINE            := if type == "number" then (. * 10000 | round / 10000) else . end

release-summary:
	@mkdir -p $(dir $(SUMMARY_OUT))
	status=0; \
	summary=$(SUMMARY_OUT).new; \
	fail() { echo "RELEASE FAIL: $$*" >> $$summary.failures; status=1; }; \
	rm -f $$summary $$summary.failures; \
	for run in $(SUMMARY_RELEASE) $(SUMMARY_DECK); do \
	    jq -e .verdict $$run/report.json >/dev/null 2>&1 || fail "no readable report in $$run"; \
	done; \
	if [ $$status -ne 0 ]; then cat $$summary.failures; rm -f $$summary.failures; exit 1; fi; \
	jq -e .verdict $(SUMMARY_RECORD)/report.json >/dev/null 2>&1 || fail "no readable report in $(SUMMARY_RECORD)"; \
	checks=$$(grep -hE '^[A-Z][A-Z0-9 ]* (PASS|FAIL)|^check_(layout|views)[^:]*: |^FAIL' \
	    $(SUMMARY_LOGS)/release_checks.log 2>/dev/null | grep -v '^SIGNOFF ' | \
	    grep -vE '^(PASS|FAIL|N/A) +[a-z]+ +[0-9]+ of [0-9]+ items' | sort -u); \
	reports=$$(cat $(SUMMARY_LOGS)/paths_*.log $(SUMMARY_LOGS)/power_*.log 2>/dev/null | grep '^PATHS \|^POWER MODES '); \
	{ \
	echo "FMUX release summary, $$(git describe --always --dirty), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	echo; \
	echo "1 Verdicts"; \
	echo; \
	printf '%-15s %s\n' "release run" "$$(grep -h '^SIGNOFF ' $(SUMMARY_LOGS)/signoff.log | tail -n 1)"; \
	printf '%-15s %s\n' "record run" "$$(grep -h '^SIGNOFF ' $(SUMMARY_LOGS)/signoff_record.log | tail -n 1)"; \
	printf '%-15s %s\n' "whole DRC deck" "$$(grep -h '^SIGNOFF ' $(SUMMARY_LOGS)/signoff_deck.log | tail -n 1)"; \
	jq -r '.checks | to_entries[] | select(.value.status != "pass" and .value.status != "n/a") | "release check \(.key): \(.value.status)"' \
	    $(SUMMARY_RELEASE)/report.json; \
	echo; \
	echo "$$checks"; \
	echo "$$reports"; \
	echo; \
	echo "2 DRC"; \
	echo; \
	for run in $(SUMMARY_RELEASE) $(SUMMARY_DECK); do \
	    printf '%-15s %s\n' "$$(basename $$run)" "$$(jq -r '"\(.checks.drc.status // "not run"), \([$(DRC_RULES)][0] // "no") rules, \(.checks.drc.figures.drc_violations.value // "no") violations, extra rules \(if $(EXTRA_LEFT_OUT) then "left out" else "run" end)"' $$run/report.json)"; \
	done; \
	echo; \
	echo "3 Figures of the release run"; \
	echo; \
	for figure in $(SUMMARY_FIGURES); do \
	    printf '%-18s %s\n' $$figure "$$(jq -r --arg f $$figure '.figures[$$f] // "none" | $(FINE)' $(SUMMARY_RELEASE)/report.json)"; \
	done; \
	echo; \
	printf '%-9s' "slack, ns"; for corner in $(SLACK_CORNERS); do printf ' %15s' "$${corner%%_*} setup/hold"; done; echo; \
	for mode in $(SLACK_MODES); do \
	    printf '%-9s' $$mode; \
	    for corner in $(SLACK_CORNERS); do \
	        printf ' %7s/%-7s' \
	            "$$(jq -r --arg f setup_slack_$${mode}_$${corner}_ns '.figures[$$f] // "none" | $(ROUNDED)' $(SUMMARY_RELEASE)/report.json)" \
	            "$$(jq -r --arg f hold_slack_$${mode}_$${corner}_ns '.figures[$$f] // "none" | $(ROUNDED)' $(SUMMARY_RELEASE)/report.json)"; \
	    done; \
	    echo; \
	done; \
	echo; \
	echo "4 Power and static IR drop by mode, limit 3 % a rail"; \
	echo; \
	printf '%-8s %s\n' func "$$(jq -r '"\(.figures.power_mw | $(ROUNDED)) mW, " + ([.checks.ir.items[]? | "\(.name | sub("drop/"; "")) \(.text | split(" (")[0])"] | join(", ")) + " (signoff, bench workload)"' $(SUMMARY_RELEASE)/report.json)"; \
	for mode in $(POWER_MODES); do \
	    printf '%-8s %s\n' $$mode "$$(sed -n "s/^POWER MODES [A-Z]*: $$mode \(.*\) (limit.*/\1 (stated activity)/p" $(SUMMARY_REPORTS)/power.$$mode.txt 2>/dev/null)"; \
	done; \
	echo; \
	echo "5 Worst path of each session"; \
	echo; \
	awk '/^Worst/ {mode = $$5; sub(/,$$/, "", mode); session = mode " " $$6 " " $$2} \
	     /^1  slack/ {slack = $$3; group = substr($$0, index($$0, "group ") + 6)} \
	     /^   limit/ && slack != "" {printf "%-20s %s ns  %-12s %s\n", session, slack, group, substr($$0, 11); slack = ""}' \
	    $(SUMMARY_REPORTS)/worst_paths.txt 2>/dev/null; \
	} > $$summary; \
	[ "$$(jq -r '.verdict + " " + (.release | tostring)' $(SUMMARY_RELEASE)/report.json)" = "PASS true" ] || \
	    fail "the release run did not pass"; \
	jq -e '.verdict == "PARTIAL" and ([.checks[] | select(.status == "fail")] | length == 0)' \
	    $(SUMMARY_RECORD)/report.json >/dev/null || fail "the record run failed"; \
	jq -e '.checks.drc.status == "pass" and ($(EXTRA_LEFT_OUT) | not) and ([$(DRC_RULES)] | length == 1)' \
	    $(SUMMARY_DECK)/report.json >/dev/null || fail "the whole DRC deck did not pass or gave no rule count"; \
	[ "$$(jq -r '.inputs["build/$(LEVEL)/6_final.gds"]' $(SUMMARY_RELEASE)/report.json)" = \
	  "$$(jq -r '.inputs["build/$(LEVEL)/6_final.gds"]' $(SUMMARY_DECK)/report.json)" ] || \
	    fail "the release run and the whole deck judged different layouts"; \
	for figure in $(SUMMARY_FIGURES); do \
	    jq -e --arg f $$figure '.figures[$$f] != null' $(SUMMARY_RELEASE)/report.json >/dev/null || \
	        fail "the release run gives no $$figure"; \
	done; \
	[ -n "$$checks" ] || fail "no verdicts of the project's checks in $(SUMMARY_LOGS)/release_checks.log"; \
	echo "$$checks" | grep -qw 'FAIL' && fail "a check of the project failed"; \
	for mode in $(POWER_MODES); do \
	    echo "$$reports" | grep -q "^POWER MODES PASS: $$mode " || fail "no passing power figures in mode $$mode"; \
	done; \
	[ "$$(echo "$$reports" | grep -c '^PATHS PASS')" -eq $(words $(PATH_SESSIONS)) ] || fail "worst paths missing or failed"; \
	echo >> $$summary; \
	[ ! -f $$summary.failures ] || cat $$summary.failures >> $$summary; \
	rm -f $$summary.failures; \
	if [ $$status -eq 0 ]; then echo "RELEASE PASS" >> $$summary; else echo "RELEASE FAIL" >> $$summary; fi; \
	mv $$summary $(SUMMARY_OUT); \
	cat $(SUMMARY_OUT); \
	exit $$status

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

# The first net of the extraction is a loaded one (an inverter into a flop);
# a copy without it must stop the path excerpts, as must a missing file.
DROP_FIRST_NET := awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}'

test-worst-paths:
	@mkdir -p $(RELEASE_CASES)
	$(DROP_FIRST_NET) $(BUILD)/6_final_slow.spef > $(RELEASE_CASES)/6_final_slow.spef
	! SIGNOFF_MODE=func FMUX_PATH_CORNER=slow FMUX_SPEF=$(RELEASE_CASES)/6_final_slow.spef \
	    FMUX_PATHS_OUT=$(RELEASE_CASES)/paths $(OPENROAD) flow/paths.tcl > $(RELEASE_CASES)/paths_net.txt 2>&1
	grep "^PATHS FAIL" $(RELEASE_CASES)/paths_net.txt
	grep -q "^PATHS FAIL: 1 drivers with a net but no parasitics in 6_final_slow.spef" $(RELEASE_CASES)/paths_net.txt
	! SIGNOFF_MODE=shift FMUX_PATH_CORNER=fast FMUX_SPEF=$(RELEASE_CASES)/none.spef \
	    FMUX_PATHS_OUT=$(RELEASE_CASES)/paths $(OPENROAD) flow/paths.tcl > $(RELEASE_CASES)/paths_missing.txt 2>&1
	grep -q "^PATHS FAIL: no file $(RELEASE_CASES)/none.spef" $(RELEASE_CASES)/paths_missing.txt

# Parasitics read in nF instead of pF carry a thousand times the switching
# current, which must break the drop limit; a missing file must stop the run.
test-power-modes:
	@mkdir -p $(RELEASE_CASES)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1000 PF/' $(BUILD)/6_final_typ.spef > $(RELEASE_CASES)/6_final_typ.spef
	grep -m1 -x '\*C_UNIT 1000 PF' $(RELEASE_CASES)/6_final_typ.spef
	! SIGNOFF_MODE=shift FMUX_SPEF=$(RELEASE_CASES)/6_final_typ.spef FMUX_POWER_OUT=$(RELEASE_CASES)/power \
	    $(OPENROAD) flow/power_modes.tcl > $(RELEASE_CASES)/power_cap.txt 2>&1
	grep "^POWER MODES FAIL" $(RELEASE_CASES)/power_cap.txt
	grep -q "^POWER MODES FAIL: shift .*: VDD drops [0-9.]* % (limit 3.0 %)" $(RELEASE_CASES)/power_cap.txt
	! SIGNOFF_MODE=capture FMUX_SPEF=$(RELEASE_CASES)/none.spef FMUX_POWER_OUT=$(RELEASE_CASES)/power \
	    $(OPENROAD) flow/power_modes.tcl > $(RELEASE_CASES)/power_missing.txt 2>&1
	grep -q "^POWER MODES FAIL: no file $(RELEASE_CASES)/none.spef" $(RELEASE_CASES)/power_missing.txt

# The summary of a finished release must pass. Copies of its reports with a
# failed release verdict, a whole deck that left the extra rules out, and a
# failed project check must each fail with their own line, and so must a
# missing record run.
SUMMARY_CASE = $(MAKE) --no-print-directory release-summary SUMMARY_OUT=$(RELEASE_CASES)/summary_$(1).txt \
               SUMMARY_RELEASE=$(RELEASE_CASES)/$(2) SUMMARY_RECORD=$(RELEASE_CASES)/$(3) \
               SUMMARY_DECK=$(RELEASE_CASES)/$(4) SUMMARY_LOGS=$(RELEASE_CASES)/$(5)

test-release-summary:
	rm -rf $(RELEASE_CASES)/summary_* $(RELEASE_CASES)/release $(RELEASE_CASES)/record $(RELEASE_CASES)/deck \
	    $(RELEASE_CASES)/failed $(RELEASE_CASES)/partial $(RELEASE_CASES)/logs $(RELEASE_CASES)/logs_failed
	mkdir -p $(RELEASE_CASES)/release $(RELEASE_CASES)/record $(RELEASE_CASES)/deck \
	    $(RELEASE_CASES)/failed $(RELEASE_CASES)/partial
	cp $(RELEASE_OUT)/report.json $(RELEASE_CASES)/release/
	cp $(RECORD_OUT)/report.json $(RELEASE_CASES)/record/
	cp $(DECK_OUT)/report.json $(RELEASE_CASES)/deck/
	cp -r $(BUILD)/logs $(RELEASE_CASES)/logs
	cp -r $(BUILD)/logs $(RELEASE_CASES)/logs_failed
	jq '.verdict = "FAIL" | .checks.slack.status = "fail"' $(RELEASE_OUT)/report.json > $(RELEASE_CASES)/failed/report.json
	jq '.checks.drc.notes += ["the kit'"'"'s extra rules were not run: this is a release of over 10,000 cells"]' \
	    $(DECK_OUT)/report.json > $(RELEASE_CASES)/partial/report.json
	sed -i 's/^SCAN SIM PASS/SCAN SIM FAIL/' $(RELEASE_CASES)/logs_failed/release_checks.log
	$(call SUMMARY_CASE,pass,release,record,deck,logs)
	! $(call SUMMARY_CASE,failed,failed,record,deck,logs) > $(RELEASE_CASES)/summary_failed.log
	grep -q "^RELEASE FAIL: the release run did not pass" $(RELEASE_CASES)/summary_failed.txt
	grep -q "^release check slack: fail" $(RELEASE_CASES)/summary_failed.txt
	! $(call SUMMARY_CASE,partial,release,record,partial,logs) > $(RELEASE_CASES)/summary_partial.log
	grep -q "^RELEASE FAIL: the whole DRC deck did not pass or gave no rule count" $(RELEASE_CASES)/summary_partial.txt
	! $(call SUMMARY_CASE,check,release,record,deck,logs_failed) > $(RELEASE_CASES)/summary_check.log
	grep -q "^RELEASE FAIL: a check of the project failed" $(RELEASE_CASES)/summary_check.txt
	! $(call SUMMARY_CASE,missing,release,none,deck,logs) > $(RELEASE_CASES)/summary_missing.log
	grep -q "^RELEASE FAIL: no readable report in $(RELEASE_CASES)/none" $(RELEASE_CASES)/summary_missing.log
	@echo "release summary failed as expected on 4 cases"

test-release: test-worst-paths test-power-modes test-release-summary
