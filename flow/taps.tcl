set halo_x 1.08
set halo_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# channel rows
# A row segment that tapcell left without a tap gets one at its centre.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} continue
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $site * $site}]
  set tap [odb::dbInst_create $block $tap_master TAP_channel_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "taps: $added added in rows that tapcell left bare"
