# ----------------------------------------------------------------------------
# slvt_swap.tcl  Placed database with half its LVT cells made SLVT
# ----------------------------------------------------------------------------

read_db $::env(FAULT_ODB)
set database [ord::get_db]
set swapped 0
set logic   0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || ![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base]} {
    continue
  }
  incr logic
  if {[$master getName] ne "${base}_ASAP7_75t_L" || $logic % 2} {
    continue
  }
  set twin [$database findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && $twin ne "" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped of $logic logic cells swapped to SLVT"
if {$swapped == 0} {
  error "no cell could be swapped"
}

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
