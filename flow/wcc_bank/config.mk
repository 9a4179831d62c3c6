# Bank partition flow settings

export DESIGN_NAME = wcc_bank
export DESIGN_NICKNAME = wcc_bank
export PLATFORM = asap7

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW_DIR = $(BANK_ROOT)/flow/wcc_bank
SHARED_FLOW_DIR = $(BANK_ROOT)/flow/scripts

# Sources and macros
export VERILOG_FILES = $(BANK_ROOT)/rtl/wcc_pkg.sv \
                       $(sort $(wildcard $(BANK_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(BANK_ROOT)/rtl/bank/*.sv))
export SDC_FILE = $(BANK_ROOT)/sdc/wcc_bank.sdc
BANK_SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(BANK_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(BANK_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The SDC takes its period from a variable, which the flow cannot read for ABC.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Timing corners, with the SRAMs' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Reports
export SKIP_REPORT_METRICS = 1

# Floorplan
# The height is the strip's, and the width was set from the synthesized area at 53% utilization before clock gating.
# The gated netlist fills 48% of it. At 159.3 um, its own 53% width, the strip east of the tag SRAM that leads to the
# eviction slots in the south-east is only 39 um wide, and a trial global route overflowed three times as many edges
# there as at this width, so the width stays.
export DIE_AREA = 0 0 175.5 171.18
export CORE_AREA = 0.54 0.54 174.96 170.64
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SHARED_FLOW_DIR
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export BANK_PIN_LAYER = M4
export BANK_PIN_MARGIN = 1.0
export BANK_CLOCK_GAP = 0.25
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_PATTERN = ^DFFHQNx([1-3])_ASAP7_75t_(.*)$$
export SCAN_FLOP_REPLACE = SDFHx\1_ASAP7_75t_\2
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SE
export SCAN_IN_PIN = SI

# Macro placement
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export BANK_SRAM_POCKET = 12
export MACRO_PLACE_HALO = 2 2

# Placement
# The standard cells fill about 31% of the core outside the SRAMs, 35% with the hold cells. At 0.56 they
# gathered in the east half at full density and left the north-west empty, and detailed routing still had
# 9,400 violations after its third pass. At 0.42 they spread over nearly all of the free core.
export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 0 core_clk 1 core_clk 2 core_clk 3 core_clk
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_OUT_PIN = QN
export SCAN_BIN_UM = 10
export SCAN_NO_END_PATTERN = *meta*

# Power grid
export PDN_TCL = $(SHARED_FLOW_DIR)/pdn.tcl
export PDN_STRAP_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_START = 1.35
export PDN_PIN_LAYER = M5
export PDN_MACRO_LAYER = M4
export PDN_MACRO_HALO = 1.0 1.0 1.0 1.0

# Clock tree
# The tree is built alone and repaired after the constraints are read again, because the port delays count from its mean arrival.
export PRE_CTS_TCL = $(SHARED_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(SHARED_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC := $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5
# Hold is repaired without a margin and may use the kit's delay cells, because nearly every scan hop misses it
# and with buffers alone at 5 ps the repair stopped at its buffer limit.
export HOLD_SLACK_MARGIN = 0
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Clusters of at most 20 sinks within 20 um keep the leaf wires short.
# At the default diameter of 50 um, the dense eviction slots near the south-east corner were clocked up to 100 ps after the rest.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20

# Global route
# The line data runs east-west between the SRAM columns and the port edge on M2 and M4 only, and with the stock
# 25% reserve on every layer the band east of the tag SRAM overflowed by one or two tracks on those layers.
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_FLOW_DIR)/grt_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.15 M3 0.25 M4 0.15 M5 0.25
export GRT_CLEAR_CLOCK_NDR = 1

# Final report
# The flow's own drop analysis stops on the rows between the SRAM columns, which it reads as cut off from
# the grid (PSM-0069), and so the GDS was never written. Sign-off's grid and ir checks judge the grid and
# find the same fault, which is open, so the final report leaves its own analysis out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
