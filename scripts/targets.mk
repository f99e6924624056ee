# Checks of the targets that sign-off does not measure

TARGETS_DIR ?= build/targets
TARGETS_FLOW_DIR ?= build/flow
TARGETS_THREADS ?= 4

# Inputs. Until the flow writes its final database, the checks run on the placed one, and
# the timing and power checks then estimate parasitics from placement. On the final database
# they read sign-off's extracted parasitics of their corner, else the flow's nominal SPEF.
TARGETS_DB ?= $(firstword $(wildcard $(TARGETS_FLOW_DIR)/final.odb) $(TARGETS_FLOW_DIR)/3_4_place.odb)
TARGETS_NETLIST ?= $(firstword $(wildcard $(TARGETS_FLOW_DIR)/handoff/dds_line.v) $(TARGETS_DB))
TARGETS_SDC ?= $(or $(wildcard constraints/dds_line.func.sdc),$(FUNC_SDC))
SIGNOFF_PARASITICS ?= build/signoff/dds_line/parasitics
FLOW_SPEF ?= $(wildcard $(TARGETS_FLOW_DIR)/handoff/dds_line.spef)
TARGETS_SPEF_SLOW ?= $(if $(filter %/final.odb,$(TARGETS_DB)),$(firstword $(wildcard $(SIGNOFF_PARASITICS)/*slow*.spef) $(FLOW_SPEF)))
TARGETS_SPEF_TYP ?= $(if $(filter %/final.odb,$(TARGETS_DB)),$(firstword $(wildcard $(SIGNOFF_PARASITICS)/*typ*.spef) $(FLOW_SPEF)))

# The specification's limits
IDLE_POWER_LIMIT_PCT ?= 15
# Idle standard-cell power of release 1.1, 10% below release 1.0's 7.69 mW
IDLE_POWER_LIMIT_MW ?= 6.9
STAGE_SPREAD_LIMIT_NS ?= 1.5
SAMPLE_FANOUT_LIMIT ?= 24

# Kit views. Power is taken at the typical corner, as sign-off takes it.
TARGETS_PDK ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
TARGETS_TYP_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
TARGETS_OPENROAD := openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit
TARGETS_KIT_ENV := TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(SRAM_LEF)" TARGETS_PDK=$(TARGETS_PDK)

TARGET_CHECKS := check-idle-power check-stage-spread check-sample-fanout check-reset-x check-scan-shift check-clock-tree \
  check-long-run check-spares check-memory-reset
TARGET_SELFTESTS := $(patsubst check-%,selftest-%,$(TARGET_CHECKS))
.PHONY: check-targets selftest-targets $(TARGET_CHECKS) $(TARGET_SELFTESTS)

check-idle-power:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; python3 scripts/idle_power.py --out-dir $(TARGETS_DIR) --threads $(TARGETS_THREADS) \
	  --db $(TARGETS_DB) $(if $(TARGETS_SPEF_TYP),--spef $(TARGETS_SPEF_TYP)) --sdc $(TARGETS_SDC) \
	  --liberty $(TARGETS_TYP_LIBERTY) --model-liberty $(firstword $(TARGETS_TYP_LIBERTY)) \
	  --sram-models $(TARGETS_PDK)/sg13g2_sram/verilog --platform-dir $(PLATFORM_DIR) \
	  --signal-layers $(MIN_SIGNAL_LAYER)-$(MAX_SIGNAL_LAYER) --limit-pct $(IDLE_POWER_LIMIT_PCT) \
	  --limit-mw $(IDLE_POWER_LIMIT_MW) 2>&1 | tee $(TARGETS_DIR)/idle_power.log

# Power of both windows by group, unit and kind, from the setup and activity that check-idle-power
# left in the same TARGETS_DIR
POWER_SPLIT_DIR ?= $(TARGETS_DIR)/power_split
.PHONY: power-split selftest-power-split

power-split:
	@mkdir -p $(POWER_SPLIT_DIR)
	set -o pipefail; POWER_DIR=$(TARGETS_DIR)/power POWER_SPLIT_DIR=$(POWER_SPLIT_DIR) \
	  $(TARGETS_OPENROAD) scripts/power_split.tcl 2>&1 | tee $(POWER_SPLIT_DIR)/power_split.log

check-stage-spread: $(SRAM_SLOW_VIEWS)
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; TARGETS_DIR=$(TARGETS_DIR) TARGETS_DB=$(TARGETS_DB) TARGETS_SPEF=$(TARGETS_SPEF_SLOW) \
	  TARGETS_SDC="$(TARGETS_SDC)" STAGE_SPREAD_LIMIT=$(STAGE_SPREAD_LIMIT_NS) \
	  $(TARGETS_OPENROAD) scripts/stage_spread.tcl 2>&1 | tee $(TARGETS_DIR)/stage_spread.log

check-sample-fanout:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; TARGETS_DIR=$(TARGETS_DIR) TARGETS_DB=$(TARGETS_DB) SAMPLE_FANOUT_LIMIT=$(SAMPLE_FANOUT_LIMIT) \
	  $(TARGETS_OPENROAD) scripts/sample_fanout.tcl 2>&1 | tee $(TARGETS_DIR)/sample_fanout.log

check-reset-x:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; TARGETS_DIR=$(TARGETS_DIR) $(TARGETS_KIT_ENV) \
	  bash scripts/reset_xcheck.sh $(TARGETS_NETLIST) 2>&1 | tee $(TARGETS_DIR)/reset_x.log

# No asynchronously cleared register may drive an SRAM pin
check-memory-reset:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; TARGETS_DIR=$(TARGETS_DIR) bash scripts/memory_reset.sh $(TARGETS_NETLIST) 2>&1 | \
	  tee $(TARGETS_DIR)/memory_reset.log

check-scan-shift:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; TARGETS_DIR=$(TARGETS_DIR) $(TARGETS_KIT_ENV) \
	  bash scripts/scan_shift.sh $(TARGETS_NETLIST) 2>&1 | tee $(TARGETS_DIR)/scan_shift.log

# Clock tree by branch on sign-off's parasitics. Every mode and corner runs in an OpenROAD session of
# its own with one thread, TARGETS_THREADS sessions at a time.
CLOCK_TREE_DIR = $(TARGETS_DIR)/clock_tree
CLOCK_TREE_SESSIONS ?= func_slow func_typ func_fast shift_slow shift_typ shift_fast
CLOCK_TREE_RUNS = $(addprefix clock-tree-,$(CLOCK_TREE_SESSIONS))
CLOCK_TREE_SDC_func = $(FUNC_SDC) signoff/spares_func.sdc
CLOCK_TREE_SDC_shift = $(SHIFT_SDC) signoff/spares_shift.sdc
CLOCK_TREE_PVT_slow := slow_1p08V_125C
CLOCK_TREE_PVT_typ := typ_1p20V_25C
CLOCK_TREE_PVT_fast := fast_1p32V_m40C
CLOCK_TREE_LIBERTY_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CLOCK_TREE_PVT_slow).lib $(SRAM_SLOW_VIEWS)
CLOCK_TREE_LIBERTY_typ = $(TARGETS_TYP_LIBERTY)
CLOCK_TREE_LIBERTY_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CLOCK_TREE_PVT_fast).lib $(SRAM_FAST_VIEWS)
.PHONY: $(CLOCK_TREE_RUNS)

$(CLOCK_TREE_RUNS): clock-tree-%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  rm -f $(CLOCK_TREE_DIR)/$*.txt; echo "clock tree $$mode $$corner: $(CLOCK_TREE_DIR)/$*.log"; \
	  CLOCK_TREE_MODE=$$mode CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DB=$(TARGETS_DB) \
	  CLOCK_TREE_SPEF=$(SIGNOFF_PARASITICS)/$(CLOCK_TREE_PVT_$(word 2,$(subst _, ,$*))).spef \
	  CLOCK_TREE_LIBERTY="$(CLOCK_TREE_LIBERTY_$(word 2,$(subst _, ,$*)))" \
	  CLOCK_TREE_SDC="$(CLOCK_TREE_SDC_$(word 1,$(subst _, ,$*)))" CLOCK_TREE_OUT=$(CLOCK_TREE_DIR)/$*.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/$*.log 2>&1

# A session passes only with its PASS line and its table. The summary gives the registers' insertion
# delay and skew and the SRAM clock pins' arrivals of every session, nominal and in ns, and fails where
# a clock's register skew is over release 1.0's figure at that corner, the bound that the project keeps.
CLOCK_SKEW_LIMITS ?= slow=0.48 typ=0.30 fast=0.21

check-clock-tree: $(SRAM_SLOW_VIEWS) $(SRAM_FAST_VIEWS)
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(session).txt $(CLOCK_TREE_DIR)/$(session).log)
	-@$(MAKE) --no-print-directory -k -j $(TARGETS_THREADS) $(CLOCK_TREE_RUNS)
	@set -o pipefail; awk -v dir=$(CLOCK_TREE_DIR) -v sessions="$(CLOCK_TREE_SESSIONS)" -v limits="$(CLOCK_SKEW_LIMITS)" 'BEGIN { \
	  count = split(sessions, session, " "); \
	  pairs = split(limits, pair, " "); \
	  for (i = 1; i <= pairs; i++) { split(pair[i], kv, "="); limit[kv[1]] = kv[2] } \
	  for (i = 1; i <= count; i++) { \
	    split(session[i], part, "_"); result = "no result"; \
	    file = dir "/" session[i] ".log"; \
	    while ((getline line < file) > 0) if (line ~ /^(PASS|FAIL) clock tree/) result = line; \
	    close(file); \
	    if (result !~ /^PASS/) { sub(/^FAIL clock tree: /, "", result); failed = failed " " session[i] " (" result ")"; continue } \
	    file = dir "/" session[i] ".txt"; rows = 0; \
	    while ((getline line < file) > 0) { \
	      split(line, field, " "); \
	      if (field[2] == "registers") { \
	        rows++; registers = registers sprintf("%-6s %-6s %-5s %6d %7.3f %7.3f %7.3f %7.3f\n", \
	          part[1], part[2], field[1], field[3], field[5], field[6], field[7], field[8]); \
	        if (field[8] + 0 > worst[field[1]] + 0) { worst[field[1]] = field[8]; at[field[1]] = part[1] " " part[2] } \
	        if (!(part[2] in limit)) over = over " " session[i] " " field[1] " (no skew limit for " part[2] ")"; \
	        else if (field[8] + 0 > limit[part[2]] + 0) over = over " " session[i] " " field[1] " " field[8] " > " limit[part[2]]; \
	      } else if (field[1] == "sram") { \
	        pin = field[2]; gsub(/\\/, "", pin); sub(/\..*/, "", pin); \
	        if (!(pin in column)) { column[pin] = ++columns; name[columns] = pin } \
	        arrival[session[i], column[pin]] = field[3]; \
	      } \
	    } \
	    close(file); \
	    if (rows != 2) failed = failed " " session[i] " (no register rows in " file ")"; \
	  } \
	  print "Register clock insertion delay and skew (ns, nominal)"; \
	  printf "%-6s %-6s %-5s %6s %7s %7s %7s %7s\n", "mode", "corner", "clock", "sinks", "min", "mean", "max", "skew"; \
	  printf "%s", registers; \
	  print ""; print "SRAM clock pin arrival (ns, nominal)"; \
	  printf "%-6s %-6s", "mode", "corner"; for (c = 1; c <= columns; c++) printf " %16s", name[c]; print ""; \
	  for (i = 1; i <= count; i++) { \
	    if (!((session[i], 1) in arrival)) continue; \
	    split(session[i], part, "_"); printf "%-6s %-6s", part[1], part[2]; \
	    for (c = 1; c <= columns; c++) printf " %16s", arrival[session[i], c]; print ""; \
	  } \
	  print ""; \
	  if (failed != "") { print "FAIL clock tree:" failed; exit 1 } \
	  if (over != "") { print "FAIL clock tree: register skew over its limit (ns):" over; exit 1 } \
	  printf "PASS clock tree: %d sessions, register skew at most %s ns on clk (%s) and %s ns on hclk (%s), limits %s\n", \
	    count, worst["clk"], at["clk"], worst["hclk"], at["hclk"], limits; \
	}' 2>&1 | tee $(TARGETS_DIR)/clock_tree.log

