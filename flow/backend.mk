# Back end of sousse_ard: scan, clock tree, routing, hand-off views and the project's own checks
# Included from the Makefile, which defines FLOW, LOGS, HASHES, SDC, SETTINGS, OPENROAD and hash.

CASES := tests/cases
SIM := $(FLOW)/sim
CORNERS := SS TT FF

.PHONY: scan cts route eco touchup swap final views backend checks checks-bad \
	check-clock-tree check-clock-route check-registers check-share check-cells check-reset-sim check-scan-sim \
	check-clock-bad check-registers-bad check-share-bad check-util-bad check-cells-bad check-reset-sim-bad check-scan-sim-bad \
	check-spef-filter check-spef-filter-bad check-patch-reader check-patch-reader-bad check-clock-wires check-clock-wires-bad \
	clock-stages check-clock-stages-bad cts-tree

# Scan: swap to scan flops and stitch 16 chains by placement
scan: $(FLOW)/scan.odb
$(FLOW)/scan.odb: $(call hash,flow/scan.tcl $(SETTINGS) $(SDC) $(FLOW)/placed.odb)
	@mkdir -p $(LOGS)
	@echo "scan: openroad, log in $(LOGS)/scan.log"
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || { tail -20 $(LOGS)/scan.log; exit 1; }
	@grep -E "^Flip-flops|^Chain|^Synchronizer" $(LOGS)/scan.log

# Clock tree, then repair at the slow and fast corners
cts: $(FLOW)/cts.odb
$(FLOW)/cts.odb: $(call hash,flow/cts.tcl $(SETTINGS) $(SDC) $(FLOW)/scan.odb)
	@mkdir -p $(LOGS)
	@echo "cts: openroad, log in $(LOGS)/cts.log"
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(FLOW)/reports/cts.txt

# Global and detailed routing, antennas and fill
route: $(FLOW)/route.odb
$(FLOW)/route.odb: $(call hash,flow/route.tcl $(SETTINGS) $(SDC) $(FLOW)/cts.odb)
	@mkdir -p $(LOGS)
	@echo "route: openroad, log in $(LOGS)/route.log"
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@cat $(FLOW)/reports/global_route.txt $(FLOW)/reports/route.txt

# Timing ECO on the routed database: extraction in one session, repair and routing of the changed nets in another
# ECO=0 passes the routed database on as the router left it; the setting is an input of the stage. The default is 0
# from run 18: with the closure made by the tree and the repairs before routing, the touch-up (hold and the
# electrical limits, an incremental route that keeps the clock nets) and the swap stage (setup by threshold swaps)
# do what the ECO did, while the ECO's route takes the wires off every signal net and rewired most clock nets
# (2,405 of 2,706 in run 16).
ECO ?= 0
$(FLOW)/eco_setting: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
eco: $(FLOW)/eco.odb
$(FLOW)/eco.odb: $(call hash,flow/eco.tcl flow/eco_procs.tcl $(SETTINGS) $(SDC) $(FLOW)/route.odb) $(FLOW)/eco_setting
	@mkdir -p $(LOGS)
	@if [ "$(ECO)" = 0 ]; then echo "eco: skipped (ECO=0), the routed database passes on unchanged"; cp $(FLOW)/route.odb $@; exit 0; fi; \
	echo "eco: openroad, logs in $(LOGS)/eco_extract.log and $(LOGS)/eco.log"; \
	ECO_STEP=extract $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_extract.log 2>&1 || { tail -20 $(LOGS)/eco_extract.log; exit 1; }; \
	ECO_STEP=repair $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }; \
	grep -E "^ECO" $(LOGS)/eco.log

# Touch-up on the routed ECO database: registers on branch nets, the electrical limits and hold, on the ECO's own
# extraction, with an incremental route of the changed nets
touchup: $(FLOW)/touchup.odb
$(FLOW)/touchup.odb: $(call hash,flow/touchup.tcl flow/eco_procs.tcl flow/eco.tcl $(SETTINGS) $(SDC) $(FLOW)/eco.odb)
	@mkdir -p $(LOGS)
	@echo "touchup: openroad, logs in $(LOGS)/touchup_extract.log and $(LOGS)/touchup.log"
	ECO_STEP=extract ECO_INPUT=$(FLOW)/eco.odb ECO_OUTPUT=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/touchup_extract.log 2>&1 || { tail -20 $(LOGS)/touchup_extract.log; exit 1; }
	$(OPENROAD) flow/touchup.tcl > $(LOGS)/touchup.log 2>&1 || { tail -20 $(LOGS)/touchup.log; exit 1; }
	@grep -E "^Touch-up" $(LOGS)/touchup.log

