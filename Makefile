ROOT := $(abspath .)
BUILD ?= build/gather
# THREADS
# Every build stage runs at a thread count fixed here, whatever the command
# line gives, so that a build repeats: 8 for the stages and 12 for the
# detailed router, as release 1.0 was built. NUM_CORES sets only the
# threads of the checks, the sign-off command and the views.
NUM_CORES ?= 4
override STAGE_CORES := 8
override ROUTE_CORES := 12
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

ABS_BUILD := $(abspath $(BUILD))
LONGLIFE := $(ROOT)/build/longlife
RESULTS := $(ABS_BUILD)/results/asap7/gather/base
LOGS := $(ABS_BUILD)/logs/asap7/gather/base
STAMPS := $(ABS_BUILD)/stamps
STAGE := python3 $(ROOT)/flow/stage.py

# The platform sets its own list, so the flow's list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ABS_BUILD) FLOW_VARIANT=base \
	GATHER_ROOT=$(ROOT) GATHER_BUILD=$(ABS_BUILD) GATHER_RTL='$(abspath $(RTL_FILES))' \
	LONGLIFE_DIR=$(LONGLIFE) NUM_CORES=$(STAGE_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS='$(DONT_USE)'

OPENROAD := env GATHER_ROOT=$(ROOT) GATHER_BUILD=$(ABS_BUILD) LONGLIFE_DIR=$(LONGLIFE) \
	SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow SIGNOFF_MODE=func openroad -no_init -threads $(NUM_CORES) -exit

FLOW_SETTINGS := flow/config.mk
VALUES := --value "$(ORFS)"

.PHONY: longlife synth floorplan place cts grt route eco patch final check-floorplan check-sdc picture clean-build views write-views

# LONG-LIFE VIEW
longlife:
	@$(STAGE) longlife --stamp $(ROOT)/build/longlife.stamp \
		--input flow/longlife.py --value "$(FLOW_HOME)" \
		--output $(LONGLIFE)/derate.tcl \
		-- "python3 flow/longlife.py --out $(LONGLIFE) --jobs $(STAGE_CORES)"

# SYNTHESIS
synth: longlife
	@$(STAGE) synth --stamp $(STAMPS)/synth \
		--input $(ROOT)/build/longlife.stamp $(addprefix --input ,$(RTL_FILES)) \
		--input constraints/func.sdc --input flow/synth_memories.tcl $(addprefix --input ,$(FLOW_SETTINGS)) $(VALUES) \
		--output $(RESULTS)/1_synth.odb \
		-- "$(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		    python3 flow/hierarchy.py $(RESULTS)/1_2_yosys.v $(ABS_BUILD)/hierarchy.tcl && \
		    cp $(RESULTS)/1_2_yosys.v $(ABS_BUILD)/synth.v"

# FLOORPLAN: outline, macros, pins, scan swap, taps and power grid
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl

floorplan: synth
	@$(STAGE) floorplan --stamp $(STAMPS)/floorplan \
		--input $(STAMPS)/synth $(addprefix --input ,$(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS)) \
		--output $(RESULTS)/2_floorplan.odb \
		-- "mkdir -p $(ABS_BUILD)/floorplan && \
		    openroad -no_init -python -exit flow/floorplan.py $(RESULTS)/1_synth.odb $(ABS_BUILD)/floorplan && \
		    $(ORFS) do-floorplan && \
		    cp $(RESULTS)/2_floorplan.odb $(ABS_BUILD)/floorplan.odb"

# PLACEMENT: global placement, scan stitch, repair, detailed placement, checks and reports
place: floorplan
	@$(STAGE) place --stamp $(STAMPS)/place \
		--input $(STAMPS)/floorplan $(addprefix --input ,flow/scan_stitch.tcl flow/repair_place.tcl $(FLOW_SETTINGS)) \
		--output $(RESULTS)/3_5_place_dp.odb \
		-- "$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp && \
		    cp $(RESULTS)/3_5_place_dp.odb $(ABS_BUILD)/placed.odb"
	@$(STAGE) place-check --stamp $(STAMPS)/place-check \
		--input $(STAMPS)/place $(addprefix --input ,flow/check_place.tcl flow/check_grid.tcl flow/report_place.tcl constraints/func.sdc constraints/shift.sdc) \
		-- "$(OPENROAD) -log $(ABS_BUILD)/check_place_func.log flow/check_place.tcl && \
		    $(subst SIGNOFF_MODE=func,SIGNOFF_MODE=shift,$(OPENROAD)) -log $(ABS_BUILD)/check_place_shift.log flow/check_place.tcl && \
		    GRID_DB=placed.odb $(OPENROAD) -log $(ABS_BUILD)/check_grid.log flow/check_grid.tcl && \
		    $(OPENROAD) -log $(ABS_BUILD)/report_place.log flow/report_place.tcl"

# CLOCK TREE: tree, macro clock pins on the register tree, setup and hold repair
cts: place
	@$(STAGE) cts --stamp $(STAMPS)/cts \
		--input $(STAMPS)/place $(addprefix --input ,flow/cts_pre.tcl flow/cts_post.tcl flow/port_balance.tcl flow/clock_slew.tcl flow/scan_enable_tree.tcl flow/scan_order.tcl constraints/func.sdc $(FLOW_SETTINGS)) \
		--output $(RESULTS)/4_cts.odb \
		-- "$(ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts && \
		    cp $(RESULTS)/4_cts.odb $(ABS_BUILD)/cts.odb"

# GLOBAL ROUTE: trunk layers, repair on routed parasitics
grt: cts
	@$(STAGE) grt --stamp $(STAMPS)/grt \
		--input $(STAMPS)/cts $(addprefix --input ,flow/route_pre.tcl flow/route_post.tcl flow/route_trunk_guides.tcl flow/clock_trunk.tcl $(FLOW_SETTINGS)) \
		--output $(RESULTS)/5_1_grt.odb \
		-- "$(ORFS) do-5_1_grt"

# DETAILED ROUTE
route: grt
	@$(STAGE) route --stamp $(STAMPS)/route \
		--input $(STAMPS)/grt $(addprefix --input ,$(FLOW_SETTINGS)) \
		--output $(ABS_BUILD)/routed.odb \
		-- "$(subst NUM_CORES=$(STAGE_CORES),NUM_CORES=$(ROUTE_CORES),$(ORFS)) do-5_2_route && \
		    cp $(RESULTS)/5_2_route.odb $(ABS_BUILD)/routed.odb"

# ECO ON THE ROUTED DATABASE: design, setup and hold repair at SS aged, port
# register skew and clock drivers at SS, hold repair at FF fresh, then every
# wire removed and the block routed again, the changed nets on new guides
# and every other net on the guides that its routes were made from (r17's
# new global route for all nets undid the global-route stage's repair), and
# fill cells. ECO_ROUNDS rounds run, each on the last one's routed database:
# in r19 one round left setup at -4.9 ps, where its reroute took back up to
# 14.9 ps of its 10 ps margin on a few bank write paths, and a second round
# changes far fewer nets (run r20). In r21 two rounds left -0.5 ps, where
# one net of a buffer that the second round inserted came back from the
# reroute a third heavier than its estimate; the slow role's repair now
# estimates the nets that it changes with ECO_ESTIMATE_SCALE times the
# wire resistance and capacitance (flow/eco.tcl), and repairs hold after
# estimating those nets again with the plain values, since in trial t22
# the heavier wires hid a 0.4 ps hold miss. ECO=0 passes the routed
# database on unchanged.
ECO ?= 1
ECO_ROUNDS ?= 2
ECO_WORK := $(ABS_BUILD)/eco
ECO_ENV := env GATHER_ROOT=$(ROOT) LONGLIFE_DIR=$(LONGLIFE) GATHER_SDC=$(ROOT)/constraints/func.sdc \
	DONT_USE_CELLS='$(DONT_USE)' ECO_HOLD_MARGIN=3 ECO_ROUTE_ITERATIONS=20 \
	ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_SKEW_MARGIN=5 ECO_ESTIMATE_SCALE=1.3 \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 SIGNOFF_MODE=func
ECO_SCRIPTS := flow/eco.tcl flow/eco_repair.tcl flow/eco_guides.tcl flow/eco_route.tcl constraints/func.sdc

# Each round is a stage of its own with its own stamp, so that a run
# stopped after a round starts again from the next one.
ECO_ROUND_LIST := $(if $(filter 1,$(ECO)),$(shell seq 1 $(ECO_ROUNDS)))
ECO_LAST := $(if $(ECO_ROUND_LIST),$(ECO_WORK)/round$(lastword $(ECO_ROUND_LIST)).odb,$(ABS_BUILD)/routed.odb)
ECO_LAST_STAMP := $(if $(ECO_ROUND_LIST),$(STAMPS)/eco-round$(lastword $(ECO_ROUND_LIST)),$(STAMPS)/route)
# A round's input: the routed database for the first, else the last round's.
ECO_ROUND_STAMP = $(if $(filter 1,$(1)),$(STAMPS)/route,$(STAMPS)/eco-round$(shell expr $(1) - 1))
ECO_ROUND_DB = $(if $(filter 1,$(1)),$(ABS_BUILD)/routed.odb,$(ECO_WORK)/round$(shell expr $(1) - 1).odb)
ECO_ROUND = $(STAGE) eco-round$(1) --stamp $(STAMPS)/eco-round$(1) \
	--input $(call ECO_ROUND_STAMP,$(1)) $(addprefix --input ,$(ECO_SCRIPTS) $(FLOW_SETTINGS)) $(VALUES) \
	--value "$(ECO_ENV)" --output $(ECO_WORK)/round$(1).odb \
	-- "work=$(ECO_WORK)/round$(1) && rm -rf \$$work $(ECO_WORK)/round$(1).odb && mkdir -p \$$work && \
	    $(ECO_ENV) ECO_WORK=\$$work SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
		ECO_INPUT=$(call ECO_ROUND_DB,$(1)) ECO_OUTPUT=\$$work/repaired_SS.odb \
		openroad -no_init -threads $(STAGE_CORES) -exit -log \$$work/repair_SS.log flow/eco_repair.tcl && \
	    $(ECO_ENV) ECO_WORK=\$$work SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast \
		ECO_INPUT=\$$work/repaired_SS.odb ECO_OUTPUT=\$$work/repaired_FF.odb \
		openroad -no_init -threads $(STAGE_CORES) -exit -log \$$work/repair_FF.log flow/eco_repair.tcl && \
	    $(ECO_ENV) ECO_WORK=\$$work ECO_INPUT=\$$work/repaired_FF.odb ECO_OUTPUT=\$$work/guided.odb \
		openroad -no_init -threads $(STAGE_CORES) -exit -log \$$work/guides.log flow/eco_guides.tcl && \
	    $(ECO_ENV) ECO_WORK=\$$work ECO_INPUT=\$$work/guided.odb ECO_OUTPUT=$(ECO_WORK)/round$(1).odb \
		openroad -no_init -threads $(ROUTE_CORES) -exit -log \$$work/route.log flow/eco_route.tcl"

eco: route
	@mkdir -p $(ECO_WORK)
	@$(foreach round,$(ECO_ROUND_LIST),$(call ECO_ROUND,$(round)) && ) \
	$(STAGE) eco --stamp $(STAMPS)/eco \
		--input $(ECO_LAST_STAMP) $(addprefix --input ,$(FLOW_SETTINGS)) $(VALUES) \
		--value "ECO=$(ECO) ECO_ROUNDS=$(ECO_ROUNDS)" \
		--output $(RESULTS)/5_route.odb \
		-- "cp $(ECO_LAST) $(RESULTS)/5_2_route.odb && \
		    $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO PATCH: four repairs that the ECO stage's rounds do not make (hold
# buffers off the nets of input ports that miss setup, a buffer after the
# mem_req registers' clock gates, a clock buffer for an early port register
# of wide reach, and larger output buffers near the slew limit), the
# ECO stage's setup and hold repair after them at SS and FF, and, as in a
# round, new guides for the nets that they changed (flow/eco_guides.tcl)
# and a detailed route of the whole block (flow/eco_patch.tcl). It starts from the ECO stage's last round, so that
# it runs again from there when its inputs change. ECO_PATCH=0 passes that
# database on unchanged.
ECO_PATCH ?= 1
PATCH_WORK := $(ABS_BUILD)/patch
PATCH_INPUT := $(ECO_LAST)
PATCH_ENV := $(ECO_ENV) ECO_WORK=$(PATCH_WORK) ECO_PATCH_GATE_BUFFER=BUFx6f_ASAP7_75t_L
PATCH_SCRIPTS := flow/eco_patch.tcl flow/eco.tcl flow/eco_guides.tcl flow/route_pre.tcl flow/route_trunk_guides.tcl constraints/func.sdc
# A step: its name, corner, role, input, output and threads.
PATCH_STEP = $(PATCH_ENV) ECO_PATCH_STEP=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) ECO_INPUT=$(4) ECO_OUTPUT=$(5) \
	openroad -no_init -threads $(6) -exit -log $(PATCH_WORK)/$(1).log flow/eco_patch.tcl

