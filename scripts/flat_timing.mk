# ============================================================================
# flat_timing.mk : flat timing of the top across its four partitions
# ============================================================================

# The top level's folder and constraints
FLAT_TOP     ?= rfd_top
FLAT_TOP_SDC ?= rfd_top
FLAT_DIR     ?= $(BUILD)/flat

FLAT_PARTITION_DEF     := $(BUILD)/rfd_decode/final.def
FLAT_PARTITION_NETLIST := $(BUILD)/rfd_decode/final.v
FLAT_BLOCK_LEF         := $(BUILD)/rfd_decode/views/rfd_decode.lef
FLAT_BLOCK_LIB         := $(BUILD)/rfd_decode/views/rfd_decode_slow.lib

# The routed top when it exists, else its latest placed database, whose
# netlist is then written from the DEF
FLAT_TOP_DEF     := $(firstword $(wildcard $(BUILD)/$(FLAT_TOP)/final.def $(BUILD)/$(FLAT_TOP)/cts.def \
                      $(BUILD)/$(FLAT_TOP)/place.def) $(BUILD)/$(FLAT_TOP)/final.def)
FLAT_TOP_NETLIST := $(if $(filter %/final.def,$(FLAT_TOP_DEF)),$(BUILD)/$(FLAT_TOP)/final.v,$(FLAT_DIR)/rfd_top.v)

# ----------------------------------------------------------------------------
# Parasitics, one set for both corners (ASAP7 has one RC deck)
# ----------------------------------------------------------------------------

# The levels' databases are never prerequisites here. Naming one would let
# the layout rules rebuild a level that another run is reading, so each
# file is tested by date in the recipe instead.
# Extracts one level when its DEF is newer: level, DEF, extra settings
define flat_spef
	@mkdir -p $(FLAT_DIR)
	@test -s $(2) || { echo "FAIL missing $(2)"; exit 1; }
	@if [ ! -s $(FLAT_DIR)/$(1).spef ] || [ $(2) -nt $(FLAT_DIR)/$(1).spef ] \
	    || [ scripts/extract_spef.tcl -nt $(FLAT_DIR)/$(1).spef ]; then \
	  echo "extracting $(1) from $(2)"; \
	  rm -f $(FLAT_DIR)/$(1).spef; \
	  LEVEL=$(1) DEF=$(2) SPEF=$(FLAT_DIR)/$(1).spef.part PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(3) \
	    openroad -exit -no_init scripts/extract_spef.tcl > $(FLAT_DIR)/extract_$(1).log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/extract_$(1).log; exit 1; }; \
	  mv $(FLAT_DIR)/$(1).spef.part $(FLAT_DIR)/$(1).spef; \
	  grep -h 'placement estimates' $(FLAT_DIR)/extract_$(1).log || true; \
	fi
endef

.PHONY: flat-spef
flat-spef:
	$(call flat_spef,rfd_decode,$(FLAT_PARTITION_DEF),BLOCK_LEFS= BLOCK_LIBS=)
	@test -s $(FLAT_BLOCK_LEF) || { echo "FAIL missing $(FLAT_BLOCK_LEF)"; exit 1; }
	$(call flat_spef,rfd_top,$(FLAT_TOP_DEF),NETLIST=$(FLAT_DIR)/rfd_top.v BLOCK_LEFS=$(FLAT_BLOCK_LEF) BLOCK_LIBS=$(FLAT_BLOCK_LIB))
	@if [ ! -s $(FLAT_DIR)/rfd_top.stitched.spef ] || [ $(FLAT_DIR)/rfd_decode.copy.spef -nt $(FLAT_DIR)/rfd_top.stitched.spef ] \
	    || [ $(FLAT_DIR)/rfd_top.spef -nt $(FLAT_DIR)/rfd_top.stitched.spef ] \
	    || [ $(FLAT_DIR)/rfd_decode.spef -nt $(FLAT_DIR)/rfd_top.stitched.spef ] \
	    || [ scripts/stitch_spef.py -nt $(FLAT_DIR)/rfd_top.stitched.spef ]; then \
	  python3 scripts/stitch_spef.py --top $(FLAT_DIR)/rfd_top.spef --partition $(FLAT_DIR)/rfd_decode.spef \
	    --instances u_decode0 u_decode1 u_decode2 u_decode3 \
	    --top-out $(FLAT_DIR)/rfd_top.stitched.part --partition-out $(FLAT_DIR)/rfd_decode.copy.spef \
	    || exit 1; \
	  mv $(FLAT_DIR)/rfd_top.stitched.part $(FLAT_DIR)/rfd_top.stitched.spef; \
	fi

# ----------------------------------------------------------------------------
# Timing sessions, one a scope and corner
# ----------------------------------------------------------------------------

# The flat sessions read the top's SPEF with the partition's input wires
# joined to it, and the rest of the partition's SPEF under each copy
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_DIR)/rfd_decode.spef \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_DIR)/rfd_top.stitched.spef \
  COPY_SPEF=$(FLAT_DIR)/rfd_decode.copy.spef

FLAT_SDC.partition.func  := constraints/rfd_decode.func.sdc
FLAT_SDC.flat.func       := constraints/$(FLAT_TOP_SDC).func.sdc
FLAT_SDC.partition.shift := constraints/rfd_decode.shift.sdc
FLAT_SDC.flat.shift      := constraints/$(FLAT_TOP_SDC).shift.sdc

