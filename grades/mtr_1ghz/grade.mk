# 1.0 GHz speed grade (release 1.2)
# Release 1.1's RTL and testbench, the RTL of release 1.0 with the tick-period patches applied to a copy,
# synthesized whole and laid out for the core clock at 1.0 GHz in the released outline.

BUILD := $(RELEASE_BUILD)/mtr_1ghz
SIGNOFF := signoff/mtr_1ghz.toml
FUNC_SDC := constraints/mtr_1ghz_func.sdc
CORE_PERIOD_NS := 1.0
LAYOUT_SETTINGS := flow/mtr_1ghz.tcl
GRADE_NAME := 1.0 GHz grade (mtr_1ghz)

# The patched copy of the RTL and testbench
GRADE_PATCHES := $(sort $(wildcard eco/tick_period/*.patch))
SOURCE_RTL := rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_DIR := $(BUILD)/rtl
RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(SOURCE_RTL))
TB := $(BUILD)/tb/mtr_model.sv $(BUILD)/tb/mtr_tb.sv

$(BUILD)/copy.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(SOURCE_RTL) tb/mtr_model.sv tb/mtr_tb.sv $(GRADE_PATCHES)

$(RTL) $(TB) &: $(BUILD)/copy.stamp
	@echo "grade: applying $(notdir $(GRADE_PATCHES)) to a copy of rtl/ and tb/"
	rm -rf $(BUILD)/rtl $(BUILD)/tb
	cp -r rtl tb $(BUILD)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(BUILD) < $$patch; done
	touch $(RTL) $(TB)

.PHONY: copy
copy: $(RTL) $(TB)

# Floorplan check
# The grade keeps release 1.0's outline, so its utilization at the floorplan is bounded rather than sized: at
# most 56%, four points over the 52% at which the outline was sized, where release 1.0 placed at 55%. Its
# signal and supply pins and its SRAM places are compared with release 1.0's floorplan, and on the final
# layout with release 1.0's LEF as well (check-floorplan-final, after make views of release 1.0).
FLOORPLAN_CHECK_FLAGS := --most-utilization 0.56
FLOORPLAN_REFERENCES := $(RELEASE_BUILD)/layout/2_floorplan.def
RELEASE_LEF := $(RELEASE_BUILD)/layout/views/mtr.lef
