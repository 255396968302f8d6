# Synthesis settings for OpenROAD-flow-scripts; the stages after it are the project's own Tcl
export DESIGN_NAME = seg_top
export DESIGN_NICKNAME = seg
export PLATFORM = asap7

export VERILOG_FILES = $(SEG_RTL)
export SDC_FILE = $(SEG_ROOT)/constraints/seg_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Timing corner and clock for mapping
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Mapping for speed at this size: no adder cells, no early ABC pass, LVT flops and clock buffers
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# Context store, burst buffer and event FIFO
SEG_MACROS = fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SEG_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SEG_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
