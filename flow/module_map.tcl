# Picture of the registers by module

read_db $::env(PICTURE_DB)
set out $::env(PICTURE_PREFIX)_modules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 400
set scale [expr {double($width) / [$die xMax]}]
set height [expr {round([$die yMax] * $scale)}]

# Colour the registers of each module, and outline the macros
set colours {
  {g_lane\[0\]\.u_packer} red
  {g_lane\[1\]\.u_packer} lime
  {g_lane\[2\]\.u_packer} blue
  {g_lane\[\d\]\.u_walker} yellow
  {u_xbar} magenta
  {g_bank\[\d\]\.u_bank} orange
  {u_dma} cyan
  {u_list|u_arb|u_grant} white
  {u_regs|u_cfg_bridge|u_reset_sync} violet
}
set draw [open $out.mvg w]
puts $draw "viewbox 0 0 $width $height"
puts $draw "fill black rectangle 0,0 $width,$height"
set counts [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2 * $scale)}]
  set y [expr {$height - round(([$box yMin] + [$box yMax]) / 2 * $scale)}]
  if {[[$inst getMaster] isBlock]} {
    set x0 [expr {round([$box xMin] * $scale)}]
    set x1 [expr {round([$box xMax] * $scale)}]
    set y0 [expr {$height - round([$box yMax] * $scale)}]
    set y1 [expr {$height - round([$box yMin] * $scale)}]
    puts $draw "fill none stroke gray rectangle $x0,$y0 $x1,$y1 stroke none"
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern colour} $colours {
    if {[regexp "^($pattern)" $name]} {
      puts $draw "fill $colour point $x,$y"
      dict incr counts $colour
      break
    }
  }
}
close $draw
exec convert -size ${width}x${height} mvg:$out.mvg -colors 16 $out.png
file delete $out.mvg
utl::info FLW 901 "register map in $out.png: [dict get $counts red] lane 0, [dict get $counts lime] lane 1, [dict get $counts blue] lane 2 packer registers"
exit