# RTL runs of the testbench across the timebase wrap and 2^23, and up to the top of LATE_COUNT,
# every cycle against the model. Each case runs in a process of its own, TARGETS_THREADS at a time.
LONG_RUN_CASES ?= timebase_wrap slot_replay timebase_half late_saturation
LONG_RUN_SECONDS ?= 600

check-long-run:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; LONG_RUN_DIR=$(TARGETS_DIR)/long_run LONG_RUN_THREADS=$(TARGETS_THREADS) \
	  LONG_RUN_SECONDS=$(LONG_RUN_SECONDS) bash scripts/long_run.sh $(LONG_RUN_CASES) 2>&1 | tee $(TARGETS_DIR)/long_run.log

# Spare clusters: at least 1.5% of release 1.1's cell area of 701,177 um2, every cell within 150 um of
# a cluster, and a cluster in each unit's region
SPARE_MIN_AREA_UM2 ?= 10518
SPARE_REACH_LIMIT_UM ?= 150
SPARE_CHECK = openroad -python -no_splash -threads 1 scripts/check_spares.py --regions "$(SPARE_REGIONS)" \
  --min-area $(SPARE_MIN_AREA_UM2) --reach $(SPARE_REACH_LIMIT_UM) --halo $(MACRO_HALO) --edge $(SPARE_EDGE_KEEPOUT)

