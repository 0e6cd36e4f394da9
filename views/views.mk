include tools/views.mk

VIEWS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_LOGS ?= $(VIEWS_DIR)/logs
VIEW_CASES := $(VIEWS_DIR)/cases
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture

# Liberty of each corner, cells first; the arrays have no fast view at -40 C, so their -55 C view
# stands in, as in the flow
view_libs_slow_1p08V_125C := $(SLOW_LIBS)
view_libs_typ_1p20V_25C := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(DESIGN_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
view_libs_fast_1p32V_m40C := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(DESIGN_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# extraction rules of each corner
view_rc_slow_1p08V_125C := max
view_rc_typ_1p20V_25C := nominal
view_rc_fast_1p32V_m40C := min

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v _supplies.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc) _scan.txt)
VIEW_SPEFS ?= $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEW_SDCS ?= $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_SCAN ?= $(VIEWS_DIR)/$(DESIGN_TOP)_scan.txt
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
PYTHON_EXE ?= python3

view_inputs = PUFFIN_VIEWS=$(VIEWS_DIR) PUFFIN_VIEW_LOGS=$(VIEW_LOGS)

.PHONY: views views-read views-cases views-read-gds views-read-abstract views-read-netlist views-read-supplies \
  views-read-spef views-read-sdc views-read-scan views-case-truncated_spef views-case-missing_port \
  views-case-swapped_registers views-case-missing_register

# views

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2> /dev/null || cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_supplies.v &: $(BUILD)/final.odb views/design.tcl
	@mkdir -p $(VIEW_LOGS)
	$(view_inputs) $(call write_views,views/design.tcl,$(VIEW_LOGS)/design.log)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(BUILD)/final.odb views/corner.tcl $(VIEW_CONSTRAINTS)
	@mkdir -p $(VIEW_LOGS)
	$(view_inputs) PUFFIN_VIEW_CORNER=$* PUFFIN_VIEW_LIBS="$(view_libs_$*)" PUFFIN_VIEW_RC=$(view_rc_$*) \
	  $(call write_views,views/corner.tcl,$(VIEW_LOGS)/corner_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD)/final.odb views/mode.tcl $(VIEW_CONSTRAINTS)
	@mkdir -p $(VIEW_LOGS)
	$(view_inputs) PUFFIN_VIEW_MODE=$* $(call write_views,views/mode.tcl,$(VIEW_LOGS)/mode_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP)_scan.txt: $(BUILD)/final.odb views/scan.tcl
	@mkdir -p $(VIEW_LOGS)
	$(view_inputs) $(call write_views,views/scan.tcl,$(VIEW_LOGS)/scan.log)

views: $(VIEW_FILES)
	@$(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory views-read

# read-back, each view by the tools that take it in, every one to its verdict

read_view = openroad -no_init -no_splash -exit $(1) > $(2) 2>&1

# the last PASS or FAIL line of check $(1) in log $(2), right after the command that wrote the log;
# no such line, or a failing exit, is a failure
define view_verdict
status=$$?; line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
if [ -z "$$line" ]; then echo "FAIL $(1): no verdict, exit $$status (see $(2))"; exit 1; fi; \
echo "$$line"; \
case "$$line" in PASS*) test $$status -eq 0 || { echo "FAIL $(1): exit $$status (see $(2))"; exit 1; } ;; *) exit 1 ;; esac
endef

VIEW_READS := views-read-gds views-read-abstract views-read-netlist views-read-supplies views-read-spef views-read-sdc \
  views-read-scan

views-read:
	@failed=""; \
	for read in $(VIEW_READS); do \
	  $(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory $$read || failed="$$failed $$read"; \
	done; \
	if [ -n "$$failed" ]; then echo "views failed to read back:$$failed"; exit 1; fi; \
	echo "every view read back"

views-read-gds:
	@mkdir -p $(VIEW_LOGS)
	@side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(BUILD)/final.def); \
	$(PYTHON_EXE) views/read_gds.py $(VIEWS_DIR)/$(DESIGN_TOP).gds $(DESIGN_TOP) $$side > $(VIEW_LOGS)/read_gds.log 2>&1; \
	$(call view_verdict,views_gds,$(VIEW_LOGS)/read_gds.log)

views-read-abstract:
	@mkdir -p $(VIEW_LOGS)
	@$(view_inputs) PUFFIN_VIEW_CORNERS="$(VIEW_CORNERS)" $(call read_view,views/read_abstract.tcl,$(VIEW_LOGS)/read_abstract.log); \
	$(call view_verdict,views_abstract,$(VIEW_LOGS)/read_abstract.log)

views-read-netlist:
	@mkdir -p $(VIEW_LOGS)
	@$(view_inputs) PUFFIN_VIEW_LIBS="$(view_libs_slow_1p08V_125C)" $(call read_view,views/read_netlist.tcl,$(VIEW_LOGS)/read_netlist.log); \
	$(call view_verdict,views_netlist,$(VIEW_LOGS)/read_netlist.log)

views-read-supplies:
	@mkdir -p $(VIEW_LOGS)
	@$(view_inputs) $(call read_view,views/read_supplies.tcl,$(VIEW_LOGS)/read_supplies.log); \
	$(call view_verdict,views_supplies,$(VIEW_LOGS)/read_supplies.log)

