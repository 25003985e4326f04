# METAL REVISION CELLS
# The tie cells and gates of the CAPS metal revision bits stay as synthesis
# wrote them, so that a change of one met1 or via connection turns a bit over.
# The tie repair would otherwise replace each tie cell by a new one.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*u_metal_revision.*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 8} {
  utl::error FLW 992 "expected 8 metal revision cells, found $kept"
}
