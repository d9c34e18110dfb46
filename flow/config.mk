# Calabar-ORS synthesis settings

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = calabar_ors
export DESIGN_NICKNAME = calabar_ors
export PLATFORM        = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(FLOW_ROOT)/rtl/ors_pkg.sv \
                        $(filter-out $(FLOW_ROOT)/rtl/ors_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FLOW_ROOT)/flow/sdc/calabar_ors.sdc

# sizing parameter
BANK_QUEUE_DEPTH ?= 4
export VERILOG_TOP_PARAMS = BANK_QUEUE_DEPTH $(BANK_QUEUE_DEPTH)

# library corner and threshold flavours
# LVT comes first, so flip-flops, ties and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
# The stock adder map (FAx1, HAxp5) and the mapping inside synth are too slow
# for 1.111 ns at SS, so adders are left to ABC's speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# hierarchy
# The netlist is flat. Register names keep their module path, which the scan
# stitcher and the unit reports read.
export SYNTH_HIERARCHICAL = 0

# register names
# Register arrays are mapped to flip-flops as soon as the RTL is read, so that
# each flip-flop is named after its word and bit of the RTL's array.
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/scripts/synth_arrays.tcl

# macros
MACRO_NAMES = fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
