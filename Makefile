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

# OWN CHECKS
CHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
CHECK_DB      ?= $(FLOW_RESULTS)/3_place.odb
CHECK_SEED    ?= 1
CHECK_DIR     := $(BUILD)/checks
OPENROAD_RUN  := openroad -no_init -no_splash -exit

.PHONY: check-occ check-x check-slvt check-selftest

check-occ:
	scripts/occ_pulses --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/occ_pulses --seed $(CHECK_SEED)

check-x:
	scripts/four_state --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/four_state --seed $(CHECK_SEED)

check-slvt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/cell_share.tcl

# A case passes when its command exits non-zero and its log holds the pattern.
# $(1) case, $(2) command, $(3) pattern
define expect_failure
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq '$(3)' $(CHECK_DIR)/$(1).log; then \
	  echo "$(1): failed as expected"; \
	else \
	  echo "$(1): did not fail as expected (exit $$status), see $(CHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

check-selftest:
	@mkdir -p $(CHECK_DIR)
	$(call expect_failure,occ_one_pulse,scripts/occ_pulses --netlist tests/cases/occ_one_pulse.v --work $(CHECK_DIR)/occ_one_pulse,^FAIL lnk window 1: 1 lnk pulses)
	$(call expect_failure,occ_and_gate,scripts/occ_pulses --netlist tests/cases/occ_and_gate.v --work $(CHECK_DIR)/occ_and_gate,^FAIL directed: lnk 0 runts.*fab [1-9])
	$(call expect_failure,occ_stray_line,scripts/occ_pulses --netlist tests/cases/occ_stray_line.v --work $(CHECK_DIR)/occ_stray_line,unexpected simulator line: netlist loaded)
	$(call expect_failure,occ_no_controller,scripts/occ_pulses --netlist tests/cases/x_bvalid_no_reset.v --work $(CHECK_DIR)/occ_no_controller,expected one test mux of u_occ_lnk)
	$(call expect_failure,occ_no_netlist,scripts/occ_pulses --netlist $(CHECK_DIR)/none.v --work $(CHECK_DIR)/occ_no_netlist,no netlist at)
	$(call expect_failure,x_bvalid_no_reset,scripts/four_state --netlist tests/cases/x_bvalid_no_reset.v --work $(CHECK_DIR)/x_bvalid_no_reset,^INFO all resets: tgt_bvalid unknown in every sample)
	$(call expect_failure,x_no_netlist,scripts/four_state --netlist $(CHECK_DIR)/none.v --work $(CHECK_DIR)/x_no_netlist,no netlist at)
	$(call expect_failure,slvt_heavy,CHECK_DB=$(CHECK_DIR)/slvt_heavy.odb $(OPENROAD_RUN) tests/cases/slvt_heavy_db.tcl && \
	  CHECK_DB=$(CHECK_DIR)/slvt_heavy.odb $(OPENROAD_RUN) scripts/cell_share.tcl,SLVT share 60.0% is above 35%)
	$(call expect_failure,slvt_no_db,CHECK_DB=$(CHECK_DIR)/none.odb $(OPENROAD_RUN) scripts/cell_share.tcl,no database at)
