FLOW_HOME ?= /opt/orfs/flow
# Threads for signoff runs: half the machine, 4 to 8, since CI runs two
# streams side by side.
NUM_CORES ?= $(shell n=$$(( $$(nproc) / 2 )); [ $$n -lt 4 ] && n=4; [ $$n -gt 8 ] && n=8; echo $$n)
# Jobs for the function run in CI: the mutants take most of CI's time and run
# one bench each, while the flow stream beside them runs mostly one thread, so
# the function run takes all but two of the machine's threads, at least 4.
FUNCTION_JOBS ?= $(shell n=$$(( $$(nproc) - 2 )); [ $$n -lt 4 ] && n=4; echo $$n)

# TESTS
# make test is what CI runs, in two streams side by side. One runs the model's
# tests, the lane FIFO test, and the bench with its coverage and mutants under
# signoff. The other takes lane_rx through placement with its chains stitched,
# checks its constraints, supply, floorplan and scan shift, writes its views,
# synthesizes the top on them, runs the four-state reset simulation of both
# netlists, and the early sign-off of both levels. Each signoff run gets a
# folder of its own, since a run empties it first.
SIGNOFF_CI = build/signoff/ci

.PHONY: test test-function test-flow
test:
	$(MAKE) -j 2 test-function test-flow

test-function:
	python3 -m pytest -q tests/test_model.py
	bash tests/run_fifo_test.sh
	$(reset_sim) --rtl --out build/reset_sim/rtl
	signoff run signoff/callisto_mlg.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_CI)/function

test-flow:
	$(MAKE) lane_rx-place
	$(MAKE) lane_rx-views
	$(MAKE) callisto_mlg-synth
	$(reset_sim) --top lane_rx $(call results,lane_rx)/1_synth.v --out build/reset_sim/lane_rx
	$(reset_sim) $(call results,callisto_mlg)/1_synth.v $(call results,lane_rx)/1_synth.v \
	  --out build/reset_sim/callisto_mlg
	$(reset_sim) --lanes-off $(call results,callisto_mlg)/1_synth.v $(call results,lane_rx)/1_synth.v \
	  --out build/reset_sim/callisto_mlg_lanes_off
	python3 scripts/check_floorplan.py --level lane_rx build/lane_rx/placed.odb
	python3 tests/scan/shift.py --level lane_rx build/lane_rx/placed.odb
	signoff run signoff/lane_rx.toml --early build/lane_rx/placed.odb -j $(NUM_CORES) --out $(SIGNOFF_CI)/lane_rx.early
	signoff run signoff/callisto_mlg.toml --early $(call results,callisto_mlg)/1_synth.v -j $(NUM_CORES) --out $(SIGNOFF_CI)/callisto_mlg.early

# Four-state reset simulation in Icarus of the synthesized or routed netlists.
reset_sim = python3 tests/reset_sim/run_reset_sim.py

-include model/model.mk

