BUILD ?= build
BUILD_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
STAMPS := $(BUILD)/stamps
SIGNOFF ?= signoff
PDK_ROOT ?= /opt/pdk

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# design, as design.json states it
design = $(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP := $(call design,top)
DESIGN_RTL := $(call design,files)
DESIGN_MACROS := $(call design,macros)

# process kit, slow corner
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBS := $(foreach macro,$(DESIGN_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SLOW_LIBS := $(CELL_LIB) $(PAD_LIB) $(MACRO_LIBS)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# equivalence
CLOCK_PORTS := clk spi_sck
HELD_PORTS := scan_en=0 test_mode=0
EQUIVALENCE_LIBS := $(CELL_LIB) $(MACRO_LIBS)
EQUIVALENCE_SECONDS := 1200

# results
NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
NETLIST_SDC := $(BUILD)/synth/$(DESIGN_TOP).sdc
STAGES := floorplan pdn scan_swap place cts route eco final
PLACED_NETLIST := $(BUILD)/place.v

export PUFFIN_BUILD := $(BUILD_DIR)
export PUFFIN_NETLIST := $(abspath $(NETLIST))
export PUFFIN_SDC := $(abspath $(NETLIST_SDC))
export PUFFIN_TOP := $(DESIGN_TOP)
export PUFFIN_LIBS := $(SLOW_LIBS)
export PUFFIN_LEFS := $(TECH_LEF) $(CELL_LEF)
export PUFFIN_THREADS := $(THREADS)

.PHONY: all ci upset-bench upset-bench-release-1.0 upset-bench-hold-unguarded upset-bench-memo-unguarded upset-bench-mutant-6 upset-bench-store-bad-inputs upset-bench-late-bad-inputs hold-bench hold-bench-bad-input hold-bench-bad-fill hold-bench-bad-unread hold-bench-bad-premise hold-probe-bad-inputs hold-probe-mutants fault-bench fault-bench-release-2.1 fault-bench-release-2.2 fault-bench-delays fault-bench-delays-release-2.3 fault-bench-reset-bad-inputs fault-bench-mutant-96 picture eco-picture stage-picture help synth equiv floorplan pdn scan_swap place cts route eco release-1.0 release-1.1 release-1.2 metal_eco functional_eco release-2.0 release-2.2 reset_eco final gds gds-compare gds-compare-cases signoff drc-extra antenna-strict antenna-strict-case drc-kit-cells drc-kit-cells-case floorplan-check ci-flow early bench versions clean FORCE

all: ci-flow equiv early

help:
	@echo "make synth      synthesis of $(DESIGN_TOP) at the slow corner, into $(BUILD)/synth"
	@echo "make floorplan  the layout stages in order, each from the database of the one before"
	@echo "make pdn"
	@echo "make scan_swap"
	@echo "make place"
	@echo "make cts        clock tree and repair after it"
	@echo "make route      global and detailed routing, antenna repair and fill cells"
	@echo "make eco        a repair round on the routed design (ECO_PARASITICS=FOLDER reads its SPEF)"
	@echo "make release-1.0  the final database of release 1.0, rebuilt from its commit into $(BUILD)/release-1.0"
	@echo "make release-1.1  the final database and GDS of release 1.1, rebuilt from its commit into $(BUILD)/release-1.1"
	@echo "make release-1.2  the final database and DEF of release 1.2, rebuilt from its commit into $(BUILD)/release-1.2"
	@echo "make release-2.0  the final database and DEF of release 2.0, rebuilt from its commit into $(BUILD)/release-2.0"
	@echo "make release-2.2  the final database and DEF of release 2.2, rebuilt from its commit into $(BUILD)/release-2.2"
	@echo "make reset_eco  the metal-only ECO of release 2.3 on the release 2.2 database (FINAL_FROM=reset_eco)"
	@echo "make metal_eco   the metal-only ECO of release 1.2 on the release 1.1 database"
	@echo "make functional_eco  the new netlist's changes patched into the release 1.0 database"
	@echo "make final      the final database, DEF and netlist of this flow's own layout (FINAL_FROM=reset_eco: release 2.3's ECO)"
	@echo "make gds        the final GDS with seal ring and fill"
	@echo "make gds-compare  layers of GDS_LAYOUT against GDS_BASE: equal below Metal1, fill changed only beside wire changes"
	@echo "make gds-compare-cases  the comparison on bad inputs made from GDS_CASE, each of which must fail"
	@echo "make signoff    everything to the GDS, the sign-off command, the project's own checks, the kit's decks around its cells and the views"
	@echo "make views      the hand-off views of the final layout, each read back, into $(BUILD)/views"
	@echo "make views-cases  damaged views, on which the read-back must fail"
	@echo "make drc-extra  the kit's extra DRC rules on the final GDS, which the whole sign-off leaves out"
	@echo "make antenna-strict  the stricter antenna deck on the final GDS, for nets across the arrays' edges"
	@echo "make antenna-strict-case  the antenna check on small layouts within and past its allowance"
	@echo "make drc-kit-cells  the kit's main and maximal DRC decks around the kit's pads and arrays, which the sign-off takes as black boxes"
	@echo "make drc-kit-cells-case  the same on a copy with shapes too near a pad's and an array's own, which must fail"
	@echo "make floorplan-check  holds the placed design to the floorplan and scan targets"
	@echo "make ci-flow    synthesis through global placement, and the floorplan check"
	@echo "make equiv      proves the placed netlist equal to the RTL"
	@echo "make early      sign-off of constraints and taps on the placed design"
	@echo "make bench      sign-off of the design description, the testbench, its coverage and mutants"
	@echo "make upset-bench  the testbench runs that force upsets inside the design"
	@echo "make upset-bench-release-1.0  the runs of the new synchronizer and report copies, which must fail on release 1.0"
	@echo "make upset-bench-hold-unguarded  the runs of the fetch hold with nothing guarding the upset, which must fail"
	@echo "make upset-bench-memo-unguarded  the runs of the tag hold and way memo with nothing guarding the upset, which must fail"
	@echo "make upset-bench-mutant-6  the store runs on a copy with mutant 6, whose runs on entry 0's address must fail"
	@echo "make upset-bench-store-bad-inputs  store runs on copies that write, count, hold or rewrite a corrected entry wrongly, which must fail"
	@echo "make upset-bench-late-bad-inputs  timed reset chain runs with two copies upset, the vote bypassed or the chain bypassed, which must fail"
	@echo "make hold-bench  the fetch hold's own bench with its probe inside the design"
	@echo "make hold-bench-bad-input  its pairs run on a copy of the RTL with a broken word select, which must fail"
	@echo "make hold-bench-bad-fill  a run without the probe on a copy whose fills leave the held set valid, which must fail"
	@echo "make hold-bench-bad-unread  a run without the probe on a copy whose ID ignores the way-read bits: a listed miss, since the copy passes the bench and the target fails, so it is not in make ci"
	@echo "make hold-bench-bad-premise  copies that break the array pin premises, which must fail"
	@echo "make hold-probe-bad-inputs  design copies that each of the probe's checks must find"
	@echo "make hold-probe-mutants  mutants 1 and 104 of the sign-off's draw and a fetch gate that ignores a refill, which the probe must find"
	@echo "make fault-bench  bus pins in resets and at power-up, throughput, injections in flushes and sleep, counters in sleep, BIST with the CPU released"
	@echo "make fault-bench-release-2.1  the same runs on the RTL of release 2.1, which must fail, all but sleep_bus_error and power_up_reset"
	@echo "make fault-bench-release-2.2  the chip resets in the store loop on the RTL of release 2.2, which must fail"
	@echo "make fault-bench-delays  chip resets ahead of a write on a copy of the RTL whose clears carry the layout's delays"
	@echo "make fault-bench-delays-release-2.3  the same on a delayed copy of release 2.3's RTL, which must fail for every set of delays"
	@echo "make fault-bench-reset-bad-inputs  chip resets in the store loop on copies that break the reset's bounds, which must fail"
	@echo "make fault-bench-mutant-96  the checkpoint injection in sleep on a copy with control mutant 96, which must fail"
	@echo "make enable-pin-timing  worst setup into the I-cache enable pins, on the last sign-off's extraction"
	@echo "make upset-window  the window of late upsets, measured on the final layout"
	@echo "make bus-pin-timing  worst setup and hold at the bus pins, on the last sign-off's extraction"
	@echo "make reset-window  what a fall of rst_n reaches between clock edges, and when, on the last sign-off's extraction"
	@echo "make pad-tables  load range, own capacitance and delay of the kit's output pads"
	@echo "make power-breakdown  the last sign-off's power by unit, kind and array access (POWER_BASE=instances.tsv"
	@echo "                with POWER_BASE_NETLIST=netlist: against another run)"
	@echo "make power-breakdown-case  the breakdown on instances with a damaged line, which must fail"
	@echo "make power-per-access  the last sign-off's power with the arrays' clock pins taken per access,"
	@echo "                against POWER_LIMIT (73.0 mW)"
	@echo "make rail-ends  distance of each supply rail end from a via stack of its net (CHECK_DEF=any DEF)"
	@echo "make netlist-changes  the final netlist against release 1.1's: the same cells on the same nets, scan inputs aside"
	@echo "make eco-checks  netlist-changes and gds-compare, which make signoff runs for the metal-only ECO"
	@echo "make ci         bench, the upset and hold benches, ci-flow, equiv and early, as continuous integration runs them"
	@echo "make model      the protocol models, where model/model.mk exists"
	@echo "make picture   the picture of the final layout, $(PICTURE)"
	@echo "make eco-picture  the final layout with the cells of the functional ECO standing out, $(ECO_PICTURE)"
	@echo "make stage-picture  a picture of any stage (PICTURE_STAGE=place), drawn by OpenROAD"
	@echo "make versions   the versions of the tools"
	@echo "make clean      removes the results below $(BUILD)"
	@echo "make           ci-flow, equiv and early"
	@echo "Set THREADS=N to share the machine."

versions:
	@$(tool_versions)

# content stamps: a stamp is rewritten only when the hashes of its inputs change, so a stage
# runs again only when an input changed in content
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
SYNTH_INPUTS := design.json $(DESIGN_RTL) tools/synth.tcl tools/tools.mk \
  constraints/puffin_func.sdc constraints/puffin_common.sdc $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF)

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DESIGN_TOP) $(SLOW_LIBS))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	PUFFIN_SYNTH=$(@D) PUFFIN_RTL="$(DESIGN_RTL)" PUFFIN_SDC=constraints/puffin_func.sdc $(call synthesize,$(@D))
	cp constraints/puffin_func.sdc $(NETLIST_SDC)
	cp constraints/puffin_common.sdc $(@D)/puffin_common.sdc
	@cat $(@D)/counts.txt

