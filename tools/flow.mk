# ============================================================================
# flow.mk : gatesyn, laypnr and eqcheck steps of every level
# ============================================================================

SYNTHESIS := gatesyn
LAYOUT    := laypnr
EQUIVALENCE := eqcheck

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner: RVT flops and port drivers, LVT logic
SYNTH_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
              $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x256.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

# The top sees each partition as a hard macro with the views of its layout
BLACKBOX_rfd_top   := rfd_decode
BOX_LIBS_rfd_top   := $(BUILD)/rfd_decode/views/rfd_decode_slow.lib
BOX_LEFS_rfd_top   := $(BUILD)/rfd_decode/views/rfd_decode.lef
BOX_GDS_rfd_top    := $(BUILD)/rfd_decode/final.gds
TOP_METAL_rfd_top  := M7

# Runs a layout stage: LEVEL, stage name and a speed grade other than the
# layout's; logs its time in seconds
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  RFD_GRADE=$(if $(3),$(3),$(LAYOUT_GRADE)) \
	  BLOCK_LEFS="$(BOX_LEFS_$(1))" BLOCK_LIBS="$(BOX_LIBS_$(1))" FLOW_HOOKS=tools/hooks \
	  $(LAYOUT) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start ))" > $(BUILD)/$(1)/$(2).seconds; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$(1)/$(2).log; exit $$status; fi; \
	echo "$(1) $(2): $$(cat $(BUILD)/$(1)/$(2).seconds | cut -d' ' -f2) s"
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

$(BUILD)/%/stamps/synth.sha: tools/synth.tcl FORCE
	$(content_stamp)

$(BUILD)/rfd_decode/stamps/synth.sha: $(RTL_rfd_decode) $(SDC_rfd_decode)
$(BUILD)/rfd_top/stamps/synth.sha: $(RTL_rfd_top) $(SDC_rfd_top) $(BOX_LIBS_rfd_top)

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth.sha
	@mkdir -p $(BUILD)/$*
	@start=$$(date +%s); \
	SYNTH_TOP=$* SYNTH_RTL="$(RTL_$*)" SYNTH_SDC=constraints/$*.flow.sdc RFD_GRADE=$(LAYOUT_GRADE) \
	  SYNTH_OUT=$(BUILD)/$* SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(BOX_LIBS_$*)" SYNTH_LEFS="$(SYNTH_LEFS) $(BOX_LEFS_$*)" \
	  SYNTH_BLACKBOX="$(BLACKBOX_$*)" \
	  $(SYNTHESIS) tools/synth.tcl > $(BUILD)/$*/synth.log 2>&1; \
	status=$$?; \
	echo "synth $$(( $$(date +%s) - start ))" > $(BUILD)/$*/synth.seconds; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$*/synth.log; exit $$status; fi
	@grep -h 'FLOW-040' $(BUILD)/$*/synth.log

# ----------------------------------------------------------------------------
# Layout stages, each from the checkpoint of the one before
# ----------------------------------------------------------------------------

LAYOUT_COMMON = flow/common.tcl flow/$*/settings.tcl constraints/$*.flow.sdc constraints/rfd_common.sdc

$(BUILD)/%/stamps/floorplan.sha: $(BUILD)/%/synth.v flow/floorplan.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/pdn.sha: $(BUILD)/%/floorplan.odb flow/pdn.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/scan_swap.sha: $(BUILD)/%/pdn.odb flow/scan_swap.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/global_place.sha: $(BUILD)/%/scan_swap.odb flow/global_place.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/scan_stitch.sha: $(BUILD)/%/global_place.odb flow/scan_stitch.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/place.sha: $(BUILD)/%/scan_stitch.odb flow/place.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/cts.sha: $(BUILD)/%/place.odb flow/cts.tcl flow/clock_taps.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/route.sha: $(BUILD)/%/cts.odb flow/route.tcl flow/clock_taps.tcl tools/hooks/routed_repair.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/final.sha: $(BUILD)/%/route.odb flow/final.tcl tools/hooks/final_checks.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/route_rc.sha: $(BUILD)/%/route.odb flow/route_rc.tcl FORCE
	$(content_stamp)
