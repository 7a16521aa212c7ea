# Inter block, ORFS settings

export DESIGN_NAME     = inter
export DESIGN_NICKNAME = inter
export PLATFORM        = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SRAM macros
export SRAM_MACROS = fakeram_256x64 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries: LVT first, so it gives flops, ties and taps
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4

# Layers: signals up to M7, the power mesh alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
