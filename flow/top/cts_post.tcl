# ---------------------------------------------------------------------------
# cts_post.tcl : slice pins, branch balance, port budgets and repair
# ---------------------------------------------------------------------------

source $::env(QPC_ROOT)/flow/common/util.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Gated branches
# ---------------------------------------------------------------------------

# The tree builder balances the clock-gated branches against each other and
# against the free one only coarsely: their mean latencies at the fast corner
# lay 80 ps apart, and nearly every hold miss ran from one branch to
# another. Each early branch gets delay buffers ahead of its clock gate (or
# ahead of the free branch's root) until its mean meets the latest one.
# The means are taken at the slow corner, where setup is checked. A chain
# of delay buffers gains 1.85 times its delay from the fast corner to the
# slow one, the gated branches about 1.55 times, so branches balanced at
# the fast corner left the free branches with long delay chains late at the
# slow one. Hold repair at the fast corner takes up the spread there.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate that a register's clock pin hangs from, or the root of the
# clock's free registers
proc branch_head {pin clock} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_pins [get_full_name $cell]/CLK]
    }
    set name [get_full_name $net]
    if {$name eq "${clock}_regs" || [string match "${clock}_trunk_regs_*" $name]} {
      return [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
  }
  return ""
}

# Mean slow-corner latency in ps of each branch head of a clock
proc branch_means {clock} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set head [branch_head $pin $clock]
    if {$head eq ""} continue
    dict lappend sums [get_full_name $head] [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {head values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# A BUFx4 ahead of a clock gate adds about 26 ps at the slow corner. A
# second round tops up the branches that are still short of the target.
#
# The branches named in CLOCK_BRANCH_LAG (a pattern of branch heads and a
# time) are held that much later. The fill link's middle register takes the
# message chain from the taps, whose grant copies are clocked from the
# other half of the trunk, so that the derates of the whole clock path
# count against it (70 ps at 720 ps of latency). Its outputs go to the port
# registers beside it only.
set delay_cell BUFx4_ASAP7_75t_L
set step 26.0
set added 0
proc branch_lag {head} {
  foreach {pattern lag} $::env(CLOCK_BRANCH_LAG) {
    if {[string match $pattern $head]} { return $lag }
  }
  return 0.0
}
foreach clock {clk pclk} {
  set target [tcl::mathfunc::max {*}[dict values [branch_means $clock]]]
  for {set round 0} {$round < 2} {incr round} {
    set means [branch_means $clock]
    dict for {head mean} $means {
      set count [expr {max(0, round(($target + [branch_lag $head] - $mean) / $step))}]
      utl::info FLW 951 [format "%s %s mean %.1f ps, %d delay buffers" $clock $head $mean $count]
      set pin [get_pins $head]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
          -location [list [dbu_to_um $x] [dbu_to_um $y]] \
          -buffer_name clkdelay_branch -net_name clknet_branch
        incr added
      }
    }
    estimate_parasitics -placement
  }
}
utl::info FLW 952 "$added branch delay buffers"

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------

source $::env(TOP_FLOW)/slice_clock.tcl

# ---------------------------------------------------------------------------
# Rewired scan hops
# ---------------------------------------------------------------------------

# scan_order.tcl joins the chains again by clock branch after placement's
# repair, and some hops run 600 um unbuffered. One of them hung 113 fF on
# the output of the middle return register and made its path to the
# reorder buffer the worst of T5 (1.39 ns of slew).
repair_design

# The new hops also lengthen flop outputs after placement's upsizing: in
# T28 u_rx_request_queue.head_entry[18]_reg stayed an SDFHx1 with its scan
# hop and its spine inverter 76 um apart, 35.5 fF, 459 ps of slew and
# 390 ps to the first repeater, the worst path of the routed top.
set upsized [upsize_long_flops [um_to_dbu $::env(FLOP_UPSIZE_REACH)]]
utl::info FLW 985 "$upsized scan flops upsized to x4 after the new scan hops"
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree exists. The flow has dropped SDC_FILE by
# now, so the path comes from TOP_SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

source $::env(TOP_FLOW)/report.tcl
report_tree cts_tree

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The repair's last threshold swap takes the cells of the critical paths,
# clock buffers too. In T15d it moved 12 trunk buffers of the east half to
# SLVT, which clocked that half 115 ps ahead of the west and left the worst
# path 37 ps below the -157.8 ps that the repair had reached. The clock
# buffers are therefore kept as built. The clock gates stay free, since the
# repair buffers their enables. The supply pins of the tree's cells are
# joined first: global_connect passes over a cell that is kept as built,
# which left the 4,422 clock cells of T24 off VDD and VSS in its final
# database.
global_connect
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clk|delaybuf)} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
utl::info FLW 954 "$clock_cells clock buffers kept as built"