$(NETLIST_SDC): $(NETLIST)

synth: $(NETLIST)

# layout stages, each read from the database that the one before saved
FLOW_SHARED := $(filter-out $(addprefix flow/,$(addsuffix .tcl,$(STAGES))),$(wildcard flow/*.tcl)) tools/tools.mk \
  tools/layout_hooks.tcl

$(STAMPS)/floorplan: $(NETLIST) $(NETLIST_SDC) FORCE
	$(call stamp,$(NETLIST) $(NETLIST_SDC) $(BUILD)/synth/puffin_common.sdc flow/floorplan.tcl $(FLOW_SHARED))

$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SHARED))

$(STAMPS)/scan_swap: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/scan_swap.tcl $(FLOW_SHARED))

$(STAMPS)/place: $(BUILD)/scan_swap.odb FORCE
	$(call stamp,$(BUILD)/scan_swap.odb flow/place.tcl $(FLOW_SHARED))

$(BUILD)/%.odb: $(STAMPS)/%
	$(call route,flow/$*.tcl,$(BUILD)/$*)

$(BUILD)/%.def $(BUILD)/%.v: $(BUILD)/%.odb
	@test -f $@ || { echo "flow/$*.tcl wrote no $@"; exit 1; }

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_swap: $(BUILD)/scan_swap.odb
place: $(BUILD)/place.odb

# clock tree, routing, the last repair round and the final database
ECO_PARASITICS ?=
export PUFFIN_ECO_PARASITICS := $(ECO_PARASITICS)

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/cts.tcl $(FLOW_SHARED))

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/route.tcl $(FLOW_SHARED))

$(STAMPS)/eco: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl $(FLOW_SHARED) $(wildcard $(ECO_PARASITICS)/*.spef),$(ECO_PARASITICS))

# The release is laid out from the start (FINAL_FROM=eco), as releases 2.0 to 2.2 were. Release 2.3 was a
# metal-only ECO on the final database of release 2.2 (FINAL_FROM=reset_eco), which make rebuilds from the
# commit of its sign-off with that commit's own flow, at the thread count that made it. Release 1.2 is a metal-only ECO on the
# final database of release 1.1 (FINAL_FROM=metal_eco), which is rebuilt from its own commit with its
# own flow (which in turn rebuilds release 1.0 from its commit and patches it), at the thread count
# that made it. FINAL_FROM=functional_eco takes the final database from this flow's own functional
# ECO on release 1.0.
RELEASE_1_1 := 51ab1f92d4108747409a1a2e0e50c2038d164615
RELEASE_1_1_DIR := $(BUILD_DIR)/release-1.1
RELEASE_1_1_DB := $(RELEASE_1_1_DIR)/build/final.odb
RELEASE_1_1_GDS := $(RELEASE_1_1_DIR)/build/final.gds
RELEASE_1_0 := 28f365c4ee21b135154ca4e334236376c96b07b8
RELEASE_1_0_THREADS := 8
START_DIR := $(BUILD_DIR)/release-1.0
START_DB := $(START_DIR)/build/final.odb
FINAL_FROM ?= eco

# Release 1.2's final layout, rebuilt from its last commit with that commit's own flow, which the
# frozen check of release 2.0 compared with.
RELEASE_1_2 := 9731c4188600c3d8d8feca79fb7c046ace931823
RELEASE_1_2_DIR := $(BUILD_DIR)/release-1.2
RELEASE_1_2_DEF := $(RELEASE_1_2_DIR)/build/final.def

$(RELEASE_1_2_DEF):
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR)/source
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)/source
	GIT_DIR=$$(git rev-parse --absolute-git-dir) MAKEFLAGS= $(MAKE) -C $(RELEASE_1_2_DIR)/source \
	  BUILD=$(RELEASE_1_2_DIR)/build THREADS=$(RELEASE_1_0_THREADS) final \
	  > $(RELEASE_1_2_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_2_DIR)/make.log; exit 1; }

release-1.2: $(RELEASE_1_2_DEF)

# The frozen check compares release 2.1's pins, pin order and outline with release 2.0's final
# layout, which make rebuilds from the commit of its sign-off with that commit's own flow, at the
# thread count that made it.
RELEASE_2_0 := 4b661a9c99c34b58e84d26eab371bd8259ec4f91
RELEASE_2_0_THREADS := 8
RELEASE_2_0_DIR := $(BUILD_DIR)/release-2.0
RELEASE_2_0_DEF := $(RELEASE_2_0_DIR)/build/final.def

$(RELEASE_2_0_DEF):
	rm -rf $(RELEASE_2_0_DIR) && mkdir -p $(RELEASE_2_0_DIR)/source
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)/source
	GIT_DIR=$$(git rev-parse --absolute-git-dir) MAKEFLAGS= $(MAKE) -C $(RELEASE_2_0_DIR)/source \
	  BUILD=$(RELEASE_2_0_DIR)/build THREADS=$(RELEASE_2_0_THREADS) final \
	  > $(RELEASE_2_0_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_2_0_DIR)/make.log; exit 1; }

release-2.0: $(RELEASE_2_0_DEF)

RELEASE_2_2 := 75e23ac219fb02df08382dd917a5d36935f0d034
RELEASE_2_2_THREADS := 8
RELEASE_2_2_DIR := $(BUILD_DIR)/release-2.2
RELEASE_2_2_DB := $(RELEASE_2_2_DIR)/build/final.odb
RELEASE_2_2_DEF := $(RELEASE_2_2_DIR)/build/final.def

$(RELEASE_2_2_DB):
	rm -rf $(RELEASE_2_2_DIR) && mkdir -p $(RELEASE_2_2_DIR)/source
	git archive $(RELEASE_2_2) | tar -x -C $(RELEASE_2_2_DIR)/source
	GIT_DIR=$$(git rev-parse --absolute-git-dir) MAKEFLAGS= $(MAKE) -C $(RELEASE_2_2_DIR)/source \
	  BUILD=$(RELEASE_2_2_DIR)/build THREADS=$(RELEASE_2_2_THREADS) final \
	  > $(RELEASE_2_2_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_2_2_DIR)/make.log; exit 1; }

$(RELEASE_2_2_DEF): $(RELEASE_2_2_DB)
	@test -f $@ || { echo "the build of release 2.2 wrote no $@"; exit 1; }

release-2.2: $(RELEASE_2_2_DB)

# the scan chains of release 2.2 stand as they were, so their list comes with the database
$(BUILD)/reset_eco_start.odb: $(RELEASE_2_2_DB)
	cp $< $@
	cp $(RELEASE_2_2_DIR)/build/scan_chains.txt $(BUILD)/reset_eco_chains.txt

$(STAMPS)/reset_eco: $(BUILD)/reset_eco_start.odb $(NETLIST_SDC) FORCE
	$(call stamp,$(BUILD)/reset_eco_start.odb $(NETLIST_SDC) flow/reset_eco.tcl $(FLOW_SHARED))

reset_eco: $(BUILD)/reset_eco.odb

# The nested build of release 1.1 takes release 1.0 from this repository's history, through GIT_DIR.
# The GDS is made in a second call without it, since the kit's seal ring script labels the layout
# with the commit of whatever repository git finds, and GIT_DIR would make that this one's.
$(RELEASE_1_1_DB):
	rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_DIR)/source
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)/source
	GIT_DIR=$$(git rev-parse --absolute-git-dir) MAKEFLAGS= $(MAKE) -C $(RELEASE_1_1_DIR)/source \
	  BUILD=$(RELEASE_1_1_DIR)/build THREADS=$(RELEASE_1_0_THREADS) final \
	  > $(RELEASE_1_1_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/make.log; exit 1; }
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_1_DIR)/source BUILD=$(RELEASE_1_1_DIR)/build THREADS=$(RELEASE_1_0_THREADS) gds \
	  >> $(RELEASE_1_1_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/make.log; exit 1; }

$(RELEASE_1_1_GDS): $(RELEASE_1_1_DB)
	@test -f $@ || { echo "the build of release 1.1 wrote no $@"; exit 1; }

release-1.1: $(RELEASE_1_1_DB) $(RELEASE_1_1_GDS)

$(BUILD)/metal_eco_start.odb: $(RELEASE_1_1_DB)
	cp $< $@

$(STAMPS)/metal_eco: $(BUILD)/metal_eco_start.odb $(NETLIST_SDC) FORCE
	$(call stamp,$(BUILD)/metal_eco_start.odb $(NETLIST_SDC) flow/metal_eco.tcl $(FLOW_SHARED))

metal_eco: $(BUILD)/metal_eco.odb
ECO_NETLIST := $(BUILD)/eco_netlist.txt
export PUFFIN_ECO_NETLIST := $(abspath $(ECO_NETLIST))
export PUFFIN_ECO_CHAINS := $(START_DIR)/build/scan_chains.txt
export PUFFIN_FINAL_FROM := $(FINAL_FROM)

$(START_DB):
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)/source
	git archive $(RELEASE_1_0) | tar -x -C $(START_DIR)/source
	MAKEFLAGS= $(MAKE) -C $(START_DIR)/source BUILD=$(START_DIR)/build THREADS=$(RELEASE_1_0_THREADS) final \
	  > $(START_DIR)/make.log 2>&1 || { tail -20 $(START_DIR)/make.log; exit 1; }

release-1.0: $(START_DB)

$(BUILD)/eco_start.odb: $(START_DB)
	cp $< $@

$(STAMPS)/eco_netlist: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/eco_netlist.tcl $(FLOW_SHARED))

$(ECO_NETLIST): $(STAMPS)/eco_netlist
	$(call route,flow/eco_netlist.tcl,$(BUILD)/eco_netlist)

$(STAMPS)/functional_eco: $(BUILD)/eco_start.odb $(ECO_NETLIST) FORCE
	$(call stamp,$(BUILD)/eco_start.odb $(ECO_NETLIST) $(PUFFIN_ECO_CHAINS) flow/functional_eco.tcl $(FLOW_SHARED))

functional_eco: $(BUILD)/functional_eco.odb

$(STAMPS)/final: $(BUILD)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(BUILD)/$(FINAL_FROM).odb flow/final.tcl $(FLOW_SHARED),$(FINAL_FROM))

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb

# GDS: the cells' own layouts under the routed DEF, then the kit's seal ring, then fill
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach macro,$(DESIGN_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
  $(foreach macro,$(DESIGN_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
SEAL_MARGIN := 5
GDS_DIR := $(BUILD_DIR)/gds

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py flow/fill.py
	@mkdir -p $(GDS_DIR)
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD_DIR)/final.def -rd top_name=$(DESIGN_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd output=$(GDS_DIR)/merged.gds > $(GDS_DIR)/merge.log 2>&1 || { tail -5 $(GDS_DIR)/merge.log; exit 1; }
	side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(BUILD)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd input=$(GDS_DIR)/merged.gds -rd output=$(GDS_DIR)/sealed.gds \
	  > $(GDS_DIR)/seal.log 2>&1 && test -s $(GDS_DIR)/sealed.gds || { tail -5 $(GDS_DIR)/seal.log; exit 1; }
	klayout -zz -r flow/fill.py -rd input_file=$(GDS_DIR)/sealed.gds -rd output_file=$(GDS_DIR)/final.gds \
	  -rd seal_margin=$(SEAL_MARGIN) > $(GDS_DIR)/fill.log 2>&1 || { tail -5 $(GDS_DIR)/fill.log; exit 1; }
	mv $(GDS_DIR)/final.gds $@

gds: $(BUILD)/final.gds

# Layer comparison of a final GDS with the base release's, for a metal-only ECO. Every layer
# below Metal1 must be equal, and metal fill may differ only in tiles whose wires changed.
GDS_BASE ?= $(RELEASE_1_1_GDS)
GDS_LAYOUT ?= $(BUILD)/final.gds
GDS_LAYERS := $(KLAYOUT_TECH)/tech/sg13g2.lyp
GDS_COMPARE_THREADS ?= 4

gds-compare:
	klayout -zz -r checks/gds_compare.py -rd base=$(abspath $(GDS_BASE)) -rd layout=$(abspath $(GDS_LAYOUT)) \
	  -rd layers=$(GDS_LAYERS) -rd seal_margin=$(SEAL_MARGIN) -rd threads=$(GDS_COMPARE_THREADS)

# Bad inputs for the comparison, made from GDS_CASE: a standard cell moved by one site, the
# device fill shifted and one Metal3 fill square taken out. Each must fail. The good case adds
# one Metal3 wire to GDS_CASE_SEALED, the sealed GDS that GDS_CASE was filled from, and fills it
# again. It must pass with fill changed in that wire's tile only.
GDS_CASE ?= $(GDS_LAYOUT)
GDS_CASE_SEALED ?= $(GDS_DIR)/sealed.gds
GDS_CASE_DIR := $(BUILD_DIR)/gds_compare_case
GDS_BAD_CASES := moved_cell device_fill metal_fill

gds-compare-cases:
	@mkdir -p $(GDS_CASE_DIR)
	@for case in $(GDS_BAD_CASES); do \
	  klayout -zz -r tests/cases/gds_compare_case.py -rd input_file=$(abspath $(GDS_CASE)) -rd case=$$case \
	    -rd output_file=$(GDS_CASE_DIR)/$$case.gds -rd seal_margin=$(SEAL_MARGIN) || exit 1; done
	klayout -zz -r tests/cases/gds_compare_case.py -rd input_file=$(abspath $(GDS_CASE_SEALED)) -rd case=wire \
	  -rd output_file=$(GDS_CASE_DIR)/wire_sealed.gds -rd seal_margin=$(SEAL_MARGIN) -rd fill_from=$(abspath $(GDS_CASE))
	klayout -zz -r flow/fill.py -rd input_file=$(GDS_CASE_DIR)/wire_sealed.gds -rd output_file=$(GDS_CASE_DIR)/wire.gds \
	  -rd seal_margin=$(SEAL_MARGIN) > $(GDS_CASE_DIR)/wire_fill.log 2>&1 || { tail -5 $(GDS_CASE_DIR)/wire_fill.log; exit 1; }
	@status=0; \
	for case in self wire $(GDS_BAD_CASES); do \
	  layout=$(GDS_CASE_DIR)/$$case.gds; test $$case = self && layout=$(abspath $(GDS_CASE)); \
	  $(MAKE) --no-print-directory gds-compare GDS_BASE=$(GDS_CASE) GDS_LAYOUT=$$layout > $(GDS_CASE_DIR)/$$case.log 2>&1; \
	  result=$$?; grep -E '^(PASS|FAIL) gds_compare' $(GDS_CASE_DIR)/$$case.log | sed "s/^/$$case: /"; \
	  case $$case in \
	    self) test $$result -eq 0 || status=1 ;; \
	    wire) test $$result -eq 0 && grep -q '^PASS gds_compare: .*fill changed on Metal3 (1 tile),' \
	      $(GDS_CASE_DIR)/$$case.log || status=1 ;; \
	    *) test $$result -ne 0 || status=1 ;; \
	  esac; \
	done; \
	grep -q '^FAIL gds_compare: [1-9][0-9]* of [0-9]* device layers differ.*Activ.drawing' $(GDS_CASE_DIR)/moved_cell.log || status=1; \
	grep -q '^FAIL gds_compare: [1-9][0-9]* of [0-9]* device layers differ.*Activ.filler' $(GDS_CASE_DIR)/device_fill.log || status=1; \
	grep -q '^FAIL gds_compare: 0 of .* 1 fill change without a wire change (Metal3 tile' \
	  $(GDS_CASE_DIR)/metal_fill.log || status=1; \
	test $$status -eq 0 && echo "gds compare cases: the file itself and the added wire pass, every bad input fails" \
	  || { echo "gds compare cases: a case gave the wrong verdict (logs in $(GDS_CASE_DIR))"; exit 1; }

include checks/floorplan.mk

ci-flow: place floorplan-check floorplan-cases

# equivalence of the last netlist of the flow with the RTL
EQUIVALENCE_DIR := $(BUILD_DIR)/equiv

$(STAMPS)/equiv: $(PLACED_NETLIST) FORCE
	$(call stamp,$(PLACED_NETLIST) design.json $(DESIGN_RTL) tools/pad_boxes.v tools/pad_models.v tools/tools.mk $(EQUIVALENCE_LIBS),$(CLOCK_PORTS) $(HELD_PORTS))

$(BUILD)/equiv.pass: $(STAMPS)/equiv
	@rm -f $@
	$(call equivalence,$(EQUIVALENCE_DIR),$(PLACED_NETLIST))
	@touch $@

equiv: $(BUILD)/equiv.pass

# sign-off
early: $(BUILD)/place.def
	$(SIGNOFF) run signoff/puffin.toml --early $(BUILD)/place.def

bench:
	$(SIGNOFF) run signoff/puffin.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# The upset bench forces registers inside the design, which the sign-off's bench must not reach and
# its mutants cannot, since they flatten the design. It runs on the RTL with the kit's models, each
# run to its last line, which must be BENCH PASS.
UPSET_BENCH = $(TOP_BENCH) tb/puffin_tb_upset.sv
UPSET_RUNS := recovery_timing refill_upset/dcache_line refill_upset/dcache_tag refill_upset/dcache_way \
  refill_upset/dcache_state refill_upset/icache_line refill_upset/icache_tag refill_upset/icache_way \
  refill_upset/dcache_carried refill_upset/icache_carried control_upset/cpu_reset control_upset/bist_start \
  control_upset/err control_upset/bus_error control_upset/bus_error_addr control_upset/bus_error_set \
  control_upset/cpu_hold control_upset/bist_busy control_upset/spi_write_request \
  refill_upset/dcache_late refill_upset/icache_late \
  pipeline_upset/cpu_pc_carried pipeline_upset/cpu_rd_carried pipeline_upset/cpu_result_carried \
  pipeline_upset/cpu_commit_carried \
  control_upset/root_sync_copy0_first control_upset/root_sync_copy0_second control_upset/root_sync_copy1_first \
  control_upset/root_sync_copy1_second control_upset/root_sync_copy2_first control_upset/root_sync_copy2_second \
  control_upset/bus_sync_copy0_first control_upset/bus_sync_copy0_second control_upset/bus_sync_copy1_first \
  control_upset/bus_sync_copy1_second control_upset/bus_sync_copy2_first control_upset/bus_sync_copy2_second \
  control_upset/cpu_sync_copy0_first control_upset/cpu_sync_copy0_second control_upset/cpu_sync_copy1_first \
  control_upset/cpu_sync_copy1_second control_upset/cpu_sync_copy2_first control_upset/cpu_sync_copy2_second \
  control_upset/report_corrected control_upset/report_uncorrectable control_upset/report_error_set \
  control_upset/report_addr
UPSET_DIR := $(BUILD)/upset

# The runs of the fetch hold have a program of their own, which the main bench does not know. They
# start as the host test, and the hold probe loads their program in its place during reset.
UPSET_HOLD_BENCH = $(UPSET_BENCH) tb/puffin_tb_upset_hold.sv
UPSET_HOLD_HOST := pipeline_upset
UPSET_HOLD_RUNS := hold_upset/fetch_control_copy0_off hold_upset/fetch_control_copy1_off \
  hold_upset/fetch_control_copy2_off hold_upset/fetch_control_copy0_on hold_upset/fetch_control_copy1_on \
  hold_upset/fetch_control_copy2_on hold_upset/hold_valid hold_upset/hold_index0 hold_upset/hold_index0_alias \
  hold_upset/hold_index8 hold_upset/hold_parity0 hold_upset/hold_parity1

# The runs of the tag hold and the way memo start in the same way, with a program whose loop reads
# each way of the I-cache alone, or one whose loop refills three lines of one set on every pass.
UPSET_MEMO_BENCH = $(UPSET_BENCH) tb/puffin_tb_upset_memo.sv
UPSET_MEMO_RUNS := memo_upset/tag_valid memo_upset/tag_index0 memo_upset/tag_index7 memo_upset/tag_index0_alias \
  memo_upset/memo_valid memo_upset/if_way0_set memo_upset/if_way0_clear memo_upset/if_way1_set \
  memo_upset/if_way1_clear memo_upset/id_way0_set memo_upset/id_way0_clear memo_upset/id_way1_set \
  memo_upset/id_way1_clear memo_upset/held_way0_set memo_upset/held_way0_clear memo_upset/held_way1_set \
  memo_upset/held_way1_clear evict_upset/tag_valid_set_refill evict_upset/tag_valid_set_recovery \
  evict_upset/tag_valid_set_fill evict_upset/tag_valid_set_restart

# The runs of the store buffer entries start in the same way, with a program whose stores queue in
# both entries and are read back from the memory.
UPSET_STORE_BENCH = $(UPSET_BENCH) tb/puffin_tb_upset_store.sv
UPSET_STORE_ENTRY0_ADDRESS := store_upset/entry0_address4 store_upset/entry0_strobe0 \
  store_upset/entry0_address_check0 store_upset/entry0_address_check6
UPSET_STORE_RUNS := store_upset/entry0_data5 store_upset/entry0_check1 store_upset/entry1_data5 \
  store_upset/entry1_check1 $(UPSET_STORE_ENTRY0_ADDRESS) store_upset/entry1_address4

# The runs of the timed reset chain take the store runs' program. Each bit of each copy is upset to 0
# once while the chip runs and once in the core cycle in which rst_n falls on a write, and upset to 1
# in reset, in the cycle after the bit has taken the 0, because the chain alone holds the core
# in reset while rst_n is low. rst_n falls in the first, second or third core cycle of the write for
# copy 0, 1 or 2, so every bit is upset at each point of the bus cycle.
UPSET_LATE_BENCH = $(UPSET_BENCH) tb/puffin_tb_upset_late.sv
UPSET_LATE_BITS := $(foreach copy,0 1 2,$(foreach bit,0 1 2 3 4,copy$(copy)_bit$(bit)))
UPSET_LATE_RUNS := $(addprefix store_upset/late_,$(UPSET_LATE_BITS)) $(addprefix store_upset/late_reset_,$(UPSET_LATE_BITS)) \
  $(addprefix store_upset/late_set_,$(UPSET_LATE_BITS))

upset-bench:
	@mkdir -p $(UPSET_DIR); printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_BENCH) > $(UPSET_DIR)/files.f; \
	printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_HOLD_BENCH) > $(UPSET_DIR)/hold_files.f; \
	printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_MEMO_BENCH) > $(UPSET_DIR)/memo_files.f; \
	printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_STORE_BENCH) > $(UPSET_DIR)/store_files.f; \
	printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_LATE_BENCH) > $(UPSET_DIR)/late_files.f; \
	failed=""; \
	for run in $(UPSET_RUNS) $(UPSET_HOLD_RUNS) $(UPSET_MEMO_RUNS) $(UPSET_STORE_RUNS) $(UPSET_LATE_RUNS); do \
	  test=$${run%%/*}; upset=$${run#$$test}; upset=$${upset#/}; name=$$test$${upset:+-$$upset}; \
	  args="+test=$$test$${upset:+ +upset=$$upset} +period_ns=8.547"; files=files.f; \
	  case " $(UPSET_HOLD_RUNS) " in *" $$run "*) \
	    args="+test=$(UPSET_HOLD_HOST) +program=$$test +upset=$$upset +period_ns=8.547"; files=hold_files.f ;; esac; \
	  case " $(UPSET_MEMO_RUNS) " in *" $$run "*) \
	    args="+test=$(UPSET_HOLD_HOST) +program=$$test +upset=$$upset +period_ns=8.547"; files=memo_files.f ;; esac; \
	  case " $(UPSET_STORE_RUNS) " in *" $$run "*) \
	    args="+test=$(UPSET_HOLD_HOST) +program=$$test +upset=$$upset +period_ns=8.547"; files=store_files.f ;; esac; \
	  case " $(UPSET_LATE_RUNS) " in *" $$run "*) \
	    args="+test=$(UPSET_HOLD_HOST) +program=$$test +upset=$$upset +period_ns=8.547"; files=late_files.f ;; esac; \
	  $(call simulate_check,$(UPSET_DIR)/$$files,puffin_tb,$$args,$(UPSET_DIR)/$$name.log); status=$$?; \
	  last=$$(grep -v 'timing check' $(UPSET_DIR)/$$name.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(UPSET_DIR)/$$name.log; then \
	    echo "FAIL upset bench $$name: $$(grep -m1 'BENCH FAIL' $(UPSET_DIR)/$$name.log || echo "exit $$status, last line: $$last")"; \
	    failed="$$failed $$name"; \
	  else echo "PASS upset bench $$name"; fi; \
	done; \
	test -z "$$failed" || { echo "upset bench failed:$$failed"; exit 1; }

# The runs of the fetch hold with nothing to guard the upset: every copy of FETCH_CONTROL is upset
# at once, and the check of the hold register is held quiet. Every run must fail.
upset-bench-hold-unguarded:
	@mkdir -p $(UPSET_DIR); printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_HOLD_BENCH) > $(UPSET_DIR)/hold_files.f; \
	passed=""; \
	for run in $(UPSET_HOLD_RUNS); do \
	  test=$${run%%/*}; upset=$${run#*/}; name=unguarded-$$test-$$upset; \
	  args="+test=$(UPSET_HOLD_HOST) +program=$$test +upset=$$upset +period_ns=8.547 $(call define_macro,PUFFIN_UPSET_UNGUARDED)"; \
	  $(call simulate_check,$(UPSET_DIR)/hold_files.f,puffin_tb,$$args,$(UPSET_DIR)/$$name.log); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $(UPSET_DIR)/$$name.log); \
	  if [ -n "$$line" ]; then echo "fails unguarded as it must: $$upset: $${line#*BENCH FAIL }"; \
	  else echo "FAIL upset bench unguarded: $$upset did not fail (exit $$status)"; passed="$$passed $$upset"; fi; \
	done; \
	test -z "$$passed" || { echo "runs that pass with nothing guarding the upset:$$passed"; exit 1; }

