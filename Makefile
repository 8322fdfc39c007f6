# ============================================================================
# Makefile : synthesis, layout and checks of Gwalior-RFD
# ============================================================================

# Every run uses four threads, so that results repeat exactly
THREADS      ?= 4
BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LEVELS       := rfd_decode rfd_top

# ----------------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------------

RTL_ALL        := $(shell grep -Ev '^[[:space:]]*(\#|//|$$)' rtl/files.f)
RTL_rfd_decode := rtl/rfd_pkg.sv rtl/rfd_clock_gate.sv rtl/rfd_sram_256x128.sv \
                  rtl/rfd_sram_64x256.sv rtl/rfd_seg_queue.sv rtl/rfd_lane.sv \
                  rtl/rfd_recon_buf.sv rtl/rfd_return.sv rtl/rfd_decode.sv
RTL_rfd_top    := $(RTL_ALL)

SDC_rfd_decode := $(wildcard constraints/rfd_common.sdc constraints/rfd_decode.*.sdc)
SDC_rfd_top    := $(wildcard constraints/rfd_common.sdc constraints/rfd_top.*.sdc)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each
# stamp holds the sha256 of its inputs and is rewritten only when that sum
# changes, so that make sees a new date exactly then.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Pictures of the placed levels
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(if $(wildcard $(BUILD)/$(level)/place.def),runs/$(level)_placed.png))

runs/%_placed.png: $(BUILD)/%/place.def scripts/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	@mv $(BUILD)/$*/placed.png $@
	@ls -l $@

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-rfd_decode check-floorplan-bad
check-floorplan-rfd_decode: $(BUILD)/rfd_decode/place.def
	python3 scripts/check_floorplan.py --settings flow/rfd_decode/settings.tcl \
	  --def $< --lef-dir $(PLATFORM_DIR)/lef --stage placed

# The kept bad case must be refused, or the check has lost its teeth
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --settings flow/rfd_decode/settings.tcl \
	    --def tests/cases/floorplan_bad.def --lef-dir $(PLATFORM_DIR)/lef --stage floorplan \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan accepted tests/cases/floorplan_bad.def"; exit 1; \
	else \
	  grep '^FAIL' $(BUILD)/check_floorplan_bad.log; echo "bad floorplan refused, as expected"; \
	fi

-include tools/*.mk murphi/model.mk
