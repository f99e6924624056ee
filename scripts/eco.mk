# Metal-only ECOs on a released, routed database

ECO_DIR ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO_DIR)))
RELEASE_BUILD ?= build/flow
ECO_BUILD ?= build/eco/$(ECO_NAME)
ECO_LOGS = $(ECO_BUILD)/logs
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PATCHED = $(ECO_BUILD)/rtl/.patched
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# The changed nets route on Metal2 and Metal3 unless this is raised, so that the masks above stay
ECO_TOP_LAYER ?= Metal3
ECO_ENV = BUILD=$(ECO_BUILD) ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_TOP_LAYER=$(ECO_TOP_LAYER)

# The ECO's rules would replace the flow's own on a shared folder, so the ECO build stands apart
ifneq ($(filter $(abspath $(ECO_BUILD)),$(abspath $(BUILD) $(RELEASE_BUILD))),)
$(error ECO_BUILD $(ECO_BUILD) is the flow's or the release's build folder)
endif

.PHONY: eco-check-dir eco-metal eco-synth eco-change eco-record eco-test eco-metal-selftest eco-layers-selftest eco-signoff

eco-check-dir:
	@test -n "$(ECO_DIR)" || { echo "FAIL eco: ECO_DIR is not set"; exit 1; }
	@test -f $(ECO_DIR)/rtl.patch || { echo "FAIL eco: $(ECO_DIR)/rtl.patch is missing"; exit 1; }
	@test -f $(ECO_DIR)/change.py || { echo "FAIL eco: $(ECO_DIR)/change.py is missing"; exit 1; }
	@test "$$(realpath -m $(ECO_BUILD))" != "$$(realpath -m $(RELEASE_BUILD))" || \
	  { echo "FAIL eco: ECO_BUILD is the release build"; exit 1; }

# Patched copy of the RTL, with a design.json that names it
$(ECO_PATCHED): $(ECO_DIR)/rtl.patch $(ECO_SOURCES) design.json | eco-check-dir
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_LOGS)
	cp -r rtl design.json $(ECO_BUILD)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_DIR)/rtl.patch | tee $(ECO_LOGS)/patch.log
	python3 scripts/eco_design.py design.json $(ECO_BUILD) > $(ECO_DESIGN).new
	mv $(ECO_DESIGN).new $(ECO_DESIGN)
	touch $@

# Synthesis of the patched copy by the flow's own script, for sign-off's equivalence check
$(ECO_BUILD)/synth.v: $(ECO_PATCHED) flow/synth.tcl flow/abc_delay.script
	SYNTH_DIR=$(ECO_BUILD) \
	  DESIGN_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')" \
	  DESIGN_INCLUDES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["inc"]))')" \
	  yosys -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(ECO_BUILD)/synth_cells.txt

eco-synth: $(ECO_BUILD)/synth.v

# The change script on a copy of the release database. The stage stops before routing when the
# script adds, removes, moves or resizes a cell.
$(ECO_BUILD)/eco_changed.odb: $(RELEASE_BUILD)/final.odb $(ECO_DIR)/change.py flow/eco_metal.py flow/eco_metal_lib.py \
  signoff/spares_shift.sdc | eco-check-dir
	mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	cp $(RELEASE_BUILD)/final.odb $(ECO_BUILD)/release.odb
	$(ECO_ENV) ECO_SCRIPT=$(ECO_DIR)/change.py $(OPENROAD_PYTHON) flow/eco_metal.py 2>&1 | tee $(ECO_LOGS)/eco_change.log

eco-change: $(ECO_BUILD)/eco_changed.odb

# The changed nets routed again in a scratch session, in metal only, and copied into the database
$(ECO_BUILD)/eco_routed_scratch.odb: $(ECO_BUILD)/eco_changed.odb flow/eco_metal_route.py
	$(ECO_ENV) $(OPENROAD_PYTHON) flow/eco_metal_route.py 2>&1 | tee $(ECO_LOGS)/eco_route.log

$(ECO_BUILD)/5_5_fill.odb: $(ECO_BUILD)/eco_routed_scratch.odb flow/eco_metal_splice.py
	$(ECO_ENV) $(OPENROAD_PYTHON) flow/eco_metal_splice.py 2>&1 | tee $(ECO_LOGS)/eco_splice.log

# Final database, netlists, SPEF and GDS by the flow's own scripts
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/5_5_fill.odb flow/final.tcl $(SRAM_SLOW_VIEWS)
	BUILD=$(ECO_BUILD) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out_file=$@ 2>&1 | tee $(ECO_LOGS)/6_gds.log

eco-metal: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.gds

# The ECO's own RTL test passes on the patched copy and fails on the released RTL
eco-test: $(ECO_PATCHED)
	bash scripts/eco_test.sh $(ECO_DIR) $(ECO_DESIGN) $(ECO_BUILD)/test/patched 2>&1 | tee $(ECO_LOGS)/test_patched.log
	@if bash scripts/eco_test.sh $(ECO_DIR) design.json $(ECO_BUILD)/test/released > $(ECO_LOGS)/test_released.log 2>&1; then \
	  echo "FAIL eco test $(ECO_NAME): the test passes on the released RTL too"; exit 1; fi
	@grep -E '^DRILL FAIL [0-9.]+ ns:' $(ECO_LOGS)/test_released.log
	@echo "PASS eco test $(ECO_NAME): passes on the patched RTL and fails on the released RTL"