# The runs of the tag hold and the way memo with nothing to guard the upset: the check of the
# register is held quiet, and for the ways register so is the retry of a hit in a way that was not
# read. Every run must fail. Of the eviction runs, those in a fill cycle and in a restart can fail
# on the missing flag only, because the refill's clear or the restart's tag read replaces the upset
# at the next edge.
upset-bench-memo-unguarded:
	@mkdir -p $(UPSET_DIR); printf '%s\n' $(DESIGN_RTL) $(CHECK_MODELS) $(UPSET_MEMO_BENCH) > $(UPSET_DIR)/memo_files.f; \
	passed=""; \
	for run in $(UPSET_MEMO_RUNS); do \
	  test=$${run%%/*}; upset=$${run#*/}; name=unguarded-$$test-$$upset; \
	  args="+test=$(UPSET_HOLD_HOST) +program=$$test +upset=$$upset +period_ns=8.547 $(call define_macro,PUFFIN_UPSET_UNGUARDED)"; \
	  $(call simulate_check,$(UPSET_DIR)/memo_files.f,puffin_tb,$$args,$(UPSET_DIR)/$$name.log); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $(UPSET_DIR)/$$name.log); \
	  if [ -n "$$line" ]; then echo "fails unguarded as it must: $$upset: $${line#*BENCH FAIL }"; \
	  else echo "FAIL upset bench unguarded: $$upset did not fail (exit $$status)"; passed="$$passed $$upset"; fi; \
	done; \
	test -z "$$passed" || { echo "runs that pass with nothing guarding the upset:$$passed"; exit 1; }

