# ------------------------------------------------------------------
# config.mk   OpenROAD flow settings of lce
# ------------------------------------------------------------------
export LCE_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))..)
export LCE_BUILD ?= $(LCE_ROOT)/build/flow
export LCE_PLAN   = $(LCE_BUILD)/plan

export DESIGN_NAME = lce
export PLATFORM    = asap7
export NUM_CORES   = 7

KIT = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# libraries and corners
# ------------------------------------------------------------------
# LVT first: it gives the flops and clock buffers, and keeps the SLVT share
# of instances low.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(KIT)/lef/fakeram7_128x64.lef \
                         $(KIT)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LCE_BUILD)/views/fakeram7_128x64.lib \
                         $(LCE_BUILD)/views/fakeregfile_64x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# synthesis
# ------------------------------------------------------------------
export LCE_RTL      ?= $(LCE_ROOT)/rtl
export VERILOG_FILES = $(LCE_RTL)/lce_pkg.sv \
                       $(filter-out %/lce_pkg.sv,$(sort $(wildcard $(LCE_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(LCE_ROOT)/constraints/lce_flow.sdc

# Register arrays become flops before the synth script's memory passes,
# which rename the words of some arrays (flow/synth_canonicalize.tcl).
export SYNTH_CANONICALIZE_TCL = $(LCE_ROOT)/flow/synth_canonicalize.tcl

# The flow unsets SDC_FILE after synthesis, so the hooks that read the
# constraints again take them under a name of their own.
export LCE_SDC = $(LCE_ROOT)/constraints/lce_flow.sdc

# The stock adder map and ABC inside Yosys's own script give slow adders at
# this clock, so both are left out and the flow's ABC maps for delay.
# State machines keep their RTL encoding: the FSM pass recoded
# u_merge.u_line.read_beat one-hot, and the recoded flops pair with no RTL
# register in the sign-off's reading of the RTL (run 11).
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm

# ------------------------------------------------------------------
# floorplan
# ------------------------------------------------------------------
# DIE_AREA and CORE_AREA come from floorplan.py, sized from the synthesized area.
-include $(LCE_PLAN)/floorplan.mk

export POST_FLOORPLAN_TCL  = $(LCE_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LCE_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(LCE_ROOT)/flow/pdn.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------
# timing repair, every stage
# ------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Setup repair after the tree and after global routing works to 25 ps
# (flow/post_cts.tcl, flow/pre_global_route.tcl); the floorplan's repair,
# before any wire exists, keeps the flow's margin of 0. In run 10 the worst
# setup path went from -3.2 ps after global routing to -36.1 ps at SS once
# routed, and 120 endpoints missed.
export LCE_SETUP_MARGIN = 25

# repair_design works to 80% of the kit's 320 ps slew limit, because
# buffer trees of high-fanout nets repaired to the full limit came out at
# up to 0.366 ns at SS once routed (run 09).
export SLEW_MARGIN        = 20

# Each repair works on the worst 5% of failing endpoints. While the RTL is
# hundreds of picoseconds short, repair of all of them runs for hours.
export TNS_END_PERCENT    = 5

# ------------------------------------------------------------------
# placement
# ------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LCE_ROOT)/flow/post_global_place.tcl

# ------------------------------------------------------------------
# clock tree
# ------------------------------------------------------------------
# Port budgets follow the tree, so timing repair runs in POST_CTS_TCL after
# the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LCE_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(LCE_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Trunk sinks over this many um from their driver get a repeater
# (scripts/clock_trunk_repeat.tcl); the tree's own nets reach about 45 um.
export LCE_TRUNK_REACH        ?= 50.0

# ------------------------------------------------------------------
# routing and final report
# ------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(LCE_ROOT)/flow/pre_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(LCE_ROOT)/flow/pre_final_report.tcl

# Detailed routing stops after track assignment and its passes run in
# flow/post_detail_route.tcl, whose first three passes take tiles of
# LCE_ROUTE_TILE gcells in place of the router's 7: with 7, run 11's
# router grew to 47.7 GB and the machine swapped (flow/route_passes.tcl).
# The antenna repair after routing moves into the same hook, since the
# flow would run it between track assignment and the passes.
export DETAILED_ROUTE_ARGS          = -single_step_dr -verbose 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL         = $(LCE_ROOT)/flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL        = $(LCE_ROOT)/flow/post_detail_route.tcl
export LCE_ROUTE_TILE               = 14
# The router used 11.7 of its 12 threads in run 22 (16 h 45 min of cpu
# time in 1 h 26 min) with nothing beside it; 14 of the 15 cores of the
# sign-off machine leave one for the session.
export LCE_ROUTE_THREADS            = 14

# The ECO's first pass routes few nets in each tile among every wire of
# the block, so it takes wider tiles still (flow/eco.tcl).
export LCE_ECO_ROUTE_TILE           = 28

# The buffer ECO (flow/eco.tcl) runs these repair steps in turn, hold to
# this margin in ps. The sign-off database takes "slew hold" at 5 ps
# (flow/flow.mk): run 28's routed misses were hold on 4 to 7 register
# inputs and 5 slews, and the flow's hold readings on the routed database
# were about 4 ps under sign-off's.
export LCE_ECO_STEPS                ?= clock slew hold setup hold
export LCE_ECO_HOLD_MARGIN          ?= 15
# New cells take the access points of placed twins (1) or pin access runs
# in full (0, flow/eco.tcl).
export LCE_ECO_COPY_ACCESS          ?= 0

# The threshold-voltage ECO (flow/eco_swap.tcl) works setup to 5 ps and
# hold at FF to 2 ps, in ps as the constraints are.
export LCE_SWAP_MARGIN              = 5
export LCE_SWAP_HOLD_MARGIN         = 2

# The stage reports' metrics take minutes each at this size.
export SKIP_REPORT_METRICS = 1
