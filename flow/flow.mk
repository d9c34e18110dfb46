# Calabar-ORS physical flow

# Stages run from the repository root and write to FLOW_DIR. Each stage has
# a key, a hash of the content of its inputs and of the previous stage's
# key, so a stage is redone only when something it reads has changed,
# whatever the files' dates.

FLOW_DIR ?= build/flow
FLOW_CORES := 8
BANK_QUEUE_DEPTH ?= 4
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS := $(abspath $(FLOW_DIR))/orfs
FLOW_NETLIST := $(FLOW_ORFS)/results/asap7/calabar_ors/base/1_2_yosys.v
FLOW_SDC := flow/sdc/calabar_ors.sdc
FLOW_SCRIPTS := flow/scripts
FLOW_ENV := FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) TMPDIR=/tmp
FLOW_OPENROAD := openroad -no_init -threads $(FLOW_CORES) -exit
FLOW_SUMMARY := ^(netlist|core|channels|macros|pins|scan|timing|cells|clock|saved|Design area)

# Return a short hash of the given text and of the content of the given files.
flow_key = $(shell (echo '$(1)'; cat /dev/null $(2)) | sha256sum | cut -c1-16)

FLOW_SYNTH_KEY := $(call flow_key,$(BANK_QUEUE_DEPTH) $(FLOW_DONT_USE) $(FLOW_RTL),$(FLOW_RTL) flow/config.mk $(FLOW_SCRIPTS)/synth_arrays.tcl)
FLOW_FLOORPLAN_KEY := $(call flow_key,$(FLOW_SYNTH_KEY),$(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/floorplan.tcl)
FLOW_PDN_KEY := $(call flow_key,$(FLOW_FLOORPLAN_KEY),$(FLOW_SCRIPTS)/pdn.tcl)
FLOW_GLOBAL_KEY := $(call flow_key,$(FLOW_PDN_KEY),$(FLOW_SCRIPTS)/place.tcl $(FLOW_SDC))
FLOW_PLACE_KEY := $(call flow_key,$(FLOW_GLOBAL_KEY),)

# Run one Tcl stage into its log, print its summary lines, and fail with the log's tail.
define flow_stage
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(2) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/$(3).log 2>&1 \
		|| { tail -40 $(FLOW_DIR)/$(3).log; echo "flow: $(1) failed, see $(FLOW_DIR)/$(3).log"; exit 1; }
	@grep -E '$(FLOW_SUMMARY)' $(FLOW_DIR)/$(3).log || true
endef

.PHONY: synth floorplan pdn place_global place ci_flow check_floorplan check_floorplan_bad

synth: $(FLOW_DIR)/keys/synth-$(FLOW_SYNTH_KEY)
floorplan: $(FLOW_DIR)/keys/floorplan-$(FLOW_FLOORPLAN_KEY)
pdn: $(FLOW_DIR)/keys/pdn-$(FLOW_PDN_KEY)
place_global: $(FLOW_DIR)/keys/global-$(FLOW_GLOBAL_KEY)
place: $(FLOW_DIR)/keys/place-$(FLOW_PLACE_KEY)

# synthesis
# ORFS runs in a work folder of its own, emptied first so that its date
# checks see nothing old. The platform overwrites DONT_USE_CELLS, so it is
# given on the command line.
$(FLOW_DIR)/keys/synth-$(FLOW_SYNTH_KEY):
	@echo "flow: synth (BANK_QUEUE_DEPTH=$(BANK_QUEUE_DEPTH))"
	@rm -rf $(FLOW_ORFS) $(FLOW_DIR)/keys/synth-*
	@mkdir -p $(FLOW_DIR)/keys
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(FLOW_CORES) TMPDIR=/tmp \
		BANK_QUEUE_DEPTH=$(BANK_QUEUE_DEPTH) VERILOG_FILES="$(abspath $(FLOW_RTL))" \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_NETLIST) > $(FLOW_DIR)/1_synth.log 2>&1 \
		|| { tail -40 $(FLOW_DIR)/1_synth.log; echo "flow: synth failed, see $(FLOW_DIR)/1_synth.log"; exit 1; }
	@cp $(FLOW_NETLIST) $(FLOW_DIR)/1_synth.v
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area' $(FLOW_ORFS)/reports/asap7/calabar_ors/base/synth_stat.txt || true
	@touch $@

