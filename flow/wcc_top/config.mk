# WCC top flow settings

export DESIGN_NAME = wcc_top
export DESIGN_NICKNAME = wcc_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/wcc_top
export TOP_FLOW_DIR := $(TOP_FLOW)
SENSOR_VIEWS := $(TOP_ROOT)/macros/power_fail_sensor

# Hardened bank views. Override BANK_VIEWS to run on a stand-in before the bank's abstract exists.
# The flow reads the bank's LEF through a copy without its M5 obstruction (flow/top.mk), and
# bank_obstructions.tcl closes M5 over each bank with a routing blockage instead.
BANK_VIEWS ?= $(TOP_ROOT)/build/views
TOP_BANK_LEF ?= $(BANK_VIEWS)/wcc_bank.lef

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/wcc_pkg.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/sdc/wcc_top_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Every register is kept apart from its equals (synth_registers.tcl), so that the RTL comparison pairs each one.
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_registers.tcl

# macros
TOP_SRAMS = fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(TOP_BANK_LEF) \
                         $(SENSOR_VIEWS)/power_fail_sensor.lef
export ADDITIONAL_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
                         $(BANK_VIEWS)/wcc_bank_SS.lib \
                         $(SENSOR_VIEWS)/power_fail_sensor_SS.lib

# The SRAMs have a typical view only, which both corners take.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
                        $(BANK_VIEWS)/wcc_bank_SS.lib \
                        $(SENSOR_VIEWS)/power_fail_sensor_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
                        $(BANK_VIEWS)/wcc_bank_FF.lib \
                        $(SENSOR_VIEWS)/power_fail_sensor_FF.lib

# floorplan
# The strip is, from west to east, the APB and scan pin strip, bank 0, a channel, bank 1, the top region,
# bank 2, a channel, bank 3 and the sensor end. Its width follows the bank abstract, and its default height is
# the bank's with 2.16 um below and 1.66 um above for the pins. The top region is 140 um wide, not
# 100, because the top synthesizes to about 59,000 cells in place of the planned 16,000. The channels take
# the full 12 um that the floorplan allows. At 10 um, 6 um of rows between the macro halos held the
# channel stage's 1,850 flip-flops only at over 90% in the channel's north end, and legalizing the clock
# tree's buffers there failed (DPL-0036).
export TOP_WEST_STRIP = 12
export TOP_CHANNEL = 12
export TOP_REGION = 140
export TOP_EAST_END = 30
BANK_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(BANK_VIEWS)/wcc_bank.lef)
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.3f", $(TOP_WEST_STRIP) + 4 * $(BANK_WIDTH) + 2 * $(TOP_CHANNEL) + $(TOP_REGION) + $(TOP_EAST_END)}')
CORE_RIGHT := $(shell awk 'BEGIN {printf "%.3f", 0.54 + int(($(DIE_WIDTH) - 1.08) / 0.054) * 0.054}')

