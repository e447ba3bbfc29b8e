SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/seamark_tl.toml
BUILD  := build

.PHONY: all ci lint bench model signoff place early check-floorplan handoff clean

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module seamark_tl \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') models/*.v

bench:
	signoff run $(CONFIG) --only lock,design,bench

model:
	$(MAKE) -C model model

# PHYSICAL FLOW
include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB)

check-floorplan: place
	$(CHECK_FLOORPLAN)

# CONTINUOUS INTEGRATION
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB)
	$(CHECK_FLOORPLAN)

# SIGN-OFF
signoff:
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
