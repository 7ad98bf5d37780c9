# ============================================================================
# compact.mk: compact block of release 1.1 with spare gates
# ============================================================================

# The compact block lays out release 1.1's patched netlist anew, with the
# released stage scripts, in a smaller outline and with spare gate groups.
# LAYOUT_CONFIG picks its settings in flow/settings.tcl.
COMPACT             := chn_compact
COMPACT_DIR         := $(BUILD)/compact
COMPACT_LAYOUT_DIR  := $(COMPACT_DIR)/layout
COMPACT_FINAL_DIR   := $(COMPACT_DIR)/final
COMPACT_VIEW_DIR    := $(COMPACT_DIR)/views
COMPACT_CHECK_DIR   := $(COMPACT_DIR)/checks
COMPACT_NETLIST     := $(PATCH_SYNTH_DIR)/$(TOP).v

.PHONY: compact_place compact_route_global compact_final compact_gds compact_views compact_own_checks \
        compact_clock_report compact_paths compact_picture compact_maps floorplan_picture check_floorplan_compact

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

COMPACT_LAYOUT := LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) FINAL_DIR=$(COMPACT_FINAL_DIR) \
                  NETLIST=$(COMPACT_NETLIST) SDC_FUNC=constraints/func.sdc LAYOUT_CONFIG=$(COMPACT)

# $(call compact_make,TARGETS)
compact_make = $(MAKE) --no-print-directory $(COMPACT_LAYOUT) $(1)

compact_place: $(COMPACT_NETLIST)
	@$(call compact_make,$(COMPACT_LAYOUT_DIR)/place_detail.odb)

compact_route_global: $(COMPACT_NETLIST)
	@$(call compact_make,$(COMPACT_LAYOUT_DIR)/route_global.odb)

compact_final: $(COMPACT_NETLIST)
	@$(call compact_make,$(COMPACT_FINAL_DIR)/$(TOP).odb)

compact_gds: compact_final
	@$(call compact_make,$(COMPACT_FINAL_DIR)/$(TOP).gds)

compact_picture: compact_final
	@$(call compact_make,$(COMPACT_LAYOUT_DIR)/route.png)

# Density and congestion maps of the placed block
compact_maps: compact_place
	@$(call compact_make,$(COMPACT_LAYOUT_DIR)/place_detail.png)

# Floorplan of a block's DEF, cells shaded by unit
FLOORPLAN_DEF     ?= $(FIX_FINAL_DIR)/$(TOP).def
FLOORPLAN_PICTURE ?= $(patsubst %.def,%_floorplan.png,$(FLOORPLAN_DEF))

# The rule draws whatever DEF is there and never asks for its layout, so that
# a picture cannot start a rebuild.
floorplan_picture:
	@test -f $(FLOORPLAN_DEF) || { echo "$(FLOORPLAN_DEF) is missing"; exit 1; }
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(FLOORPLAN_DEF) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --lef ,$(PATCH_CELL_LEFS)) --width 900 --output $(FLOORPLAN_PICTURE)

# Worst setup paths of a stage at SS, by unit and cause
COMPACT_PATH_STAGE ?= place_detail
COMPACT_PATH_KIND  ?= placement

compact_paths:
	env $(COMPACT_LAYOUT) PATH_STAGE=$(COMPACT_PATH_STAGE) PATH_PARASITICS=$(COMPACT_PATH_KIND) PATH_COUNT=200 \
	  $(ROUTER) flow/path_classes.tcl > $(COMPACT_LAYOUT_DIR)/paths_$(COMPACT_PATH_STAGE).log 2>&1 \
	  || { tail -n 20 $(COMPACT_LAYOUT_DIR)/paths_$(COMPACT_PATH_STAGE).log; exit 1; }
	python3 flow/path_classes.py $(COMPACT_LAYOUT_DIR)/reports/paths_$(COMPACT_PATH_STAGE).rpt \
	  --classes $(COMPACT_LAYOUT_DIR)/reports/paths_$(COMPACT_PATH_STAGE)_classes.rpt \
	  --output $(COMPACT_LAYOUT_DIR)/reports/path_classes_$(COMPACT_PATH_STAGE).rpt
	@cat $(COMPACT_LAYOUT_DIR)/reports/path_classes_$(COMPACT_PATH_STAGE).rpt

check_floorplan_compact: compact_place
	@$(call compact_make,check_floorplan)

# ----------------------------------------------------------------------------
# Views, own checks and clock report
# ----------------------------------------------------------------------------

COMPACT_SETTINGS := $(COMPACT_LAYOUT) VIEW_SOURCE=$(COMPACT_FINAL_DIR)/$(TOP).odb VIEW_DIR=$(COMPACT_VIEW_DIR) \
                    CHECK_DIR=$(COMPACT_CHECK_DIR) POWER_TABLE=$(BUILD)/signoff/$(COMPACT)/power/instances.tsv \
                    RESET_RTL="$(PATCH_RTL)" UTILIZATION_DB=$(COMPACT_LAYOUT_DIR)/place_detail.odb \
                    CHAIN_FILE=$(COMPACT_LAYOUT_DIR)/reports/scan_chains.txt

compact_views: compact_final
	@$(MAKE) --no-print-directory $(COMPACT_SETTINGS) views

