# dds_line implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth size-by-unit floorplan place cts route eco gds views all handoff power-feeds check-power-feeds check-power-feeds-selftest picture-routed signoff signoff-run check-targets ci ci-flow ci-check ci-check-selftest print-placed-odb timing check-floorplan check-floorplan-selftest \
  picture clean-flow FORCE

BUILD ?= build/flow
THREADS ?= 4
DESIGN_JSON ?= design.json
export THREADS BUILD

include flow/settings.mk

export FLOW_DIR := flow
export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
export DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
export DESIGN_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
DESIGN_HEADERS := $(foreach dir,$(DESIGN_INCLUDES),$(wildcard $(dir)/*.svh $(dir)/*.vh))

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS)
LOGS := $(BUILD)/logs
HASH := $(BUILD)/hash

# Content hash of a stage's files, the values of its settings and the hash of the stage before it.
# The file is rewritten only when the hash changes, so make reruns a stage exactly then.
define stage_hash
	@mkdir -p $(@D) $(LOGS) $(BUILD)/reports
	@{ sha256sum $(1); echo '$(foreach v,$(2),$(v)=$($(v)))'; cat $(3) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run-time copies of the SRAM views for the flow: the kit's A_DOUT max_capacitance of 6.4e-14 pF is a
# unit slip for 64 fF that stops repair_design (RSZ-0169), so the copies carry 0.064 pF
export SRAM_SLOW_VIEWS := $(foreach m,$(SRAM_MASTERS),$(BUILD)/views/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_VIEWS := $(foreach m,$(SRAM_MASTERS),$(BUILD)/views/$(m)_fast_1p32V_m55C.lib)
export SRAM_TYP_VIEWS := $(foreach m,$(SRAM_MASTERS),$(BUILD)/views/$(m)_typ_1p20V_25C.lib)
$(BUILD)/views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -E 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' $< > $@
	@grep -q "max_capacitance : 0.064" $@

KIT_SETTINGS := PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIBERTY FAST_LIBERTY SRAM_LEF SRAM_SLOW_LIBERTY SRAM_FAST_LIBERTY SITE
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# Synthesis
SYNTH_SETTINGS := $(KIT_SETTINGS) DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES SYNTH_LIBERTY MACRO_LIBERTY SYNTH_DONT_USE ABC_DRIVER ABC_LOAD_FF CLOCK_GATE_MIN_FLOPS
$(HASH)/synth: FORCE
	$(call stage_hash,flow/synth.tcl flow/abc_delay.script $(DESIGN_JSON) $(DESIGN_FILES) $(DESIGN_HEADERS),$(SYNTH_SETTINGS),)

$(BUILD)/synth.v: $(HASH)/synth
	@test -n "$(DESIGN_TOP)" || { echo "$(DESIGN_JSON) names no top"; exit 1; }
	SYNTH_DIR=$(BUILD) yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth_cells.txt

synth: $(BUILD)/synth.v

# Cells by unit, from the same synthesis steps with the hierarchy kept (the flat netlist has no units).
# The hierarchy table gives each module's own cells, without those of its submodules.
size-by-unit:
	@mkdir -p $(BUILD)/size $(LOGS)
	SIZE_DIR=$(BUILD)/size yosys -q -l $(LOGS)/size_by_unit.log -c scripts/size_by_unit.tcl
	@sed -n '/=== design hierarchy ===/,/ wires$$/p' $(BUILD)/size/size_by_unit.txt

# Floorplan with scan cells, macros, pins and power grid
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT TRACK_PITCH_X TRACK_PITCH_Y MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER
$(HASH)/2_1_floorplan: $(HASH)/synth FORCE
	$(call stage_hash,flow/floorplan.py flow/common.py,$(FLOORPLAN_SETTINGS),$(HASH)/synth)
$(BUILD)/2_1_floorplan.odb: $(HASH)/2_1_floorplan $(BUILD)/synth.v $(SRAM_SLOW_VIEWS) $(SRAM_FAST_VIEWS)
	$(OPENROAD_PYTHON) flow/floorplan.py 2>&1 | tee $(LOGS)/2_1_floorplan.log

MACRO_SETTINGS := QUEUE_MACRO STATE_MACRO ENVELOPE_MACRO NORTH_ORIENT SOUTH_ORIENT MACRO_HALO MACRO_CHANNEL
$(HASH)/2_2_macros: $(HASH)/2_1_floorplan FORCE
	$(call stage_hash,flow/macros.py flow/common.py,$(MACRO_SETTINGS),$(HASH)/2_1_floorplan)
$(BUILD)/2_2_macros.odb: $(HASH)/2_2_macros $(BUILD)/2_1_floorplan.odb
	$(OPENROAD_PYTHON) flow/macros.py 2>&1 | tee $(LOGS)/2_2_macros.log

PIN_SETTINGS := PIN_LAYER PIN_SPACING DAC_PIN_SPACING
$(HASH)/2_3_pins: $(HASH)/2_2_macros FORCE
	$(call stage_hash,flow/pins.py flow/common.py,$(PIN_SETTINGS),$(HASH)/2_2_macros)
$(BUILD)/2_3_pins.odb: $(HASH)/2_3_pins $(BUILD)/2_2_macros.odb
	$(OPENROAD_PYTHON) flow/pins.py 2>&1 | tee $(LOGS)/2_3_pins.log

PDN_SETTINGS := PDN_STRAP_PITCH PDN_MACRO_STRAP_PITCH TOP_SUPPLY_LAYER
$(HASH)/2_4_pdn: $(HASH)/2_3_pins FORCE
	$(call stage_hash,flow/pdn.tcl flow/load.tcl,$(PDN_SETTINGS) SRAM_MASTERS,$(HASH)/2_3_pins)
$(BUILD)/2_4_pdn.odb: $(HASH)/2_4_pdn $(BUILD)/2_3_pins.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_4_pdn.log

floorplan: $(BUILD)/2_4_pdn.odb

# Placement
PLACE_SETTINGS := PLACE_DENSITY TIMING_DRIVEN FLOW_SDC
$(HASH)/3_1_global: $(HASH)/2_4_pdn FORCE
	$(call stage_hash,flow/global_place.tcl flow/load.tcl $(SDC_FILES),$(PLACE_SETTINGS),$(HASH)/2_4_pdn)
$(BUILD)/3_1_global.odb: $(HASH)/3_1_global $(BUILD)/2_4_pdn.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log

# Spare clusters join the netlist ahead of scan stitching, so that their flops are chained
SPARE_SETTINGS := SPARE_CLUSTER SPARE_REGION_GATE SPARE_TIED_HIGH SPARE_TIE_LOADS SPARE_REACH SPARE_EDGE_KEEPOUT MACRO_HALO
$(HASH)/3_1_spares: $(HASH)/3_1_global FORCE
	$(call stage_hash,flow/spares.py flow/common.py,$(SPARE_SETTINGS),$(HASH)/3_1_global)
$(BUILD)/3_1_spares.odb: $(HASH)/3_1_spares $(BUILD)/3_1_global.odb
	$(OPENROAD_PYTHON) flow/spares.py 2>&1 | tee $(LOGS)/3_1_spares.log

SCAN_SETTINGS := SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC
$(HASH)/3_2_scan: $(HASH)/3_1_spares FORCE
	$(call stage_hash,flow/scan_stitch.py flow/clone_registers.py flow/common.py,$(SCAN_SETTINGS) CLONE_FANOUT_LIMIT,$(HASH)/3_1_spares)
$(BUILD)/3_2_scan.odb: $(HASH)/3_2_scan $(BUILD)/3_1_spares.odb
	$(OPENROAD_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOGS)/3_2_scan.log

$(HASH)/3_3_repair: $(HASH)/3_2_scan FORCE
	$(call stage_hash,flow/repair.tcl flow/stage_balance.tcl flow/sample_stages.tcl flow/load.tcl $(SDC_FILES),FLOW_SDC STAGE_SETUP_MARGIN SYNTH_DONT_USE,$(HASH)/3_2_scan)
$(BUILD)/3_3_repair.odb: $(HASH)/3_3_repair $(BUILD)/3_2_scan.odb
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/3_3_repair.log

$(HASH)/3_4_place: $(HASH)/3_3_repair FORCE
	$(call stage_hash,flow/detail_place.tcl flow/load.tcl,,$(HASH)/3_3_repair)
$(BUILD)/3_4_place.odb: $(HASH)/3_4_place $(BUILD)/3_3_repair.odb
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_4_place.log

# Timing at placement: each corner and mode in its own session
TIMING_REPORTS := $(foreach c,slow fast,$(foreach m,func shift,$(BUILD)/reports/place_$(m)_$(c).txt))
$(HASH)/timing: $(HASH)/3_4_place FORCE
	$(call stage_hash,flow/timing.tcl flow/load.tcl $(SDC_FILES),FUNC_SDC SHIFT_SDC,$(HASH)/3_4_place)
$(BUILD)/reports/place_%.txt: $(HASH)/timing $(BUILD)/3_4_place.odb
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE_DB=$(BUILD)/3_4_place.odb \
	  $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_$*.log

timing: $(TIMING_REPORTS)
	@grep -h "^worst" $(TIMING_REPORTS)

place: $(BUILD)/3_4_place.odb timing check-floorplan

# Clock tree, with setup and hold repair at both corners
CTS_SETTINGS := FLOW_SDC STAGE_SETUP_MARGIN SRAM_CLOCK_ADVANCE CLOCK_SLEW_LIMIT CTS_ROOT_BUFFER CTS_BUFFERS CTS_SINK_BUFFER CLOCK_REBUILD_LIMIT CLOCK_REBUILD_SPAN CLOCK_REBUILD_GAP CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_BUFFER_DISTANCE REPAIR_DONT_USE HOLD_MARGIN TREE_CORNERS CLOCK_BALANCE_BUFFER CLOCK_BALANCE_DRIVER CLOCK_BALANCE_SPARE_DRIVER CLOCK_BALANCE_STEP CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_REACH CLOCK_BALANCE_PASSES
$(HASH)/4_1_cts: $(HASH)/3_4_place FORCE
	$(call stage_hash,flow/cts.tcl flow/stage_balance.tcl flow/sample_stages.tcl flow/clock_pins.tcl flow/clock_balance.tcl flow/clock_rebuild.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),$(CTS_SETTINGS),$(HASH)/3_4_place)
$(BUILD)/4_1_cts.odb: $(HASH)/4_1_cts $(BUILD)/3_4_place.odb
	CORNERS="$(TREE_CORNERS)" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

cts: $(BUILD)/4_1_cts.odb

# Routing: global route and repair, antennas, detailed route
GRT_SETTINGS := FLOW_SDC ROUTE_ADJUSTMENTS REPAIR_CAP_MARGIN REPAIR_SETUP_MARGIN REPAIR_DONT_USE HOLD_MARGIN TREE_CORNERS MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER
$(HASH)/5_1_grt: $(HASH)/4_1_cts FORCE
	$(call stage_hash,flow/global_route.tcl flow/clock_balance.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),$(GRT_SETTINGS),$(HASH)/4_1_cts)
$(BUILD)/5_1_grt.odb: $(HASH)/5_1_grt $(BUILD)/4_1_cts.odb
	CORNERS="$(TREE_CORNERS)" $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

ANTENNA_SETTINGS := ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN
$(HASH)/5_2_antenna: $(HASH)/5_1_grt FORCE
	$(call stage_hash,flow/antenna.tcl flow/load.tcl,$(ANTENNA_SETTINGS),$(HASH)/5_1_grt)
$(BUILD)/5_2_antenna.odb: $(HASH)/5_2_antenna $(BUILD)/5_1_grt.odb
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/5_2_antenna.log

$(HASH)/5_3_route: $(HASH)/5_2_antenna FORCE
	$(call stage_hash,flow/detail_route.tcl flow/route_rounds.tcl flow/load.tcl,ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS MAX_SIGNAL_LAYER RCX_RULES CORNER_CAPACITANCE,$(HASH)/5_2_antenna)
$(BUILD)/5_3_route.odb: $(HASH)/5_3_route $(BUILD)/5_2_antenna.odb
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_3_route.log

# ECO: the last repair on the routed database, with its extracted parasitics
ECO_SETTINGS := FLOW_SDC REPAIR_DONT_USE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_MACRO_CAP_LIMIT ECO_MACRO_BUFFER ECO_CLOCK_SLEW_LIMIT CTS_BUFFERS \
  ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS TREE_CORNERS CLOCK_BALANCE_BUFFER CLOCK_BALANCE_STEP CLOCK_BALANCE_TOLERANCE
$(HASH)/5_4_eco: $(HASH)/5_3_route FORCE
	$(call stage_hash,flow/eco.tcl flow/clock_pins.tcl flow/clock_balance.tcl flow/route_rounds.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),$(ECO_SETTINGS),$(HASH)/5_3_route)
$(BUILD)/5_4_eco.odb: $(HASH)/5_4_eco $(BUILD)/5_3_route.odb
	CORNERS="$(TREE_CORNERS)" $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log

eco: $(BUILD)/5_4_eco.odb

$(HASH)/5_5_fill: $(HASH)/5_4_eco FORCE
	$(call stage_hash,flow/fill.tcl flow/load.tcl,FILL_CELLS,$(HASH)/5_4_eco)
$(BUILD)/5_5_fill.odb: $(HASH)/5_5_fill $(BUILD)/5_4_eco.odb
	$(OPENROAD) flow/fill.tcl 2>&1 | tee $(LOGS)/5_5_fill.log

route: $(BUILD)/5_5_fill.odb

# Final database, DEF, netlists, abstract and SPEF
HANDOFF := $(BUILD)/handoff
$(HASH)/final: $(HASH)/5_5_fill FORCE
	$(call stage_hash,flow/final.tcl flow/load.tcl,RCX_RULES CORNER_CAPACITANCE,$(HASH)/5_5_fill)
$(BUILD)/final.odb: $(HASH)/final $(BUILD)/5_5_fill.odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
$(BUILD)/final.def $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_pg.v $(HANDOFF)/$(DESIGN_TOP).lef \
  $(HANDOFF)/$(DESIGN_TOP).spef: $(BUILD)/final.odb
	@test -f $@

# GDS from the final DEF and the kit's layouts
$(HASH)/gds: $(HASH)/final FORCE
	$(call stage_hash,flow/gds.py,PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF SRAM_MASTERS,$(HASH)/final)
$(BUILD)/final.gds: $(HASH)/gds $(BUILD)/final.def
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd out_file=$@ 2>&1 | tee $(LOGS)/6_gds.log

gds: $(BUILD)/final.gds

# Final timing and Liberty views, each mode and corner in a session of its own
VIEW_CORNERS := slow typ fast
FINAL_REPORTS := $(foreach c,$(VIEW_CORNERS),$(foreach m,func shift,$(BUILD)/reports/6_final_$(m)_$(c).txt))
$(HASH)/views: $(HASH)/final FORCE
	$(call stage_hash,flow/views.tcl flow/timing_model.tcl flow/load.tcl flow/report.tcl $(SDC_FILES),FUNC_SDC SHIFT_SDC,$(HASH)/final)
$(BUILD)/reports/6_final_%.txt: $(HASH)/views $(BUILD)/final.odb $(HANDOFF)/$(DESIGN_TOP).spef $(SRAM_TYP_VIEWS)
	MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/6_final_$*.log
	MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/6_model_$*.log

views: $(FINAL_REPORTS)
	@cat $(FINAL_REPORTS)

all: gds views

# Antenna figures of the signal pins, which the abstract writer leaves out: gate and diffusion areas from the
# cells on each port's net, metal and cut areas from the net's wiring
ANTENNA_LEF := $(HANDOFF)/$(DESIGN_TOP)_antenna.lef
LEF_ANTENNA = $(OPENROAD_PYTHON) scripts/lef_antenna.py --tech-lef $(TECH_LEF)
.PHONY: lef-antenna check-lef-antenna-selftest
$(ANTENNA_LEF): $(BUILD)/final.odb $(HANDOFF)/$(DESIGN_TOP).lef scripts/lef_antenna.py
	$(LEF_ANTENNA) --db $< --lef $(HANDOFF)/$(DESIGN_TOP).lef --out $@ 2>&1 | tee $(LOGS)/lef_antenna.log

lef-antenna: $(ANTENNA_LEF)

# The annotation must fail on a LEF pin that the block lacks, a port without a net, a cell without antenna
# data, a routed port net without its wires and side-area rules in the kit, and pass on the hand-off LEF
SELFTEST_ANTENNA := $(BUILD)/selftest_antenna
check-lef-antenna-selftest: $(BUILD)/final.odb $(HANDOFF)/$(DESIGN_TOP).lef
	$(OPENROAD_PYTHON) tests/cases/lef_antenna_damage.py $(HANDOFF)/$(DESIGN_TOP).lef $< $(TECH_LEF) \
	  $(SELFTEST_ANTENNA) > $(LOGS)/selftest_antenna_damage.log 2>&1
	@if $(LEF_ANTENNA) --db $< --lef $(SELFTEST_ANTENNA)/extra_pin.lef --out $(SELFTEST_ANTENNA)/extra_pin_antenna.lef \
	  > $(LOGS)/selftest_antenna_pin.log 2>&1; then echo "selftest: the extra LEF pin was not found"; exit 1; fi
	@grep -F "FAIL pin req_data[64]: the LEF pin has no block terminal" $(LOGS)/selftest_antenna_pin.log
	@if $(LEF_ANTENNA) --db $(SELFTEST_ANTENNA)/damaged.odb --lef $(HANDOFF)/$(DESIGN_TOP).lef \
	  --out $(SELFTEST_ANTENNA)/damaged_antenna.lef > $(LOGS)/selftest_antenna_db.log 2>&1; then \
	  echo "selftest: the damaged database was not found"; exit 1; fi
	@grep -F "FAIL pin req_valid: the terminal has no net" $(LOGS)/selftest_antenna_db.log
	@grep -E "^FAIL pin rst_n: .* no gate or diffusion area" $(LOGS)/selftest_antenna_db.log
	@grep -E "^FAIL pin dac_q0\[5\]: .* no routed wiring" $(LOGS)/selftest_antenna_db.log
	@if $(OPENROAD_PYTHON) scripts/lef_antenna.py --tech-lef $(SELFTEST_ANTENNA)/side_area_tech.lef --db $< \
	  --lef $(HANDOFF)/$(DESIGN_TOP).lef --out $(SELFTEST_ANTENNA)/side_area_antenna.lef \
	  > $(LOGS)/selftest_antenna_tech.log 2>&1; then echo "selftest: the side-area rule was not found"; exit 1; fi
	@grep -E "^FAIL tech lef: side-area antenna rules.* ANTENNACUMSIDEAREARATIO in layer Metal2" \
	  $(LOGS)/selftest_antenna_tech.log
	$(LEF_ANTENNA) --db $< --lef $(HANDOFF)/$(DESIGN_TOP).lef --out $(SELFTEST_ANTENNA)/good_antenna.lef \
	  > $(LOGS)/selftest_antenna_good.log 2>&1
	@grep "^PASS lef antenna" $(LOGS)/selftest_antenna_good.log
	@echo "selftest: the five bad inputs were found and the hand-off LEF passed"

# Hand-off views in one folder, with a manifest of checksums and the commit that built them
RELEASE_DIR := $(BUILD)/release
handoff: all $(ANTENNA_LEF)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	cp $(BUILD)/final.gds $(RELEASE_DIR)/$(DESIGN_TOP).gds
	cp $(ANTENNA_LEF) $(RELEASE_DIR)/$(DESIGN_TOP).lef
	$(SPARE_CHECK) --db $(BUILD)/final.odb --list $(RELEASE_DIR)/$(DESIGN_TOP)_spares.tsv 2>&1 | tee $(LOGS)/spares.log
	cp $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_pg.v $(RELEASE_DIR)/
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/final_$$corner.spef $(RELEASE_DIR)/$(DESIGN_TOP)_$$corner.spef; done
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	  cp $(HANDOFF)/$(DESIGN_TOP)_$${mode}_$$corner.lib $(HANDOFF)/$(DESIGN_TOP)_$${mode}_$$corner.sdc $(RELEASE_DIR)/; done; done
	{ echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes')"; \
	  cd $(RELEASE_DIR) && sha256sum $$(ls | grep -v '^MANIFEST$$'); } > $(RELEASE_DIR)/MANIFEST
	@cat $(RELEASE_DIR)/MANIFEST

# Feed points for the IR-drop check: signoff's [power] table, from the grid stage's TopMetal1 straps.
# check-power-feeds fails when the committed table differs from what the grid gives now.
POWER_FEEDS := signoff/power_feeds.toml
power-feeds: $(BUILD)/2_4_pdn.odb
	STAGE_DB=$< OUT=$(POWER_FEEDS) $(OPENROAD_PYTHON) flow/power_feeds.py

check-power-feeds: $(BUILD)/2_4_pdn.odb
	STAGE_DB=$< OUT=$(BUILD)/power_feeds.toml $(OPENROAD_PYTHON) flow/power_feeds.py
	diff -u $(POWER_FEEDS) $(BUILD)/power_feeds.toml && echo "PASS power feeds match the grid"

# The comparison must fail on a table with one point moved
check-power-feeds-selftest: $(BUILD)/2_4_pdn.odb
	STAGE_DB=$< OUT=$(BUILD)/power_feeds_moved.toml $(OPENROAD_PYTHON) flow/power_feeds.py
	sed -i '0,/75.00\]/s//76.00]/' $(BUILD)/power_feeds_moved.toml
	@if $(MAKE) -s check-power-feeds POWER_FEEDS=$(BUILD)/power_feeds_moved.toml > $(LOGS)/selftest_feeds.log 2>&1; then \
	  echo "selftest: the moved point was not found"; exit 1; fi
	@grep -E "^[-+] .*76.00\]" $(LOGS)/selftest_feeds.log
	@echo "selftest: the moved point was found"

# Layout picture of the routed block, with each unit where the final database places its cells.
# Qt draws text only inside a GUI application, so KLayout runs with -z on Qt's offscreen platform.
ROUTED_PICTURE ?= runs/routed.png
ROUTED_UNITS ?= $(BUILD)/routed_units.tsv
picture-routed: $(BUILD)/final.gds $(BUILD)/final.odb
	STAGE_DB=$(BUILD)/final.odb PICTURE_UNITS=$(ROUTED_UNITS) $(OPENROAD_PYTHON) flow/picture_units.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_routed.py -rd gds_file=$(BUILD)/final.gds \
	  -rd units_file=$(ROUTED_UNITS) -rd png_file=$(ROUTED_PICTURE)

# Sign-off: everything from a clean build folder, the installed command, then the project's own targets.
# scripts/targets.mk provides check-targets; without it the hook fails, so that a missing check is not
# taken for a passed one.
SIGNOFF_JOBS ?= 8
-include scripts/targets.mk
signoff:
	$(MAKE) clean-flow
	$(MAKE) handoff
	$(MAKE) signoff-run

signoff-run:
	status=0; signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN_TOP) || status=1; \
	  $(MAKE) check-targets || status=1; exit $$status

ifeq ($(wildcard scripts/targets.mk),)
check-targets:
	@echo "FAIL check-targets: scripts/targets.mk is missing"; exit 1
endif

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/3_4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $< --settings flow/settings.mk --stage placed 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on settings with the south macros in the wrong orientation, and on a database
# with the state table moved off its corner
check-floorplan-selftest: $(BUILD)/3_4_place.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $< --settings flow/settings.mk \
	  --settings tests/cases/floorplan_wrong_orientation.mk > $(LOGS)/selftest_orientation.log 2>&1; then \
	  echo "selftest: the wrong orientation was not found"; exit 1; fi
	@grep "^FAIL macro south-west orientation" $(LOGS)/selftest_orientation.log
	@grep "^FAIL macro south-east orientation" $(LOGS)/selftest_orientation.log
	$(OPENROAD_PYTHON) tests/cases/move_macro.py $< $(BUILD)/selftest_moved.odb > $(LOGS)/selftest_move.log 2>&1
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(BUILD)/selftest_moved.odb --settings flow/settings.mk \
	  > $(LOGS)/selftest_moved.log 2>&1; then echo "selftest: the moved macro was not found"; exit 1; fi
	@grep "^FAIL macro south-west:" $(LOGS)/selftest_moved.log
	@echo "selftest: both bad inputs were found"

# CI: through global placement and scan stitching, then the constraint, supply and floorplan checks
ci-check: $(BUILD)/3_2_scan.odb
	for mode in func shift; do \
	  MODE=$$mode STAGE_DB=$< $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check_$$mode.log; \
	  if grep -E "\[WARNING STA-[0-9]+\].*not found" $(LOGS)/ci_check_$$mode.log; then \
	    echo "FAIL sdc $$mode: names that match nothing"; exit 1; fi; \
	done
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $< --settings flow/settings.mk --stage global 2>&1 | tee $(LOGS)/ci_floorplan.log

ci-flow: ci-check

# The CI check must stop on a constraint that names nothing
ci-check-selftest: $(BUILD)/3_2_scan.odb
	@if MODE=func FUNC_SDC="$(FUNC_SDC) tests/cases/unmatched_port.sdc" STAGE_DB=$< $(OPENROAD) flow/ci_check.tcl \
	  > $(LOGS)/selftest_unmatched.log 2>&1 && ! grep -E "\[WARNING STA-[0-9]+\].*not found" $(LOGS)/selftest_unmatched.log; then \
	  echo "selftest: the unmatched port was not found"; exit 1; fi
	@grep -E "\[WARNING STA-[0-9]+\].*not found" $(LOGS)/selftest_unmatched.log
	@echo "selftest: the unmatched port was found"

# Reset of the registers in front of the SRAMs, on the RTL
.PHONY: check-memory-reset-rtl
check-memory-reset-rtl:
	@mkdir -p build/memory_reset
	set -o pipefail; TARGETS_DIR=build/memory_reset bash scripts/memory_reset.sh rtl 2>&1 | tee build/memory_reset/rtl.log

# How much later than u_reset_sync.memory_run the core reset's clear reaches the registers in front
# of the SRAMs, timed on the routed database with clear arcs. A report, with no limit.
.PHONY: reset-race
reset-race: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/reset_race
	set -o pipefail; MEMORY_RESET_VERBOSE=1 TARGETS_DIR=$(BUILD)/reset_race bash scripts/memory_reset.sh $(HANDOFF)/$(DESIGN_TOP).v \
	  > $(BUILD)/reset_race/registers.log
	grep '^  ' $(BUILD)/reset_race/registers.log | grep -v 'u_reset_sync.memory_run' | sed 's/^  //; s/ (.*//' | sort -u \
	  > $(BUILD)/reset_race/registers.txt
	for corner in fast slow; do \
	  MODE=func CORNER=$$corner STAGE_DB=$(BUILD)/final.odb RACE_SPEF=$(BUILD)/final_$$corner.spef \
	    RACE_REGISTERS=$(BUILD)/reset_race/registers.txt $(OPENROAD) scripts/reset_race.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/reset_race/race.log | grep '^RACE'

# The database that CI places, for signoff's early run
print-placed-odb:
	@echo $(BUILD)/3_2_scan.odb

ci:
	bash scripts/ci.sh

# Layout picture of the placed block
picture: $(BUILD)/3_4_place.odb
	STAGE_DB=$< PICTURE_BOXES=$(BUILD)/placed_boxes.tsv $(OPENROAD_PYTHON) flow/picture_boxes.py
	klayout -zz -r flow/picture.py -rd boxes_file=$(BUILD)/placed_boxes.tsv -rd png_file=runs/placed.png

clean-flow:
	rm -rf $(BUILD)

# Metal-only ECOs on a release database
include scripts/eco.mk
