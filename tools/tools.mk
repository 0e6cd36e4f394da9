SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 8

tool_versions = $(SYNTHESIS) --version; $(ROUTER) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# synthesis, run by tools/synth.tcl from the PUFFIN_* variables
synthesize = $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# one layout stage
route = $(ROUTER) -no_init -no_splash -threads $(THREADS) -log $(2).log -exit $(1) > /dev/null || { tail -20 $(2).log; exit 1; }

# a check script of the placed design, whose log ends with its verdict
check_layout = $(ROUTER) -no_init -no_splash -exit $(1) > $(2).log 2>&1; status=$$?; tail -3 $(2).log; exit $$status

# equivalence of a netlist ($2) with the RTL, in folder $1, which must be no link
# Output and bidirectional pads are read as boxes whose pad pin is an input, because the
# reference writer cannot show a cell's inout pin on a bit of an inout bus, and their core pins
# are compared. Input pads pass their pin through, so that the held ports reach the logic.
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --empty-blackboxes \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v tools/pad_models.v tools/pad_boxes.v $(DESIGN_RTL) > $(1)/ref.log 2>&1 \
  || { tail -5 $(1)/ref.log; exit 1; }
cp $(2) $(1)/in/net.v
cp tools/pad_models.v $(1)/in/pad_models.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes', 'in/pad_models.v']" \
  "verilog_design1_top: '$(DESIGN_TOP)'" \
  "verilog_design2_top: '$(DESIGN_TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQUIVALENCE_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(CLOCK_PORTS)))]" \
  "control_rule: off" \
  "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(HELD_PORTS)))}" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_SECONDS)" \
  "report_json: 'report.json'" \
  > $(1)/job.yaml
cd $(1) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; status=$$?; grep 'Verdict' equiv.log; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# the machine's own tools, which no package provides
.PHONY: tools-present
tools-present:
	@for command in signoff $(SYNTHESIS) $(ROUTER) $(EQUIVALENCE) verilator; do \
	  command -v $$command > /dev/null || { echo "required tool $$command is not installed"; exit 1; }; \
	done
