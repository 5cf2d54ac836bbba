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

# SECOND ROUND
# The same stage on the first round's database (ECO_FROM=eco), written as
# the eco2 variant, for what the first round's local route left. On r25 that
# was hold on 9 scan inputs, fed from stream unit 0, whose clock gate the
# first round made faster.
.PHONY: lane_rx-eco2 callisto_mlg-eco2
lane_rx-eco2 callisto_mlg-eco2: %-eco2:
	rm -f build/$*/eco2_swaps.txt
	ECO_FROM=eco ECO_SWAP_FILE=$(CURDIR)/build/$*/eco2_swaps.txt \
	  $(call orfs,$*) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco
	ECO_SWAP_FILE=$(CURDIR)/build/$*/eco2_swaps.txt \
	  $(call orfs,$*) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(ECO_SWAP_SCRIPT) RUN_LOG_NAME_STEM=eco_swap
	$(call orfs,$*) FLOW_VARIANT=eco2 do-6_report do-gds
	cp build/$*/results/asap7/$*/eco2/6_1_fill.sdc build/$*/results/asap7/$*/eco2/6_final.sdc
