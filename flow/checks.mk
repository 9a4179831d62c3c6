# Own sign-off checks

FLOW_HOME ?= /opt/orfs/flow
CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_LEVEL ?= top
CHECK_SCRATCH ?= $(CHECK_ROOT)/build/checks/$(CHECK_LEVEL)

# databases by level, the routed ones in the work folders unless given
CHECK_BANK_WORK = $(or $(BANK_WORK),$(CHECK_ROOT)/build/wcc_bank)
CHECK_TOP_WORK = $(or $(TOP_WORK),$(CHECK_ROOT)/build/wcc_top)
BANK_CHECK_ODB ?= $(CHECK_BANK_WORK)/results/asap7/wcc_bank/base/6_final.odb
TOP_CHECK_ODB ?= $(CHECK_TOP_WORK)/results/asap7/wcc_top/base/6_final.odb
ifeq ($(CHECK_LEVEL),bank)
CHECK_DATABASE = $(BANK_CHECK_ODB)
CHECK_CONFIG = $(CHECK_ROOT)/flow/wcc_bank/config.mk
CHECK_FUNC_SDC = $(CHECK_ROOT)/sdc/wcc_bank_func.sdc
CHECK_SUB_LEVEL =
else ifeq ($(CHECK_LEVEL),top)
CHECK_DATABASE = $(TOP_CHECK_ODB)
CHECK_CONFIG = $(CHECK_ROOT)/flow/wcc_top/config.mk
CHECK_FUNC_SDC = $(CHECK_ROOT)/sdc/wcc_top_func.sdc
CHECK_SUB_LEVEL = $(BANK_CHECK_ODB)
else
$(error CHECK_LEVEL is bank or top, not $(CHECK_LEVEL))
endif

# A routed database is timed with the flow's extracted parasitics, any other with placement estimates.
CHECK_SPEF ?= $(if $(findstring 6_final.odb,$(CHECK_DATABASE)),$(CHECK_DATABASE:.odb=.spef))

# checks that apply to each level
CHECKS_bank = check-floorplan-db check-slvt check-cells check-scan-shift
CHECKS_top = check-floorplan-db check-slvt check-cells check-sensor check-warn-wire check-scan-shift check-scan-reset check-reset-x \
  check-apb-reset

# Run a check under a time limit, so that a hang, a crash or a missing tool fails it with a reason.
# $(1) name, $(2) seconds, $(3) command
check_run = status=0; timeout $(2) $(3) || status=$$?; \
  if [ $$status -eq 124 ]; then echo "CHECK FAIL $(1): timed out after $(2) s"; \
  elif [ $$status -eq 127 ]; then echo "CHECK FAIL $(1): tool not found"; \
  elif [ $$status -gt 1 ]; then echo "CHECK FAIL $(1): stopped with status $$status"; fi; \
  exit $$status

# Return one list of the flow's settings for the level, read from the flow itself.
check_setting = $$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECK_CONFIG) \
  $(if $(BANK_VIEWS),BANK_VIEWS=$(BANK_VIEWS)) print-$(1) | sed -n 's/^$(1): //p')

OPENROAD_CHECK = openroad -no_splash -exit -threads 4

.PHONY: checks check-floorplan-db check-slvt check-cells check-sensor check-warn-wire check-scan-shift check-scan-reset check-reset-x \
  check-apb-reset

checks:
	@failed=""; \
	for rule in $(CHECKS_$(CHECK_LEVEL)); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$rule CHECK_LEVEL=$(CHECK_LEVEL) || failed="$$failed $$rule"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAILED at $(CHECK_LEVEL):$$failed"; exit 1; fi; \
	echo "CHECKS PASSED at $(CHECK_LEVEL)"

# utilization, keep-outs, pin sides, macro orientation, channels, routing layers and chains
# The floorplan script ends on its own verdict, so the rule adds the common last line.
check-floorplan-db:
	@log=$$(mktemp); ( $(call check_run,floorplan,1800,env FLOORPLAN_ODB=$(CHECK_DATABASE) FLOORPLAN_CONFIG=$(CHECK_CONFIG) \
	  $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/check_floorplan.tcl) ) > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -ne 0 ]; then rm -f $$log; echo "CHECK FAIL floorplan: see the lines above"; exit 1; fi; \
	if grep -q '^FLOORPLAN CHECK OPEN' $$log; then echo "CHECK OPEN floorplan: each miss stands in signoff/pending"; \
	else echo "CHECK PASS floorplan"; fi; rm -f $$log

check-slvt:
	@$(call check_run,slvt,600,env CHECK_ODB=$(CHECK_DATABASE) $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/check_slvt.tcl)

