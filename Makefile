# Write-combining cache build

SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all bench bench-bank model ci early check-floorplan clean

all: bank-place top-place

-include flow/bank.mk
-include flow/top.mk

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
