# Bank partition build rules

FLOW_HOME ?= /opt/orfs/flow
BANK_TOP := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_WORK ?= $(BANK_TOP)/build/wcc_bank
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
BANK_MAKE = mkdir -p $(BANK_WORK) && cd $(BANK_WORK) && \
  $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(BANK_TOP)/flow/wcc_bank/config.mk \
    WORK_HOME=$(BANK_WORK) \
    NUM_CORES=$(or $(NUM_CORES),4) \
    DONT_USE_CELLS="$(BANK_DONT_USE)"

# stage keys
# A bank stage runs again only when its key, the checksum of its inputs, settings and tools, differs from
# the one that its last run stored in $(BANK_WORK)/keys (flow/stages.mk). A stage target runs that stage
# alone, on the databases already in the work folder, and make signoff runs every stage in order.
BANK_RESULTS_DIR = $(BANK_WORK)/results/asap7/wcc_bank/base
BANK_VIEWS_DIR ?= $(BANK_TOP)/build/views
BANK_STAGE_RESULTS = results/asap7/wcc_bank/base
BANK_STAGE_LOGS = logs/asap7/wcc_bank/base
BANK_STAGE_INPUTS = $(STAGE_FLOW) $(BANK_TOP)/flow/wcc_bank/config.mk $(BANK_TOP)/sdc/wcc_bank.sdc
BANK_VT_ECO_SETTINGS = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_GUARD=40 VT_ECO_HOLD_FLOOR=15

# The global and detailed routes run on 11 threads, and their results repeat only at that count.
BANK_ROUTE_CORES = 11
KEYED_STAGES += bank-synth bank-floorplan bank-place bank-cts bank-global-route bank-route bank-final bank-vt-eco bank-views

bank-%: STAGE_KEYS = $(BANK_WORK)/keys
bank-%: STAGE_WORK = $(BANK_WORK)
bank-%: STAGE_TOOLS = openroad yosys klayout
bank-%: STAGE_SETTINGS = NUM_CORES=$(or $(NUM_CORES),4) DONT_USE_CELLS=$(BANK_DONT_USE)

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-global-route bank-route bank-repair bank-final bank-vt-eco bank-eco bank-views \
  bank-eco-repair bank-eco-route bank-eco-final bank-signoff bank-picture bank-picture-routed bank-clean
.PHONY: do-bank-synth do-bank-floorplan do-bank-place do-bank-cts do-bank-global-route do-bank-route do-bank-final do-bank-vt-eco do-bank-views

bank-synth: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_TOP)/rtl/wcc_pkg.sv $(BANK_TOP)/rtl/lib $(BANK_TOP)/rtl/bank
bank-synth: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/clock_period.txt $(BANK_STAGE_RESULTS)/1_* $(BANK_STAGE_LOGS)/1_*
bank-synth:
	$(call stage,do-bank-synth)

do-bank-synth:
	$(BANK_MAKE) synth

bank-floorplan: STAGE_AFTER = bank-synth
bank-floorplan: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/1_synth.odb $(BANK_RESULTS_DIR)/1_synth.sdc \
  $(BANK_TOP)/flow/wcc_bank/pins.tcl $(BANK_TOP)/flow/wcc_bank/macros.tcl $(BANK_TOP)/flow/scripts/pdn.tcl \
  $(BANK_TOP)/flow/scripts/scan_swap.tcl
bank-floorplan: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/2_* $(BANK_STAGE_LOGS)/2_*
bank-floorplan:
	$(call stage,do-bank-floorplan)

do-bank-floorplan:
	$(BANK_MAKE) floorplan

bank-place: STAGE_AFTER = bank-floorplan
bank-place: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/2_floorplan.odb $(BANK_RESULTS_DIR)/2_floorplan.sdc \
  $(BANK_TOP)/flow/wcc_bank/place_repair.tcl $(BANK_TOP)/flow/scripts/scan_stitch.tcl
bank-place: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/3_* $(BANK_STAGE_LOGS)/3_*
bank-place:
	$(call stage,do-bank-place)

do-bank-place:
	$(BANK_MAKE) place

