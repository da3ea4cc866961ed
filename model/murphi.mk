# PROTOCOL MODELS
# A fault run passes only when the verifier reports an error.
MODEL_DIR := $(BUILD)/protocol_models
MODEL_THREADS := 8
MODEL_CFLAGS := -O2 -mcx16
MODEL_register_port := register_port
MODEL_link_ingress := link_ingress
MODEL_link_ingress_two := link_ingress
MODEL_SED_link_ingress_two := -e 's/^  STROBES : 4;/  STROBES : 3;/' -e 's/^  FAULTS : 1;/  FAULTS : 2;/'
DEADLOCK_register_port := stuttering
DEADLOCK_link_ingress := stuck
DEADLOCK_link_ingress_two := stuck
MODELS := register_port link_ingress link_ingress_two
MODEL_FAULTS := register_port_fault1 register_port_fault2 link_ingress_fault1 link_ingress_fault2 \
  link_ingress_fault3

.PHONY: model model-faults

model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).log)

model-faults: $(foreach name,$(MODEL_FAULTS),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.m: model/murphi/$$(MODEL_$$*).m model/murphi.mk
	mkdir -p $(@D)
	sed -e '' $(MODEL_SED_$*) $< > $@

$(MODEL_DIR)/%_fault1.m: model/murphi/%.m model/murphi.mk
	mkdir -p $(@D)
	sed 's/^  FAULT : 0;/  FAULT : 1;/' $< > $@
	grep -q '^  FAULT : 1;' $@

$(MODEL_DIR)/%_fault2.m: model/murphi/%.m model/murphi.mk
	mkdir -p $(@D)
	sed 's/^  FAULT : 0;/  FAULT : 2;/' $< > $@
	grep -q '^  FAULT : 2;' $@

$(MODEL_DIR)/%_fault3.m: model/murphi/%.m model/murphi.mk
	mkdir -p $(@D)
	sed 's/^  FAULT : 0;/  FAULT : 3;/' $< > $@
	grep -q '^  FAULT : 3;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(or $(DEADLOCK_$*),$(DEADLOCK_$(firstword $(subst _fault, ,$*)))) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/register_port.log $(MODEL_DIR)/link_ingress.log $(MODEL_DIR)/link_ingress_two.log: $(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout 300 $< > $@.running 2>&1 || { tail -n 40 $@.running; exit 1; }
	mv $@.running $@
	grep -A2 'State Space Explored' $@

$(foreach name,$(MODEL_FAULTS),$(MODEL_DIR)/$(name).log): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	! timeout 300 $< > $@.running 2>&1
	grep -q 'error(s) found' $@.running
	mv $@.running $@
	grep -m1 -A2 'error trace for the error' $@
