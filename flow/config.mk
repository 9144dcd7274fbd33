# ORFS configuration of gather. The root Makefile sets GATHER_ROOT, GATHER_BUILD,
# GATHER_RTL and LONGLIFE_DIR, and passes DONT_USE_CELLS on the command line.

export DESIGN_NAME = gather
export DESIGN_NICKNAME = gather
export PLATFORM = asap7

FLOW_DIR = $(GATHER_ROOT)/flow
GENERATED = $(GATHER_BUILD)/floorplan
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

# SIGN-OFF VARIABLES
# The SDC reads the corner's role as sign-off passes it. The flow times both
# corners in one session, so it gives the slow role, and late derates then
# also apply at the fast corner. Hold repair switches to the fast role for
# that reason (flow/cts_post.tcl).
export SIGNOFF_MODE = func
export SIGNOFF_CORNER = SS
export SIGNOFF_ROLE = slow
export LONGLIFE_DIR
export GATHER_SDC = $(GATHER_ROOT)/constraints/func.sdc

# STAGE REPORTS
# The stock metrics take minutes a stage at this size. flow/report_place.tcl
# gives the placed figures instead.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export VERILOG_FILES = $(GATHER_RTL)
export SDC_FILE = $(GATHER_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Register arrays become flip-flops before synthesis proper, so that each
# register keeps the name and shape it has in the RTL.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# LONG-LIFE LIBERTY
# Copies with the tightened transition limits replace the kit's views at every
# step. The platform would append its own files, so the lists are overrides.
LONGLIFE_LIB = $(LONGLIFE_DIR)/lib
MACRO_LIBS = $(LONGLIFE_LIB)/fakeram7_64x256.lib $(LONGLIFE_LIB)/fakeregfile_64x64.lib $(LONGLIFE_LIB)/fakeregfile_128x64.lib
cell_libs = $(foreach vt,LVT RVT SLVT,\
    $(LONGLIFE_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LONGLIFE_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LONGLIFE_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LONGLIFE_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LONGLIFE_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

override export LIB_FILES = $(call cell_libs,SS) $(MACRO_LIBS)
override export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call cell_libs,FF) $(MACRO_LIBS:.lib=.fast.lib)
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_64x64.lef $(KIT_LEF)/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# flow/floorplan.py writes the outline, macro, pin and blockage scripts from the
# synthesized netlist before this stage.
export DIE_AREA = $(shell cat $(GENERATED)/die_area.txt 2>/dev/null)
export CORE_AREA = $(shell cat $(GENERATED)/core_area.txt 2>/dev/null)
export FOOTPRINT_TCL = $(GENERATED)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GENERATED)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0
export SETUP_SLACK_MARGIN = 0
# Hold is repaired under the fast role's derates (flow/cts_post.tcl). A
# margin of 20 ps there took 10,000 buffers for endpoints already met, and
# 5 ps took 1,027 (r06).
export HOLD_SLACK_MARGIN = 5

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
# Repair buffers on nets that cross the bank block land in the gap between
# the two bank rows, where no row runs. The legalizer's reach is raised from
# its default of 27 um so that it always finds a row for them.
export DETAIL_PLACEMENT_ARGS = -max_displacement 45

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
# The tree is built, the macro clock pins join it, and the SDC is read again
# with the tree in place before setup and hold repair (flow/cts_post.tcl).
# The tree builder would give the clock gates' pins the latency of their
# gated trees and delay the ungated registers to match. With the clock gates
# cloned (flow/cts_pre.tcl) that balanced every register to within 35 ps,
# but at 500 ps of insertion, and the enables then missed setup by up to
# 82 ps against the gates' early clocks (r06). Without it, the gated
# registers come about 90 ps after the ungated ones, and setup and hold
# misses were both fewer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired after the tree, once the chains are ordered by clock
# arrival and the clock gates cloned (r04, r06).
export GATHER_HOLD_REPAIR = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# ROUTING
# A quick trial left 64 overflows on M6 and M7 after three rounds, and each
# round takes about a minute, so global routing stops after ten and leaves
# what remains to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# The kit has no antenna rules and no diode cell, and the check after global
# routing ran over ten minutes for nothing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# In r04 the router's first pass took 42 minutes on 8 threads and its
# second was on course for as long, so the passes were bounded at 6. Since
# r11 the first four passes take about 35 minutes and the later ones about
# 10 seconds each, and r11 and r14 both stopped at pass 6 with one M3
# spacing marker left. The bound is now 20; what the router leaves still
# stands in the DRC report.
export DETAILED_ROUTE_END_ITERATION = 20
