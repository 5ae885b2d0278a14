# ==============================================================================
# antenna.mk
# Strict flat antenna check of each level's GDS
# ==============================================================================

# Included by the Makefile. Each check writes to CHECKS_OUT/LEVEL/antenna-gds/,
# and the fault runner to CHECKS_OUT/faults/antenna-gds/.

ANTENNA_BUILD := $(or $(BUILD),build)
CHECKS_OUT    ?= $(ANTENNA_BUILD)/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

ANTENNA_ENGINE_GDS  ?= $(ANTENNA_BUILD)/bp_view_engine/final.gds
ANTENNA_ENGINE_CELL := bp_view_engine
ANTENNA_ENGINE_DEF  ?= $(ANTENNA_BUILD)/bp_view_engine/final.def

ANTENNA_TOP_GDS  ?= $(ANTENNA_BUILD)/monetite_bp/final.gds
ANTENNA_TOP_CELL := monetite_bp
ANTENNA_TOP_DEF  ?= $(ANTENNA_BUILD)/monetite_bp/final.def

# The deck runs mostly on one thread. The engine takes about 5 minutes and
# the top can take over half an hour, well inside the time-out.
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 14400

# $(call antenna_check,COMMAND,FOLDER)
define antenna_check
	@mkdir -p $(2)
	$(1) > $(2)/check.log 2>&1 || { cat $(2)/check.log; exit 1; }
	@cat $(2)/check.log
endef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-antenna-gds-engine check-antenna-gds-top check-antenna-gds-faults

check-antenna-gds-engine:
	$(call antenna_check,scripts/antenna_gds $(ANTENNA_ENGINE_GDS) $(ANTENNA_ENGINE_CELL) $(CHECKS_OUT)/engine/antenna-gds \
	  --def $(ANTENNA_ENGINE_DEF) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT),$(CHECKS_OUT)/engine/antenna-gds)

check-antenna-gds-top:
	$(call antenna_check,scripts/antenna_gds $(ANTENNA_TOP_GDS) $(ANTENNA_TOP_CELL) $(CHECKS_OUT)/top/antenna-gds \
	  --def $(ANTENNA_TOP_DEF) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT),$(CHECKS_OUT)/top/antenna-gds)

# ------------------------------------------------------------------------------
# Fault runner
# ------------------------------------------------------------------------------

# Generated layouts only, since the levels' own checks judge the real ones
check-antenna-gds-faults:
	tests/antenna_gds/run $(CHECKS_OUT)/faults/antenna-gds