check-spares:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; $(SPARE_CHECK) --db $(TARGETS_DB) --list $(TARGETS_DIR)/spares.tsv 2>&1 | tee $(TARGETS_DIR)/spares.log

# The spare check must fail on a resized spare, a spare output in use and a cluster in a macro halo
selftest-spares:
	@rm -rf $(SELFTEST_DIR)/spares && mkdir -p $(SELFTEST_DIR)/spares
	openroad -python -no_splash -threads 1 tests/cases/spares_damage.py $(TARGETS_DB) $(SELFTEST_DIR)/spares \
	  > $(SELFTEST_DIR)/spares/damage.log 2>&1
	@for damage in resized output_used moved far; do \
	  if $(SPARE_CHECK) --db $(SELFTEST_DIR)/spares/$$damage.odb > $(SELFTEST_DIR)/spares/$$damage.log 2>&1; then \
	    echo "selftest: the $$damage database passed"; exit 1; fi; done
	@grep -E '^FAIL cluster [a-z_0-9]+ cells: .*nand0 is sg13g2_nand2_2' $(SELFTEST_DIR)/spares/resized.log
	@grep -E '^FAIL cluster [a-z_0-9]+ connections: .*inv0/Y drives ' $(SELFTEST_DIR)/spares/output_used.log
	@grep -E '^FAIL keep-outs: .*in a macro halo' $(SELFTEST_DIR)/spares/moved.log
	@grep -E '^FAIL reach: [0-9]+ logic cells .* farthest [0-9.]+ um from a cluster \(_[0-9]+_\)' $(SELFTEST_DIR)/spares/far.log
	@echo "selftest: the four damaged databases failed"

