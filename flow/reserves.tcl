# ECO reserves

# Keep free sites beside the cells that later changes touch
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {group pattern} $reserve_groups {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} { error "reserves: $group ($pattern) matches no cell" }
  set sites 0
  foreach cell $cells {
    incr sites [expr {[[[$block findInst [get_full_name $cell]] getMaster] getWidth] / $site_width}]
  }
  set padding [expr {max(1, round($reserve_share / (1 - $reserve_share) * $sites / [llength $cells]))}]
  set_placement_padding -instances $cells -right $padding
  puts [format "reserves: %s, %d cells, %d free sites each" $group [llength $cells] $padding]
}
