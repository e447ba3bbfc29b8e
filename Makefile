SHELL := /bin/bash
export TMPDIR ?= /tmp

CONFIG := signoff/seamark_tl.toml
BUILD  := build

.PHONY: all ci lint bench model signoff early clean sim sim-build proposal-sim picture

all: place

# RTL AND BENCH
lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module seamark_tl \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') models/*.v \
	  $(addprefix -v ,$(KIT_VERILOG))

bench:
	signoff run $(CONFIG) --only lock,design,bench

model:
	$(MAKE) -C model model

# PHYSICAL FLOW
include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# LAYOUT PICTURE
# Cells coloured by unit, macros, clock controllers and the notch, without
# the supply straps
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE    ?= $(BUILD)/floorplan.png
PYTHON_EXE ?= python3

picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DB) $(PICTURE)

# CONTINUOUS INTEGRATION
# The function checks and the flow to placement run side by side; the
# early sign-off then reads the placed database.
.PHONY: ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) --no-print-directory -j1 ci-place NUM_CORES=8

# SIGN-OFF
# From a clean checkout: the flow to GDS, sign-off, then our own checks on
# the final database and netlist. Every step runs even after a failure, so
# that all results show, and the target fails if any step did.
SIGNOFF_SPEF := $(BUILD)/signoff/seamark_tl/parasitics
SIGNOFF_CHECK_ARGS = CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v CHECK_DB=$(FLOW_RESULTS)/6_final.odb \
  CHECK_CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_SPEF_SLOW=$(SIGNOFF_SPEF)/SS.spef CHECK_SPEF_FAST=$(SIGNOFF_SPEF)/FF.spef

SIGNOFF_ARGS ?=

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory finish || failed="finish"; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_ARGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: finish, sign-off and $(words $(OWN_CHECKS)) own checks passed"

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

# SIM_EXTRA adds bench files outside the bench's list, and SIM_ARGS passes
# plusargs such as +seed=2 to the run.
SIM_EXTRA ?=
SIM_ARGS  ?=

