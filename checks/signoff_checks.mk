include tools/checks.mk

TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_DIR ?= $(BUILD_DIR)/checks
ACTIVITY_DIR ?= $(CHECKS_DIR)/activity
CASES_DIR ?= $(CHECKS_DIR)/cases

# the newest layout stage, unless one is named
CHECK_STAGES := final eco route cts place
CHECK_STAGE ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD_DIR)/$(stage).def),$(stage))))
CHECK_NETLIST ?= $(if $(CHECK_STAGE),$(BUILD_DIR)/$(CHECK_STAGE).v)
CHECK_DEF ?= $(if $(CHECK_STAGE),$(BUILD_DIR)/$(CHECK_STAGE).def)
# the ECOs keep the chain lists of their starts apart from this flow's own
CHAIN_FILE ?= $(BUILD_DIR)/$(if $(filter final-functional_eco final-metal_eco final-reset_eco,$(CHECK_STAGE)-$(FINAL_FROM)),$(FINAL_FROM)_chains.txt,scan_chains.txt)
CHECK_CASE ?=

# simulation models of the kit, and the parts that the benches share
CHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(DESIGN_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
CHECK_BENCH := tests/common/puffin_check_memory.sv tests/common/puffin_check_spi.sv
TOP_BENCH := model/puffin_ref.sv tb/puffin_tb_sram.sv tb/puffin_tb_spi.sv tb/puffin_tb.sv

# the faulty array of the BIST check and the result it must give, in hexadecimal
BIST_FAULT ?= tests/cases/bist_stuck_bit.sv
BIST_FAULT_RESULT ?= 20
BIST_CLEAN_FAULT ?=
BIST_SEED ?= 1

CHECK_NAMES := scan-shift xprop bist-netlist clock-tree trunk-rule rail-ends idle-ratio ir-drop em
CASE_NAMES := scan_shift_open_chain xprop_floating_strobe bist_stuck_bit clock_tree_slow_branch \
  trunk_rule_single_width trunk_rule_single_spacing rail_ends_unfed idle_ratio_gates_open ir_drop_sparse_mesh em_thin_straps \
  ir_drop_hold_not_off em_hold_not_off netlist_changes_moved_data enable_pin_timing_over_budget \
  power_per_access_low_limit power_per_access_no_read_enable

.PHONY: own-checks signoff-checks own-checks-cases $(CHECK_NAMES) xprop-rtl xprop-netlist $(addprefix case-,$(CASE_NAMES)) \
  upset-window pad-tables bus-pin-timing reset-window ir-picture rail-ends netlist-changes eco-checks \
  power-breakdown power-breakdown-case enable-pin-timing power-per-access

# The checks never rebuild the layout. Their own results are kept current by hand: file $(1) is
# fresh if it exists and no file of $(2) is newer.
fresh = test -f $(1) && test -z "$$(find $(2) -newer $(1) 2> /dev/null)"

# a file list for the simulator, $(1), of the files $(2)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' -DFUNCTIONAL $(2) > $(1)

# fails check $(1) unless every file of $(2) exists
define need
test -n "$(strip $(2))" || { echo "FAIL $(1): no layout in $(BUILD_DIR); build one or name it (CHECK_STAGE, CHECK_NETLIST, CHECK_DEF)"; exit 1; }; \
for file in $(2); do test -f $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

# the last PASS or FAIL line of check $(1) in log $(2), right after the command that wrote the log;
# no such line, or a failing exit, is a failure
define verdict
status=$$?; line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
if [ -z "$$line" ]; then echo "FAIL $(1): no verdict, exit $$status (see $(2))"; exit 1; fi; \
echo "$$line"; \
case "$$line" in PASS*) test $$status -eq 0 || { echo "FAIL $(1): exit $$status (see $(2))"; exit 1; } ;; *) exit 1 ;; esac
endef