# Threshold swaps on the touched-up database, for the setup that the routing after the ECO moved: extraction in one
# session (the ECO's own extract step), swaps in another
swap: $(FLOW)/swap.odb
$(FLOW)/swap.odb: $(call hash,flow/swap.tcl flow/eco_procs.tcl flow/eco.tcl $(SETTINGS) $(SDC) $(FLOW)/touchup.odb)
	@mkdir -p $(LOGS)
	@echo "swap: openroad, logs in $(LOGS)/swap_extract.log and $(LOGS)/swap.log"
	ECO_STEP=extract ECO_INPUT=$(FLOW)/touchup.odb ECO_OUTPUT=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/swap_extract.log 2>&1 || { tail -20 $(LOGS)/swap_extract.log; exit 1; }
	$(OPENROAD) flow/swap.tcl > $(LOGS)/swap.log 2>&1 || { tail -20 $(LOGS)/swap.log; exit 1; }
	@grep -E "^Swap" $(LOGS)/swap.log

# Hand-off views: database, DEF, netlist, LEF, SPEF, SDC and GDS, then one Liberty view a corner, each in its own session
final: $(FLOW)/final.gds $(FLOW)/sousse_ard_ss.lib $(FLOW)/sousse_ard_ff.lib
views: final
$(FLOW)/final.gds: $(call hash,flow/final.tcl $(SETTINGS) $(SDC) $(FLOW)/swap.odb)
	@mkdir -p $(LOGS)
	@echo "final: openroad, log in $(LOGS)/final.log"
	$(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
$(FLOW)/sousse_ard_%.lib: $(call hash,flow/final.tcl $(SETTINGS) $(SDC)) $(FLOW)/final.gds
	@echo "liberty $*: openroad, log in $(LOGS)/liberty_$*.log"
	FINAL_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/final.tcl > $(LOGS)/liberty_$*.log 2>&1 || { tail -20 $(LOGS)/liberty_$*.log; exit 1; }

backend: final checks

# Project checks: clock insertion and skew at every corner, after the tree and after routing
check-clock-tree: $(FLOW)/cts.odb
	@mkdir -p $(LOGS) $(FLOW)/reports
	for corner in $(CORNERS); do \
		CLOCK_DB=$(FLOW)/cts.odb CLOCK_CORNER=$$corner CLOCK_STAGE=tree CLOCK_REPORT=$(FLOW)/reports/clock_tree_$$corner.txt \
			$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_tree_$$corner.log 2>&1 || failed=1; \
		grep -E "registers|macro|early|CLOCK" $(LOGS)/clock_tree_$$corner.log || true; \
	done; test -z "$$failed"

check-clock-route: $(FLOW)/swap.odb
	@mkdir -p $(LOGS) $(FLOW)/reports
	for corner in $(CORNERS); do \
		CLOCK_DB=$(FLOW)/swap.odb CLOCK_CORNER=$$corner CLOCK_STAGE=route CLOCK_REPORT=$(FLOW)/reports/clock_route_$$corner.txt \
			$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_route_$$corner.log 2>&1 || failed=1; \
		grep -E "registers|macro|early|CLOCK" $(LOGS)/clock_route_$$corner.log || true; \
	done; test -z "$$failed"

# Scripted registers against their recorded sites, after routing
check-registers: $(FLOW)/swap.odb
	@mkdir -p $(LOGS) $(FLOW)/reports
	PLACEMENT_DB=$(FLOW)/swap.odb PLACEMENT_SITES=$(FLOW)/reports/registers_scripted.txt \
		PLACEMENT_REPORT=$(FLOW)/reports/register_placement.txt \
		$(OPENROAD) scripts/register_placement.tcl > $(LOGS)/register_placement.log 2>&1 || { tail -5 $(LOGS)/register_placement.log; exit 1; }
	@tail -2 $(LOGS)/register_placement.log

# SLVT share of the routed design, utilization of the floorplan at the starting 53%
check-share: $(FLOW)/swap.odb $(FLOW)/floorplan.odb $(FLOW)/synth.v
	@mkdir -p $(LOGS) $(FLOW)/reports
	SHARE_DB=$(FLOW)/swap.odb SHARE_REPORT=$(FLOW)/reports/share_route.txt UTIL_MIN_PCT=0 UTIL_MAX_PCT=100 \
		$(OPENROAD) scripts/design_share.tcl > $(LOGS)/share_route.log 2>&1 || { tail -5 $(LOGS)/share_route.log; exit 1; }
	@grep -E "^Cells|^Utilization|SHARE" $(LOGS)/share_route.log
	SHARE_DB=$(FLOW)/floorplan.odb SHARE_REPORT=$(FLOW)/reports/share_floorplan.txt UTIL_MIN_PCT=52.5 UTIL_MAX_PCT=53.5 UTIL_NETLIST=$(FLOW)/synth.v \
		$(OPENROAD) scripts/design_share.tcl > $(LOGS)/share_floorplan.log 2>&1 || { tail -5 $(LOGS)/share_floorplan.log; exit 1; }
	@grep -E "^Netlist|^Database|^Utilization|SHARE" $(LOGS)/share_floorplan.log

# Cell count of the synthesized netlist against the plan corrected at freeze (94,361 cells, within 2%)
check-cells: $(FLOW)/synth.v
	@mkdir -p $(FLOW)/reports
	tclsh scripts/cell_count.tcl $(FLOW)/synth.v $(FLOW)/reports/cell_count.txt

# Four-state reset simulation of the synthesized netlist
check-reset-sim: $(FLOW)/synth.v
	tclsh scripts/reset_sim.tcl $(FLOW)/synth.v $(SIM)/reset

# Scan shift through every chain of the final netlist
check-scan-sim: $(FLOW)/final.gds
	tclsh scripts/scan_sim.tcl $(FLOW)/final.v $(FLOW)/scan_order.txt $(SIM)/scan

# The touch-up's SPEF filter on a small case
check-spef-filter:
	@mkdir -p $(LOGS)
	tclsh scripts/spef_filter.tcl $(CASES)/spef_filter/sample.spef $(CASES)/spef_filter/nets.txt $(LOGS)/spef_filter.spef

# The touch-up's clock patch reader on a small case
check-patch-reader:
	@mkdir -p $(LOGS)
	tclsh scripts/patch_reader.tcl $(CASES)/clock_patches/sample.def $(CASES)/clock_patches/names.txt $(CASES)/clock_patches/expected.txt

checks: check-cells check-reset-sim check-share check-clock-tree check-clock-route check-clock-wires check-registers check-scan-sim \
	check-spef-filter check-patch-reader

# Each check must reject its recorded bad input
expect_fail = if $(1) > $(2) 2>&1; then echo "$(3) passed a bad input"; tail -5 $(2); exit 1; else tail -2 $(2); echo "$(3) rejected the bad input, as it must"; fi

check-clock-bad: $(FLOW)/cts.odb
	@mkdir -p $(LOGS)
	@$(call expect_fail,CLOCK_DB=$(FLOW)/cts.odb CLOCK_CORNER=SS CLOCK_STAGE=bad CLOCK_REPORT=$(LOGS)/clock_bad.txt CLOCK_EDIT=$(CASES)/clock_late_register/edit.tcl $(OPENROAD) scripts/clock_report.tcl,$(LOGS)/clock_bad.log,clock_report)

check-registers-bad: $(FLOW)/route.odb
	@mkdir -p $(LOGS)
	@$(call expect_fail,PLACEMENT_DB=$(FLOW)/route.odb PLACEMENT_SITES=$(FLOW)/reports/registers_scripted.txt PLACEMENT_REPORT=$(LOGS)/register_placement_bad.txt PLACEMENT_EDIT=$(CASES)/register_moved/edit.tcl $(OPENROAD) scripts/register_placement.tcl,$(LOGS)/register_placement_bad.log,register_placement)

check-share-bad: $(FLOW)/route.odb
	@mkdir -p $(LOGS)
	@$(call expect_fail,SHARE_DB=$(FLOW)/route.odb SHARE_REPORT=$(LOGS)/share_bad.txt UTIL_MIN_PCT=0 UTIL_MAX_PCT=100 SHARE_EDIT=$(CASES)/slvt_heavy/edit.tcl $(OPENROAD) scripts/design_share.tcl,$(LOGS)/share_bad.log,design_share)

check-util-bad: $(FLOW)/floorplan.odb
	@mkdir -p $(LOGS)
	@$(call expect_fail,SHARE_DB=$(FLOW)/floorplan.odb SHARE_REPORT=$(LOGS)/util_bad.txt UTIL_MIN_PCT=52.5 UTIL_MAX_PCT=53.5 UTIL_NETLIST=$(CASES)/cell_count_small/sousse_ard.v $(OPENROAD) scripts/design_share.tcl,$(LOGS)/util_bad.log,design_share utilization)

check-cells-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,tclsh scripts/cell_count.tcl $(CASES)/cell_count_small/sousse_ard.v $(LOGS)/cell_count_bad.txt,$(LOGS)/cell_count_bad.log,cell_count)

