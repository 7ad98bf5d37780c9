# ============================================================================
# views.mk: hand-off views and the block's own checks
# ============================================================================

# ROUTER and the simulate macro come from the tool include. Every view is
# written from one database, the routed block unless VIEW_SOURCE names
# another stage.
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
VIEW_DIR        ?= build/views
VIEW_SOURCE     ?= build/final/chn.odb
CHECK_DIR       ?= build/checks

export PLATFORM_DIR VIEW_DIR VIEW_SOURCE

VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift
VIEW_COMMON     := flow/views_common.tcl
VIEW_LOGS       := $(VIEW_DIR)/logs

VIEW_FILES      := $(VIEW_DIR)/chn.lef $(VIEW_DIR)/chn.v \
                   $(VIEW_CORNERS:%=$(VIEW_DIR)/chn_%.spef) \
                   $(VIEW_MODES:%=$(VIEW_DIR)/chn_%.sdc) \
                   $(VIEW_CORNERS:%=$(VIEW_DIR)/chn_%.lib)

.PHONY: views clean_views

views: $(VIEW_FILES)

clean_views:
	rm -rf $(VIEW_DIR) $(CHECK_DIR)

# $(call run_view,SCRIPT,LOG,SETTINGS)
define run_view
	@mkdir -p $(VIEW_LOGS)
	env $(3) $(ROUTER) $(1) > $(VIEW_LOGS)/$(2).log 2>&1 || { tail -n 30 $(VIEW_LOGS)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(VIEW_DIR)/chn.lef $(VIEW_DIR)/chn.v &: $(call stamps,flow/views_abstract.tcl $(VIEW_COMMON)) $(VIEW_SOURCE)
	$(call run_view,flow/views_abstract.tcl,abstract,)
	@cat $(VIEW_DIR)/chn_lef.rpt

$(VIEW_CORNERS:%=$(VIEW_DIR)/chn_%.spef): $(VIEW_DIR)/chn_%.spef: $(call stamps,flow/views_spef.tcl $(VIEW_COMMON)) $(VIEW_SOURCE)
	$(call run_view,flow/views_spef.tcl,spef_$*,VIEW_CORNER=$*)

# A speed grade reads each mode's constraints through a file of its own,
# named with its suffix.
VIEW_SDC_SUFFIX ?=

$(VIEW_MODES:%=$(VIEW_DIR)/chn_%.sdc): $(VIEW_DIR)/chn_%.sdc: $(call stamps,flow/views_sdc.tcl $(VIEW_COMMON)) \
    $(BUILD)/stamps/constraints/%.sdc.sha $(BUILD)/stamps/constraints/%$(VIEW_SDC_SUFFIX).sdc.sha \
    $(call stamps,constraints/chn.sdc) $(VIEW_SOURCE) $(VIEW_DIR)/chn_ss.spef
	$(call run_view,flow/views_sdc.tcl,sdc_$*,VIEW_MODE=$* VIEW_SDC=constraints/$*$(VIEW_SDC_SUFFIX).sdc)

# The timing models are written from the functional constraints without
# their driving cells, which the chip's own drivers replace.
$(VIEW_DIR)/chn_model.sdc: $(VIEW_DIR)/chn_func.sdc
	awk '/^set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@
	! grep -q set_driving_cell $@

$(VIEW_CORNERS:%=$(VIEW_DIR)/chn_%.lib): $(VIEW_DIR)/chn_%.lib: $(call stamps,flow/views_liberty.tcl $(VIEW_COMMON)) \
    $(VIEW_SOURCE) $(VIEW_DIR)/chn_model.sdc $(VIEW_DIR)/chn_%.spef
	$(call run_view,flow/views_liberty.tcl,liberty_$*,VIEW_CORNER=$*)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check prints one PASS or FAIL line per figure under its key. A check
# that stops without its verdict, or runs out of time, fails.
CHECK_TIMEOUT   ?= 3600
UTILIZATION_DB  ?= $(LAYOUT_DIR)/place_detail.odb
POWER_TABLE     ?= build/signoff/chn/power/instances.tsv
CHAIN_FILE      ?= $(LAYOUT_DIR)/reports/scan_chains.txt
MEMORY_MASTERS  := fakeregfile_64x64 fakeregfile_32x46
MEMORY_MODELS   := $(MEMORY_MASTERS:%=macros/%.sv)

OWN_CHECKS      := check_vt check_utilization check_pins check_ports check_memory_power \
                   check_liberty check_row check_views_sdc check_scan check_reset

.PHONY: own_checks $(OWN_CHECKS)

# $(call run_check,KEY,LOG,COMMAND)
define run_check
	@mkdir -p $(CHECK_DIR)
	@timeout $(CHECK_TIMEOUT) $(3) > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -h '^\(PASS\|FAIL\) $(1):' $(CHECK_DIR)/$(2).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(CHECK_DIR)/$(2).log; then \
	    grep -q '^FAIL $(1):' $(CHECK_DIR)/$(2).log \
	      || echo "FAIL $(1): stopped with status $$status before its verdict, see $(CHECK_DIR)/$(2).log"; \
	    exit 1; \
	  fi
endef

check_vt: $(VIEW_SOURCE)
	$(call run_check,vt_mix,vt_mix,env CHECK_DB=$(VIEW_SOURCE) $(ROUTER) scripts/check_vt_mix.tcl)

# The utilization target holds at RTL freeze, before the clock tree and
# repair add their cells, so the placed database is judged.
check_utilization: $(UTILIZATION_DB)
	$(call run_check,utilization,utilization,env CHECK_DB=$(UTILIZATION_DB) $(ROUTER) scripts/check_utilization.tcl)

# Every port meets its register through its port buffer alone, on the routed
# database, where the west inputs may add hold buffers.
check_ports: $(VIEW_SOURCE)
	$(call run_check,port_registers,port_registers,env CHECK_DB=$(VIEW_SOURCE) $(ROUTER) scripts/check_ports.tcl)

check_pins: $(VIEW_DIR)/chn.lef
	$(call run_check,pin_pairing,pin_pairing,tclsh scripts/check_pins.tcl $<)

# The power table comes from a whole sign-off run, which this target does
# not start.
check_memory_power:
	$(call run_check,memory_power,memory_power,tclsh scripts/check_memory_power.tcl $(POWER_TABLE) $(MEMORY_MASTERS))

# ----------------------------------------------------------------------------
# Liberty views against the block
# ----------------------------------------------------------------------------

ARC_DIR         := $(CHECK_DIR)/liberty

$(ARC_DIR)/block_%.tsv: $(call stamps,scripts/liberty_arcs.tcl $(VIEW_COMMON)) $(VIEW_SOURCE) $(VIEW_DIR)/chn_model.sdc $(VIEW_DIR)/chn_%.spef
	@mkdir -p $(@D)
	env ARC_ROLE=block VIEW_CORNER=$* ARC_FILE=$@ timeout $(CHECK_TIMEOUT) $(ROUTER) scripts/liberty_arcs.tcl > $(@D)/block_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/block_$*.log; exit 1; }

