# a placed database with every RVT cell swapped to its SLVT twin,
# which check_vt_share must reject
set placed_file $::env(PLACED_DB)
set bad_file $::env(BAD_DB)
read_db $placed_file

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> stem]} {
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"

write_db $bad_file