$(FLOW_DIR)/keys/floorplan-$(FLOW_FLOORPLAN_KEY): $(FLOW_DIR)/keys/synth-$(FLOW_SYNTH_KEY)
	@rm -f $(FLOW_DIR)/keys/floorplan-*
	$(call flow_stage,floorplan,,2_floorplan)
	@touch $@

$(FLOW_DIR)/keys/pdn-$(FLOW_PDN_KEY): $(FLOW_DIR)/keys/floorplan-$(FLOW_FLOORPLAN_KEY)
	@rm -f $(FLOW_DIR)/keys/pdn-*
	$(call flow_stage,pdn,,3_pdn)
	@touch $@

# placement
# CI stops after global placement. The full stage places again from the grid.
$(FLOW_DIR)/keys/global-$(FLOW_GLOBAL_KEY): $(FLOW_DIR)/keys/pdn-$(FLOW_PDN_KEY)
	@rm -f $(FLOW_DIR)/keys/global-*
	$(call flow_stage,place,FLOW_STOP_AFTER_GLOBAL=1,4_1_global)
	@touch $@

$(FLOW_DIR)/keys/place-$(FLOW_PLACE_KEY): $(FLOW_DIR)/keys/pdn-$(FLOW_PDN_KEY)
	@rm -f $(FLOW_DIR)/keys/place-*
	$(call flow_stage,place,,4_place)
	@touch $@

# checks
FLOORPLAN_INPUT ?= $(FLOW_DIR)/4_place.odb
check_floorplan:
	@FLOORPLAN_INPUT=$(FLOORPLAN_INPUT) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The case has two south pins swapped. The check must fail on the pin order.
check_floorplan_bad:
	@echo "check_floorplan on tests/cases/swapped_pins.def, expected to fail"
	@FLOORPLAN_INPUT=tests/cases/swapped_pins.def $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/check_floorplan_bad.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|NOTE)' $(FLOW_DIR)/check_floorplan_bad.log; \
		if [ $$status -eq 0 ] || ! grep -q '^FAIL pin_order' $(FLOW_DIR)/check_floorplan_bad.log; then \
			echo "check_floorplan_bad: the check did not catch the swapped pins"; exit 1; fi; \
		echo "check_floorplan_bad: failed as expected"

ci_flow:
	@FLOW_DIR=$(FLOW_DIR) bash scripts/ci_flow.sh

