# WCC top flow rules

TOP_CONFIG := $(CURDIR)/flow/wcc_top/config.mk
TOP_HOOKS := $(CURDIR)/flow/wcc_top
TOP_WORK := $(CURDIR)/build/wcc_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/wcc_top/base

# Thread counts are fixed, because the placer and the router repeat exactly only at a fixed count.
TOP_CORES = 4
TOP_ROUTE_CORES = 8

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform resets the list, so it is set here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The top reads a copy of the bank's LEF without its M5 obstruction. The global router takes a hard
# macro's M5 obstruction as a loss of about 45% of the M6 tracks above it, and the floorplan closes M5
# over each bank with a routing blockage instead (flow/wcc_top/bank_obstructions.tcl). The copy is
# replaced only when its content changes, so that the flow does not start again for a new date alone.
TOP_BANK_VIEWS := $(or $(BANK_VIEWS),$(BANK_VIEWS_DIR),$(CURDIR)/build/views)
TOP_BANK_LEF := $(TOP_WORK)/wcc_bank_top.lef
# the routed bank's layout, merged into the top's GDS
TOP_BANK_GDS := $(or $(BANK_GDS),$(BANK_WORK)/results/asap7/wcc_bank/base/6_final.gds)

TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" BANK_VIEWS=$(TOP_BANK_VIEWS) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_GDS=$(TOP_BANK_GDS)

.PHONY: top-bank-lef
top-bank-lef:
	@mkdir -p $(TOP_WORK)
	awk '/^  OBS/ {obs = 1} obs && /^  END/ {obs = 0} obs && /LAYER/ {skip = ($$2 == "M5")} !(obs && skip)' \
		$(TOP_BANK_VIEWS)/wcc_bank.lef > $(TOP_BANK_LEF).new
	@if awk '/^  OBS/ {obs = 1} obs && /LAYER M5/ {found = 1} END {exit !found}' $(TOP_BANK_LEF).new; then \
		echo "bank LEF copy still has an M5 obstruction"; exit 1; fi
	@if cmp -s $(TOP_BANK_LEF).new $(TOP_BANK_LEF); then rm $(TOP_BANK_LEF).new; else mv $(TOP_BANK_LEF).new $(TOP_BANK_LEF); fi

# stage keys
# A top stage runs again only when its key, the checksum of its inputs, settings and tools, differs from
# the one that its last run stored in $(TOP_WORK)/keys (flow/stages.mk). A stage target runs that stage
# alone, on the databases already in the work folder, and make signoff runs every stage in order. The key
# takes the bank's LEF from the views, and the recipe makes the LEF copy from it.
TOP_STAGE_RESULTS = results/asap7/wcc_top/base
TOP_STAGE_LOGS = logs/asap7/wcc_top/base
TOP_STAGE_INPUTS = $(STAGE_FLOW) $(TOP_CONFIG) $(TOP_HOOKS)/parasitics.tcl $(CURDIR)/sdc/wcc_top_func.sdc \
  $(CURDIR)/macros/power_fail_sensor $(TOP_BANK_VIEWS)/wcc_bank.lef $(TOP_BANK_VIEWS)/wcc_bank_SS.lib \
  $(TOP_BANK_VIEWS)/wcc_bank_FF.lib
TOP_VT_ECO_SETTINGS = VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_GUARD=40 VT_ECO_HOLD_FLOOR=15
KEYED_STAGES += top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-vt-eco

top-%: STAGE_KEYS = $(TOP_WORK)/keys
top-%: STAGE_WORK = $(TOP_WORK)
top-%: STAGE_TOOLS = openroad yosys klayout
top-%: STAGE_SETTINGS = NUM_CORES=$(TOP_CORES) DONT_USE_CELLS=$(TOP_DONT_USE)

.PHONY: top-synth top-floorplan top-place top-cts top-cts-resume top-global-route top-route top-final top-vt-eco top-picture top-picture-routed top-clean top-early-placed check-floorplan-top
.PHONY: do-top-synth do-top-floorplan do-top-place do-top-cts do-top-global-route do-top-route do-top-final do-top-vt-eco

top-synth: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(CURDIR)/rtl/wcc_pkg.sv $(CURDIR)/rtl/lib $(CURDIR)/rtl/top $(TOP_HOOKS)/synth_registers.tcl
top-synth: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/clock_period.txt $(TOP_STAGE_RESULTS)/1_* $(TOP_STAGE_LOGS)/1_*
top-synth:
	$(call stage,do-top-synth)

do-top-synth: top-bank-lef
	$(TOP_FLOW_MAKE) synth

