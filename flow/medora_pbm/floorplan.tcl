# ----------------------------------------------------------------------------
# floorplan.tcl  L outline, slices, region fence, macros and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The south-east quarter belongs to the memory controller. Nothing is placed
# or routed there, and the rows that cross it are cut back to its west edge.
odb::dbBlockage_create $block [um $notch_x] 0 [$die xMax] [um $notch_y]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [um $notch_x] 0 [$die xMax] [um $notch_y]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um $notch_y] || [$box xMax] <= [um $notch_x]} continue
  set site  [$row getSite]
  set pitch [$row getSpacing]
  set sites [expr {([um $notch_x] - [$box xMin]) / $pitch}]
  set name  [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The four slices stack in the west column, slice 0 at the south, with
# their enqueue pins facing the west edge.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbm_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 4} {
  error "floorplan: expected 4 pbm_slice instances, found [llength $slices]"
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_w [expr {double([$slice_master getWidth]) / $dbu}]
set slice_h [expr {double([$slice_master getHeight]) / $dbu}]
set channel $::env(SLICE_CHANNEL)
set column_h [expr {4 * $slice_h + 3 * $channel}]
set slice_x $::env(WEST_MARGIN)
set slice_y0 [expr {($height - $column_h) / 2.0}]

if {$channel > 12.0} {
  error "floorplan: slice channel of $channel um exceeds 12 um"
}
if {$slice_y0 < 5.0} {
  error "floorplan: four slices of $slice_h um do not fit a height of $height um"
}

# Each slice's origin lies on the M4 track pitch, so that its M4 pins stand on
# the top's tracks. Half a pitch off, the router found no access point for
# some of them (DRT-0073).
set m4_pitch 0.048
set index 0
foreach entry $slices {
  set inst [lindex $entry 1]
  set y [expr {$slice_y0 + $index * ($slice_h + $channel)}]
  set y [expr {round($y / $m4_pitch) * $m4_pitch}]
  $inst setOrient R0
  $inst setOrigin [um $slice_x] [um $y]
  $inst setPlacementStatus FIRM
  incr index
}

set column_east [expr {$slice_x + $slice_w}]
if {[expr {$slice_y0 + 2 * $slice_h + $channel}] > $notch_y} {
  error "floorplan: slices 0 and 1 reach above the notch"
}
if {[expr {$slice_y0 + 2 * ($slice_h + $channel)}] < $notch_y} {
  error "floorplan: slice 2 starts beside the notch"
}

# ----------------------------------------------------------------------------
# Region outline
# ----------------------------------------------------------------------------

# The VDD_EVT region is an L around the inner corner of the notch: a strip
# along its west-facing edge and a band along its north-facing edge. A thin
# always-on edge stays between the region and the notch for the AXI4 port
# buffers and clamps, so that no always-on cell lands inside the fence.
set region_w $::env(REGION_WIDTH)
set edge     $::env(REGION_EDGE)
set core     [$block getCoreArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]

# Region edges fall on the site grid across and, along the rows, on a VSS
# rail, so that the one rail shared with the always-on rows next to it is
# the common ground.
proc snap {value origin step {mode nearest}} {
  set count [expr {($value - $origin) / $step}]
  switch $mode {
    down    { set count [expr {floor($count + 1e-6)}] }
    up      { set count [expr {ceil($count - 1e-6)}] }
    default { set count [expr {round($count)}] }
  }
  return [expr {$origin + $count * $step}]
}
set strip_x0 [snap [expr {$notch_x - $region_w}] $core_x0 0.054]
set strip_x1 [snap [expr {$notch_x - $edge}] $core_x0 0.054]

# The band is taller than the strip is wide: with 42 um of band around the
# 42 um staging macros, the macros cut it into pockets between the pairs,
# and detailed placement failed there (DPL-0017) in two of three placements.
# REGION_BAND leaves rows above and below every macro along its whole length.
set band_h   $::env(REGION_BAND)
set band_y0  [snap [expr {$notch_y + $edge}] $core_y0 0.54 down]
set band_y1  [snap [expr {$notch_y + $band_h}] $core_y0 0.54 up]
set band_x1  [snap [expr {$width - 10.0}] $core_x0 0.054]

if {$strip_x0 - $column_east < $::env(CORRIDOR_MIN)} {
  error "floorplan: always-on corridor of [expr {$strip_x0 - $column_east}] um beside the region"
}

set region [odb::dbRegion_create $block evt]
$region setRegionType EXCLUSIVE
set arms [list [list $strip_x0 $core_y0 $strip_x1 $band_y0] [list $strip_x0 $band_y0 $band_x1 $band_y1]]
foreach arm $arms {
  lassign $arm x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
}
set group [odb::dbGroup_create $region evt]

foreach inst [$block getInsts] {
  if {[string match "u_evt/*" [$inst getName]]} {
    $group addInst $inst
  }
}
puts "floorplan: [llength [$group getInsts]] cells fenced in the VDD_EVT region"

# Rows that cross a region edge are split there with a gap of ten sites, so
# that every row lies wholly inside or outside the region and the follow-pin
# rails of VDD and VDD_EVT never meet. The grid generator takes one rectangle
# for each supply area, so the strip and the band get one each, and the two
# rows of the strip below the band are left empty to keep their rails apart.
set gap 0.54
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  foreach arm $arms {
    lassign $arm x0 y0 x1 y1
    # Row edges come from database units and arm edges from sums of pitches,
    # so they are compared within a nanometre: compared exactly, the band's
    # lowest row (y 381.78 um) read as starting below the band, stayed whole
    # across both region edges, and its VDD_EVT rail ended 18 nm from the
    # always-on VDD rail on the same line, a short on V1 in the routed top.
    if {$row_y0 < $y0 - 0.001 || $row_y1 > $y1 + 0.001 || $row_x1 <= $x0 + 0.001 || $row_x0 >= $x1 - 0.001} continue
    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set pieces [list [list $row_x0 [expr {$x0 - $gap}]] \
                     [list [expr {max($row_x0, $x0)}] [expr {min($row_x1, $x1)}]] \
                     [list [expr {$x1 + $gap}] $row_x1]]
    if {$y1 == $band_y0 && $row_y1 > $band_y0 - $gap + 0.001} {
      lset pieces 1 {0 0}
    }
    set index 0
    foreach piece $pieces {
      lassign $piece from to
      set sites [expr {int(round(($to - $from) * $dbu) / $pitch)}]
      if {$sites >= 10} {
        odb::dbRow_create $block "${name}_$index" $site [um $from] $y $orient HORIZONTAL $sites $pitch
      }
      incr index
    }
    break
  }
}

