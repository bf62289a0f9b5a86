# PAVANE-STX block build

SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
FLOW_BUILD := $(BUILD)/flow
RESULTS := $(FLOW_BUILD)/results

# Fixed thread count, so that placement repeats from run to run
NUM_CORES := 8

.PHONY: FORCE
FORCE:

# Technology set-up
-include tech/tech.mk

TECH_MK := $(BUILD)/tech/tech.mk
TECH_TCL := $(BUILD)/tech/tech.tcl
SDC_FILE := constraints/stixel.sdc

# A stage runs again when the hash of its inputs changes. The stamp is rewritten only then,
# so a touched but unchanged file costs nothing. Each make hashes into a file of its own,
# since sign-off's steps check the same stamps side by side.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$ || { rm -f $@.$$$$; exit 1; }; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Synthesis
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/stixel/base
RTL_FILES := rtl/stx_pkg.sv $(filter-out rtl/stx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST := $(RESULTS)/1_synth.v

# ORFS's synthesis runs one job at a time: under make -j its yosys steps ran twice side by side
# and one read the other's half-written mem.json.
ORFS_MAKE := $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  SDC_FILE=$(abspath $(SDC_FILE)) NUM_CORES=$(NUM_CORES)

$(FLOW_BUILD)/stamps/synth: $(TECH_MK) FORCE
	$(call stamp,flow/config.mk flow/synth.tcl $(TECH_MK) $(SDC_FILE) $(RTL_FILES))

$(NETLIST): $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/logs $(RESULTS)
	$(ORFS_MAKE) clean_synth > /dev/null
	SECONDS=0; $(ORFS_MAKE) synth > $(FLOW_BUILD)/logs/synth.log 2>&1; status=$$?; \
	  echo "synth $$SECONDS s" | tee $(FLOW_BUILD)/logs/synth.time; exit $$status
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth
synth: $(NETLIST)

# Our own stages, one OpenROAD session each
STAGE_ENV := QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TECH_TCL=$(abspath $(TECH_TCL)) \
  SDC_FILE=$(abspath $(SDC_FILE)) NETLIST=$(abspath $(NETLIST)) \
  FLOW_BUILD=$(abspath $(FLOW_BUILD)) RESULTS=$(abspath $(RESULTS)) \
  FLOW_DIR=$(abspath flow) NUM_CORES=$(NUM_CORES)

# A third argument names the session's log apart, for a stage of several sessions. The log
# that -log writes is buffered and loses its last lines when a session stops on an error, so
# the session's own output is kept beside it.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(RESULTS)
	SECONDS=0; $(STAGE_ENV) $(2) openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(FLOW_BUILD)/logs/$(1)$(3).log flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1)$(3).out 2>&1; \
	  status=$$?; echo "$(1)$(3) $$SECONDS s" | tee $(FLOW_BUILD)/logs/$(1)$(3).time; \
	  tail -n 5 $(FLOW_BUILD)/logs/$(1)$(3).out; exit $$status
endef

COMMON_TCL := flow/common.tcl $(TECH_TCL) $(SDC_FILE)

# Timing of a stage's database, one corner a session as sign-off times it. The stages from the
# tree on repair in two-corner sessions, where the FF view of the register clock takes the SS
# delays up to its gate. Arguments: the database, the wires (placement, global_routing or a
# SPEF) and the report's name.
STAGE_TIMING := flow/stage_timing.tcl flow/corner.tcl

define stage_timing
	@rm -f $(FLOW_BUILD)/reports/$(3)_timing.rpt
	@pids=""; for corner in SS FF; do \
	  $(STAGE_ENV) TIMING_DB=$(abspath $(1)) TIMING_WIRES=$(2) TIMING_CORNER=$$corner \
	    TIMING_REPORT=$(abspath $(FLOW_BUILD))/reports/$(3)_timing_$$corner.rpt \
	    openroad -no_init -exit -threads 4 -log $(FLOW_BUILD)/logs/$(3)_timing_$$corner.log \
	    flow/stage_timing.tcl > $(FLOW_BUILD)/logs/$(3)_timing_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(FLOW_BUILD)/logs/$(3)_timing_*.out; exit 1; fi
	cat $(FLOW_BUILD)/reports/$(3)_timing_SS.rpt $(FLOW_BUILD)/reports/$(3)_timing_FF.rpt \
	  > $(FLOW_BUILD)/reports/$(3)_timing.rpt
	@cat $(FLOW_BUILD)/reports/$(3)_timing.rpt
endef

$(FLOW_BUILD)/stamps/floorplan: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl $(COMMON_TCL) $(NETLIST))

$(RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(call run_stage,floorplan)

$(FLOW_BUILD)/stamps/pdn: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(COMMON_TCL) $<)

$(RESULTS)/3_pdn.odb: $(FLOW_BUILD)/stamps/pdn
	$(call run_stage,pdn)

$(FLOW_BUILD)/stamps/scan: $(RESULTS)/3_pdn.odb FORCE
	$(call stamp,flow/scan.tcl $(COMMON_TCL) $<)

$(RESULTS)/4_scan.odb: $(FLOW_BUILD)/stamps/scan
	$(call run_stage,scan)

$(FLOW_BUILD)/stamps/place: $(RESULTS)/4_scan.odb FORCE
	$(call stamp,flow/place.tcl flow/stitch.tcl flow/layer_rc.tcl $(COMMON_TCL) $<)

$(RESULTS)/5_1_global.odb: $(FLOW_BUILD)/stamps/place
	$(call run_stage,place,PLACE_STOP=global)

$(RESULTS)/5_place.odb: $(FLOW_BUILD)/stamps/place
	$(call run_stage,place)

$(FLOW_BUILD)/stamps/cts: $(RESULTS)/5_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/layer_rc.tcl $(STAGE_TIMING) $(COMMON_TCL) $<)

$(RESULTS)/5_2_cts.odb: $(FLOW_BUILD)/stamps/cts
	$(call run_stage,cts)
	$(call stage_timing,$@,placement,cts)

$(FLOW_BUILD)/stamps/route: $(RESULTS)/5_2_cts.odb FORCE
	$(call stamp,flow/route.tcl flow/layer_rc.tcl $(STAGE_TIMING) $(COMMON_TCL) $<)

$(RESULTS)/5_3_grt.odb: $(FLOW_BUILD)/stamps/route
	$(call run_stage,route,ROUTE_STOP=global)
	$(call stage_timing,$@,global_routing,grt)

$(RESULTS)/5_4_route.odb: $(FLOW_BUILD)/stamps/route
	$(call run_stage,route)
	$(call stage_timing,$(RESULTS)/5_3_grt.odb,global_routing,grt)

# An ECO round: one corner a session, SS and then FF on the SS session's result, both on
# the SPEF of a session that only extracts the round's input. The nets that either session
# touched are then routed with every other wire held, and merged back. Arguments: the input
# database, the round's name and the output database, under RESULTS.
define eco_round
	$(call run_stage,extract,EXTRACT_DB=$(1) EXTRACT_SPEF=$(basename $(1)).spef,_$(2))
	$(call run_stage,eco,ECO_CORNER=SS ECO_INPUT=$(1) ECO_SPEF=$(basename $(1)).spef \
	  ECO_OUTPUT=5_5_$(2)_ss.odb ECO_NETS=$(2)_ss.nets ECO_REPORT=$(2)_ss.rpt,_$(2)_ss)
	$(call run_stage,eco,ECO_CORNER=FF ECO_INPUT=5_5_$(2)_ss.odb ECO_SPEF=$(basename $(1)).spef \
	  ECO_NETS_IN=$(2)_ss.nets ECO_NETS=$(2).nets ECO_OUTPUT=5_5_$(2)_edit.odb \
	  ECO_DEF=5_5_$(2)_edit.def ECO_REPORT=$(2)_ff.rpt,_$(2)_ff)
	$(call run_stage,eco_route,ECO_DEF=5_5_$(2)_edit.def ECO_NETS=$(2).nets \
	  ECO_ROUTED=5_5_$(2)_routed.def ECO_REPORT=$(2)_route.rpt,_$(2))
	$(call run_stage,eco_merge,ECO_INPUT=5_5_$(2)_edit.odb ECO_ROUTED=5_5_$(2)_routed.def \
	  ECO_OUTPUT=$(3) ECO_REPORT=$(2)_route.rpt,_$(2))
