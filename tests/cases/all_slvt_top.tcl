read_db $::env(GOOD_ODB)

# The top is built without SLVT, so its SLVT cells are read in first.
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Swap every LVT and RVT cell for its SLVT twin, far over the 35% cap.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin] } {
    set master [$db findMaster $twin]
    if { $master != "NULL" } {
      $inst swapMaster $master
    }
  }
}

write_db $::env(BAD_ODB)