# Each later stage starts again from the database of the stage before.
bank-cts: STAGE_AFTER = bank-place
bank-cts: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/3_place.odb $(BANK_RESULTS_DIR)/3_place.sdc \
  $(BANK_TOP)/flow/scripts/cts_prepare.tcl $(BANK_TOP)/flow/scripts/cts_repair.tcl
bank-cts: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/4_* $(BANK_STAGE_LOGS)/4_*
bank-cts: STAGE_SETTINGS = NUM_CORES=$(or $(NUM_CORES),4) DONT_USE_CELLS=$(BANK_DONT_USE) CTS_MACRO_KEEPOUT=$(BANK_CTS_MACRO_KEEPOUT) \
  CTS_MACRO_EARLY=$(BANK_CTS_MACRO_EARLY)
bank-cts:
	$(call stage,do-bank-cts)

# The trunk's buffers keep 10 um from the SRAMs, and the tag SRAM is clocked about a buffer earlier than its
# leaf's registers (cts_repair.tcl).
BANK_CTS_MACRO_KEEPOUT = 10
BANK_CTS_MACRO_EARLY = u_tag.u_macro
do-bank-cts:
	$(BANK_MAKE) CTS_MACRO_KEEPOUT=$(BANK_CTS_MACRO_KEEPOUT) CTS_MACRO_EARLY="$(BANK_CTS_MACRO_EARLY)" do-cts

# Global routing repairs slew and setup only, because its hold repair legalizes after every few buffers
# and placed 37 in ten minutes. Hold is repaired after the tree. The global route is a stage of its own, so
# that its timing and congestion can be read before the detailed route starts from its database.
bank-global-route: STAGE_AFTER = bank-cts
bank-global-route: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/4_cts.odb $(BANK_RESULTS_DIR)/4_cts.sdc \
  $(BANK_TOP)/flow/scripts/grt_layers.tcl
bank-global-route: STAGE_SETTINGS = NUM_CORES=$(BANK_ROUTE_CORES) DONT_USE_CELLS=$(BANK_DONT_USE) HOLD_SLACK_MARGIN=-100
bank-global-route: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/5_1_* $(BANK_STAGE_RESULTS)/route.guide $(BANK_STAGE_LOGS)/5_1_*
bank-global-route:
	$(call stage,do-bank-global-route)

do-bank-global-route:
	$(BANK_MAKE) NUM_CORES=$(BANK_ROUTE_CORES) HOLD_SLACK_MARGIN=-100 do-grt

bank-route: STAGE_AFTER = bank-global-route
bank-route: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/5_1_grt.odb $(BANK_RESULTS_DIR)/5_1_grt.sdc
bank-route: STAGE_SETTINGS = NUM_CORES=$(BANK_ROUTE_CORES) DONT_USE_CELLS=$(BANK_DONT_USE)
bank-route: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/5_2_* $(BANK_STAGE_RESULTS)/5_3_* $(BANK_STAGE_RESULTS)/5_route.* \
  $(BANK_STAGE_LOGS)/5_2_* $(BANK_STAGE_LOGS)/5_3_*
bank-route:
	$(call stage,do-bank-route)

do-bank-route:
	$(BANK_MAKE) NUM_CORES=$(BANK_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair slew, capacitance, setup and hold on the routed block, and route it again in detail from its guides.
# It starts from the route stage's own database, 5_3_fillcell.odb, which stays as it is, and writes the 5_route.odb
# that bank-final reads, so it runs after bank-route and ahead of bank-final and bank-vt-eco. BANK_REPAIR_SPEF names
# a sign-off run's parasitics folder of this layout (SS.spef and FF.spef). Without it, the layout is extracted first
# in a session of its own. The threshold voltage ECO's saved start point belongs to the old wires and is removed.
BANK_REPAIR_SPEF ?=
BANK_REPAIR_ITERATIONS ?= 64
BANK_REPAIR_PARASITICS = $(if $(BANK_REPAIR_SPEF),$(abspath $(BANK_REPAIR_SPEF)),$(BANK_RESULTS_DIR)/5_4_parasitics)
bank-repair:
	$(if $(BANK_REPAIR_SPEF),,$(BANK_MAKE) run RUN_SCRIPT=$(BANK_TOP)/flow/scripts/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  REPAIR_EXTRACT_ONLY=1 REPAIR_SPEF_DIR=$(BANK_REPAIR_PARASITICS))
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_TOP)/flow/scripts/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
	  REPAIR_SPEF_DIR=$(BANK_REPAIR_PARASITICS) REPAIR_SETUP_MARGIN=10 REPAIR_HOLD_MARGIN=5 REPAIR_PORT_BUFFER=BUFx4_ASAP7_75t_L \
	  REPAIR_ROUTE_ITERATIONS=$(BANK_REPAIR_ITERATIONS)
	rm -f $(BANK_RESULTS_DIR)/6_1_fill_routed.odb $(BANK_RESULTS_DIR)/6_1_fill_routed.spef

