# =============================================================================
# chn.sdc: port budgets and exceptions common to both modes
# =============================================================================

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files come with a typical view only, so their arcs carry a
# 10% derate at every corner in place of the 5% of the cells.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Every input is driven by a mid-size buffer, as the port buffer of an abutted
# neighbour or of the chip's wiring would be. West and east outputs see a few
# microns of seam and a buffer input, north and south outputs chip wiring.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 2  [get_ports {bus_out* ring_out*}]
set_load 10 [get_ports {out_* scan_out*}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Row bus, west and east
set_input_delay  {*}$core -max 311 [get_ports bus_in*]
set_input_delay  {*}$core -min 0   [get_ports bus_in*]
set_output_delay {*}$core -max 311 [get_ports bus_out*]
set_output_delay {*}$core -min 0   [get_ports bus_out*]

# Channel outputs, north
set_output_delay {*}$core -max 445 [get_ports out_*]
set_output_delay {*}$core -min 0   [get_ports out_*]

# Register ring, west and east
set_input_delay  {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

# Scan chains, south, at the north budget in both modes. The ring flops form
# the last chain, so its two ports are timed on ring_clk.
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]
                              scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in  [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]

set_input_delay  {*}$core -max 445 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 445 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$ring -max 445 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 445 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and reach only the first stages of
# the two reset synchronizers. Each is launched by its own domain's clock, so
# that the timer counts the synchronizer input as constrained, and the wire is
# bounded to one core period so that it is buffered like a timed net. The
# bound keeps the synchronizer's clock latency, as an input budget would, so
# that the timing views can carry it.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $core_period -from [get_ports {rst_n ring_rst_n}]

# Neither reset has a phase relation to its clock, so a hold check at the
# synchronizer means nothing. The bound above stands in for it.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Core and ring crossings
# -----------------------------------------------------------------------------

# The commit request and the status acknowledgement enter the core through
# two-flop synchronizers, and the shadow registers hold still while the core
# copies them. One core period keeps every copied word settled well before
# the synchronized request can load it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between two unrelated clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The commit acknowledgement, the status request and the status snapshot go
# the other way under the same handshakes, so they get the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between two unrelated clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