# layout scripts find their inputs in the environment
layout_inputs = PUFFIN_CHECK_DEF=$(abspath $(CHECK_DEF)) PUFFIN_CHECK_OUT=$(abspath $(CHECKS_DIR)/$(1)) \
  PUFFIN_CHECK_CASE=$(CHECK_CASE) PUFFIN_ACTIVITY_DIR=$(abspath $(ACTIVITY_DIR))

# every check runs to its verdict, whatever the others give
own-checks:
	@failed=""; \
	for check in $(CHECK_NAMES); do \
	  $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# the checks that read the sign-off's own database and extraction come after the others
signoff-checks:
	@status=0; $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory own-checks || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory enable-pin-timing || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory power-per-access || status=1; exit $$status

# scan shift
scan-shift:
	@$(call need,scan_shift,$(CHECK_NETLIST) $(CHAIN_FILE))
	@$(call file_list,$(CHECKS_DIR)/scan_shift.f,$(CHECK_MODELS) $(CHECK_NETLIST) tests/scan/puffin_scan_tb.sv)
	@lengths=$$(awk '{count[$$1]++} END {for (chain in count) printf "+length%s=%d ", chain, count[chain]}' $(CHAIN_FILE)); \
	$(call simulate_check,$(CHECKS_DIR)/scan_shift.f,puffin_scan_tb,$(netlist_models) $$lengths,$(CHECKS_DIR)/scan_shift.log); \
	$(call verdict,scan_shift,$(CHECKS_DIR)/scan_shift.log)

# unknown control outputs
xprop:
	@rtl=0; netlist=0; \
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory xprop-rtl || rtl=1; \
	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory xprop-netlist || netlist=1; \
	if [ $$rtl$$netlist = 00 ]; then echo "PASS xprop: RTL and netlist"; \
	else text=$$(grep -h '^FAIL xprop_' $(CHECKS_DIR)/xprop_rtl.log $(CHECKS_DIR)/xprop_netlist.log 2> /dev/null \
	  | sed 's/^FAIL xprop_//' | paste -sd ';' -); echo "FAIL xprop: $${text:-a run gave no verdict}"; exit 1; fi

xprop-rtl:
	@$(call file_list,$(CHECKS_DIR)/xprop_rtl.f,$(DESIGN_RTL) $(CHECK_MODELS) $(CHECK_BENCH) tests/xprop/puffin_xprop_tb.sv)
	@$(call simulate_check,$(CHECKS_DIR)/xprop_rtl.f,puffin_xprop_tb,+check=xprop_rtl,$(CHECKS_DIR)/xprop_rtl.log); \
	$(call verdict,xprop_rtl,$(CHECKS_DIR)/xprop_rtl.log)

xprop-netlist:
	@$(call need,xprop_netlist,$(CHECK_NETLIST))
	@$(call file_list,$(CHECKS_DIR)/xprop_netlist.f,$(CHECK_MODELS) $(CHECK_NETLIST) $(CHECK_BENCH) tests/xprop/puffin_xprop_tb.sv)
	@$(call simulate_check,$(CHECKS_DIR)/xprop_netlist.f,puffin_xprop_tb,$(netlist_models) +check=xprop_netlist,$(CHECKS_DIR)/xprop_netlist.log); \
	$(call verdict,xprop_netlist,$(CHECKS_DIR)/xprop_netlist.log)

# BIST over SPI
# The netlist starts from random two-state values, because in four states the unknown values that
# the xprop check reports keep the CPU reset from taking effect.
BIST_FILES = $(CHECK_MODELS) $(CHECK_NETLIST) $(CHECK_BENCH) tests/bist/puffin_bist_tb.sv
BIST_START = $(netlist_models) $(call random_start,$(BIST_SEED),puffin_bist_tb.dut)

