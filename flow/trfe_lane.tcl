# trfe_lane: settings of the lane partition, by stage

# floorplan
# The cells of the synthesized netlist and the macros fill half the core. The
# top's 3:2 outline makes a lane 15.33 um taller than wide.
set core_utilization 0.50
set die_height_minus_width 15.33
set core_margin 1.08

# macros
# Rows of macros from south to north, each row west to east, as instance
# name, master and orientation. The coefficient banks stand back to back with
# their pins facing their own reader's half, and the history sits above them.
set macro_rows {
  {u_coef_a fakeram_32x46 R0 u_coef_b fakeram_32x46 MY}
  {u_hist fakeregfile_32x46 R0}
}
# centre of the macro block, as shares of the core's width and height
set macro_centre {0.50 0.25}
set macro_spacing 0.0
set macro_halo 2.0

# areas kept free of cells and routing, as {x0 y0 x1 y1} in um
set keepouts {}

# pins
# Each group is an edge, the stretch of it as shares of its length (from the
# west or south end) and the ports in order. Ring pins on the west and east
# edges share one pitch, so that ring_r_out faces ring_l_in and ring_l_out
# faces ring_r_in1 of the next lane across the channel.
set pin_groups {
  west  0.02 0.22 {ring_l_in* ring_l_out*}
  east  0.02 0.22 {ring_r_out* ring_r_in1*}
  east  0.22 0.32 {ring_r_in2*}
  south 0.02 0.98 {
    smp_a* asym_a_* ph_a_* ip_a_* err_a_* acc_a_data*
    scan_in* scan_out* scan_en test_mode rst_n clk cfg_lane_id*
    smp_valid eqw_* acc_rd acc_tap* ib_en ib_write ib_reader ib_addr* ib_wdata* ib_rdata*
    acc_b_data* err_b_* ip_b_* ph_b_* asym_b_* smp_b*
  }
}
set pin_layers {south M5 north M5 west M4 east M4}

# routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# power grid
# Rails on M1 and M2, and straps on M5 that are also the supply pins. The
# pitch puts at least two VDD and two VSS straps over every macro, and the
# width and pitch hold the static drop of the placed lane under 1%.
set rail_pitch 0.54
set supply_pin_layer M5
# layer, width, spacing, pitch, offset
set straps {
  M5 0.216 0.072 1.944 0.3
}
# macro supply pins, joined to the straps above them
set macro_supply_layer M4
# power that the drop analysis adds to each macro's own Liberty figure, in mW
set macro_extra_mw {fakeram_32x46 1.5 fakeregfile_32x46 2.0}

# scan
# Chains of each clock domain, by the number of their scan ports, and the
# first stages of synchronizers, on which no chain may end.
set scan_chains {clk {0 1}}
set sync_first_stages {}

# placement
set place_density 0.65

# timing modes, each with its constraints; the first is the main one
set modes {
  func  constraints/trfe_lane.func.sdc
  shift constraints/trfe_lane.shift.sdc
}

# clock tree
# The platform's clock wire estimate is far above M5's, where the trunks
# run, so the tree is planned with M5's values. The skew bound keeps every
# port register within the specification's 50 ps of the mean arrival.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 35
set clock_max_slew 45

# timing repair
# The SRAM inputs need about 50 ps of hold at every corner. Margins are in ps.
# Hold inside the lane reads some ps worse in flat timing than in the lane
# alone, so the lane keeps 12 ps.
set setup_margin 10
set hold_margin 12
set slvt_limit 0.25

# global route
# Cut capacity on the lower layers, where the cell pins crowd the tracks.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.20}

# GDS
# The kit's cell layouts, one file a threshold. The SRAM models have no
# layout, so their cells stay empty in the GDS.
set cell_gds [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set layer_tech $platform_dir/KLayout/asap7.lyt
set empty_cells {fake.*}