top-floorplan: STAGE_AFTER = top-synth
top-floorplan: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
  $(TOP_HOOKS)/pins.tcl $(TOP_HOOKS)/macros.tcl $(TOP_HOOKS)/keepouts.tcl $(TOP_HOOKS)/pdn.tcl $(TOP_HOOKS)/bumps.tcl \
  $(CURDIR)/flow/scripts/scan_swap.tcl
top-floorplan: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/2_* $(TOP_STAGE_LOGS)/2_*
top-floorplan:
	$(call stage,do-top-floorplan)

do-top-floorplan: top-bank-lef
	$(TOP_FLOW_MAKE) floorplan

top-place: STAGE_AFTER = top-floorplan
top-place: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  $(TOP_HOOKS)/channel_place.tcl $(TOP_HOOKS)/channel_pull.tcl $(TOP_HOOKS)/link_buffers.tcl \
  $(TOP_HOOKS)/bank_evacuate.tcl $(TOP_HOOKS)/place_repair.tcl
top-place: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/3_* $(TOP_STAGE_LOGS)/3_*
top-place:
	$(call stage,do-top-place)

do-top-place: top-bank-lef
	$(TOP_FLOW_MAKE) place

top-cts: STAGE_AFTER = top-place
top-cts: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
  $(TOP_HOOKS)/clock_trunk.tcl $(TOP_HOOKS)/clock_balance.tcl
top-cts: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/4_* $(TOP_STAGE_LOGS)/4_*
top-cts:
	$(call stage,do-top-cts)

do-top-cts: top-bank-lef
	$(TOP_FLOW_MAKE) cts

# Resume the clock tree stage at its repair, from the balanced tree that the stage keeps as 4_1_balanced.odb.
# This stores no key, so top-cts builds the tree again.
top-cts-resume: top-bank-lef
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/wcc_top/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_resume
	$(TOP_FLOW_MAKE) do-4_cts

top-global-route: STAGE_AFTER = top-cts
top-global-route: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
  $(TOP_HOOKS)/pre_grt.tcl $(TOP_HOOKS)/post_grt.tcl
top-global-route: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/5_1_* $(TOP_STAGE_RESULTS)/route.guide $(TOP_STAGE_LOGS)/5_1_*
top-global-route:
	$(call stage,do-top-global-route)

do-top-global-route: top-bank-lef
	$(TOP_FLOW_MAKE) grt

# The detailed route runs on 8 threads, and its result repeats only at that count.
# It runs in parts, because it takes longer than a session and a stop ends every run. Part N runs the
# number of router passes that TOP_ROUTE_PASSES gives it from the database of part N-1 (part 1 from the
# global route) and saves its own, so a stopped route resumes at the part that did not finish. The last
# part runs until the router ends. top-route then fills the rows from the last part's database.
TOP_ROUTE_PASSES = 1 3 all
TOP_ROUTE_PARTS := $(words $(TOP_ROUTE_PASSES))
top_route_input = $(if $(filter 1,$(1)),5_1_grt.odb,5_2_route_part$(shell expr $(1) - 1).odb)
top_route_before = $(if $(filter 1,$(1)),top-global-route,top-route-part$(shell expr $(1) - 1))
TOP_ROUTE_PART_TARGETS := $(foreach part,$(shell seq $(TOP_ROUTE_PARTS)),top-route-part$(part))
KEYED_STAGES += $(TOP_ROUTE_PART_TARGETS)

top-route-part%: STAGE_AFTER = $(call top_route_before,$*)
top-route-part%: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/$(call top_route_input,$*) $(TOP_RESULTS)/5_1_grt.sdc \
  $(TOP_HOOKS)/route_part.tcl
top-route-part%: STAGE_SETTINGS = NUM_CORES=$(TOP_ROUTE_CORES) DONT_USE_CELLS=$(TOP_DONT_USE) \
  ROUTE_PASSES=$(word $*,$(TOP_ROUTE_PASSES))
top-route-part%: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/5_2_route_part$*.odb \
  reports/asap7/wcc_top/base/5_2_route_part$*_drc.rpt* $(TOP_STAGE_LOGS)/5_2_route_part$*.log
top-route-part%:
	$(call stage,do-top-route-part ROUTE_PART_NUMBER=$*)

do-top-route-part: top-bank-lef
	$(TOP_FLOW_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_HOOKS)/route_part.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_part$(ROUTE_PART_NUMBER) ROUTE_PART=5_2_route_part$(ROUTE_PART_NUMBER) \
	  ROUTE_INPUT=$(call top_route_input,$(ROUTE_PART_NUMBER)) ROUTE_PASSES=$(word $(ROUTE_PART_NUMBER),$(TOP_ROUTE_PASSES))

