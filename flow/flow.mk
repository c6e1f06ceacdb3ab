# ============================================================================
# flow.mk : synthesis through global routing, stage by stage
# ============================================================================

REV       ?= a0
THREADS   ?= 7

# The clock tree: regions (flow/clock_regions.tcl, with the recovery of
# flow/recover.tcl after the route repair), or levels, release 1.0's tree
# with the named clock edits of its routed rounds, which builds in a folder
# of its own.
CLOCK_TREE ?= regions
ifeq ($(CLOCK_TREE),regions)
TREE_SUFFIX =
else ifeq ($(CLOCK_TREE),levels)
TREE_SUFFIX = -levels
else
$(error CLOCK_TREE=$(CLOCK_TREE): levels or regions)
endif
BUILD_DIR ?= build/$(REV)$(TREE_SUFFIX)

DESIGN_JSON ?= design.json
FLOW_PYTHON ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list comes from design.json unless SATL_FILES is given.
json_key = $(shell $(FLOW_PYTHON) -c 'import json,sys; v=json.load(open("$(DESIGN_JSON)"))[sys.argv[1]]; print(" ".join(v) if isinstance(v, list) else v)' $(1))

ifneq ($(wildcard $(DESIGN_JSON)),)
ifeq ($(origin SATL_FILES),undefined)
SATL_FILES    := $(call json_key,files)
SATL_INCLUDES := $(call json_key,inc)
SATL_TOP      := $(call json_key,top)
endif
endif
SATL_TOP ?= satl

FLOW_ENV = REV=$(REV) THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) TOP=$(SATL_TOP) CLOCK_TREE=$(CLOCK_TREE) \
           SATL_FILES="$(SATL_FILES)" SATL_INCLUDES="$(SATL_INCLUDES)"

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

STAMPS = $(BUILD_DIR)/stamps
LOGS   = $(BUILD_DIR)/logs

KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_CELLS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS  = $(foreach cell,$(SRAM_CELLS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD_DIR)/kit/$(cell)_$(corner).lib))

COMMON_TCL = flow/settings.tcl flow/load.tcl $(SRAM_VIEWS)
SDC_FILES  = constraints/satl_func.sdc constraints/satl_shift.sdc \
             constraints/satl_common.tcl constraints/satl_interface.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a new
# date alone. Checkpoints are moved into place the same way.
define hash_inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.files
	@{ echo "$(REV) $(SATL_TOP)$(if $(TREE_SUFFIX), $(CLOCK_TREE))"; cat $@.files; } | sha256sum > $@.new
	@rm -f $@.files
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@$(FLOW_ENV) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@for output in $(3); do cmp -s $$output.new $$output && rm -f $$output.new || mv $$output.new $$output; done
	@touch $@
endef

.PHONY: FORCE
FORCE:

OPENROAD_STAMPS = $(addprefix $(STAMPS)/,floorplan.hash scan.hash pdn.hash global_place.hash detail_place.hash place_timing.hash \
                  cts.hash clock_report.hash route_repair.hash global_route.hash)
$(OPENROAD_STAMPS): $(SRAM_VIEWS)

# ----------------------------------------------------------------------------
# SRAM timing views
# ----------------------------------------------------------------------------

# The SRAM views state their output capacitance limit in farads against a
# picofarad unit, which the resizer takes as zero. The run-time copies state
# the delay tables' range (64 fF) instead.
$(BUILD_DIR)/kit/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth.hash: FORCE
	$(if $(strip $(SATL_FILES)),,$(error no RTL files: write design.json or set SATL_FILES))
	$(call hash_inputs,$(SATL_FILES) flow/synth.tcl flow/settings.tcl)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(call run_stage,synth,yosys -c flow/synth.tcl,$(BUILD_DIR)/1_synth.v)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

ifeq ($(REV),b0)

# B0 starts from A0's netlist after global placement, where A0's scan
# stitching and tie sharing end, and takes its macro places, blockages and
# pins from the same checkpoint. Every later change to A0 is buffering,
# sizing or diodes, which B0 makes again. A0 is placed first where it is
# missing.
A0_DIR    ?= build/a0$(TREE_SUFFIX)
A0_SOURCE  = $(A0_DIR)/5_global_place.v $(A0_DIR)/5_global_place.odb

$(A0_SOURCE) &:
	$(MAKE) REV=a0 BUILD_DIR=$(A0_DIR) THREADS=$(THREADS) global_place

$(STAMPS)/floorplan.hash: FORCE $(A0_SOURCE)
	$(call hash_inputs,$(A0_SOURCE) flow/b0_floorplan.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan,A0_DIR=$(A0_DIR) $(OPENROAD) flow/b0_floorplan.tcl,$(BUILD_DIR)/2_floorplan.odb)

# A0's netlist already holds the scan flip-flops and chains, so the
# floorplan checkpoint is the scan checkpoint.
$(STAMPS)/scan.done: $(STAMPS)/floorplan.done
	@cmp -s $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_scan.odb || cp $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_scan.odb
	@touch $@

else

$(STAMPS)/floorplan.hash: FORCE $(STAMPS)/synth.done
	$(call hash_inputs,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl,$(BUILD_DIR)/2_floorplan.odb)

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

$(STAMPS)/scan.hash: FORCE $(STAMPS)/floorplan.done
	$(call hash_inputs,$(BUILD_DIR)/2_floorplan.odb flow/scan.tcl $(COMMON_TCL))