# Keep the filled database as routed and its extraction, which the threshold voltage ECO starts from each time
bank-final: STAGE_AFTER = bank-route
bank-final: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/5_route.odb $(BANK_RESULTS_DIR)/5_route.sdc
bank-final: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/6_* $(BANK_STAGE_LOGS)/6_*
bank-final:
	$(call stage,do-bank-final)

do-bank-final:
	$(BANK_MAKE) do-finish do-gds
	cp $(BANK_RESULTS_DIR)/6_1_fill.odb $(BANK_RESULTS_DIR)/6_1_fill_routed.odb
	cp $(BANK_RESULTS_DIR)/6_final.spef $(BANK_RESULTS_DIR)/6_1_fill_routed.spef

# Swap threshold voltage flavours on the routed block, which moves no wire, and write the final views and
# GDS again. The ECO starts each time from the filled database as routed, kept as 6_1_fill_routed.odb, and
# from the final report's extraction of it.
bank-vt-eco: STAGE_AFTER = bank-final
bank-vt-eco: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/6_1_fill_routed.odb \
  $(BANK_RESULTS_DIR)/6_1_fill_routed.spef $(BANK_RESULTS_DIR)/6_1_fill.sdc $(BANK_TOP)/flow/scripts/vt_eco.tcl
bank-vt-eco: STAGE_SETTINGS = NUM_CORES=$(or $(NUM_CORES),4) DONT_USE_CELLS=$(BANK_DONT_USE) $(BANK_VT_ECO_SETTINGS)
bank-vt-eco: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/6_1_fill.odb $(BANK_STAGE_RESULTS)/6_final.odb \
  $(BANK_STAGE_RESULTS)/6_final.def $(BANK_STAGE_RESULTS)/6_final.v $(BANK_STAGE_RESULTS)/6_final.spef \
  $(BANK_STAGE_RESULTS)/6_final.gds $(BANK_STAGE_RESULTS)/6_1_merged.gds $(BANK_STAGE_LOGS)/6_0_vt_eco.log \
  $(BANK_STAGE_LOGS)/6_report.log $(BANK_STAGE_RESULTS)/6_eco0.odb $(BANK_STAGE_RESULTS)/6_eco0.spef \
  $(BANK_STAGE_RESULTS)/6_eco0.gds
bank-vt-eco:
	$(call stage,do-bank-vt-eco)

do-bank-vt-eco:
	$(BANK_MAKE) run RUN_SCRIPT=$(BANK_TOP)/flow/scripts/vt_eco.tcl RUN_LOG_NAME_STEM=6_0_vt_eco $(BANK_VT_ECO_SETTINGS)
	$(BANK_MAKE) do-6_report do-gds
	$(call bank_save_round,0)

