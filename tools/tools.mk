# =============================================================================
# tools.mk: tool commands and their options
# =============================================================================

THREADS ?= 4

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the register files' Liberty in ns
# comes last. Sequential cells are read for LVT alone, which makes every flop,
# latch and clock gate LVT while logic may take SLVT where time is short.
SYNTH_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(foreach vt,LVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
             $(LIB_DIR)/fakeregfile_64x64.lib \
             $(LIB_DIR)/fakeregfile_32x46.lib

SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,TOP,RTL_FILES,SDC,FOLDER)
define synthesize
	@mkdir -p $(4)
	@echo "synthesis of $(1) in $(4)"
	@env THREADS=$(THREADS) SYNTH_LIBS="$(strip $(SYNTH_LIBS))" DESIGN_TOP=$(1) \
	    RESET_PORTS="$(RESET_PORTS)" RTL_FILES="$(2)" SDC_FILE=$(3) SYNTH_DIR=$(4) \
	    gatesyn $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	  || { grep -v '^safe|' $(4)/synth.log | tail -n 30; exit 1; }
	@grep -h 'FLOW-040' $(4)/synth.log
endef

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# No init file, so an empty home folder changes nothing. The no-guess mode is
# left off because it also applies the end checks of timing and limits to
# every stage, which stages before the clock tree cannot pass.
ROUTER = laypnr -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIMULATOR = poppy sim

# $(call simulate,TOP,FILES)
simulate = $(SIMULATOR) -nospecify --seed 1 --top $(1) $(2)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Repair and Vt swaps in the layout may bring in any flavour.
EQ_LIBS = $(foreach vt,LVT SLVT RVT, \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
          $(LIB_DIR)/fakeregfile_64x64.lib \
          $(LIB_DIR)/fakeregfile_32x46.lib

EQ_BUDGET_S = 1200

# The proof's report counts the instances it left out, and this script sorts
# them by kind against the netlist.
EQ_DROPPED = python3 tools/eq_dropped.py

# $(call prove_equal,TOP,RTL_FILES,NETLIST,HINTS,FOLDER)
#
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down. Scan outputs
# leave both sides, and scan_en is held low, so the scan muxes and the
# clock gates' test pins drop out. With two clocks the pulse guard is off.
define prove_equal
	@rm -rf $(5) && mkdir -p $(5)/in
	@echo "equivalence of $(3) and the RTL in $(5)"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 \
	  || { tail -n 30 $(5)/reference.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\b//; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(3) > $(5)/in/netlist.v
	@cp -r $(4) $(5)/in/hints
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	@cd "$$(realpath $(5))" && eqcheck --config job.yaml > equivalence.log 2>&1 \
	  || { tail -n 20 equivalence.log; exit 1; }
	@grep -h 'Verdict' $(5)/equivalence.log
endef

# -----------------------------------------------------------------------------
# Installation
# -----------------------------------------------------------------------------

.PHONY: tools_present

# The tools come with the machine and no package provides them, so a missing
# one stops the run here rather than halfway through the flow.
tools_present:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@echo "gatesyn $$(gatesyn --version | head -n 1 | cut -d' ' -f2), laypnr $$(laypnr -version | cut -d' ' -f1), eqcheck $$(eqcheck --version | cut -d' ' -f2)"
