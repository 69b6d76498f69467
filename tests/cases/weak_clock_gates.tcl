# Bad input for the top's clock check: every clock gate on the database
# becomes ICGx1, whose edge at a dozen registers is far over the slew limit

set weak [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 0
  $inst swapMaster $weak
  incr swapped
}
if {$swapped == 0} { error "weak_clock_gates: no clock gate on the database" }
puts "weak_clock_gates: $swapped clock gates are ICGx1_ASAP7_75t_R"
