export PLATFORM = asap7
export DESIGN_NAME = isu_top
export DESIGN_NICKNAME = isu_top
export SDC_FILE = $(PROJECT_ROOT)/constraints/isu_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# front end
export SYNTH_HDL_FRONTEND = slang

# libraries
# flops and clock buffers come from the first flavour named.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# slang checks every module that it reads, the slice's memory wrappers too, so
# the macros' Liberty is read here although the top holds no macro.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# slices
# the slice is hardened on its own and placed eight times, so synthesis keeps
# it as a black box. Its RTL is still read for its ports.
export SYNTH_BLACKBOXES = isu_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/isu_top/canonicalize.tcl

# mapping
# the stock adder map builds adders from FAx1 and HAxp5, which are slow at SS.
# without it, and with the coarse ABC pass skipped, adders map to gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