# one session for each corner=file or mode=file pair, $(2) the variable that names the file
view_pair = $(view_inputs) PUFFIN_VIEW_$(2)=$(lastword $(subst =, ,$(1))) \
  $(call read_view,$(3),$(VIEW_LOGS)/$(basename $(notdir $(3)))_$(firstword $(subst =, ,$(1))).log); \
  ($(call view_verdict,$(4),$(VIEW_LOGS)/$(basename $(notdir $(3)))_$(firstword $(subst =, ,$(1))).log)) \
  || failed="$$failed $(firstword $(subst =, ,$(1)))";

views-read-spef:
	@mkdir -p $(VIEW_LOGS)
	@failed=""; \
	$(foreach pair,$(VIEW_SPEFS),PUFFIN_VIEW_CORNER=$(firstword $(subst =, ,$(pair))) \
	  PUFFIN_VIEW_LIBS="$(view_libs_$(firstword $(subst =, ,$(pair))))" \
	  $(call view_pair,$(pair),SPEF,views/read_parasitics.tcl,views_spef)) \
	test -z "$$failed"

views-read-sdc:
	@mkdir -p $(VIEW_LOGS)
	@failed=""; \
	$(foreach pair,$(VIEW_SDCS),PUFFIN_VIEW_MODE=$(firstword $(subst =, ,$(pair))) \
	  PUFFIN_VIEW_LIBS="$(view_libs_slow_1p08V_125C)" \
	  $(call view_pair,$(pair),SDC,views/read_constraints.tcl,views_sdc)) \
	test -z "$$failed"

views-read-scan:
	@mkdir -p $(VIEW_LOGS)
	@$(view_inputs) PUFFIN_VIEW_SCAN=$(VIEW_SCAN) PUFFIN_VIEW_LIBS="$(view_libs_slow_1p08V_125C)" \
	  $(call read_view,views/read_scan.tcl,$(VIEW_LOGS)/read_scan.log); \
	$(call view_verdict,views_scan,$(VIEW_LOGS)/read_scan.log)

# bad views, on which the read-back must fail with its own FAIL line

# runs make target $(2) with settings $(3), and passes only if check $(4) fails, with a line that
# matches $(5) where given
define view_expect_failure
mkdir -p $(VIEW_CASES)/$(1); \
if $(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory $(2) VIEW_LOGS=$(VIEW_CASES)/$(1) $(3) > $(VIEW_CASES)/$(1).log 2>&1; then \
  echo "$(1): the read-back passed a bad view (see $(VIEW_CASES)/$(1).log)"; exit 1; fi; \
line=$$(grep -E "^FAIL $(4):" $(VIEW_CASES)/$(1).log | grep -v ': no verdict' | grep -E -e '$(or $(5),.)' | tail -n 1); \
test -n "$$line" || { echo "$(1): no failure of $(4)$(if $(5), for '$(5)') (see $(VIEW_CASES)/$(1).log)"; exit 1; }; \
echo "$(1): $$line"
endef

VIEW_CASE_NAMES := truncated_spef missing_port swapped_registers missing_register

views-cases:
	@failed=""; \
	for case in $(VIEW_CASE_NAMES); do \
	  $(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory views-case-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases that did not fail as they must:$$failed"; exit 1; fi; \
	echo "every case failed its read-back"

# the slow corner's SPEF cut off half way
views-case-truncated_spef:
	@spef=$(VIEWS_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.spef; \
	test -s $$spef || { echo "FAIL views_spef: $$spef is missing; run make views first"; exit 1; }; \
	mkdir -p $(VIEW_CASES); head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(VIEW_CASES)/truncated.spef
	@$(call view_expect_failure,truncated_spef,views-read-spef,VIEW_SPEFS=slow_1p08V_125C=$(VIEW_CASES)/truncated.spef,views_spef)

# the functional constraints with a line that names a port the chip lacks
views-case-missing_port:
	@sdc=$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc; \
	test -s $$sdc || { echo "FAIL views_sdc: $$sdc is missing; run make views first"; exit 1; }; \
	mkdir -p $(VIEW_CASES); cat $$sdc tests/cases/views_missing_port.sdc > $(VIEW_CASES)/missing_port.sdc
	@$(call view_expect_failure,missing_port,views-read-sdc,VIEW_SDCS=func=$(VIEW_CASES)/missing_port.sdc,views_sdc)

# Two neighbouring registers of chain 1 trade places in the chain view, and a register of chain 2
# is left out with the chain's length lowered to match. Each must fail on a link, not on the
# balance of the chains.
views-case-swapped_registers views-case-missing_register: views-case-%:
	@scan=$(VIEWS_DIR)/$(DESIGN_TOP)_scan.txt; \
	test -s $$scan || { echo "FAIL views_scan: $$scan is missing; run make views first"; exit 1; }; \
	mkdir -p $(VIEW_CASES); awk -f tests/cases/views_$*.awk $$scan > $(VIEW_CASES)/$*.txt
	@$(call view_expect_failure,$*,views-read-scan,VIEW_SCAN=$(VIEW_CASES)/$*.txt,views_scan,does not reach)