patch: eco
	@$(STAGE) patch --stamp $(STAMPS)/patch \
		--input $(STAMPS)/eco $(addprefix --input ,$(PATCH_SCRIPTS) $(FLOW_SETTINGS)) $(VALUES) \
		--value "ECO_PATCH=$(ECO_PATCH) $(PATCH_ENV)" \
		--output $(RESULTS)/5_route.odb \
		-- "rm -rf $(PATCH_WORK) && mkdir -p $(PATCH_WORK) && \
		    if [ $(ECO_PATCH) = 1 ]; then \
		    $(call PATCH_STEP,SS,SS,slow,$(PATCH_INPUT),$(PATCH_WORK)/SS.odb,$(STAGE_CORES)) && \
		    $(call PATCH_STEP,FF,FF,fast,$(PATCH_WORK)/SS.odb,$(PATCH_WORK)/FF.odb,$(STAGE_CORES)) && \
		    $(PATCH_ENV) ECO_INPUT=$(PATCH_WORK)/FF.odb ECO_OUTPUT=$(PATCH_WORK)/guided.odb \
			openroad -no_init -threads $(STAGE_CORES) -exit -log $(PATCH_WORK)/guides.log flow/eco_guides.tcl && \
		    $(call PATCH_STEP,route,SS,slow,$(PATCH_WORK)/guided.odb,$(RESULTS)/5_2_route.odb,$(ROUTE_CORES)); \
		    else cp $(PATCH_INPUT) $(RESULTS)/5_2_route.odb; fi && \
		    $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc"

