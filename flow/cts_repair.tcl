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

# early branches and leaves
# A branch buffer, and then a leaf driver, whose registers are all clocked
# before their clock's mean by more than CLOCK_EARLY_LIMIT gets a delay cell
# ahead of it: the longest that overshoots the mean by at most 0.05 ns on its
# nominal delay. The branches go first, so that a light region is delayed by
# one cell rather than one for each of its leaves, and the leaves follow in
# CLOCK_EARLY_ROUNDS rounds on fresh timing, in which a leaf that is still
# early gets a further cell. Every cell sits below the gate copies, so none
# runs in idle except on the free registers. This narrows the spread between
# registers, keeps the registers at the ports within their skew limit and
# saves hold buffers.
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc delay_early {level round} {
  set added 0
  foreach clock {clk aclk} {
    set earliest [expr {[mean_arrival $clock] - $::env(CLOCK_EARLY_LIMIT)}]
    set drivers {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {$level eq "branch"} {
        set driver [[[[clock_input $driver] getNet] getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ne $::env(CLOCK_BRANCH_BUFFER) ||
            ![string match clock_* [$driver getName]]} continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![dict exists $drivers $driver] || [dict get $drivers $driver] > $arrival} {
        dict set drivers $driver $arrival
      }
    }
    dict for {driver arrival} $drivers {
      set chosen ""
      foreach {cell delay} $::env(CLOCK_DELAY_CELLS) {
        if {$delay <= $earliest - $arrival + 0.05} {
          set chosen $cell
        }
      }
      if {$chosen eq ""} continue
      set input [clock_input $driver]
      lassign [$input getAvgXY] found x y
      insert_buffer -load_pins [get_pins -of_objects [get_cells [$driver getName]] \
        -filter "lib_pin_name == [[$input getMTerm] getName]"] \
        -buffer_cell $chosen -buffer_name clock_delay_${level}_${round}_$added \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
  }
  estimate_parasitics -placement
  utl::info FLW 962 [format "%s round %d: %d delay cells, mean arrival clk %.3f ns" $level $round $added [mean_arrival clk]]
  return $added
}

set added [delay_early branch 0]
for {set round 0} {$round < $::env(CLOCK_EARLY_ROUNDS)} {incr round} {
  incr added [delay_early leaf $round]
}

detailed_placement
source $::env(CLF_SDC)
estimate_parasitics -placement
utl::info FLW 961 [format "aclk delayed by %d cells, %d delay cells at early branches and leaves: mean arrival clk %.3f ns, aclk %.3f ns" \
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