# The row pairs that border the band from outside keep no rail vias, since
# pdngen drops each via that would come too close to the band's grid, and
# the macro halos cut them into pieces that reach no strap. They are
# removed along the band, as the strip's top pair is.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  set below [expr {$row_y1 <= $band_y0 + 0.001 && $row_y0 >= $band_y0 - $gap - 0.001}]
  set above [expr {$row_y0 >= $band_y1 - 0.001 && $row_y1 <= $band_y1 + $gap + 0.001}]
  if {!($below || $above) || $row_x1 <= $strip_x0} continue
  set site   [$row getSite]
  set pitch  [$row getSpacing]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set index 0
  foreach piece [list [list $row_x0 [expr {$strip_x0 - $gap}]] [list [expr {$band_x1 + $gap}] $row_x1]] {
    lassign $piece from to
    set sites [expr {int(round(($to - $from) * $dbu) / $pitch)}]
    if {$sites >= 10} {
      odb::dbRow_create $block "${name}_edge$index" $site [um $from] $y $orient HORIZONTAL $sites $pitch
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# Region macros
# ----------------------------------------------------------------------------

proc region_macros {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# Each macro moves by less than half a track so that its first M4 pin lies
# on an M4 track and an M5 track. Off the grid, the router found no path into
# one staging macro's pins (DRT-0255, after DRT-0419 on every region macro).
proc on_track {inst} {
  global block tech
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y0 ycount ystep
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x0 xcount xstep
  set pin ""
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} { set pin $iterm }
      }
    }
    if {$pin ne ""} break
  }
  if {$pin eq ""} {
    error "floorplan: [$inst getName] has no M4 pin"
  }
  set box [$pin getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {($x0 - $cx) % $xstep}]
  set dy [expr {($y0 - $cy) % $ystep}]
  if {$dx > $xstep / 2} { set dx [expr {$dx - $xstep}] }
  if {$dy > $ystep / 2} { set dy [expr {$dy - $ystep}] }
  lassign [$inst getOrigin] ox oy
  $inst setOrigin [expr {$ox + $dx}] [expr {$oy + $dy}]
}

# The free list stands upright in the strip, centred on the bump column, with
# its pin edge facing west into the engine logic.
lassign $::env(BUMP_ORIGIN) bump_x0 bump_y0
set pitch $::env(BUMP_PITCH)
set strip_centre [expr {($strip_x0 + $notch_x) / 2.0}]
set column [expr {$bump_x0 + round(($strip_centre - $bump_x0) / $pitch) * $pitch}]
if {abs($column - $strip_centre) > 2.0} {
  error "floorplan: the strip centre at $strip_centre um is off the bump column at $column um"
}

