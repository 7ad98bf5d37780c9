# =============================================================================
# Makefile: Bonnethead-CHN build and checks
# =============================================================================

SHELL := /bin/bash
MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:

# Every built file is kept and judged by its own time. Under .SECONDARY the
# shared stamps counted as intermediate, so a check that was built for the
# first time remade the views behind them.
.NOTINTERMEDIATE:
.DEFAULT_GOAL := all

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the installed flow, whose asap7 platform holds the kit)
endif

BUILD := build
TOP   := chn

RTL_FILES   := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RESET_PORTS := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["reset"]["port"], *(r["port"] for r in d["more_resets"]))')

# A stage depends on the stamps of its inputs. A stamp is rewritten only when
# its file's content changes, so touching a file reruns nothing.
stamps = $(patsubst %,$(BUILD)/stamps/%.sha,$(1))

include tools/tools.mk
-include flow/layout.mk
-include flow/finish.mk
-include flow/views.mk

LAYOUT_DIR ?= $(BUILD)/layout

.PHONY: all coef synth synth_taps eq eq_synth early check check_design check_assertions check_model signoff clean FORCE

all: synth synth_taps eq early

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when its file's content changes.
# Levels built side by side stamp the same files, so each writes its own
# temporary file.
$(BUILD)/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

# -----------------------------------------------------------------------------
# Coefficients
# -----------------------------------------------------------------------------

coef:
	python3 model/prototype.py

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR    := $(BUILD)/synth
SDC_FILES    := constraints/func.sdc constraints/shift.sdc constraints/chn.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk design.json

