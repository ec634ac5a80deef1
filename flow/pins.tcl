set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# a port, or the bits of a bus from bit 0 up
proc ports {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend names [list 0 $name]
    } elseif {[regexp [format {^%s\[(\d+)\]$} $base] $name -> bit]} {
      lappend names [list $bit $name]
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "no port $base"
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# spread pins evenly over a span of one edge
proc spread {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      north {set location [list $position $die_top]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $die_right $position]}
    }
    if {$edge in {north south}} {
      set size {0.20 0.80}
    } else {
      set size {0.80 0.20}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# centre gaps between the macro pairs
set pair_width [expr {2 * $sram_width + $::env(SRAM_PAIR_GAP)}]
set gap_left [expr {$core_left + $pair_width + 10}]
set gap_right [expr {$core_right - $pair_width - 10}]

# north: injection timing, axi write side, clocks and resets, axi read side
set north [concat \
  [ports inj_phase] [ports inj_turn] \
  [ports s_axi_awaddr] [ports s_axi_awvalid] [ports s_axi_awready] \
  [ports s_axi_wdata] [ports s_axi_wstrb] [ports s_axi_wvalid] [ports s_axi_wready] \
  [ports s_axi_bresp] [ports s_axi_bvalid] [ports s_axi_bready] \
  [ports clk] [ports aclk] [ports rst_n] [ports aresetn] \
  [ports s_axi_araddr] [ports s_axi_arvalid] [ports s_axi_arready] \
  [ports s_axi_rdata] [ports s_axi_rresp] [ports s_axi_rvalid] [ports s_axi_rready]]
spread $north Metal2 north $gap_left $gap_right

# south: scan access
set south [concat [ports scan_in] [ports scan_en] [ports test_mode] [ports scan_out]]
spread $south Metal2 south $gap_left $gap_right

# west: crystal lanes 0 to 7 from the top, frame marks in the middle
# The lane order follows the banks round the ring, lanes 0 to 3 along the
# north edge and 7 to 4 along the south edge.
set crystals [lreverse [ports xtal_data]]
set west [concat [lrange $crystals 0 95] [ports xtal_valid] [ports xtal_frame_start] [lrange $crystals 96 end]]
set west_bottom [expr {$core_bottom + $sram_height + 10}]
set west_top [expr {$core_top - $sram_height - 10}]
spread $west Metal3 west $west_bottom $west_top

# east: link, below the background bank
set east [concat \
  [ports link_rec_valid] [ports link_rec0] [ports link_rec_frame0] \
  [ports link_rec1] [ports link_rec_frame1] \
  [ports link_esum_valid] [ports link_esum] [ports link_esum_flags] [ports link_frame]]
set east_bottom [expr {$core_bottom + $sram_height + 10}]
set east_top [expr {($core_bottom + $core_top - $sram_height) / 2 - 10}]
spread $east Metal3 east $east_bottom $east_top

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "port [$bterm getName] has no side"
  }
}
