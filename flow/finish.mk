# ============================================================================
# finish.mk: clock tree, routing, ECO and final layout
# ============================================================================

# The stage rule of the layout include runs each script here as well.
FINAL_DIR       ?= build/final
FINISH_COMMON   := $(LAYOUT_COMMON) flow/corners.tcl
FINISH_STAGES   := cts cts_repair route eco
PYTHON_EXE      ?= python3
CLOCK_DATABASE  ?= $(FINAL_DIR)/$(TOP).odb
CLOCK_CORNERS   := SS TT FF

export FINAL_DIR

.PHONY: $(FINISH_STAGES) final gds clock_report route_picture clean_finish

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/cts.odb:        $(LAYOUT_DIR)/place_detail.odb $(call stamps,flow/corners.tcl)
$(LAYOUT_DIR)/cts_repair.odb: $(LAYOUT_DIR)/cts.odb $(call stamps,flow/corners.tcl)
$(LAYOUT_DIR)/route.odb:      $(LAYOUT_DIR)/cts_repair.odb $(call stamps,flow/corners.tcl)
$(LAYOUT_DIR)/eco.odb:        $(LAYOUT_DIR)/route.odb $(call stamps,flow/corners.tcl)

$(FINISH_STAGES): %: $(LAYOUT_DIR)/%.odb

# ----------------------------------------------------------------------------
# Final layout and GDS
# ----------------------------------------------------------------------------

$(FINAL_DIR)/$(TOP).odb: $(call stamps,flow/final.tcl $(FINISH_COMMON)) $(LAYOUT_DIR)/eco.odb
	@test -n "$(ROUTER)" || { echo "ROUTER is not set"; exit 1; }
	@mkdir -p $(FINAL_DIR) $(LAYOUT_DIR)/reports
	$(ROUTER) flow/final.tcl > $(LAYOUT_DIR)/final.log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/final.log; exit 1; }

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb ;

final: $(FINAL_DIR)/$(TOP).odb

# The register files have no layout in the kit, so their cells stay empty.
$(FINAL_DIR)/$(TOP).gds: $(call stamps,flow/gds.py) $(FINAL_DIR)/$(TOP).def
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	  $(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeregfile_.*' \
	  --output $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -h 'empty' $(FINAL_DIR)/gds.log

gds: $(FINAL_DIR)/$(TOP).gds

# ----------------------------------------------------------------------------
# Clock measurement and picture
# ----------------------------------------------------------------------------

# One corner a session, so that no corner's latency leaks into another's.
clock_report: $(CLOCK_DATABASE)
	@mkdir -p $(LAYOUT_DIR)/reports
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(LAYOUT_DIR)/reports/clock_$$corner.rpt; \
	  CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_CORNER=$$corner \
	    $(ROUTER) scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  cat $(LAYOUT_DIR)/reports/clock_$$corner.rpt || failed=1; \
	done; \
	exit $$failed

$(LAYOUT_DIR)/route.png: $(call stamps,flow/route_picture.tcl) $(FINAL_DIR)/$(TOP).def
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 4 flow/route_picture.tcl > $(LAYOUT_DIR)/route_picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/route_picture.log; exit 1; }

route_picture: $(LAYOUT_DIR)/route.png

clean_finish:
	rm -rf $(FINAL_DIR) $(foreach stage,$(FINISH_STAGES),$(LAYOUT_DIR)/$(stage).*)
