# Bad input for check_slvt: every third logic cell of DATABASE moved to its SLVT twin, written to OUT
read_db $::env(DATABASE)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(OUT)