check-cells:
	@$(call check_run,cells,600,env CHECK_ODB=$(CHECK_DATABASE) CHECK_BANK_ODB=$(CHECK_SUB_LEVEL) \
	  $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/check_cells.tcl)

check-sensor:
	@if [ "$(CHECK_LEVEL)" != top ]; then echo "CHECK FAIL sensor: the sensor is at the top, not at $(CHECK_LEVEL)"; exit 1; fi
	@$(call check_run,sensor,1800,env CHECK_ODB=$(CHECK_DATABASE) $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/check_sensor.tcl)

# sensor warning wire: its bound at the slow corner on the routed parasitics, and the first flop's distance
check-warn-wire:
	@if [ "$(CHECK_LEVEL)" != top ]; then echo "CHECK FAIL warn-wire: the sensor is at the top, not at $(CHECK_LEVEL)"; exit 1; fi
	@$(call check_run,warn-wire,1800,env CHECK_ODB=$(CHECK_DATABASE) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_FUNC_SDC) \
	  CHECK_LIBS="$(call check_setting,SLOW_LIB_FILES)" $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/check_warn_wire.tcl)

check-scan-shift:
	@$(call check_run,scan-shift,10800,env CHECK_ODB=$(CHECK_DATABASE) CHECK_BANK_ODB=$(CHECK_SUB_LEVEL) \
	  CHECK_WORK=$(CHECK_SCRATCH)/scan_shift FLOW_HOME=$(FLOW_HOME) $(CHECK_ROOT)/scripts/check_scan_shift.sh)

# scan_mode bypass of the core reset as the APB side sees it, on the final and the synthesized netlist
# The macros of the synthesized netlist get stubs from the flow's LEFs.
TOP_CHECK_SYNTH ?= $(CHECK_TOP_WORK)/results/asap7/wcc_top/base/1_2_yosys.v

check-scan-reset:
	@if [ "$(CHECK_LEVEL)" != top ]; then echo "CHECK FAIL scan-reset: the bench drives the top, not $(CHECK_LEVEL)"; exit 1; fi
	@$(call check_run,scan-reset,3600,env CHECK_ODB=$(CHECK_DATABASE) CHECK_SYNTH=$(TOP_CHECK_SYNTH) \
	  CHECK_BANK_ODB=$(CHECK_SUB_LEVEL) CHECK_LEFS="$(call check_setting,ADDITIONAL_LEFS)" \
	  CHECK_WORK=$(CHECK_SCRATCH)/scan_reset FLOW_HOME=$(FLOW_HOME) $(CHECK_ROOT)/scripts/check_scan_reset.sh)

check-reset-x:
	@$(call check_run,reset-x,900,env CHECK_ROOT=$(CHECK_ROOT) CHECK_WORK=$(CHECK_SCRATCH)/reset_x \
	  $(CHECK_ROOT)/scripts/check_reset_x.sh)

# rst_n reaches no apb_clk register but the reset synchronizers' and no APB output without a register between,
# checked on the synthesized top, where the registers keep their RTL names
TOP_CHECK_SYNTH_ODB ?= $(CHECK_TOP_WORK)/results/asap7/wcc_top/base/1_synth.odb

check-apb-reset:
	@if [ "$(CHECK_LEVEL)" != top ]; then echo "CHECK FAIL apb-reset: the APB port is at the top, not at $(CHECK_LEVEL)"; exit 1; fi
	@$(call check_run,apb-reset,600,env CHECK_ODB=$(TOP_CHECK_SYNTH_ODB) CHECK_LIBS="$(call check_setting,WC_NLDM_LIB_FILES)" \
	  $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/check_apb_reset.tcl)

# flat timing of the top with each bank's netlist and parasitics, a session for each corner and mode
FLAT_TOP_RESULTS ?= $(CHECK_TOP_WORK)/results/asap7/wcc_top/base
FLAT_BANK_RESULTS ?= $(CHECK_BANK_WORK)/results/asap7/wcc_bank/base
FLAT_OUT ?= $(CHECK_ROOT)/build/flat_timing
FLAT_TOP_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_BANK_ODB ?= $(FLAT_BANK_RESULTS)/6_final.odb
FLAT_BANK_SPEF ?= $(FLAT_BANK_RESULTS)/6_final.spef
FLAT_SRAMS = fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64
FLAT_SENSOR = $(CHECK_ROOT)/macros/power_fail_sensor/power_fail_sensor

# Return one of the top flow's settings, which hold the cell libraries of all three threshold voltages.
flat_setting = $$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECK_ROOT)/flow/wcc_top/config.mk \
  print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

.PHONY: flat-timing

