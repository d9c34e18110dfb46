# Calabar-ORS project checks

# inputs and tools
CHECKS_ODB ?= build/flow/6_final.odb
CHECKS_DIR ?= build/checks
CHECKS_BAD_DIR := $(CHECKS_DIR)/bad
CHECKS_NETLIST := $(CHECKS_DIR)/$(basename $(notdir $(CHECKS_ODB))).v
CHECKS_SPEF := $(CHECKS_DIR)/$(basename $(notdir $(CHECKS_ODB))).spef
CHECKS_ENV := FLOW_BUILD=build/flow FLOW_SDC=flow/sdc/calabar_ors.sdc TMPDIR=/tmp
CHECKS_OPENROAD := openroad -no_init -threads 1 -exit
CHECKS_LIST := check_clock_slew check_clock_wires check_clock_skew check_cells check_scan check_x
CHECKS_BAD_LIST := bad_clock_slew bad_clock_wires bad_clock_skew bad_cells bad_scan_shift bad_x

.PHONY: checks checks_bad checks_parasitics checks_netlist $(CHECKS_LIST) $(CHECKS_BAD_LIST)

# Run every target of a list, go on past failures, and fail if any failed.
define run_all
	@failed=""; \
	for target in $(1); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory -f scripts/checks.mk $$target CHECKS_ODB=$(CHECKS_ODB) CHECKS_DIR=$(CHECKS_DIR) \
			|| failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi; \
	echo "$(2): all passed"
endef

checks:
	@mkdir -p $(CHECKS_DIR)
	$(call run_all,$(CHECKS_LIST),checks)

# inputs shared by the checks
checks_parasitics:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_ENV) CHECKS_DIR=$(CHECKS_DIR) CHECK_INPUT=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
		$(CHECKS_OPENROAD) scripts/check_parasitics.tcl > $(CHECKS_DIR)/parasitics.log 2>&1 \
		|| { grep -E '^FAIL|ERROR|Error' $(CHECKS_DIR)/parasitics.log || tail -20 $(CHECKS_DIR)/parasitics.log; exit 1; }
	@grep -E '^(parasitics|FAIL)' $(CHECKS_DIR)/parasitics.log

checks_netlist:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_ENV) CHECKS_DIR=$(CHECKS_DIR) CHECK_INPUT=$(CHECKS_ODB) CHECK_NETLIST=$(CHECKS_NETLIST) \
		$(CHECKS_OPENROAD) scripts/check_write_netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1 \
		|| { grep -E '^FAIL|ERROR|Error' $(CHECKS_DIR)/netlist.log || tail -20 $(CHECKS_DIR)/netlist.log; exit 1; }
	@grep -E '^(netlist|FAIL)' $(CHECKS_DIR)/netlist.log

# the six checks
# A Tcl check passes only with a zero exit and a PASS line.
define tcl_check
	@$(CHECKS_ENV) CHECKS_DIR=$(CHECKS_DIR) CHECK_INPUT=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
		$(CHECKS_OPENROAD) scripts/check_$(1).tcl > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|report)' $(CHECKS_DIR)/$(1).log || echo "FAIL $(1): no verdict, see $(CHECKS_DIR)/$(1).log"; \
		[ $$status -eq 0 ] && grep -q '^PASS' $(CHECKS_DIR)/$(1).log
endef

check_clock_slew: checks_parasitics
	@$(CHECKS_ENV) CHECKS_DIR=$(CHECKS_DIR) CHECK_INPUT=$(CHECKS_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
		bash scripts/check_clock_slew.sh

check_clock_wires:
	$(call tcl_check,clock_wires)

check_clock_skew: checks_parasitics
	$(call tcl_check,clock_skew)

check_cells:
	$(call tcl_check,cells)

check_scan: checks_netlist
	@CHECKS_DIR=$(CHECKS_DIR) CHECK_NETLIST=$(CHECKS_NETLIST) bash scripts/check_scan.sh

check_x: checks_netlist
	@CHECKS_DIR=$(CHECKS_DIR) CHECK_NETLIST=$(CHECKS_NETLIST) bash scripts/check_x.sh

# the checks on their bad inputs
checks_bad:
	@mkdir -p $(CHECKS_BAD_DIR)
	$(call run_all,$(CHECKS_BAD_LIST),checks_bad)

# Run a check on a bad input. Pass only if it exits non-zero and prints the
# expected failure, so that a crash or a missing tool does not count.
define expect_failure
	@mkdir -p $(CHECKS_BAD_DIR)
	@echo "$(1) on $(strip $(2)), expected to fail"
	@$(CHECKS_ENV) CHECKS_DIR=$(CHECKS_BAD_DIR) $(3) > $(CHECKS_BAD_DIR)/$@.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL) ' $(CHECKS_BAD_DIR)/$@.log; \
		if [ $$status -eq 0 ] || ! grep -qE '$(strip $(4))' $(CHECKS_BAD_DIR)/$@.log; then \
			echo "$@: the check did not catch $(strip $(2))"; exit 1; fi; \
		echo "$@: failed as expected"
endef

# A BUFx2 drives every clk register across the core.
bad_clock_slew:
	$(call expect_failure,check_clock_slew,tests/cases/weak_clock_buffer.def,\
		CHECK_INPUT=tests/cases/weak_clock_buffer.def CHECK_CORNERS=SS CHECK_MODES=func bash scripts/check_clock_slew.sh,\
		^SS +func +FAIL +worst clock slew)

# The trunk is routed on M3 and M4.
bad_clock_wires:
	$(call expect_failure,check_clock_wires,tests/cases/clock_wires_low.def,\
		CHECK_INPUT=tests/cases/clock_wires_low.def $(CHECKS_OPENROAD) scripts/check_clock_wires.tcl,\
		^FAIL clock_wires: [0-9.]+% of)

# Half the clk registers hang behind 24 buffers in series.
bad_clock_skew:
	$(call expect_failure,check_clock_skew,tests/cases/unbalanced_clock_tree.def,\
		CHECK_INPUT=tests/cases/unbalanced_clock_tree.def $(CHECKS_OPENROAD) scripts/check_clock_skew.tcl,\
		^FAIL clock_skew: clk skew)

# 40 of 100 cells are SLVT.
bad_cells:
	$(call expect_failure,check_cells,tests/cases/slvt_heavy.def,\
		CHECK_INPUT=tests/cases/slvt_heavy.def $(CHECKS_OPENROAD) scripts/check_cells.tcl,\
		^FAIL cells: SLVT)

# A flop of chain 3 has SE tied low, so it captures D in shift.
bad_scan_shift:
	$(call expect_failure,check_scan,tests/cases/scan_flop_captures_d.v,\
		CHECK_NETLIST=tests/cases/scan_flop_captures_d.v bash scripts/check_scan.sh,\
		^FAIL scan_shift: 1 of 8 chains)

# The enq_ready register has no reset.
bad_x:
	$(call expect_failure,check_x,tests/cases/x_unreset_ready.v,\
		CHECK_NETLIST=tests/cases/x_unreset_ready.v bash scripts/check_x.sh,\
		^enq_ready +unknown)
