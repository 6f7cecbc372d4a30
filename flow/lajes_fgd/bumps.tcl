# ============================================================================
# bumps.tcl : sign-off power feed points on the M9 straps
# ============================================================================

# Prints the [power] sources for signoff/lajes_fgd.toml. The chip's bumps
# lie on a 50 um grid, a VDD and a VSS bump side by side at each site. Each
# bump feeds the M9 strap of its net under its 16 um pad, at three points.

source $::env(FLOW_COMMON)/setup.tcl
source $::env(DESIGN_SETTINGS)

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# Straps by net, as {x_centre y_min y_max} in um
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [um [$wire yMin]] [um [$wire yMax]]]
        }
    }
    return [lsort -real -index 0 -unique $straps]
}

set height [um [$die dy]]
set rows {}
for {set y [expr {$bump_pitch / 2}]} {$y + $pad_size / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
    lappend rows $y
}

foreach net {VDD VSS} {
    set points {}
    set last ""
    foreach strap [m9_straps $net] {
        lassign $strap x y_min y_max
        if {$last ne "" && $x - $last < $bump_pitch - 1.0} {
            continue
        }
        set last $x
        # A pad that overhangs the strap's end feeds it only where they
        # overlap, so points beyond the end are left out
        foreach y $rows {
            foreach dy [list [expr {-$pad_size / 2 + 1}] 0 [expr {$pad_size / 2 - 1}]] {
                set point_y [expr {$y + $dy}]
                if {$point_y >= $y_min && $point_y <= $y_max} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
                }
            }
        }
    }
    puts "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