# FINAL DATABASE, NETLIST AND GDS
final: patch
	@$(STAGE) final --stamp $(STAMPS)/final \
		--input $(STAMPS)/patch $(addprefix --input ,flow/final_pre.tcl $(FLOW_SETTINGS)) \
		--output $(RESULTS)/6_final.odb --output $(RESULTS)/6_final.gds \
		-- "$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		    cp $(RESULTS)/6_final.odb $(ABS_BUILD)/final.odb"

# METAL-ONLY TRUNK ECO
# The route stages leave trunk runs below M6 at the clock buffers' pins and
# where trunks dip below M6 between them (release 1.0's trunk report). The
# ECO keeps every cell and changes only metal (eco/trunk_eco.py): the trunk
# nets of flow/clock_trunk.tcl are routed first and alone, with M2 to M5
# blocked but at their pins, and their new wires go into the final
# database, where the detailed router then moves the signal wires that the
# new climbs cut, in two passes. Its database then takes the flow's final
# report and GDS steps in a variant of its own, and
# signoff/gather_trunk.toml judges it against the flow's final database.
TRUNK_RESULTS := $(ABS_BUILD)/results/asap7/gather/trunk
TRUNK_WORK := $(ABS_BUILD)/trunk
TRUNK_DB := $(ABS_BUILD)/trunk_final.odb
TRUNK_ORFS := $(subst FLOW_VARIANT=base,FLOW_VARIANT=trunk,$(ORFS))
TRUNK_SESSION := env GATHER_ROOT=$(ROOT) LONGLIFE_DIR=$(LONGLIFE) openroad -no_init -python -exit $(ROOT)/eco/trunk_eco.py
TRUNK_SCRIPTS := eco/trunk_eco.py eco/trunk_shapes.py flow/clock_trunk.tcl flow/final_pre.tcl

