proc edge_span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# FFT input on the west edge, between the wait buffer's pin channel and the north strip's
set west_from [expr {[um [[[lindex $wait_buffers 0] getBBox] yMax]] + $pin_channel}]
set west_to [expr {$north_y - $pin_channel}]
set_io_pin_constraint -region [edge_span left $west_from $west_to] -pin_names {s_axis_*}

# demapper output on the east edge, north of bank 6
set east_from [expr {[um [[[lindex $banks 6] getBBox] yMax]] + $pin_channel}]
set_io_pin_constraint -region [edge_span right $east_from $core_y1] -pin_names {m_axis_*}

# clock and reset at the southwest corner
set corner_to [expr {$core_x0 + 40.0}]
set_io_pin_constraint -region [edge_span bottom $core_x0 $corner_to] -pin_names {clk rst_n}

# APB, test and scan pins south of the register file, west of bank 3
set south_to [expr {[um [[[lindex $banks 3] getBBox] xMin]] - $halo}]
set_io_pin_constraint -region [edge_span bottom $corner_to $south_to] \
  -pin_names {pclk presetn apb_* scan_en test_mode scan_in* scan_out*}
