# ul_cwm build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# The OpenROAD flow scripts, whose ASAP7 platform the flow and sign-off read
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout

# Sources and constraints
RTL_FILES := rtl/ul_cwm_pkg.sv \
             $(filter-out rtl/ul_cwm_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(sort $(wildcard rtl/cells/*.sv))
ifneq ($(wildcard constraints/func.sdc),)
SDC_FILE := constraints/func.sdc
SDC_DIR  := /opt/signoff
else
SDC_FILE := $(SYNTH_DIR)/clocks.sdc
SDC_DIR  := $(SYNTH_DIR)
endif
NETLIST  := $(SYNTH_DIR)/ul_cwm.v

export FLOW_SETTINGS := flow/settings.tcl
# Constraints that a release adds to both modes, read after SDC_FILE, the
# floorplan whose pins a release laid out anew keeps, and whether the ToD
# fan-out sets each holding gate beside its synchronizer (flow/tod_fanout.tcl)
EXTRA_SDC              :=
FROZEN_PINS_DEF        :=
TOD_GATES_AT_RECEIVERS :=

export SYNTH_DIR LAYOUT_DIR SDC_FILE SDC_DIR NETLIST EXTRA_SDC FROZEN_PINS_DEF TOD_GATES_AT_RECEIVERS
export RTL_FILES := $(RTL_FILES)

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/open.tcl flow/floorplan.tcl flow/units.tcl flow/pins.tcl \
                     flow/power_grid.tcl flow/scan_rules.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/settings.tcl flow/open.tcl flow/scan_rules.tcl
ROUTE_SCRIPTS     := flow/settings.tcl flow/open.tcl flow/stage_report.tcl $(LAYOUT_HOOKS)

.PHONY: all synth floorplan place cts route gds picture check_floorplan clean FORCE
all: place picture

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/3_place_detail.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
picture: $(LAYOUT_DIR)/ul_cwm_place.png

# Rewrite a stamp only when the content of its inputs changes
# Stages depend on these stamps, so a rewritten file with the same bytes redoes nothing.
# Each make process writes its own temporary file, since the lanes of CI check
# the same stamps at once.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# Time a stage into the stage log
define timed
	@start=$$(date +%s); \
	$(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
	exit $$status
endef

# Synthesis
$(SYNTH_DIR)/clocks.sdc: flow/clock_sdc.tcl
	@mkdir -p $(dir $@)
	tclsh $< $@

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl flow/open.tcl flow/cell_budget.tcl flow/units.tcl \
                         $(SDC_FILE) $(EXTRA_SDC) FORCE
	$(update_stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "Synthesis of ul_cwm, log in $(SYNTH_DIR)/synth.log"
	$(call timed,$(call run_synth,$(SYNTH_DIR)/synth.log),synth)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log
	$(call run_layout,flow/cell_budget.tcl,$(SYNTH_DIR)/cell_budget.log)
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Floorplan, pins, taps, power grid and scan swap
$(LAYOUT_DIR)/1_floorplan.sha: $(NETLIST) $(SDC_FILE) $(EXTRA_SDC) $(FROZEN_PINS_DEF) $(FLOORPLAN_SCRIPTS) FORCE
	$(update_stamp)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	@echo "Floorplan, log in $(LAYOUT_DIR)/1_floorplan.log"
	$(call timed,$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log),floorplan)
	@cat $(LAYOUT_DIR)/1_floorplan.rpt

# Global placement and scan stitching
$(LAYOUT_DIR)/2_place_global.sha: $(LAYOUT_DIR)/1_floorplan.odb $(PLACE_SCRIPTS) flow/place_global.tcl flow/scan_stitch.tcl flow/tod_fanout.tcl FORCE
	$(update_stamp)

$(LAYOUT_DIR)/2_place_global.odb: $(LAYOUT_DIR)/2_place_global.sha
	@echo "Global placement, log in $(LAYOUT_DIR)/2_place_global.log"
	$(call timed,$(call run_layout,flow/place_global.tcl,$(LAYOUT_DIR)/2_place_global.log),place_global)

# Detailed placement and placement reports
$(LAYOUT_DIR)/3_place_detail.sha: $(LAYOUT_DIR)/2_place_global.odb $(PLACE_SCRIPTS) flow/place_detail.tcl FORCE
	$(update_stamp)

$(LAYOUT_DIR)/3_place_detail.odb: $(LAYOUT_DIR)/3_place_detail.sha
	@echo "Detailed placement, log in $(LAYOUT_DIR)/3_place_detail.log"
	$(call timed,$(call run_layout,flow/place_detail.tcl,$(LAYOUT_DIR)/3_place_detail.log),place_detail)
	@cat $(LAYOUT_DIR)/3_place_detail.rpt

# Clock trees, setup and hold repair
$(LAYOUT_DIR)/4_cts.sha: $(LAYOUT_DIR)/3_place_detail.odb $(ROUTE_SCRIPTS) flow/cts.tcl flow/scan_reorder.tcl FORCE
	$(update_stamp)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha
	@echo "Clock trees, log in $(LAYOUT_DIR)/4_cts.log"
	$(call timed,$(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log),cts)
	@cat $(LAYOUT_DIR)/4_cts.rpt $(LAYOUT_DIR)/4_cts_clocks.rpt

# Global routing
$(LAYOUT_DIR)/5_grt.sha: $(LAYOUT_DIR)/4_cts.odb $(ROUTE_SCRIPTS) flow/global_route.tcl FORCE
	$(update_stamp)

$(LAYOUT_DIR)/5_grt.odb: $(LAYOUT_DIR)/5_grt.sha
	@echo "Global routing, log in $(LAYOUT_DIR)/5_grt.log"
	$(call timed,$(call run_layout,flow/global_route.tcl,$(LAYOUT_DIR)/5_grt.log),global_route)
	@cat $(LAYOUT_DIR)/5_grt.rpt

# Detailed routing
$(LAYOUT_DIR)/5_route.sha: $(LAYOUT_DIR)/5_grt.odb $(ROUTE_SCRIPTS) flow/detail_route.tcl FORCE
	$(update_stamp)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha
	@echo "Detailed routing, log in $(LAYOUT_DIR)/5_route.log"
	$(call timed,$(call run_layout,flow/detail_route.tcl,$(LAYOUT_DIR)/5_route.log),detail_route)
	@cat $(LAYOUT_DIR)/5_route.rpt

# Routed ECO, fill and final views
$(LAYOUT_DIR)/6_final.sha: $(LAYOUT_DIR)/5_route.odb $(ROUTE_SCRIPTS) flow/eco.tcl flow/router_retry.tcl FORCE
	$(update_stamp)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha
	@echo "Routed ECO and fill, log in $(LAYOUT_DIR)/6_final.log"
	$(call timed,$(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/6_final.log),eco)
	@cat $(LAYOUT_DIR)/6_final.rpt $(LAYOUT_DIR)/6_final_clocks.rpt

# GDS merge
# KLayout streams the routed DEF and places the cells' own GDS under it.
run_gds = klayout -zz -r $(1) -rd def_file=$(2) -rd gds_file=$(3) -rd settings_file=$(FLOW_SETTINGS) > $(4) 2>&1

$(LAYOUT_DIR)/6_final_gds.sha: $(LAYOUT_DIR)/6_final.odb flow/settings.tcl flow/merge_gds.py FORCE
	$(update_stamp)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.sha
	@echo "GDS merge, log in $(LAYOUT_DIR)/6_final_gds.log"
	$(call timed,$(call run_gds,flow/merge_gds.py,$(LAYOUT_DIR)/6_final.def,$@,$(LAYOUT_DIR)/6_final_gds.log),gds)

# Layout picture
$(LAYOUT_DIR)/ul_cwm_place.png: $(LAYOUT_DIR)/3_place_detail.odb flow/picture.tcl
	$(call run_viewer,flow/picture.tcl,$(LAYOUT_DIR)/picture.log)

# Hand-off views of the routed block
# They have no prerequisite, so that a view never starts a layout run, and a
# missing database fails them. Each timing model has a session of its own,
# because with both corners loaded the fast model takes the slow clock-to-output.
# The sessions run one at a time to keep to four threads.
VIEWS_DIR     := $(LAYOUT_DIR)/views
VIEW_SESSIONS := views-physical views-timing-ss views-timing-ff views-sdc-func views-sdc-shift
COMMITTED_VIEWS := ul_cwm.lef ul_cwm_ss.lib ul_cwm_ff.lib
run_view       = @mkdir -p $(VIEWS_DIR); echo "Views: $(3), log in $(VIEWS_DIR)/$(3).log"; \
                 VIEWS_DIR=$(VIEWS_DIR) $(2) $(call run_layout,$(1),$(VIEWS_DIR)/$(3).log) \
                 || { tail -20 $(VIEWS_DIR)/$(3).log; exit 1; }

# Reset pins with the clock of their synchronizers, and the ports that the
# functional mode holds constant (scan_en low, so scan_out low), for the check
VIEWS_RESETS  := core_rst_n=core_clk rx_rst_n0=rx_clk0 rx_rst_n1=rx_clk1 rx_rst_n2=rx_clk2 \
                 rx_rst_n3=rx_clk3 tod_rst_n=tod_clk
VIEWS_NO_ARCS := scan_en scan_out*

.PHONY: views update-views $(VIEW_SESSIONS)
.NOTPARALLEL: views
views: $(VIEW_SESSIONS)
	@for view in gds spef; do \
	  ln -fL $(LAYOUT_DIR)/6_final.$$view $(VIEWS_DIR)/ul_cwm.$$view 2>/dev/null \
	    || cp -L $(LAYOUT_DIR)/6_final.$$view $(VIEWS_DIR)/ul_cwm.$$view || exit 1; \
	done
	@grep -h '^worst slack\|^Wrote' $(foreach log,timing_ss timing_ff sdc_func sdc_shift,$(VIEWS_DIR)/$(log).log)
	python3 flow/views_check.py --netlist $(VIEWS_DIR)/ul_cwm.v --lef $(VIEWS_DIR)/ul_cwm.lef \
	  --blocked M1-M7 --supply-layers M8,M9 \
	  --lib $(VIEWS_DIR)/ul_cwm_ss.lib --lib $(VIEWS_DIR)/ul_cwm_ff.lib \
	  --func-sdc $(VIEWS_DIR)/ul_cwm_func.sdc --sdc $(VIEWS_DIR)/ul_cwm_func.sdc --sdc $(VIEWS_DIR)/ul_cwm_shift.sdc \
	  $(addprefix --reset ,$(VIEWS_RESETS)) $(addprefix --no-arcs ,$(VIEWS_NO_ARCS)) \
	  | tee $(VIEWS_DIR)/check.log

views-physical:
	$(call run_view,flow/views_physical.tcl,,physical)

views-timing-ss:
	$(call run_view,flow/views_timing.tcl,VIEWS_CORNER=ss,timing_ss)

views-timing-ff:
	$(call run_view,flow/views_timing.tcl,VIEWS_CORNER=ff,timing_ff)

# A release may add constraints to both modes (VIEWS_EXTRA_SDC).
VIEWS_EXTRA_SDC :=

views-sdc-func:
	$(call run_view,flow/views_sdc.tcl,VIEWS_MODE=func VIEWS_SDC="constraints/func.sdc $(VIEWS_EXTRA_SDC)",sdc_func)

views-sdc-shift:
	$(call run_view,flow/views_sdc.tcl,VIEWS_MODE=shift VIEWS_SDC="constraints/shift.sdc $(VIEWS_EXTRA_SDC)",sdc_shift)

# Copy the abstract and the timing models to views/ for committing
update-views: views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# Floorplan and scan targets
check_floorplan: $(LAYOUT_DIR)/3_place_detail.odb
	tclsh scripts/check_floorplan.tcl --start $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(LAYOUT_DIR)/3_place_detail.def --settings $(FLOW_SETTINGS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/stage_times.txt

# Own checks
.PHONY: check-xprop check-scan check-slvt check-counters check-match check-list check-stats check-writeback
check-xprop: $(NETLIST)
	scripts/check_xprop.sh
	scripts/check_xprop.sh --netlist $(NETLIST)

# Scan shift through every chain of the final netlist
# It has no prerequisite, so that it never starts a layout run. A missing netlist fails.
check-scan:
	scripts/check_scan.sh $(LAYOUT_DIR)/6_final.v

# SLVT share of the final netlist, which has the clock trees and repairs
check-slvt:
	tclsh scripts/slvt_share.tcl $(LAYOUT_DIR)/6_final.v

# Saturation and clear of the event counters, proved by induction
# No bench reaches the top of a 32-bit counter, so the rule is proved instead.
check-counters:
	@mkdir -p $(BUILD)
	sby -f -d $(BUILD)/counters_formal tb/counters_formal.sby > $(BUILD)/counters_formal.log 2>&1 \
	  || { tail -5 $(BUILD)/counters_formal.log; exit 1; }
	@grep 'DONE' $(BUILD)/counters_formal.log

# Decide stage of the match pipeline, proved by induction
# The proof shows that no reservation state holds a quick header, so the
# classify stage moves on k_quick alone in those states.
check-match:
	@mkdir -p $(BUILD)
	sby -f -d $(BUILD)/match_formal tb/match_formal.sby > $(BUILD)/match_formal.log 2>&1 \
	  || { tail -5 $(BUILD)/match_formal.log; exit 1; }
	@grep 'DONE' $(BUILD)/match_formal.log

# Proof of several tasks, with one miss line for each task that does not pass
# The arguments are the prefix of the task folders, the SymbiYosys file and
# the task names. A task with no verdict in the log is a miss too.
run_task_proof = status=0; \
	sby -f --prefix $(1) $(2) > $(1).log 2>&1 || status=1; \
	grep 'DONE' $(1).log; \
	for task in $(3); do \
	  result=$$(sed -n "s|.*\[$(1)_$$task\] DONE (\([A-Z]*\).*|\1|p" $(1).log | tail -n 1); \
	  [ "$$result" = PASS ] || { echo "miss: task/$$task $${result:-no verdict}"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || tail -5 $(1).log; \
	exit $$status

# Context list of the port reader, proved by induction
# The proof shows that nothing reads the entry at the tail before its lookup
# writes it, so the lookups and commits do not depend on its contents.
check-list:
	@mkdir -p $(BUILD)
	sby -f -d $(BUILD)/list_formal tb/list_formal.sby > $(BUILD)/list_formal.log 2>&1 \
	  || { tail -5 $(BUILD)/list_formal.log; exit 1; }
	@grep 'DONE' $(BUILD)/list_formal.log

# Quantile bin and histogram port of the arrival statistics, proved by induction
# The proof shows that the quantile bin is read only after a full load, and that
# each histogram read is written back before any read uses its word.
check-stats:
	@mkdir -p $(BUILD)
	sby -f -d $(BUILD)/stats_formal tb/stats_formal.sby > $(BUILD)/stats_formal.log 2>&1 \
	  || { tail -5 $(BUILD)/stats_formal.log; exit 1; }
	@grep 'DONE' $(BUILD)/stats_formal.log

# Write-back latency of every PRB without bank conflict, from the read edge of its
# last buffer word to its bank write, on RTL with a probe bound in
# Sign-off's bench may not look inside the design, so this runs the same bench apart.
WRITEBACK_RTL := rtl
check-writeback:
	scripts/check_writeback.sh --rtl $(WRITEBACK_RTL) --out $(BUILD)/writeback

# Equivalence of the synthesized and final netlists with the RTL
# As with check-scan there is no prerequisite, so a missing netlist fails.
.PHONY: eqcheck
eqcheck:
	$(call run_eqcheck,synth,$(NETLIST))
	$(call run_eqcheck,final,$(LAYOUT_DIR)/6_final.v,scan)

# Clock tree and Gray bus reports on the routed netlist and its SPEF
# Both corners read the one SPEF of the final stage. As with check-scan there is
# no prerequisite, so that a report never starts a layout run, and a missing
# file fails it.
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
FINAL_SPEF    := $(LAYOUT_DIR)/6_final.spef
REPORT_DIR    := $(LAYOUT_DIR)
run_report     = TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF_SLOW=$(FINAL_SPEF) TIMING_SPEF_FAST=$(FINAL_SPEF) \
                 REPORT_FILE=$(REPORT_DIR)/$(2).rpt sta -no_splash -threads 4 -exit $(1) 2>&1 \
                 | tee $(REPORT_DIR)/$(2).log | grep -v '^Warning'

.PHONY: clock-report gray-report
clock-report:
	$(call run_report,scripts/clock_report.tcl,6_final_clock_report)

gray-report:
	$(call run_report,scripts/gray_report.tcl,6_final_gray_report)

# Worst setup and hold paths of each mode, with the cause of each
# Each mode is timed in a session of its own, as sign-off does, and the sections
# are joined into one report.
TIMING_MODES := func shift
TIMING_EXTRA_SDC :=

.PHONY: worst-paths
worst-paths:
	@status=0; \
	for mode in $(TIMING_MODES); do \
	  TIMING_MODE=$$mode TIMING_SDC="constraints/$$mode.sdc $(TIMING_EXTRA_SDC)" \
	    $(call run_report,scripts/worst_paths.tcl,6_final_worst_paths_$$mode) || status=1; \
	done; \
	rm -f $(REPORT_DIR)/6_final_worst_paths.rpt; \
	if cat $(foreach mode,$(TIMING_MODES),$(REPORT_DIR)/6_final_worst_paths_$(mode).rpt) \
	     > $(REPORT_DIR)/6_final_worst_paths.new; then \
	  mv $(REPORT_DIR)/6_final_worst_paths.new $(REPORT_DIR)/6_final_worst_paths.rpt; \
	else \
	  rm -f $(REPORT_DIR)/6_final_worst_paths.new; status=1; \
	fi; \
	exit $$status

# Hold cells by class and clock
# HOLD_LAYOUT may name any routed database or DEF of the flow.
HOLD_LAYOUT := $(LAYOUT_DIR)/6_final.odb
hold_report  = $(REPORT_DIR)/$(basename $(notdir $(HOLD_LAYOUT)))_hold_cells

.PHONY: hold-cells
hold-cells:
	@HOLD_INPUT=$(HOLD_LAYOUT) REPORT_FILE=$(hold_report).rpt \
	  $(call run_layout,scripts/hold_cells.tcl,$(hold_report).log); \
	status=$$?; grep '^hold cells:' $(hold_report).log; \
	if [ -f $(hold_report).rpt ]; then cat $(hold_report).rpt; fi; \
	exit $$status

# Bump feed points of the IR drop check, from the floorplan's top straps
.PHONY: power-sources
power-sources: $(LAYOUT_DIR)/1_floorplan.odb
	python3 scripts/bump_sources.py $(LAYOUT_DIR)/1_floorplan.def --out signoff/power_sources.toml

# Sign-off checks that need no layout
SIGNOFF_JOBS := 8

.PHONY: signoff-function signoff-early
signoff-function:
	signoff run signoff/ul_cwm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function

signoff-early: $(LAYOUT_DIR)/3_place_detail.odb
	signoff run signoff/ul_cwm.toml --early $(LAYOUT_DIR)/3_place_detail.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early

# Sign-off checks of the routed layout that CI runs: router rules, opens and
# shorts, supplies, and slack in every mode and corner
.PHONY: signoff-layout signoff
signoff-layout: $(LAYOUT_DIR)/6_final.odb
	signoff run signoff/ul_cwm.toml --only routing,grid,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-layout

# Whole sign-off of the rebuilt level and of both ECOs, each with its own checks
# Four jobs (SIGNOFF_FULL_JOBS) keep the whole run within the machine's memory. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv. The views are built first, because the sign-off
# compares the committed abstract and timing models with them. Every design is
# judged even when one before it fails, and the run fails if any does.
SIGNOFF_FLAGS :=
ECO_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)
SIGNOFF_FULL_JOBS := 4

.PHONY: signoff-eco signoff-all release

# Whole sign-off of releases 1.0, 1.1 and 1.2, each with its views and own checks
signoff-all: $(LAYOUT_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/ul_cwm.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	exit $$status

OWN_CHECKS := check_floorplan check-xprop check-slvt check-scan check-counters check-match check-list eqcheck clock-report gray-report worst-paths

.PHONY: own-checks
own-checks:
	@$(MAKE) --no-print-directory run-steps STEPS="$(OWN_CHECKS)"

# Continuous integration
# Every step runs even after a failure, and the closing line counts them. A
# step whose misses signoff/pending lists counts as open, not failed. The
# steps and their lanes stand at the end of this file, after every release's
# targets. Each step keeps its log in build/ci/. A failed step counts as open
# only when each of its miss lines names an item that a row of signoff/pending
# lists under the step's name (scripts/listed_misses.sh).
CI_JOBS   := 8
CI_DIR    := $(BUILD)/ci
STEPS_DIR := $(BUILD)/steps

.PHONY: ci run-steps
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix $(CI_DIR)/,$(addsuffix .status,$(CI_STEPS)))
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  case "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" in \
	    passed) passed=$$((passed + 1)) ;; \
	    open)   open=$$((open + 1)) ;; \
	    *)      failed=$$((failed + 1)); echo "ci: $$step FAILED, log in $(CI_DIR)/$$step.log" ;; \
	  esac; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# One step of CI: its status file says passed, open or failed
$(CI_DIR)/%.status:
	@echo "ci: $* started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(CI_DIR)/$*.log 2>&1; then \
	  status=passed; \
	elif scripts/listed_misses.sh $* $(CI_DIR)/$*.log >> $(CI_DIR)/$*.log 2>&1; then \
	  status=open; \
	else \
	  status=failed; tail -30 $(CI_DIR)/$*.log; \
	fi; \
	echo $$status > $@; \
	echo "ci: $* $$status after $$(( $$(date +%s) - start )) s"

# Lanes of CI
# A step follows the one ahead of it in its lane, so that the lanes together
# keep to the machine's cores.
define ci_chain
$(if $(word 2,$(1)),$(eval $(CI_DIR)/$(word 2,$(1)).status: $(CI_DIR)/$(word 1,$(1)).status)$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
endef

run-steps:
	@mkdir -p $(STEPS_DIR); passed=0; failed=0; open=0; \
	for step in $(STEPS); do \
	  echo "ci: $$step started, log in $(STEPS_DIR)/$$step.log"; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(STEPS_DIR)/$$step.log; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  elif scripts/listed_misses.sh $$step $(STEPS_DIR)/$$step.log; then \
	    open=$$((open + 1)); echo "ci: $$step OPEN, each miss listed in signoff/pending"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# Small picture for the README
# The routed clock trees are drawn large over the macros and then scaled down
# with ImageMagick (Debian package imagemagick). As with the reports there is no
# prerequisite, so a missing routed DEF fails.
.PHONY: readme-picture
readme-picture:
	@test -x /usr/bin/convert || { echo "readme-picture: /usr/bin/convert is missing, install imagemagick"; exit 1; }
	PICTURE_FILE=$(REPORT_DIR)/ul_cwm_routed_large.png \
	  $(call run_viewer,flow/routed_picture.tcl,$(REPORT_DIR)/routed_picture.log)
	/usr/bin/convert $(REPORT_DIR)/ul_cwm_routed_large.png -resize 480x -colors 64 runs/ul_cwm_routed.png

# Functional ECO of release 1.0
# The read-ahead patch changes a copy of the RTL, which is synthesized with the
# same script. The frozen netlist and the changed one are compared unit by unit,
# and the changed cones are copied into the routed database of 1.0, which the
# stages above rebuild.
ECO_DIR        := $(BUILD)/eco
ECO_RTL_DIR    := $(ECO_DIR)/rtl
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCHES    := eco/read_ahead.patch
ECO_RTL_FILES  := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_NETLIST    := $(ECO_SYNTH_DIR)/ul_cwm.v

# Units that the patches change, and their registers that keep their meaning
# for the other units, so that cones elsewhere that read only these stay
ECO_UNITS := g_port[*].u_port_reader.* g_port[*].u_eb_read.*
ECO_KEPT  := g_port[*].u_port_reader.hdr* g_port[*].u_port_reader.prb* g_port[*].u_port_reader.cm* \
             g_port[*].u_port_reader.sm_req g_port[*].u_port_reader.sm_addr* g_port[*].u_port_reader.events* \
             g_port[*].u_eb_read.rptr_gray* g_port[*].u_eb_read.hold g_port[*].u_eb_read.busy

.PHONY: eco-rtl eco-synth eco
eco-rtl: $(ECO_DIR)/rtl.sha
eco-synth: $(ECO_NETLIST)
eco: $(ECO_LAYOUT_DIR)/6_final.gds

# Patched copy of the RTL
$(ECO_DIR)/rtl.sha: $(RTL_FILES) $(ECO_PATCHES) FORCE
	$(update_stamp)
	@if [ ! -d $(ECO_RTL_DIR) ] || [ $@ -nt $(ECO_RTL_DIR) ]; then \
	  rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR) && cp -r rtl $(ECO_RTL_DIR) && \
	  for patch in $(ECO_PATCHES); do \
	    echo "ECO: applying $$patch"; \
	    patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; \
	  done; \
	  touch $(ECO_RTL_DIR); \
	fi

# Synthesis of the patched RTL
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DIR)/rtl.sha $(SYNTH_SCRIPT) flow/settings.tcl flow/open.tcl $(SDC_FILE) FORCE
	$(update_stamp)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "Synthesis of the patched RTL, log in $(ECO_SYNTH_DIR)/synth.log"
	$(call timed,SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(call run_synth,$(ECO_SYNTH_DIR)/synth.log),eco_synth)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH_DIR)/synth.log

# Patch of the routed database: cones to copy, registers to add and remove
ECO_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef

$(ECO_DIR)/patch.sha: $(NETLIST) $(ECO_NETLIST) $(LAYOUT_DIR)/6_final.v flow/eco_diff.py FORCE
	$(update_stamp)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.sha
	python3 flow/eco_diff.py --old $(NETLIST) --new $(ECO_NETLIST) --layout $(LAYOUT_DIR)/6_final.v \
	  $(foreach lef,$(ECO_LEF),--lef '$(lef)') $(foreach unit,$(ECO_UNITS),--unit '$(unit)') \
	  $(foreach kept,$(ECO_KEPT),--keep '$(kept)') --out $@ | tee $(ECO_DIR)/patch.log

# Netlist edit, placement of the new cells, their clocks and scan
$(ECO_LAYOUT_DIR)/eco_1_netlist.sha: $(LAYOUT_DIR)/6_final.odb $(ECO_DIR)/patch.tcl $(PLACE_SCRIPTS) flow/eco_netlist.tcl FORCE
	$(update_stamp)

$(ECO_LAYOUT_DIR)/eco_1_netlist.odb: $(ECO_LAYOUT_DIR)/eco_1_netlist.sha
	@echo "ECO netlist edit, log in $(ECO_LAYOUT_DIR)/eco_1_netlist.log"
	$(call timed,LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DB=$(LAYOUT_DIR)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(call run_layout,flow/eco_netlist.tcl,$(ECO_LAYOUT_DIR)/eco_1_netlist.log),eco_netlist)
	@grep '^ECO' $(ECO_LAYOUT_DIR)/eco_1_netlist.log

# Repair of the new cones and routing of the touched nets
# These stages share their file names with the layout's own, so they are left
# out when a sub-make points LAYOUT_DIR at the ECO's folder (make eco-views).
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/5_route.sha: $(ECO_LAYOUT_DIR)/eco_1_netlist.odb $(ROUTE_SCRIPTS) flow/eco_route.tcl flow/router_retry.tcl FORCE
	$(update_stamp)

$(ECO_LAYOUT_DIR)/5_route.odb: $(ECO_LAYOUT_DIR)/5_route.sha
	@echo "ECO repair and routing, log in $(ECO_LAYOUT_DIR)/5_route.log"
	$(call timed,LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(call run_layout,flow/eco_route.tcl,$(ECO_LAYOUT_DIR)/5_route.log),eco_route)
	@cat $(ECO_LAYOUT_DIR)/5_route.rpt

# Routed repair, fill and final views of the ECO, by the stage that closes 1.0
$(ECO_LAYOUT_DIR)/6_final.sha: $(ECO_LAYOUT_DIR)/5_route.odb $(ROUTE_SCRIPTS) flow/eco.tcl flow/router_retry.tcl FORCE
	$(update_stamp)

$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_LAYOUT_DIR)/6_final.sha
	@echo "ECO routed repair and fill, log in $(ECO_LAYOUT_DIR)/6_final.log"
	$(call timed,LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(call run_layout,flow/eco.tcl,$(ECO_LAYOUT_DIR)/6_final.log),eco_final)
	@cat $(ECO_LAYOUT_DIR)/6_final.rpt $(ECO_LAYOUT_DIR)/6_final_clocks.rpt

$(ECO_LAYOUT_DIR)/6_final_gds.sha: $(ECO_LAYOUT_DIR)/6_final.odb flow/settings.tcl flow/merge_gds.py FORCE
	$(update_stamp)

$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final_gds.sha
	@echo "ECO GDS merge, log in $(ECO_LAYOUT_DIR)/6_final_gds.log"
	$(call timed,$(call run_gds,flow/merge_gds.py,$(ECO_LAYOUT_DIR)/6_final.def,$@,$(ECO_LAYOUT_DIR)/6_final_gds.log),eco_gds)
endif

# Hand-off views of the ECO database, in a folder of their own
ECO_COMMITTED_VIEWS := views/eco

.PHONY: eco-views update-eco-views
eco-views:
	@$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_LAYOUT_DIR)

update-eco-views: eco-views
	@mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_LAYOUT_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/

# Own checks of the ECO database
# The checks of units that the patches leave alone (the counters and the match
# pipeline) are the same as those of 1.0. The reports take the ECO's routed
# netlist and parasitics.
ECO_OWN_CHECKS := eco-check-floorplan eco-check-xprop eco-check-slvt eco-check-scan check-counters check-match \
                  eco-eqcheck eco-clock-report eco-gray-report eco-worst-paths eco-check-writeback
ECO_REPORTS    := FINAL_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v FINAL_SPEF=$(ECO_LAYOUT_DIR)/6_final.spef \
                  REPORT_DIR=$(ECO_LAYOUT_DIR)

.PHONY: eco-own-checks $(filter eco-%,$(ECO_OWN_CHECKS))
eco-own-checks:
	@$(MAKE) --no-print-directory run-steps STEPS="$(ECO_OWN_CHECKS)"

eco-check-floorplan:
	tclsh scripts/check_floorplan.tcl --start $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(ECO_LAYOUT_DIR)/6_final.def --settings $(FLOW_SETTINGS)

eco-check-xprop:
	scripts/check_xprop.sh --rtl-root $(ECO_DIR) --out $(BUILD)/xprop/eco_rtl
	scripts/check_xprop.sh --netlist $(ECO_NETLIST) --out $(BUILD)/xprop/eco_netlist

eco-check-slvt:
	tclsh scripts/slvt_share.tcl $(ECO_LAYOUT_DIR)/6_final.v

eco-check-scan:
	scripts/check_scan.sh $(ECO_LAYOUT_DIR)/6_final.v --out $(BUILD)/scan/eco_final

eco-eqcheck:
	RTL_FILES="$(ECO_RTL_FILES)" $(call run_eqcheck,eco_synth,$(ECO_NETLIST),,$(ECO_SYNTH_DIR))
	RTL_FILES="$(ECO_RTL_FILES)" $(call run_eqcheck,eco_final,$(ECO_LAYOUT_DIR)/6_final.v,scan,$(ECO_SYNTH_DIR))

eco-clock-report:
	@$(MAKE) --no-print-directory clock-report $(ECO_REPORTS)

eco-gray-report:
	@$(MAKE) --no-print-directory gray-report $(ECO_REPORTS)

eco-worst-paths:
	@$(MAKE) --no-print-directory worst-paths $(ECO_REPORTS)

eco-check-writeback:
	scripts/check_writeback.sh --rtl $(ECO_RTL_DIR) --out $(BUILD)/writeback/eco

# Design file of the ECO for sign-off
# It is design.json with the RTL taken from the patched copy. The buffer-fill
# run's core period is longer, because the read-ahead empties the buffer at
# 1.418 ns before it fills: at 1.98 ns it holds up to 60 of 64 words.
ECO_BUFFER_FILL_PERIOD := 1.98

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/rtl.sha Makefile
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["files"] = [name.replace("rtl/", "$(ECO_RTL_DIR)/", 1) if name.startswith("rtl/") else name for name in design["files"]]; \
	  design["bench"]["plusargs"] = [entry.replace("+period_ns=1.418", "+period_ns=$(ECO_BUFFER_FILL_PERIOD)") for entry in design["bench"]["plusargs"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'

# Sign-off checks of the ECO that CI runs
.PHONY: eco-layout eco-signoff-function eco-signoff-layout
eco-layout: $(ECO_LAYOUT_DIR)/6_final.odb

eco-signoff-function: $(ECO_DIR)/design.json
	signoff run signoff/ul_cwm_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco-function

eco-signoff-layout: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_DIR)/design.json
	signoff run signoff/ul_cwm_eco.toml --only routing,grid,slack,frozen -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco-layout

# Whole sign-off of the ECO, with its views and own checks
# It stands after the ECO's folders are named, because make reads a rule's
# prerequisites where the rule stands.
signoff-eco: $(ECO_LAYOUT_DIR)/6_final.gds $(ECO_DIR)/design.json
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run signoff/ul_cwm_eco.toml -j $(SIGNOFF_FULL_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Second functional ECO (release 1.2), on the routed database of release 1.1
# The read-ahead and frame-rule patches change a copy of the RTL, the testbench,
# the model and the test cases, which is synthesized with the same script and
# compared with release 1.1's netlist cone by cone by function, so that only
# the endpoints whose function changed take new logic.
ECO2_DIR        := $(BUILD)/eco2
ECO2_RTL_DIR    := $(ECO2_DIR)/rtl
ECO2_SYNTH_DIR  := $(ECO2_DIR)/synth
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_PATCHES    := eco/read_ahead.patch eco/frame_rules.patch
ECO2_RTL_FILES  := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(RTL_FILES))
ECO2_NETLIST    := $(ECO2_SYNTH_DIR)/ul_cwm.v
ECO2_COPIED     := rtl tb model design.json
ECO2_SOURCES    := $(RTL_FILES) design.json $(sort $(wildcard tb/* model/*.py))

# Units that the frame-rule patch changes, and their registers that keep their
# meaning for the other units
# The match is by function, and these patterns only judge the endpoints whose
# random patterns are nearly all equal (wide compares and constants).
ECO2_UNITS := g_port[*].u_rx_parser.* g_port[*].u_port_reader.* g_port[*].u_eb_read.* g_port[*].u_eb_write.* \
              u_config_ctrl.* u_combiner.* u_hub.u_window_table.*
ECO2_KEPT  := $(ECO_KEPT)
ECO2_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*

.PHONY: eco2-rtl eco2-synth eco2
eco2-rtl: $(ECO2_DIR)/rtl.sha
eco2-synth: $(ECO2_NETLIST)
eco2: $(ECO2_LAYOUT_DIR)/6_final.gds

# Patched copy of the RTL, testbench, model and design file
# The bench's cases are generated from the patched model into the copy, and the
# patched design file is kept beside it as design_source.json.
$(ECO2_DIR)/rtl.sha: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	$(update_stamp)
	@if [ ! -d $(ECO2_RTL_DIR) ] || [ $@ -nt $(ECO2_RTL_DIR) ]; then \
	  rm -rf $(addprefix $(ECO2_DIR)/,$(ECO2_COPIED) tests design_source.json) && mkdir -p $(ECO2_DIR)/tests && \
	  for folder in $(ECO2_COPIED); do cp -r $$folder $(ECO2_DIR)/$$folder || exit 1; done && \
	  for patch in $(ECO2_PATCHES); do \
	    echo "ECO 1.2: applying $$patch"; \
	    patch -s -p1 -d $(ECO2_DIR) < $$patch || exit 1; \
	  done && \
	  mv $(ECO2_DIR)/design.json $(ECO2_DIR)/design_source.json && \
	  echo "ECO 1.2: generating the bench cases, log in $(ECO2_DIR)/gen_cases.log" && \
	  python3 $(ECO2_DIR)/model/gen_cases.py --out $(ECO2_DIR)/tests/cases > $(ECO2_DIR)/gen_cases.log 2>&1 || exit 1; \
	  touch $(ECO2_RTL_DIR); \
	fi

# Synthesis of the patched RTL
$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_DIR)/rtl.sha $(SYNTH_SCRIPT) flow/settings.tcl flow/open.tcl $(SDC_FILE) FORCE
	$(update_stamp)

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	@echo "Synthesis of the 1.2 RTL, log in $(ECO2_SYNTH_DIR)/synth.log"
	$(call timed,SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" $(call run_synth,$(ECO2_SYNTH_DIR)/synth.log),eco2_synth)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2_SYNTH_DIR)/synth.log

# Patch of 1.1's routed database
# Its cells and nets are named eco2_, since 1.1's own are named eco_.
$(ECO2_DIR)/patch.sha: $(ECO_NETLIST) $(ECO2_NETLIST) $(ECO_LAYOUT_DIR)/6_final.v flow/eco_diff.py FORCE
	$(update_stamp)

$(ECO2_DIR)/patch.tcl: $(ECO2_DIR)/patch.sha
	$(call timed,python3 flow/eco_diff.py --old $(ECO_NETLIST) --new $(ECO2_NETLIST) --layout $(ECO_LAYOUT_DIR)/6_final.v \
	  $(foreach lef,$(ECO_LEF),--lef '$(lef)') $(foreach unit,$(ECO2_UNITS),--unit '$(unit)') \
	  $(foreach kept,$(ECO2_KEPT),--keep '$(kept)') --match function --liberty '$(ECO2_LIBERTY)' --prefix eco2_ \
	  --out $@ | tee $(ECO2_DIR)/patch.log,eco2_diff)

# Netlist edit, placement of the new cells, their clocks and scan
# ECO_REPAIR_SCOPE=new keeps the repair of the stages after it to the new
# cells, which the netlist edit lists.
ECO2_ENV := LAYOUT_DIR=$(ECO2_LAYOUT_DIR) ECO_REPAIR_SCOPE=new ECO_UNGATED_LEAVES=1

$(ECO2_LAYOUT_DIR)/eco_1_netlist.sha: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO2_DIR)/patch.tcl $(PLACE_SCRIPTS) flow/eco_netlist.tcl FORCE
	$(update_stamp)

$(ECO2_LAYOUT_DIR)/eco_1_netlist.odb: $(ECO2_LAYOUT_DIR)/eco_1_netlist.sha
	@echo "ECO 1.2 netlist edit, log in $(ECO2_LAYOUT_DIR)/eco_1_netlist.log"
	$(call timed,$(ECO2_ENV) ECO_START_DB=$(ECO_LAYOUT_DIR)/6_final.odb ECO_PATCH=$(ECO2_DIR)/patch.tcl \
	  $(call run_layout,flow/eco_netlist.tcl,$(ECO2_LAYOUT_DIR)/eco_1_netlist.log),eco2_netlist)
	@grep '^ECO' $(ECO2_LAYOUT_DIR)/eco_1_netlist.log

# Repair of the new cones, routing, fill and GDS
# As for 1.1, these stages are left out when a sub-make points LAYOUT_DIR at
# the ECO's folder (make eco2-views).
ifneq ($(LAYOUT_DIR),$(ECO2_LAYOUT_DIR))
$(ECO2_LAYOUT_DIR)/5_route.sha: $(ECO2_LAYOUT_DIR)/eco_1_netlist.odb $(ROUTE_SCRIPTS) flow/eco_route.tcl flow/router_retry.tcl FORCE
	$(update_stamp)

$(ECO2_LAYOUT_DIR)/5_route.odb: $(ECO2_LAYOUT_DIR)/5_route.sha
	@echo "ECO 1.2 repair and routing, log in $(ECO2_LAYOUT_DIR)/5_route.log"
	$(call timed,$(ECO2_ENV) $(call run_layout,flow/eco_route.tcl,$(ECO2_LAYOUT_DIR)/5_route.log),eco2_route)
	@cat $(ECO2_LAYOUT_DIR)/5_route.rpt

$(ECO2_LAYOUT_DIR)/6_final.sha: $(ECO2_LAYOUT_DIR)/5_route.odb $(ROUTE_SCRIPTS) flow/eco.tcl flow/router_retry.tcl FORCE
	$(update_stamp)

$(ECO2_LAYOUT_DIR)/6_final.odb: $(ECO2_LAYOUT_DIR)/6_final.sha
	@echo "ECO 1.2 routed repair and fill, log in $(ECO2_LAYOUT_DIR)/6_final.log"
	$(call timed,$(ECO2_ENV) $(call run_layout,flow/eco.tcl,$(ECO2_LAYOUT_DIR)/6_final.log),eco2_final)
	@cat $(ECO2_LAYOUT_DIR)/6_final.rpt $(ECO2_LAYOUT_DIR)/6_final_clocks.rpt

$(ECO2_LAYOUT_DIR)/6_final_gds.sha: $(ECO2_LAYOUT_DIR)/6_final.odb flow/settings.tcl flow/merge_gds.py FORCE
	$(update_stamp)

$(ECO2_LAYOUT_DIR)/6_final.gds: $(ECO2_LAYOUT_DIR)/6_final_gds.sha
	@echo "ECO 1.2 GDS merge, log in $(ECO2_LAYOUT_DIR)/6_final_gds.log"
	$(call timed,$(call run_gds,flow/merge_gds.py,$(ECO2_LAYOUT_DIR)/6_final.def,$@,$(ECO2_LAYOUT_DIR)/6_final_gds.log),eco2_gds)
endif

# Hand-off views of the 1.2 database
ECO2_COMMITTED_VIEWS := views/eco2

.PHONY: eco2-views update-eco2-views
eco2-views:
	@$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO2_LAYOUT_DIR)

update-eco2-views: eco2-views
	@mkdir -p $(ECO2_COMMITTED_VIEWS)
	cp $(addprefix $(ECO2_LAYOUT_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO2_COMMITTED_VIEWS)/

# Own checks of the 1.2 database
# The proofs of the units that the frame rules change (the event counters and
# the port reader's context list) run on the 1.2 RTL and harnesses, in copies
# of their SymbiYosys files that point at build/eco2. The proofs of the match
# pipeline and the arrival statistics are those of 1.0, whose units 1.2 keeps.
ECO2_OWN_CHECKS := eco2-check-floorplan eco2-check-xprop eco2-check-slvt eco2-check-scan eco2-check-counters \
                   check-match check-stats eco2-check-list eco2-eqcheck eco2-clock-report eco2-gray-report \
                   eco2-worst-paths eco2-check-writeback eco2-check-flush-long
ECO2_REPORTS    := FINAL_NETLIST=$(ECO2_LAYOUT_DIR)/6_final.v FINAL_SPEF=$(ECO2_LAYOUT_DIR)/6_final.spef \
                   REPORT_DIR=$(ECO2_LAYOUT_DIR)
ECO2_FORMAL     := counters list

.PHONY: eco2-own-checks $(ECO2_OWN_CHECKS)
eco2-own-checks:
	@$(MAKE) --no-print-directory run-steps STEPS="$(ECO2_OWN_CHECKS)"

eco2-check-floorplan:
	tclsh scripts/check_floorplan.tcl --start $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(ECO2_LAYOUT_DIR)/6_final.def --settings $(FLOW_SETTINGS)

eco2-check-xprop:
	scripts/check_xprop.sh --rtl-root $(ECO2_DIR) --out $(BUILD)/xprop/eco2_rtl
	scripts/check_xprop.sh --netlist $(ECO2_NETLIST) --out $(BUILD)/xprop/eco2_netlist

eco2-check-slvt:
	tclsh scripts/slvt_share.tcl $(ECO2_LAYOUT_DIR)/6_final.v

eco2-check-scan:
	scripts/check_scan.sh $(ECO2_LAYOUT_DIR)/6_final.v --out $(BUILD)/scan/eco2_final

$(addprefix eco2-check-,$(ECO2_FORMAL)): eco2-check-%:
	@mkdir -p $(ECO2_DIR)/formal
	sed -e 's#^rtl/#$(abspath $(ECO2_RTL_DIR))/#' -e 's#^tb/#$(abspath $(ECO2_DIR))/tb/#' \
	  $(ECO2_DIR)/tb/$*_formal.sby > $(ECO2_DIR)/formal/$*_formal.sby
	sby -f -d $(ECO2_DIR)/formal/$* $(ECO2_DIR)/formal/$*_formal.sby > $(ECO2_DIR)/formal/$*.log 2>&1 \
	  || { tail -5 $(ECO2_DIR)/formal/$*.log; echo "miss: proof/$* no passing verdict"; exit 1; }
	@grep 'DONE' $(ECO2_DIR)/formal/$*.log

# The final netlist of 1.2 is proved against the synthesized netlist, which the
# first run proves against the RTL: against the RTL directly it gave no answer
# within the budget (run 20).
eco2-eqcheck:
	RTL_FILES="$(ECO2_RTL_FILES)" $(call run_eqcheck,eco2_synth,$(ECO2_NETLIST),,$(ECO2_SYNTH_DIR))
	RTL_FILES="$(ECO2_RTL_FILES)" $(call run_eqcheck,eco2_final,$(ECO2_LAYOUT_DIR)/6_final.v,scan,$(ECO2_SYNTH_DIR),$(ECO2_NETLIST))

eco2-clock-report:
	@$(MAKE) --no-print-directory clock-report $(ECO2_REPORTS)

eco2-gray-report:
	@$(MAKE) --no-print-directory gray-report $(ECO2_REPORTS)

eco2-worst-paths:
	@$(MAKE) --no-print-directory worst-paths $(ECO2_REPORTS)

eco2-check-writeback:
	scripts/check_writeback.sh --rtl $(ECO2_RTL_DIR) --out $(BUILD)/writeback/eco2

# Port resets with long frames in the buffer, a case that the sign-off runs leave
# out because it fails on the 1.2 RTL (listed in signoff/pending)
eco2-check-flush-long: $(ECO2_DIR)/design.json
	scripts/check_case.sh --design $(ECO2_DIR)/design.json --out $(BUILD)/case/flush_long \
	  --plusargs "+test=flush_long +cases=$(ECO2_DIR)/tests/cases +period_ns=1.5" \
	  || { echo "miss: bench/flush_long the case failed"; exit 1; }

# Design file of 1.2 for sign-off
# The RTL, bench and cases come from the patched copy, and every run is told
# where its cases are. The buffer-fill run keeps 1.1's longer core period.
$(ECO2_DIR)/design.json: $(ECO2_DIR)/rtl.sha Makefile
	python3 -c 'import json; \
	  design = json.load(open("$(ECO2_DIR)/design_source.json")); \
	  moved = lambda name: "$(ECO2_DIR)/" + name if name.split("/")[0] in ("rtl", "tb", "model") or name.startswith("tests/cases") else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [moved(name) for name in bench["files"]]; \
	  bench["data"] = [moved(name) for name in bench["data"]]; \
	  bench["plusargs"] = [entry.replace("+period_ns=1.418", "+period_ns=$(ECO_BUFFER_FILL_PERIOD)") \
	                       + " +cases=$(ECO2_DIR)/tests/cases" for entry in bench["plusargs"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open("$@", "w"), indent=2)'

# Sign-off checks of 1.2 that CI runs
.PHONY: eco2-layout eco2-signoff-function eco2-signoff-layout signoff-eco2
eco2-layout: $(ECO2_LAYOUT_DIR)/6_final.odb

eco2-signoff-function: $(ECO2_DIR)/design.json
	signoff run signoff/ul_cwm_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco2-function

eco2-signoff-layout: $(ECO2_LAYOUT_DIR)/6_final.odb $(ECO2_DIR)/design.json
	signoff run signoff/ul_cwm_eco2.toml --only routing,grid,slack,frozen -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco2-layout

# Whole sign-off of 1.2, with its views and own checks
signoff-eco2: $(ECO2_LAYOUT_DIR)/6_final.gds $(ECO2_DIR)/design.json
	@status=0; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	signoff run signoff/ul_cwm_eco2.toml -j $(SIGNOFF_FULL_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status

# Memory of the layout checks
# Each layout check times both modes at three corners in sessions of about
# 3.3 GB, as many at once as it has jobs. With eight jobs, the layout checks of
# 1.0, 1.1 and 1.2 overlapping in CI beside other work ran the machine's 47 GB
# out of memory, so these take four jobs when run by hand.
signoff-layout eco-signoff-layout eco2-signoff-layout: SIGNOFF_JOBS := 4

# Third functional ECO (release 1.3), on the routed database of release 1.2
# The port-reset patch applies after the other two to a copy of the sources,
# and the copy is synthesized and compared with release 1.2's netlist as for
# 1.2. Its cells and nets are named eco3_.
ECO3_DIR        := $(BUILD)/eco3
ECO3_RTL_DIR    := $(ECO3_DIR)/rtl
ECO3_SYNTH_DIR  := $(ECO3_DIR)/synth
ECO3_LAYOUT_DIR := $(ECO3_DIR)/layout
ECO3_PATCHES    := $(ECO2_PATCHES) eco/port_reset.patch
ECO3_RTL_FILES  := $(patsubst rtl/%,$(ECO3_RTL_DIR)/%,$(RTL_FILES))
ECO3_NETLIST    := $(ECO3_SYNTH_DIR)/ul_cwm.v
ECO3_UNITS      := g_port[*].u_tod_sync.* u_tod_capture.* g_port[*].u_port_reader.*
ECO3_KEPT       := $(ECO_KEPT)

.PHONY: eco3-rtl eco3-synth eco3
eco3-rtl: $(ECO3_DIR)/rtl.sha
eco3-synth: $(ECO3_NETLIST)
eco3: $(ECO3_LAYOUT_DIR)/6_final.gds

# Patched copy of the RTL, testbench, model and design file
$(ECO3_DIR)/rtl.sha: $(ECO2_SOURCES) $(ECO3_PATCHES) FORCE
	$(update_stamp)
	@if [ ! -d $(ECO3_RTL_DIR) ] || [ $@ -nt $(ECO3_RTL_DIR) ]; then \
	  rm -rf $(addprefix $(ECO3_DIR)/,$(ECO2_COPIED) tests design_source.json) && mkdir -p $(ECO3_DIR)/tests && \
	  for folder in $(ECO2_COPIED); do cp -r $$folder $(ECO3_DIR)/$$folder || exit 1; done && \
	  for patch in $(ECO3_PATCHES); do \
	    echo "ECO 1.3: applying $$patch"; \
	    patch -s -p1 -d $(ECO3_DIR) < $$patch || exit 1; \
	  done && \
	  mv $(ECO3_DIR)/design.json $(ECO3_DIR)/design_source.json && \
	  echo "ECO 1.3: generating the bench cases, log in $(ECO3_DIR)/gen_cases.log" && \
	  python3 $(ECO3_DIR)/model/gen_cases.py --out $(ECO3_DIR)/tests/cases > $(ECO3_DIR)/gen_cases.log 2>&1 || exit 1; \
	  touch $(ECO3_RTL_DIR); \
	fi

# Synthesis of the patched RTL
$(ECO3_SYNTH_DIR)/inputs.sha: $(ECO3_DIR)/rtl.sha $(SYNTH_SCRIPT) flow/settings.tcl flow/open.tcl $(SDC_FILE) FORCE
	$(update_stamp)

$(ECO3_NETLIST): $(ECO3_SYNTH_DIR)/inputs.sha
	@echo "Synthesis of the 1.3 RTL, log in $(ECO3_SYNTH_DIR)/synth.log"
	$(call timed,SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES="$(ECO3_RTL_FILES)" $(call run_synth,$(ECO3_SYNTH_DIR)/synth.log),eco3_synth)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO3_SYNTH_DIR)/synth.log

# Cone-by-cone comparison with release 1.2
$(ECO3_DIR)/patch.sha: $(ECO2_NETLIST) $(ECO3_NETLIST) $(ECO2_LAYOUT_DIR)/6_final.v flow/eco_diff.py FORCE
	$(update_stamp)

$(ECO3_DIR)/patch.tcl: $(ECO3_DIR)/patch.sha
	$(call timed,python3 flow/eco_diff.py --old $(ECO2_NETLIST) --new $(ECO3_NETLIST) --layout $(ECO2_LAYOUT_DIR)/6_final.v \
	  $(foreach lef,$(ECO_LEF),--lef '$(lef)') $(foreach unit,$(ECO3_UNITS),--unit '$(unit)') \
	  $(foreach kept,$(ECO3_KEPT),--keep '$(kept)') --match function --liberty '$(ECO2_LIBERTY)' --prefix eco3_ --through-port-buffers \
	  --out $@ | tee $(ECO3_DIR)/patch.log,eco3_diff)

# Netlist edit, placement of the new cells, their clocks and scan
# ECO_SIGNOFF_MODES=1 makes the repair stages time each path in the modes in
# which sign-off times it, with the func and shift constraints.
ECO3_ENV := LAYOUT_DIR=$(ECO3_LAYOUT_DIR) ECO_REPAIR_SCOPE=new ECO_UNGATED_LEAVES=1 ECO_SIGNOFF_MODES=1 \
            ECO_EXTRA_SDC=constraints/tod_port_resets.sdc

$(ECO3_LAYOUT_DIR)/eco_1_netlist.sha: $(ECO2_LAYOUT_DIR)/6_final.odb $(ECO3_DIR)/patch.tcl $(PLACE_SCRIPTS) flow/eco_netlist.tcl FORCE
	$(update_stamp)

$(ECO3_LAYOUT_DIR)/eco_1_netlist.odb: $(ECO3_LAYOUT_DIR)/eco_1_netlist.sha
	@echo "ECO 1.3 netlist edit, log in $(ECO3_LAYOUT_DIR)/eco_1_netlist.log"
	$(call timed,$(ECO3_ENV) ECO_START_DB=$(ECO2_LAYOUT_DIR)/6_final.odb ECO_PATCH=$(ECO3_DIR)/patch.tcl \
	  $(call run_layout,flow/eco_netlist.tcl,$(ECO3_LAYOUT_DIR)/eco_1_netlist.log),eco3_netlist)
	@grep '^ECO' $(ECO3_LAYOUT_DIR)/eco_1_netlist.log

# Repair of the new cones, routing, fill and GDS
ifneq ($(LAYOUT_DIR),$(ECO3_LAYOUT_DIR))
$(ECO3_LAYOUT_DIR)/5_route.sha: $(ECO3_LAYOUT_DIR)/eco_1_netlist.odb $(ROUTE_SCRIPTS) flow/eco_route.tcl flow/router_retry.tcl constraints/shift.sdc constraints/tod_port_resets.sdc FORCE
	$(update_stamp)

$(ECO3_LAYOUT_DIR)/5_route.odb: $(ECO3_LAYOUT_DIR)/5_route.sha
	@echo "ECO 1.3 repair and routing, log in $(ECO3_LAYOUT_DIR)/5_route.log"
	$(call timed,$(ECO3_ENV) $(call run_layout,flow/eco_route.tcl,$(ECO3_LAYOUT_DIR)/5_route.log),eco3_route)
	@cat $(ECO3_LAYOUT_DIR)/5_route.rpt

# The routed repair of 1.3 may size and buffer old cells too, because the
# rerouting of the congested region south-west of the hub slowed old core
# paths by up to 50 ps in the flow's reading. It also moves the new
# synchronizer stages of the ToD capture onto their clock leaf, and repairs
# in up to two further rounds the slews that the final routes show.
ECO3_FINAL_ENV := ECO_REPAIR_SCOPE=all ECO_LEAF_CELLS=u_tod_capture.u_port_reset_sync.* ECO_SLEW_ROUNDS=2

$(ECO3_LAYOUT_DIR)/6_final.sha: $(ECO3_LAYOUT_DIR)/5_route.odb $(ROUTE_SCRIPTS) flow/eco.tcl flow/router_retry.tcl constraints/shift.sdc constraints/tod_port_resets.sdc FORCE
	$(update_stamp)

$(ECO3_LAYOUT_DIR)/6_final.odb: $(ECO3_LAYOUT_DIR)/6_final.sha
	@echo "ECO 1.3 routed repair and fill, log in $(ECO3_LAYOUT_DIR)/6_final.log"
	$(call timed,$(ECO3_ENV) $(ECO3_FINAL_ENV) $(call run_layout,flow/eco.tcl,$(ECO3_LAYOUT_DIR)/6_final.log),eco3_final)
	@cat $(ECO3_LAYOUT_DIR)/6_final.rpt $(ECO3_LAYOUT_DIR)/6_final_clocks.rpt

$(ECO3_LAYOUT_DIR)/6_final_gds.sha: $(ECO3_LAYOUT_DIR)/6_final.odb flow/settings.tcl flow/merge_gds.py FORCE
	$(update_stamp)

$(ECO3_LAYOUT_DIR)/6_final.gds: $(ECO3_LAYOUT_DIR)/6_final_gds.sha
	@echo "ECO 1.3 GDS merge, log in $(ECO3_LAYOUT_DIR)/6_final_gds.log"
	$(call timed,$(call run_gds,flow/merge_gds.py,$(ECO3_LAYOUT_DIR)/6_final.def,$@,$(ECO3_LAYOUT_DIR)/6_final_gds.log),eco3_gds)
endif

# Hand-off views of the 1.3 database
ECO3_COMMITTED_VIEWS := views/eco3

.PHONY: eco3-views update-eco3-views
eco3-views:
	@$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO3_LAYOUT_DIR) VIEWS_EXTRA_SDC=constraints/tod_port_resets.sdc

update-eco3-views: eco3-views
	@mkdir -p $(ECO3_COMMITTED_VIEWS)
	cp $(addprefix $(ECO3_LAYOUT_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO3_COMMITTED_VIEWS)/

# Design file of 1.3 for sign-off
$(ECO3_DIR)/design.json: $(ECO3_DIR)/rtl.sha Makefile
	python3 -c 'import json; \
	  design = json.load(open("$(ECO3_DIR)/design_source.json")); \
	  moved = lambda name: "$(ECO3_DIR)/" + name if name.split("/")[0] in ("rtl", "tb", "model") or name.startswith("tests/cases") else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [moved(name) for name in bench["files"]]; \
	  bench["data"] = [moved(name) for name in bench["data"]]; \
	  bench["plusargs"] = [entry.replace("+period_ns=1.418", "+period_ns=$(ECO_BUFFER_FILL_PERIOD)") \
	                       + " +cases=$(ECO3_DIR)/tests/cases" for entry in bench["plusargs"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open("$@", "w"), indent=2)'

# Own checks of 1.3
# The formal checks run on the patched copy of their SymbiYosys files, which
# point at build/eco3. The proofs of the match pipeline and of the statistics
# cover units that no patch changes.
ECO3_OWN_CHECKS := eco3-check-floorplan eco3-check-xprop eco3-check-slvt eco3-check-scan eco3-check-counters \
                   check-match check-stats eco3-check-list eco3-eqcheck eco3-clock-report eco3-gray-report \
                   eco3-worst-paths eco3-check-writeback eco3-check-list-env
ECO3_REPORTS    := FINAL_NETLIST=$(ECO3_LAYOUT_DIR)/6_final.v FINAL_SPEF=$(ECO3_LAYOUT_DIR)/6_final.spef \
                   REPORT_DIR=$(ECO3_LAYOUT_DIR)
ECO3_FORMAL     := counters

.PHONY: eco3-own-checks $(ECO3_OWN_CHECKS)
eco3-own-checks:
	@$(MAKE) --no-print-directory run-steps STEPS="$(ECO3_OWN_CHECKS)"

eco3-check-floorplan:
	tclsh scripts/check_floorplan.tcl --start $(LAYOUT_DIR)/1_floorplan.def \
	  --placed $(ECO3_LAYOUT_DIR)/6_final.def --settings $(FLOW_SETTINGS)

eco3-check-xprop:
	scripts/check_xprop.sh --rtl-root $(ECO3_DIR) --out $(BUILD)/xprop/eco3_rtl
	scripts/check_xprop.sh --netlist $(ECO3_NETLIST) --out $(BUILD)/xprop/eco3_netlist

eco3-check-slvt:
	tclsh scripts/slvt_share.tcl $(ECO3_LAYOUT_DIR)/6_final.v

eco3-check-scan:
	scripts/check_scan.sh $(ECO3_LAYOUT_DIR)/6_final.v --out $(BUILD)/scan/eco3_final

$(addprefix eco3-check-,$(ECO3_FORMAL)): eco3-check-%:
	@mkdir -p $(ECO3_DIR)/formal
	sed -e 's#^rtl/#$(abspath $(ECO3_RTL_DIR))/#' -e 's#^tb/#$(abspath $(ECO3_DIR))/tb/#' \
	  $(ECO3_DIR)/tb/$*_formal.sby > $(ECO3_DIR)/formal/$*_formal.sby
	sby -f -d $(ECO3_DIR)/formal/$* $(ECO3_DIR)/formal/$*_formal.sby > $(ECO3_DIR)/formal/$*.log 2>&1 \
	  || { tail -5 $(ECO3_DIR)/formal/$*.log; exit 1; }
	@grep 'DONE' $(ECO3_DIR)/formal/$*.log

# The context-list proof of 1.3 has three tasks (the list's shape, its copy
# with the shape assumed, and the order checks), and passes only when all do.
# Each task that does not pass is a miss of its own (task/NAME).
eco3-check-list:
	@mkdir -p $(ECO3_DIR)/formal
	sed -e 's#^rtl/#$(abspath $(ECO3_RTL_DIR))/#' -e 's#^tb/#$(abspath $(ECO3_DIR))/tb/#' \
	  $(ECO3_DIR)/tb/list_formal.sby > $(ECO3_DIR)/formal/list_formal.sby
	rm -rf $(ECO3_DIR)/formal/list_*/
	@$(call run_task_proof,$(ECO3_DIR)/formal/list,$(ECO3_DIR)/formal/list_formal.sby,shape copy rest)

# Every assumption of the context-list proof, checked in every bench run
eco3-check-list-env: $(ECO3_DIR)/design.json
	scripts/check_list_env.sh --design $(ECO3_DIR)/design.json --out $(BUILD)/list_env/eco3

# The final netlist is proved against the synthesized netlist, which the first
# run proves against the RTL, as for 1.2.
eco3-eqcheck:
	RTL_FILES="$(ECO3_RTL_FILES)" $(call run_eqcheck,eco3_synth,$(ECO3_NETLIST),,$(ECO3_SYNTH_DIR))
	RTL_FILES="$(ECO3_RTL_FILES)" $(call run_eqcheck,eco3_final,$(ECO3_LAYOUT_DIR)/6_final.v,scan,$(ECO3_SYNTH_DIR),$(ECO3_NETLIST))

eco3-clock-report:
	@$(MAKE) --no-print-directory clock-report $(ECO3_REPORTS)

eco3-gray-report:
	@$(MAKE) --no-print-directory gray-report $(ECO3_REPORTS)

eco3-worst-paths:
	@$(MAKE) --no-print-directory worst-paths $(ECO3_REPORTS) TIMING_EXTRA_SDC=constraints/tod_port_resets.sdc

eco3-check-writeback:
	scripts/check_writeback.sh --rtl $(ECO3_RTL_DIR) --out $(BUILD)/writeback/eco3

# Sign-off checks of 1.3
.PHONY: eco3-layout eco3-signoff-function eco3-signoff-layout signoff-eco3
eco3-layout: $(ECO3_LAYOUT_DIR)/6_final.odb

eco3-signoff-function: $(ECO3_DIR)/design.json
	signoff run signoff/ul_cwm_eco3.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco3-function

eco3-signoff-layout: $(ECO3_LAYOUT_DIR)/6_final.odb $(ECO3_DIR)/design.json
	signoff run signoff/ul_cwm_eco3.toml --only routing,grid,slack,frozen -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco3-layout

# Whole sign-off of 1.3, with its views and own checks
signoff-eco3: $(ECO3_LAYOUT_DIR)/6_final.gds $(ECO3_DIR)/design.json
	@status=0; \
	$(MAKE) --no-print-directory eco3-views || status=1; \
	signoff run signoff/ul_cwm_eco3.toml -j $(SIGNOFF_FULL_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco3 || status=1; \
	$(MAKE) --no-print-directory eco3-own-checks || status=1; \
	exit $$status

# Release 1.4: the port repairs, on a new layout
# The four patches apply in turn to a copy of the sources, and the copy goes
# through the whole flow from synthesis to GDS, by the stages above, with the
# constraints that 1.3 and 1.4 add to both modes and the pins of the frozen
# floorplan of 1.0. The ECO scripts of 1.1 to 1.3 above are not part of this
# release's build.
R14_DIR        := $(BUILD)/r14
R14_RTL_DIR    := $(R14_DIR)/rtl
R14_SYNTH_DIR  := $(R14_DIR)/synth
R14_LAYOUT_DIR := $(R14_DIR)/layout
R14_PATCHES    := $(ECO3_PATCHES) eco/port_fixes.patch
R14_NETLIST    := $(R14_SYNTH_DIR)/ul_cwm.v
R14_SDC        := constraints/tod_port_resets.sdc constraints/port_fixes.sdc

# The patches may add files, so the list is taken from the copy when a recipe runs.
r14_rtl_files = $$({ ls $(R14_RTL_DIR)/ul_cwm_pkg.sv; ls $(R14_RTL_DIR)/*.sv | grep -v '/ul_cwm_pkg\.sv$$' | sort; \
                  ls $(R14_RTL_DIR)/cells/*.sv | sort; } | tr '\n' ' ')
R14_FLOW = SYNTH_DIR=$(R14_SYNTH_DIR) LAYOUT_DIR=$(R14_LAYOUT_DIR) NETLIST=$(R14_NETLIST) \
           RTL_FILES="$(r14_rtl_files)" EXTRA_SDC="$(R14_SDC)" FROZEN_PINS_DEF=$(LAYOUT_DIR)/1_floorplan.def \
           TOD_GATES_AT_RECEIVERS=1

.PHONY: r14-rtl r14-synth r14-place r14-layout r14
r14-rtl: $(R14_DIR)/rtl.sha $(LAYOUT_DIR)/1_floorplan.odb

# Patched copy of the RTL, testbench, model and design file
$(R14_DIR)/rtl.sha: $(ECO2_SOURCES) $(R14_PATCHES) FORCE
	$(update_stamp)
	@if [ ! -d $(R14_RTL_DIR) ] || [ $@ -nt $(R14_RTL_DIR) ]; then \
	  rm -rf $(addprefix $(R14_DIR)/,$(ECO2_COPIED) tests design_source.json) && mkdir -p $(R14_DIR)/tests && \
	  for folder in $(ECO2_COPIED); do cp -r $$folder $(R14_DIR)/$$folder || exit 1; done && \
	  for patch in $(R14_PATCHES); do \
	    echo "Release 1.4: applying $$patch"; \
	    patch -s -p1 -d $(R14_DIR) < $$patch || exit 1; \
	  done && \
	  mv $(R14_DIR)/design.json $(R14_DIR)/design_source.json && \
	  echo "Release 1.4: generating the bench cases, log in $(R14_DIR)/gen_cases.log" && \
	  python3 $(R14_DIR)/model/gen_cases.py --out $(R14_DIR)/tests/cases > $(R14_DIR)/gen_cases.log 2>&1 || exit 1; \
	  touch $(R14_RTL_DIR); \
	fi

# Synthesis and layout by the flow's own stages
r14-synth: r14-rtl
	@$(MAKE) --no-print-directory synth $(R14_FLOW)

r14-place: r14-rtl
	@$(MAKE) --no-print-directory place $(R14_FLOW)

r14-layout: r14-rtl
	@$(MAKE) --no-print-directory route $(R14_FLOW)

r14: r14-rtl
	@$(MAKE) --no-print-directory gds $(R14_FLOW)

# Hand-off views of the 1.4 database
R14_COMMITTED_VIEWS := views/r14

.PHONY: r14-views update-r14-views
r14-views:
	@$(MAKE) --no-print-directory views LAYOUT_DIR=$(R14_LAYOUT_DIR) NETLIST=$(R14_NETLIST) \
	  VIEWS_EXTRA_SDC="$(R14_SDC)" EXTRA_SDC="$(R14_SDC)"

update-r14-views: r14-views
	@mkdir -p $(R14_COMMITTED_VIEWS)
	cp $(addprefix $(R14_LAYOUT_DIR)/views/,$(COMMITTED_VIEWS)) $(R14_COMMITTED_VIEWS)/

# Design file of 1.4 for sign-off
$(R14_DIR)/design.json: $(R14_DIR)/rtl.sha Makefile
	python3 -c 'import json; \
	  design = json.load(open("$(R14_DIR)/design_source.json")); \
	  moved = lambda name: "$(R14_DIR)/" + name if name.split("/")[0] in ("rtl", "tb", "model") or name.startswith("tests/cases") else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [moved(name) for name in bench["files"]]; \
	  bench["data"] = [moved(name) for name in bench["data"]]; \
	  bench["plusargs"] = [entry.replace("+period_ns=1.418", "+period_ns=$(ECO_BUFFER_FILL_PERIOD)") \
	                       + " +cases=$(R14_DIR)/tests/cases" for entry in bench["plusargs"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open("$@", "w"), indent=2)'

# Own checks of 1.4
# The formal checks run on the patched copy of their SymbiYosys files, which
# point at build/r14. The proofs of the match pipeline and of the statistics
# cover units that no patch changes.
R14_OWN_CHECKS := r14-check-floorplan r14-check-xprop r14-check-slvt r14-check-scan r14-check-counters \
                  check-match check-stats r14-check-list r14-eqcheck r14-clock-report r14-gray-report \
                  r14-worst-paths r14-check-writeback r14-check-list-env
R14_REPORTS    := FINAL_NETLIST=$(R14_LAYOUT_DIR)/6_final.v FINAL_SPEF=$(R14_LAYOUT_DIR)/6_final.spef \
                  REPORT_DIR=$(R14_LAYOUT_DIR)

.PHONY: r14-own-checks $(R14_OWN_CHECKS)
r14-own-checks:
	@$(MAKE) --no-print-directory run-steps STEPS="$(R14_OWN_CHECKS)"

r14-check-floorplan:
	tclsh scripts/check_floorplan.tcl --start $(R14_LAYOUT_DIR)/1_floorplan.def \
	  --placed $(R14_LAYOUT_DIR)/6_final.def --settings $(FLOW_SETTINGS)

r14-check-xprop:
	scripts/check_xprop.sh --rtl-root $(R14_DIR) --out $(BUILD)/xprop/r14_rtl
	scripts/check_xprop.sh --netlist $(R14_NETLIST) --out $(BUILD)/xprop/r14_netlist

r14-check-slvt:
	tclsh scripts/slvt_share.tcl $(R14_LAYOUT_DIR)/6_final.v

r14-check-scan:
	scripts/check_scan.sh $(R14_LAYOUT_DIR)/6_final.v --out $(BUILD)/scan/r14_final

r14-check-counters:
	@mkdir -p $(R14_DIR)/formal
	sed -e 's#^rtl/#$(abspath $(R14_RTL_DIR))/#' -e 's#^tb/#$(abspath $(R14_DIR))/tb/#' \
	  $(R14_DIR)/tb/counters_formal.sby > $(R14_DIR)/formal/counters_formal.sby
	sby -f -d $(R14_DIR)/formal/counters $(R14_DIR)/formal/counters_formal.sby > $(R14_DIR)/formal/counters.log 2>&1 \
	  || { tail -5 $(R14_DIR)/formal/counters.log; exit 1; }
	@grep 'DONE' $(R14_DIR)/formal/counters.log

r14-check-list:
	@mkdir -p $(R14_DIR)/formal
	sed -e 's#^rtl/#$(abspath $(R14_RTL_DIR))/#' -e 's#^tb/#$(abspath $(R14_DIR))/tb/#' \
	  $(R14_DIR)/tb/list_formal.sby > $(R14_DIR)/formal/list_formal.sby
	rm -rf $(R14_DIR)/formal/list_*/
	@$(call run_task_proof,$(R14_DIR)/formal/list,$(R14_DIR)/formal/list_formal.sby,shape copy rest)

r14-check-list-env: $(R14_DIR)/design.json
	scripts/check_list_env.sh --design $(R14_DIR)/design.json --out $(BUILD)/list_env/r14

# The synthesized netlist is proved against the RTL, and the final netlist
# against the synthesized one.
r14-eqcheck:
	RTL_FILES="$(r14_rtl_files)" $(call run_eqcheck,r14_synth,$(R14_NETLIST),,$(R14_SYNTH_DIR))
	RTL_FILES="$(r14_rtl_files)" $(call run_eqcheck,r14_final,$(R14_LAYOUT_DIR)/6_final.v,scan,$(R14_SYNTH_DIR),$(R14_NETLIST))

r14-clock-report:
	@$(MAKE) --no-print-directory clock-report $(R14_REPORTS)

r14-gray-report:
	@$(MAKE) --no-print-directory gray-report $(R14_REPORTS)

# A core_clk edge 1.0 ns after core_rst_n falls must see cfg_ready and odu_valid
# at 0 (interface, Resets), which leaves the arc 1,000 - 355 ps of output budget.
r14-worst-paths:
	@RESET_ARC_PS=645 $(MAKE) --no-print-directory worst-paths $(R14_REPORTS) TIMING_EXTRA_SDC="$(R14_SDC)"

r14-check-writeback:
	scripts/check_writeback.sh --rtl $(R14_RTL_DIR) --out $(BUILD)/writeback/r14

# Sign-off checks of 1.4
# The frozen check compares the final layout with the floorplan of 1.0.
.PHONY: r14-signoff-function r14-signoff-early r14-signoff-layout signoff-r14
r14-signoff-function: $(R14_DIR)/design.json
	signoff run signoff/ul_cwm_r14.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-r14-function

r14-signoff-early: r14-place
	signoff run signoff/ul_cwm_r14.toml --early $(R14_LAYOUT_DIR)/3_place_detail.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-r14-early

r14-signoff-layout: r14-layout $(R14_DIR)/design.json $(LAYOUT_DIR)/1_floorplan.odb
	signoff run signoff/ul_cwm_r14.toml --only routing,grid,slack,frozen -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-r14-layout

# Whole sign-off of 1.4, with its views and own checks
signoff-r14: r14 $(R14_DIR)/design.json $(LAYOUT_DIR)/1_floorplan.odb
	@status=0; \
	$(MAKE) --no-print-directory r14-views || status=1; \
	signoff run signoff/ul_cwm_r14.toml -j $(SIGNOFF_FULL_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff-r14 || status=1; \
	$(MAKE) --no-print-directory r14-own-checks || status=1; \
	exit $$status

# Released layouts
# Each older release is held to the SHA-256 sum of its released final DEF,
# which its release record states. make check-released runs after the older
# releases are rebuilt by hand (make eco2); neither CI nor make signoff runs it.
.PHONY: check-released layout-reports
check-released:
	sha256sum --check --strict runs/released_defs.sha256

# Router and flow reports of the last stage of 1.4
layout-reports:
	scripts/check_layout_reports.sh $(R14_LAYOUT_DIR)/6_final.rpt

# Steps of CI
# CI builds release 1.4 from its sources through synthesis, placement, the
# clock trees and routing to the final stage, and runs the sign-off command's
# function checks, its early check on the placed design and its layout checks,
# the router and flow reports, and every own check of 1.4.
CI_STEPS = sources r14-signoff-function r14-layout r14-signoff-early layout-reports r14-signoff-layout \
           $(R14_OWN_CHECKS)

# Patched copy of 1.4, and the floorplan of 1.0 that holds the frozen outside,
# made once before the steps that read them
.PHONY: sources
sources: $(R14_DIR)/design.json $(LAYOUT_DIR)/1_floorplan.odb

# Lanes of CI
# A step follows the one ahead of it in its lane, so that the lanes together
# keep to the machine's cores: the function checks in one lane of six jobs, the
# layout and its sign-off checks in another, and the own checks in lanes that
# start when the layout is ready. The early check waits for the whole layout,
# because it shares the placement stages.
r14-signoff-layout: SIGNOFF_JOBS := 8
r14-signoff-function: SIGNOFF_JOBS := 6
CI_LANE_FUNCTION := sources r14-signoff-function check-match check-stats
CI_LANE_LAYOUT   := sources r14-layout r14-signoff-layout
CI_LANE_A        := r14-layout r14-signoff-early layout-reports r14-check-floorplan r14-check-slvt r14-check-counters \
                    r14-check-list r14-clock-report r14-gray-report r14-worst-paths
CI_LANE_B        := r14-layout r14-check-scan r14-eqcheck r14-check-xprop r14-check-writeback r14-check-list-env
$(call ci_chain,$(CI_LANE_FUNCTION))
$(call ci_chain,$(CI_LANE_LAYOUT))
$(call ci_chain,$(CI_LANE_A))
$(call ci_chain,$(CI_LANE_B))

# Sign-off of the handed-off release
# Release 1.4 is built to GDS and gets the whole sign-off with --record and
# its own checks. make release then runs the release bars on the same layout.
# The older releases are signed off by make signoff-all, signoff-eco,
# signoff-eco2 and signoff-eco3.
signoff: r14 $(R14_DIR)/design.json
	@$(MAKE) --no-print-directory signoff-r14 ECO_SIGNOFF_FLAGS=--record

release: r14 $(R14_DIR)/design.json
	signoff run signoff/ul_cwm_r14.toml --release -j $(SIGNOFF_FULL_JOBS) --out $(BUILD)/signoff-r14-release