# Repair the routed block in ECO rounds, each on the database of the round before, and route only the
# nets that a round changes. Round 0 is the routed block as the final report wrote it. BANK_ECO_SPEF names
# a sign-off run's parasitics folder of the round before (SS.spef, FF.spef and TT.spef). Without it the round
# reads the final report's extraction of that round for every corner. The repair session writes the edits and
# guides, the route session applies them to the routed database and writes 6_ecoN.odb, and the final
# report, GDS and its extraction (6_ecoN.spef) follow as 6_final.*.
BANK_ECO ?= 1
BANK_ECO_SPEF ?=
# Round 1 wrote no database, so round 2 starts again from round 0.
BANK_ECO_START_2 = 6_eco0
BANK_ECO_BEFORE = $(or $(BANK_ECO_START_$(BANK_ECO)),6_eco$(shell expr $(BANK_ECO) - 1))
BANK_ECO_PARASITICS = $(if $(BANK_ECO_SPEF),$(abspath $(BANK_ECO_SPEF)),$(BANK_RESULTS_DIR)/$(BANK_ECO_BEFORE)_parasitics)
BANK_ECO_RUN = $(BANK_MAKE) run RUN_SCRIPT=$(BANK_TOP)/flow/scripts/routed_eco.tcl ECO_NAME=6_eco$(BANK_ECO)

# Each round's repair settings
# Round 1 repaired every net near the slew limit and every endpoint within 10 ps of hold, and its route of
# 2,133 changed nets did not converge. From round 2 the slew repair touches only the nets that miss, the
# margins are smaller and hold is also repaired at the typical corner. Round 2 also moved the tag SRAM's clock
# pin to its leaf's parent net, about 60 ps earlier, for the tag compare into the data and mask SRAM addresses;
# the tree stage now clocks the tag SRAM that early itself (BANK_CTS_MACRO_EARLY), so no round moves a clock pin.
BANK_ECO_REPAIR_1 = ECO_SLEW_NETS=all ECO_SLEW_PASSES=1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 \
  ECO_SETUP_MARGIN=15 ECO_SETUP_SEQUENCES=sizeup,swap,buffer ECO_HOLD_MARGIN=10
BANK_ECO_REPAIR_2 = ECO_SLEW_NETS=missing ECO_SLEW_PASSES=3 ECO_SLEW_WIRE_LENGTH=40 ECO_SLEW_MARGIN=10 \
  ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_SETUP_SEQUENCES="vt_swap sizeup,swap" ECO_HOLD_MARGIN=3 \
  ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L \
  CORNERS="slow fast typical" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
# Round 2's route gave the parent net of the moved tag SRAM clock pin 30 fF more and a longer wire, and the
# 13 leaves under it arrive 12 to 38 ps later than the repair's estimate of that net, which left 48 hold
# misses at FF on paths into those leaves (sign-off run wcc_bank_s11_eco2). Round 3 reads that run's
# extraction, in which the clock net is as routed, moves no clock pin and repairs hold with a larger margin.
BANK_ECO_REPAIR_3 = ECO_SLEW_NETS=missing ECO_SLEW_PASSES=3 ECO_SLEW_WIRE_LENGTH=40 ECO_SLEW_MARGIN=10 \
  ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_SETUP_SEQUENCES="vt_swap sizeup,swap" ECO_HOLD_MARGIN=8 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L \
  CORNERS="slow fast typical" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
# Round 3 routed to a setup miss of -4.0 ps at sign-off (wcc_bank_s12_eco3), on the tag compare into the
# mask SRAM's addr_in[1], which its repair priced at +6.9 ps: the resized cells' nets routed longer than
# their global routes. On that run's parasitics, sizing with a 12 ps margin took the path from +1.9 ps
# after the threshold voltage swaps back to -3.2 ps. Round 4 therefore repairs setup by threshold voltage
# swaps only, which keep every wire, so the path keeps its sign-off parasitics. Hold is met at every corner
# (+5.4 ps at FF), and its margin is 3 ps, so that no hold buffer is added where none is needed.
BANK_ECO_REPAIR_4 = ECO_SLEW_NETS=missing ECO_SLEW_PASSES=3 ECO_SLEW_WIRE_LENGTH=40 ECO_SLEW_MARGIN=10 \
  ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=12 ECO_SETUP_SEQUENCES=vt_swap ECO_HOLD_MARGIN=3 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L \
  CORNERS="slow fast typical" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