top-route: STAGE_AFTER = top-route-part$(TOP_ROUTE_PARTS)
top-route: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/5_2_route_part$(TOP_ROUTE_PARTS).odb $(TOP_RESULTS)/5_1_grt.sdc
top-route: STAGE_SETTINGS = NUM_CORES=$(TOP_CORES) DONT_USE_CELLS=$(TOP_DONT_USE)
top-route: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/5_2_route.odb $(TOP_STAGE_RESULTS)/5_3_* $(TOP_STAGE_RESULTS)/5_route.* \
  $(TOP_STAGE_LOGS)/5_3_*
top-route:
	$(call stage,do-top-route)

do-top-route: top-bank-lef
	cp $(TOP_RESULTS)/5_2_route_part$(TOP_ROUTE_PARTS).odb $(TOP_RESULTS)/5_2_route.odb
	$(TOP_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# Keep the filled database as routed and its extraction, which the threshold voltage ECO starts from each time
top-final: STAGE_AFTER = top-route
top-final: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_BANK_GDS)
top-final: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/6_* $(TOP_STAGE_LOGS)/6_*
top-final:
	$(call stage,do-top-final)

do-top-final: top-bank-lef
	$(TOP_FLOW_MAKE) finish gds
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_routed.odb
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_1_fill_routed.spef

# Swap threshold voltage flavours on the routed top (flow/scripts/vt_eco.tcl) and write its final views and
# GDS again, each time from the filled database as routed and the final report's extraction of it
top-vt-eco: STAGE_AFTER = top-final
top-vt-eco: STAGE_INPUTS = $(TOP_STAGE_INPUTS) $(TOP_RESULTS)/6_1_fill_routed.odb $(TOP_RESULTS)/6_1_fill_routed.spef \
  $(TOP_RESULTS)/6_1_fill.sdc $(TOP_BANK_GDS) $(CURDIR)/flow/scripts/vt_eco.tcl
top-vt-eco: STAGE_SETTINGS = NUM_CORES=$(TOP_CORES) DONT_USE_CELLS=$(TOP_DONT_USE) $(TOP_VT_ECO_SETTINGS)
top-vt-eco: STAGE_RESULTS = $(TOP_STAGE_RESULTS)/6_1_fill.odb $(TOP_STAGE_RESULTS)/6_final.odb \
  $(TOP_STAGE_RESULTS)/6_final.def $(TOP_STAGE_RESULTS)/6_final.v $(TOP_STAGE_RESULTS)/6_final.spef \
  $(TOP_STAGE_RESULTS)/6_final.gds $(TOP_STAGE_RESULTS)/6_1_merged.gds $(TOP_STAGE_LOGS)/6_0_vt_eco.log \
  $(TOP_STAGE_LOGS)/6_report.log
top-vt-eco:
	$(call stage,do-top-vt-eco)

do-top-vt-eco: top-bank-lef
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_eco.tcl RUN_LOG_NAME_STEM=6_0_vt_eco $(TOP_VT_ECO_SETTINGS)
	$(TOP_FLOW_MAKE) do-6_report do-gds

top-clean:
	rm -rf $(TOP_WORK)

# picture of the placed top for the documents
# The viewer leaves out small cells at a coarse scale, so the picture is drawn at 0.25 um a pixel and then
# scaled down with ImageMagick.
top-picture:
	PICTURE_DB=$(TOP_RESULTS)/3_place.odb PICTURE_FILE=$(CURDIR)/doc/images/top_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 4 flow/wcc_top/picture.tcl
	convert $(CURDIR)/doc/images/top_placed.png -resize 1600x -colors 16 PNG8:$(CURDIR)/doc/images/top_placed.png

# Count a detailed route's violations by zone, layer, type and net, in the zones of the placed top
# (scripts/top_drc_zones.tcl, scripts/drc_zones.py). TOP_DRC_REPORT names the report, by default the first
# route part's.
TOP_DRC_REPORT ?= $(TOP_WORK)/reports/asap7/wcc_top/base/5_2_route_part1_drc.rpt
.PHONY: top-drc-zones
top-drc-zones:
	ZONES_DB=$(TOP_RESULTS)/3_place.odb ZONES_FILE=$(TOP_WORK)/drc_zones.txt \
		openroad -no_splash -exit -threads 1 scripts/top_drc_zones.tcl
	python3 scripts/drc_zones.py $(TOP_DRC_REPORT) --zones $(TOP_WORK)/drc_zones.txt

# picture of the routed top with its signal wires
top-picture-routed:
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/doc/images/top_routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 4 flow/wcc_top/picture.tcl
	convert $(CURDIR)/doc/images/top_routed.png -resize 1600x -colors 16 PNG8:$(CURDIR)/doc/images/top_routed.png

# early sign-off on the placed top, which also judges the taps
top-early-placed:
	signoff run signoff/wcc_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/top_early_placed

check-floorplan-top:
	FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_CONFIG=$(TOP_CONFIG) \
		openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan: check-floorplan-top
