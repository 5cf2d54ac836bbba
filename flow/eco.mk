ECO_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/eco.tcl

# TIMING ECO
# One round of setup and hold repair on the routed database of the base
# variant, written as 6_1_fill of the eco variant, whose stock report and
# GDS steps then give its 6_final views. Once a level's ECO has run,
# sign-off reads that level's eco results in place of the base ones.
eco_results = build/$(1)/results/asap7/$(1)/eco

.PHONY: lane_rx-eco callisto_mlg-eco
lane_rx-eco callisto_mlg-eco: %-eco:
	$(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
