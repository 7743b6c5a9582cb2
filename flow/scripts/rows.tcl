# rows around the macros
cut_rows -row_min_width 5.0

# no rows under the ring's column gap and its apron
# No cell may stand there, but each row's rails would still get a via stack 6 um wide up to
# every TopMetal1 strap, and those stacks took up to 14 of the 19 upright tracks of a gcell
# in the gap. A row is cut where a placement blockage of no macro covers its full height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] x y
        set count [$row getSiteCount]
        set name [$row getName]
        set orient [$row getOrient]
        set west [expr {max(0, ([$box xMin] - $x) / $site_width)}]
        set east [expr {min($count, ([$box xMax] - $x + $site_width - 1) / $site_width)}]
        odb::dbRow_destroy $row
        if {$west * $site_width >= 5.0 * $dbu} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $site_width
        }
        if {($count - $east) * $site_width >= 5.0 * $dbu} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $site_width}] $y $orient HORIZONTAL \
                [expr {$count - $east}] $site_width
        }
        incr cut
    }
}
utl::info FLW 105 "cut $cut rows under placement blockages"