$(ARC_DIR)/view_%.tsv: $(call stamps,scripts/liberty_arcs.tcl $(VIEW_COMMON)) $(VIEW_DIR)/chn_%.lib $(VIEW_DIR)/chn_model.sdc
	@mkdir -p $(@D)
	env ARC_ROLE=view VIEW_CORNER=$* ARC_FILE=$@ timeout $(CHECK_TIMEOUT) $(ROUTER) scripts/liberty_arcs.tcl > $(@D)/view_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/view_$*.log; exit 1; }

check_liberty: $(foreach corner,$(VIEW_CORNERS),$(ARC_DIR)/block_$(corner).tsv $(ARC_DIR)/view_$(corner).tsv)
	$(call run_check,liberty_arcs,liberty_arcs,tclsh scripts/check_liberty.tcl \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(ARC_DIR)/block_$(corner).tsv $(ARC_DIR)/view_$(corner).tsv))

# ----------------------------------------------------------------------------
# Row of four instances
# ----------------------------------------------------------------------------

ROW_DIR         := $(CHECK_DIR)/row
ROW_INPUTS      := scripts/check_row.tcl $(VIEW_COMMON) $(VIEW_DIR)/chn.v $(VIEW_DIR)/chn_func.sdc

.PHONY: row_setup row_hold

