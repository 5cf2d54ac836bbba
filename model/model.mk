# Murphi models, run by hand outside CI: make model

MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := lane_order bank_pipeline

.PHONY: model
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log) $(MODEL_BUILD)/lane_order_no_expiry.log

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

# Without marker expiry the checker must find a start a ring period off.
$(MODEL_BUILD)/lane_order_no_expiry.m: model/murphi/lane_order.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/EXPIRY_ON: true;/EXPIRY_ON: false;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/lane_order_no_expiry.c: $(MODEL_BUILD)/lane_order_no_expiry.m
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/lane_order_no_expiry.log: $(MODEL_BUILD)/lane_order_no_expiry.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; test $$? -eq 1
	grep -q "stream does not start on a marker row" $@.run
	mv $@.run $@
