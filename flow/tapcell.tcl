# Rows stop short of the macros and the key-fuse keep-out
cut_rows -halo_width_x 6.0 -halo_width_y 6.0

# cut_rows ignores placement blockages, so rows over the keep-out are cut back to its east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_x2 [expr {[$core xMin] + round(380.0 * $dbu)}]
set keepout_y2 [expr {[$core yMin] + round(300.0 * $dbu)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y2 || [$box xMin] >= $keepout_x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set start [expr {$origin_x + int(ceil(double($keepout_x2 - $origin_x) / $site_width)) * $site_width}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    if {$sites > 0} {
        odb::dbRow_create $block "[$row getName]_east" $site $start [$box yMin] \
            [$row getOrient] [$row getDirection] $sites $site_width
    }
    odb::dbRow_destroy $row
    incr cut
}
puts "Rows cut back from the key-fuse keep-out: $cut"