# The SRAMs have a typical view only, which both corners take.
flat-timing:
	@set -o pipefail; \
	platform=$(call flat_setting,PLATFORM_DIR); \
	srams="$(foreach sram,$(FLAT_SRAMS),$$platform/lib/NLDM/$(sram).lib)"; \
	slow_libs="$(call flat_setting,WC_NLDM_LIB_FILES) $$srams $(FLAT_SENSOR)_SS.lib"; \
	fast_libs="$(call flat_setting,BC_NLDM_LIB_FILES) $$srams $(FLAT_SENSOR)_FF.lib"; \
	rm -rf $(FLAT_OUT)/wcc_top.v $(FLAT_OUT)/wcc_bank.v $(FLAT_OUT)/*_func $(FLAT_OUT)/*_shift $(FLAT_OUT)/*.log; \
	mkdir -p $(FLAT_OUT); \
	for database in $(FLAT_TOP_ODB) $(FLAT_BANK_ODB); do \
	  ( $(call check_run,flat-timing,900,env FLAT_OUT=$(FLAT_OUT) FLAT_ODB=$$database \
	    $(OPENROAD_CHECK) $(CHECK_ROOT)/scripts/flat_timing.tcl) ) || exit 1; \
	done; \
	failed=""; \
	for corner in slow fast; do \
	  libs=$$slow_libs; \
	  if [ $$corner = fast ]; then libs=$$fast_libs; fi; \
	  for mode in func shift; do \
	    ( $(call check_run,flat-timing,3600,env FLAT_OUT=$(FLAT_OUT) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" \
	      FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	      sta -no_init -no_splash -exit -threads 4 $(CHECK_ROOT)/scripts/flat_timing.tcl) ) 2>&1 \
	      | tee $(FLAT_OUT)/$${corner}_$$mode.log || failed="$$failed $${corner}_$$mode"; \
	  done; \
	done; \
	cat $(FLAT_OUT)/*_*/summary.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "CHECK FAIL flat-timing:$$failed"; exit 1; fi; \
	echo "CHECK PASS flat-timing"

# own checks of make signoff, keyed on the checks, the databases they read and the tools
CHECK_STAGE_INPUTS = $(CHECK_ROOT)/flow/checks.mk $(wildcard $(CHECK_ROOT)/scripts/check_*) \
  $(CHECK_ROOT)/scripts/scan_shift_prepare.tcl $(CHECK_ROOT)/rtl $(CHECK_ROOT)/tb $(CHECK_ROOT)/sdc $(CHECK_ROOT)/macros $(STAGE_FLOW)
KEYED_STAGES += checks-bank checks-top checks-flat
.PHONY: checks-bank checks-top checks-flat do-checks-bank do-checks-top

checks-%: STAGE_TOOLS = openroad iverilog

checks-bank: STAGE_KEYS = $(CHECK_BANK_WORK)/keys
checks-bank: STAGE_AFTER = bank-vt-eco
checks-bank: STAGE_INPUTS = $(CHECK_STAGE_INPUTS) $(CHECK_ROOT)/flow/wcc_bank/config.mk $(BANK_CHECK_ODB) \
  $(BANK_CHECK_ODB:.odb=.spef)
checks-bank:
	$(call stage,do-checks-bank)

do-checks-bank:
	$(MAKE) --no-print-directory checks CHECK_LEVEL=bank

checks-top: STAGE_KEYS = $(CHECK_TOP_WORK)/keys
checks-top: STAGE_AFTER = top-vt-eco
checks-top: STAGE_INPUTS = $(CHECK_STAGE_INPUTS) $(CHECK_ROOT)/flow/wcc_top/config.mk $(TOP_CHECK_ODB) \
  $(TOP_CHECK_ODB:.odb=.spef) $(TOP_CHECK_SYNTH) $(TOP_CHECK_SYNTH_ODB) $(BANK_CHECK_ODB) $(TOP_BANK_VIEWS)
checks-top:
	$(call stage,do-checks-top)

do-checks-top:
	$(MAKE) --no-print-directory checks CHECK_LEVEL=top

checks-flat: STAGE_TOOLS = openroad sta
checks-flat: STAGE_KEYS = $(CHECK_TOP_WORK)/keys
checks-flat: STAGE_AFTER = top-vt-eco
checks-flat: STAGE_INPUTS = $(CHECK_ROOT)/flow/checks.mk $(CHECK_ROOT)/scripts/flat_timing.tcl $(CHECK_ROOT)/sdc \
  $(CHECK_ROOT)/macros/power_fail_sensor $(CHECK_ROOT)/flow/wcc_top/config.mk $(STAGE_FLOW) \
  $(FLAT_TOP_ODB) $(FLAT_TOP_SPEF) $(FLAT_BANK_ODB) $(FLAT_BANK_SPEF)
checks-flat:
	$(call stage,flat-timing)