# ORFS
# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Thread counts are fixed for each level, since placement and routing results
# follow them.
CORES_lane_rx = 4
CORES_callisto_mlg = 8

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(CORES_$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/results/asap7/$(1)/base

# The routed top that the checks and the hand-off read: the flow's (base) or
# that of the timing ECO on it (eco). The partition is always the base.
TOP_VARIANT ?= base
variant = $(if $(filter callisto_mlg,$(1)),$(TOP_VARIANT),base)
final = build/$(1)/results/asap7/$(1)/$(call variant,$(1))

# CHECKS AND REPORTS
# check_constraints runs on a placed database once for each mode's SDC. The
# third argument says whether the cells are on rows, so that every supply
# pin can be judged.
check_constraints = \
  for mode in func shift; do \
    CHECK_ODB=$(CURDIR)/$(call results,$(1))/$(2).odb CHECK_MODE=$$mode CHECK_PLACED=$(3) \
    CHECK_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
      RUN_LOG_NAME_STEM=check_$(2)_$$mode || exit 1; \
  done

report_place = \
  REPORT_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb \
  REPORT_FILE=$(CURDIR)/build/$(1)/place_report.txt \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

save_image = \
  IMAGE_ODB=$(CURDIR)/$(call results,$(1))/3_place.odb IMAGE_FILE=$(CURDIR)/build/$(1)/placed.png \
  QT_QPA_PLATFORM=offscreen \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=save_image

# LANE PARTITION
.PHONY: lane_rx-synth lane_rx-gpl lane_rx-place lane_rx-views lane_rx-route lane_rx-clean
lane_rx-synth:
	$(call orfs,lane_rx) synth

lane_rx-gpl:
	$(call orfs,lane_rx) 3_3_place_gp
	$(call check_constraints,lane_rx,3_3_place_gp,0)
	cp $(call results,lane_rx)/3_3_place_gp.odb build/lane_rx/placed.odb

lane_rx-place:
	$(call orfs,lane_rx) place
	$(call check_constraints,lane_rx,3_place,1)
	$(call report_place,lane_rx)
	$(call save_image,lane_rx)
	cp $(call results,lane_rx)/3_place.odb build/lane_rx/placed.odb

# Timing views are written one corner a session: with several corners
# loaded, every view gets the slow clock-to-output. VIEW_SOURCE is the stage
# they are written from (3_place for the top's early runs, 6_final at the end),
# in the top's TOP_VARIANT (the ECO's database once it has run). They are
# written to a folder of their own and replace a view only where its content
# differs, so that a view written again unchanged keeps its date and the
# flow's later stages that read it (the top's synthesis and floorplan) are not
# run again.
VIEW_SOURCE ?= 3_place
views = \
  rm -rf $(CURDIR)/build/$(1)/views.new && \
  for corner in slow fast typical; do \
    VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(CURDIR)/build/$(1)/views.new \
    $(call orfs,$(1)) FLOW_VARIANT=$(call variant,$(1)) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
      RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
  done && \
  mkdir -p $(CURDIR)/build/$(1)/views && \
  for view in $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib; do \
    new=$(CURDIR)/build/$(1)/views.new/$$view; old=$(CURDIR)/build/$(1)/views/$$view; \
    test -s $$new || { echo "views: $$view was not written" >&2; exit 1; }; \
    if cmp -s $$new $$old; then echo "views: $$view unchanged"; \
    else cp $$new $$old && echo "views: $$view written"; fi; \
  done && \
  rm -rf $(CURDIR)/build/$(1)/views.new

lane_rx-views:
	$(call views,lane_rx)

# Clock tree with the stitched chains, routing, fill and GDS.
lane_rx-route:
	$(call orfs,lane_rx) finish
	$(call check_constraints,lane_rx,6_final,1)

lane_rx-clean:
	$(call orfs,lane_rx) clean_all

# TOP
.PHONY: callisto_mlg-synth callisto_mlg-place callisto_mlg-route callisto_mlg-views callisto_mlg-clean
callisto_mlg-synth:
	$(call orfs,callisto_mlg) synth

callisto_mlg-place:
	$(call orfs,callisto_mlg) place
	$(call check_constraints,callisto_mlg,3_place,1)
	$(call report_place,callisto_mlg)
	$(call save_image,callisto_mlg)
	cp $(call results,callisto_mlg)/3_place.odb build/callisto_mlg/placed.odb

# The trunk and tree, the stitched chains, routing, fill and GDS.
callisto_mlg-route:
	$(call orfs,callisto_mlg) finish
	$(call check_constraints,callisto_mlg,6_final,1)

callisto_mlg-views:
	$(call views,callisto_mlg)

callisto_mlg-clean:
	$(call orfs,callisto_mlg) clean_all

include flow/eco.mk

# TRIAL CLOCK TREES
# The tree step alone on the placed level, to measure insertion against the
# plan's budget before routing.
clock_trial = \
  $(call orfs,$(1)) cts && \
  REPORT_ODB=$(CURDIR)/$(call results,$(1))/4_cts.odb REPORT_FILE=$(CURDIR)/build/$(1)/clock_report.txt \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks

.PHONY: lane_rx-clock-trial callisto_mlg-clock-trial
lane_rx-clock-trial:
	$(call clock_trial,lane_rx)

callisto_mlg-clock-trial:
	$(call clock_trial,callisto_mlg)

# SCAN SHIFT
# A pseudo-random stream through every chain of the stitched netlists, the
# partition's inside the top's. SHIFT_STAGE picks the database. The broken
# run moves one SI back onto its D net and must fail.
SHIFT_STAGE ?= 3_place
shift_dir = $(if $(filter 6_final,$(SHIFT_STAGE)),$(call final,$(1)),$(call results,$(1)))

.PHONY: scan-shift scan-shift-broken
scan-shift:
	python3 tests/scan/shift.py --level lane_rx $(call results,lane_rx)/$(SHIFT_STAGE).odb
	python3 tests/scan/shift.py --level callisto_mlg $(call shift_dir,callisto_mlg)/$(SHIFT_STAGE).odb \
	  --partition $(call results,lane_rx)/$(SHIFT_STAGE).odb

scan-shift-broken:
	! python3 tests/scan/shift.py --level lane_rx $(call results,lane_rx)/$(SHIFT_STAGE).odb --break-si \
	  --work build/scan/lane_rx_broken

# FLOORPLAN CHECK
CHECK_LEVELS ?= lane_rx callisto_mlg

.PHONY: check-floorplan
check-floorplan:
	for level in $(CHECK_LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level build/$$level/placed.odb || exit 1; \
	done

# HAND-OFF VIEWS
# Each level's views for integration, from its routed database: the
# database, GDS, LEF, Liberty for each corner (written one corner a session),
# the netlist, SPEF, the SDC of both modes and the pin order. The pin orders
# are also kept in doc/pins/ as generated files, and the top's Gray-bus
# report goes with its views.
HANDOFF = build/handoff
LEVELS = lane_rx callisto_mlg

handoff_level = \
  $(MAKE) VIEW_SOURCE=6_final $(1)-views && \
  PIN_SOURCE=6_final PIN_FILE=$(CURDIR)/build/$(1)/views/$(1)_pins.csv \
    $(call orfs,$(1)) FLOW_VARIANT=$(call variant,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_pin_order.tcl RUN_LOG_NAME_STEM=pin_order && \
  mkdir -p $(HANDOFF)/$(1) doc/pins && \
  cp $(call final,$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).odb && \
  cp $(call final,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(call final,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(call final,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef && \
  cp build/$(1)/views/$(1).lef build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_fast.lib \
    build/$(1)/views/$(1)_typical.lib build/$(1)/views/$(1)_pins.csv $(HANDOFF)/$(1)/ && \
  cp build/$(1)/views/$(1)_pins.csv doc/pins/$(1)_pins.csv && \
  cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/

.PHONY: handoff lane_rx-handoff callisto_mlg-handoff
handoff: lane_rx-handoff callisto_mlg-handoff

lane_rx-handoff:
	$(call handoff_level,lane_rx)

callisto_mlg-handoff:
	$(call handoff_level,callisto_mlg)
	$(MAKE) gray-bus-report
	cp $(GRAY_REPORT) $(HANDOFF)/callisto_mlg/

# WORKLOAD ON THE ROUTED NETLISTS
# The bench's workload run at zero delay on both levels' routed netlists.
.PHONY: gate-workload
gate-workload:
	python3 tests/workload/run_gate_workload.py --top $(call final,callisto_mlg)/6_final.v \
	  --partition $(call final,lane_rx)/6_final.v --work build/workload_gate

# GRAY-BUS REPORT
# The 40 pointer buses of the routed top at both corners, from the own
# checks' flat sessions. GRAY_RUN names the run that made the database.
GRAY_RUN ?=
GRAY_REPORT = doc/gray_bus_report.txt

.PHONY: gray-bus-report
gray-bus-report:
	python3 scripts/own_checks.py callisto_mlg --variant $(TOP_VARIANT) --only gray_bus $(if $(GRAY_RUN),--run $(GRAY_RUN)) \
	  --out build/own_checks/gray_bus
	cp build/own_checks/gray_bus/callisto_mlg/gray_bus.txt $(GRAY_REPORT)

# SIGN-OFF
# Every level from the RTL to GDS and the timing ECO on the routed top, then
# signoff on each level in every mode and the project's own checks on the
# routed levels. Both signoff runs and every check run, whatever the first
# ones give, and the target fails at the end if any of them failed. It takes
# hours and runs outside CI.
SIGNOFF_OUT = build/signoff

.PHONY: signoff implement own-checks
implement:
	$(MAKE) lane_rx-synth
	$(MAKE) lane_rx-place
	$(MAKE) lane_rx-route
	$(MAKE) VIEW_SOURCE=6_final lane_rx-views
	$(MAKE) callisto_mlg-synth
	$(MAKE) callisto_mlg-place
	$(MAKE) callisto_mlg-route

# The project's own checks on the routed levels: scan shift through every
# chain, the four-state reset simulation of the routed netlists, and flat
# timing, clock insertion and skew, the Gray-bus report, SLVT share,
# utilization and channels (scripts/own_checks.py).
own-checks:
	status=0; \
	$(MAKE) scan-shift SHIFT_STAGE=6_final || status=1; \
	$(reset_sim) $(call final,callisto_mlg)/6_final.v $(call final,lane_rx)/6_final.v \
	  --out build/reset_sim/final || status=1; \
	$(reset_sim) --lanes-off $(call final,callisto_mlg)/6_final.v $(call final,lane_rx)/6_final.v \
	  --out build/reset_sim/final_lanes_off || status=1; \
	for level in $(LEVELS); do \
	  python3 scripts/own_checks.py $$level --variant $(TOP_VARIANT) --out build/own_checks || status=1; \
	done; \
	exit $$status

signoff: implement
	$(MAKE) callisto_mlg-eco
	$(MAKE) callisto_mlg-eco2
	status=0; \
	signoff run signoff/lane_rx.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/lane_rx || status=1; \
	signoff run signoff/callisto_mlg.toml -D variant=eco2 -j $(NUM_CORES) --out $(SIGNOFF_OUT)/callisto_mlg || status=1; \
	$(MAKE) own-checks TOP_VARIANT=eco2 || status=1; \
	exit $$status
