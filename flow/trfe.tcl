# trfe: settings of the top level, by stage

# floorplan
# The outline is exactly 3:2 and its height holds two lane rows and the band
# between them. Band and channels are the widest that the row and track
# grids allow within 12 um, and the west column takes what is left of the
# width, about 40 um.
set die_aspect 1.5
set channel_limit 12.0
set lane_master trfe_lane
# The ring and loop wires reach the east lanes' own pins from outside as
# well, so the lanes stop this far short of the east edge. With 48 nm the
# router left 122 markers there.
set east_margin 4.5

# Lanes by row and column from the west. The south row is turned R180, so
# that every lane's own south edge faces the band and its own east edge
# faces lane k+1; the ring then folds at both ends of the band.
set lane_places {
  u_lane0 {north 0 R0}
  u_lane1 {north 1 R0}
  u_lane2 {north 2 R0}
  u_lane5 {south 0 R180}
  u_lane4 {south 1 R180}
  u_lane3 {south 2 R180}
}

# sample-clock PLL keep-out at the north-west corner
set keepout_size 35.0

# pins
# Each group is an edge, a stretch of it and the ports in order. The
# floorplan derives the stretches: band is the band's height, less 0.5 um at
# both ends, below_keepout 4 to 6 um under the keep-out, and column the west
# column's width, less 2 um at both ends. Lanes cover the rest of the north
# and south edges and, but for the band, the east edge.
set pin_groups {
  west  band          {adc_valid adc_a_data* adc_b_data*}
  west  below_keepout {clk}
  east  band          {det_a_valid* det_a_data* det_b_valid* det_b_data*}
  south column {
    apb_pwdata* apb_paddr* apb_psel apb_penable apb_pwrite pclk presetn apb_pready apb_pslverr apb_prdata*
    rst_n test_mode scan_en scan_in* scan_out*
  }
}
set pin_layers {south M5 west M4 east M4}
set pin_depth 0.240

# Rows stop this far from the lanes, which leaves room for the pin access
# on M4 and M5 at the lane edges.
set macro_halo 0.54

# routing layers
# The lanes use M1 to M5, so the top crosses them on M6 and M7 alone.
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
# Rails on M1 and M2 and M5 straps where the top has rows, and M6 and M7
# straps over the whole die. The M6 straps cross the lanes' M5 straps and
# join them, and the M7 straps are also the supply pins.
set supply_pin_layer M7
set rail_pitch 0.54
# M5 straps are fitted to each stretch of rows with a pair at both ends,
# because a rail that runs on past its last via stack beside a lane drops
# too far under the loop logic in the channels. The channels, where that
# logic packs densest, take twice the straps of the column and the band.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_channel_strap_pitch 1.35
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 1.0
set m7_strap_width 0.544
set m7_strap_spacing 0.192
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
# V6 cuts at the stock pitch stand 34 nm apart, against a spacing rule of 45.
set m6_m7_cut_pitch 0.078

# scan
# Chains 0 to 11 run through the lanes. Of the top's own, 12 to 14 take the
# core flops and 15 the APB side. No chain may end on a synchronizer's first
# stage.
set scan_chains {clk {12 13 14} pclk {15}}
set sync_first_stages {{*u_*sync*.stage\[0\]*} {*u_reset.stage\[0\]*}}

# placement
set place_density 0.60
# setup slack kept after power recovery, for the clock tree and routing
set setup_margin 20
set port_buffer BUFx2_ASAP7_75t_R

# timing modes, each with its constraints; the first is the main one
set modes {
  func  constraints/trfe.func.sdc
  shift constraints/trfe.shift.sdc
}

# lane views
# From the clock tree on, each corner is timed with the lane's own view of
# it, and the lane's abstract and layout go into the top's GDS.
# The GDS merge reads a relative LEF path from the DEF's folder and, not
# finding it, places the turned lanes by a dummy macro, so every path here
# is made whole.
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views [file normalize $::env(LANE_VIEWS)]
  lappend slow_libs $lane_views/trfe_lane_SS.lib
  lappend fast_libs $lane_views/trfe_lane_FF.lib
  lappend macro_lefs $lane_views/trfe_lane.lef
}

# clock tree
# The trunks run on M6 and M7 over the lanes, so the tree is planned with
# M6's values.
set clock_wire_layer M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 35
set clock_max_slew 45
# The six lane pins share one branch, and every ring link and lane input
# crosses between two of them.
set lane_max_skew 5
# The lane pins must be clocked earlier than the top's registers by the
# lanes' insertion delay, so a chain of stages delays the register tree.
# The cells that the stages may take, and the offset in ps that the balance
# may leave.
set clock_delay_cells {BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set lane_balance_tolerance 5.0

# timing repair, margins in ps
# The margin on the routed wires is half that of placement, which leaves
# the wires to come to the detailed route alone.
set route_setup_margin 10
set hold_margin 5
set slvt_limit 0.25

# global route
# Cut capacity on the lower layers, where the cell pins crowd the tracks.
# M6 and M7 keep theirs for the runs over the lanes.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.20}

# GDS
# The kit's cell layouts, one file a threshold, and the routed lane's own.
set cell_gds [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
if {[info exists ::env(LANE_GDS)]} {
  lappend cell_gds [file normalize $::env(LANE_GDS)]
}
set layer_tech $platform_dir/KLayout/asap7.lyt
set empty_cells {fake.*}
