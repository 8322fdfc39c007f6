# ============================================================================
# eco.mk : gatesyn and laypnr steps of the release 1.1 reset ECO
# ============================================================================

# The ECO level works on the routed 1.0 top and keeps its partitions
ECO_BUILD              := $(BUILD)/rfd_top_eco
ECO_START              := $(BUILD)/rfd_top/final.odb
RTL_rfd_top_eco         = $(addprefix $(ECO_SRC)/,$(RTL_ALL))
SDC_rfd_top_eco        := $(wildcard constraints/rfd_common.sdc constraints/rfd_top.*.sdc constraints/rfd_top_eco.*.sdc)
BLACKBOX_rfd_top_eco = $(BLACKBOX_rfd_top)
BOX_LIBS_rfd_top_eco = $(BOX_LIBS_rfd_top)
BOX_LEFS_rfd_top_eco = $(BOX_LEFS_rfd_top)
BOX_GDS_rfd_top_eco = $(BOX_GDS_rfd_top)
TOP_METAL_rfd_top_eco = $(TOP_METAL_rfd_top)

ECO_SETTINGS := flow/common.tcl flow/rfd_top/settings.tcl flow/rfd_top_eco/settings.tcl

# Synthesis of the patched RTL, which equivalence compares with the layout
$(ECO_BUILD)/stamps/synth.sha: $(ECO_SRC)/stamp $(SDC_rfd_top_eco) $(BUILD)/rfd_decode/views/rfd_decode_slow.lib
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.sha
	@mkdir -p $(ECO_BUILD)
	@start=$$(date +%s); \
	SYNTH_TOP=rfd_top SYNTH_RTL="$(RTL_rfd_top_eco)" SYNTH_SDC=constraints/rfd_top_eco.flow.sdc \
	  SYNTH_OUT=$(ECO_BUILD) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(BOX_LIBS_rfd_top)" SYNTH_LEFS="$(SYNTH_LEFS) $(BOX_LEFS_rfd_top)" \
	  SYNTH_BLACKBOX="$(BLACKBOX_rfd_top)" \
	  $(SYNTHESIS) tools/synth.tcl > $(ECO_BUILD)/synth.log 2>&1; \
	status=$$?; \
	echo "synth $$(( $$(date +%s) - start ))" > $(ECO_BUILD)/synth.seconds; \
	if [ $$status -ne 0 ]; then tail -30 $(ECO_BUILD)/synth.log; exit $$status; fi
	@grep -h 'FLOW-040' $(ECO_BUILD)/synth.log

# Gates rewired on the routed 1.0 top, and the touched nets routed again
$(ECO_BUILD)/stamps/route.sha: $(ECO_START) flow/eco_reset.tcl $(ECO_SETTINGS) FORCE
	$(content_stamp)
$(ECO_BUILD)/route.odb: export ECO_START := $(ECO_START)
$(ECO_BUILD)/route.odb: $(ECO_BUILD)/stamps/route.sha
	$(call layout_stage,rfd_top_eco,eco_reset)

# Reset input timed on the extraction of the rerouted database
$(ECO_BUILD)/stamps/eco.sha: $(ECO_BUILD)/route.odb $(ECO_BUILD)/route.spef flow/eco_reset_timing.tcl \
    $(ECO_SETTINGS) $(SDC_rfd_top_eco) FORCE
	$(content_stamp)
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/stamps/eco.sha
	$(call layout_stage,rfd_top_eco,eco_reset_timing)

$(ECO_BUILD)/stamps/final.sha: $(ECO_BUILD)/eco.odb $(ECO_SETTINGS)
$(ECO_BUILD)/final.gds: $(BUILD)/rfd_decode/final.gds

.PHONY: synth-rfd_top_eco route-rfd_top_eco final-rfd_top_eco gds-rfd_top_eco
synth-rfd_top_eco: $(ECO_BUILD)/synth.v
route-rfd_top_eco: $(ECO_BUILD)/route.odb
final-rfd_top_eco: $(ECO_BUILD)/final.odb
gds-rfd_top_eco: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.gds runs/rfd_top_eco_routed.png
