# ORFS settings for synthesis of realgar_msu. The layout stages after
# synthesis are the project's own scripts in this folder.

export DESIGN_NAME     = realgar_msu
export DESIGN_NICKNAME = realgar_msu
export PLATFORM        = asap7

# Sources and the func constraints come from the top Makefile.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/grade_1100/func.sdc
export SYNTH_HDL_FRONTEND = slang
# ABC maps for the 1,100 MHz grade's core clock
export ABC_CLOCK_PERIOD_IN_PS = 909

# Map at the slow corner. LVT comes first, so flops and tie cells are LVT,
# and ABC may take RVT or SLVT gates where they serve.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The stock full and half adder cells are slow at SS. Yosys keeps its
# own carry logic and leaves all gate mapping to the ABC speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Clock gates are inferred from register enables in our own script. A gate
# costs about as much area as the enable muxes of three flops.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# Registers that load on a port's ready, listed by name, keep their enable as
# a multiplexer. None does at present: the L2 spill port's two registers load
# from the packer's register state, and l2_spill_ready reaches only a few
# flops of the output state.
export CLOCK_GATE_EXCLUDE =

# Kit SRAMs: 16 pointer banks and 8 color banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Modules whose registers are never merged with equal ones elsewhere
export SYNTH_KEEP_REGISTER_MODULES = msu_ptr_bank* msu_col_bank*
