# Calabar-ORS hand-off views

# The views are built from the final database in FLOW_DIR, whatever made it,
# and are redone when it is newer. The SPEF and the timing reports take the
# parasitics of the sign-off run in HANDOFF_SIGNOFF, which must have judged
# that same database.

HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF ?= build/signoff/full
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift func_aged shift_aged
HANDOFF_MODELS := func_SS func_FF func_aged_SS func_aged_FF
HANDOFF_ENV := FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) TMPDIR=/tmp
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit
HANDOFF_COMMON := flow/scripts/settings.tcl $(FLOW_SDC)

HANDOFF_LEF := $(HANDOFF_DIR)/views/calabar_ors.lef
HANDOFF_LIBS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/views/calabar_ors_$(model).lib)
HANDOFF_NETLIST := $(HANDOFF_DIR)/netlist/calabar_ors.v
HANDOFF_FILL := $(HANDOFF_DIR)/reports/fill.rpt
HANDOFF_GDS := $(HANDOFF_DIR)/gds/calabar_ors.gds
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/calabar_ors_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/calabar_ors_$(mode).sdc)
HANDOFF_SETUP := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/reports/setup_$(mode)_SS.rpt)
HANDOFF_HOLD := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/reports/hold_$(mode)_FF.rpt)
HANDOFF_WIRES := $(HANDOFF_DIR)/reports/clock_wires.rpt
HANDOFF_SUMMARY := $(HANDOFF_DIR)/summary.rpt

.PHONY: handoff handoff_views views

# Remove a view or report whose recipe failed, so that a partial file is
# never taken as built.
.DELETE_ON_ERROR:

handoff: handoff_views $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_SUMMARY)
	@echo "handoff: views, reports and summary in $(HANDOFF_DIR)"

handoff_views: $(HANDOFF_LEF) $(HANDOFF_LIBS)

# Copy the abstract and the timing models into views/, to be committed.
views: handoff_views
	@mkdir -p views
	@cp $(HANDOFF_LEF) $(HANDOFF_LIBS) views/
	@ls -l views/

# Run one hand-off script into its log, print its progress and time, and
# fail with the log's tail.
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs $(dir $@)
	@start=$$SECONDS; \
	$(HANDOFF_ENV) $(2) $(HANDOFF_OPENROAD) flow/scripts/$(1).tcl > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
		|| { tail -30 $(HANDOFF_DIR)/logs/$(3).log; echo "handoff: $(3) failed, see $(HANDOFF_DIR)/logs/$(3).log"; exit 1; }; \
	grep '^handoff:' $(HANDOFF_DIR)/logs/$(3).log; \
	echo "handoff: $(3) took $$((SECONDS - start)) s"
	@test -s $@ || { echo "handoff: $(3) wrote no $@"; exit 1; }
endef

# final database
$(FLOW_DIR)/6_final.%:
	@echo "handoff: $@ is missing, run make -f flow/flow.mk finish first"; exit 1

# abstract, netlist and row fill
$(HANDOFF_LEF): $(FLOW_DIR)/6_final.odb flow/scripts/handoff_abstract.tcl $(HANDOFF_COMMON)
	$(call handoff_run,handoff_abstract,HANDOFF_DATABASE=$(FLOW_DIR)/6_final.odb HANDOFF_LEF=$@ \
		HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_FILL_REPORT=$(HANDOFF_FILL),abstract)

$(HANDOFF_NETLIST) $(HANDOFF_FILL): $(HANDOFF_LEF)
	@test -s $@ || { echo "handoff: $@ is missing, remove $(HANDOFF_LEF) and run make handoff again"; exit 1; }

# timing models
# Each model is written in a session of its own with one corner loaded, from
# the flow's extraction, so that it can be built before the sign-off run.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/views/calabar_ors_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef \
		flow/scripts/handoff_model.tcl $(HANDOFF_COMMON)
	$(call handoff_run,handoff_model,HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
		HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SPEF=$(FLOW_DIR)/6_final.spef HANDOFF_MODEL=$@,model_$*)

# layout
# The flow's GDS is taken as it is, once its rows are seen to be filled.
$(HANDOFF_GDS): $(FLOW_DIR)/6_final.gds $(HANDOFF_FILL) flow/scripts/handoff_gds.py
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) flow/scripts/handoff_gds.py $(FLOW_DIR)/6_final.gds $(HANDOFF_FILL)
	@cp $(FLOW_DIR)/6_final.gds $@

