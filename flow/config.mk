# ORFS synthesis of stixel

export DESIGN_NAME = stixel
export DESIGN_NICKNAME = stixel
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Technology set-up
# It gives the corners, the Vt flavours (RVT first, then LVT and SLVT), the memories' LEF and
# Liberty in ADDITIONAL_LEFS and ADDITIONAL_LIBS, and the dont-use list with DFFHQx4. It must
# come ahead of the platform config, and ASAP7_USE_VT stays unset so that no flavour is read
# twice.
include $(PROJECT_ROOT)/build/tech/tech.mk

# Sources
# ORFS hands slang --ignore-assertions, so the RTL's checks stay out of the netlist.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/stx_pkg.sv \
  $(filter-out %/stx_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers rather than memories. Memory inference named the registers
# of an array by memory half and flat bit (best_of_four[1][100]), names that collide with the
# RTL's word and bit, and the sign-off comparison with the RTL then paired the wrong registers.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Mapping
# The stock full-adder map and the generic ABC pass inside synth leave slow adders at this
# size. ABC then maps for delay at the core period, at the slow corner.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1122
export SYNTH_HIERARCHICAL = 0

# Clock gating
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8

export NUM_CORES = 8