$(STAMPS)/scan.done: $(STAMPS)/scan.hash
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl,$(BUILD_DIR)/3_scan.odb)

endif

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(STAMPS)/pdn.hash: FORCE $(STAMPS)/scan.done
	$(call hash_inputs,$(BUILD_DIR)/3_scan.odb flow/pdn.tcl $(COMMON_TCL))

$(STAMPS)/pdn.done: $(STAMPS)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl,$(BUILD_DIR)/4_pdn.odb)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAMPS)/global_place.hash: FORCE $(STAMPS)/pdn.done
	$(call hash_inputs,$(BUILD_DIR)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/tie_share.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl,$(BUILD_DIR)/5_global_place.odb $(BUILD_DIR)/5_global_place.v)

$(STAMPS)/detail_place.hash: FORCE $(STAMPS)/global_place.done
	$(call hash_inputs,$(BUILD_DIR)/5_global_place.odb flow/detail_place.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/detail_place.done: $(STAMPS)/detail_place.hash
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl,$(BUILD_DIR)/6_detail_place.odb $(BUILD_DIR)/6_detail_place.def)

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

$(STAMPS)/place_timing.hash: FORCE $(STAMPS)/detail_place.done
	$(call hash_inputs,$(BUILD_DIR)/6_detail_place.odb flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/place_timing_%.done: $(STAMPS)/place_timing.hash
	$(call run_stage,place_timing_$*,MODE=$* STAGE=6 CHECKPOINT=6_detail_place.odb $(OPENROAD) flow/report_timing.tcl,$(BUILD_DIR)/reports/6_timing_$*.rpt)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAMPS)/cts.hash: FORCE $(STAMPS)/detail_place.done
	$(call hash_inputs,$(BUILD_DIR)/6_detail_place.odb flow/cts.tcl flow/clock_tree.tcl flow/clock_regions.tcl flow/sram_clock.tcl \
	  flow/clock_lead.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl,$(BUILD_DIR)/7_cts.odb)

$(STAMPS)/clock_report.hash: FORCE $(STAMPS)/cts.done
	$(call hash_inputs,$(BUILD_DIR)/7_cts.odb scripts/clock_report.tcl flow/clock_lead.tcl $(COMMON_TCL) $(SDC_FILES))

# The report is remade as it goes, so the make rule moves nothing into place.
$(STAMPS)/clock_report_%.done: $(STAMPS)/clock_report.hash
	$(call run_stage,clock_report_$*,CORNER=$* CHECKPOINT=7_cts.odb $(OPENROAD) scripts/clock_report.tcl,)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

$(STAMPS)/route_repair.hash: FORCE $(STAMPS)/cts.done
	$(call hash_inputs,$(BUILD_DIR)/7_cts.odb flow/route_repair.tcl flow/recover.tcl flow/route_lib.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/route_repair.done: $(STAMPS)/route_repair.hash
	$(call run_stage,route_repair,$(OPENROAD) flow/route_repair.tcl,$(BUILD_DIR)/8_repair.odb)

$(STAMPS)/global_route.hash: FORCE $(STAMPS)/route_repair.done
	$(call hash_inputs,$(BUILD_DIR)/8_repair.odb flow/global_route.tcl flow/route_lib.tcl $(COMMON_TCL) $(SDC_FILES))

$(STAMPS)/global_route.done: $(STAMPS)/global_route.hash
	$(call run_stage,global_route,$(OPENROAD) flow/global_route.tcl,$(BUILD_DIR)/8_global_route.odb)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan scan pdn global_place place place-timing place-image flow-ci flow-clean \
        cts clock-report route_repair global_route route-image

synth:        $(STAMPS)/synth.done
floorplan:    $(STAMPS)/floorplan.done
scan:         $(STAMPS)/scan.done
pdn:          $(STAMPS)/pdn.done
global_place: $(STAMPS)/global_place.done
place:        $(STAMPS)/detail_place.done
place-timing: $(STAMPS)/place_timing_func.done $(STAMPS)/place_timing_shift.done

# The clock tree and global routing stay outside CI for their run time.
cts:          $(STAMPS)/cts.done
clock-report: $(STAMPS)/clock_report_slow.done $(STAMPS)/clock_report_fast.done $(STAMPS)/clock_report_typ.done
route_repair: $(STAMPS)/route_repair.done
global_route: $(STAMPS)/global_route.done

# Both checks run, so that one failure does not hide the other.
flow-ci: place-timing
	@status=0; \
	$(FLOW_PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/6_detail_place.def \
	  --settings flow/settings.tcl --rev $(REV) --pending signoff/pending || status=1; \
	signoff run signoff/satl_$(REV).toml --early $(BUILD_DIR)/6_detail_place.odb || status=1; \
	exit $$status

# The committed pictures are remade only on request.
place-image: $(STAMPS)/detail_place.done
	klayout -zz -r scripts/layout_image.py -rd def=$(BUILD_DIR)/6_detail_place.def -rd png=runs/$(REV)_place.png

# The map is drawn from the router's report also when the stage fails on
# overflow, since that is when it is needed.
route-image:
	$(FLOW_PYTHON) scripts/congestion_map.py --report $(BUILD_DIR)/reports/8_congestion.rpt \
	  --def $(BUILD_DIR)/6_detail_place.def --png runs/$(REV)_congestion.png

flow-clean:
	rm -rf $(BUILD_DIR)