# Each step of the ECO is a stage of its own with its own stamp, so that a
# run restarts from the step whose inputs changed. The trunks' route took
# 13 minutes and 27 GB on 12 threads (r24); each repair pass takes the
# whole block, about 27 minutes and 39 GB on 8 threads (trials t25b and
# t25c), so the repair runs on the stages' 8 threads.
TRUNK_STEP = $(TRUNK_SESSION) $(1) --start $(RESULTS)/6_final.odb --work $(TRUNK_WORK) --threads $(ROUTE_CORES) \
	--lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(TRUNK_WORK)/$(2).log 2>&1 \
	|| { tail -n 30 $(TRUNK_WORK)/$(2).log; exit 1; }; grep '^trunk eco:' $(TRUNK_WORK)/$(2).log
# A repair pass: its log name, start database, output and options.
TRUNK_REPAIR = $(TRUNK_SESSION) repair --start $(2) --work $(TRUNK_WORK) --threads $(STAGE_CORES) \
	--output $(3) $(4) > $(TRUNK_WORK)/$(1).log 2>&1 \
	|| { tail -n 30 $(TRUNK_WORK)/$(1).log; exit 1; }; grep '^trunk eco:' $(TRUNK_WORK)/$(1).log
TRUNK_INPUTS := $(addprefix --input ,$(TRUNK_SCRIPTS) $(FLOW_SETTINGS)) --value "router threads $(ROUTE_CORES)"

