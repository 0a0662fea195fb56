SYNTH_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO := $(abspath $(SYNTH_HOME)/../..)

# DESIGN
export DESIGN_NAME = lombok_trs
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(REPO)/rtl/*.sv))
export SDC_FILE = $(REPO)/constraints/lombok_trs.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
# The fakeregfile has no layout, so its GDS cell is allowed to be empty.
MACROS = fakeram_256x128 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# Synthesis maps to LVT at the slow corner. SLVT is left to setup repair.
export ASAP7_USE_VT = LVT
export CORNER = WC

# MAPPING
# The kit's adder map (FAx1, HAxp5) builds slow ripple adders, so adders are
# mapped by ABC with the rest of the logic, in one pass with the speed script.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# NETLIST
# Source attributes are left out, so the netlist depends on neither the
# checkout's path nor the RTL's line numbers, and later stages rerun only on a
# real change.
export SYNTH_REPEATABLE_BUILD = 1

# HIERARCHY
# Every module is kept, so each unit's cells keep its instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# CLOCK GATES
export SYNTH_CANONICALIZE_TCL = $(SYNTH_HOME)/canonicalize.tcl
export CLOCK_GATE_MAP = $(SYNTH_HOME)/clock_gate.v