check-reset-sim-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,tclsh scripts/reset_sim.tcl $(CASES)/reset_unknown/sousse_ard.v $(SIM)/reset_bad,$(LOGS)/reset_sim_bad.log,reset_sim)

check-scan-sim-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,tclsh scripts/scan_sim.tcl $(CASES)/scan_broken/sousse_ard.v $(CASES)/scan_broken/scan_order.txt $(SIM)/scan_bad,$(LOGS)/scan_sim_bad.log,scan_sim)

# Clock wires kept from the routing stage to the final database
# Each database's clock nets are fingerprinted in a session of its own; the comparison of neighbouring stages shows
# which stage rewired them, and the check fails if the final wiring differs from the router's. Each comparison's
# first line is shown through sed, which reads to the end: through head -1, a comparison that printed a second line
# after head had closed failed with a broken pipe under pipefail and stopped the target (run 19).
CLOCK_WIRE_STAGES := route eco touchup swap final
$(FLOW)/reports/clock_wires_%.txt: $(FLOW)/%.odb
	@mkdir -p $(@D)
	CLOCK_WIRES_DB=$< CLOCK_WIRES_OUT=$@ $(OPENROAD) scripts/clock_wires.tcl > $(LOGS)/clock_wires_$*.log 2>&1 || { tail -5 $(LOGS)/clock_wires_$*.log; exit 1; }
