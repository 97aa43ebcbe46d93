export DESIGN_NAME = afft_tile
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PARTITION_VIEWS = $(PROJECT_ROOT)/build/afft_coset/views

# SOURCES
# The partition is hardened on its own, so synthesis keeps it as a black box.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/afft_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = afft_coset
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/tile_canonicalize.tcl

# MACROS
# The partition's sources are still parsed, so its register files must be
# known cells. Its abstract joins once its own flow has written it, but its
# Liberty stays out of synthesis: that cell has none of the parameters that
# the black box keeps until the canonicalize hook drops them.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PROJECT_ROOT)/views/thermal_voltage_sensor.lef \
                         $(wildcard $(PARTITION_VIEWS)/afft_coset.lef)
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x256.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib \
                         $(PROJECT_ROOT)/views/thermal_voltage_sensor_ss.lib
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

# CORNERS FOR THE LATER STAGES
# The SRAM views are typical only and serve both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(wildcard $(PARTITION_VIEWS)/afft_coset_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram7_256x256.lib \
                        $(LIB_DIR)/fakeregfile_128x64.lib \
                        $(LIB_DIR)/fakeregfile_64x64.lib \
                        $(PROJECT_ROOT)/views/thermal_voltage_sensor_ff.lib \
                        $(wildcard $(PARTITION_VIEWS)/afft_coset_fast.lib)
