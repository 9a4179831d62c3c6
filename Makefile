# Write-combining cache build

SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all bench bench-bank model ci early check-floorplan clean

all: bank-place top-place

-include flow/bank.mk
-include flow/top.mk
-include flow/checks.mk

# testbench and sign-off front end
bench:
	signoff run signoff/wcc_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-bank:
	signoff run signoff/wcc_bank.toml --only lock,design,bench --out build/signoff/bench_bank

# protocol models, outside CI
model:
	bash model/murphi/run.sh

ci:
	bash .ci/run

clean:
	rm -rf build/*

# placed-database paths
BANK_RESULTS := build/wcc_bank/results/asap7/wcc_bank/base
TOP_SYNTH_NETLIST := build/wcc_top/results/asap7/wcc_top/base/1_2_yosys.v

.PHONY: bank-place-gp bank-early top-early mutants

# bank through global placement, as CI runs it
bank-place-gp:
	$(BANK_MAKE) $(BANK_WORK)/results/asap7/wcc_bank/base/3_3_place_gp.odb

# constraints and taps before routing
bank-early:
	signoff run signoff/wcc_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb --out build/signoff/bank_early

top-early:
	signoff run signoff/wcc_top.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/top_early

mutants:
	signoff run signoff/wcc_top.toml --only mutants -j 6 --out build/signoff/mutants_top
	signoff run signoff/wcc_bank.toml --only mutants -j 6 --out build/signoff/mutants_bank

# floorplan and scan targets of the placed bank
.PHONY: check-floorplan-bank
check-floorplan-bank:
	FLOORPLAN_ODB=$(BANK_RESULTS)/3_3_place_gp.odb FLOORPLAN_CONFIG=flow/wcc_bank/config.mk \
	  openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# bank views from the placed database, for the top's synthesis and early checks before the bank is routed
# Each corner is written in a session of its own, so that the fast view keeps the fast clock-to-output.
.PHONY: bank-views-placed
bank-views-placed:
	$(BANK_MAKE) ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow do-generate_abstract
	$(BANK_MAKE) ABSTRACT_SOURCE=3_3_place_gp CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	$(BANK_MAKE) ABSTRACT_SOURCE=3_3_place_gp CORNERS=fast do-generate_abstract
	mkdir -p build/views
	cp $(BANK_RESULTS)/wcc_bank.lef build/views/wcc_bank.lef
	cp $(BANK_RESULTS)/wcc_bank_slow.lib build/views/wcc_bank_SS.lib
	cp $(BANK_RESULTS)/wcc_bank_typical.lib build/views/wcc_bank_TT.lib
	cp $(BANK_RESULTS)/wcc_bank_fast.lib build/views/wcc_bank_FF.lib

# every level from a clean checkout: layouts, the bank's routed views, sign-off in both modes, then the own checks
.PHONY: signoff
signoff:
	$(MAKE) bank-place bank-cts bank-route bank-final bank-vt-eco bank-views
	$(MAKE) top-place top-cts top-global-route top-route top-final top-vt-eco
	signoff run signoff/wcc_bank.toml --out build/signoff/wcc_bank
	signoff run signoff/wcc_top.toml --out build/signoff/wcc_top
	$(MAKE) checks CHECK_LEVEL=bank
	$(MAKE) checks CHECK_LEVEL=top