$(SYNTH_DIR)/$(TOP).v: $(call stamps,$(SYNTH_INPUTS))
	$(call synthesize,$(TOP),$(RTL_FILES),constraints/func.sdc,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Synthesis at other tap counts
# -----------------------------------------------------------------------------

# Each variant is a build copy of the RTL with TAPS set in chn_pkg and the
# prototype designed anew for that length.
TAPS_VARIANTS := 6 8

$(BUILD)/taps%/rtl.done: $(call stamps,$(RTL_FILES) model/prototype.py model/channelizer.py)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -i 's/\(localparam int TAPS *= *\)[0-9]*;/\1$*;/' $(@D)/rtl/chn_pkg.sv
	grep -q 'TAPS *= *$*;' $(@D)/rtl/chn_pkg.sv
	python3 model/prototype.py --taps $* --output $(@D)/rtl/chn_coef_pkg.sv > $(@D)/prototype.log
	touch $@

$(BUILD)/taps%/synth/$(TOP).v: $(BUILD)/taps%/rtl.done $(call stamps,$(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,$(TOP),$(patsubst rtl/%,$(BUILD)/taps$*/rtl/%,$(RTL_FILES)),constraints/func.sdc,$(@D))

synth_taps: $(foreach taps,$(TAPS_VARIANTS),$(BUILD)/taps$(taps)/synth/$(TOP).v)
	@for folder in $(SYNTH_DIR) $(foreach taps,$(TAPS_VARIANTS),$(BUILD)/taps$(taps)/synth); do \
	  printf '%-24s ' $$folder; grep -h '^cells\|^area' $$folder/results.txt | paste -sd' '; \
	done

# -----------------------------------------------------------------------------
# Layout netlists
# -----------------------------------------------------------------------------

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(LAYOUT_DIR)/$*_netlist.tcl
	$(ROUTER) $(LAYOUT_DIR)/$*_netlist.tcl > $(LAYOUT_DIR)/$*_netlist.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$*_netlist.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The last netlist before routing, placed and with its chains stitched, is
# proved against the RTL. eq_synth proves the synthesized netlist alone.
EQ_STAGE   ?= place_detail
EQ_NETLIST := $(LAYOUT_DIR)/$(EQ_STAGE).v
EQ_INPUTS  := $(RTL_FILES) tools/tools.mk design.json

$(BUILD)/eq/equivalent: $(call stamps,$(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v $(EQ_INPUTS))
	$(call prove_equal,$(TOP),$(RTL_FILES),$(EQ_NETLIST),$(SYNTH_DIR)/stages,$(@D))
	touch $@

$(BUILD)/eq_synth/equivalent: $(call stamps,$(SYNTH_DIR)/$(TOP).v $(EQ_INPUTS))
	$(call prove_equal,$(TOP),$(RTL_FILES),$(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/stages,$(@D))
	touch $@

eq: $(BUILD)/eq/equivalent

eq_synth: $(BUILD)/eq_synth/equivalent

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Constraints and taps of the placed block in every mode and corner
EARLY_DEF ?= $(LAYOUT_DIR)/place_detail.def

early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF)

check_design:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/check_design

# -----------------------------------------------------------------------------
# Assertions
# -----------------------------------------------------------------------------

# The sign-off bench is built without the RTL's assertions, so every bench run
# is repeated in the simulator with them in force, in four states. A run
# passes when it ends in BENCH PASS with no failed assertion.
BENCH_RUNS   := $(shell python3 -c 'import json; print(*(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES  := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ASSERT_DIR   := $(BUILD)/assertions

check_assertions: $(CELL_MODELS)
	@mkdir -p $(ASSERT_DIR); failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ASSERT_DIR)/$${run//[+=,]/_}.log; \
	  timeout 600 $(call simulate,chn_tb,$(RTL_FILES) $(MEMORY_MODELS) $(CELL_MODELS) $(BENCH_FILES)) \
	    $${run//,/ } +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL\|AssertFail' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    echo "FAIL assertions: $$run (status $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS assertions: $(words $(BENCH_RUNS)) bench runs with the RTL assertions in force"

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# The model rebuilds the coefficient package and every committed test case,
# from random, all-ones and full-scale histories, and compares them.
check_model:
	python3 model/prototype.py --check
	python3 model/cases.py --check

# -----------------------------------------------------------------------------
# Functional change after release
# -----------------------------------------------------------------------------

-include flow/patch.mk
-include flow/grade.mk
-include flow/compact.mk
-include flow/fix.mk

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------

# Each level is built, signed off whole and given the project's own checks,
# which read its power report, and the clock report at every corner. Levels
# are independent apart from their inputs, so make -j 2 runs two side by side.
# Every step runs even when one fails, and the last target reports each level.
SIGNOFF_LEVELS := chn chn-eco $(GRADE) $(COMPACT) $(FIX)

# $(call signoff_level,LEVEL,CONFIGURATION,CHECK TARGETS)
define signoff_level
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/$(1).status
	@status=0; \
	signoff run signoff/$(2).toml -j $(THREADS) || status=1; \
	for target in $(3); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo $$status > $(BUILD)/signoff/$(1).status
endef

.PHONY: $(SIGNOFF_LEVELS:%=signoff_%)

signoff_chn: gds views
	$(call signoff_level,chn,$(TOP),own_checks clock_report)

signoff_chn-eco: patch_gds patch_views
	$(call signoff_level,chn-eco,$(TOP)_eco,patch_own_checks patch_clock_report)

# The grade and the compact block hold their ports to release 1.1's routed
# block, and the compact block's abstract is compared with release 1.1's, so
# their levels wait for those files.
signoff_$(GRADE): grade_gds grade_views $(PATCH_FINAL_DIR)/$(TOP).def
	$(call signoff_level,$(GRADE),$(GRADE),grade_own_checks grade_clock_report)

signoff_$(COMPACT): compact_gds compact_views patch_views $(PATCH_FINAL_DIR)/$(TOP).def
	$(call signoff_level,$(COMPACT),$(COMPACT),compact_own_checks compact_clock_report check_floorplan_compact compact_eq compact_lef_compare)

# The fix starts from release 1.3's routed block, and its abstract is compared
# with release 1.3's. Its layout is made by net names alone, so the synthesis
# of its copy, which the sign-off proves the layout against, is asked for here.
signoff_$(FIX): fix_synth fix_gds fix_views compact_views $(COMPACT_FINAL_DIR)/$(TOP).def
	$(call signoff_level,$(FIX),$(TOP)_compact_eco,fix_own_checks fix_clock_report check_floorplan_fix fix_lef_compare)

signoff: $(SIGNOFF_LEVELS:%=signoff_%)
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  status=$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then echo "level $$level passed"; else echo "level $$level failed ($$status)"; failed=1; fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Each check runs even when an earlier one fails, and the last line counts
# them. The flow runs through detailed placement, with the chains stitched.
CHECKS := check_design check_assertions check_model eq early check_floorplan check_design_patch check_design_grade \
          check_floorplan_compact compact_eq check_design_fix

check:
	@passed=0; failed=0; \
	for target in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "check $$target failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/taps* $(BUILD)/eq $(BUILD)/eq_synth $(BUILD)/stamps