$(CHECKS_DIR)/bist_clean.log: FORCE
	@$(call need,bist_netlist,$(CHECK_NETLIST))
	@$(call fresh,$@,$(BIST_FILES) $(BIST_CLEAN_FAULT)) || { \
	  $(call file_list,$(CHECKS_DIR)/bist_clean.f,$(BIST_FILES) $(BIST_CLEAN_FAULT)); \
	  $(call simulate_check,$(CHECKS_DIR)/bist_clean.f,puffin_bist_tb $(if $(BIST_CLEAN_FAULT),puffin_bist_fault),$(BIST_START) +check=bist_clean,$@.new); \
	  mv $@.new $@; }

bist-netlist: $(CHECKS_DIR)/bist_clean.log
	@$(call file_list,$(CHECKS_DIR)/bist_fault.f,$(BIST_FILES) $(BIST_FAULT))
	@$(call simulate_check,$(CHECKS_DIR)/bist_fault.f,puffin_bist_tb puffin_bist_fault,$(BIST_START) +check=bist_fault +expect_result=$(BIST_FAULT_RESULT),$(CHECKS_DIR)/bist_fault.log); \
	($(call verdict,bist_fault,$(CHECKS_DIR)/bist_fault.log)); fault=$$?; \
	(true; $(call verdict,bist_clean,$<)); clean=$$?; \
	if [ $$clean$$fault = 00 ]; then echo "PASS bist_netlist: BIST_RESULT 0 on clean arrays, $(BIST_FAULT_RESULT) (hexadecimal) with the fault of $(BIST_FAULT)"; \
	else text=$$(grep -h '^FAIL bist_' $< $(CHECKS_DIR)/bist_fault.log 2> /dev/null \
	  | sed 's/^FAIL bist_//' | paste -sd ';' -); echo "FAIL bist_netlist: $${text:-a run gave no verdict}"; exit 1; fi

# Switching activity of the netlist's nets in a window of a run, as VCD. A first run prints the
# edges of the window as figures, and the bench dumps the second one inside them.
# $(1) name, $(2) files, $(3) top, $(4) options, $(5) figure of the start, $(6) of the end
define activity_run
$(ACTIVITY_DIR)/$(1).window.log: FORCE
	@$$(call need,activity_$(1),$(CHECK_NETLIST))
	@$$(call fresh,$$@,$(2)) || { $$(call file_list,$(ACTIVITY_DIR)/$(1).f,$(2)); \
	  $$(call simulate_check,$(ACTIVITY_DIR)/$(1).f,$(3),$(4),$$@.new) && ! grep -qE '^(BENCH )?FAIL' $$@.new \
	    || { echo "FAIL activity_$(1): the run failed (see $$@.new)"; exit 1; }; \
	  mv $$@.new $$@; }

$(ACTIVITY_DIR)/$(1).vcd: $(ACTIVITY_DIR)/$(1).window.log
	@$$(call fresh,$$@,$$<) || { \
	  start=$$$$(sed -n 's/^FIGURE $(5) //p' $$<); end=$$$$(sed -n 's/^FIGURE $(6) //p' $$<); \
	  test -n "$$$$start" -a -n "$$$$end" || { echo "FAIL activity_$(1): no window in $$<"; exit 1; }; \
	  $$(call simulate_check,$(ACTIVITY_DIR)/$(1).f,$(3),$(4) +vcd=$$@.new +start_ns=$$$$start +stop_ns=$$$$end,$(ACTIVITY_DIR)/$(1).log); \
	  grep -q '^activity window closed' $(ACTIVITY_DIR)/$(1).log || { echo "FAIL activity_$(1): the run ended before its window (see $(ACTIVITY_DIR)/$(1).log)"; exit 1; }; \
	  mv $$@.new $$@; echo "activity of $(1) from $$$$start to $$$$end ns"; }
endef

