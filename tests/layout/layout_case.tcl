# -----------------------------------------------------------------------------
# layout_case.tcl         Broken copies of a layout for the layout check
# -----------------------------------------------------------------------------

# LAYOUT_CASE names the fault, which is made on a copy of FMUX_ODB and
# written to LAYOUT_CASES/CASE.odb. CASE.expect holds the failure that the
# check must report.
set case   $::env(LAYOUT_CASE)
set folder $::env(LAYOUT_CASES)
read_db $::env(FMUX_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set first [$block findInst [lindex [lsort -dictionary $macros] 0]]
set last  [$block findInst [lindex [lsort -dictionary $macros] end]]

switch $case {
    die_area {
        # 20 um wider to the east: no longer 4:3, east margin too wide
        set rect [odb::Rect]
        $rect init [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * $dbu}] [$die yMax]
        $block setDieArea $rect
        set expect "FAIL die aspect"
    }
    macro_moved {
        # first macro 10 um from the core's west edge, its halo outside
        lassign [$first getLocation] x y
        $first setPlacementStatus PLACED
        $first setLocation [expr {[$core xMin] + 10 * $dbu}] $y
        set expect "FAIL macro to core edge (um) is 10.00"
    }
    macro_removed {
        odb::dbInst_destroy $last
        set expect "FAIL macros is [expr {[llength $macros] - 1}]"
    }
    cells_removed {
        # every third standard cell taken out
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![$master isFiller] && [incr count] % 3 == 0} {
                odb::dbInst_destroy $inst
            }
        }
        set expect "FAIL cells and macros over the core (%) is"
    }
    default {
        puts "FAIL unknown case $case"
        exit 1
    }
}

file mkdir $folder
write_db $folder/$case.odb
set handle [open $folder/$case.expect w]
puts $handle $expect
close $handle
puts "case $case written to $folder/$case.odb, expected: $expect"