.PHONY: trunk
trunk: final
	@mkdir -p $(TRUNK_WORK) $(TRUNK_RESULTS)
	@$(STAGE) trunk-plan --stamp $(STAMPS)/trunk-plan --input $(STAMPS)/final $(TRUNK_INPUTS) \
		--output $(TRUNK_WORK)/trunks.def -- "$(call TRUNK_STEP,trunks,plan)"
	@$(STAGE) trunk-route --stamp $(STAMPS)/trunk-route --input $(STAMPS)/trunk-plan $(TRUNK_INPUTS) \
		--output $(TRUNK_WORK)/trunks.json -- "$(call TRUNK_STEP,route,route_trunks)"
	@$(STAGE) trunk-repair --stamp $(STAMPS)/trunk-repair --input $(STAMPS)/trunk-route $(TRUNK_INPUTS) \
		--value "repair threads $(STAGE_CORES)" --output $(TRUNK_RESULTS)/6_1_fill.odb \
		-- "$(call TRUNK_REPAIR,repair_fixed,$(RESULTS)/6_final.odb,$(TRUNK_WORK)/repair_fixed.odb,--apply trunks.json --trunks fixed) && \
		    $(call TRUNK_REPAIR,repair_routed,$(TRUNK_WORK)/repair_fixed.odb,$(TRUNK_RESULTS)/6_1_fill.odb,--trunks routed) && \
		    rm -f $(TRUNK_WORK)/repair_fixed.odb"
	@$(STAGE) trunk --stamp $(STAMPS)/trunk --input $(STAMPS)/trunk-repair $(TRUNK_INPUTS) --value "$(TRUNK_ORFS)" \
		--output $(TRUNK_RESULTS)/6_final.odb --output $(TRUNK_RESULTS)/6_final.gds \
		-- "cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(TRUNK_RESULTS)/ && \
		    $(TRUNK_ORFS) do-6_final.sdc do-6_report do-gds && \
		    cp $(TRUNK_RESULTS)/6_final.odb $(TRUNK_DB)"

# The trunk nets' wires of the ECO's database, M6 and M7 apart from the
# layers below (the picture of a run record).
.PHONY: trunk-picture
trunk-picture: trunk
	openroad -no_init -python -exit eco/trunk_boxes.py $(TRUNK_DB) $(TRUNK_WORK)/plan.json $(ABS_BUILD)/trunk_boxes.tsv
	$(PYTHON_EXE) eco/draw_trunks.py $(ABS_BUILD)/trunk_boxes.tsv $(ABS_BUILD)/trunks.png

check-sdc: place

# FLOORPLAN AND SCAN RULES
check-floorplan: place
	openroad -no_init -python -exit flow/check_floorplan.py --selftest $(ABS_BUILD)/placed.odb
	openroad -no_init -python -exit flow/check_floorplan.py $(ABS_BUILD)/placed.odb

# LAYOUT PICTURE: die, macros and cells coloured by unit
PYTHON_EXE ?= python3

picture: place
	openroad -no_init -python -exit flow/unit_boxes.py $(ABS_BUILD)/placed.odb $(ABS_BUILD)/hierarchy.json $(ABS_BUILD)/unit_boxes.tsv
	$(PYTHON_EXE) flow/draw_placed.py $(ABS_BUILD)/unit_boxes.tsv $(ABS_BUILD)/placed.png

clean-build:
	rm -rf $(ABS_BUILD)

# PROJECT TESTS
SIGNOFF_JOBS ?= $(NUM_CORES)
TEST_STEPS := model-test function-check reset-check lanes-check check-floorplan early-check

