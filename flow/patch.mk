# ============================================================================
# patch.mk: functional change on the released layout
# ============================================================================

# The released RTL, bench and layout scripts stay as they are. The change is
# a set of patches in eco/, applied to a copy under build/eco, synthesized
# with the released settings and carried into the released routed database.
PATCH_DIR       := $(BUILD)/eco
PATCH_COPY      := $(PATCH_DIR)/source
PATCH_FILES     := $(sort $(wildcard eco/*.patch))
PATCH_DESIGN    := $(PATCH_DIR)/design.json
PATCH_RTL       := $(patsubst rtl/%,$(PATCH_COPY)/rtl/%,$(RTL_FILES))
PATCH_SYNTH_DIR := $(PATCH_DIR)/synth

.PHONY: patch_copy patch_synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# $(call patched_copy,FOLDER,PATCHES,DESIGN,OPTIONS)
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp --parents $(RTL_FILES) $(BENCH_FILES) design.json $(1)/
	for file in $(2); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$file || exit 1; \
	done
	python3 flow/patch_design.py --copy $(1) $(4) --output $(3)
endef

$(PATCH_DESIGN): $(call stamps,$(RTL_FILES) $(BENCH_FILES) design.json $(PATCH_FILES) flow/patch_design.py)
	$(call patched_copy,$(PATCH_COPY),$(PATCH_FILES),$@)

$(PATCH_RTL): $(PATCH_DESIGN) ;

patch_copy: $(PATCH_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

$(PATCH_SYNTH_DIR)/$(TOP).v: $(call stamps,$(PATCH_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synthesize,$(TOP),$(PATCH_RTL),constraints/func.sdc,$(PATCH_SYNTH_DIR))

patch_synth: $(PATCH_SYNTH_DIR)/$(TOP).v

# ----------------------------------------------------------------------------
# Changed registers and their cones
# ----------------------------------------------------------------------------

# Both netlists are linked flat and listed pin by pin. Random patterns on
# every register, memory and port show which register's next state changed,
# and the patched netlist's fan-in cones of those registers are listed for
# the layout step.
PATCH_LAYOUT_DIR := $(PATCH_DIR)/layout
PATCH_FINAL_DIR  := $(PATCH_DIR)/final
PATCH_LIBS       := $(foreach vt,LVT SLVT RVT, \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_32x46.lib

.PHONY: patch_cones patch_layout patch_gds

# $(call patch_table,NETLIST,TABLE)
define patch_table
	@mkdir -p $(PATCH_LAYOUT_DIR)/reports
	env PATCH_NETLIST=$(1) PATCH_TABLE=$(2) LAYOUT_DIR=$(PATCH_LAYOUT_DIR) $(ROUTER) flow/patch_netlist.tcl \
	  > $(2:.tsv=.log) 2>&1 || { tail -n 20 $(2:.tsv=.log); exit 1; }
endef

$(PATCH_DIR)/released.tsv: $(call stamps,$(SYNTH_DIR)/$(TOP).v flow/patch_netlist.tcl $(LAYOUT_COMMON))
	$(call patch_table,$(SYNTH_DIR)/$(TOP).v,$@)

$(PATCH_DIR)/patched.tsv: $(call stamps,$(PATCH_SYNTH_DIR)/$(TOP).v flow/patch_netlist.tcl $(LAYOUT_COMMON))
	$(call patch_table,$(PATCH_SYNTH_DIR)/$(TOP).v,$@)

$(PATCH_DIR)/cones.tsv: $(call stamps,$(PATCH_DIR)/released.tsv $(PATCH_DIR)/patched.tsv flow/patch_cones.py)
	python3 flow/patch_cones.py --released $(PATCH_DIR)/released.tsv --patched $(PATCH_DIR)/patched.tsv \
	  $(addprefix --lib ,$(PATCH_LIBS)) --output $@ --report $(PATCH_DIR)/cones.rpt

patch_cones: $(PATCH_DIR)/cones.tsv

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The released routed block is the start. The new cells are placed with
# every other cell locked, the nets they touch are routed again, and the
# block is filled.
$(PATCH_FINAL_DIR)/$(TOP).odb: $(call stamps,$(PATCH_DIR)/cones.tsv $(FINAL_DIR)/$(TOP).odb flow/patch_layout.tcl $(FINISH_COMMON))
	@mkdir -p $(PATCH_LAYOUT_DIR)/reports $(PATCH_FINAL_DIR)
	cp $(FINAL_DIR)/$(TOP).odb $(PATCH_LAYOUT_DIR)/release.odb
	env LAYOUT_DIR=$(PATCH_LAYOUT_DIR) FINAL_DIR=$(PATCH_FINAL_DIR) \
	  PATCH_CONES=$(PATCH_DIR)/cones.tsv $(ROUTER) flow/patch_layout.tcl > $(PATCH_LAYOUT_DIR)/patch.log 2>&1 \
	  || { tail -n 40 $(PATCH_LAYOUT_DIR)/patch.log; exit 1; }
	@cat $(PATCH_LAYOUT_DIR)/reports/patch.rpt

$(PATCH_FINAL_DIR)/$(TOP).def $(PATCH_FINAL_DIR)/$(TOP).v: $(PATCH_FINAL_DIR)/$(TOP).odb ;

patch_layout: $(PATCH_FINAL_DIR)/$(TOP).odb

$(PATCH_FINAL_DIR)/$(TOP).gds: $(call stamps,flow/gds.py $(PATCH_FINAL_DIR)/$(TOP).def)
	$(PYTHON_EXE) flow/gds.py --def $(PATCH_FINAL_DIR)/$(TOP).def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	  $(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeregfile_.*' \
	  --output $@ > $(PATCH_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(PATCH_FINAL_DIR)/gds.log; exit 1; }
	@grep -h 'empty' $(PATCH_FINAL_DIR)/gds.log

patch_gds: $(PATCH_FINAL_DIR)/$(TOP).gds

# ----------------------------------------------------------------------------
# Views, own checks and clock report of the patched block
# ----------------------------------------------------------------------------

# The view and check rules are the released ones, pointed at the patched
# database. Utilization is judged at RTL freeze, on the released placement,
# and the chains are the released ones, since the patch adds no register.
PATCH_VIEW_DIR   := $(PATCH_DIR)/views
PATCH_CHECK_DIR  := $(PATCH_DIR)/checks
PATCH_SETTINGS   := VIEW_SOURCE=$(PATCH_FINAL_DIR)/$(TOP).odb VIEW_DIR=$(PATCH_VIEW_DIR) \
                    CHECK_DIR=$(PATCH_CHECK_DIR) POWER_TABLE=$(BUILD)/signoff/$(TOP)-eco/power/instances.tsv \
                    RESET_RTL="$(PATCH_RTL)"

.PHONY: patch_views patch_own_checks patch_clock_report check_design_patch

patch_views: $(PATCH_FINAL_DIR)/$(TOP).odb
	@$(MAKE) --no-print-directory $(PATCH_SETTINGS) views

patch_own_checks: $(PATCH_FINAL_DIR)/$(TOP).odb
	@$(MAKE) --no-print-directory $(PATCH_SETTINGS) own_checks

# One corner a session, as for the released block
patch_clock_report: $(PATCH_FINAL_DIR)/$(TOP).odb
	@mkdir -p $(PATCH_LAYOUT_DIR)/reports
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(PATCH_LAYOUT_DIR)/reports/clock_$$corner.rpt; \
	  LAYOUT_DIR=$(PATCH_LAYOUT_DIR) CLOCK_DATABASE=$(PATCH_FINAL_DIR)/$(TOP).odb CLOCK_CORNER=$$corner \
	    $(ROUTER) scripts/clock_report.tcl > $(PATCH_LAYOUT_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  cat $(PATCH_LAYOUT_DIR)/reports/clock_$$corner.rpt || failed=1; \
	done; \
	exit $$failed

# The patched copy's bench, coverage and mutants, as continuous integration
# runs them
check_design_patch: $(PATCH_DESIGN)
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/check_design_patch

# ----------------------------------------------------------------------------
# DRC on further windows
# ----------------------------------------------------------------------------

# The sign-off judges 36 of the die's 176 windows of 10 um, drawn by its
# seed (0 in a whole run). Each further seed draws another 36, and the
# report lists which windows have been judged against those that hold a cell,
# fill cell or net that the patch changed. Past seed 26 only the draws that
# reached a changed window not judged before are listed.
PATCH_DRC_SEEDS ?= $(shell seq 1 26) 42 47 90 169
PATCH_DRC_RUNS  := $(PATCH_DRC_SEEDS:%=$(BUILD)/signoff/$(TOP)-eco-drc%/report.json)
PATCH_CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: patch_drc patch_drc_screen

# The stream carries its date, so a run follows the layout's content instead.
$(BUILD)/signoff/$(TOP)-eco-drc%/report.json: $(call stamps,$(PATCH_FINAL_DIR)/$(TOP).def flow/gds.py) | $(PATCH_FINAL_DIR)/$(TOP).gds
	signoff run signoff/$(TOP)_eco.toml --only drc --seed $* -j $(THREADS) --out $(@D)

# $(call drc_windows,BEFORE_DEF,AFTER_DEF,NAME,SEEDS,REPORT)
# A block laid out anew gives no BEFORE_DEF, and every window then counts.
define drc_windows
	$(PYTHON_EXE) flow/patch_windows.py $(if $(1),--before $(1)) --after $(2) \
	  $(addprefix --lef ,$(PATCH_CELL_LEFS)) \
	  $(if $(wildcard $(BUILD)/signoff/$(3)/drc),--run 0=$(BUILD)/signoff/$(3)) \
	  $(foreach seed,$(4),--run $(seed)=$(BUILD)/signoff/$(3)-drc$(seed)) \
	  --output $(5)
endef

$(PATCH_DIR)/drc_windows.rpt: $(PATCH_DRC_RUNS) $(call stamps,flow/patch_windows.py flow/patch_files.py $(FINAL_DIR)/$(TOP).def)
	$(call drc_windows,$(FINAL_DIR)/$(TOP).def,$(PATCH_FINAL_DIR)/$(TOP).def,$(TOP)-eco,$(PATCH_DRC_SEEDS),$@)

patch_drc: $(PATCH_DIR)/drc_windows.rpt

# Screening starts a draw, reads its cut windows and stops it unless it
# reaches a window that the report still lists. A draw that does is kept and
# runs to its end, and its seed is then added to the list above by hand. The
# screening takes DRC_SCREEN_DRAWS times THREADS. Seeds 27 to 170 have been
# screened (those to 101 before this rule), and 42, 47, 90 and 169 were kept.
PATCH_SCREEN_SEEDS ?= 171-1000
DRC_SCREEN_DRAWS   ?= 2
DRC_SCREEN_MINUTES ?= 240

# The report rule fails while a changed window is not judged, and make then
# deletes its report, so the screening counts the listed draws in a report
# of its own and goes on when that report is written.
# $(call drc_screen,CONFIG,BEFORE_DEF,AFTER_DEF,NAME,LISTED_SEEDS,SCREEN_SEEDS,FOLDER)
define drc_screen
	rm -f $(7)/drc_screen.rpt
	$(call drc_windows,$(2),$(3),$(4),$(5),$(7)/drc_screen.rpt) || test -s $(7)/drc_screen.rpt
	$(PYTHON_EXE) flow/drc_screen.py screen --config $(1) --def $(3) --report $(7)/drc_screen.rpt \
	  --out $(BUILD)/signoff/$(4)-drc --seeds $(6) --draws $(DRC_SCREEN_DRAWS) --threads $(THREADS) \
	  --minutes $(DRC_SCREEN_MINUTES) --log $(7)/drc_screen.log
endef

patch_drc_screen: $(PATCH_DRC_RUNS) $(PATCH_FINAL_DIR)/$(TOP).gds
	$(call drc_screen,signoff/$(TOP)_eco.toml,$(FINAL_DIR)/$(TOP).def,$(PATCH_FINAL_DIR)/$(TOP).def,$(TOP)-eco,$(PATCH_DRC_SEEDS),$(PATCH_SCREEN_SEEDS),$(PATCH_DIR))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: patch_picture

$(PATCH_LAYOUT_DIR)/route.png: $(call stamps,flow/route_picture.tcl $(PATCH_FINAL_DIR)/$(TOP).def)
	LAYOUT_DIR=$(PATCH_LAYOUT_DIR) FINAL_DIR=$(PATCH_FINAL_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 4 flow/route_picture.tcl > $(PATCH_LAYOUT_DIR)/route_picture.log 2>&1 \
	  || { tail -n 20 $(PATCH_LAYOUT_DIR)/route_picture.log; exit 1; }

$(PATCH_LAYOUT_DIR)/patch_map.png: $(call stamps,flow/patch_map.py flow/patch_files.py $(FINAL_DIR)/$(TOP).def $(PATCH_FINAL_DIR)/$(TOP).def)
	$(PYTHON_EXE) flow/patch_map.py --before $(FINAL_DIR)/$(TOP).def --after $(PATCH_FINAL_DIR)/$(TOP).def \
	  $(addprefix --lef ,$(PATCH_CELL_LEFS)) --output $@

patch_picture: $(PATCH_LAYOUT_DIR)/route.png $(PATCH_LAYOUT_DIR)/patch_map.png
