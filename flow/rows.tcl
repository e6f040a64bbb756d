# rows clear of the macro halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# rows end at the west edge of each hard blockage, so neither cells nor Metal1 rails enter the keep-out
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] \
      || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] } {
      continue
    }
    set site [$row getSite]
    set sites [expr {([$area xMin] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
