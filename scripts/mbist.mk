# ==============================================================================
# mbist.mk
# Memory BIST runs of the testbench on the final netlists
# ==============================================================================

MBIST_BUILD          := $(or $(BUILD),build)
MBIST_ENGINE_NETLIST ?= $(MBIST_BUILD)/bp_view_engine/final.v
MBIST_TOP_NETLIST    ?= $(MBIST_BUILD)/monetite_bp/final.v
CHECKS_OUT           ?= $(MBIST_BUILD)/checks
MBIST_THREADS        ?= 4

# Level whose netlists the fault runner uses: engine or top
MBIST_FAULTS_LEVEL ?= engine

mbist_netlists_engine := $(MBIST_ENGINE_NETLIST)
mbist_netlists_top    := $(MBIST_TOP_NETLIST) $(MBIST_ENGINE_NETLIST)

# The netlists are not prerequisites, so that a run never starts the flow:
# each run fails on a netlist that is missing.
# $(call mbist_check,command,level,name)
define mbist_check
	@mkdir -p $(CHECKS_OUT)/$(2)/$(3)
	@echo "$(1) $(2)"
	@set -o pipefail; MBIST_THREADS=$(MBIST_THREADS) $(1) $(2) $(CHECKS_OUT)/$(2)/$(3) \
	  $(mbist_netlists_$(2)) | tee $(CHECKS_OUT)/$(2)/$(3)/report.txt
endef

.PHONY: check-mbist-engine check-mbist-top check-mbist-faults

check-mbist-engine:
	$(call mbist_check,scripts/netlist_mbist,engine,netlist_mbist)

check-mbist-top:
	$(call mbist_check,scripts/netlist_mbist,top,netlist_mbist)

check-mbist-faults:
	$(call mbist_check,tests/netlist_mbist/run,$(MBIST_FAULTS_LEVEL),netlist_mbist_faults)