POWER_FILES = $(CHECK_MODELS) $(CHECK_NETLIST) $(TOP_BENCH) tests/power/puffin_power_tb.sv
POWER_START = $(netlist_models) $(zero_start)
# the peak loop once more, with the fetch hold turned off over SPI before its window
HOLD_OFF_WRITE ?= +fetch_hold_off
$(eval $(call activity_run,workload,$(POWER_FILES),puffin_power_tb,$(POWER_START) +test=workload,workload_start_ns,workload_end_ns))
$(eval $(call activity_run,wfi,$(POWER_FILES),puffin_power_tb,$(POWER_START) +test=wfi,idle_start_ns,idle_end_ns))
$(eval $(call activity_run,peak,$(POWER_FILES),puffin_power_tb,$(POWER_START) +test=peak,peak_start_ns,peak_end_ns))
$(eval $(call activity_run,peak_hold_off,$(POWER_FILES),puffin_power_tb,$(POWER_START) +test=peak $(HOLD_OFF_WRITE),peak_start_ns,peak_end_ns))
$(eval $(call activity_run,bist,$(BIST_FILES),puffin_bist_tb,$(BIST_START),bist_start_ns,bist_end_ns))

activity_files = $(addprefix $(ACTIVITY_DIR)/,$(addsuffix .vcd,$(1)))