# Round 4 met setup (+1.7 ps) and hold on the flow's extraction, but after its slew repair the net of
# _43542_/A2, net14408, runs 113 um from its BUFx16f driver (wire14133) to its three loads and misses the
# limit at all three (up to 335 ps against 320 ps). The repair's first pass had met the limit on the
# global route's estimate and so never reached the passes with a wire length limit. Round 5 buffers the
# nets that miss at a wire length of 40 um from the first pass, with a slew margin of 20%.
BANK_ECO_REPAIR_5 = $(subst ECO_SLEW_MARGIN=10,ECO_SLEW_MARGIN=20 ECO_SLEW_LENGTH_FROM=1,$(BANK_ECO_REPAIR_4))

# Each round's route settings: passes and the time after which no pass starts, the first pass's tile size
# in global route cells, its costs and whether it keeps to the guides, and the tile size of the repair passes
BANK_ECO_ROUTE_1 = ECO_ROUTE_ITERATIONS=13 ECO_ROUTE_MINUTES=600 ECO_ROUTE_FIRST_CLIP=28 ECO_ROUTE_FIRST_COSTS="8 0 8" \
  ECO_ROUTE_FIRST_GUIDES=1 ECO_ROUTE_CLIP=28
# A resumed route also takes up the wires of the nets within 2 um of each violation left, when it left at most
# 100 (routed_eco.tcl).
BANK_ECO_ROUTE_2 = ECO_ROUTE_ITERATIONS=13 ECO_ROUTE_MINUTES=55 ECO_ROUTE_FIRST_CLIP=28 ECO_ROUTE_FIRST_COSTS="32 0 32" \
  ECO_ROUTE_FIRST_GUIDES=0 ECO_ROUTE_CLIP=14 ECO_ROUTE_RIPUP_WINDOW=2
BANK_ECO_ROUTE_3 = $(BANK_ECO_ROUTE_2)

# Nets that a round routes afresh, in its repair and its route session (routed_eco.tcl): clock nets whose wire
# strays more than 10 um outside their pins' box, and in round 2 the nets in the violations that the block's
# detailed route left
BANK_ECO_REROUTE_2 = ECO_REROUTE_CLOCK_DETOUR=10 ECO_INPUT_DRC=5_route_drc.rpt
BANK_ECO_REROUTE_3 = ECO_REROUTE_CLOCK_DETOUR=10
BANK_ECO_REROUTE_4 = ECO_REROUTE_CLOCK_DETOUR=10
BANK_ECO_REROUTE_5 = ECO_REROUTE_CLOCK_DETOUR=10
BANK_ECO_ROUTE_4 = $(BANK_ECO_ROUTE_2)
BANK_ECO_ROUTE_5 = $(BANK_ECO_ROUTE_2)

