# The port budgets count from the registers' mean clock arrival, which
# exists only now that the tree is built, so the constraints are read again
# before any repair.
set ::clock_tree_built 1
source $::env(CLF_SDC)
estimate_parasitics -placement

# mean late arrival at the registers of one clock, macros aside
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# aclk against clk
# The handshakes between the clocks are timed as synchronous paths, so the
# small aclk tree is delayed at its root until its registers are clocked
# with the mean of the clk registers.
set root [[[ord::get_db_block] findBTerm aclk] getNet]
lassign [[[ord::get_db_block] findBTerm aclk] getFirstPinLocation] found x y
set delays 0
while {[mean_arrival clk] - [mean_arrival aclk] > $::env(ACLK_DELAY_STEP) / 2} {
  insert_buffer -net [$root getName] -buffer_cell $::env(ACLK_DELAY_CELL) -buffer_name aclk_delay_$delays \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  estimate_parasitics -placement
  incr delays
}

# early leaves
# A leaf whose registers are all clocked before its clock's mean by more
# than CLOCK_EARLY_LIMIT gets a delay cell ahead of its driver: the longest
# that overshoots the mean by at most 0.05 ns on its nominal delay. A cell
# delays less than that where it drives a light leaf driver, so the pass
# runs CLOCK_EARLY_ROUNDS times on fresh timing, and a leaf that is still
# early gets a further cell. This narrows the spread between registers, keeps the
# registers at the ports within their skew limit and saves hold buffers.
proc delay_early_leaves {round} {
  set added 0
  foreach clock {clk aclk} {
    set earliest [expr {[mean_arrival $clock] - $::env(CLOCK_EARLY_LIMIT)}]
    set leaves {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set arrival [get_property $pin arrival_max_rise]
      if {![dict exists $leaves $driver] || [dict get $leaves $driver] > $arrival} {
        dict set leaves $driver $arrival
      }
    }
    dict for {driver arrival} $leaves {
      set chosen ""
      foreach {cell delay} $::env(CLOCK_DELAY_CELLS) {
        if {$delay <= $earliest - $arrival + 0.05} {
          set chosen $cell
        }
      }
      if {$chosen eq ""} continue
      set pin_name [expr {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input [$driver findITerm $pin_name]
      lassign [$input getAvgXY] found x y
      insert_buffer -load_pins [get_pins -of_objects [get_cells [$driver getName]] -filter "lib_pin_name == $pin_name"] \
        -buffer_cell $chosen -buffer_name clock_delay_${round}_$added \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
  }
  return $added
}

set added 0
for {set round 0} {$round < $::env(CLOCK_EARLY_ROUNDS)} {incr round} {
  set count [delay_early_leaves $round]
  estimate_parasitics -placement
  utl::info FLW 962 [format "round %d: %d early leaves delayed, mean arrival clk %.3f ns" $round $count [mean_arrival clk]]
  incr added $count
}

detailed_placement
source $::env(CLF_SDC)
estimate_parasitics -placement
utl::info FLW 961 [format "aclk delayed by %d cells, %d early leaves delayed: mean arrival clk %.3f ns, aclk %.3f ns" \
  $delays $added [mean_arrival clk] [mean_arrival aclk]]

# Gate copies share their enables, and every copy adds a scan enable
# load, so those nets are buffered before timing repair.
repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper

# rebuffer chains
# Setup repair that is held up on one endpoint can string single-fanout
# buffers in series on a side path, which later turns critical. The inner
# links of each chain are removed, and timing is repaired once more.
proc rebuffer_chain_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 &&
        [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend links [$inst getName]
    }
  }
  return $links
}
set links [rebuffer_chain_links]
if {[llength $links] > 0} {
  # remove_buffers with no instance would strip every buffer, the tree too
  set found [get_cells $links]
  if {[llength $found] != [llength $links]} {
    utl::error FLW 963 "rebuffer chains: [llength $links] links named, [llength $found] found"
  }
  remove_buffers {*}$found
  estimate_parasitics -placement
  repair_timing_helper
}
utl::info FLW 964 [format "rebuffer chains: %d links removed, %d left after the second repair" \
  [llength $links] [llength [rebuffer_chain_links]]]

detailed_placement
check_placement -verbose
global_connect

report_metrics 4 "cts repaired"
