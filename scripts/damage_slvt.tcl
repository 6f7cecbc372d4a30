# ============================================================================
# damage_slvt.tcl : swap logic cells to SLVT in a database copy
# ============================================================================

set in_file  $::env(DAMAGE_IN)
set out_file $::env(DAMAGE_OUT)
set fraction $::env(DAMAGE_FRACTION)

read_db $in_file
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

# Every n-th logic cell takes its SLVT twin of the same footprint
set step [expr {max(1, int(round(1.0 / $fraction)))}]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    if {[incr index] % $step} continue
    regsub {_(L|R)$} [$master getName] _SL twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "damage_slvt: $swapped of $index logic cells swapped to SLVT"
write_db $out_file