# Runs one session: scope, mode, corner, output folder, SDC
define flat_session
	@mkdir -p $(4)
	@echo "timing $(1) in $(2) mode at $(3)"
	@$(FLAT_ENV) SDC=$(5) SCOPE=$(1) MODE=$(2) CORNER=$(3) OUT_DIR=$(4) \
	  sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(4)/$(1).$(2).log 2>&1; \
	  status=$$?; grep -h '^FAIL\|^worst\|^annotation\|^clock gates\|^reset\|^false\|measured$$' $(4)/$(1).$(2).log; \
	  if [ $$status -ne 0 ] || ! grep -q 'measured$$' $(4)/$(1).$(2).log; then \
	    echo "FAIL $(1) $(2) $(3): timing session stopped, see $(4)/$(1).$(2).log"; exit 1; \
	  fi
endef

# Every session of one corner: corner
define flat_corner
	$(call flat_session,partition,func,$(1),$(FLAT_DIR)/$(1),$(FLAT_SDC.partition.func))
	$(call flat_session,flat,func,$(1),$(FLAT_DIR)/$(1),$(FLAT_SDC.flat.func))
	$(call flat_session,partition,shift,$(1),$(FLAT_DIR)/$(1),$(FLAT_SDC.partition.shift))
	$(call flat_session,flat,shift,$(1),$(FLAT_DIR)/$(1),$(FLAT_SDC.flat.shift))
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-bad
flat-timing: flat-spef
	@rm -f $(FLAT_DIR)/slow/*.tsv $(FLAT_DIR)/fast/*.tsv
	$(call flat_corner,slow)
	$(call flat_corner,fast)
	python3 scripts/flat_timing.py --build $(FLAT_DIR) --corners slow fast --modes func shift \
	  --output $(FLAT_DIR)/flat_timing.txt --budget-output $(FLAT_DIR)/budget.txt \
	  --layout $(FLAT_TOP_DEF) $(FLAT_PARTITION_DEF)

# Judges one kept case, which must be refused with at least one line of
# the given kind: folder, modes, pattern of the FAIL lines
define flat_refused
	@if python3 scripts/flat_timing.py --build $(1) --corners slow --modes $(2) --output $(1)/verdict.txt \
	    > $(1)/verdict.log 2>&1; then \
	  echo "flat timing accepted the case in $(1)"; exit 1; \
	elif grep -q Traceback $(1)/verdict.log || ! grep -qE '$(3)' $(1)/verdict.txt; then \
	  tail -20 $(1)/verdict.log; echo "flat timing failed to judge the case in $(1)"; exit 1; \
	else \
	  grep -E '$(3)' $(1)/verdict.txt | head -4; \
	  echo "$$(grep -cE '$(3)' $(1)/verdict.txt) lines refuse the case in $(1), as expected"; \
	fi
endef

# Four kept cases that must be refused, or the check has lost its teeth.
# Partition constraints with the output budgets of release 1.1, under which
# flat slack falls short of budgeted slack. A
# functional scan budget that leaves the chains' entry into each partition
# no time. Functional constraints without the scan budgets or the false
# paths, whose untimed scan pins have no exception to excuse them. A shift
# budget that leaves the same entry no time at the shift period.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
flat-timing-bad: flat-spef
	@rm -rf $(FLAT_BAD_DIR)
	$(call flat_session,partition,func,slow,$(FLAT_BAD_DIR)/budget/slow,$(FLAT_SDC.partition.func))
	$(call flat_session,flat,func,slow,$(FLAT_BAD_DIR)/budget/slow,tests/cases/flat_bad_budget.sdc)
	$(call flat_refused,$(FLAT_BAD_DIR)/budget,func,^FAIL slow func: u_decode./scan_in\[.\]: setup slack)
	@mkdir -p $(FLAT_BAD_DIR)/untimed/slow
	@cp $(FLAT_BAD_DIR)/budget/slow/partition.func.* $(FLAT_BAD_DIR)/untimed/slow/
	$(call flat_session,flat,func,slow,$(FLAT_BAD_DIR)/untimed/slow,tests/cases/flat_bad_untimed.sdc)
	$(call flat_refused,$(FLAT_BAD_DIR)/untimed,func,^FAIL slow func: u_decode./scan_(in|out)\[.\]: loaded but untimed)
	$(call flat_session,partition,shift,slow,$(FLAT_BAD_DIR)/shift/slow,$(FLAT_SDC.partition.shift))
	$(call flat_session,flat,shift,slow,$(FLAT_BAD_DIR)/shift/slow,tests/cases/flat_bad_shift.sdc)
	$(call flat_refused,$(FLAT_BAD_DIR)/shift,shift,^FAIL slow shift: u_decode./scan_in\[.\]: setup slack)
	$(call flat_session,partition,func,slow,$(FLAT_BAD_DIR)/output/slow,tests/cases/flat_bad_partition_budget.sdc)
	$(call flat_session,flat,func,slow,$(FLAT_BAD_DIR)/output/slow,$(FLAT_SDC.flat.func))
	$(call flat_refused,$(FLAT_BAD_DIR)/output,func,^FAIL slow func: u_decode./(ret_valid|ret_data\[[0-9]+\]|dsp_credit): flat (setup|hold) slack .* under the budgeted)

