# ============================================================================
# checks.mk : scan shift, four-state and layout target checks
# ============================================================================

CHECKS_DIR    := $(BUILD)/checks
CHECK_SIM     := timeout 300 poppy sim --threads $(THREADS)
CELL_DIR      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS   := AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020
MACRO_MODELS  := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv

.PHONY: check-scan check-scan-bad scan-shift check-xprop check-xprop-bad xprop-run \
        check-targets check-targets-bad

# Arguments of refuse are a command, its log and the text that the refusal
# must show. A bad input passes only when the check fails for the reason
# that was put into it.
define refuse
	@if $(1) > $(2) 2>&1; then \
	  cat $(2); echo "bad input accepted, see $(2)"; exit 1; \
	elif ! grep -qF '$(3)' $(2); then \
	  cat $(2); echo "failed without the expected refusal '$(3)', see $(2)"; exit 1; \
	else \
	  grep -F '$(3)' $(2) | head -3; echo "refused, as expected"; \
	fi
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The PDK models only its RVT cells. The LVT and SLVT cells have the same
# functions, so they run as renamed copies in the build folder. The clock
# tree's gates are SLVT, so the sequential cells get an SLVT copy too.
SCAN_CELLS := $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_DIR)/empty.v \
              $(addprefix $(CELL_DIR)/asap7sc7p5t_,$(addsuffix .v,$(CELL_GROUPS))) \
              $(foreach vt,L SL,$(addprefix $(CHECKS_DIR)/cells/$(vt)/,$(addsuffix .v,$(CELL_GROUPS) empty))) \
              $(CHECKS_DIR)/cells/SL/SEQ_RVT_TT_220101.v

$(CHECKS_DIR)/cells/L/%.v: $(CELL_DIR)/asap7sc7p5t_%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/SL/%.v: $(CELL_DIR)/asap7sc7p5t_%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Fill of the routed netlists, in every flavor
$(CHECKS_DIR)/cells/L/empty.v $(CHECKS_DIR)/cells/SL/empty.v: $(CELL_DIR)/empty.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(notdir $(patsubst %/,%,$(dir $@)))/g' $< > $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

$(BUILD)/%/scan_stitch.v: $(BUILD)/%/scan_stitch.odb ;

SCAN_PORTS_rfd_decode := --chains 0 1 2
SCAN_PORTS_rfd_top    := --chains 12 13 14 15 16 17 18 19 --partition-ports 0 1 2 3 4 5 6 7 8 9 10 11
SCAN_BENCH_rfd_decode := tb/scan/rfd_scan_shift.sv tb/scan/rfd_decode_scan_tb.sv
SCAN_BENCH_rfd_top    := tb/scan/rfd_scan_shift.sv tb/scan/rfd_decode_scan_stub.sv tb/scan/rfd_top_scan_tb.sv

# The chains are put in clock-leaf order with the tree, so the shift runs
# on the routed netlists
check-scan: $(BUILD)/rfd_decode/final.v $(BUILD)/rfd_top/final.v $(SCAN_CELLS)
	@$(MAKE) --no-print-directory scan-shift LEVEL=rfd_decode NETLIST=$(BUILD)/rfd_decode/final.v RUN=rfd_decode
	@$(MAKE) --no-print-directory scan-shift LEVEL=rfd_top NETLIST=$(BUILD)/rfd_top/final.v RUN=rfd_top