sim-build:
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module seamark_tl_tb --Mdir $(SIM_DIR) -o bench \
	  $(call JSON_LIST,["bench"]["files"]) $(SIM_EXTRA) $(call JSON_LIST,["files"]) models/*.v $(addprefix -v ,$(KIT_VERILOG))

sim: sim-build
	$(SIM_DIR)/bench +test=$(TEST) +period_ns=1.0 $(SIM_ARGS)

# PROPOSALS
# The fourth proposal for the two-peer rate is a patch over the frozen RTL
# and testbench, kept out of the design until it is taken. This target
# applies it to a copy of the tree and runs one test there, for example
# make proposal-sim TEST=overlap PROPOSAL_ARGS=+seed=2
PROPOSAL_DIR  := $(BUILD)/proposal
PROPOSAL_ARGS ?=

proposal-sim:
	rm -rf $(PROPOSAL_DIR) && mkdir -p $(PROPOSAL_DIR)
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(PROPOSAL_DIR)
	cd $(PROPOSAL_DIR) && patch -p1 --quiet --forward < $(CURDIR)/proposals/fourth_rate.patch && mkdir -p build
	$(MAKE) --no-print-directory -C $(PROPOSAL_DIR) sim TEST=$(TEST) SIM_EXTRA=tb/tl_probe.sv SIM_ARGS="$(PROPOSAL_ARGS)"

# OWN CHECKS
# Run by 'make signoff' on the final database, in this order
OWN_CHECKS := check-occ check-x check-scan check-scan-select check-clocks check-slvt check-floorplan

CHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
CHECK_DB      ?= $(FLOW_RESULTS)/3_place.odb
CHECK_SEED    ?= 1
CHECK_DIR     := $(BUILD)/checks
OPENROAD_RUN  := openroad -no_init -no_splash -exit

# ORFS writes 6_final.v in its final report. For the placed netlist give
# CHECK_SCAN_NETLIST=build/checks/3_place.v, which the rule below writes.
CHECK_SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: check-occ check-x check-scan check-scan-select check-slvt check-clocks check-selftest

check-occ:
	scripts/occ_pulses --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/occ_pulses --seed $(CHECK_SEED)

check-x:
	scripts/four_state --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/four_state --seed $(CHECK_SEED)

check-scan: $(filter $(CHECK_DIR)/3_place.v,$(CHECK_SCAN_NETLIST))
	scripts/scan_shift --netlist $(CHECK_SCAN_NETLIST) --work $(CHECK_DIR)/scan_shift --seed $(CHECK_SEED)

$(CHECK_DIR)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(CHECK_DIR)
	echo 'read_db $<; write_verilog $@' > $(CHECK_DIR)/write_place.tcl
	$(OPENROAD_RUN) $(CHECK_DIR)/write_place.tcl

# The proof behind the shift-mode hold exception at scan flops' D pins
# (constraints/shift.sdc): with SE = 1 no scan flop cell of the flow's
# views at either corner takes D.
check-scan-select:
	scripts/scan_select $(foreach lib,$(FLOW_LIBS_slow) $(FLOW_LIBS_fast),$(if $(findstring _SEQ_,$(lib)),$(lib)))

check-slvt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/cell_share.tcl

# One openroad session for each mode and corner. SPEF files, where given,
# replace the placement estimate.
CHECK_CLOCK_DB   ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF_SLOW  ?=
CHECK_SPEF_FAST  ?=
CHECK_CLOCK_TIME ?= 1800

check-clocks:
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLOW_LIBS_slow)"; spef="$(CHECK_SPEF_SLOW)"; \
	  else libs="$(FLOW_LIBS_fast)"; spef="$(CHECK_SPEF_FAST)"; fi; \
	  for mode in func shift capture; do \
	    log=$(CHECK_DIR)/clocks/$$mode.$$corner.log; \
	    CHECK_DB=$(CHECK_CLOCK_DB) CHECK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" \
	      timeout $(CHECK_CLOCK_TIME) $(OPENROAD_RUN) scripts/clock_skew.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep '^clock_skew:' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^clock_skew: pass' $$log; then \
	      status=1; \
	      grep -q '^clock_skew: FAIL' $$log || echo "clock_skew: FAIL $$mode at $$corner ended with exit $$code and no verdict, see $$log"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# A scan case is the small netlist of tests/cases/scan_chains.v with one
# edit. $(1) case, $(2) sed script
scan_case = sed $(2) tests/cases/scan_chains.v > $(CHECK_DIR)/$(1).v && \
  scripts/scan_shift --netlist $(CHECK_DIR)/$(1).v --work $(CHECK_DIR)/$(1)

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

# A views case is the small set of views in tests/cases/views with the edit
# VIEWS_EDIT_<case>, made in the case's folder, checked for the views named
# besides the netlist. $(1) case, $(2) views
views_case = rm -rf $(CHECK_DIR)/$(1) && cp -r tests/cases/views $(CHECK_DIR)/$(1) && \
  (cd $(CHECK_DIR)/$(1) && mv seamark_tl.gds.txt seamark_tl.gds $(if $(VIEWS_EDIT_$(1)),&& $(VIEWS_EDIT_$(1)))) && \
  $(PYTHON_EXE) scripts/views_check.py $(CHECK_DIR)/$(1) --modes func --corners slow --only "$(2)" \
  --notes $(CHECK_DIR)/$(1)/notes.rst $(if $(filter lef,$(2)),--tech-lef $(call orfs_value,TECH_LEF)) \
  $(if $(filter liberty sdc spef,$(2)),--libs "slow=$(FLOW_LIBS_slow)")

VIEWS_EDIT_views_lef_notch_pin = sed -i 's/RECT  200 115.56 200.024 115.76/RECT  200 100 200.024 100.2/' seamark_tl.lef
VIEWS_EDIT_views_lef_notch_open = sed -i '/LAYER M3 ;/,+1d' seamark_tl.lef
VIEWS_EDIT_views_lef_bloated = sed -i 's/RECT  151.2 0 302.4 115.56 ;/RECT  0 0 302.4 231.12 ;/' seamark_tl.lef
VIEWS_EDIT_views_lef_size = sed -i 's/SIZE 302.4 BY 231.12/SIZE 302.4 BY 240/' seamark_tl.lef
VIEWS_EDIT_views_lef_side = sed -i 's/RECT  0 60 0.2 60.024/RECT  0 130 0.2 130.024/' seamark_tl.lef
VIEWS_EDIT_views_lef_pin_missing = sed -i '/PIN tgt_awready/,/END tgt_awready/d' seamark_tl.lef
VIEWS_EDIT_views_lef_unreadable = rm seamark_tl.lef
VIEWS_EDIT_views_gds_notch_shape = sed -i 's/^XY 40000: 40000/XY 800000: 200000/' seamark_tl.gds
VIEWS_EDIT_views_gds_size = sed -i 's/^XY 40000: 40000/XY 40000: 930000/' seamark_tl.gds
VIEWS_EDIT_views_gds_unreadable = echo layout > seamark_tl.gds
views_gds_drop = mv seamark_tl.gds merged.gds && $(PYTHON_EXE) $(CURDIR)/flow/views_gds.py merged.gds seamark_tl.gds $(1) \
  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_BLOCKAGE = sed -i '/^STRNAME seamark_tl/a BOUNDARY\nLAYER 31\nDATATYPE 0\nXY 604800: 0\n604800: 462240\n1209600: 462240\n1209600: 0\n604800: 0\nENDEL' seamark_tl.gds
VIEWS_EDIT_views_gds_blockage = $(VIEWS_BLOCKAGE) && $(call views_gds_drop,31/0)
VIEWS_EDIT_views_gds_blockage_kept = $(VIEWS_BLOCKAGE)
VIEWS_EDIT_views_gds_drop_mask = $(VIEWS_BLOCKAGE) && $(call views_gds_drop,19/0)
VIEWS_EDIT_views_gds_drop_missing = $(call views_gds_drop,31/0)
VIEWS_EDIT_views_liberty_pin_removed = sed -i '/pin("lnk_tx_valid")/,/^    }/d' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_direction = sed -i '/pin("tgt_awready")/,/direction/s/output/input/' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_clock = sed -i '/pin("clk_ring")/,/^    }/{/clock : true/d}; s/related_pin : "clk_ring"/related_pin : "clk_scan"/' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_no_setup = sed -i '/pin("lnk_rx_valid")/,/^    }/{/setup_rising/d}' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_no_output_arc = sed -i '/pin("tgt_awready")/,/^    }/{/rising_edge/d}' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_unreadable = sed -i '$$d' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_supply_pin = sed -i '/pg_pin("VDD")/,/^    }/{/voltage_name\|pg_type/d; s/pg_pin("VDD") {/pin("VDD") { direction : input;/}' seamark_tl.slow.lib
VIEWS_EDIT_views_liberty_voltage = sed -i 's/voltage_map (VDD, 0.63)/voltage_map (VDD, 0.7)/' seamark_tl.slow.lib
VIEWS_EDIT_views_notes_unparsed = sed -i '/^     - 1$$/d' notes.rst
VIEWS_EDIT_views_notes_unknown_port = sed -i 's/``ini_rid\[0\]``/``ini_rid[1]``/' notes.rst
VIEWS_EDIT_views_notes_missing_row = sed -i '/``ini_rid\[0\]``/,+2d' notes.rst
VIEWS_EDIT_views_notes_stale = sed -i 's/^   \* - ``ini_rid\[0\]``/   * - ``tgt_awready``\n     - 0\n     - stale\n&/' notes.rst
VIEWS_EDIT_views_notes_value = sed -i '/``ini_arburst/{n;s/- 1/- 2/}' notes.rst
VIEWS_EDIT_views_sdc_clock = sed -i '/-name clk_ring/d' seamark_tl.func.sdc
VIEWS_EDIT_views_sdc_unknown_pin = sed -i 's|lnk_flop/CLK|lnk_flop/CK|' seamark_tl.func.sdc
VIEWS_EDIT_views_spef_missing_net = sed -i '/^\*D_NET rx_valid/,/^\*END/d' seamark_tl.slow.spef
VIEWS_EDIT_views_spef_unknown_net = sed -i 's/^\*D_NET rx_valid/*D_NET rx_ready/' seamark_tl.slow.spef
VIEWS_EDIT_views_netlist_pg = sed -i '/inout VSS;/d' seamark_tl.pg.v
VIEWS_EDIT_views_netlist_unknown_cell = sed -i 's/AND2x2_ASAP7_75t_R/AND2x9_ASAP7_75t_R/' seamark_tl.v
VIEWS_EDIT_views_netlist_missing = rm seamark_tl.v

# A floorplan scan case is the placed database with the edit SCAN_EDIT of
# tests/cases/scan_db.tcl, checked beside the floorplan database that it
# came from. $(1) edit
SCAN_DB_DIR  := $(CHECK_DIR)/scan_db
scan_db_case = mkdir -p $(SCAN_DB_DIR) && ln -sf $(abspath $(dir $(CHECK_DB)))/2_1_floorplan.odb $(SCAN_DB_DIR)/ && \
  PLACED_DB=$(CHECK_DB) SCAN_EDIT=$(1) CHECK_DB=$(SCAN_DB_DIR)/3_place.odb $(OPENROAD_RUN) tests/cases/scan_db.tcl && \
  FLOW_CONFIG=$(FLOW_CONFIG) FLOW_DB=$(SCAN_DB_DIR)/3_place.odb $(FLOW_CHECK)

# One session of the clock check, for the cases that stop before timing
CLOCK_CASE = CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_LIBS="$(FLOW_LIBS_slow)"

check-selftest:
	@mkdir -p $(CHECK_DIR)
	$(call expect_failure,occ_one_pulse,scripts/occ_pulses --netlist tests/cases/occ_one_pulse.v --work $(CHECK_DIR)/occ_one_pulse,^FAIL lnk window 1: 1 lnk pulses)
	$(call expect_failure,occ_and_gate,scripts/occ_pulses --netlist tests/cases/occ_and_gate.v --work $(CHECK_DIR)/occ_and_gate,^FAIL directed: lnk 0 runts.*fab [1-9])
	$(call expect_failure,occ_stray_line,scripts/occ_pulses --netlist tests/cases/occ_stray_line.v --work $(CHECK_DIR)/occ_stray_line,unexpected simulator line: netlist loaded)
	$(call expect_failure,occ_no_controller,scripts/occ_pulses --netlist tests/cases/x_bvalid_no_reset.v --work $(CHECK_DIR)/occ_no_controller,expected one test mux of u_occ_lnk)
	$(call expect_failure,occ_no_netlist,scripts/occ_pulses --netlist $(CHECK_DIR)/none.v --work $(CHECK_DIR)/occ_no_netlist,no netlist at)
	$(call expect_failure,x_bvalid_no_reset,scripts/four_state --netlist tests/cases/x_bvalid_no_reset.v --work $(CHECK_DIR)/x_bvalid_no_reset,^INFO all resets: tgt_bvalid unknown in every sample)
	$(call expect_failure,x_no_netlist,scripts/four_state --netlist $(CHECK_DIR)/none.v --work $(CHECK_DIR)/x_no_netlist,no netlist at)
	@scripts/scan_shift --netlist tests/cases/scan_chains.v --work $(CHECK_DIR)/scan_chains \
	  > $(CHECK_DIR)/scan_chains.log 2>&1 && echo "scan_chains: passed as expected" || \
	  { echo "scan_chains: did not pass, see $(CHECK_DIR)/scan_chains.log"; exit 1; }
	$(call expect_failure,scan_broken,$(call scan_case,scan_broken,'/c8_2/s/SI(q8_1)/SI(zero)/'),^FAIL chain 8: c8_1 drives no scan input)
	$(call expect_failure,scan_swapped,$(call scan_case,scan_swapped,'s/SI(q11_0)/SI(swap)/; s/SI(q11_1)/SI(q11_0)/; s/SI(swap)/SI(q11_1)/'),^FAIL 1 of 31 scan flops are on no chain)
	$(call expect_failure,scan_inverter,$(call scan_case,scan_inverter,'s/SI(n4_1)/SI(n4_0)/'),^FAIL chain 4: an odd number of inverters)
	$(call expect_failure,scan_gate_closed,$(call scan_case,scan_gate_closed,'/u_gate/s/SE(scan_en_buf)/SE(zero)/'),^FAIL chain 2: 3 flops. 196 of 196 bits wrong)
	$(call expect_failure,scan_select_low,$(call scan_case,scan_select_low,'/c2_2/s/SE(scan_en)/SE(zero)/'),^FAIL chain 2: 3 flops. 196 of 196 bits wrong \(196 unknown\))
	$(call expect_failure,scan_gate_enabled,$(call scan_case,scan_gate_enabled,'/u_gate/s/SE(scan_en_buf)/SE(zero)/; /u_gate/s/ENA(zero)/ENA(test_mode)/'),^FAIL chain 1: 2 flops. 197 of 197 bits wrong \(197 unknown\))
	$(call expect_failure,scan_unknown_cell,$(call scan_case,scan_unknown_cell,'s/AND2x2_ASAP7_75t_R d2_gate/AND2x9_ASAP7_75t_R d2_gate/'),^scan_shift: FAIL no cell model for AND2x9_ASAP7_75t_R. used by d2_gate)
	$(call expect_failure,scan_fifteen,$(call scan_case,scan_fifteen,'s/\[15:0\] scan_in/[14:0] scan_in/'),expected 16 chains)
	$(call expect_failure,scan_stray_line,$(call scan_case,scan_stray_line,'s/^endmodule/initial $$display("netlist loaded");\nendmodule/'),unexpected simulator line: netlist loaded)
	$(call expect_failure,scan_no_netlist,scripts/scan_shift --netlist $(CHECK_DIR)/none.v --work $(CHECK_DIR)/scan_no_netlist,no netlist at)
	$(call expect_failure,scan_select_swapped,scripts/scan_select tests/cases/scan_select_swapped.lib,^FAIL .*SWAPPEDSCAN: next state .* follows D with SE = 1)
	$(call expect_failure,scan_select_no_lib,scripts/scan_select $(CHECK_DIR)/none.lib,^FAIL scan_select: cannot read)
	$(call expect_failure,slvt_heavy,CHECK_DB=$(CHECK_DIR)/slvt_heavy.odb $(OPENROAD_RUN) tests/cases/slvt_heavy_db.tcl && \
	  CHECK_DB=$(CHECK_DIR)/slvt_heavy.odb $(OPENROAD_RUN) scripts/cell_share.tcl,SLVT share 60.0% is above 35%)
	$(call expect_failure,slvt_no_db,CHECK_DB=$(CHECK_DIR)/none.odb $(OPENROAD_RUN) scripts/cell_share.tcl,no database at)
	$(call expect_failure,clocks_no_db,$(MAKE) --no-print-directory check-clocks CHECK_DIR=$(CHECK_DIR)/clocks_no_db CHECK_CLOCK_DB=$(CHECK_DIR)/none.odb,^clock_skew: FAIL no database at)
	$(call expect_failure,clocks_no_tree,$(CLOCK_CASE) CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/clock_skew.tcl,^clock_skew: FAIL clk_lnk: [0-9]+ of [0-9]+ register clock pins have no clock buffer)
	$(call expect_failure,clocks_no_mode,$(CLOCK_CASE) CLOCK_MODE=scan CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/clock_skew.tcl,^clock_skew: FAIL no constraints for mode scan)
	$(call expect_failure,clocks_no_registers,CHECK_DB=$(CHECK_DIR)/clock_no_fab.odb CLOCK_NO_FAB=1 $(OPENROAD_RUN) tests/cases/clock_chain_db.tcl && \
	  $(CLOCK_CASE) CHECK_DB=$(CHECK_DIR)/clock_no_fab.odb $(OPENROAD_RUN) scripts/clock_skew.tcl,^clock_skew: FAIL no registers found on clk_fab_tree)
	$(call expect_failure,clocks_long_chain,CHECK_DB=$(CHECK_DIR)/clock_chain.odb CLOCK_CHAIN=12 $(OPENROAD_RUN) tests/cases/clock_chain_db.tcl && \
	  $(MAKE) --no-print-directory check-clocks CHECK_DIR=$(CHECK_DIR)/clocks_long_chain CHECK_CLOCK_DB=$(CHECK_DIR)/clock_chain.odb,^clock_skew: FAIL clk_lnk on clk_scan in shift at fast: skew [0-9.]+ ps is above 80 ps)
	@{ $(call scan_db_case,none); } > $(CHECK_DIR)/scan_db_good.log 2>&1 && echo "scan_db_good: passed as expected" || \
	  { echo "scan_db_good: did not pass, see $(CHECK_DIR)/scan_db_good.log"; exit 1; }
	$(call expect_failure,scan_db_no_flops,$(call scan_db_case,no_flops),^FAIL no scan flops .SDF.. in the placed database)
	$(call expect_failure,scan_db_open,$(call scan_db_case,open),^FAIL scan: chain [0-9]+ is open after )
	$(call expect_failure,scan_db_cross,$(call scan_db_case,cross),^FAIL scan: chain [0-9]+ crosses clock domains: [0-9]+ on clk_lnk .*1 on clk_fab)
	@rm -f $(SCAN_DB_DIR)/3_place.odb
	@{ $(call views_case,views_small,lef gds liberty sdc spef); } > $(CHECK_DIR)/views_small.log 2>&1 && echo "views_small: passed as expected" || \
	  { echo "views_small: did not pass, see $(CHECK_DIR)/views_small.log"; exit 1; }
	$(call expect_failure,views_lef_notch_pin,$(call views_case,views_lef_notch_pin,lef),^FAIL lef: notch holds 2 pin shapes or labels: lnk_tx_valid on M5.PIN)
	$(call expect_failure,views_lef_notch_open,$(call views_case,views_lef_notch_open,lef),^FAIL lef: notch not wholly obstructed on M3$$)
	$(call expect_failure,views_lef_bloated,$(call views_case,views_lef_bloated,lef),^FAIL lef: obstruction covers the whole macro on M1. M2. M3)
	$(call expect_failure,views_lef_size,$(call views_case,views_lef_size,lef),^FAIL lef: macro size 302.400 x 240.000 um)
	$(call expect_failure,views_lef_side,$(call views_case,views_lef_side,lef),^FAIL lef: 1 pin outside the edge and stretch of the group: ring_out_valid at .0.000 130.000)
	$(call expect_failure,views_lef_pin_missing,$(call views_case,views_lef_pin_missing,lef),^FAIL lef: 1 netlist port without a pin: tgt_awready$$)
	$(call expect_failure,views_lef_unreadable,$(call views_case,views_lef_unreadable,lef),^FAIL lef: cannot read)
	$(call expect_failure,views_gds_notch_shape,$(call views_case,views_gds_notch_shape,gds),^FAIL gds: notch holds shapes on 1 layer: 19/0 .0.27 um2)
	$(call expect_failure,views_gds_size,$(call views_case,views_gds_size,gds),^FAIL gds: top cell spans .0.000. 0.000. to .302.400. 232.770.)
	$(call expect_failure,views_gds_unreadable,$(call views_case,views_gds_unreadable,gds),^FAIL gds: cannot read)
	@{ $(call views_case,views_gds_blockage,gds); } > $(CHECK_DIR)/views_gds_blockage.log 2>&1 && echo "views_gds_blockage: passed as expected" || \
	  { echo "views_gds_blockage: did not pass, see $(CHECK_DIR)/views_gds_blockage.log"; exit 1; }
	$(call expect_failure,views_gds_blockage_kept,$(call views_case,views_gds_blockage_kept,gds),^FAIL gds: notch holds shapes on 1 layer: 31/0 .17.472.67 um2)
	$(call expect_failure,views_gds_drop_mask,$(call views_case,views_gds_drop_mask,gds),^views: 19/0 is a layer of the map in)
	$(call expect_failure,views_gds_drop_missing,$(call views_case,views_gds_drop_missing,gds),^views: merged.gds holds no layer 31/0)
	$(call expect_failure,views_liberty_pin_removed,$(call views_case,views_liberty_pin_removed,liberty),^FAIL liberty slow: 1 netlist port missing from the model: lnk_tx_valid$$)
	$(call expect_failure,views_liberty_direction,$(call views_case,views_liberty_direction,liberty),^FAIL liberty slow: 1 pin with another direction than in the netlist: tgt_awready input$$)
	$(call expect_failure,views_liberty_clock,$(call views_case,views_liberty_clock,liberty),^FAIL liberty slow: clock clk_ring has no clock attribute and relates no arc)
	$(call expect_failure,views_liberty_no_setup,$(call views_case,views_liberty_no_setup,liberty),^FAIL liberty slow: 1 input without setup arcs to a clock.*: lnk_rx_valid$$)
	$(call expect_failure,views_liberty_no_output_arc,$(call views_case,views_liberty_no_output_arc,liberty),^FAIL liberty slow: 1 output without clock-to-output arcs to a clock.*: tgt_awready$$)
	$(call expect_failure,views_liberty_unreadable,$(call views_case,views_liberty_unreadable,liberty),^FAIL liberty slow: cannot read)
	$(call expect_failure,views_liberty_supply_pin,$(call views_case,views_liberty_supply_pin,liberty),^FAIL liberty slow: supplies VDD declared as signal pins .input.. not as pg_pin$$)
	$(call expect_failure,views_liberty_voltage,$(call views_case,views_liberty_voltage,liberty),^FAIL liberty slow: pg_pin VDD at 0.7 V. the cell libraries of the corner give 0.63 V$$)
	$(call expect_failure,views_notes_unparsed,$(call views_case,views_notes_unparsed,liberty),^FAIL notes: cannot parse the table Constant and unused ports in .*row .* has 2 cells)
	$(call expect_failure,views_notes_unknown_port,$(call views_case,views_notes_unknown_port,liberty),^FAIL notes: Constant and unused ports names 1 port that the block does not have: ini_rid.1.$$)
	$(call expect_failure,views_notes_missing_row,$(call views_case,views_notes_missing_row,liberty),^FAIL liberty slow: 1 input without setup and hold arcs to a clock. unused in the netlist: ini_rid.0.$$)
	$(call expect_failure,views_notes_stale,$(call views_case,views_notes_stale,liberty),^FAIL liberty slow: 1 port of Constant and unused ports with timing arcs: tgt_awready$$)
	$(call expect_failure,views_notes_value,$(call views_case,views_notes_value,liberty),^FAIL notes: 2 outputs tied otherwise in the netlist than Constant and unused ports gives: ini_arburst.0. 0 .netlist 1.. ini_arburst.1. 1 .netlist 0.$$)
	$(call expect_failure,views_sdc_clock,$(call views_case,views_sdc_clock,sdc),^FAIL sdc func: clock clk_ring of the func constraints is not defined)
	$(call expect_failure,views_sdc_unknown_pin,$(call views_case,views_sdc_unknown_pin,sdc),^FAIL sdc func: [0-9]+ messages? while reading: Warning)
	$(call expect_failure,views_spef_missing_net,$(call views_case,views_spef_missing_net,spef),^FAIL spef slow: 1 driver without parasitics on nets with loads: rx_gate/Y$$)
	$(call expect_failure,views_spef_unknown_net,$(call views_case,views_spef_unknown_net,spef),^FAIL spef slow: [0-9]+ messages? while reading: Warning)
	$(call expect_failure,views_netlist_pg,$(call views_case,views_netlist_pg,),^FAIL netlist: seamark_tl.pg.v ports differ)
	$(call expect_failure,views_netlist_unknown_cell,$(call views_case,views_netlist_unknown_cell,sdc),^FAIL (netlist|sdc func): .*(link|AND2x9))
	$(call expect_failure,views_netlist_missing,$(call views_case,views_netlist_missing,),^FAIL netlist: cannot read)
