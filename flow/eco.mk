ECO_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/eco.tcl
ECO_SWAP_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/eco_swap.tcl

# TIMING ECO
# One round of setup and hold repair on the routed database of the base
# variant, written as 6_1_fill of the eco variant, whose stock report and
# GDS steps then give its 6_final views. Once a level's ECO has run,
# sign-off reads that level's eco results in place of the base ones. The
# threshold swaps that eco.tcl chooses after its extraction are applied in a
# session of their own (eco_swap.tcl), since the extraction rewrites the
# wires of the database it runs on.
eco_results = build/$(1)/results/asap7/$(1)/eco

.PHONY: lane_rx-eco callisto_mlg-eco
lane_rx-eco callisto_mlg-eco: %-eco:
	rm -f build/$*/eco_swaps.txt
	ECO_SWAP_FILE=$(CURDIR)/build/$*/eco_swaps.txt \
	  $(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	ECO_SWAP_FILE=$(CURDIR)/build/$*/eco_swaps.txt \
	  $(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_SWAP_SCRIPT) RUN_LOG_NAME_STEM=eco_swap
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
