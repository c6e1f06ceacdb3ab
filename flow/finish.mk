# ============================================================================
# finish.mk : detailed routing, fill, final database, GDS and views
# ============================================================================

# Included after flow.mk, whose stamps, stage macros and tool settings it uses.

TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(LOGS)/$(1).time

FINISH_STAMPS = $(addprefix $(STAMPS)/,detail_route.hash extract_route.hash eco.hash eco2.hash eco3.hash eco_clock.hash eco_final.hash eco_antenna.hash fill.hash final.hash views.hash)
$(FINISH_STAMPS): $(SRAM_VIEWS)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The checks of make signoff read build/REV, so release 1.0's tree, which
# builds in build/REV-levels, is routed and finished here but signed off
# from its release's commit.
ifneq ($(TREE_SUFFIX),)
ifneq ($(filter signoff%,$(MAKECMDGOALS)),)
$(error CLOCK_TREE=$(CLOCK_TREE) builds in $(BUILD_DIR), which make signoff does not read)
endif
endif

$(STAMPS)/detail_route.hash: FORCE $(STAMPS)/global_route.done
	$(call hash_inputs,$(BUILD_DIR)/8_global_route.odb flow/detail_route.tcl flow/route_lib.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/detail_route.done: $(STAMPS)/detail_route.hash
	$(call run_stage,detail_route,$(call TIMED,detail_route) $(OPENROAD) flow/detail_route.tcl,$(BUILD_DIR)/9_detail_route.odb)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------

$(STAMPS)/extract_route.hash: FORCE $(STAMPS)/detail_route.done
	$(call hash_inputs,$(BUILD_DIR)/9_detail_route.odb flow/extract.tcl $(COMMON_TCL))

$(STAMPS)/extract_route.done: $(STAMPS)/extract_route.hash
	$(call run_stage,extract_route,CHECKPOINT=9_detail_route.odb $(OPENROAD) flow/extract.tcl,$(BUILD_DIR)/9_detail_route.spef)

$(STAMPS)/eco.hash: FORCE $(STAMPS)/extract_route.done
	$(call hash_inputs,$(BUILD_DIR)/9_detail_route.odb $(BUILD_DIR)/9_detail_route.spef flow/eco.tcl flow/eco_lib.tcl flow/route_lib.tcl \
	  flow/extract.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	$(call run_stage,eco,$(call TIMED,eco) $(OPENROAD) flow/eco.tcl,$(BUILD_DIR)/9_eco.odb)

# Later rounds repair what the round before left once its nets were
# routed: repair sees placement estimates for the nets that it makes, and
# legalization moves some new cells far. Each round runs the same script
# in a folder of its own, whose routed checkpoint and parasitics are the
# round before's results.
# $(1) round, $(2) round before, $(3) its folder, $(4) that folder seen
# from the round's folder, $(5) the round's scripts, the first of which is
# run
define eco_round
$$(STAMPS)/$(1).hash: FORCE $$(STAMPS)/$(2).done
	$$(call hash_inputs,$(3)/9_eco.odb $(3)/9_eco_slow.spef $(3)/9_eco_fast.spef \
	  $(5) flow/eco_lib.tcl flow/route_lib.tcl flow/extract.tcl $$(COMMON_TCL) $$(SDC_FILES))

$$(STAMPS)/$(1).done: $$(STAMPS)/$(1).hash
	@mkdir -p $$(BUILD_DIR)/$(1)
	@ln -sfn ../kit $$(BUILD_DIR)/$(1)/kit
	@ln -sfn $(4)9_eco.odb $$(BUILD_DIR)/$(1)/9_detail_route.odb
	@for corner in slow fast; do ln -sfn $(4)9_eco_$$$$corner.spef $$(BUILD_DIR)/$(1)/9_detail_route_$$$$corner.spef; done
	$$(call run_stage,$(1),BUILD_DIR=$$(BUILD_DIR)/$(1) $$(call TIMED,$(1)) $$(OPENROAD) $$(firstword $(5)),$$(BUILD_DIR)/$(1)/9_eco.odb)
endef

# A further round takes one more line like these, and LAST_ECO names it.
# The third round repairs the cells that the second left on nets whose
# routes extract above their estimate (run J: a22oi_1 at 0.132 pF and
# 1.71 ns of slew on B0's worst path after round two).
$(eval $(call eco_round,eco2,eco,$(BUILD_DIR),../,flow/eco.tcl))
$(eval $(call eco_round,eco3,eco2,$(BUILD_DIR)/eco2,../eco2/,flow/eco.tcl))

# Then the clock edits (eco_clock.tcl): with release 1.0's tree the
# revision's named list and the geometric rule, with the regions tree the
# geometric rule alone; routed and extracted without repair, and a last round that resizes cells for setup
# and repairs hold on that extraction (eco_final.tcl): run J5 after the
# third round had clock nets around the middle SRAM pair over the clock
# slew and capacitance limits on both revisions, and A0 setup -0.049 ns.
CLOCK_EDITS = $(if $(filter levels,$(CLOCK_TREE)),flow/eco_clock_$(REV).tcl)
$(eval $(call eco_round,eco_clock,eco3,$(BUILD_DIR)/eco3,../eco3/,flow/eco_clock.tcl $(CLOCK_EDITS)))
$(eval $(call eco_round,eco_final,eco_clock,$(BUILD_DIR)/eco_clock,../eco_clock/,flow/eco_final.tcl))

# Then the antenna round (eco_antenna.tcl): SRAM inputs judged with the
# metal that the macro connects to the gate inside, measured from the
# kit's SRAM layouts (scripts/sram_antenna.py), where the routing stage
# and the rounds judge them without it (run U: address nets of three SRAMs
# at 220.1 to 249.5 in the kit's deck made stricter, against 200).
SRAM_GDS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
SRAM_ANTENNA = $(foreach cell,$(SRAM_CELLS),$(BUILD_DIR)/kit/$(cell)_antenna.csv)

$(BUILD_DIR)/kit/%_antenna.csv: $(SRAM_GDS_DIR)/%.gds $(KIT_LEF_DIR)/%.lef scripts/sram_antenna.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/sram_antenna.py -rd gds=$(SRAM_GDS_DIR)/$*.gds -rd lef=$(KIT_LEF_DIR)/$*.lef -rd csv=$@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(STAMPS)/eco_antenna.hash: $(SRAM_ANTENNA)
$(eval $(call eco_round,eco_antenna,eco_final,$(BUILD_DIR)/eco_final,../eco_final/,flow/eco_antenna.tcl flow/sram_antenna.tcl $(SRAM_ANTENNA)))

LAST_ECO = eco_antenna

$(STAMPS)/fill.hash: FORCE $(STAMPS)/$(LAST_ECO).done
	$(call hash_inputs,$(BUILD_DIR)/$(LAST_ECO)/9_eco.odb flow/fill.tcl $(COMMON_TCL))

$(STAMPS)/fill.done: $(STAMPS)/fill.hash
	$(call run_stage,fill,FILL_INPUT=$(LAST_ECO)/9_eco.odb $(call TIMED,fill) $(OPENROAD) flow/fill.tcl,$(BUILD_DIR)/10_fill.odb)

# ----------------------------------------------------------------------------
# Final database, netlists, parasitics and timing
# ----------------------------------------------------------------------------

FINAL_OUTPUTS = $(addprefix $(BUILD_DIR)/,11_final.odb 11_final.def 11_final.v 11_final_physical.v 11_final.sdc \
                11_final.spef reports/11_timing_func.rpt)

$(STAMPS)/final.hash: FORCE $(STAMPS)/fill.done
	$(call hash_inputs,$(BUILD_DIR)/10_fill.odb flow/final.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(call run_stage,final,$(call TIMED,final) $(OPENROAD) flow/final.tcl,$(FINAL_OUTPUTS))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(STAMPS)/gds.hash: FORCE $(STAMPS)/final.done
	$(call hash_inputs,$(BUILD_DIR)/11_final.def scripts/stream_gds.py)

STREAM = klayout -zz -r scripts/stream_gds.py -rd def=$(BUILD_DIR)/11_final.def -rd gds=$(BUILD_DIR)/11_final.gds.new \
         -rd top=$(SATL_TOP)

$(STAMPS)/gds.done: $(STAMPS)/gds.hash
	$(call run_stage,gds,$(call TIMED,gds) $(STREAM),$(BUILD_DIR)/11_final.gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR    = $(BUILD_DIR)/views
VIEW_CORNERS = slow typ fast

$(STAMPS)/views.hash: FORCE $(STAMPS)/final.done
	$(call hash_inputs,$(BUILD_DIR)/11_final.odb $(addprefix $(BUILD_DIR)/11_final,.spef _slow.spef _fast.spef) \
	  flow/views.tcl scripts/pin_file.tcl $(COMMON_TCL) $(SDC_FILES))

ABSTRACT_VIEWS = $(addprefix $(VIEWS_DIR)/$(SATL_TOP),.lef _shift.sdc)

$(STAMPS)/views_abstract.done: $(STAMPS)/views.hash
	$(call run_stage,views_abstract,VIEW=abstract $(call TIMED,views_abstract) $(OPENROAD) flow/views.tcl,$(ABSTRACT_VIEWS))

# One session for each corner's timing model
$(STAMPS)/views_%.done: $(STAMPS)/views.hash
	$(call run_stage,views_$*,VIEW=$* $(call TIMED,views_$*) $(OPENROAD) flow/views.tcl,$(VIEWS_DIR)/$(SATL_TOP)_$*.lib)

# Pin file: name, edge, layer, x, y, width, height
$(STAMPS)/views_pins.done: $(STAMPS)/views.hash
	$(call run_stage,views_pins,PIN_FILE=$(VIEWS_DIR)/$(SATL_TOP)_pins.csv.new $(OPENROAD) scripts/pin_file.tcl,$(VIEWS_DIR)/$(SATL_TOP)_pins.csv)

# The SPEF of the typical corner is the nominal extraction.
$(STAMPS)/views.done: $(STAMPS)/views_abstract.done $(STAMPS)/views_pins.done \
                      $(addprefix $(STAMPS)/views_,$(addsuffix .done,$(VIEW_CORNERS)))
	cp $(BUILD_DIR)/11_final.v $(VIEWS_DIR)/$(SATL_TOP).v
	cp $(BUILD_DIR)/11_final_physical.v $(VIEWS_DIR)/$(SATL_TOP)_physical.v
	cp $(BUILD_DIR)/11_final.sdc $(VIEWS_DIR)/$(SATL_TOP)_func.sdc
	cp $(BUILD_DIR)/11_final_slow.spef $(VIEWS_DIR)/$(SATL_TOP)_slow.spef
	cp $(BUILD_DIR)/11_final.spef $(VIEWS_DIR)/$(SATL_TOP)_typ.spef
	cp $(BUILD_DIR)/11_final_fast.spef $(VIEWS_DIR)/$(SATL_TOP)_fast.spef
	cp $(BUILD_DIR)/11_final.gds $(VIEWS_DIR)/$(SATL_TOP).gds
	@rm -f $(VIEWS_DIR)/$(SATL_TOP).spef
	@touch $@

$(STAMPS)/views.done: $(STAMPS)/gds.done

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: detail_route eco fill final gds views finish

detail_route: $(STAMPS)/detail_route.done
eco:          $(STAMPS)/$(LAST_ECO).done
fill:         $(STAMPS)/fill.done
final:        $(STAMPS)/final.done
gds:          $(STAMPS)/gds.done
views:        $(STAMPS)/views.done
finish:       gds views

# Routed picture beside the placed one (flow.mk place-image)
.PHONY: final-image
final-image: $(STAMPS)/gds.done
	klayout -zz -r scripts/layout_image.py -rd gds=$(BUILD_DIR)/11_final.gds -rd png=runs/$(REV)_route.png -rd width=1400
