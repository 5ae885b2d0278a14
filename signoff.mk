# ==============================================================================
# signoff.mk
# Both levels to GDS, the sign-off runs and the own checks
# ==============================================================================

SIGNOFF_FOLDER  ?= $(CI_BUILD)/signoff
SIGNOFF_LOGS    ?= $(CI_BUILD)/signoff_steps
SIGNOFF_THREADS ?= 8

# In order. The engine is signed off before the top, whose levels check
# reads the engine's run.
SIGNOFF_STEPS := engine-flow \
                 engine-signoff \
                 top-flow \
                 top-signoff \
                 scan-flush-engine scan-flush-top \
                 four-state-engine four-state-top \
                 flat-timing-engine flat-timing-top \
                 clock-trunks-engine clock-trunks-top \
                 clock-slew-engine clock-slew-top \
                 layout-engine layout-top \
                 spares-engine spares-top \
                 current-density-engine current-density-top \
                 topmetal2-spacing-engine topmetal2-spacing-top \
                 antenna-gds-engine antenna-gds-top \
                 guide-detours-top mbist-engine mbist-top \
                 scan-flush-faults four-state-faults flat-timing-faults clock-trunks-faults \
                 clock-slew-faults layout-faults spares-faults current-density-faults topmetal2-spacing-faults \
                 antenna-gds-faults guide-detours-faults mbist-faults \
                 handoff

SIGNOFF_NEEDS := engine-signoff:engine-flow \
                 top-flow:engine-flow \
                 top-signoff:top-flow \
                 current-density-engine:engine-signoff \
                 current-density-top:top-signoff \
                 antenna-gds-engine:engine-flow \
                 antenna-gds-top:top-flow \
                 handoff:top-flow

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_NEEDS),$(SIGNOFF_LOGS),signoff-)

# ------------------------------------------------------------------------------
# Flow and sign-off runs
# ------------------------------------------------------------------------------

signoff-engine-flow:
	$(CI_MAKE) engine-final engine-abstract THREADS=$(THREADS)

signoff-top-flow:
	$(CI_MAKE) top-final THREADS=$(THREADS)

signoff-engine-signoff:
	signoff run signoff/bp_view_engine.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_FOLDER)/bp_view_engine

signoff-top-signoff:
	signoff run signoff/monetite_bp.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_FOLDER)/monetite_bp

signoff-handoff:
	$(CI_MAKE) handoff THREADS=$(THREADS)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# A static pattern: make applies no plain pattern rule to a phony target, and
# the steps would then pass without running
SIGNOFF_CHECKS := $(filter-out engine-flow engine-signoff top-flow top-signoff handoff,$(SIGNOFF_STEPS))

$(addprefix signoff-,$(SIGNOFF_CHECKS)): signoff-%:
	$(CI_MAKE) check-$*