# Copies of the RTL for the store runs: the copy $(1) with the patches $(2) applied, whose file
# list the runs read.
UPSET_STORE_DIR := $(BUILD_DIR)/upset-store

define store_copy
rm -rf $(UPSET_STORE_DIR)/$(1) && mkdir -p $(UPSET_STORE_DIR)/$(1) && cp -r rtl $(UPSET_STORE_DIR)/$(1)/ && \
for change in $(2); do \
  patch -s -p1 --forward --fuzz=0 -d $(UPSET_STORE_DIR)/$(1) < $$change || { echo "FAIL $(1): $$change does not apply"; exit 1; }; \
done; \
printf '%s\n' $(addprefix $(UPSET_STORE_DIR)/$(1)/,$(DESIGN_RTL)) $(CHECK_MODELS) $(abspath $(UPSET_STORE_BENCH)) \
  > $(UPSET_STORE_DIR)/$(1)/files.f
endef

# one store run, the upset $(2) on the copy $(1) with the options $(3), its log named after the upset
store_copy_run = $(call simulate_check,$(UPSET_STORE_DIR)/$(1)/files.f,puffin_tb,+test=$(UPSET_HOLD_HOST) \
  +program=store_upset +upset=$(2) +period_ns=8.547 $(3),$(UPSET_STORE_DIR)/$(1)/$(2).log)

# Mutant 6 of the sign-off's mutant draw inverts address check bit 2 of entry 0 on its way to the
# bus unit, which corrects it alone. Every run that upsets entry 0's address codeword must then
# fail on the dropped store, the wrong word or the bus error interrupt. The other runs cannot
# meet the mutant and are only reported.
MUTANT_6_FAILURE := bus error interrupt|write to word|write of |the pins write|no write of word

upset-bench-mutant-6:
	@$(call store_copy,mutant_6,tests/upset/mutant_6.diff)
	@missed=""; \
	for run in $(UPSET_STORE_RUNS); do \
	  upset=$${run#*/}; log=$(UPSET_STORE_DIR)/mutant_6/$$upset.log; \
	  $(call store_copy_run,mutant_6,$$upset); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $$log); last=$$(grep -v 'timing check' $$log | tail -n 1); \
	  case " $(UPSET_STORE_ENTRY0_ADDRESS) " in \
	    *" $$run "*) \
	      if echo "$$line" | grep -qE '$(MUTANT_6_FAILURE)'; then echo "fails on mutant 6 as it must: $$upset: $${line#*BENCH FAIL }"; \
	      else echo "FAIL upset bench mutant 6: $$upset did not fail on the store (exit $$status, $${line:-last line: $$last})"; \
	        missed="$$missed $$upset"; fi ;; \
	    *) \
	      if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$line" ]; then echo "passes on mutant 6, not counted: $$upset"; \
	      else echo "fails on mutant 6, not counted: $$upset: $${line:-exit $$status, last line: $$last}"; fi ;; \
	  esac; \
	done; \
	test -z "$$missed" || { echo "runs on entry 0's address codeword that mutant 6 leaves passing:$$missed"; exit 1; }

