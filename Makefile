# ============================================================================
# Makefile : synthesis, layout and checks of Gwalior-RFD
# ============================================================================

# Every run uses four threads, so that results repeat exactly
THREADS      ?= 4
BUILD        ?= build

# Speed grades (constraints/rfd_grade.sdc): the layouts are built for
# LAYOUT_GRADE, and the project's checks time them at CHECK_GRADE
LAYOUT_GRADE ?= 1200
CHECK_GRADE  ?= $(LAYOUT_GRADE)
export RFD_GRADE := $(CHECK_GRADE)
FLOW_HOME    ?= /opt/orfs/flow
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

GRADE_STAMP    := $(BUILD)/grade/layout
SDC_rfd_decode := $(wildcard constraints/rfd_common.sdc constraints/rfd_grade.sdc constraints/rfd_decode.*.sdc) $(GRADE_STAMP)
SDC_rfd_top    := $(wildcard constraints/rfd_common.sdc constraints/rfd_grade.sdc constraints/rfd_top.*.sdc) $(GRADE_STAMP)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each
# stamp holds the sha256 of its inputs and is rewritten only when that sum
# changes, so that make sees a new date exactly then. The scratch file
# carries the shell's id, so that two make runs never share it.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE

# The layout's grade as a file, rewritten only when it changes, so that a
# new grade runs every stage again
$(GRADE_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo $(LAYOUT_GRADE) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# Stage checkpoints stay, so that a later stage reruns alone
.SECONDARY:
FORCE:

# ----------------------------------------------------------------------------
# Pictures of the placed levels
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(if $(wildcard $(BUILD)/$(level)/place.def),runs/$(level)_placed.png))

PARTITION_LEF := $(BUILD)/rfd_decode/views/rfd_decode.lef

# The README's picture, a reduced copy of the routed top's (ImageMagick)
pictures: runs/rfd_top_small.png
runs/rfd_top_small.png: runs/rfd_top_routed.png
	convert $< -resize 800x $@

runs/%_placed.png: $(BUILD)/%/place.def scripts/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS="$(if $(filter rfd_top,$*),$(PARTITION_LEF))" \
	  openroad -exit -no_init scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	@mv $(BUILD)/$*/placed.png $@
	@ls -l $@

# ----------------------------------------------------------------------------
# Supply sources of the top's sign-off
# ----------------------------------------------------------------------------

# The bump plan's pads, given to sign-off as points on the M9 straps under
# each pad. The file is committed, since sign-off reads it from a checkout.
.PHONY: bump-sources
bump-sources: $(BUILD)/rfd_top/pdn.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out signoff/rfd_top.bumps.toml

$(BUILD)/rfd_top/pdn.def: $(BUILD)/rfd_top/pdn.odb ;

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-rfd_decode check-floorplan-rfd_top check-floorplan-bad check-floorplan-bad-top
check-floorplan-rfd_decode: $(BUILD)/rfd_decode/place.def
	python3 scripts/check_floorplan.py --settings flow/rfd_decode/settings.tcl \
	  --def $< --lef-dir $(PLATFORM_DIR)/lef --stage placed

check-floorplan-rfd_top: $(BUILD)/rfd_top/place.def
	python3 scripts/check_floorplan.py --settings flow/rfd_top/settings.tcl \
	  --def $< --lef-dir $(PLATFORM_DIR)/lef --lef $(PARTITION_LEF) --stage placed

# A kept bad case must be refused, or the check has lost its teeth. The top's
# case reads the partition outline from a LEF of its own, so it needs no build.
define refuse_floorplan
	@mkdir -p $(BUILD)
	@log=$(BUILD)/$(notdir $(basename $(2))).log; \
	if python3 scripts/check_floorplan.py --settings $(1) --def $(2) --lef-dir $(PLATFORM_DIR)/lef \
	    $(3) --stage floorplan > $$log 2>&1; then \
	  echo "check_floorplan accepted $(2)"; exit 1; \
	elif grep -q Traceback $$log || ! grep -q '^FAIL' $$log; then \
	  cat $$log; echo "check_floorplan failed to run on $(2)"; exit 1; \
	else \
	  grep '^FAIL' $$log; echo "$(2) refused, as expected"; \
	fi
endef

check-floorplan-bad: check-floorplan-bad-top
	$(call refuse_floorplan,flow/rfd_decode/settings.tcl,tests/cases/floorplan_bad.def,)

check-floorplan-bad-top:
	$(call refuse_floorplan,flow/rfd_top/settings.tcl,tests/cases/floorplan_bad_top.def,--lef tests/cases/partition_outline.lef)

-include tools/*.mk murphi/model.mk scripts/flat_timing.mk formal/formal.mk

# ----------------------------------------------------------------------------
# Whole sign-off of both levels, outside CI
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS from the checkout, then judged by the
# sign-off command at both speed grades (partition first, since the top's
# check of levels reads its run) and by the project's own checks. Only SIGNOFF PASS counts. Every
# step runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS ?= 8
# A release run passes SIGNOFF_FLAGS=--release, which applies the release
# bars and compares the figures with the record
SIGNOFF_FLAGS ?=
# bench repeats sign-off's twelve bench runs in the team's simulator, whose
# process order differs. check-reset-paths-bad shows that check refusing a
# kept netlist in which rst_n reaches an output. check-loads finds no
# buffer or logic cell without a load in either final database.
OWN_CHECKS   := bench check-scan check-xprop check-targets flat-timing-grades \
                check-floorplan-rfd_decode check-floorplan-rfd_top \
                check-reset-paths check-reset-paths-bad check-loads

# Flat timing of the layout pair at both speed grades, a folder each. The
# second grade runs even when the first fails.
.PHONY: flat-timing-grades
flat-timing-grades:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing CHECK_GRADE=1067 FLAT_DIR=$(BUILD)/flat_1067 || status=1; \
	$(MAKE) --no-print-directory flat-timing CHECK_GRADE=1200 FLAT_DIR=$(BUILD)/flat_1200 || status=1; \
	exit $$status

.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory gds-rfd_decode views-rfd_decode || failed="$$failed partition-layout"; \
	for config in rfd_decode rfd_decode_1200; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config | tee $(BUILD)/signoff_$$config.log; \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff-$$config"; \
	done; \
	$(MAKE) --no-print-directory gds-rfd_top || failed="$$failed top-layout"; \
	for config in rfd_top rfd_top_1200; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config | tee $(BUILD)/signoff_$$config.log; \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q "^SIGNOFF PASS" || failed="$$failed signoff-$$config"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"
