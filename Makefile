# Sousse-ARD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW := build/flow
LOGS := $(FLOW)/logs
HASHES := $(FLOW)/hash
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/sousse_ard.sdc
SETTINGS := flow/settings.tcl
OPENROAD := openroad -no_splash -exit

# A stage reruns only when the content of one of its inputs changes. Each input has a stamp holding its hash,
# rewritten only when the hash differs, so the stamp's date moves with the content and not with the file's date.
hash = $(addprefix $(HASHES)/,$(addsuffix .sha,$(1)))

$(HASHES)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PHONY: synth floorplan pdn place_registers global_place repair place timing check-floorplan check-floorplan-bad early ci-flow clean-flow

# Synthesis
synth: $(FLOW)/synth.v
$(FLOW)/synth.v: $(call hash,flow/synth.tcl $(SETTINGS) design.json $(RTL_FILES))
	@mkdir -p $(LOGS) $(FLOW)/tmp
	@echo "synth: yosys, log in $(LOGS)/synth.log"
	RTL_FILES="$(RTL_FILES)" TMPDIR=$(CURDIR)/$(FLOW)/tmp yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(FLOW)/reports/synth_stat.txt

# Routing copies of the cell LEFs
ROUTE_LEFS := $(FLOW)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
$(ROUTE_LEFS): $(FLOW)/lef/%.lef: $(call hash,flow/clock_pin_lef.py)
	@mkdir -p $(@D) $(LOGS)
	python3 flow/clock_pin_lef.py $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@ > $(LOGS)/lef_$*.log

# Floorplan, power grid and scripted registers
floorplan: $(FLOW)/floorplan.odb
$(FLOW)/floorplan.odb: $(call hash,flow/floorplan.tcl $(SETTINGS) $(SDC) $(FLOW)/synth.v $(ROUTE_LEFS))
	@mkdir -p $(LOGS)
	@echo "floorplan: openroad, log in $(LOGS)/floorplan.log"
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E "^Utilization" $(LOGS)/floorplan.log

pdn: $(FLOW)/pdn.odb
$(FLOW)/pdn.odb: $(call hash,flow/pdn.tcl $(SETTINGS) $(FLOW)/floorplan.odb)
	@mkdir -p $(LOGS)
	@echo "pdn: openroad, log in $(LOGS)/pdn.log"
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

place_registers: $(FLOW)/registers.odb
$(FLOW)/registers.odb: $(call hash,flow/place_registers.tcl $(SETTINGS) $(FLOW)/pdn.odb)
	@mkdir -p $(LOGS)
	@echo "place_registers: openroad, log in $(LOGS)/place_registers.log"
	$(OPENROAD) flow/place_registers.tcl > $(LOGS)/place_registers.log 2>&1 || { tail -20 $(LOGS)/place_registers.log; exit 1; }
	@tail -1 $(LOGS)/place_registers.log

# Placement and repair
global_place: $(FLOW)/global_place.odb
$(FLOW)/global_place.odb: $(call hash,flow/global_place.tcl $(SETTINGS) $(SDC) $(FLOW)/registers.odb)
	@mkdir -p $(LOGS)
	@echo "global_place: openroad, log in $(LOGS)/global_place.log"
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }

repair: $(FLOW)/placed.odb
$(FLOW)/placed.odb: $(call hash,flow/repair.tcl $(SETTINGS) $(SDC) $(FLOW)/global_place.odb)
	@mkdir -p $(LOGS)
	@echo "repair: openroad, log in $(LOGS)/repair.log"
	$(OPENROAD) flow/repair.tcl > $(LOGS)/repair.log 2>&1 || { tail -20 $(LOGS)/repair.log; exit 1; }
	@grep -E "^Cells by threshold|^SLVT share" $(LOGS)/repair.log || true

place: repair timing

# Placed timing at the slow corner, one report a mode
timing: $(FLOW)/reports/placed_timing_func.rpt $(FLOW)/reports/placed_timing_shift.rpt
$(FLOW)/reports/placed_timing_%.rpt: $(call hash,flow/report_placed.tcl $(SETTINGS) $(SDC) $(FLOW)/placed.odb)
	@mkdir -p $(LOGS)
	@echo "timing $*: openroad, log in $(LOGS)/timing_$*.log"
	REPORT_MODE=$* $(OPENROAD) flow/report_placed.tcl > $(LOGS)/timing_$*.log 2>&1 || { tail -20 $(LOGS)/timing_$*.log; exit 1; }
	@grep -E "WNS" $(LOGS)/timing_$*.log

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the recorded bad floorplan
check-floorplan-bad: $(FLOW)/placed.odb
	@mkdir -p $(LOGS)
	@if CHECK_EDIT=tests/cases/floorplan_bad/edit.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; cat $(LOGS)/check_floorplan_bad.log; exit 1; \
	else \
		grep -E "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

# Constraints and taps on the placed database
early: $(FLOW)/placed.odb
	signoff run signoff/sousse_ard.toml --early $(FLOW)/placed.odb

# What CI runs of the flow
ci-flow: place check-floorplan check-floorplan-bad early check-util-bad check-cells-bad check-reset-sim-bad check-scan-sim-bad \
	check-spef-filter check-spef-filter-bad check-patch-reader check-patch-reader-bad check-clock-wires-bad check-clock-stages-bad

clean-flow:
	rm -rf $(FLOW)

# Back end and the project's own checks
include flow/backend.mk

# Everything from a clean checkout to GDS, then the sign-off command and the project's checks
.PHONY: signoff
# The project's checks run after the sign-off command, their log in $(LOGS)/checks.log. Run beside it, as in run 11,
# they shared the cores with the command's own tools, and its rtl check failed on outputs and registers that it
# passed when run alone on the same netlist; whether the shared cores made the difference is not known
# (runs/11-touchup-signoff.rst).
# SIGNOFF_ARGS passes options to the command, such as --record for a run that writes runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final
	@mkdir -p $(LOGS)
	@verdict=0; signoff run signoff/sousse_ard.toml $(SIGNOFF_ARGS) || verdict=$$?; \
	checks=0; $(MAKE) -k checks > $(LOGS)/checks.log 2>&1 || checks=$$?; \
	grep -E "PASS|FAIL|rejected|Error" $(LOGS)/checks.log || true; \
	echo "project checks: $$([ $$checks = 0 ] && echo pass || echo FAIL), sign-off exit $$verdict"; \
	exit $$(( (checks != 0) | verdict ))
include flow/handoff.mk