# clock tree, routing and finishing
# These stages run on six threads, a count that is part of their keys,
# because the detailed router's result depends on it.
FLOW_LAYOUT_CORES := 6
FLOW_LAYOUT_OPENROAD := openroad -no_init -threads $(FLOW_LAYOUT_CORES) -exit
# The router stops after its passes 0 to FLOW_ROUTE_ITERATIONS, or earlier
# when no marker is left, so that a run that does not converge still ends
# with its markers counted. In run M2 four passes took 25, 27, 24 and 11
# minutes on twelve threads and left 72,502, 15,794, 13,227 and 683
# markers. Later passes work only around the markers that remain.
FLOW_ROUTE_ITERATIONS ?= 15
# Detailed routing runs on twelve threads of its own, a count that is part of
# its key, with jemalloc in place of the C library's allocator: with the
# C library's, the first pass of run F1 grew to 44 GB on 6 threads.
FLOW_ROUTE_CORES := 12
# The ECO's router stops after passes 0 to FLOW_ECO_ITERATIONS in the same way.
FLOW_ECO_ITERATIONS ?= 15
FLOW_JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_TREE_KEY := $(call flow_key,$(FLOW_PLACE_KEY) $(FLOW_LAYOUT_CORES),$(FLOW_SCRIPTS)/cts.tcl)
FLOW_GROUTE_KEY := $(call flow_key,$(FLOW_TREE_KEY),$(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/wires.tcl)
FLOW_ROUTE_KEY := $(call flow_key,$(FLOW_GROUTE_KEY) $(FLOW_ROUTE_ITERATIONS) $(FLOW_ROUTE_CORES),$(FLOW_SCRIPTS)/detail_route.tcl)
FLOW_ECO_KEY := $(call flow_key,$(FLOW_ROUTE_KEY) $(FLOW_ECO_ITERATIONS) $(FLOW_ROUTE_CORES),$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/spef_merge.py)
FLOW_FINISH_KEY := $(call flow_key,$(FLOW_ECO_KEY),$(FLOW_SCRIPTS)/finish.tcl)

PYTHON_EXE ?= python3
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_MACROS := fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64
FLOW_GDS_FILES := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEF_FILES := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)

.PHONY: cts groute route eco finish

cts: $(FLOW_DIR)/keys/tree-$(FLOW_TREE_KEY)
groute: $(FLOW_DIR)/keys/groute-$(FLOW_GROUTE_KEY)
route: $(FLOW_DIR)/keys/route-$(FLOW_ROUTE_KEY)
eco: $(FLOW_DIR)/keys/eco-$(FLOW_ECO_KEY)
finish: $(FLOW_DIR)/keys/finish-$(FLOW_FINISH_KEY)

$(FLOW_DIR)/keys/tree-$(FLOW_TREE_KEY) $(FLOW_DIR)/keys/groute-$(FLOW_GROUTE_KEY) \
	$(FLOW_DIR)/keys/finish-$(FLOW_FINISH_KEY): \
	private FLOW_OPENROAD := $(FLOW_LAYOUT_OPENROAD)
$(FLOW_DIR)/keys/route-$(FLOW_ROUTE_KEY): \
	private FLOW_OPENROAD := LD_PRELOAD=$(FLOW_JEMALLOC) openroad -no_init -threads $(FLOW_ROUTE_CORES) -exit

$(FLOW_DIR)/keys/tree-$(FLOW_TREE_KEY): $(FLOW_DIR)/keys/place-$(FLOW_PLACE_KEY)
	@rm -f $(FLOW_DIR)/keys/tree-*
	$(call flow_stage,cts,,5_1_tree)
	$(call flow_stage,cts,FLOW_CTS_REPAIR=1,5_cts)
	@touch $@

$(FLOW_DIR)/keys/groute-$(FLOW_GROUTE_KEY): $(FLOW_DIR)/keys/tree-$(FLOW_TREE_KEY)
	@rm -f $(FLOW_DIR)/keys/groute-*
	$(call flow_stage,route,,6_1_groute)
	@grep -E '^route' $(FLOW_DIR)/6_1_groute.log || true
	@touch $@

