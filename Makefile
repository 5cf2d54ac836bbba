FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# TESTS
# make test is what CI runs, in two streams side by side. One runs the model's
# tests, the lane FIFO test, and the bench with its mutants under signoff. The
# other takes lane_rx through placement with its constraint, supply and
# floorplan checks, writes its views, synthesizes the top on them, and runs
# the early sign-off of both levels. Each signoff run gets a folder of its
# own, since a run empties it first.
SIGNOFF_CI = build/signoff/ci

.PHONY: test test-function test-flow
test:
	$(MAKE) -j 2 test-function test-flow

test-function:
	python3 -m pytest -q tests/test_model.py
	bash tests/run_fifo_test.sh
	signoff run signoff/callisto_mlg.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_CI)/function

test-flow:
	$(MAKE) lane_rx-place
	$(MAKE) lane_rx-views
	$(MAKE) callisto_mlg-synth
	python3 scripts/check_floorplan.py --level lane_rx build/lane_rx/placed.odb
	signoff run signoff/lane_rx.toml --early build/lane_rx/placed.odb -j $(NUM_CORES) --out $(SIGNOFF_CI)/lane_rx.early
	signoff run signoff/callisto_mlg.toml --early $(call results,callisto_mlg)/1_synth.v -j $(NUM_CORES) --out $(SIGNOFF_CI)/callisto_mlg.early

-include model/model.mk

# ORFS
# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, so synthesis must map every flop to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/results/asap7/$(1)/base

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
.PHONY: lane_rx-synth lane_rx-gpl lane_rx-place lane_rx-views lane_rx-clean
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
# loaded, every view gets the slow clock-to-output.
lane_rx-views:
	for corner in slow fast typical; do \
	  $(call orfs,lane_rx) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner || exit 1; \
	done
	mkdir -p build/lane_rx/views
	cp $(call results,lane_rx)/lane_rx_*.lib build/lane_rx/views/

lane_rx-clean:
	$(call orfs,lane_rx) clean_all

# TOP
.PHONY: callisto_mlg-synth callisto_mlg-place callisto_mlg-clean
callisto_mlg-synth:
	$(call orfs,callisto_mlg) synth

callisto_mlg-place:
	$(call orfs,callisto_mlg) place
	$(call check_constraints,callisto_mlg,3_place,1)
	$(call report_place,callisto_mlg)
	$(call save_image,callisto_mlg)
	cp $(call results,callisto_mlg)/3_place.odb build/callisto_mlg/placed.odb

callisto_mlg-clean:
	$(call orfs,callisto_mlg) clean_all

# TRIAL CLOCK TREES
# A tree on the placed level, without the repair steps, to measure insertion
# against the plan's budget.
clock_trial = \
  $(call orfs,$(1)) cts POST_CTS_TCL= && \
  REPORT_ODB=$(CURDIR)/$(call results,$(1))/4_cts.odb REPORT_FILE=$(CURDIR)/build/$(1)/clock_report.txt \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks

.PHONY: lane_rx-clock-trial callisto_mlg-clock-trial
lane_rx-clock-trial:
	$(call clock_trial,lane_rx)

callisto_mlg-clock-trial:
	$(call clock_trial,callisto_mlg)

# FLOORPLAN CHECK
CHECK_LEVELS ?= lane_rx callisto_mlg

.PHONY: check-floorplan
check-floorplan:
	for level in $(CHECK_LEVELS); do \
	  python3 scripts/check_floorplan.py --level $$level build/$$level/placed.odb || exit 1; \
	done
