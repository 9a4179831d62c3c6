# WCC top flow rules

TOP_CONFIG := $(CURDIR)/flow/wcc_top/config.mk
TOP_WORK := $(CURDIR)/build/wcc_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/wcc_top/base

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform resets the list, so it is set here.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The top reads a copy of the bank's LEF without its M5 obstruction. The global router takes a hard
# macro's M5 obstruction as a loss of about 45% of the M6 tracks above it, and the floorplan closes M5
# over each bank with a routing blockage instead (flow/wcc_top/bank_obstructions.tcl). The copy is
# replaced only when its content changes, so that the flow does not start again for a new date alone.
TOP_BANK_VIEWS := $(or $(BANK_VIEWS),$(CURDIR)/build/views)
TOP_BANK_LEF := $(TOP_WORK)/wcc_bank_top.lef
# the routed bank's layout, merged into the top's GDS
TOP_BANK_GDS := $(or $(BANK_GDS),$(CURDIR)/build/wcc_bank/results/asap7/wcc_bank/base/6_final.gds)

TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
	DONT_USE_CELLS="$(TOP_DONT_USE)" BANK_VIEWS=$(TOP_BANK_VIEWS) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_GDS=$(TOP_BANK_GDS)

.PHONY: top-bank-lef
top-bank-lef:
	@mkdir -p $(TOP_WORK)
	awk '/^  OBS/ {obs = 1} obs && /^  END/ {obs = 0} obs && /LAYER/ {skip = ($$2 == "M5")} !(obs && skip)' \
		$(TOP_BANK_VIEWS)/wcc_bank.lef > $(TOP_BANK_LEF).new
	@if awk '/^  OBS/ {obs = 1} obs && /LAYER M5/ {found = 1} END {exit !found}' $(TOP_BANK_LEF).new; then \
		echo "bank LEF copy still has an M5 obstruction"; exit 1; fi
	@if cmp -s $(TOP_BANK_LEF).new $(TOP_BANK_LEF); then rm $(TOP_BANK_LEF).new; else mv $(TOP_BANK_LEF).new $(TOP_BANK_LEF); fi

.PHONY: top-synth top-floorplan top-place top-cts top-cts-resume top-global-route top-route top-final top-vt-eco top-picture top-picture-routed top-refresh top-clean top-early-placed check-floorplan-top

top-synth: top-bank-lef
	$(TOP_FLOW_MAKE) synth

# The flow tracks files, not settings, so a changed setting or hook rebuilds from the floorplan.
top-refresh:
	@if [ -n "$$(find flow/wcc_top flow/scripts sdc -newer $(TOP_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
		echo "top settings changed since the floorplan, rebuilding from there"; \
		$(TOP_FLOW_MAKE) clean_floorplan; \
	fi

top-floorplan: top-bank-lef top-refresh
	$(TOP_FLOW_MAKE) floorplan

top-place: top-bank-lef top-refresh
	$(TOP_FLOW_MAKE) place

# The clock and route stages take no refresh, so that a changed clock hook reruns only the tree once
# the flow's clean_cts target has removed it.
top-cts: top-bank-lef
	$(TOP_FLOW_MAKE) cts

# Resume the clock tree stage at its repair, from the balanced tree that the stage keeps as 4_1_balanced.odb
top-cts-resume: top-bank-lef
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/wcc_top/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_resume
	$(TOP_FLOW_MAKE) do-4_cts

top-global-route: top-bank-lef
	$(TOP_FLOW_MAKE) grt

# The detailed route runs on 8 threads, and its result repeats only at that count.
top-route: top-bank-lef
	$(TOP_FLOW_MAKE) NUM_CORES=8 route

top-final: top-bank-lef
	$(TOP_FLOW_MAKE) finish gds

# Swap threshold voltage flavours on the routed top (flow/scripts/vt_eco.tcl) and write its final views and
# GDS again, each time from the filled database as routed and the final report's extraction of it
top-vt-eco: top-bank-lef
	test -f $(TOP_RESULTS)/6_1_fill_routed.odb || cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_routed.odb
	test -f $(TOP_RESULTS)/6_1_fill_routed.spef || cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_1_fill_routed.spef
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_eco.tcl RUN_LOG_NAME_STEM=6_0_vt_eco \
	  VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_GUARD=40 VT_ECO_HOLD_FLOOR=15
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

# picture of the routed top with its signal wires
top-picture-routed:
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/doc/images/top_routed.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit -threads 4 flow/wcc_top/picture.tcl
	convert $(CURDIR)/doc/images/top_routed.png -resize 1600x -colors 16 PNG8:$(CURDIR)/doc/images/top_routed.png

# early sign-off on the placed top, which also judges the taps
top-early-placed:
	signoff run signoff/wcc_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/top_early_placed

check-floorplan-top:
	FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_CONFIG=$(TOP_CONFIG) \
		openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan: check-floorplan-top
