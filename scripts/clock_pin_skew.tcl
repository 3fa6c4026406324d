# Pin skew between clk and axi_clk that the block tolerates, from the worst
# setup and hold slack of the paths between the two clocks at one corner
# (a session per corner). A later axi_clk pin adds its lead to the setup
# slack of clk to axi_clk paths and takes it from their hold slack, and the
# reverse for axi_clk to clk paths. SKEW_DB names the routed database,
# SKEW_CORNER is slow or fast, SKEW_SPEF the sign-off run's parasitics of
# that corner and SKEW_SDC the mode's constraints.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

foreach name {SKEW_DB SKEW_CORNER SKEW_SPEF SKEW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not set"
    exit 1
  }
}
foreach name {SKEW_DB SKEW_SPEF SKEW_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL settings: $::env($name) does not exist"
    exit 1
  }
}
set corner $::env(SKEW_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL settings: SKEW_CORNER is $corner, not slow or fast"
  exit 1
}

# LIBRARIES AND DESIGN
set wanted [string toupper $corner]_LIB_FILES
set printed [exec make -s --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk print-$wanted]
if {![regexp "$wanted: ?(.*)" $printed -> libs] || [string trim $libs] eq ""} {
  puts "FAIL settings: the flow does not give $wanted"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SKEW_DB)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# WORST SLACK EACH WAY
proc worst {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL paths: no $kind path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-4s %-7s to %-7s slack %8.3f ns  %s -> %s" $kind $from $to $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

set core_setup [worst clk axi_clk max]
set core_hold [worst clk axi_clk min]
set axi_setup [worst axi_clk clk max]
set axi_hold [worst axi_clk clk min]

puts [format "corner %s: axi_clk may lag clk by %.3f ns (hold clk to axi_clk, setup axi_clk to clk) and lead it by %.3f ns (setup clk to axi_clk, hold axi_clk to clk)" \
  $corner [expr {min($core_hold, $axi_setup)}] [expr {min($core_setup, $axi_hold)}]]