# Every check runs, and the run fails if any of them fails
check-targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	grep -h -E '^(PASS|FAIL) ' $(foreach log,idle_power stage_spread sample_fanout reset_x scan_shift clock_tree long_run spares,$(TARGETS_DIR)/$(log).log) || true; \
	if [ -n "$$failed" ]; then echo "target checks failed:$$failed"; exit 1; fi

# Each check must fail on its bad input in tests/cases, for the reason that the input
# was made for. The stage and fanout checks must also pass on a good one.
SELFTEST_DIR := $(TARGETS_DIR)/selftest

selftest-idle-power:
	@mkdir -p $(SELFTEST_DIR)
	SELFTEST_IN=$(TARGETS_DB) SELFTEST_OUT=$(SELFTEST_DIR)/gates_open.odb \
	  $(TARGETS_OPENROAD) tests/cases/selftest_gates_open.tcl > $(SELFTEST_DIR)/gates_open_db.log 2>&1
	@if $(MAKE) --no-print-directory check-idle-power TARGETS_DIR=$(SELFTEST_DIR) TARGETS_DB=$(SELFTEST_DIR)/gates_open.odb \
	  > $(SELFTEST_DIR)/gates_open.log 2>&1; then echo "selftest: clock gates held open were not found"; exit 1; fi
	@grep -E '^FAIL idle power: idle .* over $(IDLE_POWER_LIMIT_PCT)% and over $(IDLE_POWER_LIMIT_MW) mW' $(SELFTEST_DIR)/gates_open.log

