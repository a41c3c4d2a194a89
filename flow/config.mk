export DESIGN_NAME = wcp
export DESIGN_NICKNAME = wcp
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES) $(MODEL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = CAM_DEPTH $(CAM_DEPTH)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# slow corner, three thresholds
# the first threshold named gives the flops, ties and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
# the stock adder map (FAx1, HAxp5) is slow at the slow corner, so adders are left to the
# flow's own ABC run with the speed script. FSM extraction is off, because it ran for 40 minutes
# without finishing on this design, and state registers keep their RTL names without it.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# the kit ships no layout for either macro
export GDS_ALLOW_EMPTY = fake.*