# The change stage must refuse a script that resizes, adds or moves a cell, before any routing
ECO_SELFTEST := build/eco/selftest
ECO_BAD_CASES := eco_bad_resize eco_bad_add eco_bad_move
eco-metal-selftest: $(RELEASE_BUILD)/final.odb
	@for bad in $(ECO_BAD_CASES); do \
	  rm -rf $(ECO_SELFTEST)/$$bad; mkdir -p $(ECO_SELFTEST)/$$bad; \
	  cp $(RELEASE_BUILD)/final.odb $(ECO_SELFTEST)/$$bad/release.odb; \
	  if BUILD=$(ECO_SELFTEST)/$$bad ECO_NETS=$(ECO_SELFTEST)/$$bad/eco_nets.txt ECO_SCRIPT=tests/cases/$$bad/change.py \
	    $(OPENROAD_PYTHON) flow/eco_metal.py > $(ECO_SELFTEST)/$$bad/eco_change.log 2>&1; then \
	    echo "selftest: $$bad was not refused"; exit 1; fi; \
	  if [ -e $(ECO_SELFTEST)/$$bad/eco_changed.odb ]; then echo "selftest: $$bad wrote a database"; exit 1; fi; \
	  rm $(ECO_SELFTEST)/$$bad/release.odb; \
	done
	@grep -E "^FAIL eco eco_bad_resize: instance .+ changed: master sg13g2_nand2_1 -> sg13g2_nand2_2$$" \
	  $(ECO_SELFTEST)/eco_bad_resize/eco_change.log
	@grep -E "^FAIL eco eco_bad_add: instance eco_bad_diode \(sg13g2_antennanp\) was added$$" \
	  $(ECO_SELFTEST)/eco_bad_add/eco_change.log
	@grep -E "^FAIL eco eco_bad_move: instance .+ changed: x [0-9]+ -> [0-9]+$$" \
	  $(ECO_SELFTEST)/eco_bad_move/eco_change.log
	@echo "selftest: the resized, added and moved cells were refused before routing"

# The mask comparison must find one Metal4 rectangle added to the release GDS, and nothing else
eco-layers-selftest: $(RELEASE_BUILD)/final.gds
	@mkdir -p $(ECO_SELFTEST)
	klayout -zz -r tests/cases/eco_layers_damage.py -rd gds_file=$< -rd out_file=$(ECO_SELFTEST)/metal4_added.gds \
	  > $(ECO_SELFTEST)/layers_damage.log 2>&1
	klayout -zz -r scripts/eco_layers.py -rd release=$< -rd eco=$(ECO_SELFTEST)/metal4_added.gds \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out_file=$(ECO_SELFTEST)/layers.tsv > $(ECO_SELFTEST)/layers.log 2>&1
	@grep -E "^Metal4\s+50/0\s+changed" $(ECO_SELFTEST)/layers.log
	@if [ "$$(grep -c ' changed ' $(ECO_SELFTEST)/layers.log)" != 1 ]; then \
	  echo "selftest: other layers than Metal4 were reported changed"; exit 1; fi
	@echo "selftest: the added Metal4 rectangle was found, and only it"

# Record of the ECO against the release: masks, nets, spares and the two sign-off reports
RELEASE_REPORT ?= build/signoff/dds_line/report.json
ECO_REPORT ?= build/signoff/$(ECO_NAME)/report.json
eco-record: $(ECO_BUILD)/final.gds
	klayout -zz -r scripts/eco_layers.py -rd release=$(RELEASE_BUILD)/final.gds -rd eco=$(ECO_BUILD)/final.gds \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out_file=$(ECO_BUILD)/layers.tsv 2>&1 | tee $(ECO_LOGS)/eco_layers.log
	python3 scripts/eco_record.py --eco-build $(ECO_BUILD) --layers $(ECO_BUILD)/layers.tsv \
	  --release-report $(RELEASE_REPORT) --eco-report $(ECO_REPORT) --out $(ECO_BUILD)/eco_record.txt

# The ECO's own sign-off, on the release's limits. Coverage and mutants judge the RTL's tests, not the
# change, and are left out.
ECO_SIGNOFF_GROUPS := lock design bench gatesim size equiv rtl structure crossings frozen placement macros grid routing \
  antenna power ir drc lvs corners parasitics slack clocks electrical sdc constrained exceptions rebuilt levels goals faults record
comma := ,
ECO_SIGNOFF_CHECKS = $(subst $(eval) ,$(comma),$(strip $(ECO_SIGNOFF_GROUPS)))
ECO_SIGNOFF_JOBS ?= 4
eco-signoff: eco-metal
	signoff run signoff/dds_line_eco.toml -D eco=$(ECO_NAME) -D eco_dir=$(ECO_DIR) -j $(ECO_SIGNOFF_JOBS) \
	  --only $(ECO_SIGNOFF_CHECKS) --record 2>&1 | tee $(ECO_LOGS)/signoff.log