# The power split must fail without the load window's activity, and on a report whose load clock
# power is 1% over the sums. Both runs use check-idle-power's output in TARGETS_DIR.
POWER_SPLIT_SELFTEST = $(SELFTEST_DIR)/power_split

selftest-power-split:
	@rm -rf $(POWER_SPLIT_SELFTEST) && mkdir -p $(POWER_SPLIT_SELFTEST)/missing_activity
	cp $(addprefix $(TARGETS_DIR)/power/,power.tcl power.log activity_idle.txt) $(POWER_SPLIT_SELFTEST)/missing_activity/
	@if POWER_DIR=$(POWER_SPLIT_SELFTEST)/missing_activity POWER_SPLIT_DIR=$(POWER_SPLIT_SELFTEST) \
	  $(TARGETS_OPENROAD) scripts/power_split.tcl > $(POWER_SPLIT_SELFTEST)/missing_activity.log 2>&1; \
	  then echo "selftest: the missing load activity was not found"; exit 1; fi
	@grep -E '^FAIL power split: cannot read .*/missing_activity/activity_load.txt$$' $(POWER_SPLIT_SELFTEST)/missing_activity.log
	python3 tests/cases/selftest_power_split/raise_clock.py $(TARGETS_DIR)/power/power.log $(POWER_SPLIT_SELFTEST)/clock_raised.txt
	@if POWER_DIR=$(TARGETS_DIR)/power POWER_REPORT=$(POWER_SPLIT_SELFTEST)/clock_raised.txt POWER_SPLIT_DIR=$(POWER_SPLIT_SELFTEST) \
	  $(TARGETS_OPENROAD) scripts/power_split.tcl > $(POWER_SPLIT_SELFTEST)/clock_raised.log 2>&1; \
	  then echo "selftest: the raised clock power was not found"; exit 1; fi
	@grep -E '^FAIL power split: sums off their totals .* comparisons\), first load Clock total: [0-9.]+ mW in the sums, [0-9.]+ mW in the report, 0\.99% apart$$' \
	  $(POWER_SPLIT_SELFTEST)/clock_raised.log

selftest-stage-spread:
	@mkdir -p $(SELFTEST_DIR)
	@for netlist in unbalanced balanced; do \
	  TARGETS_DIR=$(SELFTEST_DIR) TARGETS_NETLIST=tests/cases/selftest_stage_spread/$$netlist.v TARGETS_PARASITICS=none \
	  TARGETS_SDC=tests/cases/selftest_stage_spread/stages.sdc STAGE_SPREAD_LIMIT=$(STAGE_SPREAD_LIMIT_NS) \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SLOW_LIBERTY=$(SLOW_LIBERTY) \
	  $(TARGETS_OPENROAD) scripts/stage_spread.tcl > $(SELFTEST_DIR)/stage_$$netlist.log 2>&1 \
	  && echo 0 > $(SELFTEST_DIR)/stage_$$netlist.status || echo 1 > $(SELFTEST_DIR)/stage_$$netlist.status; \
	done
	@if [ "$$(cat $(SELFTEST_DIR)/stage_unbalanced.status)" = 0 ]; then echo "selftest: the slow sum stage was not found"; exit 1; fi
	@grep -E '^FAIL stage spread: spread .* \(best [0-9.]+, worst [0-9.]+\)' $(SELFTEST_DIR)/stage_unbalanced.log
	@sum=$$(sed -n 's/^FIGURE stage_slack_sum_ns //p' $(SELFTEST_DIR)/stage_unbalanced.log); \
	  grep -q "worst $$sum)" $(SELFTEST_DIR)/stage_unbalanced.log || { echo "selftest: the sum stage is not the worst"; exit 1; }
	@if [ "$$(cat $(SELFTEST_DIR)/stage_balanced.status)" != 0 ]; then echo "selftest: balanced stages failed"; exit 1; fi
	@grep '^PASS stage spread' $(SELFTEST_DIR)/stage_balanced.log