$(FLOW_DIR)/keys/route-$(FLOW_ROUTE_KEY): $(FLOW_DIR)/keys/groute-$(FLOW_GROUTE_KEY)
	@rm -f $(FLOW_DIR)/keys/route-*
	@test -f $(FLOW_JEMALLOC) || { echo "flow: $(FLOW_JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(call flow_stage,detail_route,FLOW_ROUTE_ITERATIONS=$(FLOW_ROUTE_ITERATIONS),6_route)
	@grep -E '^route' $(FLOW_DIR)/6_route.log || true
	@touch $@

# routed ECO
# Slew, capacitance, fanout, setup and hold are repaired on the extracted
# wires, and the changed nets are routed again. Extraction leaves the wires
# in a state that the detailed router reads as broken, so the stage runs in
# four sessions, each saving its result: extraction, repair with the
# incremental global route, detailed routing, and threshold swaps on the
# wires extracted once more. Each session has a key of its own, so that a
# stopped stage goes on from the last session that ended.
FLOW_ECO_EXTRACT := $(FLOW_DIR)/keys/eco_extract-$(FLOW_ECO_KEY)
FLOW_ECO_REPAIR := $(FLOW_DIR)/keys/eco_repair-$(FLOW_ECO_KEY)
FLOW_ECO_ROUTE := $(FLOW_DIR)/keys/eco_route-$(FLOW_ECO_KEY)

$(FLOW_ECO_EXTRACT) $(FLOW_ECO_REPAIR) $(FLOW_ECO_ROUTE) $(FLOW_DIR)/keys/eco-$(FLOW_ECO_KEY): \
	private FLOW_OPENROAD := LD_PRELOAD=$(FLOW_JEMALLOC) openroad -no_init -threads $(FLOW_ROUTE_CORES) -exit

$(FLOW_ECO_EXTRACT): $(FLOW_DIR)/keys/route-$(FLOW_ROUTE_KEY)
	@rm -f $(FLOW_DIR)/keys/eco-* $(FLOW_DIR)/keys/eco_*
	@test -f $(FLOW_JEMALLOC) || { echo "flow: $(FLOW_JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(call flow_stage,eco,FLOW_ECO_STEP=extract,6_eco_extract)
	@touch $@

$(FLOW_ECO_REPAIR): $(FLOW_ECO_EXTRACT)
	$(call flow_stage,eco,FLOW_ECO_STEP=repair,6_eco_repair)
	@grep -E '^eco' $(FLOW_DIR)/6_eco_repair.log || true
	@touch $@

$(FLOW_ECO_ROUTE): $(FLOW_ECO_REPAIR)
	$(call flow_stage,eco,FLOW_ECO_STEP=route FLOW_ECO_ITERATIONS=$(FLOW_ECO_ITERATIONS),6_eco_route)
	@grep -E '^eco' $(FLOW_DIR)/6_eco_route.log || true
	@touch $@

$(FLOW_DIR)/keys/eco-$(FLOW_ECO_KEY): $(FLOW_ECO_ROUTE)
	$(call flow_stage,eco,FLOW_ECO_STEP=swap,6_eco)
	@touch $@

# finishing
# The GDS is streamed from the DEF by KLayout, with a technology file made
# in the build folder beside the DEF. KLayout takes the file's LEF paths
# from the DEF's folder, and with wrong paths the layout loses its vias
# with only a warning. The macros have no GDS of their own and stay empty.
$(FLOW_DIR)/keys/finish-$(FLOW_FINISH_KEY): $(FLOW_DIR)/keys/eco-$(FLOW_ECO_KEY)
	@rm -f $(FLOW_DIR)/keys/finish-*
	$(call flow_stage,finish,,6_final)
	@grep -E '^views' $(FLOW_DIR)/6_final.log || true
	@echo "flow: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/klayout.lyt --reference-dir $(abspath $(FLOW_DIR)) --lef-files $(FLOW_LEF_FILES)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=calabar_ors -rd in_def=$(FLOW_DIR)/6_final.def \
		-rd in_files="$(FLOW_GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_DIR)/6_final.gds \
		-rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_final_gds.log 2>&1 \
		|| { tail -40 $(FLOW_DIR)/6_final_gds.log; echo "flow: gds failed, see $(FLOW_DIR)/6_final_gds.log"; exit 1; }
	@if grep -E 'ERROR|WARN' $(FLOW_DIR)/6_final_gds.log | grep -v 'Matches GDS_ALLOW_EMPTY'; then \
		echo "flow: gds warns, see $(FLOW_DIR)/6_final_gds.log"; exit 1; fi
	@ls -l $(FLOW_DIR)/6_final.gds
	@touch $@
