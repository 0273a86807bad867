# DESIGN
export DESIGN_NAME = iba
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(IBA_RTL)/*.sv))
export VERILOG_TOP_PARAMS = STAGE_DEPTH 2
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(IBA_ROOT)/constraints/flow.sdc

# LIBRARIES
# Synthesis maps at the slow corner. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth give slow carry
# chains at 1 GHz, so both are left out and the ABC speed script maps the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# ROUTING
# Signals stay on M1 to M7; M8 and M9 carry the supply meshes only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
