# setup repair on the legal placement, so that placed timing is judged after sizing and buffering
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 2000

# repair_timing strings single-load rebuffers into long chains on some side paths, which then cost more than
# they save, so they are removed and the paths are sized again without new buffers
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 1} {
    lappend chained [$inst getName]
  }
}
puts "removing [llength $chained] single-load rebuffers"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 500

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