# The checks of the store runs on bad inputs: a copy that writes the stored data without its
# correction, so the pins carry the upset word, a copy that counts a corrected entry in
# BUS_CORRECTED, a copy whose waiting entries recompute their check bits, a copy whose bus unit
# holds back an entry with a single data error, and an unchanged copy with the upset forced on the
# entry's output, which does not hold it. Each run must fail on the line given.
upset-bench-store-bad-inputs:
	@$(call store_copy,bad_store_correction,tests/upset/bad_store_correction.diff)
	@$(call store_copy,bad_store_count,tests/upset/bad_store_count.diff)
	@$(call store_copy,bad_store_refresh,tests/upset/bad_store_refresh.diff)
	@$(call store_copy,bad_store_hold,tests/upset/bad_store_hold.diff)
	@$(call store_copy,output_force,)
	@passed=""; \
	for case in bad_store_correction:entry0_data5:'the pins write' bad_store_correction:entry1_data5:'the pins write' \
	  bad_store_count:entry0_check1:'BUS_CORRECTED went from' bad_store_count:entry1_data5:'BUS_CORRECTED went from' \
	  bad_store_refresh:entry0_check1:'changed while its store waited' bad_store_hold:entry0_data5:'still waits' \
	  output_force:entry0_address4:'lost the upset value'; do \
	  copy=$${case%%:*}; rest=$${case#*:}; upset=$${rest%%:*}; pattern=$${rest#*:}; log=$(UPSET_STORE_DIR)/$$copy/$$upset.log; \
	  options=""; test $$copy != output_force || options="$(call define_macro,PUFFIN_UPSET_STORE_OUTPUT)"; \
	  $(call store_copy_run,$$copy,$$upset,$$options); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $$log); \
	  if echo "$$line" | grep -q "$$pattern"; then echo "$$copy $$upset gives, as it must: $${line#*BENCH FAIL }"; \
	  else echo "FAIL upset bench $$copy: $$upset did not fail on '$$pattern' (exit $$status, $${line:-no BENCH FAIL})"; \
	    passed="$$passed $$copy:$$upset"; fi; \
	done; \
	test -z "$$passed" || { echo "store runs that miss their bad input:$$passed"; exit 1; }

# Copies of the RTL for the runs of the timed reset chain, made as for the store runs
UPSET_LATE_DIR := $(BUILD_DIR)/upset-late

define late_copy
rm -rf $(UPSET_LATE_DIR)/$(1) && mkdir -p $(UPSET_LATE_DIR)/$(1) && cp -r rtl $(UPSET_LATE_DIR)/$(1)/ && \
for change in $(2); do \
  patch -s -p1 --forward --fuzz=0 -d $(UPSET_LATE_DIR)/$(1) < $$change || { echo "FAIL $(1): $$change does not apply"; exit 1; }; \
done; \
printf '%s\n' $(addprefix $(UPSET_LATE_DIR)/$(1)/,$(DESIGN_RTL)) $(CHECK_MODELS) $(abspath $(UPSET_LATE_BENCH)) \
  > $(UPSET_LATE_DIR)/$(1)/files.f
endef

late_copy_run = $(call simulate_check,$(UPSET_LATE_DIR)/$(1)/files.f,puffin_tb,+test=$(UPSET_HOLD_HOST) \
  +program=store_upset +upset=$(2) +period_ns=8.547 $(3),$(UPSET_LATE_DIR)/$(1)/$(4).log)

# The checks of the chain's runs on bad inputs. The same upset in two copies must fail on the
# unchanged RTL. While the chip runs it stops the pins or clears the chip. After the fall of rst_n
# a 0 that reaches bit 4 early clears the pins off a pin edge or stops bus_clk before the write is
# sampled, a 1 in bit 1 before the pin edge at E3 lets the bus unit back onto the pins, and a 1
# that delays the clear lets bus_clk rise after E5. +late_quiet= leaves out the checks that fail
# first, so that each check is seen to fail, and +late_cycle= moves the fall to another core cycle
# of the write. An upset of copy 0 alone must fail in the same ways on a copy whose chain uses
# copy 0 in place of its vote (bad_late_vote.diff). Every fall of rst_n must fail on a copy whose
# registers take root_sync in place of the chain's last stage, so that they are cleared at once and
# released untimed (bad_late_release.diff). Each run must fail on the line given.
upset-bench-late-bad-inputs:
	@$(call late_copy,unchanged,)
	@$(call late_copy,bad_late_vote,tests/upset/bad_late_vote.diff)
	@$(call late_copy,bad_late_release,tests/upset/bad_late_release.diff)
	@passed=""; \
	for case in unchanged:late_copies01_bit0::'while rst_n is high' unchanged:late_copies12_bit2::'while rst_n is high' \
	  unchanged:late_copies02_bit4::'while rst_n is high' unchanged:late_copies01_bit0:late_quiet=reset:'write to word' \
	  unchanged:late_reset_copies01_bit4::'strobes changed' \
	  unchanged:late_reset_copies01_bit4:late_quiet=strobes:'bus_addr changed' \
	  unchanged:late_reset_copies01_bit4:late_quiet=strobes,address:'data pins changed' \
	  unchanged:late_reset_copies01_bit4:late_quiet=strobes,address,data:'before the pin edge that ends the write' \
	  unchanged:late_reset_copies01_bit4:late_quiet=strobes,address,data,hold:'bus_clk rose 0 times' \
	  unchanged:late_reset_copies12_bit2::'bus_clk rose 1 times .* 2 expected' \
	  unchanged:late_set_copies01_bit1::'not idle' unchanged:late_set_copies02_bit2:late_cycle=3:'after E5' \
	  bad_late_vote:late_copy0_bit0::'while rst_n is high' bad_late_vote:late_copy0_bit4::'while rst_n is high' \
	  bad_late_vote:late_reset_copy0_bit3::'strobes changed' bad_late_vote:late_reset_copy0_bit1:late_cycle=2:'bus_clk rose 1 times' \
	  bad_late_vote:late_set_copy0_bit0::'not idle' bad_late_vote:late_set_copy0_bit3:late_cycle=3:'after E5' \
	  bad_late_release:late_reset_copy0_bit0::'strobes changed' bad_late_release:late_reset_copy1_bit0::'strobes changed' \
	  bad_late_release:late_set_copy2_bit0::'strobes changed'; do \
	  copy=$${case%%:*}; rest=$${case#*:}; upset=$${rest%%:*}; rest=$${rest#*:}; options=$${rest%%:*}; pattern=$${rest#*:}; \
	  name=$$upset$${options:+-$$(echo $$options | tr '+=,' '-_.')}; log=$(UPSET_LATE_DIR)/$$copy/$$name.log; \
	  plusargs=$$(echo $$options | sed 's/+/ +/g; s/^./+&/'); \
	  $(call late_copy_run,$$copy,$$upset,$$plusargs,$$name); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $$log); \
	  if echo "$$line" | grep -qE "$$pattern"; then echo "$$copy $$name gives, as it must: $${line#*BENCH FAIL }"; \
	  else echo "FAIL upset bench $$copy: $$name did not fail on '$$pattern' (exit $$status, $${line:-no BENCH FAIL})"; \
	    passed="$$passed $$copy:$$name"; fi; \
	done; \
	test -z "$$passed" || { echo "timed reset chain runs that miss their bad input:$$passed"; exit 1; }

# The fetch hold's own bench with its probe bound in, which the sign-off's runs of the same bench
# leave out because it reaches inside the design. The premise checks of the array pins are bound
# into every array wrapper, here and in the sign-off. A run is its test and then its own plusargs,
# each after a slash.
HOLD_BENCH := model/puffin_ref.sv tb/puffin_tb_sram.sv tb/puffin_tb_spi.sv tb/puffin_hold_tb.sv tb/puffin_array_premise.sv
HOLD_PROBE := tb/puffin_hold_probe.sv
HOLD_RUNS := hold_pairs hold_pairs/hold_off=1 hold_stalls hold_clears hold_control hold_group hold_group/group=664 \
  hold_group/group=665 hold_ways hold_ways/hold_off=1 hold_tags hold_sleep
HOLD_DIR := $(BUILD)/hold_bench

hold-bench:
	@mkdir -p $(HOLD_DIR); printf '%s\n' -DFUNCTIONAL $(DESIGN_RTL) $(CHECK_MODELS) $(HOLD_BENCH) $(HOLD_PROBE) > $(HOLD_DIR)/files.f; \
	failed=""; \
	for run in $(HOLD_RUNS); do \
	  name=$$(echo $$run | tr '/=' '--'); args="+test=$$(echo $$run | sed 's#/# +#g') +period_ns=8.547"; \
	  $(call simulate_check,$(HOLD_DIR)/files.f,puffin_hold_tb,$$args,$(HOLD_DIR)/$$name.log); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'BENCH PASS' $(HOLD_DIR)/$$name.log || grep -qE 'BENCH FAIL|ARRAY PREMISE FAIL' $(HOLD_DIR)/$$name.log; then \
	    echo "FAIL hold bench $$name: $$(grep -m1 -E 'BENCH FAIL|ARRAY PREMISE FAIL' $(HOLD_DIR)/$$name.log || echo "exit $$status")"; \
	    failed="$$failed $$name"; \
	  else echo "PASS hold bench $$name"; fi; \
	done; \
	test -z "$$failed" || { echo "hold bench failed:$$failed"; exit 1; }

# One run of the hold bench on a copy of the RTL with the changes $(2) applied, named $(1), with
# the bench files $(3) and the plusargs $(4). It must print a line that matches $(5), which is its
# failure but for the one copy that must pass.
define hold_bad_input
rm -rf $(HOLD_DIR)/$(1) && mkdir -p $(HOLD_DIR)/$(1) && cp -r rtl $(HOLD_DIR)/$(1)/ && \
for change in $(2); do \
  patch -s -p1 -d $(HOLD_DIR)/$(1) < $$change || { echo "FAIL hold bench bad input $(1): $$change does not apply"; exit 1; }; \
done; \
printf '%s\n' -DFUNCTIONAL $(addprefix $(HOLD_DIR)/$(1)/,$(DESIGN_RTL)) $(CHECK_MODELS) $(3) > $(HOLD_DIR)/$(1)/files.f; \
$(call simulate_check,$(HOLD_DIR)/$(1)/files.f,puffin_hold_tb,$(4) +period_ns=8.547,$(HOLD_DIR)/$(1)/run.log); \
line=$$(grep -m1 -E '$(5)' $(HOLD_DIR)/$(1)/run.log); \
if [ -n "$$line" ]; then echo "$(1) gives, as it must: $$line"; \
else echo "FAIL hold bench bad input $(1): $(4) did not fail"; exit 1; fi
endef

# The design copies. The word select after a held fetch is broken with the probe bound in. Without
# the probe, as in the sign-off, a fill that leaves the held set valid, an ID that takes a hit in a
# way that was not read, and an array read strobe held high through a write must each fail. The
# copy whose ID ignores the way-read bits passes the bench (a listed miss): only upsets and the
# probe reach that term.
hold-bench-bad-input:
	@$(call hold_bad_input,bad_word_select,tests/hold/bad_word_select.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_pairs,BENCH FAIL)

hold-bench-bad-fill:
	@$(call hold_bad_input,bad_tag_fill,tests/hold/bad_tag_fill.diff,$(HOLD_BENCH),+test=hold_ways,BENCH FAIL)

hold-bench-bad-unread:
	@$(call hold_bad_input,bad_unread_hit,tests/hold/bad_unread_hit.diff,$(HOLD_BENCH),+test=hold_ways,BENCH FAIL)