selftest-sample-fanout:
	@mkdir -p $(SELFTEST_DIR)
	@for netlist in wide_tree narrow_tree; do \
	  TARGETS_DIR=$(SELFTEST_DIR) TARGETS_NETLIST=tests/cases/selftest_fanout/$$netlist.v \
	  SAMPLE_FANOUT_LIMIT=$(SAMPLE_FANOUT_LIMIT) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  $(TARGETS_OPENROAD) scripts/sample_fanout.tcl > $(SELFTEST_DIR)/fanout_$$netlist.log 2>&1 \
	  && echo 0 > $(SELFTEST_DIR)/fanout_$$netlist.status || echo 1 > $(SELFTEST_DIR)/fanout_$$netlist.status; \
	done
	@if [ "$$(cat $(SELFTEST_DIR)/fanout_wide_tree.status)" = 0 ]; then echo "selftest: 31 sinks were not found"; exit 1; fi
	@grep -E '^FAIL sample fanout: 1 flip-flops drive more than $(SAMPLE_FANOUT_LIMIT) sinks, worst 31 ' $(SELFTEST_DIR)/fanout_wide_tree.log
	@if [ "$$(cat $(SELFTEST_DIR)/fanout_narrow_tree.status)" != 0 ]; then echo "selftest: 23 sinks failed"; exit 1; fi
	@grep '^PASS sample fanout: worst 23 sinks' $(SELFTEST_DIR)/fanout_narrow_tree.log

selftest-memory-reset:
	@mkdir -p $(SELFTEST_DIR)
	@if MEMORY_RESET_TOP=bad_memory_reset MEMORY_RESET_MACROS=2 MEMORY_RESET_ENABLE='^memory_run$$' \
	  TARGETS_DIR=$(SELFTEST_DIR) bash scripts/memory_reset.sh tests/cases/memory_reset/bad_memory_reset.sv \
	  > $(SELFTEST_DIR)/memory_reset.log 2>&1; then echo "selftest: the bad SRAM pins were not found"; exit 1; fi
	@grep -A1 '^FAIL memory reset u_first: .* 1 cleared asynchronously' $(SELFTEST_DIR)/memory_reset.log | grep '^  enable_cleared '
	@grep '^FAIL memory reset u_second: .* enable not behind' $(SELFTEST_DIR)/memory_reset.log
	@grep '^FAIL memory reset: 2 faults' $(SELFTEST_DIR)/memory_reset.log

selftest-reset-x:
	@mkdir -p $(SELFTEST_DIR)
	@if TARGETS_DIR=$(SELFTEST_DIR) $(TARGETS_KIT_ENV) bash scripts/reset_xcheck.sh tests/cases/selftest_xcheck/unreset_ready.v \
	  > $(SELFTEST_DIR)/reset_x.log 2>&1; then echo "selftest: the unknown req_ready was not found"; exit 1; fi
	@grep '^XCHECK req_ready unknown' $(SELFTEST_DIR)/reset_x.log
	@grep '^FAIL reset x: 1 control outputs unknown' $(SELFTEST_DIR)/reset_x.log

