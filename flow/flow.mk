SEAMARK_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(SEAMARK_ROOT)/build/flow
FLOW_SDC     ?= $(SEAMARK_ROOT)/constraints/flow.sdc
FLOW_RTL     ?= $(sort $(wildcard $(SEAMARK_ROOT)/rtl/*.v))
FLOW_CONFIG  := $(SEAMARK_ROOT)/flow/config.mk
NUM_CORES    ?= 4
FLOW_ARGS    ?=
ATOMIC_LANES ?= 4

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/seamark_tl/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps

# The platform assigns DONT_USE_CELLS after the design config is read, so
# the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(NUM_CORES) ATOMIC_LANES=$(ATOMIC_LANES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

# Settings of one or more stages, by the capital headings of config.mk
config_section = awk 'BEGIN { keep = 1 } /^\# [A-Z]+$$/ { keep = ($$2 ~ /^($(1))$$/) } !/^\#/ && keep' $(FLOW_CONFIG)

FLOW_SYNTH_INPUTS = cat $(FLOW_RTL) $(FLOW_SDC) $(SEAMARK_ROOT)/flow/synth.tcl; \
  $(call config_section,DESIGN|SYNTHESIS); echo $(ATOMIC_LANES) "$(FLOW_DONT_USE)"
FLOW_FLOORPLAN_INPUTS = cat $(FLOW_STAMPS)/synth $(addprefix $(SEAMARK_ROOT)/flow/,floorplan.tcl pins.tcl macros.tcl pdn.tcl controllers.tcl scan_swap.tcl); \
  $(call config_section,FLOORPLAN|SCAN); echo "$(FLOW_ARGS)"
FLOW_GLOBAL_PLACE_INPUTS = cat $(FLOW_STAMPS)/floorplan $(SEAMARK_ROOT)/flow/scan_stitch.tcl; $(call config_section,PLACEMENT|SCAN)
FLOW_PLACE_INPUTS = cat $(FLOW_STAMPS)/global_place; $(call config_section,REPAIR)
FLOW_CTS_INPUTS = cat $(FLOW_STAMPS)/place $(addprefix $(SEAMARK_ROOT)/flow/,cts.tcl cts_prepare.tcl cts_gates.tcl cts_leaves.tcl cts_rebuild.tcl cts_second.tcl cts_split.tcl cts_branch.tcl cts_sram.tcl cts_finish.tcl cts_supply.tcl port_hold.tcl clock_report.tcl) \
  $(sort $(wildcard $(SEAMARK_ROOT)/constraints/*.sdc)); $(call config_section,CTS)
FLOW_GLOBAL_ROUTE_INPUTS = cat $(FLOW_STAMPS)/cts $(addprefix $(SEAMARK_ROOT)/flow/,route.tcl port_hold.tcl clock_report.tcl); $(call config_section,ROUTING)
FLOW_ROUTE_INPUTS = cat $(FLOW_STAMPS)/global_route; $(call config_section,ROUTING)
FLOW_ECO_INPUTS = cat $(FLOW_STAMPS)/route $(addprefix $(SEAMARK_ROOT)/flow/,eco.tcl eco_repair.tcl eco_route.tcl eco_swap.tcl eco_swap_apply.tcl eco_port_route.tcl eco_route_apply.tcl clock_report.tcl) \
  $(sort $(wildcard $(SEAMARK_ROOT)/constraints/*.sdc)); $(call config_section,CTS|ROUTING|ECO)
FLOW_FINISH_INPUTS = cat $(FLOW_STAMPS)/eco $(addprefix $(SEAMARK_ROOT)/flow/,finish.tcl finish_report.tcl clock_report.tcl); $(call config_section,FINISH)

# A stage runs when the hash of its inputs differs from its stamp, or when
# its database is missing. The stamp is written only after success.
# $(1) stage, $(2) inputs, $(3) database, $(4) ORFS targets
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(ORFS) $(4) && echo $$hash > $(FLOW_STAMPS)/$(1) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan global-place place cts global-route route eco finish ci-place check-floorplan

synth:
	@test -f $(FLOW_SDC) || { echo "synth: no constraints at $(FLOW_SDC)"; exit 1; }
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)
	@grep -A1 "cells$$" $(FLOW_WORK)/reports/asap7/seamark_tl/base/synth_stat.txt | head -1

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan)

global-place: floorplan
	$(call flow_stage,global_place,$(FLOW_GLOBAL_PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# The placed database is the one after the placement stage's timing repair.
place: global-place
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

# Three sessions: the first tree with the gates pushed to the leaves, the
# second tree over the leaf drivers, and timing repair at both corners.
# The flow's run target hides the tool's exit status behind a pipe, so each
# session is judged by the database it writes.
cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,do-4_1_cts \
	  && rm -f $(FLOW_RESULTS)/4_2_cts_tree.odb $(FLOW_RESULTS)/4_cts.odb \
	  && $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/cts_second.tcl RUN_LOG_NAME_STEM=4_2_cts_tree \
	  && test -f $(FLOW_RESULTS)/4_2_cts_tree.odb \
	  && $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/cts_finish.tcl RUN_LOG_NAME_STEM=4_3_cts_repair SEAMARK_CORNERS=1 \
	  && test -f $(FLOW_RESULTS)/4_cts.odb)

global-route: cts
	$(call flow_stage,global_route,$(FLOW_GLOBAL_ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,do-5_1_grt)

# Detailed routing's memory grows with its threads: at nine it reached
# 49.0 GB in its first round (run r18) on a machine of 47 GB. ROUTE_CORES
# sets its threads apart from the other stages'; at eight, give the
# machine some swap as well.
ROUTE_CORES ?= 8
route: global-route
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES))

# ECO on the routed and filled database. eco.tcl removes floating dummy
# loads, sets non-default rules to the layers' widths and measures the ring
# clock's lag in shift mode. ECO_TIMING then
# chooses the timing edits:
#
# - swap (the default): with ECO_ROUTE = 1 the routed ECO below runs
#   first on the cleaned database, for what swaps cannot mend.
#   Then eco_swap.tcl chooses threshold-voltage swaps that repair setup at
#   both corners with extracted parasitics of the final wires, swaps hold
#   cells on paths that still miss setup to SLVT where their hold checks
#   allow, and swaps the drivers of nets over their slew limit to SLVT;
#   eco_swap_apply.tcl
#   makes them and rebuilds the port routes that ECO_PORT_ROUTES names
#   (eco_port_route.tcl; none on the present layout). A swap keeps every pin and wire. In run r27 the
#   swaps ran first, and the routed ECO's own repair, which sees the nets
#   it changed only through wire-load models (EST-0027), left two leaf
#   gate enables 39 ps short at SS after it moved their neighbour.
# - 1: the routed ECO alone, on the cleaned database.
# - 0: no timing edits.
#
# The routed ECO: eco_repair.tcl buffers the ports, moves leaf clock gates
# that stand far from their registers, repairs slew, setup and hold at
# both corners and routes the changed nets globally; eco_route.tcl routes
# them in detail in a scratch copy in which every other net is held as
# special wires, and eco_route_apply.tcl puts the new routes on the edited
# database and fills. Routed on the database itself, the detailed router
# kept every routed net and visited every window with all their wires:
# on run r25 (19 changed nets, six threads) its first round held 32 GB at
# a tenth of the block and was stopped, as run r22's was at 29 GB. In the
# scratch copy the 29 nets of run r27 routed clean in about four minutes
# at eight threads (15 GB). It is off by default: on r27's final database
# sign-off's LVS found three shorts, two between a new route and a held
# net and one between a moved leaf gate's cell and a held net's wire, 49
# wires of the database missing from the GDS, and its DRC 43,526 markers
# (39,446 of V1.M2.EN.2) all over the block (r27 record). The repair
# session's extraction orders every wire, with their end extensions
# rewritten, and that session writes the edited database; a moved cell is
# not checked against the wires already under it. Both are open.
#
# Each session is judged by the database it writes; the last one's then
# replaces the route stage's copy, which the finish stage reads.
#
# When detailed routing stops on a pin without access point (DRT-1231),
# the pin goes into eco_no_access.txt and the routing session starts again
# from the edited database, with the wires of that pin's cell removed
# ('signoff help closing', ASAP7 at size). When it ends with violations
# against held nets, which cannot move out of a new route's way in the
# scratch copy, those nets go into eco_free_nets.txt and the next attempt
# routes them too. Four attempts at most.
ECO_TIMING ?= swap
ECO_ROUTE ?= 0
ECO_ATTEMPTS ?= 4
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/seamark_tl/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/seamark_tl/base
FLOW_ECO_ROUTE = { : > $(FLOW_OBJECTS)/eco_no_access.txt; : > $(FLOW_OBJECTS)/eco_free_nets.txt; \
  for attempt in $$(seq $(ECO_ATTEMPTS)); do \
    $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_5_eco_route_$$attempt NUM_CORES=$(ROUTE_CORES); \
    test -f $(FLOW_OBJECTS)/eco_routes.txt && { $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/eco_route_apply.tcl RUN_LOG_NAME_STEM=5_4_6_eco_route_apply; break; }; \
    grep -q '^ECO: .* held nets named in the violations' $(FLOW_LOGS)/5_4_5_eco_route_$$attempt.log && continue; \
    pin=$$(sed -n 's/.*ERROR DRT-1231. Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/5_4_5_eco_route_$$attempt.log | head -1); \
    test -n "$$pin" || break; \
    echo "eco: attempt $$attempt stopped at $$pin without access point"; \
    echo "$$pin" >> $(FLOW_OBJECTS)/eco_no_access.txt; \
  done; }
# $(1) the database that the routed ECO starts from
FLOW_ECO_ROUTED = $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_4_eco_repair SEAMARK_CORNERS=1 ECO_INPUT=$(1) \
  && test -f $(FLOW_RESULTS)/5_4_2_eco_edits.odb && $(FLOW_ECO_ROUTE)
# $(1) the database that the swaps start from and are made on
FLOW_ECO_SWAPS = $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_2_eco_swap SEAMARK_CORNERS=1 ECO_SWAP_INPUT=$(1) \
  && test -f $(FLOW_OBJECTS)/eco_swaps.txt \
  && $(ORFS) run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_4_3_eco_swap_apply ECO_SWAP_INPUT=$(1) \
  && test -f $(FLOW_RESULTS)/5_4_3_eco_swapped.odb && cp $(FLOW_RESULTS)/5_4_3_eco_swapped.odb $(FLOW_RESULTS)/5_4_eco.odb
ifeq ($(ECO_TIMING),1)
FLOW_ECO_REPAIR = && $(call FLOW_ECO_ROUTED,5_4_1_eco_clean.odb)
else ifeq ($(ECO_TIMING),swap)
FLOW_ECO_REPAIR = && $(if $(filter 1,$(ECO_ROUTE)),$(call FLOW_ECO_ROUTED,5_4_1_eco_clean.odb) \
  && test -f $(FLOW_RESULTS)/5_4_eco.odb && $(call FLOW_ECO_SWAPS,5_4_eco.odb),$(call FLOW_ECO_SWAPS,5_4_1_eco_clean.odb))
else
FLOW_ECO_REPAIR = && cp $(FLOW_RESULTS)/5_4_1_eco_clean.odb $(FLOW_RESULTS)/5_4_eco.odb
endif
eco: route
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS); echo $(ECO_TIMING) $(ECO_ROUTE),$(FLOW_RESULTS)/5_4_eco.odb,run RUN_SCRIPT=$(SEAMARK_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_1_eco_clean \
	  && test -f $(FLOW_RESULTS)/5_4_1_eco_clean.odb \
	  $(FLOW_ECO_REPAIR) \
	  && test -f $(FLOW_RESULTS)/5_4_eco.odb && cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb)

# The GDS merge runs in KLayout from 6_final.def, which the final report writes.
finish: eco
	$(call flow_stage,finish,$(FLOW_FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

FLOW_CHECK = openroad -no_init -no_splash -exit $(SEAMARK_ROOT)/scripts/check_floorplan.tcl

# The CI run goes through detailed placement, since only legalized cells
# are sure to stay out of the notch, and holds the result to the floorplan.
ci-place: place
	FLOW_CONFIG=$(FLOW_CONFIG) FLOW_DB=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK)

check-floorplan:
	FLOW_CONFIG=$(FLOW_CONFIG) FLOW_DB=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK)

# CORNER LIBRARIES
# Taken from the platform's lists, with the register files' typical views.
orfs_value = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
FLOW_MACRO_LIBS   = $(call orfs_value,ADDITIONAL_LIBS)
FLOW_LIBS_slow    = $(call orfs_value,WC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
FLOW_LIBS_typical = $(call orfs_value,TC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
FLOW_LIBS_fast    = $(call orfs_value,BC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)

# HAND-OFF VIEWS
# Each view is written in an openroad session of its own, with one corner
# loaded. VIEWS_PARASITICS = placement times a database without routing.
VIEWS_DB         ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_DIR        ?= $(SEAMARK_ROOT)/build/views
VIEWS_PARASITICS ?= spef
VIEWS_CORNERS    := slow typical fast
VIEWS_MODES      := func shift capture
VIEWS_SPEF_FILE   = $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/seamark_tl.$(1).spef)

# $(1) log name, $(2) script, $(3) environment
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1)"; \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(3) openroad -no_init -no_splash -exit $(SEAMARK_ROOT)/flow/$(2) \
	  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
	  { tail -5 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/$(1).log
endef

.PHONY: views views-gds views-lef views-netlist views-sdc views-spef views-liberty

views: views-gds views-lef views-netlist views-sdc views-liberty

# The merge writes the DEF's placement blockage (PLACEMENT_BLK in the
# platform's KLayout technology) on a spare layer that its DEF reader picks,
# 31/0 in run r19. It is no mask layer and is left out here. GDS keeps no
# layer names, so the layer goes by number, and views_gds.py stops when that
# number is missing, belongs to the platform's map or is used by a cell.
VIEWS_GDS_BLOCKAGE ?= 31/0

views-gds:
	@test -f $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@echo "views: gds"
	@$(PYTHON_EXE) $(SEAMARK_ROOT)/flow/views_gds.py $(VIEWS_GDS) $(VIEWS_DIR)/seamark_tl.gds $(VIEWS_GDS_BLOCKAGE) \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

views-lef:
	$(call views_run,lef,views_lef.tcl,)

views-netlist:
	$(call views_run,netlist,views_netlist.tcl,)

views-sdc: $(addprefix views-sdc-,$(VIEWS_MODES))

views-sdc-%: $(if $(filter spef,$(VIEWS_PARASITICS)),views-spef-slow)
	$(call views_run,sdc_$*,views_sdc.tcl,VIEWS_MODE=$* VIEWS_LIBS="$(FLOW_LIBS_slow)" VIEWS_SPEF=$(call VIEWS_SPEF_FILE,slow))

views-spef: $(addprefix views-spef-,$(VIEWS_CORNERS))

views-spef-%:
	$(call views_run,spef_$*,views_spef.tcl,VIEWS_CORNER=$* VIEWS_RULES=$(call orfs_value,RCX_RULES))

views-liberty: $(addprefix views-liberty-,$(VIEWS_CORNERS))

views-liberty-%: $(if $(filter spef,$(VIEWS_PARASITICS)),views-spef-%)
	$(call views_run,liberty_$*,views_liberty.tcl,VIEWS_CORNER=$* VIEWS_LIBS="$(FLOW_LIBS_$*)" VIEWS_SPEF=$(call VIEWS_SPEF_FILE,$*))

# VIEWS CHECK
# Reads every view back: the abstract and the layout in KLayout, each
# corner's model in OpenSTA, and the constraints and parasitics in OpenSTA
# on the linked netlist. Named together with views, it waits for them.
VIEWS_CHECK_JOBS ?= 3

.PHONY: views-check
views-check: $(filter views,$(MAKECMDGOALS))
	@$(PYTHON_EXE) $(SEAMARK_ROOT)/scripts/views_check.py $(VIEWS_DIR) --tech-lef $(call orfs_value,TECH_LEF) \
	  --modes "$(VIEWS_MODES)" --corners "$(VIEWS_CORNERS)" --jobs $(VIEWS_CHECK_JOBS) \
	  $(foreach corner,$(VIEWS_CORNERS),--libs "$(corner)=$(FLOW_LIBS_$(corner))")