hold-bench-bad-premise:
	@$(call hold_bad_input,bad_array_premise,tests/hold/bad_array_premise.diff,$(HOLD_BENCH),+test=hold_pairs,ARRAY PREMISE FAIL)
	@$(call hold_bad_input,bad_array_enable,tests/hold/bad_array_enable.diff,$(HOLD_BENCH),+test=hold_pairs,ARRAY PREMISE FAIL)

# The probe's checks, each on a design copy that it finds first. The wrong way memo alone passes
# the bench, because ID repeats a fetch that hits in a way that was not read, and fails it once ID
# ignores the way-read bits as well.
hold-probe-bad-inputs:
	@$(call hold_bad_input,probe_tag_fill,tests/hold/bad_tag_fill.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,hold flags set after)
	@$(call hold_bad_input,probe_tag_match,tests/hold/bad_tag_match.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,tag read of .* skipped)
	@$(call hold_bad_input,probe_tag_request,tests/hold/bad_tag_request.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,read the tag array$(comma) though)
	@$(call hold_bad_input,probe_redirect_tags,tests/hold/bad_redirect_tags.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,after a restart or redirect)
	@$(call hold_bad_input,probe_memo_way,tests/hold/bad_memo_way.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,fetches read one way alone)
	@$(call hold_bad_input,bench_memo_way,tests/hold/bad_memo_way.diff,$(HOLD_BENCH),+test=hold_ways,BENCH PASS)
	@$(call hold_bad_input,probe_memo_unread,tests/hold/bad_memo_way.diff tests/hold/bad_unread_hit.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,ID took the fetch)
	@$(call hold_bad_input,bench_memo_unread,tests/hold/bad_memo_way.diff tests/hold/bad_unread_hit.diff,$(HOLD_BENCH),+test=hold_ways,BENCH FAIL)
	@$(call hold_bad_input,probe_memo_unused,tests/hold/bad_memo_unused.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,read both ways)
	@$(call hold_bad_input,probe_memo_flag,tests/hold/bad_memo_flag.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_control,with HOLD_OFF=0)
	@$(call hold_bad_input,probe_parity_enable,tests/hold/bad_parity_enable.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_pairs,no legal pattern)

# Mutant 1 and control mutant 104 of the sign-off's draw, which change power alone and survive its
# benches, each found by the probe. A copy whose fetch clock gate ignores a busy refill must fail the
# gate check as well, because hold_sleep goes to sleep twice with an I-cache refill running.
hold-probe-mutants:
	@$(call hold_bad_input,probe_mutant_1,tests/hold/mutant_1.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_ways,read both ways$(comma) though the held tags)
	@$(call hold_bad_input,probe_mutant_104,tests/hold/mutant_104.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_sleep,fetch clock pulsed .* while the core slept)
	@$(call hold_bad_input,probe_gate_refill,tests/hold/bad_gate_refill.diff,$(HOLD_BENCH) $(HOLD_PROBE),+test=hold_sleep,fetch clock stopped .* while an I-cache refill was busy)

# The fault bench, one run a line of its test and its own plusargs, each after a slash. Every run
# must pass on the RTL of the checkout. Every run but sleep_bus_error and the power-up run must
# fail on the RTL of release 2.1, taken from its commit: there the read-modify-write's own write
# keeps the memory clock for the edge that clears the bus error pulse, so that run passes on
# release 2.1 as well, and its pin registers take the chip reset at once, so the bus is idle at
# power-up there too. On the RTL of release 2.2 the strobes rise as rst_n falls, which
# pin_reset_stores must find.
# A run that ends in start=N starts the design from random two-state values with seed N. No such
# run is listed, because a reset net that starts asserted gives its asynchronous resets no edge,
# so those registers keep their random values until a clock edge, which the chip would not do.
FAULT_BENCH := model/puffin_ref.sv tb/puffin_tb_sram.sv tb/puffin_tb_spi.sv tb/puffin_fault_tb.sv
FAULT_FLUSH_GROUPS := 0 4 6 8 11 14 17 600 656
FAULT_SLEEP_GROUPS := 6 8 14 600 640 656
FAULT_RUNS_2_1 := cpu_reset_stores pin_reset_stores throughput_report throughput_bodies \
  $(foreach group,$(FAULT_FLUSH_GROUPS),$(foreach flush,trap mret fence,flush_inject/group=$(group)/flush=$(flush))) \
  $(addprefix sleep_inject/inject=group/group=,$(FAULT_SLEEP_GROUPS)) sleep_inject/inject=reg \
  sleep_inject/inject=fill sleep_inject/inject=checkpoint sleep_uncorrectable sleep_corrected bist_release
FAULT_RUNS_2_2 := pin_reset_stores
FAULT_RUNS := $(FAULT_RUNS_2_1) sleep_bus_error power_up_reset
FAULT_DIR := $(BUILD_DIR)/fault_bench
RELEASE_2_1 := ce08c01
RELEASE_2_1_FAULT_DIR := $(BUILD_DIR)/fault-release-2.1
RELEASE_2_2_FAULT_DIR := $(BUILD_DIR)/fault-release-2.2

# log name and simulator arguments of the run in $run
FAULT_ARGS = name=$$(echo $$run | tr '/=' '--'); seed=$$(echo $$run | sed -n 's|.*/start=\([0-9]*\).*|\1|p'); \
  args="+test=$$(echo $$run | sed 's|/| +|g') +period_ns=8.547$${seed:+ $(call random_start,$$seed,puffin_fault_tb.dut)}"

fault-bench:
	@mkdir -p $(FAULT_DIR); printf '%s\n' -DFUNCTIONAL $(DESIGN_RTL) $(CHECK_MODELS) $(FAULT_BENCH) > $(FAULT_DIR)/files.f; \
	failed=""; \
	for run in $(FAULT_RUNS); do \
	  $(FAULT_ARGS); \
	  $(call simulate_check,$(FAULT_DIR)/files.f,puffin_fault_tb,$$args,$(FAULT_DIR)/$$name.log); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'BENCH PASS' $(FAULT_DIR)/$$name.log || grep -q 'BENCH FAIL' $(FAULT_DIR)/$$name.log; then \
	    echo "FAIL fault bench $$name: $$(grep -m1 'BENCH FAIL' $(FAULT_DIR)/$$name.log || echo "exit $$status")"; \
	    failed="$$failed $$name"; \
	  else echo "PASS fault bench $$name"; fi; \
	done; \
	test -z "$$failed" || { echo "fault bench failed:$$failed"; exit 1; }

# runs $(3) on the RTL of release $(1), taken from commit $(2) into folder $(4), each of which must fail
define fault_release
@rm -rf $(4) && mkdir -p $(4)/source
@git archive $(2) rtl design.json | tar -x -C $(4)/source
@cd $(4)/source && printf '%s\n' -DFUNCTIONAL $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  | sed 's|^rtl/|$(4)/source/rtl/|' > $(4)/files.f
@printf '%s\n' $(CHECK_MODELS) $(FAULT_BENCH) >> $(4)/files.f
@passed=""; \
for run in $(3); do \
  $(FAULT_ARGS); \
  $(call simulate_check,$(4)/files.f,puffin_fault_tb,$$args,$(4)/$$name.log); status=$$?; \
  line=$$(grep -m1 'BENCH FAIL' $(4)/$$name.log); \
  if [ -n "$$line" ]; then echo "fails on $(1) as it must: $$name: $${line#*BENCH FAIL }"; \
  else echo "FAIL fault bench on $(1): $$name did not fail (exit $$status)"; passed="$$passed $$name"; fi; \
done; \
test -z "$$passed" || { echo "runs that pass on release $(1):$$passed"; exit 1; }
endef

fault-bench-release-2.1:
	$(call fault_release,2.1,$(RELEASE_2_1),$(FAULT_RUNS_2_1),$(RELEASE_2_1_FAULT_DIR))

fault-bench-release-2.2:
	$(call fault_release,2.2,$(RELEASE_2_2),$(FAULT_RUNS_2_2),$(RELEASE_2_2_FAULT_DIR))

# The run pin_reset_delays on a copy of the RTL whose clears carry the layout's delays, made by
# tests/fault/delay_clears.py. Each set names the delays in ns of the fall at the strobe sources,
# at the other pin sources, at the sequencer and the core side that feeds the bus unit, and of the
# late pin reset after its core edge. They span the arrivals of the fall that release 2.3's
# layout has, 3.46 to 5.13 ns at the strobe sources and 3.35 to 5.56 ns at the others at the fast
# corner, 7.75 to 12.06 and 7.49 to 13.30 ns at the slow corner. Every run must pass on the RTL of
# the checkout and fail on the RTL of release 2.3. There each set fails first where rst_n falls
# 1 ns ahead, through the late pin reset, so the falls inside the spread between the strobe
# sources and the others run alone as well, and each of them must fail on a pin edge that carries
# no whole bus cycle.
FAULT_DELAY_SETS := fast_equal:4.0:4.0:4.0:1.0 fast_earliest:3.46:3.35:3.35:1.0 fast_strobes_late:5.1:3.4:3.4:1.0 \
  fast_strobes_early:3.46:5.56:5.56:1.0 slow_equal:10.0:10.0:10.0:2.0 slow_strobes_late:12.0:7.5:7.5:2.0 \
  slow_latest:12.06:13.3:13.3:2.0
FAULT_DELAY_SPREADS := fast_strobes_late/4.5 fast_strobes_early/4.5 slow_strobes_late/8.0
FAULT_DELAY_RUNS := $(FAULT_DELAY_SETS) $(foreach spread,$(FAULT_DELAY_SPREADS),\
  $(filter $(firstword $(subst /, ,$(spread))):%,$(FAULT_DELAY_SETS)):$(lastword $(subst /, ,$(spread))))
RELEASE_2_3 := be5ee01
FAULT_DELAY_DIR := $(BUILD_DIR)/fault-delays
RELEASE_2_3_DELAY_DIR := $(BUILD_DIR)/fault-delays-release-2.3

# log name, simulator arguments and the fall of one alone, for the run in $run
FAULT_DELAY_ARGS = set -- $$(echo $$run | tr ':' ' '); fall=$$6; name=$$1$${fall:+-fall-$$fall}; \
  args="$(call define_macro,PUFFIN_STROBES_CLEAR_NS=$$2) $(call define_macro,PUFFIN_SOURCES_CLEAR_NS=$$3) \
  $(call define_macro,PUFFIN_CONTROL_CLEAR_NS=$$4) $(call define_macro,PUFFIN_PINS_CLEAR_NS=$$5) \
  +test=pin_reset_delays +period_ns=8.547$${fall:+ +fall_ns=$$fall}"

