# Writes each placed instance's box in um, 'name x0 y0 x1 y1' a line, for the antenna report to
# name the instance that holds a marker. Fill cells hold no gate and are left out.
read_db $::env(MANUS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(MANUS_BOXES) w]
set count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set b [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$b xMin]) / $units}] \
    [expr {double([$b yMin]) / $units}] [expr {double([$b xMax]) / $units}] [expr {double([$b yMax]) / $units}]]
  incr count
}
close $out
if {$count == 0} {
  error "no instance in $::env(MANUS_DB)"
}
puts "instance boxes: $count"
