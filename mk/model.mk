# PROTOCOL MODELS
# Each Murphi model under model/murphi is generated, compiled and checked outside CI. The chain-link
# model also runs with the upstream held as close behind node 0 as the loss rule assumes for a long
# slot, so that its other properties are checked while its free-timing run fails.
BUILD ?= build
MODEL_BUILD := $(BUILD)/murphi
MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc

# name, source, constant to set to true (or empty)
define model_rule
model-$(1): model-rumur
	$(if $(3),sed 's/^\(  $(3):\) false;/\1 true;/',cat) $(2) > $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "MODEL PASS $(1): $$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"; \
	else \
	  echo "MODEL FAIL $(1): $$$$(grep -m1 -e violated -e failed $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//' || echo no verdict within $(MODEL_TIMEOUT) s) trace in $(MODEL_BUILD)/$(1).log"; \
	  touch $(MODEL_BUILD)/failed; \
	fi
endef

MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
$(foreach name,$(MODEL_NAMES),$(eval $(call model_rule,$(name),model/murphi/$(name).m,)))
$(eval $(call model_rule,chain_link_bounded,model/murphi/chain_link.m,UPSTREAM_BOUND))

.PHONY: model model-rumur $(MODEL_NAMES:%=model-%) model-chain_link_bounded
model-rumur:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed

# The lost chain source keeps sending voids, so no state is ever stuck. Deadlock is checked by the
# models' liveness property instead, and the stuttering check is off.
model: $(MODEL_NAMES:%=model-%) model-chain_link_bounded
	@if [ -e $(MODEL_BUILD)/failed ]; then echo "make model: a model failed"; exit 1; fi
