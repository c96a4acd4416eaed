# Every LVT and RVT cell moved to its SLVT twin where the libraries read have one

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {![regexp {^(.*)_(L|R)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL" && [llength [get_lib_cells -quiet */${stem}_SL]]} {
        $inst swapMaster $twin
    }
}