# the delayed copy in folder $(1) of the RTL that folder $(1)/source holds, and its file list
define delayed_copy
@python3 tests/fault/delay_clears.py $(1)/source/rtl $(1)/rtl
@cd $(1)/source && printf '%s\n' -DFUNCTIONAL $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  | sed 's|^rtl/|$(1)/rtl/|' > $(1)/files.f
@printf '%s\n' tests/fault/puffin_clear_delay.sv $(CHECK_MODELS) $(FAULT_BENCH) >> $(1)/files.f
endef

fault-bench-delays:
	@rm -rf $(FAULT_DELAY_DIR) && mkdir -p $(FAULT_DELAY_DIR)/source && cp -r rtl design.json $(FAULT_DELAY_DIR)/source/
	$(call delayed_copy,$(FAULT_DELAY_DIR))
	@failed=""; \
	for run in $(FAULT_DELAY_RUNS); do \
	  $(FAULT_DELAY_ARGS); \
	  $(call simulate_check,$(FAULT_DELAY_DIR)/files.f,puffin_fault_tb,$$args,$(FAULT_DELAY_DIR)/$$name.log); status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'BENCH PASS' $(FAULT_DELAY_DIR)/$$name.log || grep -q 'BENCH FAIL' $(FAULT_DELAY_DIR)/$$name.log; then \
	    echo "FAIL fault bench pin_reset_delays $$name: $$(grep -m1 'BENCH FAIL' $(FAULT_DELAY_DIR)/$$name.log || echo "exit $$status")"; \
	    failed="$$failed $$name"; \
	  else echo "PASS fault bench pin_reset_delays $$name"; fi; \
	done; \
	test -z "$$failed" || { echo "pin_reset_delays failed:$$failed"; exit 1; }

fault-bench-delays-release-2.3:
	@rm -rf $(RELEASE_2_3_DELAY_DIR) && mkdir -p $(RELEASE_2_3_DELAY_DIR)/source
	@git archive $(RELEASE_2_3) rtl design.json | tar -x -C $(RELEASE_2_3_DELAY_DIR)/source
	$(call delayed_copy,$(RELEASE_2_3_DELAY_DIR))
	@passed=""; \
	for run in $(FAULT_DELAY_RUNS); do \
	  $(FAULT_DELAY_ARGS); \
	  $(call simulate_check,$(RELEASE_2_3_DELAY_DIR)/files.f,puffin_fault_tb,$$args,$(RELEASE_2_3_DELAY_DIR)/$$name.log); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $(RELEASE_2_3_DELAY_DIR)/$$name.log); \
	  if [ -n "$$line" ] && { [ -z "$$fall" ] || echo "$$line" | grep -q 'at the pin edge'; }; then \
	    echo "fails on 2.3 as it must: pin_reset_delays $$name: $${line#*BENCH FAIL }"; \
	  else echo "FAIL fault bench on 2.3: pin_reset_delays $$name did not fail$${fall:+ at a pin edge}: $${line:-exit $$status}"; \
	    passed="$$passed $$name"; fi; \
	done; \
	test -z "$$passed" || { echo "runs that pass on release 2.3:$$passed"; exit 1; }

# Copies that break the bounds of a chip reset, each of which pin_reset_stores must find with its
# own message: a stop one core edge late lets a transfer start at the third edge, a chain one edge
# longer lets bus_clk rise after the fifth, and data pins that the stop leaves alone stay driven
# behind high strobes.
FAULT_RESET_BAD_DIR := $(BUILD_DIR)/fault-reset-bad

define fault_reset_bad_input
rm -rf $(FAULT_RESET_BAD_DIR)/$(1) && mkdir -p $(FAULT_RESET_BAD_DIR)/$(1) && cp -r rtl $(FAULT_RESET_BAD_DIR)/$(1)/ && \
patch -s -p1 -d $(FAULT_RESET_BAD_DIR)/$(1) < tests/fault/$(1).diff || { echo "FAIL fault bench bad input $(1): its change does not apply"; exit 1; }; \
printf '%s\n' -DFUNCTIONAL $(addprefix $(FAULT_RESET_BAD_DIR)/$(1)/,$(DESIGN_RTL)) $(CHECK_MODELS) $(FAULT_BENCH) > $(FAULT_RESET_BAD_DIR)/$(1)/files.f; \
$(call simulate_check,$(FAULT_RESET_BAD_DIR)/$(1)/files.f,puffin_fault_tb,+test=pin_reset_stores +period_ns=8.547,$(FAULT_RESET_BAD_DIR)/$(1)/run.log); \
line=$$(grep -m1 'BENCH FAIL' $(FAULT_RESET_BAD_DIR)/$(1)/run.log); \
if echo "$$line" | grep -q -E '$(2)'; then echo "$(1) fails, as it must: $${line#*BENCH FAIL }"; \
else echo "FAIL fault bench bad input $(1): pin_reset_stores did not fail with $(2): $${line:-no failure}"; exit 1; fi
endef

fault-bench-reset-bad-inputs:
	@$(call fault_reset_bad_input,bad_stop_late,started at a pin edge .* later than the core edge 2)
	@$(call fault_reset_bad_input,bad_chain_long,bus_clk rose .* later than the core edge 5)
	@$(call fault_reset_bad_input,bad_pins_held,bus not idle at a pin edge 6 core cycles)

# Control mutant 96 of the sign-off's draw loads the checkpoint injection's operands on every
# register write. The sleep_inject run writes STATUS after its injection in the sleep, and must fail
# on a copy with the mutant, since the injection then names register 0.
FAULT_MUTANT_DIR := $(BUILD_DIR)/fault-mutant-96

fault-bench-mutant-96:
	@rm -rf $(FAULT_MUTANT_DIR) && mkdir -p $(FAULT_MUTANT_DIR) && cp -r rtl $(FAULT_MUTANT_DIR)/ && \
	patch -s -p1 -d $(FAULT_MUTANT_DIR) < tests/fault/mutant_96.diff || { echo "FAIL mutant 96: patch does not apply"; exit 1; }; \
	printf '%s\n' -DFUNCTIONAL $(addprefix $(FAULT_MUTANT_DIR)/,$(DESIGN_RTL)) $(CHECK_MODELS) $(FAULT_BENCH) > $(FAULT_MUTANT_DIR)/files.f; \
	$(call simulate_check,$(FAULT_MUTANT_DIR)/files.f,puffin_fault_tb,+test=sleep_inject +inject=checkpoint +period_ns=8.547,$(FAULT_MUTANT_DIR)/run.log); \
	line=$$(grep -m1 'BENCH FAIL' $(FAULT_MUTANT_DIR)/run.log); \
	if [ -n "$$line" ]; then echo "fails on mutant 96 as it must: $${line#*BENCH FAIL }"; \
	else echo "FAIL fault bench: sleep_inject did not fail on mutant 96"; exit 1; fi

# The runs of release 1.1 on the RTL of release 1.0, taken from its commit. With
# PUFFIN_SINGLE_FLOPS the bench addresses the single synchronizer and report flops of that RTL,
# and every run must fail there.
UPSET_RUNS_1_1 := $(foreach run,$(UPSET_RUNS),$(if $(or $(findstring _sync_copy,$(run)),$(findstring control_upset/report_,$(run))),$(run)))
UPSET_1_0_DIR := $(BUILD_DIR)/upset-release-1.0

upset-bench-release-1.0:
	@rm -rf $(UPSET_1_0_DIR) && mkdir -p $(UPSET_1_0_DIR)/source
	@git archive $(RELEASE_1_0) rtl design.json | tar -x -C $(UPSET_1_0_DIR)/source
	@cd $(UPSET_1_0_DIR)/source && printf '%s\n' $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  | sed 's|^|$(UPSET_1_0_DIR)/source/|' > $(UPSET_1_0_DIR)/files.f
	@printf '%s\n' $(CHECK_MODELS) $(abspath $(UPSET_BENCH)) >> $(UPSET_1_0_DIR)/files.f
	@passed=""; \
	for run in $(UPSET_RUNS_1_1); do \
	  upset=$${run#control_upset/}; name=$$upset; \
	  args="+test=control_upset +upset=$$upset +period_ns=8.547 $(call define_macro,PUFFIN_SINGLE_FLOPS)"; \
	  $(call simulate_check,$(UPSET_1_0_DIR)/files.f,puffin_tb,$$args,$(UPSET_1_0_DIR)/$$name.log); status=$$?; \
	  line=$$(grep -m1 'BENCH FAIL' $(UPSET_1_0_DIR)/$$name.log); \
	  if [ -n "$$line" ]; then echo "fails on 1.0 as it must: $$name: $${line#*BENCH FAIL }"; \
	  else echo "FAIL upset bench on 1.0: $$name did not fail (exit $$status)"; passed="$$passed $$name"; fi; \
	done; \
	test -z "$$passed" || { echo "runs that pass on the single flops of release 1.0:$$passed"; exit 1; }

# The whole sign-off takes tens of minutes, and only one may run on the machine at a time. The
# project's own checks and the views run after it, and the target fails if any of them fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
signoff: $(BUILD)/final.gds $(if $(filter eco reset_eco,$(FINAL_FROM)),$(RELEASE_2_2_DEF))
	$(SIGNOFF) run signoff/puffin.toml -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/puffin -j $(THREADS) $(SIGNOFF_FLAGS); \
	status=$$?; $(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory drc-kit-cells || status=1; \
	$(if $(filter metal_eco,$(FINAL_FROM)),$(MAKE) --no-print-directory eco-checks || status=1;) \
	$(MAKE) --no-print-directory views || status=1; exit $$status

ifneq ($(wildcard checks/signoff_checks.mk),)
include checks/signoff_checks.mk
else
.PHONY: signoff-checks
signoff-checks:
	@echo "checks/signoff_checks.mk is missing, so the project's own sign-off checks cannot run"
	@exit 1
endif

include views/views.mk

# The kit's extra DRC rules, which the whole sign-off leaves out for their time (about an hour on
# this die), run on the final GDS through a run-time copy of the configuration that turns them on.
# The copy's include and design paths count from the project's root, as the original's do, so it
# may sit in the build folder unchanged. It keeps the name puffin, which the locked limits need.
EXTRA_RULES_DIR := $(BUILD_DIR)/signoff/extra_rules
EXTRA_RULES_OUT := $(BUILD_DIR)/signoff/drc_extra

drc-extra:
	@test -f $(BUILD)/final.gds || { echo "FAIL drc-extra: $(BUILD)/final.gds is missing (make gds)"; exit 1; }
	@mkdir -p $(EXTRA_RULES_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/puffin.toml > $(EXTRA_RULES_DIR)/puffin.toml
	@grep -qx 'extra_rules = true' $(EXTRA_RULES_DIR)/puffin.toml \
	  || { echo "FAIL drc-extra: no line 'extra_rules = false' in signoff/puffin.toml to turn on"; exit 1; }
	$(SIGNOFF) run $(EXTRA_RULES_DIR)/puffin.toml --only drc --out $(EXTRA_RULES_OUT) -D build=$(BUILD_DIR) -j $(THREADS) \
	  > $(EXTRA_RULES_DIR)/run.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A) +drc|^ +note:|^SIGNOFF' $(EXTRA_RULES_DIR)/run.log; \
	drc=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["drc"]["status"])' $(EXTRA_RULES_OUT)/report.json 2> /dev/null); \
	test $$status -eq 0 && test "$$drc" = pass \
	  || { echo "FAIL drc-extra: drc status '$$drc', exit $$status (see $(EXTRA_RULES_DIR)/run.log)"; exit 1; }

# The stricter antenna deck of the sign-off command's closing notes (section ihp-sg13g2), for the
# nets that cross the arrays' edges, where the router sees only the arrays' LEF figures. The copy of
# the kit's deck counts a driver's diffusion only from the layer that joins it. It is made at run
# time and never kept. KLayout exits with 0 when the deck stops, so its log is read for errors too.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_TOP ?= $(DESIGN_TOP)
ANTENNA_DIR ?= $(BUILD_DIR)/antenna_strict
PYTHON_EXE ?= python3

antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "FAIL antenna_strict: $(ANTENNA_GDS) is missing (make gds)"; exit 1; }
	@mkdir -p $(ANTENNA_DIR) && rm -f $(ANTENNA_DIR)/antenna.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@test "$$(grep -cF -e "put('has_diode', 0)" -e '{ "d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' \
	  -e "script_dir = '$(KIT_DECKS)'" $(ANTENNA_DIR)/strict.drc)" = 4 \
	  || { echo "FAIL antenna_strict: the kit's antenna deck has changed, and the stricter copy lacks an edit"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ] || grep -q '^ERROR' $(ANTENNA_DIR)/antenna.log; then \
	  echo "FAIL antenna_strict: the deck stopped, exit $$status (see $(ANTENNA_DIR)/antenna.log)"; exit 1; fi
	python3 checks/antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb

