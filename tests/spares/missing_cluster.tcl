# A copy of a routed database with the cells of one spare cluster removed, as
# a placement that dropped a grid point would leave it. The spare check must
# fail on the cluster count.
read_db $::env(LAYOUT_INPUT)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

set removed 0
foreach inst [$block getInsts] {
  if {![string match "${prefix}0_*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match "${prefix}0_*" [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match "${prefix}0_*" [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
if {!$removed} {
  error "missing cluster: no cell of spare cluster 0 in $::env(LAYOUT_INPUT)"
}
write_db $::env(LAYOUT_OUTPUT)
puts "missing cluster: $removed cells of spare cluster 0 removed"