# sign-off parasitics
# The run must have judged this final database, which its layout folder
# holds as written back by the sign-off command.
$(HANDOFF_DIR)/signoff.ok: $(FLOW_DIR)/6_final.odb
	@test -f $(HANDOFF_SIGNOFF)/report.json || { echo "handoff: no sign-off run in $(HANDOFF_SIGNOFF);" \
		"run make signoff, or signoff run $(CONFIG) --only parasitics --out $(HANDOFF_SIGNOFF)"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
		test -s $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef || { \
			echo "handoff: the sign-off run in $(HANDOFF_SIGNOFF) left no parasitics for $$corner"; exit 1; }; \
	done
	@cmp -s $(HANDOFF_SIGNOFF)/layout/final.odb $(FLOW_DIR)/6_final.odb || { \
		echo "handoff: the sign-off run in $(HANDOFF_SIGNOFF) judged another database than $(FLOW_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(dir $@)
	@echo "sign-off run $(HANDOFF_SIGNOFF)" > $@
	@echo "handoff: parasitics of the sign-off run in $(HANDOFF_SIGNOFF)"

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/spef/calabar_ors_%.spef: $(HANDOFF_DIR)/signoff.ok
	@mkdir -p $(dir $@)
	@cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

# timing reports and constraints
# Setup is timed at SS and hold at FF, each mode in a session of its own. The
# setup session writes the mode's constraints as the timer holds them.
$(HANDOFF_SETUP): $(HANDOFF_DIR)/reports/setup_%_SS.rpt: $(HANDOFF_DIR)/spef/calabar_ors_SS.spef \
		flow/scripts/handoff_timing.tcl $(HANDOFF_COMMON)
	$(call handoff_run,handoff_timing,HANDOFF_MODE=$* HANDOFF_CORNER=SS HANDOFF_CHECK=setup \
		HANDOFF_SPEF=$< HANDOFF_REPORT=$@ HANDOFF_SDC=$(HANDOFF_DIR)/sdc/calabar_ors_$*.sdc,setup_$*_SS)

$(HANDOFF_HOLD): $(HANDOFF_DIR)/reports/hold_%_FF.rpt: $(HANDOFF_DIR)/spef/calabar_ors_FF.spef \
		flow/scripts/handoff_timing.tcl $(HANDOFF_COMMON)
	$(call handoff_run,handoff_timing,HANDOFF_MODE=$* HANDOFF_CORNER=FF HANDOFF_CHECK=hold \
		HANDOFF_SPEF=$< HANDOFF_REPORT=$@,hold_$*_FF)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/sdc/calabar_ors_%.sdc: $(HANDOFF_DIR)/reports/setup_%_SS.rpt
	@test -s $@ || { echo "handoff: $@ is missing, remove $< and run make handoff again"; exit 1; }

# clock wire length by layer
# The project's check fails below its 95% target. Here its table is only
# reported, so any verdict passes, but a report without the table fails.
$(HANDOFF_WIRES): $(FLOW_DIR)/6_final.odb scripts/check_clock_wires.tcl
	@mkdir -p $(HANDOFF_DIR)/logs $(dir $@)
	@$(HANDOFF_ENV) CHECKS_DIR=$(dir $@) CHECK_INPUT=$(FLOW_DIR)/6_final.odb \
		$(HANDOFF_OPENROAD) scripts/check_clock_wires.tcl > $(HANDOFF_DIR)/logs/clock_wires.log 2>&1; \
	grep -q '^Share of the wire above the leaf level' $@ \
		|| { tail -20 $(HANDOFF_DIR)/logs/clock_wires.log; echo "handoff: no clock wire table in $@"; exit 1; }
	@head -1 $@

# report sets of the unaged and the aged view
$(HANDOFF_SUMMARY): $(HANDOFF_LIBS) $(HANDOFF_SETUP) $(HANDOFF_HOLD) $(HANDOFF_WIRES) flow/scripts/handoff_summary.py
	@for view in unaged aged; do \
		modes=$$([ $$view = aged ] && echo "func_aged shift_aged" || echo "func shift"); \
		mkdir -p $(HANDOFF_DIR)/reports/$$view; \
		for mode in $$modes; do \
			cp $(HANDOFF_DIR)/reports/setup_$${mode}_SS.rpt $(HANDOFF_DIR)/reports/hold_$${mode}_FF.rpt \
				$(HANDOFF_DIR)/reports/$$view/; \
		done; \
		cp $(HANDOFF_WIRES) $(HANDOFF_DIR)/reports/$$view/; \
	done
	@$(PYTHON_EXE) flow/scripts/handoff_summary.py --models $(HANDOFF_LIBS) \
		--timing $(HANDOFF_SETUP) $(HANDOFF_HOLD) --output $@
