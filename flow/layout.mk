# ============================================================================
# layout.mk: layout stages from floorplan to global route
# ============================================================================

# ROUTER runs one Tcl script in the router and comes from the tool include.
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR      ?= build/layout
NETLIST         ?= build/synth/chn.v
SDC_FUNC        ?= constraints/func.sdc
LAYOUT_COMMON   := flow/common.tcl flow/settings.tcl
LAYOUT_CONFIG   ?= chn

export PLATFORM_DIR LAYOUT_DIR NETLIST SDC_FUNC LAYOUT_CONFIG

LAYOUT_STAGES   := floorplan pdn scan_swap place_global scan_stitch spare_gates place_repair place_detail route_global

.PHONY: $(LAYOUT_STAGES) place layout_picture check_floorplan clean_layout

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/%.odb: $(BUILD)/stamps/flow/%.tcl.sha $(call stamps,$(LAYOUT_COMMON))
	@test -n "$(ROUTER)" || { echo "ROUTER is not set"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)/reports
	$(ROUTER) flow/$*.tcl > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/$*.log; exit 1; }

$(LAYOUT_DIR)/floorplan.odb:    $(NETLIST) $(call stamps,$(SDC_FUNC) constraints/chn.sdc)
$(LAYOUT_DIR)/pdn.odb:          $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan_swap.odb:    $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place_global.odb: $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/scan_stitch.odb:  $(LAYOUT_DIR)/place_global.odb
$(LAYOUT_DIR)/spare_gates.odb:  $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_DIR)/place_repair.odb: $(LAYOUT_DIR)/spare_gates.odb
$(LAYOUT_DIR)/place_detail.odb: $(LAYOUT_DIR)/place_repair.odb
$(LAYOUT_DIR)/route_global.odb: $(LAYOUT_DIR)/place_detail.odb

$(LAYOUT_STAGES): %: $(LAYOUT_DIR)/%.odb

place: place_detail

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/place_detail.png: $(call stamps,flow/picture.tcl) $(LAYOUT_DIR)/place_detail.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 4 flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

layout_picture: $(LAYOUT_DIR)/place_detail.png

check_floorplan: $(LAYOUT_DIR)/place_detail.odb
	$(ROUTER) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/reports/check_floorplan.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/check_floorplan.log; exit $$status

clean_layout:
	rm -rf $(LAYOUT_DIR)
