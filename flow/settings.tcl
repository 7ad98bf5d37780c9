# ============================================================================
# settings.tcl: layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set design_top          chn
set thread_count        4
set vt_flavors          {L SL R}
set hist_master         fakeregfile_64x64
set fft_master          fakeregfile_32x46
set site_name           asap7sc7p5t
set tap_master          TAPCELL_ASAP7_75t_L

# Repair sizes every cell for area and leakage, and with RVT allowed it moved
# over 40% of the cells to RVT before the clock tree and the routes had taken
# their share of the slack. RVT stays out of the layout's repairs.
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, in um
set target_utilization  0.54
set utilization_margin  0.02
set repair_allowance    0.01
set aspect_ratio        1.5
set die_step_x          0.432
set die_step_y          0.54
set core_margin_x       1.296
set core_margin_y       1.08
set fixed_die           {}

# Macro keep-outs, in um
set macro_halo          1.0
set hold_strip          5.0

# Taps are dropped from row pieces under 14 um, so every piece beside a
# macro is kept at least this wide.
set row_piece_min       15.0

# Units and regions
set synchronizer_modules {sync reset_sync}
set channel_modules      {pfb_hist pfb_coef pfb_mac}
set west_modules         {bus_fwd in_fifo}
set fft_modules          {fft64}
set back_end_modules     {bin_sel farrow nco agc ted loop_filter}
set channel_density      0.60
set strip_density        0.50
set back_end_density     0.60
set strip_width          8.0
set channel_free_area    0
set fft_west_gap         20.0

# Pins
set west_ports          {bus_in ring_in_valid ring_in_data}
set east_ports          {bus_out ring_out_valid ring_out_data}
set north_ports         {out_valid out_strobe out_chan out_i out_q}
set south_ports         {clk ring_clk rst_n ring_rst_n scan_en scan_in scan_out}
set edge_pin_layers     {M4 M6}
set edge_pin_pitch      0.192
set north_pin_layer     M5
set north_pin_pitch     0.480
set north_pin_centre    {}
set south_pin_layer     M5
set south_pin_pitch     0.480
set south_pin_offset    2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tap_distance        25
set rail_width          0.018
set m5_width            0.120
set m5_pitch            2.70
set m6_width            0.288
set m6_pitch            5.40
set memory_m5_pitch     1.08
set m7_width            0.544
set m8_width            1.600
set m8_pitch            10.80
set m9_width            1.600
set m9_pitch            10.80
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114

# Drop estimate, in kohm per um and W
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3
set memory_power        0.0062

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_clock          clk
set ring_clock          ring_clk
set chain_band          5.4
set scan_out_buffer     BUFx2_ASAP7_75t_L
set scan_enable_buffer  BUFx4_ASAP7_75t_L
set scan_enable_fanout  32

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.62
set layer_adjustments   {M1 0.5 M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.2}

# ----------------------------------------------------------------------------
# Placement repair
# ----------------------------------------------------------------------------

# Margins in percent of each limit, wire length in um, slack in ps. Wires
# are cut only above the router's best buffer spacing, about 150 to 175 um
# here, since a shorter cut adds delay.
set repair_slew_margin  20
set repair_cap_margin   20
set repair_wire_length  180
set repair_setup_margin 20

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# Groups of gates for metal-only fixes, a share of the standard-cell area,
# spread so that no point of the core is farther than the reach from one.
# The second inverter gives the select of the AO22 mux its complement.
set spare_share         0.0
set spare_reach         15.0
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_masters       {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L
                         NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                         AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# The 1.25 GHz grade takes the place of the 1.125 GHz block in the row, so it
# keeps that outline and straps, and centres the north pins where that
# block's back end put them. Its macros and regions follow its own netlist.
# At 800 ps the FFT delay memory drew its supply through the memory grid's
# M5 stripes with 1.95% of drop, so the grade doubles them over every memory.
#
# The compact block fills 65% of a smaller core. Its fences are sized net of
# the keep-outs beside the memory columns and packed to about 74%, under a
# placement density of 0.78, and it doubles the memory grid's M5 stripes as
# the grade does, since its cells draw a fifth more current per unit of area.
set layout_config [expr {[info exists ::env(LAYOUT_CONFIG)] ? $::env(LAYOUT_CONFIG) : "chn"}]

switch $layout_config {
  chn {}
  chn_1250 {
    set fixed_die        {159.408 106.380}
    set north_pin_centre 112.880
    set memory_m5_pitch  0.54
  }
  chn_compact {
    set target_utilization 0.65
    set channel_density    0.74
    set channel_free_area  1
    set back_end_density   0.73
    set strip_density      0.60
    set place_density      0.78
    set memory_m5_pitch    0.54
    set spare_share        0.01
  }
  default {
    error "no layout settings for configuration $layout_config"
  }
}
