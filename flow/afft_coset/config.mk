export DESIGN_NAME = afft_coset
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# SOURCES
# The list holds the files of the partition's own hierarchy and is written by
# the sources step in flow/synth.mk.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(file < $(PROJECT_ROOT)/build/afft_coset/sources.f))
export SDC_FILE = $(PROJECT_ROOT)/constraints/afft_coset.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The slow corner sets the mapping. The first Vt gives the flops and clock
# buffers. Offered SLVT, ABC puts up to 40% of the cells on it although the
# paths keep half the period in hand, so SLVT is left to timing repair. The
# stock adder map and ABC's area recovery both slow the XOR trees.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
