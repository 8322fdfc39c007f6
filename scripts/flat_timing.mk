# ============================================================================
# flat_timing.mk : flat timing of the top across its four partitions
# ============================================================================

FLAT_DIR     := $(BUILD)/flat

FLAT_PARTITION_DEF     := $(BUILD)/rfd_decode/final.def
FLAT_PARTITION_NETLIST := $(BUILD)/rfd_decode/final.v
FLAT_BLOCK_LEF         := $(BUILD)/rfd_decode/views/rfd_decode.lef
FLAT_BLOCK_LIB         := $(BUILD)/rfd_decode/views/rfd_decode_slow.lib

# The routed top when it exists, else its latest placed database, whose
# netlist is then written from the DEF
FLAT_TOP_DEF     := $(firstword $(wildcard $(BUILD)/rfd_top/final.def $(BUILD)/rfd_top/cts.def \
                      $(BUILD)/rfd_top/place.def) $(BUILD)/rfd_top/final.def)
FLAT_TOP_NETLIST := $(if $(filter %/final.def,$(FLAT_TOP_DEF)),$(BUILD)/rfd_top/final.v,$(FLAT_DIR)/rfd_top.v)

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
  PARTITION_SDC=constraints/rfd_decode.func.sdc \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_DIR)/rfd_top.stitched.spef \
  COPY_SPEF=$(FLAT_DIR)/rfd_decode.copy.spef

# Runs one session: scope, corner, output folder, top SDC
define flat_session
	@mkdir -p $(3)
	@echo "timing $(1) at $(2)"
	@$(FLAT_ENV) TOP_SDC=$(4) SCOPE=$(1) CORNER=$(2) OUT_DIR=$(3) \
	  sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(3)/$(1).log 2>&1; \
	  status=$$?; grep -h '^FAIL\|^worst\|^annotation\|^reset\|measured$$' $(3)/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q 'measured$$' $(3)/$(1).log; then \
	    echo "FAIL $(1) $(2): timing session stopped, see $(3)/$(1).log"; exit 1; \
	  fi
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-bad
flat-timing: flat-spef
	@rm -f $(FLAT_DIR)/slow/*.tsv $(FLAT_DIR)/fast/*.tsv
	$(call flat_session,partition,slow,$(FLAT_DIR)/slow,)
	$(call flat_session,flat,slow,$(FLAT_DIR)/slow,constraints/rfd_top.func.sdc)
	$(call flat_session,partition,fast,$(FLAT_DIR)/fast,)
	$(call flat_session,flat,fast,$(FLAT_DIR)/fast,constraints/rfd_top.func.sdc)
	python3 scripts/flat_timing.py --build $(FLAT_DIR) --corners slow fast --output $(FLAT_DIR)/flat_timing.txt \
	  --budget-output $(FLAT_DIR)/budget.txt --layout $(FLAT_TOP_DEF) $(FLAT_PARTITION_DEF)

# A top SDC whose scan budget leaves the chains' entry into each partition
# no time must be refused, or the check has lost its teeth
FLAT_BAD_DIR := $(FLAT_DIR)/bad
flat-timing-bad: flat-spef
	@rm -rf $(FLAT_BAD_DIR)
	$(call flat_session,partition,slow,$(FLAT_BAD_DIR)/slow,)
	$(call flat_session,flat,slow,$(FLAT_BAD_DIR)/slow,tests/cases/flat_bad_budget.sdc)
	@if python3 scripts/flat_timing.py --build $(FLAT_BAD_DIR) --corners slow --output $(FLAT_BAD_DIR)/verdict.txt \
	    > $(FLAT_BAD_DIR)/verdict.log 2>&1; then \
	  echo "flat timing accepted tests/cases/flat_bad_budget.sdc"; exit 1; \
	elif grep -q Traceback $(FLAT_BAD_DIR)/verdict.log \
	    || ! grep -q '^FAIL slow: u_decode./scan_in\[.\]: setup slack' $(FLAT_BAD_DIR)/verdict.txt; then \
	  tail -20 $(FLAT_BAD_DIR)/verdict.log; echo "flat timing failed to judge tests/cases/flat_bad_budget.sdc"; exit 1; \
	else \
	  grep '^FAIL.*scan_in' $(FLAT_BAD_DIR)/verdict.txt | head -4; \
	  echo "tests/cases/flat_bad_budget.sdc refused, as expected"; \
	fi