$(BUILD)/%/stamps/eco.sha: $(BUILD)/%/route.odb $(BUILD)/%/route.spef flow/eco.tcl flow/clock_taps.tcl FORCE
	$(content_stamp)

# The top's last repairs are an ECO on its routed database
$(BUILD)/rfd_top/stamps/final.sha: $(BUILD)/rfd_top/eco.odb
$(BUILD)/%/stamps/report.sha: $(BUILD)/%/final.odb flow/report.tcl constraints/%.func.sdc FORCE
	$(content_stamp)
$(BUILD)/%/stamps/views.sha: $(BUILD)/%/final.odb flow/views.tcl constraints/%.func.sdc FORCE
	$(content_stamp)

# Every stamp also covers the shared scripts and the level's settings
$(foreach level,$(LEVELS),$(foreach stage,floorplan pdn scan_swap global_place scan_stitch place cts route route_rc eco final report views,\
  $(eval $(BUILD)/$(level)/stamps/$(stage).sha: flow/common.tcl flow/$(level)/settings.tcl \
    $(SDC_$(level)))))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan.sha
	$(call layout_stage,$*,floorplan)
$(BUILD)/%/pdn.odb: $(BUILD)/%/stamps/pdn.sha
	$(call layout_stage,$*,pdn)
$(BUILD)/%/scan_swap.odb: $(BUILD)/%/stamps/scan_swap.sha
	$(call layout_stage,$*,scan_swap)
$(BUILD)/%/global_place.odb: $(BUILD)/%/stamps/global_place.sha
	$(call layout_stage,$*,global_place)
$(BUILD)/%/scan_stitch.odb: $(BUILD)/%/stamps/scan_stitch.sha
	$(call layout_stage,$*,scan_stitch)
$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place.sha
	$(call layout_stage,$*,place)
$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts.sha
	$(call layout_stage,$*,cts)
$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route.sha
	$(call layout_stage,$*,route)
$(BUILD)/%/route.spef: $(BUILD)/%/stamps/route_rc.sha
	$(call layout_stage,$*,route_rc)
$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco.sha
	$(call layout_stage,$*,eco)
$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final.sha
	$(call layout_stage,$*,final)
# One session a corner, so that each view has its own clock-to-output
$(BUILD)/%/views/stamp: $(BUILD)/%/stamps/views.sha
	@for corner in slow fast typical; do \
	  CORNER=$$corner $(MAKE) --no-print-directory view-stage LEVEL=$* CORNER=$$corner || exit 1; \
	done
	@touch $@

# Extracted timing of the routed level, one session a corner
$(BUILD)/%/reports/final.stamp: $(BUILD)/%/stamps/report.sha
	@for corner in slow fast typical; do \
	  CORNER=$$corner $(MAKE) --no-print-directory report-stage LEVEL=$* CORNER=$$corner || exit 1; \
	done
	@touch $@

.PHONY: report-stage
report-stage:
	$(call layout_stage,$(LEVEL),report)
	@mv $(BUILD)/$(LEVEL)/report.log $(BUILD)/$(LEVEL)/report.$(CORNER).log

.PHONY: view-stage
view-stage:
	$(call layout_stage,$(LEVEL),views)
	@mv $(BUILD)/$(LEVEL)/views.log $(BUILD)/$(LEVEL)/views.$(CORNER).log
	@sed -i '1s|^/\* generated-by: .* \*/$$|/* generated by make views-$(LEVEL) (flow/views.tcl), the $(CORNER) corner in a session of its own */|' \
	  $(BUILD)/$(LEVEL)/views/$(LEVEL)_$(CORNER).lib
	@if [ $(CORNER) = slow ]; then \
	  sed -i '1s|^# generated-by: .*$$|# generated by make views-$(LEVEL) (flow/views.tcl) from the routed database|' \
	    $(BUILD)/$(LEVEL)/views/$(LEVEL).lef; \
	fi

$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;
$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# ----------------------------------------------------------------------------
# Layout stream and picture of the routed level (KLayout)
# ----------------------------------------------------------------------------

CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_LEFS  = $(SYNTH_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(BOX_LEFS_$*)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ LEFS="$(abspath $(GDS_LEFS))" CELL_GDS="$(CELL_GDS)" \
	  BLOCK_GDS="$(abspath $(BOX_GDS_$*))" \
	  klayout -b -zz -r flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; exit 1; }
	@tail -1 $(BUILD)/$*/gds.log

runs/%_routed.png: $(BUILD)/%/final.gds flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) GDS=$< PNG=$@ TOP_METAL=$(TOP_METAL_$*) \
	  klayout -b -zz -r flow/picture.py > $(BUILD)/$*/routed_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/routed_picture.log; exit 1; }
	@ls -l $@

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) pdn-$(level) global-place-$(level) place-$(level)) views-rfd_decode
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) final-$(level)) report-rfd_decode gds-rfd_decode
$(addprefix floorplan-,$(LEVELS)):    floorplan-%:    $(BUILD)/%/floorplan.odb
$(addprefix pdn-,$(LEVELS)):          pdn-%:          $(BUILD)/%/pdn.odb
$(addprefix global-place-,$(LEVELS)): global-place-%: $(BUILD)/%/scan_stitch.odb
$(addprefix place-,$(LEVELS)):        place-%:        $(BUILD)/%/place.odb
$(addprefix cts-,$(LEVELS)):          cts-%:          $(BUILD)/%/cts.odb
$(addprefix route-,$(LEVELS)):        route-%:        $(BUILD)/%/route.odb
$(addprefix final-,$(LEVELS)):        final-%:        $(BUILD)/%/final.odb
views-rfd_decode: $(BUILD)/rfd_decode/views/stamp
report-rfd_decode: $(BUILD)/rfd_decode/reports/final.stamp
gds-rfd_decode: $(BUILD)/rfd_decode/final.gds runs/rfd_decode_routed.png

# The top's stream takes in the partition's
.PHONY: report-rfd_top gds-rfd_top
$(BUILD)/rfd_top/final.gds: $(BOX_GDS_rfd_top)
gds-rfd_top: $(BUILD)/rfd_top/final.gds runs/rfd_top_routed.png
report-rfd_top: $(BUILD)/rfd_top/reports/final.stamp

# The top's views of the partition come from its routed database
$(BUILD)/rfd_decode/views/rfd_decode_slow.lib $(BUILD)/rfd_decode/views/rfd_decode.lef: $(BUILD)/rfd_decode/views/stamp ;

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
EQ_DIR = $(realpath $(BUILD))/$*/eqcheck
EQ_LIBS := $(SYNTH_LIBS) $(MACRO_LIBS) \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBS_YAML := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQ_LIBS))))

.PHONY: equiv-rfd_decode
equiv-rfd_decode: equiv-%: $(BUILD)/%/scan_stitch.odb tools/eqcheck.yaml tools/strip_scan_ports.py
	@mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/reference.v $(RTL_$*) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/strip_scan_ports.py --top $* $(BUILD)/$*/scan_stitch.v $(EQ_DIR)/in/netlist.v
	rm -rf $(EQ_DIR)/in/stages && cp -r $(BUILD)/$*/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$*|g' -e "s|@LIBS@|$(EQ_LIBS_YAML)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
	@echo "$*: stitched netlist proved equal to the RTL"

# ----------------------------------------------------------------------------
# Continuous integration: the partition through scan stitching, then proof
# ----------------------------------------------------------------------------

.PHONY: ci-flow
ci-flow: $(BUILD)/rfd_decode/scan_stitch.odb
	python3 tools/flow_checks.py $(BUILD)/rfd_decode
	$(MAKE) --no-print-directory equiv-rfd_decode

# Failing endpoints of one stage by class (STAGE, CORNER, CHECK_GRADE, MODE)
.PHONY: grade-paths
grade-paths:
	$(call layout_stage,$(LEVEL),grade_paths,$(CHECK_GRADE))
	@mv $(BUILD)/$(LEVEL)/grade_paths.log $(BUILD)/$(LEVEL)/grade_paths.$(STAGE).$(CORNER).log
