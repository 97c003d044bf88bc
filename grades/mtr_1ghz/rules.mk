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
