# ----------------------------------------------------------------------------
# outline.tcl  L outline derived from the slice abstract
# ----------------------------------------------------------------------------

set db [ord::get_db]
set slice [$db findMaster pbm_slice]
if {$slice eq "NULL"} {
  error "outline: no pbm_slice abstract is loaded"
}
set dbu     [[$db getTech] getDbUnitsPerMicron]
set slice_w [expr {double([$slice getWidth]) / $dbu}]
set slice_h [expr {double([$slice getHeight]) / $dbu}]

set channel  $::env(SLICE_CHANNEL)
set margin   $::env(SLICE_MARGIN)
set west     $::env(WEST_MARGIN)
set corridor $::env(CORRIDOR_MIN)
set region_w $::env(REGION_WIDTH)
set pitch    $::env(BUMP_PITCH)
lassign $::env(BUMP_ORIGIN) bump_x0 bump_y0

if {$channel > 12.0} {
  error "outline: slice channel of $channel um exceeds 12 um"
}

# ----------------------------------------------------------------------------
# Height
# ----------------------------------------------------------------------------

# Four slices and three channels, with a margin at the north and south
# edges, rounded up to an even micron so that the notch edge lies on a
# whole micron.
set column_h [expr {4 * $slice_h + 3 * $channel}]
set height   [expr {2.0 * ceil(($column_h + 2 * $margin) / 2.0)}]

# ----------------------------------------------------------------------------
# Width
# ----------------------------------------------------------------------------

# The west half holds the enqueue margin, the slice column, the always-on
# corridor and the region strip. The strip is centred on a bump column, so
# the half width is the smallest one that puts the strip centre on the bump
# lattice and leaves the corridor its minimum.
set least_half [expr {$west + $slice_w + $corridor + $region_w}]
set centre [expr {$bump_x0 + ceil(($least_half - $region_w / 2.0 - $bump_x0) / $pitch) * $pitch}]
set half_w [expr {$centre + $region_w / 2.0}]
set width  [expr {2.0 * $half_w}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The core keeps a ring of 1.08 um and ends on the site and row grid.
set ring 1.08
set site_w 0.054
set row_pair 0.54
set core_x1 [expr {$ring + floor(($width - 2 * $ring) / $site_w + 1e-6) * $site_w}]
set core_y1 [expr {$ring + floor(($height - 2 * $ring) / $row_pair + 1e-6) * $row_pair}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $ring $ring $core_x1 $core_y1]

puts [format "outline: slice %.2f x %.2f um, column %.2f um, corridor %.2f um" \
  $slice_w $slice_h $column_h [expr {$half_w - $region_w - $west - $slice_w}]]
puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um, strip centre x = %.2f um" \
  $width $height $half_w [expr {$height / 2.0}] $centre]

# The bump and IR scripts take the outline from this file.
set handle [open $::env(RESULTS_DIR)/outline.mk w]
puts $handle "export DIE_AREA  = $::env(DIE_AREA)"
puts $handle "export CORE_AREA = $::env(CORE_AREA)"
close $handle