# global_connect leaves the estimate stale (EST-0104 at the repair)
estimate_parasitics -placement

# Scan flops are barred for synthesis only. Free, their x2 to x4 sizes let
# the repair upsize a launching register.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
repair_timing_helper -setup

# The platform bars the HB delay cells along with every *xp* cell. With
# buffers alone, hold repair took 11,550 cells, 900 of its endpoints being
# short paths from slice status outputs that missed by up to 176 ps, so the
# delay cells are freed for it (5,050 cells).
unset_dont_use [get_lib_cells */HB*]

# Hold repair stops with an error once it reaches its buffer limit (20% of
# the cells), which leaves the misses for the report.
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 953 "hold repair stopped: $message"
}

# Hold cells beside their loads
# A weak HB cell beside its driver drives the whole wire to a distant
# register: at a fill-response input of T22, an HB4xp67 beside the port
# buffer drove 26 fF to the fill link at the middle, 360.6 ps with
# 620.9 ps of slew at global route, the worst path (-298.5 ps). Each HB
# cell with one load moves beside that load, so that the stronger driver
# before it takes the wire; a chain of HB cells gathers at its register,
# one cell a pass. In T23 the fill-response paths left the worst, and
# hold at FF after global route read -53.2 ps against T22's -40.3 ps,
# since the wire no longer counts towards the cells' delay; a second hold
# repair after the move (T23b) inserted nothing more.
set moved {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set box [[lindex $loads 0] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set moved [$inst getName] 1
  }
}
utl::info FLW 944 "[dict size $moved] hold cells moved beside their loads"
estimate_parasitics -placement

# Hold misses left by the repair
# The repair leaves some endpoints short in every round. In T31 it stayed
# at -74.6 ps at rx_req_write into u_rx_ingress/ingress_write_reg, the worst
# hold path of the routed top at every corner. Each endpoint still missing
# hold at either corner, whose setup at the slow corner keeps
# HOLD_DELAY_SETUP_KEEP, gets one delay cell in front of its pin a round.
proc setup_slack {pin} {
  set least 1e9
  foreach path [find_timing_paths -to $pin -path_delay max -corner slow] {
    set least [expr {min($least, [get_property $path slack])}]
  }
  return $least
}

set delay_cells 0
set short_of_setup {}
for {set round 0} {$round < $::env(HOLD_DELAY_ROUNDS)} {incr round} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  set count 0
  dict for {name pin} $ends {
    if {[llength [get_ports -quiet $name]]} continue
    if {[setup_slack $pin] < $::env(HOLD_DELAY_SETUP_KEEP)} {
      dict set short_of_setup $name 1
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin \
      -location [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr count
  }
  utl::info FLW 986 "hold round $round: [dict size $ends] endpoints, $count delay cells"
  if {!$count} break
  incr delay_cells $count
  estimate_parasitics -placement
}
utl::info FLW 987 "$delay_cells hold delay cells, [dict size $short_of_setup] endpoints left for setup"
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
