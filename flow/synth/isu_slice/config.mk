export PLATFORM = asap7
export DESIGN_NAME = isu_slice
export DESIGN_NICKNAME = isu_slice
export SDC_FILE = $(PROJECT_ROOT)/constraints/isu_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# front end
export SYNTH_HDL_FRONTEND = slang

# libraries
# flops and clock buffers come from the first flavour named.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# mapping
# the stock adder map builds adders from FAx1 and HAxp5, which are slow at SS.
# without it, and with the coarse ABC pass skipped, adders map to gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