.PHONY: test $(TEST_STEPS)

model-test:
	python3 model/test_model.py

function-check: longlife
	signoff run signoff/gather.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# FOUR-STATE RESET RUN ON THE RTL, after its self-test on damaged copies
reset-check:
	python3 tb/reset_x/run.py selftest
	python3 tb/reset_x/run.py rtl

# BENCH AT LANES 6
# Sign-off's bench runs the default LANES of 3 only. This check builds the same
# bench, as sign-off builds it, against a copy of the RTL whose default is
# LANES = 6, and runs the ordering and workload runs on it.
LANES_DIR := build/lanes
LANES_RUNS := ordering workload
LANES_DEFAULT := ^    parameter int LANES = 3$$
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

lanes-check:
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)/rtl
	cp $(RTL_FILES) $(LANES_DIR)/rtl/
	@count=$$(grep -c '$(LANES_DEFAULT)' rtl/gather.sv); \
	if [ "$$count" != 1 ]; then echo "lanes-check: the LANES default matched $$count lines of rtl/gather.sv, not one"; exit 1; fi
	sed -i 's/$(LANES_DEFAULT)/    parameter int LANES = 6/' $(LANES_DIR)/rtl/gather.sv
	$(VERILATOR_BENCH) --Mdir $(LANES_DIR)/obj --top-module gather_tb -o bench \
		tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv) $(addprefix $(LANES_DIR)/rtl/,$(notdir $(RTL_FILES))) tb/gather_tb.sv \
		> $(LANES_DIR)/build.log 2>&1 || { tail -n 20 $(LANES_DIR)/build.log; exit 1; }
	@failed=0; for run in $(LANES_RUNS); do \
		$(LANES_DIR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=0.909 > $(LANES_DIR)/$$run.log 2>&1; \
		grep -E '^(BENCH|CONFIG|FIGURE|scattered|complete)' $(LANES_DIR)/$$run.log; \
		if grep -q '^BENCH PASS$$' $(LANES_DIR)/$$run.log && ! grep -q '^BENCH FAIL' $(LANES_DIR)/$$run.log; then \
			echo "LANES 6: run $$run passed"; \
		else \
			echo "LANES 6: run $$run FAILED"; failed=1; \
		fi; \
	done; exit $$failed

early-check: place
	signoff run signoff/gather.toml --early $(ABS_BUILD)/placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Every step runs even after a failure, so that one run reports them all.
# The placement chain (check-floorplan, then early-check on the same placed
# database) runs beside the steps that need only the RTL and the long-life
# view, which is built first. Each step's output goes to build/test/STEP.log
# and is printed, in the order of TEST_STEPS, once all have ended.
TEST_LOGS := build/test

test: longlife
	@rm -rf $(TEST_LOGS); mkdir -p $(TEST_LOGS); \
	run() { $(MAKE) --no-print-directory $$1 > $(TEST_LOGS)/$$1.log 2>&1; echo $$? > $(TEST_LOGS)/$$1.rc; }; \
	( run check-floorplan; run early-check ) & \
	for step in model-test function-check reset-check lanes-check; do run $$step & done; \
	wait; \
	passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		echo "== $$step"; cat $(TEST_LOGS)/$$step.log 2>/dev/null; \
		if [ "$$(cat $(TEST_LOGS)/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# The sign-off command judges the final databases in both modes at every
# corner, and the project's own checks cover what it does not measure. Each
# own check runs its self-test on a damaged input first. Every step runs
# even after a failure, so that one run reports them all.
#
# CHECK_VARIANT=trunk (the default) applies the trunk ECO to the flow's final
# database and runs the sign-off command (signoff/gather_trunk.toml, which
# holds the ECO's database to the flow's as frozen) and the own checks on
# the ECO's database, which is the one handed over. CHECK_VARIANT=base runs
# them on the flow's final database (signoff/gather.toml).
CHECK_VARIANT ?= trunk
ifeq ($(CHECK_VARIANT),trunk)
CHECK_STAGE := trunk
FINAL_DB := $(TRUNK_DB)
CHECK_RESULTS := $(TRUNK_RESULTS)
SIGNOFF_CONFIG := signoff/gather_trunk.toml
SIGNOFF_OUT := build/signoff/trunk
else ifeq ($(CHECK_VARIANT),base)
CHECK_STAGE := final
FINAL_DB := $(ABS_BUILD)/final.odb
CHECK_RESULTS := $(RESULTS)
SIGNOFF_CONFIG := signoff/gather.toml
SIGNOFF_OUT := build/signoff/full
else
$(error CHECK_VARIANT is trunk or base)
endif
FINAL_SPEF := $(CHECK_RESULTS)/6_final.spef
FINAL_GDS := $(CHECK_RESULTS)/6_final.gds
# Each database's own-check reports go to a folder named after its variant
# and the digest of its content, so that a run on another database cannot
# overwrite them (a record once quoted the last run's figures, read while
# the next run was writing them). The digest is taken when a step runs.
CHECK_REPORTS = $(ABS_BUILD)/checks/$(CHECK_VARIANT)-$(shell sha256sum $(FINAL_DB) | cut -c1-12)
CHECK_TIME := timeout 3600
REPORT = $(CHECK_TIME) env GATHER_ROOT=$(ROOT) GATHER_BUILD=$(ABS_BUILD) LONGLIFE_DIR=$(LONGLIFE) REPORT_DB=$(FINAL_DB) \
	REPORT_DIR=$(CHECK_REPORTS)
CORNER_ROLES := SS:slow FF:fast
SIGNOFF_STEPS := signoff-command scan-check reset-netlist-check clock-slew-check trunk-check aged-slack-check cells-check

.PHONY: signoff $(SIGNOFF_STEPS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff-command: $(CHECK_STAGE)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

scan-check: $(CHECK_STAGE)
	$(CHECK_TIME) python3 tb/scan_shift/run.py $(FINAL_DB) --selftest
	$(CHECK_TIME) python3 tb/scan_shift/run.py $(FINAL_DB)

reset-netlist-check: $(CHECK_STAGE)
	$(CHECK_TIME) python3 tb/reset_x/run.py netlist $(FINAL_DB)

clock-slew-check: $(CHECK_STAGE)
	$(REPORT) SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow SPEF_SLOW=$(FINAL_SPEF) CHECK_SELFTEST=1 \
		openroad -no_init -threads $(NUM_CORES) -exit flow/report_clock_slew.tcl
	@failed=0; for mode in func shift; do for pair in $(CORNER_ROLES); do \
		corner=$${pair%%:*}; role=$${pair##*:}; \
		$(REPORT) SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
			SPEF_SLOW=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) \
			openroad -no_init -threads $(NUM_CORES) -exit flow/report_clock_slew.tcl || failed=1; \
	done; done; exit $$failed

trunk-check: $(CHECK_STAGE)
	$(REPORT) CHECK_SELFTEST=1 openroad -no_init -threads $(NUM_CORES) -exit flow/report_trunk.tcl
	$(REPORT) openroad -no_init -threads $(NUM_CORES) -exit flow/report_trunk.tcl

# The four reports are joined into aged_slack.rpt, whose last line is the
# verdict. A run that stops without its report fails it.
aged-slack-check: $(CHECK_STAGE)
	$(REPORT) SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow SPEF_SLOW=$(FINAL_SPEF) CHECK_SELFTEST=1 \
		openroad -no_init -threads $(NUM_CORES) -exit flow/report_aged_slack.tcl
	@failed=""; reports=""; reports_dir=$(CHECK_REPORTS); mkdir -p $$reports_dir; for mode in func shift; do for pair in $(CORNER_ROLES); do \
		corner=$${pair%%:*}; role=$${pair##*:}; \
		report=$$reports_dir/aged_slack_$${mode}_$${corner}.rpt; \
		rm -f $$report; reports="$$reports $$report"; \
		$(REPORT) SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
			SPEF_SLOW=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) \
			openroad -no_init -threads $(NUM_CORES) -exit flow/report_aged_slack.tcl || failed="$$failed $$mode/$$corner"; \
	done; done; \
	for report in $$reports; do cat $$report 2>/dev/null || echo "$$report: not written"; echo; done > $$reports_dir/aged_slack.rpt; \
	if [ -z "$$failed" ]; then \
		echo "AGED SLACK PASSED: func and shift, setup at SS aged, hold at FF fresh and SS aged" >> $$reports_dir/aged_slack.rpt; \
	else \
		echo "AGED SLACK FAILED:$$failed" >> $$reports_dir/aged_slack.rpt; \
	fi; \
	tail -n 1 $$reports_dir/aged_slack.rpt; [ -z "$$failed" ]

# CLOCK STRUCTURE
# A report for the clock-tree work, outside the sign-off steps: insertion
# delay, gated and ungated spread, the clock's share of the worst setup
# paths and the tree's levels, at SS aged in the functional mode.
.PHONY: clock-structure-report
clock-structure-report: $(CHECK_STAGE)
	$(REPORT) SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow SPEF_SLOW=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads $(NUM_CORES) -exit flow/report_clock_structure.tcl

cells-check: $(CHECK_STAGE)
	$(CHECK_TIME) env REPORT_DIR=$(CHECK_REPORTS) openroad -no_init -python -exit flow/check_cells.py --selftest $(FINAL_DB)
	$(CHECK_TIME) env REPORT_DIR=$(CHECK_REPORTS) openroad -no_init -python -exit flow/check_cells.py $(FINAL_DB)

# HAND-OFF VIEWS
# Every view comes from FINAL_DB, which an ECO stage replaces with its own
# database. Each timing corner has a session of its own and reads its own
# extraction corner. write-views runs without rebuilding the flow stages.
VIEWS := $(ABS_BUILD)/views
VIEW_LOGS := $(ABS_BUILD)/views_logs
VIEW_CORNERS := SS:slow:max FF:fast:min
VIEW_TOOL := $(CHECK_TIME) env GATHER_ROOT=$(ROOT) LONGLIFE_DIR=$(LONGLIFE) FLOW_HOME=$(FLOW_HOME) \
	VIEWS_DIR=$(VIEWS) VIEWS_DB=$(FINAL_DB) openroad -no_init -threads $(NUM_CORES) -exit

views: $(CHECK_STAGE)
	@$(MAKE) --no-print-directory write-views

write-views:
	rm -rf $(VIEWS) $(VIEW_LOGS)
	mkdir -p $(VIEWS) $(VIEW_LOGS)
	cp $(FINAL_GDS) $(VIEWS)/gather.gds
	$(VIEW_TOOL) -log $(VIEW_LOGS)/layout.log flow/views_layout.tcl
	@for entry in $(VIEW_CORNERS); do \
		corner=$${entry%%:*}; rest=$${entry#*:}; role=$${rest%%:*}; rc=$${rest#*:}; \
		for mode in func shift; do \
			echo "constraints: $$mode at $$corner ($$role, $$rc RC)"; \
			SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role VIEWS_RC=$$rc VIEW_KIND=sdc \
				$(VIEW_TOOL) -log $(VIEW_LOGS)/sdc_$${mode}_$$corner.log flow/views_timing.tcl > /dev/null \
				|| { tail -n 20 $(VIEW_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
		echo "timing model: func at $$corner ($$role, $$rc RC)"; \
		SIGNOFF_MODE=func SIGNOFF_CORNER=$$corner SIGNOFF_ROLE=$$role VIEWS_RC=$$rc VIEW_KIND=liberty \
			$(VIEW_TOOL) -log $(VIEW_LOGS)/liberty_$$corner.log flow/views_timing.tcl > /dev/null \
			|| { tail -n 20 $(VIEW_LOGS)/liberty_$$corner.log; exit 1; }; \
	done
	cp -rL $(LONGLIFE) $(VIEWS)/longlife
	cp flow/clock_trunk.tcl $(VIEWS)/longlife/clock_trunk.tcl
	{ echo "database $(FINAL_DB)"; \
	  echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "long-life view: longlife/, derived from \$$FLOW_HOME/platforms/asap7/lib/NLDM by flow/longlife.py (make longlife), and the trunk rule flow/clock_trunk.tcl"; \
	} > $(VIEWS)/MANIFEST
	$(CHECK_TIME) python3 flow/check_views.py --selftest $(VIEWS) $(FINAL_DB)
	$(CHECK_TIME) python3 flow/check_views.py $(VIEWS) $(FINAL_DB)

# The final databases are built once, before the steps, and each step takes
# them as they stand (-o): in r21 a commit to the checkout while the steps
# ran made the next step's dependency start the ECO stage again.
signoff: $(CHECK_STAGE)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory -o final -o trunk $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "sign-off steps: $$passed passed, $$failed failed; own-check reports in $(CHECK_REPORTS)"; \
	[ $$failed -eq 0 ]