selftest-scan-shift:
	@mkdir -p $(SELFTEST_DIR)
	@if TARGETS_DIR=$(SELFTEST_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  bash scripts/scan_shift.sh tests/cases/selftest_scan/blocked_chain.v \
	  > $(SELFTEST_DIR)/scan_shift.log 2>&1; then echo "selftest: the blocked chain was not found"; exit 1; fi
	@grep '^SCAN chain 3: 2 flops, 0 of 64 bits arrived' $(SELFTEST_DIR)/scan_shift.log
	@grep '^FAIL scan shift: 1 of 8 chains did not shift' $(SELFTEST_DIR)/scan_shift.log

selftest-clock-tree: $(SRAM_SLOW_VIEWS)
	@mkdir -p $(SELFTEST_DIR)
	SELFTEST_IN=$(TARGETS_DB) SELFTEST_OUT=$(SELFTEST_DIR)/slot3_dropped.odb \
	  $(TARGETS_OPENROAD) tests/cases/selftest_clock_tree/drop_branch.tcl > $(SELFTEST_DIR)/slot3_dropped_db.log 2>&1
	@grep '^moved [0-9]* sinks of slot 3' $(SELFTEST_DIR)/slot3_dropped_db.log
	@if $(MAKE) --no-print-directory check-clock-tree TARGETS_DIR=$(SELFTEST_DIR) TARGETS_DB=$(SELFTEST_DIR)/slot3_dropped.odb \
	  CLOCK_TREE_SESSIONS=func_slow > $(SELFTEST_DIR)/slot3_dropped.log 2>&1; then echo "selftest: the empty slot 3 branch was not found"; exit 1; fi
	@grep -E '^FAIL clock tree: func_slow \(func slow: no sinks in branch clk:slot3[;)]' $(SELFTEST_DIR)/clock_tree.log
	@grep -E -o '1 clock nets not fully in the parasitics, first g_slot.\[2.\]\.u_clock_gate\.u_cell/GCLK' $(SELFTEST_DIR)/clock_tree.log
	@grep -E '^BRANCH clk +slot2 ' $(SELFTEST_DIR)/clock_tree/func_slow.log
	SELFTEST_IN=$(TARGETS_DB) SELFTEST_OUT=$(SELFTEST_DIR)/sink_hidden.odb \
	  $(TARGETS_OPENROAD) tests/cases/selftest_clock_tree/hide_sink.tcl > $(SELFTEST_DIR)/sink_hidden_db.log 2>&1
	@grep '^clocked .* through selftest_clock_and' $(SELFTEST_DIR)/sink_hidden_db.log
	@if $(MAKE) --no-print-directory check-clock-tree TARGETS_DIR=$(SELFTEST_DIR) TARGETS_DB=$(SELFTEST_DIR)/sink_hidden.odb \
	  CLOCK_TREE_SESSIONS=func_slow > $(SELFTEST_DIR)/sink_hidden.log 2>&1; then echo "selftest: the hidden sink was not found"; exit 1; fi
	@grep -E '^FAIL clock tree: func_slow \(1 clock pins not reached from the clock ports, first u_allocator.free_fresh\[2\]_reg/CLK' \
	  $(SELFTEST_DIR)/clock_tree.log
	@if $(MAKE) --no-print-directory check-clock-tree TARGETS_DIR=$(SELFTEST_DIR) CLOCK_TREE_SESSIONS=func_slow \
	  CLOCK_SKEW_LIMITS="slow=0.05 typ=0.30 fast=0.21" > $(SELFTEST_DIR)/skew_limit.log 2>&1; \
	  then echo "selftest: register skew over a 0.05 ns limit was not found"; exit 1; fi
	@grep -E '^FAIL clock tree: register skew over its limit \(ns\): func_slow clk [0-9.]+ > 0\.05' $(SELFTEST_DIR)/clock_tree.log

# The long run must fail on a copy of timebase_wrap with one sample changed in the cycle in which
# the timebase wraps (row 4600 of dac.hex, after the header line), and on its wall-clock limit.
# Each later run must also fail on a copy of the RTL with a fault from tests/cases/long_run_faults,
# at the line given here.
LONG_RUN_SELFTEST := $(SELFTEST_DIR)/long_run
LONG_RUN_FAULTS := signed_compare late_count_wraps clear_drops_late_pulse
LONG_RUN_FAULT_CASE_signed_compare := timebase_half
LONG_RUN_FAULT_LINE_signed_compare := ^BENCH FAIL .* cycle 8388548: DAC i0 q0 i1 q1 expected
LONG_RUN_FAULT_CASE_late_count_wraps := late_saturation
LONG_RUN_FAULT_LINE_late_count_wraps := ^BENCH FAIL .* bus: scenario 0 \(read 900\) read 0000000d, expected 0000ffff
LONG_RUN_FAULT_CASE_clear_drops_late_pulse := late_saturation
LONG_RUN_FAULT_LINE_clear_drops_late_pulse := ^BENCH FAIL .* bus: scenario 2 \(read 900\) read 000000b4, expected 000000b5

define long_run_fault
	@rm -rf $(LONG_RUN_SELFTEST)/$(1) && mkdir -p $(LONG_RUN_SELFTEST)/$(1) && cp -r rtl $(LONG_RUN_SELFTEST)/$(1)/
	patch -s -p1 -d $(LONG_RUN_SELFTEST)/$(1) < tests/cases/long_run_faults/$(1).patch
	@if LONG_RUN_DIR=$(LONG_RUN_SELFTEST)/$(1) LONG_RUN_RTL=$(LONG_RUN_SELFTEST)/$(1)/rtl LONG_RUN_THREADS=$(TARGETS_THREADS) \
	  bash scripts/long_run.sh $(LONG_RUN_FAULT_CASE_$(1)) > $(LONG_RUN_SELFTEST)/$(1).log 2>&1; \
	  then echo "selftest: the fault $(1) was not found"; exit 1; fi
	@grep -E '$(LONG_RUN_FAULT_LINE_$(1))' $(LONG_RUN_SELFTEST)/$(1).log
	@grep -E '^FAIL long run: $(LONG_RUN_FAULT_CASE_$(1)) \(BENCH FAIL, ' $(LONG_RUN_SELFTEST)/$(1).log

endef

selftest-long-run:
	@rm -rf $(LONG_RUN_SELFTEST) && mkdir -p $(LONG_RUN_SELFTEST)/data/tests/cases
	cp -r tests/cases/timebase_wrap $(LONG_RUN_SELFTEST)/data/tests/cases/
	python3 -c "import sys; path = sys.argv[1]; lines = open(path).readlines(); \
	  lines[4601] = lines[4601][:15] + '%x' % (int(lines[4601][15], 16) ^ 1) + '\n'; open(path, 'w').writelines(lines)" \
	  $(LONG_RUN_SELFTEST)/data/tests/cases/timebase_wrap/dac.hex
	@if LONG_RUN_DIR=$(LONG_RUN_SELFTEST) LONG_RUN_DATA=$(LONG_RUN_SELFTEST)/data LONG_RUN_THREADS=$(TARGETS_THREADS) \
	  bash scripts/long_run.sh timebase_wrap > $(LONG_RUN_SELFTEST)/changed_sample.log 2>&1; \
	  then echo "selftest: the changed sample was not found"; exit 1; fi
	@grep -E '^BENCH FAIL .* cycle 16777216: DAC i0 q0 i1 q1 expected' $(LONG_RUN_SELFTEST)/changed_sample.log
	@grep -E '^FAIL long run: timebase_wrap \(BENCH FAIL, ' $(LONG_RUN_SELFTEST)/changed_sample.log
	@if LONG_RUN_DIR=$(LONG_RUN_SELFTEST) LONG_RUN_SECONDS=5 LONG_RUN_THREADS=$(TARGETS_THREADS) \
	  bash scripts/long_run.sh timebase_wrap > $(LONG_RUN_SELFTEST)/time_limit.log 2>&1; \
	  then echo "selftest: the wall-clock limit did not stop the run"; exit 1; fi
	@grep -E '^FAIL long run: timebase_wrap \(stopped by the 5 s limit\)' $(LONG_RUN_SELFTEST)/time_limit.log
	$(foreach fault,$(LONG_RUN_FAULTS),$(call long_run_fault,$(fault)))

selftest-targets: $(TARGET_SELFTESTS)
	@echo "selftest: every target check failed on its bad input"
