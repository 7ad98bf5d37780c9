# ============================================================================
# fix.mk: metal-only fix of the compact block
# ============================================================================

# Release 1.4 changes release 1.3's routed block in its metal layers alone.
# The RTL and bench changes are patches in eco/status/, applied after release
# 1.1's patches to a copy of their own.
FIX           := $(COMPACT)-eco
FIX_DIR       := $(BUILD)/fix
FIX_COPY      := $(FIX_DIR)/source
FIX_PATCHES   := $(PATCH_FILES) $(sort $(wildcard eco/status/*.patch))
FIX_DESIGN    := $(FIX_DIR)/design.json
FIX_RTL       := $(patsubst rtl/%,$(FIX_COPY)/rtl/%,$(RTL_FILES))
FIX_SYNTH_DIR := $(FIX_DIR)/synth

.PHONY: fix_copy fix_synth check_design_fix

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------

$(FIX_DESIGN): $(call stamps,$(RTL_FILES) $(BENCH_FILES) design.json $(FIX_PATCHES) flow/patch_design.py)
	$(call patched_copy,$(FIX_COPY),$(FIX_PATCHES),$@)

$(FIX_RTL): $(FIX_DESIGN) ;

fix_copy: $(FIX_DESIGN)

$(FIX_SYNTH_DIR)/$(TOP).v: $(call stamps,$(FIX_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,$(TOP),$(FIX_RTL),constraints/func.sdc,$(FIX_SYNTH_DIR))

fix_synth: $(FIX_SYNTH_DIR)/$(TOP).v

# The copy's bench with the pending flag's run, as continuous integration
# runs it
check_design_fix: $(FIX_DESIGN)
	signoff run signoff/$(TOP)_compact_eco.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/check_design_fix

# ----------------------------------------------------------------------------
# Fix on the routed block of release 1.3
# ----------------------------------------------------------------------------

# Spare cells are wired in by name and by query. The nets whose connections
# change are routed in a scratch block that holds every other net as special
# wiring, on M2 and M3, and their routes are encoded back into the block.
FIX_LAYOUT_DIR := $(FIX_DIR)/layout
FIX_FINAL_DIR  := $(FIX_DIR)/final
FIX_LAYOUT     := LAYOUT_DIR=$(FIX_LAYOUT_DIR) FINAL_DIR=$(FIX_FINAL_DIR) SDC_FUNC=constraints/func.sdc \
                  LAYOUT_CONFIG=$(COMPACT)
FIX_HOLD       := python3 flow/fix_hold.py --def $(FIX_LAYOUT_DIR)/fix_edit.def --nets $(FIX_LAYOUT_DIR)/fix_nets.txt \
                  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: fix_layout fix_gds

# $(call fix_step,SCRIPT,LOG)
define fix_step
	env $(FIX_LAYOUT) $(ROUTER) $(1) > $(FIX_LAYOUT_DIR)/$(2).log 2>&1 \
	  || { tail -n 40 $(FIX_LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(FIX_LAYOUT_DIR)/fix_edit.def: $(call stamps,$(COMPACT_FINAL_DIR)/$(TOP).odb flow/fix_layout.tcl $(FINISH_COMMON))
	@mkdir -p $(FIX_LAYOUT_DIR)/reports
	cp $(COMPACT_FINAL_DIR)/$(TOP).odb $(FIX_LAYOUT_DIR)/release.odb
	$(call fix_step,flow/fix_layout.tcl,fix_edit)
	@cat $(FIX_LAYOUT_DIR)/reports/fix_netlist.txt

$(FIX_LAYOUT_DIR)/fix_held.def: $(call stamps,$(FIX_LAYOUT_DIR)/fix_edit.def flow/fix_hold.py)
	$(FIX_HOLD) --output $@

$(FIX_LAYOUT_DIR)/fix_routed.def: $(call stamps,$(FIX_LAYOUT_DIR)/fix_held.def flow/fix_route.tcl $(FINISH_COMMON))
	$(call fix_step,flow/fix_route.tcl,fix_route)

$(FIX_FINAL_DIR)/$(TOP).odb: $(call stamps,$(FIX_LAYOUT_DIR)/fix_routed.def flow/fix_final.tcl $(FINISH_COMMON))
	@mkdir -p $(FIX_FINAL_DIR)
	$(call fix_step,flow/fix_final.tcl,fix_final)
	@cat $(FIX_LAYOUT_DIR)/reports/fix.rpt

$(FIX_FINAL_DIR)/$(TOP).def $(FIX_FINAL_DIR)/$(TOP).v: $(FIX_FINAL_DIR)/$(TOP).odb ;

fix_layout: $(FIX_FINAL_DIR)/$(TOP).odb

$(FIX_FINAL_DIR)/$(TOP).gds: $(call stamps,flow/gds.py $(FIX_FINAL_DIR)/$(TOP).def)
	$(PYTHON_EXE) flow/gds.py --def $(FIX_FINAL_DIR)/$(TOP).def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	  $(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeregfile_.*' \
	  --output $@ > $(FIX_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FIX_FINAL_DIR)/gds.log; exit 1; }
	@grep -h 'empty' $(FIX_FINAL_DIR)/gds.log

fix_gds: $(FIX_FINAL_DIR)/$(TOP).gds

# ----------------------------------------------------------------------------
# Views, own checks, clock report and floorplan check of the fixed block
# ----------------------------------------------------------------------------

# Utilization and the chains are judged on release 1.3's placement, which
# the fix leaves as it is.
FIX_VIEW_DIR  := $(FIX_DIR)/views
FIX_CHECK_DIR := $(FIX_DIR)/checks
FIX_SETTINGS  := $(COMPACT_LAYOUT) VIEW_SOURCE=$(FIX_FINAL_DIR)/$(TOP).odb VIEW_DIR=$(FIX_VIEW_DIR) \
                 CHECK_DIR=$(FIX_CHECK_DIR) POWER_TABLE=$(BUILD)/signoff/$(FIX)/power/instances.tsv \
                 RESET_RTL="$(FIX_RTL)" UTILIZATION_DB=$(COMPACT_LAYOUT_DIR)/place_detail.odb \
                 CHAIN_FILE=$(COMPACT_LAYOUT_DIR)/reports/scan_chains.txt

.PHONY: fix_views fix_own_checks fix_clock_report check_floorplan_fix

fix_views: fix_layout
	@$(MAKE) --no-print-directory $(FIX_SETTINGS) views

fix_own_checks: fix_layout $(FIX_DESIGN)
	@$(MAKE) --no-print-directory $(FIX_SETTINGS) own_checks

fix_clock_report: fix_layout
	@$(MAKE) --no-print-directory $(FIX_SETTINGS) CLOCK_DATABASE=$(FIX_FINAL_DIR)/$(TOP).odb clock_report

# The floorplan check reads the fixed block, lists the spare cells in use and
# takes the reach from the groups left whole.
check_floorplan_fix: fix_layout
	env LAYOUT_DIR=$(FIX_LAYOUT_DIR) CHECK_STAGE=fix NETLIST=$(COMPACT_NETLIST) SDC_FUNC=constraints/func.sdc \
	  LAYOUT_CONFIG=$(COMPACT) SPARES_USED=1 $(ROUTER) scripts/check_floorplan.tcl \
	  > $(FIX_LAYOUT_DIR)/reports/check_floorplan.log 2>&1; \
	  status=$$?; cat $(FIX_LAYOUT_DIR)/reports/check_floorplan.log; exit $$status

# Timing through the fix's nets, before and after, in both modes
.PHONY: fix_paths

FIX_PATH_RUNS := $(foreach stage,release fix,$(foreach mode,func shift,$(FIX_LAYOUT_DIR)/reports/fix_paths_$(stage)_$(mode).rpt))

$(FIX_LAYOUT_DIR)/reports/fix_paths_%.rpt: $(FIX_FINAL_DIR)/$(TOP).odb $(call stamps,flow/fix_paths.tcl)
	env $(FIX_LAYOUT) PATH_STAGE=$(firstword $(subst _, ,$*)) PATH_MODE=$(lastword $(subst _, ,$*)) \
	  SDC_FUNC=constraints/$(lastword $(subst _, ,$*)).sdc $(ROUTER) flow/fix_paths.tcl > $(FIX_LAYOUT_DIR)/fix_paths_$*.log 2>&1 \
	  || { tail -n 20 $(FIX_LAYOUT_DIR)/fix_paths_$*.log; exit 1; }

fix_paths: $(FIX_PATH_RUNS)
	@for file in $(FIX_PATH_RUNS); do echo "== $$file"; cat $$file; done

# ----------------------------------------------------------------------------
# Abstract against release 1.3
# ----------------------------------------------------------------------------

# The fix changes wiring inside the block alone, so its abstract must equal
# release 1.3's byte for byte. Where it does not, the comparison of names,
# layers, edges and order shows what moved.
.PHONY: fix_lef_compare

fix_lef_compare: fix_views compact_views
	@mkdir -p $(FIX_CHECK_DIR)
	@if cmp -s $(COMPACT_VIEW_DIR)/$(TOP).lef $(FIX_VIEW_DIR)/$(TOP).lef; then \
	  echo "PASS lef_identical: the abstract equals release 1.3's byte for byte" | tee $(FIX_CHECK_DIR)/lef_compare.rpt; \
	else \
	  echo "FAIL lef_identical: the abstract differs from release 1.3's" | tee $(FIX_CHECK_DIR)/lef_compare.rpt; \
	  diff $(COMPACT_VIEW_DIR)/$(TOP).lef $(FIX_VIEW_DIR)/$(TOP).lef | head -n 40 | tee -a $(FIX_CHECK_DIR)/lef_compare.rpt; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# DRC on further windows
# ----------------------------------------------------------------------------

# The report counts the windows whose nets or cells the fix changed against
# release 1.3's routed block, and lists those that no draw has judged.
FIX_DRC_SEEDS ?= 2 4
FIX_DRC_RUNS  := $(FIX_DRC_SEEDS:%=$(BUILD)/signoff/$(FIX)-drc%/report.json)

.PHONY: fix_drc fix_drc_screen

$(BUILD)/signoff/$(FIX)-drc%/report.json: $(call stamps,$(FIX_FINAL_DIR)/$(TOP).def flow/gds.py) | $(FIX_FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(TOP)_compact_eco.toml --only drc --seed $* -j $(THREADS) --out $(@D)

$(FIX_DIR)/drc_windows.rpt: $(FIX_DRC_RUNS) $(call stamps,flow/patch_windows.py flow/patch_files.py $(COMPACT_FINAL_DIR)/$(TOP).def $(FIX_FINAL_DIR)/$(TOP).def)
	$(call drc_windows,$(COMPACT_FINAL_DIR)/$(TOP).def,$(FIX_FINAL_DIR)/$(TOP).def,$(FIX),$(FIX_DRC_SEEDS),$@)

fix_drc: fix_gds
	@$(MAKE) --no-print-directory $(FIX_DIR)/drc_windows.rpt

FIX_SCREEN_SEEDS ?= 5-1000

fix_drc_screen: $(FIX_DRC_RUNS) $(FIX_FINAL_DIR)/$(TOP).gds
	$(call drc_screen,signoff/$(TOP)_compact_eco.toml,$(COMPACT_FINAL_DIR)/$(TOP).def,$(FIX_FINAL_DIR)/$(TOP).def,$(FIX),$(FIX_DRC_SEEDS),$(FIX_SCREEN_SEEDS),$(FIX_DIR))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The changed nets by layer (M2 blue, M3 orange) and the spare cells in use
# (red) on the block, and a view of the fix's region.
.PHONY: fix_picture

$(FIX_LAYOUT_DIR)/fix_map.png: $(call stamps,flow/fix_map.py flow/patch_files.py $(COMPACT_FINAL_DIR)/$(TOP).def $(FIX_FINAL_DIR)/$(TOP).def)
	$(PYTHON_EXE) flow/fix_map.py --before $(COMPACT_FINAL_DIR)/$(TOP).def --after $(FIX_FINAL_DIR)/$(TOP).def \
	  $(addprefix --lef ,$(PATCH_CELL_LEFS)) --output $@ --zoom $(FIX_LAYOUT_DIR)/fix_zoom.png

fix_picture: $(FIX_LAYOUT_DIR)/fix_map.png