# One run, given LEVEL, NETLIST and RUN. The trace and the simulation each give a
# verdict, and a broken trace still lets the simulation show its own.
scan-shift: $(SCAN_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan
	@log=$(CHECKS_DIR)/scan/$(RUN).log; \
	python3 scripts/scan_chains.py expect $(NETLIST) $(SCAN_PORTS_$(LEVEL)) \
	  -o $(CHECKS_DIR)/scan/$(RUN).f > $$log 2>&1; \
	traced=$$?; \
	$(CHECK_SIM) -nospecify --top $(LEVEL)_scan_tb -f $(CHECKS_DIR)/scan/$(RUN).f \
	  $(SCAN_CELLS) $(MACRO_MODELS) $(NETLIST) $(SCAN_BENCH_$(LEVEL)) >> $$log 2>&1; \
	simulated=$$?; \
	cat $$log; \
	if [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN PASS' $$log \
	   && ! grep -qE 'SCAN FAIL|ERROR|Traceback' $$log; then \
	  echo "$(RUN): scan shift passed"; \
	else \
	  echo "$(RUN): scan shift failed, see $$log"; exit 1; \
	fi

# A link of partition chain 1 fed from chain 2, and two partition scan
# inputs exchanged at the top
check-scan-bad: $(BUILD)/rfd_decode/scan_stitch.v $(BUILD)/rfd_top/scan_stitch.v $(SCAN_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py cross $< $(CHECKS_DIR)/scan/crossed_link.v --chain 1 --source 2
	$(call refuse,$(MAKE) --no-print-directory scan-shift LEVEL=rfd_decode \
	  NETLIST=$(CHECKS_DIR)/scan/crossed_link.v RUN=crossed_link,$(CHECKS_DIR)/scan/crossed_link.make.log,scan_out[1] follows scan_in[1] at no shift)
	python3 scripts/scan_chains.py swap $(BUILD)/rfd_top/scan_stitch.v $(CHECKS_DIR)/scan/swapped_pins.v --instance u_decode1
	$(call refuse,$(MAKE) --no-print-directory scan-shift LEVEL=rfd_top \
	  NETLIST=$(CHECKS_DIR)/scan/swapped_pins.v RUN=swapped_pins,$(CHECKS_DIR)/scan/swapped_pins.make.log,scan_in[4] does not arrive at u_decode1.scan_in[1])

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

XPROP_MODELS := $(MACRO_MODELS) sim/cells/ICGx2_ASAP7_75t_R.sv
XPROP_BENCH  := tb/xprop/rfd_xprop_tb.sv
XPROP_BAD    := $(CHECKS_DIR)/xprop/bad_rtl

# The RTL, then the routed netlists of both levels with the PDK's cell models
check-xprop: $(RTL_ALL) $(XPROP_MODELS) $(XPROP_BENCH) $(BUILD)/rfd_top/final.v $(BUILD)/rfd_decode/final.v $(SCAN_CELLS)
	@$(MAKE) --no-print-directory xprop-run XPROP_RTL="$(RTL_ALL)" RUN=rfd_top
	@$(MAKE) --no-print-directory xprop-run RUN=rfd_top_netlist \
	  XPROP_RTL="-nospecify $(SCAN_CELLS) $(BUILD)/rfd_decode/final.v $(BUILD)/rfd_top/final.v"

# One run, given XPROP_RTL and RUN
xprop-run:
	@mkdir -p $(CHECKS_DIR)/xprop
	@log=$(CHECKS_DIR)/xprop/$(RUN).log; \
	$(CHECK_SIM) --top rfd_xprop_tb $(XPROP_RTL) $(XPROP_MODELS) $(XPROP_BENCH) > $$log 2>&1; \
	status=$$?; \
	grep -v 'has no time unit' $$log; \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $$log && ! grep -qE 'XPROP FAIL|ERROR' $$log; then \
	  echo "$(RUN): no control output unknown after reset"; \
	else \
	  echo "$(RUN): four-state check failed, see $$log"; exit 1; \
	fi

# The reset of the configuration read-out valid register taken out
check-xprop-bad: $(RTL_ALL) $(XPROP_MODELS) $(XPROP_BENCH)
	@rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)
	cp $(RTL_ALL) $(XPROP_BAD)/
	sed -i '/if (reset) begin/,/end else begin/{/ out_valid /d}' $(XPROP_BAD)/rfd_cfg_dec.sv
	@removed=$$(diff rtl/rfd_cfg_dec.sv $(XPROP_BAD)/rfd_cfg_dec.sv | grep -c '^<'); \
	if [ "$$removed" != 1 ]; then echo "$$removed lines removed, not exactly the reset of out_valid"; exit 1; fi
	$(call refuse,$(MAKE) --no-print-directory xprop-run \
	  XPROP_RTL="$(patsubst rtl/%,$(XPROP_BAD)/%,$(RTL_ALL))" RUN=bad_rtl,$(CHECKS_DIR)/xprop/bad_rtl.make.log,cfg_out_valid is unknown)

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

# SLVT share from the final DEF when the layout is finished, else the placed one
target_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/place.def)

check-targets: $(BUILD)/rfd_decode/place.def $(BUILD)/rfd_top/place.def $(PARTITION_LEF)
	python3 scripts/check_targets.py --lef-dir $(PLATFORM_DIR)/lef --lef $(PARTITION_LEF) \
	  $(foreach level,$(LEVELS),--placed $(level)=$(BUILD)/$(level)/place.def --def $(level)=$(call target_def,$(level)) \
	    --settings $(level)=flow/$(level)/settings.tcl --report $(level)=$(BUILD)/signoff/$(level)/report.json)

check-targets-bad:
	@mkdir -p $(CHECKS_DIR)/targets
	$(call refuse,python3 scripts/check_targets.py --only slvt --levels rfd_decode \
	  --def rfd_decode=tests/cases/targets_bad_slvt.def,$(CHECKS_DIR)/targets/bad_slvt.log,FAIL slvt rfd_decode: 3 of 10 cells)
	$(call refuse,python3 scripts/check_targets.py --only ir \
	  --report rfd_decode=tests/cases/targets_bad_ir_decode.json \
	  --report rfd_top=tests/cases/targets_bad_ir_top.json,$(CHECKS_DIR)/targets/bad_ir.log,FAIL ir: rfd_decode 0.45%)

# ----------------------------------------------------------------------------
# Clock insertion and hold buffers by class
# ----------------------------------------------------------------------------

# One session per corner and level, on a stage's database (STAGE, final by
# default), with the per-instance power of the level's sign-off run. The
# lines go to runs/clock_hold_$(TAG).txt. The databases are read as they
# stand, so that an older build folder can be tabulated too. CLOCK_POWER=none
# leaves the power out, for a stage that sign-off has not judged.
STAGE       ?= final
TAG         ?= current
CLOCK_POWER ?= signoff
.PHONY: clock-table
clock-table:
	@mkdir -p $(CHECKS_DIR)/clock
	@for level in $(LEVELS); do for corner in slow fast; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    CORNER=$$corner STAGE=$(STAGE) BLOCK_LEFS="$$( [ $$level = rfd_top ] && echo $(BOX_LEFS_rfd_top) )" \
	    BLOCK_LIBS="$$( [ $$level = rfd_top ] && echo $(BOX_LIBS_rfd_top) )" \
	    $(if $(filter none,$(CLOCK_POWER)),,POWER_INSTANCES=$(BUILD)/signoff/$$level/power/instances.tsv) \
	    $(LAYOUT) -exit scripts/clock_table.tcl > $(CHECKS_DIR)/clock/$$level.$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock/$$level.$$corner.log; exit 1; }; \
	done; done
	@{ echo "# generated by 'make clock-table' (scripts/clock_table.tcl) from the $(STAGE) databases, power from the sign-off runs' instances.tsv"; \
	  grep -h '^\(INSERTION\|OFFSET\|PARTITION\|CLOCKSTAGE\|SRAM\|HOLD\|CELLS\|POWER\)' $(CHECKS_DIR)/clock/*.slow.log; \
	  grep -h '^\(INSERTION\|OFFSET\|PARTITION\|CLOCKSTAGE\|SRAM\)' $(CHECKS_DIR)/clock/*.fast.log; } > runs/clock_hold_$(TAG).txt
	@cat runs/clock_hold_$(TAG).txt

# ----------------------------------------------------------------------------
# Reset paths of the top
# ----------------------------------------------------------------------------

# One laypnr session a corner and mode, on a database and its constraints:
# database, log folder, partition views
define reset_paths
	@mkdir -p $(2)
	@for corner in slow fast; do for mode in func shift; do \
	  LEVEL=rfd_top BUILD_DIR=$(dir $(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	    CORNER=$$corner MODE=$$mode DATABASE=$(1) SDC=constraints/rfd_top.$$mode.sdc \
	    BLOCK_LEFS="$(3)" BLOCK_LIBS="$(4)" \
	    $(LAYOUT) -exit scripts/check_reset_paths.tcl > $(2)/$$corner.$$mode.log 2>&1; \
	  status=$$?; grep -h '^FAIL\|^PASS\|^endpoint' $(2)/$$corner.$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(2)/$$corner.$$mode.log; then failed=1; fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "reset paths: FAIL, see $(2)"; exit 1; fi; \
	echo "reset paths: PASS at slow and fast in func and shift"
endef

.PHONY: check-reset-paths check-reset-paths-bad
check-reset-paths: $(BUILD)/rfd_top/final.odb
	$(call reset_paths,$(BUILD)/rfd_top/final.odb,$(CHECKS_DIR)/reset_paths,$(BOX_LEFS_rfd_top),$(BOX_LIBS_rfd_top))

# A kept netlist whose rst_n gates mc_req_ready[0] must fail
check-reset-paths-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call refuse,$(MAKE) --no-print-directory reset-paths-run DATABASE=tests/cases/reset_paths_bad.v \
	  RUN=bad,$(CHECKS_DIR)/reset_paths_bad.make.log,rst_n reaches mc_req_ready[0])

.PHONY: reset-paths-run
reset-paths-run:
	$(call reset_paths,$(DATABASE),$(CHECKS_DIR)/reset_paths_$(RUN),,)

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------

# One laypnr session a level on its final database; the kept bad netlist
# has a buffer that drives nothing and must fail
define check_loads
	@mkdir -p $(CHECKS_DIR)/loads
	LEVEL=$(1) BUILD_DIR=$(dir $(2)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DATABASE=$(2) \
	  BLOCK_LEFS="$(3)" BLOCK_LIBS="$(4)" \
	  $(LAYOUT) -exit scripts/check_loads.tcl > $(CHECKS_DIR)/loads/$(5).log 2>&1; \
	  status=$$?; grep -h '^FAIL\|^PASS' $(CHECKS_DIR)/loads/$(5).log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(CHECKS_DIR)/loads/$(5).log
endef

.PHONY: check-loads check-loads-bad
check-loads: $(BUILD)/rfd_decode/final.odb $(BUILD)/rfd_top/final.odb
	$(call check_loads,rfd_decode,$(BUILD)/rfd_decode/final.odb,,,rfd_decode)
	$(call check_loads,rfd_top,$(BUILD)/rfd_top/final.odb,$(BOX_LEFS_rfd_top),$(BOX_LIBS_rfd_top),rfd_top)

check-loads-bad:
	@mkdir -p $(CHECKS_DIR)/loads
	$(call refuse,$(MAKE) --no-print-directory check-loads-run,$(CHECKS_DIR)/loads/bad.make.log,idle_buffer (BUFx2_ASAP7_75t_L) drives no load)

.PHONY: check-loads-run
check-loads-run:
	$(call check_loads,rfd_decode,tests/cases/loads_bad.v,,,bad)

# ----------------------------------------------------------------------------
# Port slacks on sign-off's parasitics
# ----------------------------------------------------------------------------

# Ready and valid outputs and rst_n of a top netlist, at SS and FF, on the
# parasitics that a sign-off run wrote: NETLIST, SIGNOFF_RUN, PREFIX, TAG.
# The lines go to runs/port_slacks_$(TAG).txt.
.PHONY: port-slacks
port-slacks:
	@mkdir -p $(CHECKS_DIR)/port_slacks
	@for corner in SS FF; do \
	  LEVEL=rfd_top PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner NETLIST=$(NETLIST) \
	    SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef SDC=constraints/$(PREFIX).func.sdc \
	    BLOCK_LEFS="$(BOX_LEFS_rfd_top)" BLOCK_LIBS="$(BOX_LIBS_rfd_top)" \
	    sta -no_init -threads $(THREADS) -exit scripts/port_slacks.tcl > $(CHECKS_DIR)/port_slacks/$(TAG).$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/port_slacks/$(TAG).$$corner.log; exit 1; }; \
	done
	@{ echo "# generated by 'make port-slacks' (scripts/port_slacks.tcl) from $(NETLIST) on the parasitics of $(SIGNOFF_RUN)"; \
	  grep -h '^\(OUTPUT\|RESET\)' $(CHECKS_DIR)/port_slacks/$(TAG).SS.log $(CHECKS_DIR)/port_slacks/$(TAG).FF.log; } \
	  > runs/port_slacks_$(TAG).txt
	@cat runs/port_slacks_$(TAG).txt