check_row:
	@$(MAKE) --no-print-directory -k row_setup row_hold

row_setup: $(ROW_INPUTS) $(VIEW_DIR)/chn_ss.spef
	$(call run_check,row_seams,row_setup,env VIEW_CORNER=ss ROW_CHECK=setup ROW_DIR=$(ROW_DIR)/setup $(ROUTER) scripts/check_row.tcl)

row_hold: $(ROW_INPUTS) $(VIEW_DIR)/chn_ff.spef
	$(call run_check,row_seams,row_hold,env VIEW_CORNER=ff ROW_CHECK=hold ROW_DIR=$(ROW_DIR)/hold $(ROUTER) scripts/check_row.tcl)

# ----------------------------------------------------------------------------
# Constraint views in a plain timing session
# ----------------------------------------------------------------------------

# Each mode's view is read with the netlist, the SS parasitics and the kit's
# libraries alone, as the chip reads it. The session runs in OpenSTA, because
# the router passes the rising clock edge through a clock gate whose test pin
# is held at 1, and so misses the registers that OpenSTA leaves untimed.
STA             ?= sta -no_init -no_splash -exit -threads $(THREADS)
SDC_VIEW_CHECKS := $(VIEW_MODES:%=sdc_view_%)

.PHONY: $(SDC_VIEW_CHECKS)

check_views_sdc:
	@$(MAKE) --no-print-directory -k $(SDC_VIEW_CHECKS)

$(SDC_VIEW_CHECKS): sdc_view_%: scripts/check_views_sdc.tcl $(VIEW_DIR)/chn.v $(VIEW_DIR)/chn_ss.spef $(VIEW_DIR)/chn_%.sdc
	$(call run_check,sdc_views,sdc_view_$*,env VIEW_MODE=$* $(STA) scripts/check_views_sdc.tcl)

# ----------------------------------------------------------------------------
# Simulations of the netlist
# ----------------------------------------------------------------------------

# The kit models the RVT cells alone. The LVT and SLVT cells behave alike, so
# their models are made from those at run time, with the shared primitives
# written once.
CELL_MODEL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS     := $(CHECK_DIR)/cells/asap7_cells.v
CELL_SOURCES    := $(addprefix $(CELL_MODEL_DIR)/, \
                    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

$(CELL_MODELS): $(CELL_SOURCES)
	@mkdir -p $(@D)
	cat $^ > $@.new
	for flavour in L SL; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.new; \
	done
	mv $@.new $@

# Every chain shifts a random pattern through, from the chain file of the
# stitching stage.
check_scan: tests/scan/scan_tb.sv $(VIEW_DIR)/chn.v $(CELL_MODELS) $(MEMORY_MODELS) $(CHAIN_FILE)
	$(call run_check,scan_shift,scan_shift,$(call simulate,scan_tb, \
	  tests/scan/scan_tb.sv $(VIEW_DIR)/chn.v $(CELL_MODELS) $(MEMORY_MODELS) +chains=$(CHAIN_FILE)))

# Both resets run in four states from power-up, on the RTL and on the
# netlist, with the memories left unknown.
RESET_INPUTS    := tests/reset/reset_tb.sv $(MEMORY_MODELS) $(CELL_MODELS)
RESET_RTL       ?= $(RTL_FILES)

.PHONY: reset_rtl reset_netlist

check_reset:
	@$(MAKE) --no-print-directory -k reset_rtl reset_netlist

reset_rtl: $(RESET_INPUTS) $(RESET_RTL)
	$(call run_check,reset_known,reset_rtl,$(call simulate,reset_tb, \
	  $(RESET_RTL) $(MEMORY_MODELS) $(CELL_MODELS) tests/reset/reset_tb.sv +label=rtl))

reset_netlist: $(RESET_INPUTS) $(VIEW_DIR)/chn.v
	$(call run_check,reset_known,reset_netlist,$(call simulate,reset_tb, \
	  $(VIEW_DIR)/chn.v $(MEMORY_MODELS) $(CELL_MODELS) tests/reset/reset_tb.sv +label=netlist))

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

own_checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