# The three steps of a round run one after the other, and each can be run alone.
bank-eco:
	$(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-repair
	$(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-route
	$(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-final

bank-eco-repair:
	test -f $(BANK_RESULTS_DIR)/6_eco0.odb || cp $(BANK_RESULTS_DIR)/6_final.odb $(BANK_RESULTS_DIR)/6_eco0.odb
	test -f $(BANK_RESULTS_DIR)/6_eco0.spef || cp $(BANK_RESULTS_DIR)/6_final.spef $(BANK_RESULTS_DIR)/6_eco0.spef
	$(if $(BANK_ECO_SPEF),,mkdir -p $(BANK_ECO_PARASITICS) && \
	  for corner in SS FF TT; do ln -sf ../$(BANK_ECO_BEFORE).spef $(BANK_ECO_PARASITICS)/$$corner.spef; done)
	$(BANK_ECO_RUN) RUN_LOG_NAME_STEM=6_eco$(BANK_ECO)_repair ECO_STEP=repair ECO_INPUT=$(BANK_ECO_BEFORE).odb \
	  ECO_SPEF_DIR=$(BANK_ECO_PARASITICS) $(BANK_ECO_REPAIR_$(BANK_ECO)) $(BANK_ECO_REROUTE_$(BANK_ECO))

# A route that stops with violations writes 6_ecoN_unfinished.odb, and BANK_ECO_ROUTE_INPUT set to that
# database goes on from it. The edits then change nothing, and the passes repair the violations left.
# BANK_ECO_ROUTE_RIPUP names the DRC report of that route, and the wires of every net in its violations are
# taken up and routed again.
BANK_ECO_ROUTE_INPUT ?= $(BANK_ECO_BEFORE).odb
BANK_ECO_ROUTE_RIPUP ?=
bank-eco-route:
	$(BANK_ECO_RUN) RUN_LOG_NAME_STEM=6_eco$(BANK_ECO)_route ECO_STEP=route ECO_INPUT=$(BANK_ECO_ROUTE_INPUT) \
	  ECO_ROUTE_RIPUP=$(BANK_ECO_ROUTE_RIPUP) $(BANK_ECO_ROUTE_$(BANK_ECO)) $(BANK_ECO_REROUTE_$(BANK_ECO))

# Write the round's database as the final one, with its report, GDS and extraction
bank-eco-final:
	cp $(BANK_RESULTS_DIR)/6_eco$(BANK_ECO).odb $(BANK_RESULTS_DIR)/6_1_fill.odb
	$(BANK_MAKE) do-6_report do-gds
	cp $(BANK_RESULTS_DIR)/6_final.spef $(BANK_RESULTS_DIR)/6_eco$(BANK_ECO).spef
	cp $(BANK_RESULTS_DIR)/6_final.gds $(BANK_RESULTS_DIR)/6_eco$(BANK_ECO).gds
	$(BANK_ECO_RUN) RUN_LOG_NAME_STEM=6_eco$(BANK_ECO)_check ECO_STEP=check ECO_INPUT=6_final.odb \
	  ECO_CHECK_SPEF=$(BANK_RESULTS_DIR)/6_final.spef

# The ECO rounds in the stage chain
# make signoff runs the rounds that took the bank to sign-off, each a keyed stage after the one before.
# A round takes the sign-off tool's extraction of the database of the round before (signoff run --only
# parasitics), then repairs, routes and writes its database as the final one. Round 1 wrote no database,
# so the chain runs rounds 2 to 5, and round 2 starts from the threshold voltage ECO's final database as
# round 0. A route that stops with violations goes on from its own database, with the wires of every net
# in its violations taken up, at most twice; round 2's route needed such restarts by hand (run record Bank
# routing 8). The repairs ran on 6 threads, round 2's route on 6 and the later routes on 7, and the chain
# keeps those counts.
BANK_ECO_ROUNDS = 2 3 4 5
BANK_ECO_STAGES := $(foreach round,$(BANK_ECO_ROUNDS),bank-eco-round$(round))
BANK_ECO_LAST := $(lastword $(BANK_ECO_STAGES))
BANK_ECO_REPAIR_CORES = 6
BANK_ECO_ROUTE_CORES_2 = 6
bank_eco_route_cores = $(or $(BANK_ECO_ROUTE_CORES_$(1)),7)
bank_eco_after = $(if $(filter 2,$(1)),bank-vt-eco,bank-eco-round$(shell expr $(1) - 1))
bank_eco_before = $(if $(filter 2,$(1)),6_eco0,6_eco$(shell expr $(1) - 1))

# Each round keeps copies of its final database, extraction and GDS as 6_ecoN.*, and the threshold voltage ECO
# keeps its own as 6_eco0.*. A round is keyed on the copies of the round before, which no later round writes,
# and puts them back as 6_final.* before its extraction, so that a round run again starts from its own input.
bank_save_round = cp $(BANK_RESULTS_DIR)/6_final.odb $(BANK_RESULTS_DIR)/6_eco$(1).odb && \
  cp $(BANK_RESULTS_DIR)/6_final.spef $(BANK_RESULTS_DIR)/6_eco$(1).spef && \
  cp $(BANK_RESULTS_DIR)/6_final.gds $(BANK_RESULTS_DIR)/6_eco$(1).gds
bank_restore_round = cp $(BANK_RESULTS_DIR)/$(1).odb $(BANK_RESULTS_DIR)/6_final.odb && \
  cp $(BANK_RESULTS_DIR)/$(1).spef $(BANK_RESULTS_DIR)/6_final.spef && \
  cp $(BANK_RESULTS_DIR)/$(1).gds $(BANK_RESULTS_DIR)/6_final.gds
KEYED_STAGES += $(BANK_ECO_STAGES)
.PHONY: do-bank-eco-round bank-eco-route-resumed

bank-eco-round%: STAGE_AFTER = $(call bank_eco_after,$*)
bank-eco-round%: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_RESULTS_DIR)/$(call bank_eco_before,$*).odb \
  $(BANK_RESULTS_DIR)/$(call bank_eco_before,$*).spef $(BANK_RESULTS_DIR)/$(call bank_eco_before,$*).gds \
  $(BANK_RESULTS_DIR)/6_1_fill.sdc $(BANK_TOP)/flow/scripts/routed_eco.tcl $(BANK_TOP)/signoff/wcc_bank.toml \
  $(BANK_TOP)/signoff/wcc_bank.limits.toml $(BANK_TOP)/designs/wcc_bank.json
bank-eco-round%: STAGE_TOOLS = openroad yosys klayout signoff
bank-eco-round%: STAGE_SETTINGS = DONT_USE_CELLS=$(BANK_DONT_USE) BANK_ECO=$* $(BANK_ECO_REPAIR_$*) $(BANK_ECO_ROUTE_$*) $(BANK_ECO_REROUTE_$*) \
  REPAIR_CORES=$(BANK_ECO_REPAIR_CORES) ROUTE_CORES=$(call bank_eco_route_cores,$*)
bank-eco-round%: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/6_eco$*.odb $(BANK_STAGE_RESULTS)/6_eco$*.spef $(BANK_STAGE_RESULTS)/6_eco$*.gds \
  $(BANK_STAGE_RESULTS)/6_eco$*_edits.tcl $(BANK_STAGE_RESULTS)/6_eco$*.guide $(BANK_STAGE_LOGS)/6_eco$*_*
bank-eco-round%:
	$(call stage,do-bank-eco-round BANK_ECO=$*)

# The round's input extraction goes to a sign-off folder of its own.
do-bank-eco-round:
	$(call bank_restore_round,$(BANK_ECO_BEFORE))
	rm -f $(BANK_RESULTS_DIR)/6_eco$(BANK_ECO)_unfinished.odb
	signoff run signoff/wcc_bank.toml --only parasitics -D work=$(call project_path,$(BANK_WORK)) \
	  --out $(SIGNOFF_OUT)/bank_eco$(BANK_ECO)_input
	$(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-repair BANK_ECO=$(BANK_ECO) \
	  BANK_ECO_SPEF=$(SIGNOFF_OUT)/bank_eco$(BANK_ECO)_input/parasitics NUM_CORES=$(BANK_ECO_REPAIR_CORES)
	$(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-route-resumed BANK_ECO=$(BANK_ECO) \
	  NUM_CORES=$(call bank_eco_route_cores,$(BANK_ECO))
	$(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-final BANK_ECO=$(BANK_ECO) \
	  NUM_CORES=$(BANK_ECO_REPAIR_CORES)

# Route a round, and go on from its own database twice at most while it stops with violations
BANK_ECO_UNFINISHED = $(BANK_RESULTS_DIR)/6_eco$(BANK_ECO)_unfinished.odb
BANK_ECO_RIPUP_REPORT = $(BANK_WORK)/reports/asap7/wcc_bank/base/6_eco$(BANK_ECO)_ripup.rpt
bank-eco-route-resumed:
	for attempt in 1 2 3; do \
	  if [ $$attempt -eq 1 ]; then \
	    $(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-route BANK_ECO=$(BANK_ECO) && exit 0; \
	  else \
	    test -f $(BANK_ECO_UNFINISHED) || exit 1; \
	    cp $(BANK_WORK)/reports/asap7/wcc_bank/base/6_eco$(BANK_ECO)_drc.rpt $(BANK_ECO_RIPUP_REPORT); \
	    cp $(BANK_ECO_UNFINISHED) $(BANK_RESULTS_DIR)/6_eco$(BANK_ECO)_resumed.odb; \
	    $(MAKE) --no-print-directory -f $(BANK_TOP)/Makefile bank-eco-route BANK_ECO=$(BANK_ECO) \
	      BANK_ECO_ROUTE_INPUT=6_eco$(BANK_ECO)_resumed.odb BANK_ECO_ROUTE_RIPUP=$(BANK_ECO_RIPUP_REPORT) && exit 0; \
	  fi; \
	done; exit 1

# Write the routed views, one corner a session, from the views SDC, which sets no driving cell
# The flow reads a stage's SDC and SPEF by the database's name, so the final database is copied under its own.
bank-views: STAGE_AFTER = $(BANK_ECO_LAST)
BANK_ECO_LAST_COPY = $(BANK_RESULTS_DIR)/6_eco$(lastword $(BANK_ECO_ROUNDS))
bank-views: STAGE_INPUTS = $(BANK_STAGE_INPUTS) $(BANK_ECO_LAST_COPY).odb $(BANK_ECO_LAST_COPY).spef \
  $(BANK_TOP)/sdc/wcc_bank_views.sdc
bank-views: STAGE_RESULTS = $(BANK_STAGE_RESULTS)/6_views.* $(BANK_STAGE_RESULTS)/wcc_bank.lef \
  $(BANK_STAGE_RESULTS)/wcc_bank_*.lib $(BANK_STAGE_LOGS)/generate_abstract.* $(BANK_VIEWS_DIR)/wcc_bank.lef \
  $(BANK_VIEWS_DIR)/wcc_bank_*.lib
bank-views:
	$(call stage,do-bank-views)

do-bank-views:
	cp $(BANK_ECO_LAST_COPY).odb $(BANK_RESULTS_DIR)/6_views.odb
	cp $(BANK_ECO_LAST_COPY).spef $(BANK_RESULTS_DIR)/6_views.spef
	echo "source $(BANK_TOP)/sdc/wcc_bank_views.sdc" > $(BANK_RESULTS_DIR)/6_views.sdc
	$(BANK_MAKE) ABSTRACT_SOURCE=6_views CORNERS=slow do-generate_abstract
	$(BANK_MAKE) ABSTRACT_SOURCE=6_views CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	$(BANK_MAKE) ABSTRACT_SOURCE=6_views CORNERS=fast do-generate_abstract
	mkdir -p $(BANK_VIEWS_DIR)
	cp $(BANK_RESULTS_DIR)/wcc_bank.lef $(BANK_VIEWS_DIR)/wcc_bank.lef
	cp $(BANK_RESULTS_DIR)/wcc_bank_slow.lib $(BANK_VIEWS_DIR)/wcc_bank_SS.lib
	cp $(BANK_RESULTS_DIR)/wcc_bank_typical.lib $(BANK_VIEWS_DIR)/wcc_bank_TT.lib
	cp $(BANK_RESULTS_DIR)/wcc_bank_fast.lib $(BANK_VIEWS_DIR)/wcc_bank_FF.lib

# Sign off the routed bank from its work folder
bank-signoff:
	signoff run signoff/wcc_bank.toml -D work=$(patsubst $(BANK_TOP)/%,%,$(BANK_WORK)) --out build/signoff/wcc_bank

bank-picture:
	mkdir -p $(BANK_WORK)/pictures
	PICTURE_DB=$(BANK_RESULTS_DIR)/3_place.odb \
	PICTURE_DIR=$(BANK_WORK)/pictures \
	QT_QPA_PLATFORM=offscreen \
	openroad -threads 4 -no_splash -exit $(BANK_TOP)/flow/wcc_bank/picture.tcl
	convert $(BANK_WORK)/pictures/bank_cells.png -resize 800x -colors 16 PNG8:$(BANK_TOP)/doc/images/bank_placed.png

# Picture of the routed block for the documents
bank-picture-routed:
	mkdir -p $(BANK_WORK)/pictures
	PICTURE_DB=$(BANK_RESULTS_DIR)/6_final.odb \
	PICTURE_DIR=$(BANK_WORK)/pictures \
	PICTURE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen \
	openroad -threads 4 -no_splash -exit $(BANK_TOP)/flow/wcc_bank/picture.tcl
	convert $(BANK_WORK)/pictures/bank_routed.png -resize 800x -colors 32 PNG8:$(BANK_TOP)/doc/images/bank_routed.png

bank-clean:
	rm -rf $(BANK_WORK)