# Die height. The outline is a strip of 4:1, 908 x 227 um, the specification's outline goal. The banks are
# centered in it and leave bands of rows about 26 um high above and below them, where M2 to M7 are open.
# The 175 um die of the first pass (5.2:1), in which the banks filled the core, did not route and is retired
# (run record Top outline study). The core keeps 2.16 um of die below it and at least 1.66 um above, and
# holds a whole number of rows.
export TOP_DIE_HEIGHT ?= 227
CORE_TOP := $(shell awk 'BEGIN {printf "%.3f", 2.16 + int(($(TOP_DIE_HEIGHT) - 3.82) / 0.27 + 1e-6) * 0.27}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = 0.540 2.160 $(CORE_RIGHT) $(CORE_TOP)

# pins, macros, keep-outs and grid
export SHARED_FLOW_DIR = $(TOP_ROOT)/flow/scripts
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl

# Every macro is placed and locked by script, so the macro placer only checks sizes and skips them.
# It adds its halo to that check, and a bank with any halo is taller than the core.
export MACRO_PLACE_HALO = 0 0
export PRE_TAPCELL_TCL = $(TOP_FLOW)/keepouts.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export MACRO_ROWS_HALO_X = 2
export TOP_SRAM_LANE = 14
export MACRO_ROWS_HALO_Y = 2

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# scan: plain flops become scan flops after the floorplan, and the top's six chains are stitched
# after global placement, five on core_clk and one on apb_clk
export POST_FLOORPLAN_TCL = $(SHARED_FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_PATTERN = ^DFFHQNx([1-3])_ASAP7_75t_(.*)$$
export SCAN_FLOP_REPLACE = SDFHx\1_ASAP7_75t_\2
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SE
export SCAN_IN_PIN = SI
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/channel_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/channel_pull.tcl
export SCAN_CHAINS = 16 core_clk 17 core_clk 18 core_clk 19 core_clk 20 core_clk 21 apb_clk
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_OUT_PIN = QN
export SCAN_BIN_UM = 10
export SCAN_NO_END_PATTERN = *meta*

# placement
# The top region's cells fill about 40% of its rows before the tree. At a target density of 0.60 global
# placement packed them into the region's middle, and global routing overflowed there (run top-route-4).
# At 0.45 on the 4:1 die they filled 45 to 55% of the region's middle band while the bands of rows beside
# the inner banks stayed empty, and the first detailed pass left 45,683 violations there (run top-tall-1).
# At 0.32 with a site of padding on each side, the region held about its own cells and the rest went into
# the bands beside the inner banks (run top-tall-2), yet the first detailed pass left as many violations as
# at 0.45. With the staging array held, global placement at 0.32 and that padding stalled at 10% overflow
# (run top-tall-5) in the routability mode, which inflated the cells beside the array. Without that mode
# (below) it converges at 0.32 with the padding (iteration 427, run top-tall-7b) as at 0.36 without it
# (iteration 418, run top-tall-7). Only the first was routed (9,729 violations at 30% of the first detailed
# pass's tiles, against 12,185 without the array), so the placement keeps 0.32 and the padding, and
# detailed placement keeps a free site beside every cell for pin access.
export PLACE_DENSITY = 0.32
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Staging rows as an array above the staging SRAMs, six rows of cells to each of the 64 lines, with lanes
# beside the inner banks' pin edges
# With four rows to a line, the held registers alone filled 32% of the array's area, the placement's
# target density, so the read select found no room in it, and global placement stalled at 7.8% overflow
# and diverged (GPL-0305, run top-tall-4). Six rows leave a third of the target free for the select.
export TOP_STAGING_LANE = 8
export TOP_STAGING_GAP = 1
export TOP_STAGING_STRIP = 6

# Strip ends kept free of the top's logic during global placement
# Before the channel stages were pulled into their channels, global placement with only the east end
# blocked stopped near 20% overflow with 19 flops of bank 0's channel stage over the bank. The west strip
# is now left open for the APB slave beside its pins.
export TOP_BLOCKED_ENDS ?= east

# Global placement stops at 10% overflow by default, which leaves cells of the outer banks' buses
# over the inner banks, half a bank from the nearest row. Run it further so that they reach the channels.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05

# Global placement without its routability mode
# With the staging array held, the routability mode saw its congestion estimate over the array stay near
# 1.2, inflated the cells beside it for 12 to 19 rounds and went back to its least congested round, after
# which the overflow stayed at 7.7 to 12.5% and the placement diverged (GPL-0305, runs top-tall-4 to 6).
# The cells of that placement fill at most 35% of any 20 um bin of the region.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven global placement weights nets by a trial repair and keeps its buffers. On the links across
# the inner banks that left about 3,700 buffers over the banks, where no rows are. Its repair is only a
# trial here, and slew repair adds the buffers later.
export GPL_KEEP_OVERFLOW = 0

# A strong buffer beside the driver of every link between a channel stage and the top region, ahead of
# slew repair (link_buffers.tcl)
export PRE_RESIZE_TCL = $(TOP_FLOW)/link_buffers.tcl
export TOP_LINK_BUFFER = BUFx6f_ASAP7_75t_L

# Wire estimates for placement and the tree (parasitics.tcl)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# Repair can still put a buffer over a bank, where no rows are. Before every detailed placement of the top,
# bank_evacuate.tcl moves such cells to the nearest rows east or west of the bank, or above or below it on a
# die taller than the banks. The macro halos go to the later stages under names of their own, since the flow
# passes its own halo settings to the floorplan only.
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/bank_evacuate.tcl
export TOP_BANK_ROW_HALO = $(MACRO_ROWS_HALO_X)
export TOP_BANK_ROW_HALO_Y = $(MACRO_ROWS_HALO_Y)
export DETAIL_PLACEMENT_ARGS = -max_displacement {40 40}
export TOP_DPL_ARGS = $(DETAIL_PLACEMENT_ARGS)
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
# Signal nets of fewer pins than this whose pins span more than this many um get repeaters at that spacing
# after placement (place_repair.tcl). The scan input links to the far banks span about 740 um.
export TOP_LONG_NET_LENGTH = 400
export TOP_LONG_NET_PINS = 10
export TNS_END_PERCENT = 20
export HOLD_SLACK_MARGIN = 5

# Hold repair after the tree may use the kit's delay cells, padded by a site on each side, because nearly
# every scan hop misses hold and buffers alone ran into the repair's buffer limit (RSZ-0060).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_DELAY_PADDING = 1

# clock tree
# The trunk from the clk pin to the core tap, the zone taps and the four bank clock pins is built by
# script, and the tree builder works only below the taps and on apb_clk. Timing repair waits for the balance hook,
# which reads the constraints again once the tree is built, so that port delays follow the tree.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE := $(SDC_FILE)
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TREE_BUFFERS = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export TOP_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TOP_BANK_CLOCK_TOLERANCE = 10
export TOP_CLOCK_GROUP_TOLERANCE = 15

# The bank clock pins are balanced against the insertion delay in the bank's slow view.
export TOP_BANK_SLOW_LIB = $(BANK_VIEWS)/wcc_bank_SS.lib

# global route
# Over the banks, M6 is the only east-west layer, and the outer banks' links fill most of its tracks there.
# The top region's own east-west traffic is bounded by its height, and about 5,400 nets cross its middle.
# With the SRAMs in the middle columns and half of M2 and 30% of M4 in reserve, that cut held about 6,000
# tracks, and global routing overflowed there. M2 to M5 keep the reserves with which the bank routes clean
# (15% on the horizontal layers, 25% on the vertical ones).
# With 10% of M6 in reserve, global routing after the tree did not converge: its overflow went from 268
# tracks after ten rip-up passes to 1,088 after twenty and 533 after twenty-five, all of it east-west and
# all where M6 is the only east-west layer, over the inner banks (about 1,970 nets cross each) and over the
# SRAMs (run top-route-5). Over the banks and the SRAMs M6 carries straight wires with no pin access, so it
# keeps no reserve.
# The first detailed pass on the 4:1 die left most of its violations on M2 (end-of-line keep-outs, shorts)
# and M3 (spacing, many of them against the grid's M2 to M5 via stacks), while M5 was 11% used and M7 1%
# (run top-route-10). M2 and M3 keep 30 and 35% in reserve there, so that global routing lifts local wiring
# to M4 and M5.
# pre_grt.tcl sets the reserves, buffers the scan enable and scan mode nets, and mends a database laid out
# before scan_out_gates.tcl renamed the chain's last net and buffered the scan outputs. TOP_PORT_BUFFER
# drives each scan output pin.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
# Repair slew, capacitance, setup and hold on the global route's parasitics, and route the changed nets again
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
export TOP_GRT_REPAIR_ITERATIONS = 300
export TOP_GRT_HOLD_BUFFER_PERCENT = 2
export TOP_GRT_REPAIR_ROUNDS = 2
export GRT_LAYER_ADJUSTMENTS = M2 0.3 M3 0.35 M4 0.15 M5 0.25 M6 0 M7 0.2
export TOP_PORT_BUFFER = BUFx4_ASAP7_75t_R


# The flow's repair after global routing legalizes with the default limit of 500 sites, which cannot move a
# buffer from over a bank to a row. Setup and hold are repaired after the tree and on the routed block.
export SKIP_INCREMENTAL_REPAIR = 1

# GDS
# The top's GDS takes in the bank's own layout (TOP_BANK_GDS, the routed bank's 6_final.gds), so that it is
# the whole block's layout. Left empty, the bank's cell in the top's GDS took the place of the bank's layout
# in sign-off's LVS, which then found the bank not drawn as in its library (run top-route-8). The SRAMs are
# the kit's black boxes and the sensor is a black box of its own, so their cells stay empty.
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|power_fail_sensor

# final report
# The flow's own drop analysis stops on M8 and M9, which the platform gives no resistance (PSM-0021).
# Static IR drop is judged by the sign-off run from the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
