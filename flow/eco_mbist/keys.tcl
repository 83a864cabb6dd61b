# Net keys

# Pins of a net with the places of their cells
proc pin_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# Length, vertices and extent of a net's wire
proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    if {$box eq "NULL"} {
        return [$wire length]
    }
    list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
