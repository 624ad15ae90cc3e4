# ============================================================================
# signoff.mk  Hand-off views and the whole sign-off
# ============================================================================

HANDOFF := $(BUILD)/handoff

# ============================================================================
# Parasitics of each routed level
# ============================================================================

$(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb flow/lib/spef.tcl
	$($*_ENV) $($*_VIEWS) $(PNR) flow/lib/spef.tcl 2>&1 | tee $(BUILD)/$*/logs/6_spef.log

spef: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.spef)

# ============================================================================
# Hand-off views
# ============================================================================

# Each level hands over its GDS, netlist, parasitics and mode constraints;
# the partition also its abstract and its timing models at three corners.
HANDOFF_kve_part := $(BUILD)/kve_part/6_final.gds $(BUILD)/kve_part/6_final.v \
                    $(BUILD)/kve_part/6_final.spef $(PART_VIEWS)/kve_part.lef \
                    $(foreach corner,SS TT FF,$(PART_VIEWS)/kve_part_$(corner).lib) \
                    $(foreach mode,func shift capture,constraints/kve_part_$(mode).sdc)
HANDOFF_kve      := $(BUILD)/kve/6_final.gds $(BUILD)/kve/6_final.v \
                    $(BUILD)/kve/6_final.spef $(BUILD)/kve/bumps.txt \
                    $(foreach mode,func shift capture,constraints/kve_$(mode).sdc)

handoff-%: final-%
	$(MAKE) $(filter-out constraints/%,$(HANDOFF_$*))
	mkdir -p $(HANDOFF)/$*
	cp -f $(HANDOFF_$*) $(HANDOFF)/$*/

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# ============================================================================
# SRAM views for the power check
# ============================================================================

# The kit's SRAM views carry placeholder internal power, and the locked power
# settings add the specification's figure of each SRAM on top. Sign-off reads
# copies without the power groups, so each SRAM counts once, at that figure.
MACRO_LIBS := $(foreach macro,$(sort $(MACROS_kve_part) $(MACROS_kve)),$(BUILD)/macro_libs/$(macro).lib)

$(BUILD)/macro_libs/%.lib: $(LIB_DIR)/%.lib scripts/macro_liberty.py
	@mkdir -p $(@D)
	python3 -B scripts/macro_liberty.py --lib $< --out $@

macro-libs: $(MACRO_LIBS)

.PHONY: macro-libs

# ============================================================================
# Whole sign-off from a clean checkout
# ============================================================================

# The partition is signed off first, because the top's check of levels
# reads the partition's run under build/signoff.
signoff: handoff macro-libs
	signoff run signoff/kve_part.toml
	signoff run signoff/kve.toml
	$(MAKE) check-floorplan equiv
	$(MAKE) check-scan SCAN_STAGE=6_final
	$(MAKE) check-four-state
	$(MAKE) spef
	$(MAKE) check-flat-timing FLAT_STAGE=6_final FLAT_CLOCKS=propagated \
	  $(foreach corner,SS FF,FLAT_TOP_SPEF_$(corner)=$(BUILD)/kve/6_final.spef \
	    FLAT_PART_SPEF_$(corner)=$(BUILD)/kve_part/6_final.spef)
	$(MAKE) check-top-ir
	$(MAKE) check-ir-total IR_TOP_TERM=own

.PHONY: spef handoff signoff

# ============================================================================
# Picture for the README
# ============================================================================

# The committed pictures are the routed levels', scaled down.
doc/images/kve_layout.png: $(BUILD)/kve/reports/6_final.png
	convert $< -resize 900x $@

doc/images/kve_part_layout.png: $(BUILD)/kve_part/reports/6_final.png
	convert $< -resize 600x $@

readme-picture: doc/images/kve_layout.png doc/images/kve_part_layout.png

.PHONY: readme-picture

# ============================================================================
# Sign-off feed points of the top
# ============================================================================

# The top's sign-off feeds its supplies at the bumps, on the M9 straps of the
# floorplan's grid. The committed list is written from the bump map and the
# grid, and the check fails when it is stale.
$(BUILD)/kve/power_sources.toml: $(BUILD)/kve/2_floorplan.odb scripts/feed_points.py
	python3 -B scripts/feed_points.py --def $(BUILD)/kve/2_floorplan.def \
	  --bumps $(BUILD)/kve/bumps.txt --out $@

power-sources: $(BUILD)/kve/power_sources.toml
	cp -f $< signoff/kve_power.toml

check-power-sources: $(BUILD)/kve/power_sources.toml
	cmp $< signoff/kve_power.toml

.PHONY: power-sources check-power-sources
