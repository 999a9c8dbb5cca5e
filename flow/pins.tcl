source [file join [file dirname [info script]] plan.tcl]

# Each group is placed in bit order along its edge, centred on the given
# point, one pin every pitch um. Vertical pins sit on met2 tracks and
# horizontal pins on met3 tracks.
proc place_group {names edge centre pitch notch_x notch_y} {
  set span [expr {([llength $names] - 1) * $pitch}]
  set position [expr {$centre - $span / 2.0}]
  foreach name $names {
    switch $edge {
      south {
        set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]
        place_pin -pin_name $name -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0}
      }
      notch_lower {
        set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]
        place_pin -pin_name $name -layer met2 -location [list $x [expr {$notch_y - 1.0}]] -pin_size {0.28 2.0}
      }
      notch_inner {
        set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name $name -layer met3 -location [list [expr {$notch_x - 1.0}] $y] -pin_size {2.0 0.3}
      }
      west {
        set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name $name -layer met3 -location [list 1.0 $y] -pin_size {2.0 0.3}
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# RECEIVE BUS
# rx_clk enters at the middle of the bus so that its tree along the edge stays short.
set receive_pins [concat [lrange [bus rx_data 256] 0 127] rx_clk rx_rst_n [lrange [bus rx_data 256] 128 end] \
  rx_valid rx_sof rx_eof [bus rx_chan 5] [bus rx_bytes 6]]
place_group $receive_pins notch_lower [expr {($notch_x + $die_width) / 2.0}] 2.3 $notch_x $notch_y

# TRANSMIT BUS
set transmit_pins [concat tx_req [bus tx_req_chan 5] tx_valid tx_sof tx_eof [bus tx_chan 5] [bus tx_bytes 6] [bus tx_data 256]]
place_group $transmit_pins notch_inner [expr {($notch_y + $die_height) / 2.0}] 2.04 $notch_x $notch_y

# RING AND TEST
set west_pins [concat ring_clk ring_rst_n ring_capture ring_shift ring_update ring_tdi ring_tdo \
  test_mode scan_en [bus scan_in 12] [bus scan_out 12]]
place_group $west_pins west $mid_channel_y 5.44 $notch_x $notch_y

# CORE CLOCK
# core_clk and its reset enter the south edge in the trunk channel.
place_group {core_rst_n core_clk} south [expr {$trunk_x - 5.0}] 10.0 $notch_x $notch_y