endef

# Two rounds. A net that a session makes has no parasitics in that session, so the first
# round's new clock buffers and hold buffers are timed on extracted wires only in the second.
ECO_TCL := flow/eco.tcl flow/corner.tcl flow/extract.tcl flow/net_names.tcl flow/eco_route.tcl \
  flow/eco_merge.tcl flow/def_routes.tcl flow/wire_shapes.tcl $(COMMON_TCL)

$(FLOW_BUILD)/stamps/eco_1: $(RESULTS)/5_4_route.odb FORCE
	$(call stamp,$(ECO_TCL) $<)

$(RESULTS)/5_5_eco_1.odb: $(FLOW_BUILD)/stamps/eco_1
	$(call eco_round,5_4_route.odb,eco_1,5_5_eco_1.odb)

$(FLOW_BUILD)/stamps/eco: $(RESULTS)/5_5_eco_1.odb FORCE
	$(call stamp,$(ECO_TCL) $<)

$(RESULTS)/5_5_eco.odb: $(FLOW_BUILD)/stamps/eco
	$(call eco_round,5_5_eco_1.odb,eco_2,5_5_eco.odb)

$(FLOW_BUILD)/stamps/finish: $(RESULTS)/5_5_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/net_names.tcl $(STAGE_TIMING) $(COMMON_TCL) $<)

$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(FLOW_BUILD)/stamps/finish
	$(call run_stage,finish)
	$(call stage_timing,$(RESULTS)/6_final.odb,$(abspath $(RESULTS))/6_final.spef,finish)

.PHONY: floorplan pdn scan place cts route eco finish gds ci-flow
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
scan: $(RESULTS)/4_scan.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/5_2_cts.odb
route: $(RESULTS)/5_4_route.odb
eco: $(RESULTS)/5_5_eco.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# CI takes the flow through global placement and the scan stitch, and holds the result to
# the floorplan, scan and SLVT targets
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/5_1_global.odb
	REQUIRE_SCAN=1 FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb TECH_TCL=$(TECH_TCL) \
	  openroad -no_init -exit -db $< scripts/check_floorplan.tcl
	openroad -no_init -exit -db $< scripts/check_vt_share.tcl

ci-flow: $(RESULTS)/5_1_global.odb check-floorplan

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
	  $(RESULTS)

# Landing checks
# Function (lock, design, bench, mutants, coverage) of release 1.0 and of release 2.1's
# patched copy, the model's own tests on both, the flow through global placement with its
# checks, sign-off's early look at the placed database, and release 2.1's synthesis with the
# early look at its netlist. CI runs them with make -j2: the flow's chain comes first, so
# that the function checks fill the other slot beside it.
SIGNOFF_CONFIG := signoff/stixel.toml
SIGNOFF_CORES := 8

.PHONY: ci test-model signoff-function signoff-early
test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/function -j $(SIGNOFF_CORES)

signoff-early: $(RESULTS)/5_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

# The register Liberty copy that side-by-side sessions (the hand-off views) make at once
.PHONY: check-timer-view-race
check-timer-view-race:
	RACE_DIR=$(BUILD)/timer_view_race FLOW_HOME=$(FLOW_HOME) scripts/check_timer_view_race.sh flow/common.tcl

ci: ci-flow signoff-early rel21-early test-model rel21-test-model signoff-function rel21-function \
  check-timer-view-race

