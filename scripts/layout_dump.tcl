# Dumps the geometry that the layout picture draws, in um, one record a line
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_DUMP) w]

proc um {value} { format %.3f [expr {$value / $::unit}] }

proc outline {kind polygon} {
    set line $kind
    set points [$polygon getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        append line " [um [$point getX]] [um [$point getY]]"
    }
    puts $::out $line
}

puts $out "design [$block getName] [file tail $::env(PICTURE_DB)]"
outline die [$block getDieAreaPolygon]
outline core [$block getCoreAreaPolygon]

# Macros, and standard cells by centre and area; fill and tap cells are left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {[$box getDX] * [$box getDY] / $unit / $unit}]
    puts $out "cell [um $x] [um $y] [format %.4f $area]"
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $out "pin [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
close $out
