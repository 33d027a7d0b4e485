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

# slices
# the slice is hardened on its own and placed eight times, so synthesis keeps
# it as a black box. Its RTL is still read for its ports.
export SYNTH_BLACKBOXES = isu_slice

# mapping
# the stock adder map builds adders from FAx1 and HAxp5, which are slow at SS.
# without it, and with the coarse ABC pass skipped, adders map to gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
