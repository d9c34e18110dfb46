# Calabar-ORS build

SHELL := /bin/bash
CONFIG := signoff/calabar_ors.toml
JOBS ?= 8
PYTHON_EXE ?= python3

.PHONY: all ci ci_function function early bench lint picture route_picture clean help signoff

all: function

help:
	@echo "make function   lock, design, bench and mutants by the sign-off command"
	@echo "make bench      lock, design and bench only"
	@echo "make lint       Verilator lint of the RTL"
	@echo "make model      Murphi models of the ordering protocol (outside CI)"
	@echo "make ci         everything that CI runs"
	@echo "make signoff    every stage to the GDS, the full sign-off run and the project's checks (hours)"
	@echo "make checks     the project's own checks on build/flow/6_final.odb"
	@echo "make checks_bad the same checks on their bad inputs, each expected to fail"
	@echo "make handoff    hand-off views and timing reports of the final database, into build/handoff"
	@echo "make views      the abstract and timing models, copied into views/ to be committed"

# RTL lint
# The clock gate cell's model is read where the kit keeps it.
ASAP7_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module calabar_ors \
	  rtl/lint.vlt rtl/ors_pkg.sv $(filter-out rtl/ors_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.v) $(ASAP7_SEQ_MODEL)

# sign-off checks on the sources
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# continuous integration: the source checks, then the flow through placement
# with its constraint, floorplan and early sign-off checks
ci: lint ci_function checks_bad
	bash scripts/ci_flow.sh

ci_function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# full sign-off
# The flow is rebuilt to the GDS, then the sign-off command and the
# project's own checks both run, so that every miss of either is reported.
# The checks run beside the command, on one thread each, with their output
# kept until both have ended. The command records its main figures in
# runs/signoff.csv, which is committed with the run's record.
# The abstract and timing models are built ahead of the command, which
# compares them with the committed views. The rest of the hand-off takes
# the command's parasitics, so it comes last, whatever the verdict.
signoff:
	$(MAKE) --no-print-directory -f flow/flow.mk finish
	$(MAKE) --no-print-directory handoff_views
	@mkdir -p build
	@$(MAKE) --no-print-directory checks > build/signoff_checks.log 2>&1 & checks=$$!; \
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/full || status=1; \
	wait $$checks || status=1; \
	cat build/signoff_checks.log; \
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF=build/signoff/full || status=1; \
	exit $$status

# layout pictures, committed as runs/placement.png and runs/layout.png
picture:
	FLOW_BUILD=build/flow PICTURE_STAGE=4_place PICTURE_BOXES=build/flow/boxes.txt \
	  openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/flow/boxes.txt runs/placement.png

route_picture:
	FLOW_BUILD=build/flow PICTURE_STAGE=6_final PICTURE_BOXES=build/flow/boxes_final.txt \
	  openroad -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/route_picture.py build/flow/6_final.gds build/flow/boxes_final.txt runs/layout.png

-include model/model.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks.mk

clean:
	rm -rf build/signoff build/flow build/model build/handoff
