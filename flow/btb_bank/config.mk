PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = btb_bank
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/btb_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/btb_bank.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the port driver of the constraints is an rvt buffer, read for timing and never used
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# slow corner, lvt first so that flops and clock buffers are lvt
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# the stock full-adder map and abc's own pass inside synth are slower than the speed script alone
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
