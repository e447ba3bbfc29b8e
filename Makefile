SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/seamark_tl.toml
BUILD  := build

.PHONY: all ci lint bench model signoff early clean sim sim-build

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
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# CONTINUOUS INTEGRATION
ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-place NUM_CORES=8
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# SIGN-OFF
signoff:
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff

# LOCAL SIMULATION
KIT_VERILOG := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
JSON_LIST = $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
SIM_DIR := $(BUILD)/sim
TEST ?= workload
SIM_JOBS ?= 4

sim-build:
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module seamark_tl_tb --Mdir $(SIM_DIR) -o bench \
	  $(call JSON_LIST,["bench"]["files"]) $(call JSON_LIST,["files"]) models/*.v $(addprefix -v ,$(KIT_VERILOG))

sim: sim-build
	$(SIM_DIR)/bench +test=$(TEST) +period_ns=1.0