check-clock-wires: $(foreach stage,$(CLOCK_WIRE_STAGES),$(FLOW)/reports/clock_wires_$(stage).txt)
	@set -- $(CLOCK_WIRE_STAGES); while [ $$# -gt 1 ]; do \
		echo "$$1 to $$2:"; tclsh scripts/clock_wire_compare.tcl $(FLOW)/reports/clock_wires_$$1.txt $(FLOW)/reports/clock_wires_$$2.txt | sed -n 1p; shift; done
	tclsh scripts/clock_wire_compare.tcl $(FLOW)/reports/clock_wires_route.txt $(FLOW)/reports/clock_wires_final.txt --kept

check-clock-wires-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,tclsh scripts/clock_wire_compare.tcl $(CASES)/clock_wires_changed/before.txt $(CASES)/clock_wires_changed/after.txt --kept,$(LOGS)/clock_wires_bad.log,clock_wire_compare)

# Trial of the clock tree alone on the scan database, without the repair, with the project's clock report at every
# corner; no later stage reads it
cts-tree: $(FLOW)/scan.odb
	@mkdir -p $(LOGS) $(FLOW)/reports
	CTS_TREE_ONLY=1 CTS_INPUT=$(FLOW)/scan.odb CTS_OUTPUT=$(FLOW)/cts_tree.odb $(OPENROAD) flow/cts.tcl > $(LOGS)/cts_tree.log 2>&1 || { tail -20 $(LOGS)/cts_tree.log; exit 1; }
	@grep -E "^Tree|^Clock cells" $(LOGS)/cts_tree.log
	@failed=0; for corner in $(CORNERS); do \
		CLOCK_DB=$(FLOW)/cts_tree.odb CLOCK_CORNER=$$corner CLOCK_STAGE=tree CLOCK_REPORT=$(FLOW)/reports/clock_tree_only_$$corner.txt \
			$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_tree_only_$$corner.log 2>&1 || failed=1; \
		tail -1 $(LOGS)/clock_tree_only_$$corner.log; done; exit $$failed

# Stage delays of the clock tree at SS, TT and FF, the basis of the clock budget
clock-stages:
	@mkdir -p $(LOGS)
	CLOCK_STAGE_DIR=$(FLOW)/reports/clock_stages $(OPENROAD) scripts/clock_stage_delays.tcl > $(LOGS)/clock_stages.log 2>&1 || { tail -5 $(LOGS)/clock_stages.log; exit 1; }
	@ls $(FLOW)/reports/clock_stages

check-clock-stages-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,CLOCK_STAGE_DIR=$(LOGS)/clock_stages_bad CLOCK_STAGE_EDIT=$(CASES)/clock_stage_missing_cell/edit.tcl $(OPENROAD) scripts/clock_stage_delays.tcl,$(LOGS)/clock_stages_bad.log,clock_stage_delays)

check-spef-filter-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,tclsh scripts/spef_filter.tcl $(CASES)/spef_filter/sample.spef $(CASES)/spef_filter/nets_missing.txt $(LOGS)/spef_filter_bad.spef,$(LOGS)/spef_filter_bad.log,spef_filter)

check-patch-reader-bad:
	@mkdir -p $(LOGS)
	@$(call expect_fail,tclsh scripts/patch_reader.tcl $(CASES)/clock_patches/bad.def $(CASES)/clock_patches/names.txt $(CASES)/clock_patches/expected.txt,$(LOGS)/patch_reader_bad.log,patch_reader)

checks-bad: check-spef-filter-bad check-patch-reader-bad check-clock-wires-bad check-clock-stages-bad handoff-check-bad check-clock-bad check-registers-bad check-share-bad check-util-bad check-cells-bad check-reset-sim-bad check-scan-sim-bad
