# ============================================================================
# grade.mk: 1.25 GHz speed grade of the patched block
# ============================================================================

# The grade is release 1.1's RTL, bench and stage scripts at an 800 ps core
# clock. Its copy takes the patches of release 1.1 and then its own, and it
# is built in a folder of its own with the settings of its configuration.
GRADE             := chn_1250
GRADE_PERIOD_NS   := 0.800
GRADE_DIR         := $(BUILD)/grade
GRADE_COPY        := $(GRADE_DIR)/source
GRADE_PATCHES     := $(sort $(wildcard eco/grade_1250/*.patch))
GRADE_DESIGN      := $(GRADE_DIR)/design.json
GRADE_RTL         := $(patsubst rtl/%,$(GRADE_COPY)/rtl/%,$(RTL_FILES))
GRADE_SDC         := constraints/func_1250.sdc
GRADE_SDC_FILES   := $(GRADE_SDC) constraints/shift_1250.sdc $(SDC_FILES)
GRADE_SYNTH_DIR   := $(GRADE_DIR)/synth
GRADE_LAYOUT_DIR  := $(GRADE_DIR)/layout
GRADE_FINAL_DIR   := $(GRADE_DIR)/final
GRADE_VIEW_DIR    := $(GRADE_DIR)/views
GRADE_CHECK_DIR   := $(GRADE_DIR)/checks

.PHONY: grade_copy grade_synth grade_place grade_final grade_gds grade_views grade_own_checks \
        grade_clock_report grade_paths grade_picture check_design_grade

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

$(GRADE_DESIGN): $(call stamps,$(RTL_FILES) $(BENCH_FILES) design.json $(PATCH_FILES) $(GRADE_PATCHES) flow/patch_design.py)
	$(call patched_copy,$(GRADE_COPY),$(PATCH_FILES) $(GRADE_PATCHES),$@,--period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC))

$(GRADE_RTL): $(GRADE_DESIGN) ;

grade_copy: $(GRADE_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(GRADE_SYNTH_DIR)/$(TOP).v: $(call stamps,$(GRADE_RTL) $(GRADE_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,$(TOP),$(GRADE_RTL),$(GRADE_SDC),$(GRADE_SYNTH_DIR))

grade_synth: $(GRADE_SYNTH_DIR)/$(TOP).v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stage rules are the block's, run in a make of their own on the grade's
# folders. LAYOUT_CONFIG picks the grade's settings in flow/settings.tcl.
GRADE_LAYOUT := LAYOUT_DIR=$(GRADE_LAYOUT_DIR) FINAL_DIR=$(GRADE_FINAL_DIR) \
                NETLIST=$(GRADE_SYNTH_DIR)/$(TOP).v SDC_FUNC=$(GRADE_SDC) LAYOUT_CONFIG=$(GRADE)

# $(call grade_make,TARGETS)
grade_make = $(MAKE) --no-print-directory $(GRADE_LAYOUT) $(1)

grade_place: $(GRADE_SYNTH_DIR)/$(TOP).v
	@$(call grade_make,$(GRADE_LAYOUT_DIR)/place_detail.odb)

grade_final: $(GRADE_SYNTH_DIR)/$(TOP).v
	@$(call grade_make,$(GRADE_FINAL_DIR)/$(TOP).odb)

grade_gds: grade_final
	@$(call grade_make,$(GRADE_FINAL_DIR)/$(TOP).gds)

grade_picture: grade_final
	@$(call grade_make,$(GRADE_LAYOUT_DIR)/route.png)

# Worst setup paths of a stage at SS, by unit and cause
GRADE_PATH_STAGE ?= place_detail
GRADE_PATH_KIND  ?= placement

grade_paths:
	env $(GRADE_LAYOUT) PATH_STAGE=$(GRADE_PATH_STAGE) PATH_PARASITICS=$(GRADE_PATH_KIND) PATH_COUNT=200 \
	  $(ROUTER) flow/path_classes.tcl > $(GRADE_LAYOUT_DIR)/paths_$(GRADE_PATH_STAGE).log 2>&1 \
	  || { tail -n 20 $(GRADE_LAYOUT_DIR)/paths_$(GRADE_PATH_STAGE).log; exit 1; }
	python3 flow/path_classes.py $(GRADE_LAYOUT_DIR)/reports/paths_$(GRADE_PATH_STAGE).rpt \
	  --classes $(GRADE_LAYOUT_DIR)/reports/paths_$(GRADE_PATH_STAGE)_classes.rpt --output $(GRADE_LAYOUT_DIR)/reports/path_classes_$(GRADE_PATH_STAGE).rpt
	@cat $(GRADE_LAYOUT_DIR)/reports/path_classes_$(GRADE_PATH_STAGE).rpt

# ----------------------------------------------------------------------------
# Views, own checks and clock report
# ----------------------------------------------------------------------------

GRADE_SETTINGS := $(GRADE_LAYOUT) VIEW_SOURCE=$(GRADE_FINAL_DIR)/$(TOP).odb VIEW_DIR=$(GRADE_VIEW_DIR) \
                  VIEW_SDC_SUFFIX=_1250 CHECK_DIR=$(GRADE_CHECK_DIR) \
                  POWER_TABLE=$(BUILD)/signoff/$(GRADE)/power/instances.tsv RESET_RTL="$(GRADE_RTL)" \
                  UTILIZATION_DB=$(GRADE_LAYOUT_DIR)/place_detail.odb \
                  CHAIN_FILE=$(GRADE_LAYOUT_DIR)/reports/scan_chains.txt

grade_views: grade_final
	@$(MAKE) --no-print-directory $(GRADE_SETTINGS) views

grade_own_checks: grade_final
	@$(MAKE) --no-print-directory $(GRADE_SETTINGS) own_checks

grade_clock_report: grade_final
	@$(MAKE) --no-print-directory $(GRADE_SETTINGS) CLOCK_DATABASE=$(GRADE_FINAL_DIR)/$(TOP).odb clock_report

# The lock, the design and the bench at the grade's period, as continuous
# integration runs them
check_design_grade: $(GRADE_DESIGN)
	signoff run signoff/$(GRADE).toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/check_design_grade

# ----------------------------------------------------------------------------
# DRC on further windows
# ----------------------------------------------------------------------------

# Each further seed draws another 36 of the die's 176 windows. The report
# counts the grade's windows against the routed block of release 1.1, so
# every window with a cell or wire of the grade's own counts as changed.
# Only the draws that reached a window not judged before are listed.
GRADE_DRC_SEEDS ?= $(shell seq 1 16) $(shell seq 18 23) 25 26 28 34 38 41 42 169 183 305
GRADE_DRC_RUNS  := $(GRADE_DRC_SEEDS:%=$(BUILD)/signoff/$(GRADE)-drc%/report.json)

.PHONY: grade_drc grade_drc_screen

# Outside the grade's own make, its files come from that make.
ifneq ($(FINAL_DIR),$(GRADE_FINAL_DIR))
$(GRADE_FINAL_DIR)/$(TOP).def $(GRADE_FINAL_DIR)/$(TOP).gds:
	@$(call grade_make,$@)
endif

$(BUILD)/signoff/$(GRADE)-drc%/report.json: $(call stamps,$(GRADE_FINAL_DIR)/$(TOP).def flow/gds.py) | $(GRADE_FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(GRADE).toml --only drc --seed $* -j $(THREADS) --out $(@D)

$(GRADE_DIR)/drc_windows.rpt: $(GRADE_DRC_RUNS) $(call stamps,flow/patch_windows.py flow/patch_files.py $(PATCH_FINAL_DIR)/$(TOP).def)
	$(call drc_windows,$(PATCH_FINAL_DIR)/$(TOP).def,$(GRADE_FINAL_DIR)/$(TOP).def,$(GRADE),$(GRADE_DRC_SEEDS),$@)

grade_drc: grade_gds
	@$(MAKE) --no-print-directory $(GRADE_DIR)/drc_windows.rpt

# As for the patch. Seeds 17, 24, 27 to 262 and 300 to 348 have been
# screened (17 and 24 before this rule), and 36 was kept but reached nothing
# new.
GRADE_SCREEN_SEEDS ?= 349-1000

grade_drc_screen: grade_gds
	@$(MAKE) --no-print-directory $(GRADE_DRC_RUNS)
	$(call drc_screen,signoff/$(GRADE).toml,$(PATCH_FINAL_DIR)/$(TOP).def,$(GRADE_FINAL_DIR)/$(TOP).def,$(GRADE),$(GRADE_DRC_SEEDS),$(GRADE_SCREEN_SEEDS),$(GRADE_DIR))
