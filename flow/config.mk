export DESIGN_NAME     = seamark_tl
export DESIGN_NICKNAME = seamark_tl
export PLATFORM        = asap7

SEAMARK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SEAMARK_FLOW := $(SEAMARK_ROOT)/flow
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

# DESIGN
export VERILOG_FILES ?= $(sort $(wildcard $(SEAMARK_ROOT)/rtl/*.v))
export SDC_FILE      ?= $(SEAMARK_ROOT)/constraints/flow.sdc
ATOMIC_LANES         ?= 4
export VERILOG_TOP_PARAMS = ATOMIC_LANES $(ATOMIC_LANES)

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeregfile_128x64.lef \
                         $(KIT_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The slow corner sets the mapping. LVT comes first, so flops and clock
# buffers are LVT, and SLVT is left for the critical gates.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
# -nordff keeps each memory's read register out of its read port, so the
# register keeps its RTL name: without it, synthesis of the RTL of bd02fdb
# left 36 flops named only by number (read registers of the atomic table,
# the request record's pending slots, the parse stage and the initiator's
# epoch memories), a copy of registers that the netlist also holds by
# name; with it, none (35,222 flops, 136,788 cells against 35,258 and
# 136,719). Sign-off's rtl check pairs registers by name.
# -nofsm keeps each state register in the RTL's own encoding. Yosys's fsm
# pass had recoded the initiator's last_source from two bits to three
# (run r23), and the rtl check found no partner for it in either design.
# With it, 35,221 flops and 136,510 cells (synthesis alone).
export SYNTH_ARGS     = -noabc -nordff -nofsm
export SYNTH_SCRIPT   = $(SEAMARK_FLOW)/synth.tcl
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline is fixed in floorplan.tcl. FLOORPLAN_UTILIZATION is the
# starting utilization that our floorplan check holds it to.
export FLOORPLAN_UTILIZATION = 54
export CORE_UTILIZATION  = $(FLOORPLAN_UTILIZATION)
export FOOTPRINT_TCL     = $(SEAMARK_FLOW)/floorplan.tcl
export IO_CONSTRAINTS    = $(SEAMARK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SEAMARK_FLOW)/macros.tcl
export PDN_TCL           = $(SEAMARK_FLOW)/pdn.tcl
export MACRO_PLACE_HALO  = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# REPAIR
# After detailed placement the resizer repairs setup on the worst tenth of
# the failing endpoints, as the tree stage does.
export TNS_END_PERCENT   = 10

# Slew repair aims 20% under the limit at every stage, since routed wires
# come out longer than the estimates. In run r23 a FIFO read select
# (u_oq_hdr2.rbin_low[1], one BUFx24 for 122 loads) met the slew limit at
# global route and reached 366 ps against 320 at sign-off (279 pins).
export SLEW_MARGIN       = 20

# SCAN
# Flops become scan flops before placement, so the placer sees their size,
# and are stitched once global placement has put them near their logic.
export POST_FLOORPLAN_TCL    = $(SEAMARK_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SEAMARK_FLOW)/scan_stitch.tcl

# CTS
# From the tree on, the flow times the slow and the fast corner, with the
# macros' typical view in both, and repairs hold with a margin. Setup repair
# works on the worst path of each group, but on the total only for the worst
# tenth of the endpoints, to bound its run time at this size. Earlier stages
# keep their settings.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS))$(SEAMARK_CORNERS),)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT   = 10
endif

# The stock metrics report times every stage again at this size. Our hooks
# report what they need.
export SKIP_REPORT_METRICS = 1

# One tree for each controller output and one for the ring clock mux, on
# SLVT buffers for the shortest insertion.
export PRE_CTS_TCL  = $(SEAMARK_FLOW)/cts.tcl
export CTS_ARGS     = -clk_nets {clk_lnk_tree clk_fab_tree clk_ring_tree} \
                      -root_buf BUFx24_ASAP7_75t_SL \
                      -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                      -sink_clustering_enable
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SEAMARK_FLOW)/cts_prepare.tcl
export SEAMARK_SDC  = $(SDC_FILE)

# ROUTING
# Signals and clock trees stay at or below M7. M8 and M9 carry only the
# supply. Detailed routing stops after 20 rounds, to bound its run time at
# this size; what is left shows in the DRC report and at sign-off.
export POST_GLOBAL_ROUTE_TCL = $(SEAMARK_FLOW)/route.tcl

# Global-route repair keeps a setup margin for what detailed routing loses.
# In run r19 the worst endpoint after routing went from -1.0 ps at global
# route to -14.4 ps on extracted parasitics.
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = 15
endif
export DETAILED_ROUTE_END_ITERATION = 20

# ECO
# The routed ECO (flow/eco_repair.tcl) repairs slew 5% under the limit on
# extracted wires, where the earlier stages keep 20% for wires not yet
# routed. In run r25 one clock-gate test-enable net (a BUFx24 for 122 SE
# pins) met the limit with the 20% margin at global route and reached
# 350 ps against 320 at sign-off.
export ECO_SLEW_MARGIN = 5

# The routed ECO moves a leaf clock gate to its registers' centre where
# their clock pins see more than ECO_LEAF_SLEW (ps) at the slow corner and
# the centre lies more than ECO_LEAF_OFFSET (um) from the gate
# (flow/eco_repair.tcl). Sign-off's limit is 60 ps at TT; on r25's routed
# database the gate that broke it read 65.8 ps at TT and 73.9 ps at SS;
# one that stands at its registers' centre (_230266__leaf8, 18 registers
# up to 65 um away) read 71.2 ps at SS and passed at TT, and is left.
export ECO_LEAF_SLEW = 60
export ECO_LEAF_OFFSET = 10

# Ports whose route from an M6 pin the ECO rebuilds (eco_port_route.tcl,
# sourced only when this names a port). None on the present layout: run
# r31's route of ring_out_data[5] has no M7 jog. On run r25 its pin's
# centre lay 67 nm above the M6 track that its route left on, so the
# router went up to M7 and down again with two V6 cuts 0.035 um apart,
# which the technology LEF allows (0.034) and the deck does not
# (V6.S.1-2-3, 0.045); the ECO of run r26 (make finish at b5333d7, run
# r28) names that port.
export ECO_PORT_ROUTES =

# FINISH
export PRE_FINAL_REPORT_TCL  = $(SEAMARK_FLOW)/finish.tcl
export POST_FINAL_REPORT_TCL = $(SEAMARK_FLOW)/finish_report.tcl
