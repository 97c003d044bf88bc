# Rules of the 1.0 GHz grade, read after the common rules

.PHONY: check-floorplan-final case-floorplan-pin-shifted
check-cases: case-floorplan-pin-shifted

check-floorplan-final: $(FINAL_DEF)
	$(call check_floorplan,$(FINAL_DEF),$(FLOORPLAN_REFERENCES) $(RELEASE_LEF))

# Planted fault: one request pin shifted along its edge
case-floorplan-pin-shifted: BAD = $(CASES_BUILD)/floorplan_pin_shifted
case-floorplan-pin-shifted: $(FINAL_DEF) tests/cases/floorplan_pin_shifted.sed
	mkdir -p $(CASES_BUILD)
	sed -f tests/cases/floorplan_pin_shifted.sed $(FINAL_DEF) > $(BAD).def
	if cmp -s $(FINAL_DEF) $(BAD).def; then echo "$@: the fault was not planted"; exit 1; fi
	$(call expect_failure,$@,$(call check_floorplan,$(BAD).def,$(RELEASE_LEF)) > $(BAD).log 2>&1,$(BAD).log,moved: req0_valid)

# The bench's profile_drain run at 1.0 GHz, as locked and with the written profile held for 40 cycles
.PHONY: check-profile-drain-hold
checks: check-profile-drain-hold

PROFILE_DRAIN_BUILD := $(CHECKS_BUILD)/profile_drain_hold
PROFILE_DRAIN_ARGS := +test=profile_drain +period_ns=$(CORE_PERIOD_NS)

check-profile-drain-hold: $(RTL) $(TB) checks/profile_drain_hold.sh
	checks/profile_drain_hold.sh $(PROFILE_DRAIN_BUILD) \
	  "$(call simulate,$(PROFILE_DRAIN_BUILD)/as_is.f,mtr_tb,1,$(PROFILE_DRAIN_ARGS))" \
	  "$(call simulate,$(PROFILE_DRAIN_BUILD)/held.f,mtr_tb,1,$(PROFILE_DRAIN_ARGS))" \
	  $(RTL) $(SRAM_MODEL) $(KIT_CLOCK_GATE_MODEL) $(TB)

# Picture of the final placement by unit, for the run records
# Generated into runs/ and committed with this rule as its generator.
runs/010-grade-units.png: $(FINAL_DEF) flow/unit_picture.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/unit_picture.py -rd def=$(FINAL_DEF) -rd out=$@ -rd width=440

.PHONY: grade-picture
grade-picture: runs/010-grade-units.png

# The bench reads the patched copy
bench: $(RTL) $(TB)

# Picture of the final placement by unit on the RTL with the mended ring access, for run 011
# Generated into runs/ and committed with this rule as its generator.
runs/011-grade-units.png: $(FINAL_DEF) flow/unit_picture.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/unit_picture.py -rd def=$(FINAL_DEF) -rd out=$@ -rd width=440

.PHONY: grade-picture-011
grade-picture-011: runs/011-grade-units.png