compact_own_checks: compact_final
	@$(MAKE) --no-print-directory $(COMPACT_SETTINGS) own_checks

compact_clock_report: compact_final
	@$(MAKE) --no-print-directory $(COMPACT_SETTINGS) CLOCK_DATABASE=$(COMPACT_FINAL_DIR)/$(TOP).odb clock_report

# ----------------------------------------------------------------------------
# Equivalence of the placed block
# ----------------------------------------------------------------------------

# The placed netlist, chains stitched and spare gates in, is proved against
# release 1.1's patched RTL.
COMPACT_EQ_NETLIST := $(COMPACT_LAYOUT_DIR)/place_detail.v

.PHONY: compact_eq

$(COMPACT_DIR)/eq/equivalent: $(call stamps,$(COMPACT_EQ_NETLIST) $(PATCH_SYNTH_DIR)/$(TOP).v $(PATCH_RTL) $(EQ_INPUTS))
	$(call prove_equal,$(TOP),$(PATCH_RTL),$(COMPACT_EQ_NETLIST),$(PATCH_SYNTH_DIR)/stages,$(@D))
	touch $@

compact_eq: compact_place
	@$(call compact_make,$(COMPACT_EQ_NETLIST))
	@$(MAKE) --no-print-directory $(COMPACT_DIR)/eq/equivalent

# Every instance that the proof dropped must be a spare, tap, fill or tie
# cell, or shown to drive nothing. The rule reads the finished proof and never
# starts one.
.PHONY: compact_eq_dropped

$(COMPACT_DIR)/eq/dropped.rpt: $(COMPACT_DIR)/eq/equivalent tools/eq_dropped.py
	$(EQ_DROPPED) --report $(@D)/report.json --netlist $(@D)/in/netlist.v --output $@

compact_eq_dropped: $(COMPACT_DIR)/eq/dropped.rpt

# ----------------------------------------------------------------------------
# Abstract against release 1.1
# ----------------------------------------------------------------------------

# Names, directions, layers, edges, order, pairing and supply pins must equal
# release 1.1's; the outline and pin positions differ by design.
.PHONY: compact_lef_compare

# The abstract of release 1.1 comes from make patch_views, which the level
# of release 1.1 may be running beside this one.
compact_lef_compare: compact_views
	@test -f $(PATCH_VIEW_DIR)/$(TOP).lef || { echo "FAIL lef_compare: no abstract of release 1.1, make patch_views first"; exit 1; }
	@mkdir -p $(COMPACT_CHECK_DIR)
	python3 flow/lef_compare.py --before $(PATCH_VIEW_DIR)/$(TOP).lef --after $(COMPACT_VIEW_DIR)/$(TOP).lef \
	  --output $(COMPACT_CHECK_DIR)/lef_compare.rpt

# ----------------------------------------------------------------------------
# DRC on further windows
# ----------------------------------------------------------------------------

# The compact block is laid out anew, so every window with a cell or a wire
# counts, and the report lists those that no draw has judged. Seeds 13 and
# on are the screened draws that reached a window not judged before; with
# them every window is judged.
COMPACT_DRC_SEEDS ?= $(shell seq 1 12) 13 14 16 18 19 22 25 31 38 42 48 68 90 183
COMPACT_DRC_RUNS  := $(COMPACT_DRC_SEEDS:%=$(BUILD)/signoff/$(COMPACT)-drc%/report.json)

.PHONY: compact_drc compact_drc_screen

# The block's files are made through the phony targets, so that every rule
# that names them waits for the one layout that a make starts, and none
# starts a second one in the same folders.
ifneq ($(FINAL_DIR),$(COMPACT_FINAL_DIR))
$(COMPACT_FINAL_DIR)/$(TOP).odb $(COMPACT_FINAL_DIR)/$(TOP).def: compact_final ;
$(COMPACT_FINAL_DIR)/$(TOP).gds: compact_gds ;
endif

$(BUILD)/signoff/$(COMPACT)-drc%/report.json: $(call stamps,$(COMPACT_FINAL_DIR)/$(TOP).def flow/gds.py) | $(COMPACT_FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(COMPACT).toml --only drc --seed $* -j $(THREADS) --out $(@D)

$(COMPACT_DIR)/drc_windows.rpt: $(COMPACT_DRC_RUNS) $(call stamps,flow/patch_windows.py flow/patch_files.py $(COMPACT_FINAL_DIR)/$(TOP).def)
	$(call drc_windows,,$(COMPACT_FINAL_DIR)/$(TOP).def,$(COMPACT),$(COMPACT_DRC_SEEDS),$@)

compact_drc: compact_gds
	@$(MAKE) --no-print-directory $(COMPACT_DIR)/drc_windows.rpt

# Screening as for the patch, on a report of its own. Seeds 13 to 185 have
# been screened.
COMPACT_SCREEN_SEEDS ?= 186-1000

compact_drc_screen: $(COMPACT_DRC_RUNS) $(COMPACT_FINAL_DIR)/$(TOP).gds
	$(call drc_screen,signoff/$(COMPACT).toml,,$(COMPACT_FINAL_DIR)/$(TOP).def,$(COMPACT),$(COMPACT_DRC_SEEDS),$(COMPACT_SCREEN_SEEDS),$(COMPACT_DIR))