# power, supply drop and current density
idle-ratio:
	@$(call need,idle_ratio,$(CHECK_DEF))
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $(call activity_files,workload wfi) || { echo "FAIL idle_ratio: no activity of the workload and WFI runs"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/idle_ratio
	@$(call layout_inputs,idle_ratio) $(call layout_check,checks/idle_ratio.tcl,$(CHECKS_DIR)/idle_ratio.log); \
	$(call verdict,idle_ratio,$(CHECKS_DIR)/idle_ratio.log)

ir-drop:
	@$(call need,ir_drop,$(CHECK_DEF))
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $(call activity_files,peak_hold_off peak bist) || { echo "FAIL ir_drop: no activity of the peak runs and the BIST run"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/ir_drop
	@$(call layout_inputs,ir_drop) $(call layout_check,checks/power_grid.tcl,$(CHECKS_DIR)/ir_drop.log); \
	$(call verdict,ir_drop,$(CHECKS_DIR)/ir_drop.log)

em:
	@$(call need,em,$(CHECK_DEF))
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $(call activity_files,peak_hold_off peak bist) || { echo "FAIL em: no activity of the peak runs and the BIST run"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/em
	@$(call layout_inputs,em) $(call layout_check,checks/power_grid.tcl,$(CHECKS_DIR)/em_grid.log); \
	grid=$$?; python3 checks/em_check.py --lef $(TECH_LEF) --grid $(CHECKS_DIR)/em --grid-log $(CHECKS_DIR)/em_grid.log --grid-status $$grid \
	  > $(CHECKS_DIR)/em.log 2>&1; \
	$(call verdict,em,$(CHECKS_DIR)/em.log)

# clock tree and trunks
clock-tree:
	@$(call need,clock_tree,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@$(call layout_inputs,clock_tree) $(call layout_check,checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree.log); \
	$(call verdict,clock_tree,$(CHECKS_DIR)/clock_tree.log)

trunk-rule:
	@$(call need,trunk_rule,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)/trunk_rule
	@$(call layout_inputs,trunk_rule) $(call layout_check,checks/trunk_rule.tcl,$(CHECKS_DIR)/trunk_rule.log); \
	$(call verdict,trunk_rule,$(CHECKS_DIR)/trunk_rule.log)

# drop map of one supply net around a point, from the outputs of the ir-drop check, under the run
# that set the peak load unless IR_PICTURE_RUN names another
IR_PICTURE ?= doc/images/ir_hotspot.png
IR_PICTURE_NET ?= VSS
IR_PICTURE_RUN ?=
IR_PICTURE_AT ?= 812,1063
IR_PICTURE_TITLE ?= $(IR_PICTURE_NET), unscaled

ir-picture:
	@$(call need,ir_picture,$(CHECK_DEF) $(CHECKS_DIR)/ir_drop.log)
	@klayout -zz -r flow/ir_picture.py -rd def_file=$(abspath $(CHECK_DEF)) -rd lefs="$(GDS_LEFS)" \
	  -rd grid=$(abspath $(CHECKS_DIR)/ir_drop) -rd grid_log=$(abspath $(CHECKS_DIR)/ir_drop.log) \
	  -rd net=$(IR_PICTURE_NET) -rd run="$(IR_PICTURE_RUN)" \
	  -rd at=$(IR_PICTURE_AT) -rd halo=$(shell sed -n 's/^set macro_halo //p' flow/settings.tcl) -rd width=900 \
	  -rd title="$(IR_PICTURE_TITLE)" -rd output=$(IR_PICTURE)

# window of late upsets on values computed in the cycle, a measurement with no limit, so it stays
# out of the own checks
upset-window:
	@$(call need,upset_window,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)/upset_window
	@$(call layout_inputs,upset_window) $(call layout_check,checks/upset_window.tcl,$(CHECKS_DIR)/upset_window.log); \
	status=$$?; line=$$(grep '^FIGURE upset_window_ns ' $(CHECKS_DIR)/upset_window.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ -z "$$line" ]; then \
	  grep '^FAIL upset_window:' $(CHECKS_DIR)/upset_window.log \
	    || echo "FAIL upset_window: no figure, exit $$status (see $(CHECKS_DIR)/upset_window.log)"; \
	  exit 1; \
	fi; \
	grep -E '^(unit|widest window) ' $(CHECKS_DIR)/upset_window.log; \
	echo "$$line"

# distance of every supply rail end from the nearest via stack of its net, on any layout
rail-ends:
	@$(call need,rail_ends,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)/rail_ends
	@$(call layout_inputs,rail_ends) $(call layout_check,checks/rail_end_check.tcl,$(CHECKS_DIR)/rail_ends.log); \
	$(call verdict,rail_ends,$(CHECKS_DIR)/rail_ends.log)

# Release 1.2 against the layout of release 1.1 that it starts from: the same cells on the same nets,
# scan inputs of registers aside, and the GDS's device layers unchanged
ECO_BASE_DIR ?= $(BUILD_DIR)/release-1.1/build
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/final.v
ECO_CHECK_NAMES := netlist-changes gds-compare

netlist-changes:
	@$(call need,netlist_changes,$(ECO_BASE_NETLIST) $(CHECK_NETLIST))
	@python3 checks/netlist_changes.py $(ECO_BASE_NETLIST) $(CHECK_NETLIST)

eco-checks:
	@failed=""; \
	for check in $(ECO_CHECK_NAMES); do \
	  $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the ECO against its start failed:$$failed"; exit 1; fi; \
	echo "checks of the ECO against its start passed"

case-netlist_changes_moved_data:
	@$(call edited_netlist,tests/cases/netlist_changes_moved_data.sed)
	@$(call expect_failure,netlist_changes_moved_data,netlist-changes,CHECK_NETLIST=$(CASES_DIR)/netlist_changes_moved_data.v,netlist_changes)

# load range, own capacitance and delay at the board load of the kit's output and bidirectional pads
pad-tables:
	@python3 checks/pad_tables.py --lib-dir $(KIT)/sg13g2_io/lib

# worst setup and hold at the bus pins in each corner, on the last sign-off's database and extraction
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/puffin

bus-pin-timing:
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  PUFFIN_SIGNOFF_DIR=$(SIGNOFF_DIR) PUFFIN_CORNER=$$corner PUFFIN_MACROS="$(DESIGN_MACROS)" \
	    PUFFIN_SDC=$(abspath constraints/puffin_func.sdc) \
	    openroad -no_init -no_splash -exit checks/bus_pin_timing.tcl > $(CHECKS_DIR)/bus_pin_timing_$$corner.log 2>&1; \
	  status=$$?; grep -h '^FIGURE' $(CHECKS_DIR)/bus_pin_timing_$$corner.log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(CHECKS_DIR)/bus_pin_timing_$$corner.log; then \
	    echo "FAIL bus_pin_timing: $$corner (see $(CHECKS_DIR)/bus_pin_timing_$$corner.log)"; exit 1; fi; \
	done

# the registers that a fall of rst_n reaches with no clock edge between, and when, on the last
# sign-off's extraction; RESET_CLEAR_ARCS=0 leaves the clears untimed and makes it fail
RESET_CLEAR_ARCS ?= 1

reset-window:
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PUFFIN_SIGNOFF_DIR=$(SIGNOFF_DIR) PUFFIN_CORNER=$$corner PUFFIN_MACROS="$(DESIGN_MACROS)" \
	    PUFFIN_SDC=$(abspath constraints/puffin_func.sdc) PUFFIN_CLEAR_ARCS=$(RESET_CLEAR_ARCS) \
	    openroad -no_init -no_splash -exit checks/reset_window.tcl > $(CHECKS_DIR)/reset_window_$$corner.log 2>&1; \
	  status=$$?; grep -h '^FIGURE' $(CHECKS_DIR)/reset_window_$$corner.log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(CHECKS_DIR)/reset_window_$$corner.log \
	    || ! grep -q '^FIGURE .* fall_to_chain_ns ' $(CHECKS_DIR)/reset_window_$$corner.log; then \
	    grep -h '^FAIL' $(CHECKS_DIR)/reset_window_$$corner.log; \
	    echo "FAIL reset_window: $$corner (see $(CHECKS_DIR)/reset_window_$$corner.log)"; exit 1; fi; \
	done

# worst setup into the I-cache arrays' enable pins at the slow corner, against the budget of the
# specification (section Fetch hold); ENABLE_BUDGET=9 makes it fail on a good layout
ENABLE_BUDGET ?= 1.0

enable-pin-timing:
	@mkdir -p $(CHECKS_DIR)
	@PUFFIN_SIGNOFF_DIR=$(SIGNOFF_DIR) PUFFIN_MACROS="$(DESIGN_MACROS)" PUFFIN_ENABLE_BUDGET=$(ENABLE_BUDGET) \
	  PUFFIN_SDC=$(abspath constraints/puffin_func.sdc) \
	  openroad -no_init -no_splash -exit checks/enable_pin_timing.tcl > $(CHECKS_DIR)/enable_pin_timing.log 2>&1; \
	status=$$?; grep -h '^FIGURE\|^PASS\|^FAIL' $(CHECKS_DIR)/enable_pin_timing.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(CHECKS_DIR)/enable_pin_timing.log; then \
	  echo "FAIL enable_pin_timing: see $(CHECKS_DIR)/enable_pin_timing.log"; exit 1; fi

# the same layout against a budget that no path meets
case-enable_pin_timing_over_budget:
	@$(call expect_failure,enable_pin_timing_over_budget,enable-pin-timing,ENABLE_BUDGET=9,enable_pin_timing)

# power of the last sign-off by unit, by kind of cell and by array access, against the instances of
# another run when POWER_BASE names them (with POWER_BASE_NETLIST, the netlist of that run)
POWER_DIR ?= $(SIGNOFF_DIR)/power
POWER_NETLIST ?= $(BUILD_DIR)/final.v
POWER_BASE ?=
POWER_BASE_NETLIST ?=

power-breakdown:
	@$(call need,power_breakdown,$(POWER_DIR)/instances.tsv $(POWER_NETLIST) $(SIGNOFF_DIR)/activity/activity.tcl $(POWER_BASE) $(POWER_BASE_NETLIST))
	@test -z "$(POWER_BASE)" -o -n "$(POWER_BASE_NETLIST)" || { echo "FAIL power_breakdown: POWER_BASE needs POWER_BASE_NETLIST"; exit 1; }
	@python3 checks/power_breakdown.py --netlist $(POWER_NETLIST) --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --array-libs $(KIT)/sg13g2_sram/lib $(if $(POWER_BASE),--base $(POWER_BASE) --base-netlist $(POWER_BASE_NETLIST)) \
	  $(POWER_DIR)/instances.tsv

# the breakdown on a copy of the instances whose line 1000 lost its last field
power-breakdown-case:
	@$(call need,power_breakdown,$(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/report.json)
	@mkdir -p $(CASES_DIR)/power_breakdown_damaged_row
	@sed '1000s/\t[^\t]*$$//' $(SIGNOFF_DIR)/power/instances.tsv > $(CASES_DIR)/power_breakdown_damaged_row/instances.tsv
	@cp $(SIGNOFF_DIR)/report.json $(CASES_DIR)/power_breakdown_damaged_row/
	@$(call expect_failure,power_breakdown_damaged_row,power-breakdown,POWER_DIR=$(CASES_DIR)/power_breakdown_damaged_row,power_breakdown)

# The chip's power with each array's clock pin taken per access, reads and writes a cycle times the
# Liberty's energies, against the specification's limit of power at the workload. The sign-off
# weighs the enable states as if they were independent, which understates the arrays.
POWER_ACTIVITY ?= $(SIGNOFF_DIR)/activity/activity.tcl
POWER_LIMIT ?= 73.0

power-per-access:
	@$(call need,power_per_access,$(POWER_DIR)/instances.tsv $(POWER_ACTIVITY))
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/power_per_access.py --activity $(POWER_ACTIVITY) --array-libs $(KIT)/sg13g2_sram/lib \
	  --limit $(POWER_LIMIT) $(POWER_DIR)/instances.tsv > $(CHECKS_DIR)/power_per_access.log 2>&1; \
	status=$$?; grep -Ev '^(PASS|FAIL) power_per_access:' $(CHECKS_DIR)/power_per_access.log; \
	(exit $$status); $(call verdict,power_per_access,$(CHECKS_DIR)/power_per_access.log)

# the same inputs under a limit that the sign-off's own figure already exceeds
case-power_per_access_low_limit:
	@$(call expect_failure,power_per_access_low_limit,power-per-access,POWER_LIMIT=60,power_per_access)

# the activity without the A_REN entry of I-cache way 0
case-power_per_access_no_read_enable:
	@$(call need,power_per_access,$(POWER_ACTIVITY))
	@mkdir -p $(CASES_DIR)/power_per_access_no_read_enable
	@sed '/u_icache\.u_way0\..*\.A_REN)"/d' $(POWER_ACTIVITY) > $(CASES_DIR)/power_per_access_no_read_enable/activity.tcl
	@! cmp -s $(CASES_DIR)/power_per_access_no_read_enable/activity.tcl $(POWER_ACTIVITY) \
	  || { echo "power_per_access_no_read_enable: no A_REN entry of I-cache way 0 to remove"; exit 1; }
	@$(call expect_failure,power_per_access_no_read_enable,power-per-access,POWER_ACTIVITY=$(CASES_DIR)/power_per_access_no_read_enable/activity.tcl,power_per_access)

# bad inputs, on which each check must fail with its own FAIL line
own-checks-cases:
	@failed=""; \
	for case in $(CASE_NAMES); do \
	  $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory case-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases that did not fail as they must:$$failed"; exit 1; fi; \
	echo "every case failed its check"

# runs make target $(2) with settings $(3) into folder $(1), and passes only if check $(4) fails
define expect_failure
mkdir -p $(CASES_DIR)/$(1); \
if $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $(2) CHECKS_DIR=$(CASES_DIR)/$(1) $(3) > $(CASES_DIR)/$(1).log 2>&1; then \
  echo "$(1): the check passed a bad input (see $(CASES_DIR)/$(1).log)"; exit 1; fi; \
line=$$(grep -E "^FAIL $(4):" $(CASES_DIR)/$(1).log | grep -v ': no verdict' | tail -n 1); \
test -n "$$line" || { echo "$(1): no failure of $(4) (see $(CASES_DIR)/$(1).log)"; exit 1; }; \
echo "$(1): $$line"
endef

# a copy of the netlist edited by the sed script $(1), which must change it
define edited_netlist
$(call need,$(basename $(notdir $(1))),$(CHECK_NETLIST)); \
mkdir -p $(CASES_DIR); \
sed -f $(1) $(CHECK_NETLIST) > $(CASES_DIR)/$(basename $(notdir $(1))).v; \
! cmp -s $(CASES_DIR)/$(basename $(notdir $(1))).v $(CHECK_NETLIST) || { echo "$(1) leaves the netlist unchanged"; exit 1; }
endef

case-scan_shift_open_chain:
	@$(call edited_netlist,tests/cases/scan_shift_open_chain.sed)
	@$(call expect_failure,scan_shift_open_chain,scan-shift,CHECK_NETLIST=$(CASES_DIR)/scan_shift_open_chain.v,scan_shift)

case-xprop_floating_strobe:
	@$(call edited_netlist,tests/cases/xprop_floating_strobe.sed)
	@$(call expect_failure,xprop_floating_strobe,xprop-netlist,CHECK_NETLIST=$(CASES_DIR)/xprop_floating_strobe.v,xprop_netlist)

case-rail_ends_unfed:
	@$(call expect_failure,rail_ends_unfed,rail-ends,CHECK_CASE=$(abspath tests/cases/floorplan_rail_end_unfed.tcl),rail_ends)

case-bist_stuck_bit:
	@$(call expect_failure,bist_stuck_bit,bist-netlist,BIST_CLEAN_FAULT=tests/cases/bist_stuck_bit.sv,bist_netlist)

# The hold-off run made without the write of FETCH_CONTROL, so that the hold stays on in it. The
# other runs are linked from the main activity files, and their links are touched in order, window
# log first, so that they count as current.
HOLD_CASE_ACTIVITY = $(CASES_DIR)/hold_not_off_activity

case-ir_drop_hold_not_off case-em_hold_not_off: case-%:
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $(call activity_files,peak bist) || { echo "$*: no activity of the peak and BIST runs"; exit 1; }
	@mkdir -p $(HOLD_CASE_ACTIVITY); \
	for file in peak.window.log bist.window.log peak.vcd bist.vcd; do ln -sfn $(ACTIVITY_DIR)/$$file $(HOLD_CASE_ACTIVITY)/$$file; done; \
	touch -h $(HOLD_CASE_ACTIVITY)/peak.window.log $(HOLD_CASE_ACTIVITY)/bist.window.log; \
	touch -h $(HOLD_CASE_ACTIVITY)/peak.vcd $(HOLD_CASE_ACTIVITY)/bist.vcd
	@check=$$(echo $* | sed 's/_hold_not_off$$//'); \
	$(call expect_failure,$*,$$(echo $$check | tr _ -),ACTIVITY_DIR=$(HOLD_CASE_ACTIVITY) HOLD_OFF_WRITE=,$$check)

# the layout cases edit the design in the check's own session, and reuse the main activity files
case-clock_tree_slow_branch case-trunk_rule_single_width case-trunk_rule_single_spacing case-idle_ratio_gates_open case-ir_drop_sparse_mesh case-em_thin_straps: case-%:
	@check=$$(echo $* | sed 's/_\(slow_branch\|single_width\|single_spacing\|gates_open\|sparse_mesh\|thin_straps\)$$//'); \
	$(call expect_failure,$*,$$(echo $$check | tr _ -),ACTIVITY_DIR=$(ACTIVITY_DIR) CHECK_CASE=$(abspath tests/cases/$*.tcl),$$check)