set free_list [region_macros "u_evt/u_free_list*"]
if {[llength $free_list] != 1} {
  error "floorplan: expected one free-list macro, found [llength $free_list]"
}
set inst [lindex $free_list 0 1]
set macro_w [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set macro_h [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set macro_y [expr {$slice_y0 + $slice_h + $channel / 2.0 - $macro_h / 2.0}]
$inst setOrient R0
$inst setOrigin [um [expr {$column - $macro_w / 2.0}]] [um $macro_y]
on_track $inst
$inst setPlacementStatus FIRM

# Staging and restore macros stand in the band in pairs whose pin edges face
# a shared channel. Staging sits next to the strip, where the W channel
# leaves, and restore to the east, towards the R pins and the egress stage.
set buffers [concat [region_macros "u_evt/u_stage*"] [region_macros "u_evt/u_restore*"]]
if {[llength $buffers] != 8} {
  error "floorplan: expected 8 staging and restore macros, found [llength $buffers]"
}
set macro_w [expr {double([[[lindex $buffers 0 1] getMaster] getWidth]) / $dbu}]
set macro_h [expr {double([[[lindex $buffers 0 1] getMaster] getHeight]) / $dbu}]
set pin_channel 6.0
set pair_w  [expr {2 * $macro_w + $pin_channel}]
set pair_gap [expr {($band_x1 - $notch_x - 4 * $pair_w) / 4.0}]
set macro_y [expr {($band_y0 + $band_y1 - $macro_h) / 2.0}]

set index 0
foreach entry $buffers {
  set inst [lindex $entry 1]
  set pair [expr {$index / 2}]
  set x [expr {$notch_x + $pair_gap / 2.0 + $pair * ($pair_w + $pair_gap)}]
  if {$index % 2 == 0} {
    $inst setOrient MY
  } else {
    set x [expr {$x + $macro_w + $pin_channel}]
    $inst setOrient R0
  }
  $inst setOrigin [um $x] [um $macro_y]
  on_track $inst
  $inst setPlacementStatus FIRM
  incr index
}

# Every region macro must lie inside one arm, or it gets no supply grid.
foreach entry [concat $free_list $buffers] {
  set box [[lindex $entry 1] getBBox]
  set held 0
  foreach arm $arms {
    lassign $arm x0 y0 x1 y1
    if {[$box xMin] >= [um $x0] && [$box xMax] <= [um $x1] && [$box yMin] >= [um $y0] && [$box yMax] <= [um $y1]} {
      set held 1
    }
  }
  if {!$held} {
    error "floorplan: [lindex $entry 0] lies outside the region arms"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Evenly spaced pins of one group along one edge, in the given order.
proc place_row {ports side layer from to} {
  global width height notch_x notch_y
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list 0.0 $position]; set size {0.2 0.024} }
      east  { set location [list $width $position]; set size {0.2 0.024} }
      north { set location [list $position $height]; set size {0.024 0.2} }
      notch_west  { set location [list [expr {$notch_x - 0.1}] $position]; set size {0.2 0.024} }
      notch_north { set location [list $position [expr {$notch_y + 0.1}]]; set size {0.024 0.2} }
    }
    set force [expr {$side in {west east north} ? "-force_to_die_boundary" : ""}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size {*}$force
    incr index
  }
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    foreach name [lsort -dictionary $group] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# Each enqueue pin faces its slice pin across the west margin.
set index 0
foreach entry $slices {
  set inst [lindex $entry 1]
  foreach port [ports_of [list "enq${index}_*"]] {
    set pin [string map [list "enq${index}_" "enq_"] $port]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "floorplan: [$inst getName] has no pin $pin for $port"
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M4 -location [list 0.0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
  }
  incr index
}

# Egress pins in slice order up the east edge, north of the notch.
set span [expr {($height - $notch_y - 8.0) / 4.0}]
for {set index 0} {$index < 4} {incr index} {
  set from [expr {$notch_y + 4.0 + $index * $span}]
  place_row [ports_of [list "egr${index}_*"]] east M4 $from [expr {$from + $span}]
}

# North edge: dequeue requests above the slice column, then clock, resets
# and scan in the middle, then the configuration slave.
set span [expr {($column_east - $slice_x) / 4.0}]
for {set index 0} {$index < 4} {incr index} {
  set from [expr {$slice_x + $index * $span}]
  place_row [ports_of [list "deq${index}_*"]] north M5 $from [expr {$from + $span}]
}
set control [ports_of {scan_in* test_mode scan_en core_rst_n core_clk cfg_rst_n scan_out*}]
place_row $control north M5 [expr {$column_east + 5.0}] [expr {$notch_x + 10.0}]
place_row [ports_of {s_axil_*}] north M5 [expr {$notch_x + 20.0}] [expr {$width - 10.0}]

# AXI4 write channels on the west-facing notch edge, read channels on the
# north-facing one.
place_row [ports_of {m_axi_aresetn m_axi_aw* m_axi_w* m_axi_b*}] notch_west M4 5.0 [expr {$notch_y - 5.0}]
place_row [ports_of {m_axi_ar* m_axi_r*}] notch_north M5 [expr {$notch_x + 5.0}] [expr {$width - 5.0}]

# Power good sits at the inner corner of the notch, where the clamp groups of
# the AXI4 channels, the eviction hand-off and the restored beats all lie
# within about 350 um. From the north edge its path to the clamps ran over
# 700 um, and it must reach every always-on capture within one cycle.
place_pin -pin_name evt_pwr_good -layer M5 -location [list [expr {$notch_x + 2.0}] [expr {$notch_y + 0.1}]] \
  -pin_size {0.024 0.2}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}