# Two small layouts for the stricter antenna check. Ratios of 150 and 210 must pass, since 210 is
# within the allowance. A gate at 250 beside them must fail, although it has a diffusion, because
# only Metal2 joins it. The kit's own deck passes that gate.
ANTENNA_CASE_DIR := $(BUILD_DIR)/antenna_case

antenna-strict-case:
	@mkdir -p $(ANTENNA_CASE_DIR)/pass $(ANTENNA_CASE_DIR)/fail
	$(PYTHON_EXE) tests/cases/antenna_long_plate.py $(ANTENNA_CASE_DIR)/pass/case.gds 150 210
	$(PYTHON_EXE) tests/cases/antenna_long_plate.py $(ANTENNA_CASE_DIR)/fail/case.gds 150 210 250d
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_CASE_DIR)/pass/case.gds ANTENNA_TOP=antenna_case \
	  ANTENNA_DIR=$(ANTENNA_CASE_DIR)/pass THREADS=1 > $(ANTENNA_CASE_DIR)/pass.log 2>&1 \
	  || { tail -5 $(ANTENNA_CASE_DIR)/pass.log; echo "antenna case: ratios of 150 and 210 failed"; exit 1; }
	@if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_CASE_DIR)/fail/case.gds ANTENNA_TOP=antenna_case \
	  ANTENNA_DIR=$(ANTENNA_CASE_DIR)/fail THREADS=1 > $(ANTENNA_CASE_DIR)/fail.log 2>&1; then \
	  echo "antenna case: a ratio of 250 joined on Metal2 passed"; exit 1; fi
	@grep -q '^FAIL antenna_strict: past the allowance at 1 of' $(ANTENNA_CASE_DIR)/fail.log \
	  || { tail -5 $(ANTENNA_CASE_DIR)/fail.log; echo "antenna case: no failure of the gate at 250"; exit 1; }
	@echo "antenna case: ratios of 150 and 210 pass, a ratio of 250 joined on Metal2 fails"

# The kit's main and maximal DRC decks on the areas around the kit's pads and arrays, whose inner
# shapes the sign-off command's drc check leaves out (it takes them as black boxes). The cut holds
# every cell of the pad ring and every array, grown by 10 um, and 20 um more as a margin; a copy of
# the same windows with the kit's cells alone tells the kit's own markers from the project's. The
# four deck runs go side by side. KIT_CELLS_CASE=near_shapes adds shapes too near a pad's and an
# array's own, which must fail.
KIT_CELLS_GDS ?= $(BUILD)/final.gds
KIT_CELLS_DIR ?= $(BUILD_DIR)/kit_cells_drc
KIT_CELLS_CASE ?=
KIT_CELLS_DECKS := main=$(KIT_DECKS)/../ihp-sg13g2.drc maximal=$(KIT_DECKS)/sg13g2_maximal.drc
KIT_CELLS_THREADS ?= $(shell echo $$(( ($(THREADS) + 3) / 4 )))

drc-kit-cells:
	@test -f $(KIT_CELLS_GDS) || { echo "FAIL kit_cells_drc: $(KIT_CELLS_GDS) is missing (make gds)"; exit 1; }
	@rm -rf $(KIT_CELLS_DIR) && mkdir -p $(KIT_CELLS_DIR)
	$(PYTHON_EXE) checks/kit_cells_cut.py $(KIT_CELLS_GDS) $(KIT_CELLS_DIR) $(KIT_CELLS_CASE) > $(KIT_CELLS_DIR)/cut.log 2>&1; \
	  status=$$?; cat $(KIT_CELLS_DIR)/cut.log; test $$status -eq 0
	@for run in $(KIT_CELLS_DECKS); do deck=$${run%%=*}; for label in full kit; do \
	  top=$$(sed -n "s/^$$label: .*, top cell //p" $(KIT_CELLS_DIR)/cut.log); \
	  klayout -b -r $${run#*=} -rd input=$(abspath $(KIT_CELLS_DIR))/$$label.gds -rd topcell=$$top \
	    -rd report=$(abspath $(KIT_CELLS_DIR))/$${label}_$$deck.lyrdb -rd threads=$(KIT_CELLS_THREADS) -rd run_mode=deep \
	    > $(KIT_CELLS_DIR)/$${label}_$$deck.log 2>&1 & \
	done; done; wait
	$(PYTHON_EXE) checks/kit_cells_drc.py $(KIT_CELLS_DIR) $(foreach run,$(KIT_CELLS_DECKS),$(firstword $(subst =, ,$(run))))

drc-kit-cells-case:
	@if $(MAKE) --no-print-directory drc-kit-cells KIT_CELLS_CASE=near_shapes KIT_CELLS_DIR=$(KIT_CELLS_DIR)_case \
	  > $(KIT_CELLS_DIR)_case.log 2>&1; then echo "kit cells case: shapes too near the kit's own passed"; exit 1; fi
	@line=$$(grep '^FAIL kit_cells_drc:' $(KIT_CELLS_DIR)_case.log | tail -n 1); echo "$$line"; \
	  for rule in TV2.b M4.b; do echo "$$line" | grep -q "$$rule " \
	  || { echo "kit cells case: no $$rule marker of the added shapes (see $(KIT_CELLS_DIR)_case.log)"; exit 1; }; done
	@echo "kit cells case: the added TopVia2 and Metal4 shapes fail"

# The README's picture of the final layout, with the standard cells coloured by unit. The PNG is
# generated, and committed with its script.
PICTURE := doc/images/puffin_layout.png
PICTURE_WIDTH := 800

picture:
	@test -f $(BUILD)/final.def || { echo "picture: $(BUILD)/final.def is missing (make final)"; exit 1; }
	klayout -zz -r flow/layout_picture.py -rd def_file=$(BUILD_DIR)/final.def -rd lefs="$(GDS_LEFS)" \
	  -rd width=$(PICTURE_WIDTH) -rd output=$(PICTURE) > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	@tail -1 $(BUILD)/picture.log

# The same picture with the cells of the functional ECO of release 1.1 standing out: its own cells
# and the registers that it added.
ECO_PICTURE := doc/images/puffin_eco.png
ECO_CELLS := eco* u_core.u_resets.u_sync_*.copy* u_core.u_memsys.u_bus.u_report*

eco-picture:
	@test -f $(BUILD)/final.def || { echo "eco-picture: $(BUILD)/final.def is missing (make final)"; exit 1; }
	klayout -zz -r flow/layout_picture.py -rd def_file=$(BUILD_DIR)/final.def -rd lefs="$(GDS_LEFS)" \
	  -rd width=$(PICTURE_WIDTH) -rd output=$(ECO_PICTURE) -rd highlight="$(ECO_CELLS)" \
	  -rd highlight_label="cells of the ECO" -rd other_label="cells of release 1.0" \
	  > $(BUILD)/eco_picture.log 2>&1 || { tail -5 $(BUILD)/eco_picture.log; exit 1; }
	@tail -1 $(BUILD)/eco_picture.log

# picture of any saved stage, drawn by OpenROAD
PICTURE_STAGE ?= place

stage-picture: $(BUILD)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PUFFIN_PICTURE_STAGE=$(PICTURE_STAGE) PUFFIN_PICTURE=doc/images/puffin_$(PICTURE_STAGE).png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }

# continuous integration: sources, testbench, the flow through placement and its proofs
# hold-bench-bad-unread is a listed miss and stays out: with a correct way memo no run from the pins
# reaches a hit in a way that was not read, so the bench passes on that copy.
ci: tools-present bench upset-bench upset-bench-release-1.0 upset-bench-hold-unguarded upset-bench-memo-unguarded \
  upset-bench-mutant-6 upset-bench-store-bad-inputs upset-bench-late-bad-inputs hold-bench hold-bench-bad-input \
  hold-bench-bad-fill hold-bench-bad-premise hold-probe-bad-inputs hold-probe-mutants fault-bench fault-bench-release-2.1 \
  fault-bench-release-2.2 fault-bench-delays fault-bench-delays-release-2.3 fault-bench-reset-bad-inputs \
  fault-bench-mutant-96 ci-flow equiv early

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing, so no protocol model can run"
	@exit 1
endif

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/stamps $(BUILD)/equiv.pass $(BUILD)/views $(addprefix $(BUILD)/,$(addsuffix .*,$(STAGES)))