# Revision 2 sources
# The patches in eco/ applied to a copy of the RTL, SRAM models, bench, model, case
# generator, formal harnesses and design.json under build/rev2. The copy's design.json then
# names the copy's files, and its generator writes its bench cases. A patch that fails to
# apply stops the make.
REV2 := $(BUILD)/rev2
REV2_PATCHES := $(sort $(wildcard eco/rev2_*.patch))
REV2_SOURCES := $(RTL_FILES) tb/stixel_tb.sv model/stixel_model.py $(wildcard sim/*.sv) tests/gen_cases.py design.json \
  $(wildcard tests/formal/*)

$(BUILD)/stamps/rev2_sources: FORCE
	$(call stamp,$(REV2_SOURCES) $(REV2_PATCHES) scripts/rev2_design.py)

$(REV2)/design.json: $(BUILD)/stamps/rev2_sources
	rm -rf $(addprefix $(REV2)/,rtl tb model sim tests design.json)
	mkdir -p $(REV2)/tests
	cp -r rtl tb model sim design.json $(REV2)/
	cp -r tests/gen_cases.py tests/formal $(REV2)/tests/
	for patch in $(REV2_PATCHES); do patch -s -p1 -d $(REV2) < $$patch || exit 1; done
	python3 $(REV2)/tests/gen_cases.py
	python3 scripts/rev2_design.py $@ $(REV2) $@

.PHONY: rev2-sources
rev2-sources: $(REV2)/design.json

# Revision 2 synthesis, by the same ORFS step and settings as revision 1's
REV2_FLOW := $(REV2)/flow
REV2_RESULTS := $(REV2_FLOW)/results
REV2_ORFS := $(abspath $(REV2_FLOW)/orfs)
REV2_RTL := $(addprefix $(REV2)/,$(RTL_FILES))

$(BUILD)/stamps/rev2_synth: $(REV2)/design.json $(TECH_MK) FORCE
	$(call stamp,flow/config.mk flow/synth.tcl $(TECH_MK) $(SDC_FILE) $(REV2_RTL))

$(REV2_RESULTS)/1_synth.v: $(BUILD)/stamps/rev2_synth
	@mkdir -p $(REV2_FLOW)/logs $(REV2_RESULTS)
	$(ORFS_MAKE) WORK_HOME=$(REV2_ORFS) clean_synth > /dev/null
	SECONDS=0; $(ORFS_MAKE) WORK_HOME=$(REV2_ORFS) VERILOG_FILES="$(abspath $(REV2_RTL))" synth \
	  > $(REV2_FLOW)/logs/synth.log 2>&1; status=$$?; \
	  echo "synth $$SECONDS s" | tee $(REV2_FLOW)/logs/synth.time; exit $$status
	cp $(REV2_ORFS)/results/asap7/stixel/base/1_2_yosys.v $@

.PHONY: rev2-synth
rev2-synth: $(REV2_RESULTS)/1_synth.v

# Revision 2 ECO on release 1.0's final database
# flow/rev2_cones.py finds the cones that differ between the two synthesized netlists, and
# flow/rev2_patch.tcl takes them into the database. The touched nets are routed with every
# other wire held, then two repair rounds follow, each on the extraction of its input, and
# the finishing stage fills and writes the GDS. Each step keeps its database under
# build/rev2/flow/results.
REV2_STAGE_ENV := $(STAGE_ENV) FLOW_BUILD=$(abspath $(REV2_FLOW)) \
  RESULTS=$(abspath $(REV2_RESULTS)) NETLIST=$(abspath $(REV2_RESULTS))/1_synth.v

define rev2_stage
	@mkdir -p $(REV2_FLOW)/logs $(REV2_FLOW)/reports $(REV2_RESULTS)
	SECONDS=0; $(REV2_STAGE_ENV) $(2) openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(REV2_FLOW)/logs/$(1)$(3).log flow/$(1).tcl > $(REV2_FLOW)/logs/$(1)$(3).out 2>&1; \
	  status=$$?; echo "$(1)$(3) $$SECONDS s" | tee $(REV2_FLOW)/logs/$(1)$(3).time; \
	  tail -n 5 $(REV2_FLOW)/logs/$(1)$(3).out; exit $$status
endef

$(BUILD)/stamps/rev2_plan: $(REV2_RESULTS)/1_synth.v $(NETLIST) $(TECH_TCL) FORCE
	$(call stamp,flow/rev2_cones.py $(TECH_TCL) $(NETLIST) $(REV2_RESULTS)/1_synth.v)

$(REV2_RESULTS)/patch_plan.tcl: $(BUILD)/stamps/rev2_plan
	@mkdir -p $(REV2_FLOW)/reports
	echo 'source $(TECH_TCL); puts [join $$::tech_libs(SS) \n]' | tclsh > $(REV2_FLOW)/liberty_ss.txt
	python3 flow/rev2_cones.py $(NETLIST) $(REV2_RESULTS)/1_synth.v $@.partial \
	  $(REV2_FLOW)/reports/cones.rpt $(REV2_FLOW)/liberty_ss.txt \
	  $$(echo 'source $(TECH_TCL); puts [concat $$::tech_cell_lefs $$::tech_macro_lefs]' | tclsh)
	mv $@.partial $@

$(BUILD)/stamps/rev2_patch: $(REV2_RESULTS)/patch_plan.tcl $(RESULTS)/6_final.odb FORCE
	$(call stamp,flow/rev2_patch.tcl flow/rev2_wires.tcl flow/eco_route.tcl flow/eco_merge.tcl \
	  flow/def_routes.tcl flow/wire_shapes.tcl $(COMMON_TCL) $(REV2_RESULTS)/patch_plan.tcl \
	  $(RESULTS)/6_final.odb)

$(REV2_RESULTS)/7_2_patched.odb: $(BUILD)/stamps/rev2_patch
	$(call rev2_stage,rev2_patch,START_DB=$(abspath $(RESULTS))/6_final.odb \
	  PATCH_PLAN=$(abspath $(REV2_RESULTS))/patch_plan.tcl PATCH_OUTPUT=7_1_patch.odb \
	  PATCH_DEF=7_1_patch.def PATCH_NETS=patch.nets PATCH_REPORT=patch.rpt)
	$(call rev2_stage,eco_route,ECO_DEF=7_1_patch.def ECO_NETS=patch.nets \
	  ECO_ROUTED=7_1_patch_routed.def ECO_REPORT=patch_route.rpt,_patch)
	$(call rev2_stage,eco_merge,ECO_INPUT=7_1_patch.odb ECO_ROUTED=7_1_patch_routed.def \
	  ECO_OUTPUT=7_2_patched.odb ECO_REPORT=patch_route.rpt,_patch)

# A repair round, as the base ECO stage's: the input's extraction, an SS and then an FF
# session on it, routing of the touched nets and the merge. Arguments: the input database,
# the round's name and the output database, under build/rev2/flow/results.
define rev2_round
	$(call rev2_stage,extract,EXTRACT_DB=$(1) EXTRACT_SPEF=$(basename $(1)).spef,_$(2))
	$(call rev2_stage,rev2_repair,ECO_CORNER=SS ECO_INPUT=$(1) ECO_SPEF=$(basename $(1)).spef \
	  ECO_OUTPUT=7_$(2)_ss.odb ECO_NETS=$(2)_ss.nets ECO_REPORT=$(2)_ss.rpt,_$(2)_ss)
	$(call rev2_stage,rev2_repair,ECO_CORNER=FF ECO_INPUT=7_$(2)_ss.odb \
	  ECO_SPEF=$(basename $(1)).spef ECO_NETS_IN=$(2)_ss.nets ECO_NETS=$(2).nets \
	  ECO_OUTPUT=7_$(2)_edit.odb ECO_DEF=7_$(2)_edit.def ECO_REPORT=$(2)_ff.rpt,_$(2)_ff)
	@if [ -s $(REV2_RESULTS)/$(2).nets ]; then \
	  $(MAKE) --no-print-directory rev2-route-round ROUND=$(2) ROUND_OUTPUT=$(3); \
	else \
	  echo "$(2): no net touched, so $(3) is the FF session's database"; \
	  cp $(REV2_RESULTS)/7_$(2)_edit.odb $(REV2_RESULTS)/$(3); \
	fi
endef

# The router stops on an empty list of nets (DRT-0626), so a round that touched none skips it
.PHONY: rev2-route-round
rev2-route-round:
	$(call rev2_stage,eco_route,ECO_DEF=7_$(ROUND)_edit.def ECO_NETS=$(ROUND).nets \
	  ECO_ROUTED=7_$(ROUND)_routed.def ECO_REPORT=$(ROUND)_route.rpt,_$(ROUND))
	$(call rev2_stage,eco_merge,ECO_INPUT=7_$(ROUND)_edit.odb ECO_ROUTED=7_$(ROUND)_routed.def \
	  ECO_OUTPUT=$(ROUND_OUTPUT) ECO_REPORT=$(ROUND)_route.rpt,_$(ROUND))

REV2_REPAIR_TCL := flow/rev2_repair.tcl flow/rev2_wires.tcl flow/corner.tcl flow/extract.tcl \
  flow/net_names.tcl flow/eco_route.tcl flow/eco_merge.tcl flow/def_routes.tcl \
  flow/wire_shapes.tcl $(COMMON_TCL)

$(BUILD)/stamps/rev2_repair_1: $(REV2_RESULTS)/7_2_patched.odb FORCE
	$(call stamp,$(REV2_REPAIR_TCL) $<)

$(REV2_RESULTS)/7_3_repair_1.odb: $(BUILD)/stamps/rev2_repair_1
	$(call rev2_round,7_2_patched.odb,repair_1,7_3_repair_1.odb)

# The finishing stage reads 5_5_eco.odb, so the last round writes that name
$(BUILD)/stamps/rev2_repair_2: $(REV2_RESULTS)/7_3_repair_1.odb FORCE
	$(call stamp,$(REV2_REPAIR_TCL) $<)

$(REV2_RESULTS)/5_5_eco.odb: $(BUILD)/stamps/rev2_repair_2
	$(call rev2_round,7_3_repair_1.odb,repair_2,5_5_eco.odb)

$(BUILD)/stamps/rev2_finish: $(REV2_RESULTS)/5_5_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/net_names.tcl $(STAGE_TIMING) $(COMMON_TCL) $<)

$(REV2_RESULTS)/6_final.odb $(REV2_RESULTS)/6_final.gds &: $(BUILD)/stamps/rev2_finish
	$(call rev2_stage,finish)
	@rm -f $(REV2_FLOW)/reports/finish_timing.rpt
	@for corner in SS FF; do \
	  $(REV2_STAGE_ENV) TIMING_DB=$(abspath $(REV2_RESULTS))/6_final.odb \
	    TIMING_WIRES=$(abspath $(REV2_RESULTS))/6_final.spef TIMING_CORNER=$$corner \
	    TIMING_REPORT=$(abspath $(REV2_FLOW))/reports/finish_timing_$$corner.rpt \
	    openroad -no_init -exit -threads 4 -log $(REV2_FLOW)/logs/finish_timing_$$corner.log \
	    flow/stage_timing.tcl > $(REV2_FLOW)/logs/finish_timing_$$corner.out 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	cat $(REV2_FLOW)/reports/finish_timing_SS.rpt $(REV2_FLOW)/reports/finish_timing_FF.rpt \
	  > $(REV2_FLOW)/reports/finish_timing.rpt

.PHONY: rev2-patch rev2-gds
rev2-patch: $(REV2_RESULTS)/7_2_patched.odb
rev2-gds: $(REV2_RESULTS)/6_final.gds

# Revision 2 sign-off, and the project's own scripts on its final database
REV2_SIGNOFF_CONFIG := signoff/stixel_rev2.toml
REV2_SIGNOFF_OUT := $(BUILD)/signoff/stixel_rev2
REV2_VIEWS := $(REV2)/views

.PHONY: rev2-function rev2-early rev2-signoff-full rev2-stage-signoff rev2-views rev2-view-timing \
  rev2-check-scan rev2-check-xprop rev2-check-final rev2-shift-ir rev2-net-changes
rev2-function: $(REV2)/design.json
	signoff run $(REV2_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/rev2_function -j $(SIGNOFF_CORES)

rev2-early: $(REV2_RESULTS)/1_synth.v
	signoff run $(REV2_SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/rev2_early \
	  -j $(SIGNOFF_CORES)

rev2-signoff-full: $(REV2_RESULTS)/6_final.gds $(REV2)/design.json
	signoff run $(REV2_SIGNOFF_CONFIG) --out $(REV2_SIGNOFF_OUT) -j $(SIGNOFF_CORES)

rev2-stage-signoff:
	python3 scripts/compare_stage_signoff.py $(REV2_FLOW)/reports/finish_timing.rpt \
	  $(REV2_SIGNOFF_OUT)/report.json

rev2-views:
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(REV2_RESULTS) VIEWS=$(REV2_VIEWS) \
	  VIEW_ENV="$(REV2_STAGE_ENV)"

rev2-view-timing:
	$(MAKE) --no-print-directory view-timing VIEWS=$(REV2_VIEWS) VIEW_ENV="$(REV2_STAGE_ENV)"

rev2-check-scan: $(REV2_RESULTS)/6_final.odb
	DFT_DIR=$(REV2)/dft FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $<

rev2-check-xprop: $(REV2)/design.json
	XPROP_DIR=$(REV2)/xprop FLOW_HOME=$(FLOW_HOME) scripts/check_xprop.sh $(REV2_RTL)

rev2-check-final: $(REV2_RESULTS)/6_final.odb
	REQUIRE_SCAN=1 FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb TECH_TCL=$(TECH_TCL) \
	  openroad -no_init -exit -db $< scripts/check_floorplan.tcl
	openroad -no_init -exit -db $< scripts/check_vt_share.tcl

# Nets of the revision 2 database whose connections changed, apart from nets only routed again
rev2-net-changes: $(REV2_RESULTS)/6_final.odb
	NET_START=$(RESULTS)/6_final.odb NET_FINAL=$< NET_REPORT=$(REV2)/net_changes.rpt \
	  openroad -no_init -exit -threads 1 -log $(REV2)/net_changes.log scripts/net_changes.tcl

rev2-shift-ir: $(REV2_RESULTS)/6_final.odb
	SHIFT_IR_DIR=$(REV2)/shift_ir FLOW_HOME=$(FLOW_HOME) TECH_TCL=$(TECH_TCL) \
	  scripts/shift_ir.sh $< $(REV2_RESULTS)/6_final.spef

# The proofs that the bench's surviving mutants change no port, run again on revision 2's RTL
# with the patched copy's harnesses
.PHONY: rev2-prove-mutants
rev2-prove-mutants: $(REV2)/design.json
	rm -rf $(REV2)/build/formal
	cd $(REV2) && tests/formal/prove_mutants.sh

# Release 2.1 sources
# Revision 2's patches and then release 2.1's, applied to a copy under build/rel21 in the same
# way as revision 2's.
REL21 := $(BUILD)/rel21
REL21_PATCHES := $(REV2_PATCHES) $(sort $(wildcard eco/rel21_*.patch))

$(BUILD)/stamps/rel21_sources: FORCE
	$(call stamp,$(REV2_SOURCES) tests/test_model.py $(REL21_PATCHES) scripts/rev2_design.py)

$(REL21)/design.json: $(BUILD)/stamps/rel21_sources
	rm -rf $(addprefix $(REL21)/,rtl tb model sim tests design.json)
	mkdir -p $(REL21)/tests
	cp -r rtl tb model sim design.json $(REL21)/
	cp -r tests/gen_cases.py tests/test_model.py tests/formal $(REL21)/tests/
	for patch in $(REL21_PATCHES); do patch -s -p1 -d $(REL21) < $$patch || exit 1; done
	python3 $(REL21)/tests/gen_cases.py
	python3 scripts/rev2_design.py $@ $(REL21) $@

.PHONY: rel21-sources rel21-test-model
rel21-sources: $(REL21)/design.json

rel21-test-model: $(REL21)/design.json
	cd $(REL21) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Release 2.1 synthesis
REL21_FLOW := $(REL21)/flow
REL21_RESULTS := $(REL21_FLOW)/results
REL21_ORFS := $(abspath $(REL21_FLOW)/orfs)
REL21_RTL := $(addprefix $(REL21)/,$(RTL_FILES))

$(BUILD)/stamps/rel21_synth: $(REL21)/design.json $(TECH_MK) FORCE
	$(call stamp,flow/config.mk flow/synth.tcl $(TECH_MK) $(SDC_FILE) $(REL21_RTL))

$(REL21_RESULTS)/1_synth.v: $(BUILD)/stamps/rel21_synth
	@mkdir -p $(REL21_FLOW)/logs $(REL21_RESULTS)
	$(ORFS_MAKE) WORK_HOME=$(REL21_ORFS) clean_synth > /dev/null
	SECONDS=0; $(ORFS_MAKE) WORK_HOME=$(REL21_ORFS) VERILOG_FILES="$(abspath $(REL21_RTL))" synth \
	  > $(REL21_FLOW)/logs/synth.log 2>&1; status=$$?; \
	  echo "synth $$SECONDS s" | tee $(REL21_FLOW)/logs/synth.time; exit $$status
	cp $(REL21_ORFS)/results/asap7/stixel/base/1_2_yosys.v $@

.PHONY: rel21-synth
rel21-synth: $(REL21_RESULTS)/1_synth.v

# Release 2.1 ECO on revision 2's final database
# The same steps as revision 2's: the cones that differ between revision 2's and release
# 2.1's netlists, the patch with every start cell locked, the route of the touched nets, the
# repair rounds and the finishing stage. New cells and nets carry the prefix rel21. There are
# three rounds, each given its number: from the second, an edge buffer of an earlier round
# whose net is still slow gets a second buffer halfway to its slow pins, and the third adds no
# clock buffer, so that every clock net that the last FF session reads hold through has an
# extracted wire. Its extractions give each via the kit's resistance, as sign-off's do.
REL21_CUTS := flow/extract_vias.tcl flow/cut_resistance.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl
REL21_STAGE_ENV := $(STAGE_ENV) FLOW_BUILD=$(abspath $(REL21_FLOW)) \
  RESULTS=$(abspath $(REL21_RESULTS)) NETLIST=$(abspath $(REL21_RESULTS))/1_synth.v \
  ECO_PREFIX=rel21 CUT_RESISTANCE=$(FLOW_HOME)/platforms/asap7/setRC.tcl

define rel21_stage
	@mkdir -p $(REL21_FLOW)/logs $(REL21_FLOW)/reports $(REL21_RESULTS)
	SECONDS=0; $(REL21_STAGE_ENV) $(2) openroad -no_init -exit -threads $(NUM_CORES) \
	  -log $(REL21_FLOW)/logs/$(1)$(3).log flow/$(1).tcl > $(REL21_FLOW)/logs/$(1)$(3).out 2>&1; \
	  status=$$?; echo "$(1)$(3) $$SECONDS s" | tee $(REL21_FLOW)/logs/$(1)$(3).time; \
	  tail -n 5 $(REL21_FLOW)/logs/$(1)$(3).out; exit $$status
endef

$(BUILD)/stamps/rel21_plan: $(REL21_RESULTS)/1_synth.v $(REV2_RESULTS)/1_synth.v $(TECH_TCL) FORCE
	$(call stamp,flow/rev2_cones.py $(TECH_TCL) $(REV2_RESULTS)/1_synth.v $(REL21_RESULTS)/1_synth.v)

$(REL21_RESULTS)/patch_plan.tcl: $(BUILD)/stamps/rel21_plan
	@mkdir -p $(REL21_FLOW)/reports
	echo 'source $(TECH_TCL); puts [join $$::tech_libs(SS) \n]' | tclsh > $(REL21_FLOW)/liberty_ss.txt
	python3 flow/rev2_cones.py $(REV2_RESULTS)/1_synth.v $(REL21_RESULTS)/1_synth.v $@.partial \
	  $(REL21_FLOW)/reports/cones.rpt $(REL21_FLOW)/liberty_ss.txt \
	  $$(echo 'source $(TECH_TCL); puts [concat $$::tech_cell_lefs $$::tech_macro_lefs]' | tclsh)
	mv $@.partial $@

$(BUILD)/stamps/rel21_patch: $(REL21_RESULTS)/patch_plan.tcl $(REV2_RESULTS)/6_final.odb FORCE
	$(call stamp,flow/rev2_patch.tcl flow/rev2_wires.tcl flow/eco_route.tcl flow/eco_merge.tcl \
	  flow/def_routes.tcl flow/wire_shapes.tcl $(COMMON_TCL) $(REL21_RESULTS)/patch_plan.tcl \
	  $(REV2_RESULTS)/6_final.odb)

$(REL21_RESULTS)/7_2_patched.odb: $(BUILD)/stamps/rel21_patch
	$(call rel21_stage,rev2_patch,START_DB=$(abspath $(REV2_RESULTS))/6_final.odb \
	  PATCH_PLAN=$(abspath $(REL21_RESULTS))/patch_plan.tcl PATCH_OUTPUT=7_1_patch.odb \
	  PATCH_DEF=7_1_patch.def PATCH_NETS=patch.nets PATCH_REPORT=patch.rpt)
	$(call rel21_stage,eco_route,ECO_DEF=7_1_patch.def ECO_NETS=patch.nets \
	  ECO_ROUTED=7_1_patch_routed.def ECO_REPORT=patch_route.rpt,_patch)
	$(call rel21_stage,eco_merge,ECO_INPUT=7_1_patch.odb ECO_ROUTED=7_1_patch_routed.def \
	  ECO_OUTPUT=7_2_patched.odb ECO_REPORT=patch_route.rpt,_patch)

define rel21_round
	$(call rel21_stage,extract_vias,EXTRACT_DB=$(1) EXTRACT_SPEF=$(basename $(1)).spef,_$(2))
	$(call rel21_stage,rev2_repair,$(4) ECO_CORNER=SS ECO_INPUT=$(1) ECO_SPEF=$(basename $(1)).spef \
	  ECO_OUTPUT=7_$(2)_ss.odb ECO_NETS=$(2)_ss.nets ECO_REPORT=$(2)_ss.rpt,_$(2)_ss)
	$(call rel21_stage,rev2_repair,$(4) ECO_CORNER=FF ECO_INPUT=7_$(2)_ss.odb \
	  ECO_SPEF=$(basename $(1)).spef ECO_NETS_IN=$(2)_ss.nets ECO_NETS=$(2).nets \
	  ECO_OUTPUT=7_$(2)_edit.odb ECO_DEF=7_$(2)_edit.def ECO_REPORT=$(2)_ff.rpt,_$(2)_ff)
	@if [ -s $(REL21_RESULTS)/$(2).nets ]; then \
	  $(MAKE) --no-print-directory rel21-route-round ROUND=$(2) ROUND_OUTPUT=$(3); \
	else \
	  echo "$(2): no net touched, so $(3) is the FF session's database"; \
	  cp $(REL21_RESULTS)/7_$(2)_edit.odb $(REL21_RESULTS)/$(3); \
	fi
endef

.PHONY: rel21-route-round
rel21-route-round:
	$(call rel21_stage,eco_route,ECO_DEF=7_$(ROUND)_edit.def ECO_NETS=$(ROUND).nets \
	  ECO_ROUTED=7_$(ROUND)_routed.def ECO_REPORT=$(ROUND)_route.rpt,_$(ROUND))
	$(call rel21_stage,eco_merge,ECO_INPUT=7_$(ROUND)_edit.odb ECO_ROUTED=7_$(ROUND)_routed.def \
	  ECO_OUTPUT=$(ROUND_OUTPUT) ECO_REPORT=$(ROUND)_route.rpt,_$(ROUND))

$(BUILD)/stamps/rel21_repair_1: $(REL21_RESULTS)/7_2_patched.odb FORCE
	$(call stamp,$(REV2_REPAIR_TCL) $(REL21_CUTS) $<)

$(REL21_RESULTS)/7_3_repair_1.odb: $(BUILD)/stamps/rel21_repair_1
	$(call rel21_round,7_2_patched.odb,repair_1,7_3_repair_1.odb,ECO_ROUND=1)

$(BUILD)/stamps/rel21_repair_2: $(REL21_RESULTS)/7_3_repair_1.odb FORCE
	$(call stamp,$(REV2_REPAIR_TCL) $(REL21_CUTS) $<)

$(REL21_RESULTS)/7_4_repair_2.odb: $(BUILD)/stamps/rel21_repair_2
	$(call rel21_round,7_3_repair_1.odb,repair_2,7_4_repair_2.odb,ECO_ROUND=2)

$(BUILD)/stamps/rel21_repair_3: $(REL21_RESULTS)/7_4_repair_2.odb FORCE
	$(call stamp,$(REV2_REPAIR_TCL) $(REL21_CUTS) $<)

$(REL21_RESULTS)/5_5_eco.odb: $(BUILD)/stamps/rel21_repair_3
	$(call rel21_round,7_4_repair_2.odb,repair_3,5_5_eco.odb,ECO_ROUND=3 ECO_LAST_ROUND=1)

$(BUILD)/stamps/rel21_finish: $(REL21_RESULTS)/5_5_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/net_names.tcl $(REL21_CUTS) $(STAGE_TIMING) $(COMMON_TCL) $<)

$(REL21_RESULTS)/6_final.odb $(REL21_RESULTS)/6_final.gds &: $(BUILD)/stamps/rel21_finish
	$(call rel21_stage,finish)
	@rm -f $(REL21_FLOW)/reports/finish_timing.rpt
	@for corner in SS FF; do \
	  $(REL21_STAGE_ENV) TIMING_DB=$(abspath $(REL21_RESULTS))/6_final.odb \
	    TIMING_WIRES=$(abspath $(REL21_RESULTS))/6_final.spef TIMING_CORNER=$$corner \
	    TIMING_REPORT=$(abspath $(REL21_FLOW))/reports/finish_timing_$$corner.rpt \
	    openroad -no_init -exit -threads 4 -log $(REL21_FLOW)/logs/finish_timing_$$corner.log \
	    flow/stage_timing.tcl > $(REL21_FLOW)/logs/finish_timing_$$corner.out 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	cat $(REL21_FLOW)/reports/finish_timing_SS.rpt $(REL21_FLOW)/reports/finish_timing_FF.rpt \
	  > $(REL21_FLOW)/reports/finish_timing.rpt

.PHONY: rel21-patch rel21-gds
rel21-patch: $(REL21_RESULTS)/7_2_patched.odb
rel21-gds: $(REL21_RESULTS)/6_final.gds

# Release 2.1 sign-off, and the project's own scripts on its final database
REL21_SIGNOFF_CONFIG := signoff/stixel_rel21.toml
REL21_SIGNOFF_OUT := $(BUILD)/signoff/stixel_rel21
REL21_VIEWS := $(REL21)/views

.PHONY: rel21-function rel21-early rel21-signoff-full rel21-stage-signoff rel21-views \
  rel21-view-timing rel21-check-scan rel21-check-xprop rel21-check-final rel21-shift-ir \
  rel21-net-changes rel21-prove-mutants
rel21-function: $(REL21)/design.json
	signoff run $(REL21_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/rel21_function -j $(SIGNOFF_CORES)

rel21-early: $(REL21_RESULTS)/1_synth.v
	signoff run $(REL21_SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/rel21_early \
	  -j $(SIGNOFF_CORES)

rel21-signoff-full: $(REL21_RESULTS)/6_final.gds $(REL21)/design.json
	signoff run $(REL21_SIGNOFF_CONFIG) --out $(REL21_SIGNOFF_OUT) -j $(SIGNOFF_CORES)

rel21-stage-signoff:
	python3 scripts/compare_stage_signoff.py $(REL21_FLOW)/reports/finish_timing.rpt \
	  $(REL21_SIGNOFF_OUT)/report.json

rel21-views:
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(REL21_RESULTS) VIEWS=$(REL21_VIEWS) \
	  VIEW_ENV="$(REL21_STAGE_ENV)"

rel21-view-timing:
	$(MAKE) --no-print-directory view-timing VIEWS=$(REL21_VIEWS) VIEW_ENV="$(REL21_STAGE_ENV)"

rel21-check-scan: $(REL21_RESULTS)/6_final.odb
	DFT_DIR=$(REL21)/dft FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $<

rel21-check-xprop: $(REL21)/design.json
	XPROP_DIR=$(REL21)/xprop FLOW_HOME=$(FLOW_HOME) scripts/check_xprop.sh $(REL21_RTL)

rel21-check-final: $(REL21_RESULTS)/6_final.odb
	REQUIRE_SCAN=1 FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb TECH_TCL=$(TECH_TCL) \
	  openroad -no_init -exit -db $< scripts/check_floorplan.tcl
	openroad -no_init -exit -db $< scripts/check_vt_share.tcl

# Nets of the release 2.1 database whose connections changed against revision 2's
rel21-net-changes: $(REL21_RESULTS)/6_final.odb
	NET_START=$(REV2_RESULTS)/6_final.odb NET_FINAL=$< NET_REPORT=$(REL21)/net_changes.rpt \
	  openroad -no_init -exit -threads 1 -log $(REL21)/net_changes.log scripts/net_changes.tcl

rel21-shift-ir: $(REL21_RESULTS)/6_final.odb
	SHIFT_IR_DIR=$(REL21)/shift_ir FLOW_HOME=$(FLOW_HOME) TECH_TCL=$(TECH_TCL) \
	  scripts/shift_ir.sh $< $(REL21_RESULTS)/6_final.spef

rel21-prove-mutants: $(REL21)/design.json
	rm -rf $(REL21)/build/formal
	cd $(REL21) && tests/formal/prove_mutants.sh

# The bench's stray-start sweep, too long for sign-off's runs: both kinds of stray start, every
# distance of its number from the next frame's, frames numbered one up and at random
REL21_BENCH := $(REL21)/bench
.PHONY: rel21-strays
rel21-strays: $(REL21)/design.json
	@mkdir -p $(REL21_BENCH)
	verilator --binary --timing -Wno-fatal -j 4 --top-module stixel_tb -I$(REL21)/rtl $(REL21_RTL) \
	  $(REL21)/sim/*.sv $(REL21)/tb/stixel_tb.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --Mdir $(REL21_BENCH)/obj -o stixel_tb > $(REL21_BENCH)/build.log 2>&1 \
	  || { tail -n 20 $(REL21_BENCH)/build.log; exit 1; }
	@SECONDS=0; $(REL21_BENCH)/obj/stixel_tb +test=strays +period_ns=1.122 > $(REL21_BENCH)/strays.log 2>&1; \
	  echo "strays run $$SECONDS s"; tail -n 2 $(REL21_BENCH)/strays.log; \
	  grep -q '^BENCH PASS' $(REL21_BENCH)/strays.log && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(REL21_BENCH)/strays.log

# Layout picture for the README, made from the finishing stage's image of the routed release 2.1
runs/layout.png: $(REL21_FLOW)/reports/final.png
	convert $< -resize 560x -colors 64 -strip $@

# Proofs that the three mutants that survive the bench change no port
.PHONY: prove-mutants
prove-mutants:
	tests/formal/prove_mutants.sh

# Design-for-test checks
# check-scan flushes the chains of the netlist written from DB, check-xprop looks for unknown
# control outputs of the RTL after reset. XPROP_REPLACE names files that take the place of
# RTL files of the same name.
.PHONY: check-scan check-xprop
check-scan: DB ?= $(RESULTS)/6_final.odb
check-scan:
	DFT_DIR=$(BUILD)/dft FLOW_HOME=$(FLOW_HOME) scripts/check_scan.sh $(DB)

check-xprop:
	XPROP_DIR=$(BUILD)/xprop FLOW_HOME=$(FLOW_HOME) scripts/check_xprop.sh $(XPROP_REPLACE)

# Estimation against extraction, and stage margins
# rc-fit extracts ROUTED_DB with OpenRCX and fits per-layer R and C to it. rc-check compares
# setup slack on CTS_DB, estimated with those values, against extracted slack on ROUTED_DB.
# ROUTED_DB must come from before any post-route repair. RC_FILE names other values to judge
# in place of the fitted ones.
RC_DIR := $(BUILD)/rc
ROUTED_DB ?= $(RESULTS)/5_4_route.odb
CTS_DB ?= $(RESULTS)/5_2_cts.odb
RC_FILE ?= $(RC_DIR)/layer_rc.tcl
RC_ENV := $(STAGE_ENV) SIGNOFF_MODE=func RC_DIR=$(abspath $(RC_DIR)) RC_FILE=$(abspath $(RC_FILE)) \
  ROUTED_DB=$(abspath $(ROUTED_DB)) CTS_DB=$(abspath $(CTS_DB))
RC_OPENROAD := openroad -no_init -exit -threads 4

.PHONY: rc-fit rc-check rc-paths rc-neighbours margins
rc-fit:
	@mkdir -p $(RC_DIR)
	@rm -f $(RC_DIR)/rc_fit.rpt $(RC_DIR)/layer_rc.tcl
	@$(RC_ENV) $(RC_OPENROAD) -log $(RC_DIR)/fit_rc.log scripts/fit_rc.tcl > /dev/null; \
	  status=$$?; if [ -f $(RC_DIR)/rc_fit.rpt ]; then cat $(RC_DIR)/rc_fit.rpt; \
	  else tail -n 5 $(RC_DIR)/fit_rc.log; fi; exit $$status

rc-check:
	@mkdir -p $(RC_DIR)
	@rm -f $(RC_DIR)/endpoints.txt $(RC_DIR)/path_nets.txt $(RC_DIR)/rc_check.rpt
	@$(RC_ENV) RC_VIEW=extracted $(RC_OPENROAD) -log $(RC_DIR)/check_extracted.log \
	  scripts/check_rc_slack.tcl > /dev/null || { tail -n 5 $(RC_DIR)/check_extracted.log; exit 1; }
	@$(RC_ENV) RC_VIEW=estimated $(RC_OPENROAD) -log $(RC_DIR)/check_estimated.log \
	  scripts/check_rc_slack.tcl > /dev/null; \
	  status=$$?; if [ -f $(RC_DIR)/rc_check.rpt ]; then cat $(RC_DIR)/rc_check.rpt; \
	  else tail -n 5 $(RC_DIR)/check_estimated.log; fi; exit $$status

# rc-paths compares the stages of the endpoints that rc-check found furthest apart
RC_PATH_COUNT ?= 60
rc-paths: RC_ENV += RC_PATH_COUNT=$(RC_PATH_COUNT)
rc-paths:
	@rm -f $(RC_DIR)/path_points.txt $(RC_DIR)/rc_paths.rpt
	@$(RC_ENV) RC_VIEW=extracted $(RC_OPENROAD) -log $(RC_DIR)/paths_extracted.log \
	  scripts/compare_rc_paths.tcl > /dev/null || { tail -n 5 $(RC_DIR)/paths_extracted.log; exit 1; }
	@$(RC_ENV) RC_VIEW=estimated $(RC_OPENROAD) -log $(RC_DIR)/paths_estimated.log \
	  scripts/compare_rc_paths.tcl > /dev/null || { tail -n 5 $(RC_DIR)/paths_estimated.log; exit 1; }
	@cat $(RC_DIR)/rc_paths.rpt

# net-detours compares the clock-gate enable nets' routed length with their Steiner length, and
# the stages of nets of 16 sinks or more extracted and estimated, on DETOUR_DB and DETOUR_SPEF.
# With DETOUR_VIEW=guides it measures the enable nets' route guides of a global-route database.
DETOUR_DIR := $(BUILD)/detours
DETOUR_DB ?= $(RESULTS)/6_final.odb
DETOUR_SPEF ?= $(RESULTS)/6_final.spef
DETOUR_VIEW ?= routed
DETOUR_ENV := $(STAGE_ENV) DETOUR_DIR=$(abspath $(DETOUR_DIR)) DETOUR_DB=$(abspath $(DETOUR_DB)) \
  DETOUR_SPEF=$(abspath $(DETOUR_SPEF))

.PHONY: net-detours
net-detours:
	@mkdir -p $(DETOUR_DIR)
	@rm -f $(DETOUR_DIR)/enable_nets.txt $(DETOUR_DIR)/stages.txt $(DETOUR_DIR)/net_detours.rpt \
	  $(DETOUR_DIR)/net_guides.rpt
	@case "$(DETOUR_VIEW)" in \
	  routed) views="extracted estimated"; report=net_detours.rpt;; \
	  guides) views=guides; report=net_guides.rpt;; \
	  *) echo "net-detours: DETOUR_VIEW is $(DETOUR_VIEW), not routed or guides"; exit 1;; \
	esac; \
	for view in $$views; do \
	  $(DETOUR_ENV) DETOUR_VIEW=$$view openroad -no_init -exit -threads 1 \
	    -log $(DETOUR_DIR)/$$view.log scripts/net_detours.tcl > $(DETOUR_DIR)/$$view.out 2>&1 || \
	    { tail -n 5 $(DETOUR_DIR)/$$view.out; exit 1; }; \
	done; \
	cat $(DETOUR_DIR)/$$report

# rc-neighbours fits rc-fit's nets again with a second value per layer for wire beside another
# net or a strap, expected from the route guides' density or read from the routed tracks
rc-neighbours:
	@test -f $(RC_DIR)/nets.csv || { echo "rc-neighbours: no $(RC_DIR)/nets.csv, run make rc-fit first"; exit 1; }
	@rm -f $(RC_DIR)/wires.csv $(RC_DIR)/guides.csv $(RC_DIR)/tracks.txt $(RC_DIR)/gcells.txt \
	  $(RC_DIR)/rc_neighbours.rpt
	@$(RC_ENV) $(RC_OPENROAD) -log $(RC_DIR)/dump_wires.log scripts/dump_wires.tcl > /dev/null || \
	  { tail -n 5 $(RC_DIR)/dump_wires.log; exit 1; }
	python3 scripts/rc_neighbours.py $(RC_DIR)

margins:
	python3 scripts/stage_margins.py $(FLOW_BUILD)/reports

# Hand-off tables for doc/, from this build folder
# RUN names the run that made the build. CORRELATION_OPTIONS takes --no-paths where rc-paths
# did not run, and MARGIN_OPTIONS --stage-run STAGE=RUN for each report that a seeded build
# holds from an earlier run. A table is replaced only when its generator succeeds.
RUN ?=
CORRELATION_OPTIONS ?=
MARGIN_OPTIONS ?=

.PHONY: handoff-tables
handoff-tables:
	@test -n "$(RUN)" || { echo "handoff-tables: name the run, as in RUN=018"; exit 1; }
	python3 scripts/write_correlation_table.py $(BUILD) $(RUN) $(CORRELATION_OPTIONS) \
	  > doc/correlation.rst.new && mv doc/correlation.rst.new doc/correlation.rst || \
	  { rm -f doc/correlation.rst.new; exit 1; }
	python3 scripts/write_margin_table.py $(BUILD) $(RUN) $(MARGIN_OPTIONS) \
	  > doc/margins.rst.new && mv doc/margins.rst.new doc/margins.rst || \
	  { rm -f doc/margins.rst.new; exit 1; }
	python3 -m docutils --halt=warning doc/correlation.rst /dev/null
	python3 -m docutils --halt=warning doc/margins.rst /dev/null

# Hold cells of the final database, each timed at SS and FF with and without its own delay
.PHONY: hold-cells
hold-cells: DB ?= $(RESULTS)/6_final.odb
hold-cells: SPEF ?= $(RESULTS)/6_final.spef
hold-cells:
	@mkdir -p $(BUILD)/hold
	@rm -f $(BUILD)/hold/hold_SS.csv $(BUILD)/hold/hold_FF.csv
	@for corner in SS FF; do \
	  $(STAGE_ENV) HOLD_CORNER=$$corner HOLD_DB=$(abspath $(DB)) HOLD_SPEF=$(abspath $(SPEF)) \
	    HOLD_OUT=$(abspath $(BUILD))/hold/hold_$$corner.csv openroad -no_init -exit -threads 1 \
	    -log $(BUILD)/hold/hold_$$corner.log scripts/hold_cell_use.tcl > /dev/null & \
	done; wait
	python3 scripts/hold_cell_summary.py $(BUILD)/hold

# Clock tree of each stage in CLOCK_STAGES, at SS and FF in sessions of one corner: latency by
# clock over the register and SRAM clock pins, skew on the worst setup and hold paths, and the
# tree's cells. The tree stage is timed on the placement estimate, global route on its guides
# and the final stage on its SPEF. The hold cells of the last database in HOLD_STAGES are
# counted by the stage that added them, and the final stage's figures are compared with
# CLOCK_SIGNOFF (left empty, no comparison). CLOCK_RESULTS names another build's results.
CLOCK_DIR := $(BUILD)/clock_measure
CLOCK_RESULTS ?= $(RESULTS)
CLOCK_STAGES ?= cts grt final
CLOCK_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
HOLD_STAGES ?= $(foreach stage,cts=5_2_cts grt=5_3_grt eco=5_5_eco final=6_final,\
  $(subst =,=$(abspath $(CLOCK_RESULTS))/,$(stage)).odb)

.PHONY: clock-measure
clock-measure:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.rpt $(CLOCK_DIR)/*.csv
	@for stage in $(CLOCK_STAGES); do \
	  case $$stage in \
	    cts) db=5_2_cts.odb; wires=placement;; \
	    grt) db=5_3_grt.odb; wires=global_routing;; \
	    final) db=6_final.odb; wires=$(abspath $(CLOCK_RESULTS))/6_final.spef;; \
	    *) echo "clock-measure: stage $$stage is not cts, grt or final"; exit 1;; \
	  esac; \
	  for corner in SS FF; do \
	    ( SECONDS=0; $(STAGE_ENV) MEASURE_STAGE=$$stage MEASURE_CORNER=$$corner \
	      MEASURE_DB=$(abspath $(CLOCK_RESULTS))/$$db MEASURE_WIRES=$$wires \
	      MEASURE_REPORT=$(abspath $(CLOCK_DIR))/$${stage}_$$corner.rpt \
	      openroad -no_init -exit -threads 1 -log $(CLOCK_DIR)/$${stage}_$$corner.log \
	      scripts/clock_tree_measure.tcl > $(CLOCK_DIR)/$${stage}_$$corner.out 2>&1; \
	      status=$$?; echo "$${stage}_$$corner $$SECONDS s" > $(CLOCK_DIR)/$${stage}_$$corner.time; \
	      exit $$status ) & \
	  done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  cat $(CLOCK_DIR)/$${stage}_*.time; \
	  if [ $$status != 0 ]; then tail -n 3 $(CLOCK_DIR)/$${stage}_*.out; exit 1; fi; \
	done
	@SECONDS=0; $(STAGE_ENV) MEASURE_HOLD_STAGES="$(HOLD_STAGES)" \
	  MEASURE_REPORT=$(abspath $(CLOCK_DIR))/hold.rpt openroad -no_init -exit -threads 1 \
	  -log $(CLOCK_DIR)/hold.log scripts/clock_tree_measure.tcl > $(CLOCK_DIR)/hold.out 2>&1; \
	  status=$$?; echo "hold $$SECONDS s" | tee $(CLOCK_DIR)/hold.time; \
	  if [ $$status != 0 ]; then tail -n 3 $(CLOCK_DIR)/hold.out; exit 1; fi
	@python3 scripts/clock_tree_summary.py $(CLOCK_DIR) --stages $(CLOCK_STAGES) \
	  $(if $(and $(filter final,$(CLOCK_STAGES)),$(CLOCK_SIGNOFF)),--signoff $(CLOCK_SIGNOFF)) \
	  > $(CLOCK_DIR)/clock_measure.rpt; status=$$?; cat $(CLOCK_DIR)/clock_measure.rpt; exit $$status

# Power of the clock cells at TT on a database before routing, with every clock gate's enable
# and output activity from a sign-off run's workload simulation (POWER_ACTIVITY)
.PHONY: clock-power
clock-power: DB ?= $(RESULTS)/5_3_grt.odb
clock-power: WIRES ?= global_routing
clock-power: POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
clock-power:
	@mkdir -p $(BUILD)/clock_power
	@rm -f $(BUILD)/clock_power/clock_power.rpt
	@$(STAGE_ENV) POWER_DB=$(abspath $(DB)) POWER_WIRES=$(WIRES) \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
	  POWER_REPORT=$(abspath $(BUILD))/clock_power/clock_power.rpt openroad -no_init -exit \
	  -threads 1 -log $(BUILD)/clock_power/clock_power.log scripts/clock_power.tcl > /dev/null || \
	  { tail -n 5 $(BUILD)/clock_power/clock_power.log; exit 1; }
	@cat $(BUILD)/clock_power/clock_power.rpt

# Shift-mode IR drop
# Sign-off judges IR drop on the functional workload only. The shift mode's drop comes from
# the activity of a scan shift simulation on the final netlist.
.PHONY: shift-ir
shift-ir: DB ?= $(RESULTS)/6_final.odb
shift-ir: SPEF ?= $(RESULTS)/6_final.spef
shift-ir:
	SHIFT_IR_DIR=$(BUILD)/shift_ir FLOW_HOME=$(FLOW_HOME) TECH_TCL=$(TECH_TCL) \
	  scripts/shift_ir.sh $(DB) $(SPEF)

# Hand-off views
# GDS, abstract, netlist, SPEF, and for each mode and corner a Liberty timing view and the
# resolved constraints, each written by an OpenROAD session of one corner and mode.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_RESULTS := $(RESULTS)
VIEW_ENV := $(STAGE_ENV)

.PHONY: views
views: $(VIEW_RESULTS)/6_final.gds
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/work
	@status=0; \
	for part in model early constraints; do \
	  for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	    name=$${part}_$${mode}_$$corner; \
	    $(VIEW_ENV) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_PART=$$part VIEW_CORNER=$$corner \
	      VIEW_MODE=$$mode openroad -no_init -exit -threads 2 -log $(VIEWS)/work/$$name.log \
	      flow/views.tcl > $(VIEWS)/work/$$name.out 2>&1 & \
	  done; done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	if [ $$status != 0 ]; then tail -n 3 $(VIEWS)/work/*.out; exit 1; fi
	@for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  python3 scripts/merge_view_checks.py $(VIEWS)/stixel_$${mode}_$$corner.lib \
	    $(VIEWS)/stixel_$${mode}_$${corner}_early.lib || exit 1; \
	done; done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/stixel.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/stixel.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/stixel.spef
	python3 scripts/check_views.py $(VIEWS) $(VIEW_RESULTS)/6_final.def

# Port slacks through the timing views against the routed block's own, at each corner
.PHONY: view-timing
view-timing:
	@rm -rf $(VIEWS)/timing
	@mkdir -p $(VIEWS)/timing
	@for corner in $(VIEW_CORNERS); do for side in block view; do \
	  $(VIEW_ENV) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_CHECK_DIR=$(abspath $(VIEWS))/timing \
	    VIEW_CORNER=$$corner VIEW_SIDE=$$side openroad -no_init -exit -threads 2 \
	    -log $(VIEWS)/timing/$${side}_$$corner.log scripts/compare_view_timing.tcl \
	    > $(VIEWS)/timing/$${side}_$$corner.out 2>&1 || { tail -n 3 $(VIEWS)/timing/$${side}_$$corner.out; exit 1; }; \
	done; done
	python3 scripts/view_timing_summary.py $(VIEWS)/timing $(VIEW_CORNERS)

# Sign-off
# Release 1.0, revision 2 and release 2.1 from this checkout to GDS, then every sign-off check
# in both modes and the project's own scripts on release 2.1's final database, and the flow
# results (RC fit and stage margins) on release 1.0's run, whose stages the ECOs keep. Every
# step runs, and the target fails if any of them failed; each prints its own verdict.
SIGNOFF_OUT := $(BUILD)/signoff/stixel

# Release 2.1's checks of its sources run beside release 1.0's build, and its checks of the
# layout beside its sign-off. The flow's results on release 1.0 run beside both ECOs. Every
# sub-make takes release 1.0's database as made. Release 1.0's and revision 2's own sign-off
# (signoff-full, rev2-signoff-full) stay callable targets.
SIGNOFF_STEPS := rc-fit rc-check rc-paths margins
REL21_SOURCE_STEPS := rel21-sources rel21-test-model rel21-check-xprop rel21-strays \
  rel21-prove-mutants
REL21_BUILD_STEPS := rev2-gds rel21-gds
REL21_SIGNOFF_STEPS := rel21-signoff-full rel21-stage-signoff
REL21_LAYOUT_STEPS := rel21-views rel21-view-timing rel21-check-scan rel21-check-final \
  rel21-shift-ir rel21-net-changes

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(addprefix $(BUILD)/signoff/,steps.log rel21_sources.log rel21_build.log \
	  rel21_signoff.log rel21_layout.log)
	@run_steps() { \
	  local step failed=0; \
	  for step in "$$@"; do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory -o $(NETLIST) -o $(RESULTS)/6_final.odb \
	      -o $(RESULTS)/6_final.gds $$step || { failed=1; echo "== $$step failed"; }; \
	  done; \
	  return $$failed; \
	}; \
	not_run() { \
	  local step reason="$$1"; \
	  shift; \
	  for step in "$$@"; do echo "== $$step failed: not run, $$reason"; done; \
	}; \
	logs=$(BUILD)/signoff; \
	run_steps $(REL21_SOURCE_STEPS) > $$logs/rel21_sources.log 2>&1 & sources=$$!; \
	status=0; \
	if $(MAKE) --no-print-directory $(RESULTS)/6_final.gds; then \
	  run_steps $(SIGNOFF_STEPS) > $$logs/steps.log 2>&1 & base=$$!; \
	  if run_steps $(REL21_BUILD_STEPS) > $$logs/rel21_build.log 2>&1; then \
	    run_steps $(REL21_SIGNOFF_STEPS) > $$logs/rel21_signoff.log 2>&1 & signoff=$$!; \
	    run_steps $(REL21_LAYOUT_STEPS) > $$logs/rel21_layout.log 2>&1 || status=1; \
	    wait $$signoff || status=1; \
	  else \
	    status=1; \
	    not_run "release 2.1's GDS was not built" $(REL21_SIGNOFF_STEPS) $(REL21_LAYOUT_STEPS) \
	      > $$logs/rel21_signoff.log; \
	  fi; \
	  wait $$base || status=1; \
	else \
	  status=1; \
	  not_run "release 1.0's GDS was not built" $(SIGNOFF_STEPS) $(REL21_BUILD_STEPS) \
	    $(REL21_SIGNOFF_STEPS) $(REL21_LAYOUT_STEPS) > $$logs/steps.log; \
	fi; \
	wait $$sources || status=1; \
	grep -h "^== \|^SIGNOFF\|PASS$$\|FAIL$$" $(addprefix $$logs/,rel21_sources.log steps.log \
	  rel21_build.log rel21_signoff.log rel21_layout.log) 2>/dev/null; \
	exit $$status

.PHONY: signoff-full check-final
signoff-full: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES)

# The finishing stage's one-corner timing against sign-off's on the same database
.PHONY: stage-signoff
stage-signoff:
	python3 scripts/compare_stage_signoff.py $(FLOW_BUILD)/reports/finish_timing.rpt \
	  $(SIGNOFF_OUT)/report.json

check-final: $(RESULTS)/6_final.odb
	REQUIRE_SCAN=1 FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb TECH_TCL=$(TECH_TCL) \
	  openroad -no_init -exit -db $< scripts/check_floorplan.tcl
	openroad -no_init -exit -db $< scripts/check_vt_share.tcl
